module csr_shadow #(
  parameter int ZONES = 4,
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_ctrl_n,

  input  logic        reg_enable,
  input  logic [10:0] reg_width,
  input  logic [9:0]  reg_height,
  input  logic [10:0] reg_zone_w,
  input  logic [9:0]  reg_zone_h,
  input  logic [7:0]  reg_change_t,
  input  logic [7:0]  reg_comb_t,
  input  logic [15:0] reg_motion_min,
  input  logic [15:0] reg_comb_min,
  input  logic [4:0]  reg_base,
  input  logic [3:0]  reg_slip_low,
  input  logic [3:0]  reg_slip_high,
  input  logic [3:0]  reg_slip_start,
  input  logic        apply_pending,
  input  logic        apply_request,
  input  logic        apply_seen,
  output logic        apply_done,
  output logic        apply_taken,

  input  logic        field_boundary,
  output logic        cfg_enable,
  output logic [10:0] cfg_width,
  output logic [9:0]  cfg_height,
  output logic [10:0] cfg_zone_w,
  output logic [9:0]  cfg_zone_h,
  output logic [7:0]  cfg_change_t,
  output logic [7:0]  cfg_comb_t,
  output logic [15:0] cfg_motion_min,
  output logic [15:0] cfg_comb_min,
  output logic [4:0]  cfg_base,
  output logic [3:0]  cfg_slip_low,
  output logic [3:0]  cfg_slip_high,
  output logic [3:0]  cfg_slip_start,

  input  logic        st_locked,
  input  logic [1:0]  st_cadence,
  input  logic [3:0]  st_phase,
  input  logic        st_film,
  input  logic [15:0] st_seq,
  input  logic        inc_skipped,
  input  logic        inc_black_line,
  input  logic        inc_dropped_burst,
  input  logic        inc_write_error,
  input  logic        inc_read_error,
  input  logic        inc_slip_drop,
  input  logic        inc_slip_repeat,
  input  logic        inc_unlock,
  input  logic        inc_short_field,

  output logic [31:0] status_word,
  output logic [15:0] count_skipped,
  output logic [15:0] count_black_lines,
  output logic [15:0] count_dropped_bursts,
  output logic [15:0] count_write_errors,
  output logic [15:0] count_read_errors,
  output logic [15:0] count_slip_drops,
  output logic [15:0] count_slip_repeats,
  output logic [15:0] count_unlocks,
  output logic [15:0] count_short_fields
);

  localparam int COUNTERS = 9;
  localparam logic [10:0] ZONE_W_RESET = 11'(1920 / (ZONES / 4));

  logic initial_load;
  logic initial_take;
  logic [15:0] status_seq;
  logic [7:0] status_flags;
  logic take_apply;
  logic load;
  logic [COUNTERS-1:0] increment;
  logic [COUNTERS-1:0][15:0] count;

  // apply handshake
  assign take_apply = (field_boundary || initial_take) && apply_pending && (apply_done == apply_seen);
  assign load = take_apply || initial_load;

  // the toggle pairs with the register file, so it follows the control reset and a core reset leaves the handshake alone
  always_ff @(posedge clk or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      apply_done <= 1'b0;
      apply_taken <= 1'b0;
    end else if (take_apply) begin
      apply_done <= ~apply_done;
      apply_taken <= apply_request;
    end
  end

  // The take that serves a pending apply after a core reset comes one clock after the initial load, from a register
  // that the reset clears, so that it never starts while the core is held or at the asynchronous assertion.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      initial_load <= 1'b1;
      initial_take <= 1'b0;
    end else begin
      initial_load <= 1'b0;
      initial_take <= initial_load;
    end
  end

  // shadow registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b1;
      cfg_width <= 11'd1920;
      cfg_height <= 10'd540;
      cfg_zone_w <= ZONE_W_RESET;
      cfg_zone_h <= 10'd135;
      cfg_change_t <= 8'd16;
      cfg_comb_t <= 8'd16;
      cfg_motion_min <= 16'd64;
      cfg_comb_min <= 16'd64;
      cfg_base <= 5'(CHANNEL);
      cfg_slip_low <= 4'd2;
      cfg_slip_high <= 4'd5;
      cfg_slip_start <= 4'd3;
    end else if (load) begin
      cfg_enable <= reg_enable;
      cfg_width <= reg_width;
      cfg_height <= reg_height;
      cfg_zone_w <= reg_zone_w;
      cfg_zone_h <= reg_zone_h;
      cfg_change_t <= reg_change_t;
      cfg_comb_t <= reg_comb_t;
      cfg_motion_min <= reg_motion_min;
      cfg_comb_min <= reg_comb_min;
      cfg_base <= reg_base;
      cfg_slip_low <= reg_slip_low;
      cfg_slip_high <= reg_slip_high;
      cfg_slip_start <= reg_slip_start;
    end
  end

  // status word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_seq <= 16'd0;
      status_flags <= 8'd0;
    end else begin
      status_seq <= st_seq;
      status_flags <= {st_film, st_phase, st_cadence, st_locked};
    end
  end

  assign status_word = {status_seq, 8'd0, status_flags};

  // saturating counters
  assign increment = {inc_short_field, inc_unlock, inc_slip_repeat, inc_slip_drop, inc_read_error,
                      inc_write_error, inc_dropped_burst, inc_black_line, inc_skipped};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (increment[i] && (count[i] != 16'hFFFF)) begin
          count[i] <= count[i] + 16'd1;
        end
      end
    end
  end

  assign count_skipped = count[0];
  assign count_black_lines = count[1];
  assign count_dropped_bursts = count[2];
  assign count_write_errors = count[3];
  assign count_read_errors = count[4];
  assign count_slip_drops = count[5];
  assign count_slip_repeats = count[6];
  assign count_unlocks = count[7];
  assign count_short_fields = count[8];

endmodule
