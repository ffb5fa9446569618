module csr_regs #(
  parameter int ZONES = 4
) (
  input  logic             clk_ctrl,
  input  logic             rst_ctrl_n,
  input  logic             clk_core,
  input  logic             rst_core_n,

  input  logic             csr_awvalid,
  output logic             csr_awready,
  // word accesses, address bits 1:0 unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      csr_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             csr_wvalid,
  output logic             csr_wready,
  input  logic [31:0]      csr_wdata,
  input  logic [3:0]       csr_wstrb,
  output logic             csr_bvalid,
  input  logic             csr_bready,
  output logic [1:0]       csr_bresp,
  input  logic             csr_arvalid,
  output logic             csr_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      csr_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             csr_rvalid,
  input  logic             csr_rready,
  output logic [31:0]      csr_rdata,
  output logic [1:0]       csr_rresp,

  input  logic [3:0]       field_boundary,
  output logic [3:0]       cfg_enable,
  output logic [3:0][10:0] cfg_width,
  output logic [3:0][9:0]  cfg_height,
  output logic [3:0][10:0] cfg_zone_w,
  output logic [3:0][9:0]  cfg_zone_h,
  output logic [3:0][7:0]  cfg_change_t,
  output logic [3:0][7:0]  cfg_comb_t,
  output logic [3:0][15:0] cfg_motion_min,
  output logic [3:0][15:0] cfg_comb_min,
  output logic [3:0][4:0]  cfg_base,
  output logic [3:0][3:0]  cfg_slip_low,
  output logic [3:0][3:0]  cfg_slip_high,
  output logic [3:0][3:0]  cfg_slip_start,

  input  logic [3:0]       st_locked,
  input  logic [3:0][1:0]  st_cadence,
  input  logic [3:0][3:0]  st_phase,
  input  logic [3:0]       st_film,
  input  logic [3:0][15:0] st_seq,
  input  logic [3:0]       inc_skipped,
  input  logic [3:0]       inc_black_line,
  input  logic [3:0]       inc_dropped_burst,
  input  logic [3:0]       inc_write_error,
  input  logic [3:0]       inc_read_error,
  input  logic [3:0]       inc_slip_drop,
  input  logic [3:0]       inc_slip_repeat,
  input  logic [3:0]       inc_unlock,
  input  logic [3:0]       inc_short_field
);

  localparam logic [31:0] BLOCK_ID = 32'h49565443;
  localparam logic [31:0] CONFIG = {16'd0, 4'd12, 4'd4, 8'(ZONES)};
  localparam logic [10:0] ZONE_W_RESET = 11'(1920 / (ZONES / 4));

  // register file
  logic [3:0]       reg_enable;
  logic [3:0][10:0] reg_width;
  logic [3:0][9:0]  reg_height;
  logic [3:0][10:0] reg_zone_w;
  logic [3:0][9:0]  reg_zone_h;
  logic [3:0][7:0]  reg_change_t;
  logic [3:0][7:0]  reg_comb_t;
  logic [3:0][15:0] reg_motion_min;
  logic [3:0][15:0] reg_comb_min;
  logic [3:0][4:0]  reg_base;
  logic [3:0][3:0]  reg_slip_low;
  logic [3:0][3:0]  reg_slip_high;
  logic [3:0][3:0]  reg_slip_start;
  logic [3:0]       apply_pending;
  logic [3:0]       apply_request;
  logic [3:0]       apply_seen;
  logic [3:0]       apply_done;
  logic [3:0]       apply_taken;

  // status from the core side
  logic [3:0][31:0] status_word;
  logic [3:0][15:0] count_skipped;
  logic [3:0][15:0] count_black_lines;
  logic [3:0][15:0] count_dropped_bursts;
  logic [3:0][15:0] count_write_errors;
  logic [3:0][15:0] count_read_errors;
  logic [3:0][15:0] count_slip_drops;
  logic [3:0][15:0] count_slip_repeats;
  logic [3:0][15:0] count_unlocks;
  logic [3:0][15:0] count_short_fields;

  // write channel state
  logic        aw_held;
  logic [11:2] aw_addr;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        do_write;
  logic        aw_take;
  logic        w_take;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;
  logic [31:0] w_mask;
  logic [3:0]  w_channel_hit;
  logic [5:0]  w_word;
  logic [3:0][31:0] w_old;
  logic [3:0][31:0] w_new;

  // read channel state
  logic        ar_held;
  logic [11:2] ar_addr;
  logic        do_read;
  logic        ar_take;
  logic        ar_held_next;
  logic        rvalid_next;
  logic [3:0][31:0] channel_read;
  logic [31:0] read_word;

  // ports
  assign csr_bresp = 2'b00;
  assign csr_rresp = 2'b00;

  // write handshake
  assign aw_take = csr_awvalid && csr_awready;
  assign w_take = csr_wvalid && csr_wready;
  assign do_write = aw_held && w_held;
  assign aw_held_next = (aw_held && !do_write) || aw_take;
  assign w_held_next = (w_held && !do_write) || w_take;
  assign bvalid_next = do_write || (csr_bvalid && !csr_bready);

  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      csr_awready <= 1'b0;
      csr_wready <= 1'b0;
      csr_bvalid <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      csr_awready <= !aw_held_next && !bvalid_next;
      csr_wready <= !w_held_next && !bvalid_next;
      csr_bvalid <= bvalid_next;
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (aw_take) begin
      aw_addr <= csr_awaddr[11:2];
    end
    if (w_take) begin
      w_data <= csr_wdata;
      w_strb <= csr_wstrb;
    end
  end

  // write decode
  assign w_mask = {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};
  assign w_word = aw_addr[7:2];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      w_channel_hit[c] = do_write && (aw_addr[11:8] == 4'(c + 1));
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      case (w_word)
        6'h00: w_old[c] = {31'd0, reg_enable[c]};
        6'h01: w_old[c] = {6'd0, reg_height[c], 5'd0, reg_width[c]};
        6'h02: w_old[c] = {6'd0, reg_zone_h[c], 5'd0, reg_zone_w[c]};
        6'h03: w_old[c] = {16'd0, reg_comb_t[c], reg_change_t[c]};
        6'h04: w_old[c] = {reg_comb_min[c], reg_motion_min[c]};
        6'h05: w_old[c] = {27'd0, reg_base[c]};
        6'h06: w_old[c] = {20'd0, reg_slip_start[c], reg_slip_high[c], reg_slip_low[c]};
        default: w_old[c] = 32'd0;
      endcase
      w_new[c] = (w_old[c] & ~w_mask) | (w_data & w_mask);
    end
  end

  // settings registers
  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      for (int c = 0; c < 4; c++) begin
        reg_enable[c] <= 1'b1;
        reg_width[c] <= 11'd1920;
        reg_height[c] <= 10'd540;
        reg_zone_w[c] <= ZONE_W_RESET;
        reg_zone_h[c] <= 10'd135;
        reg_change_t[c] <= 8'd16;
        reg_comb_t[c] <= 8'd16;
        reg_motion_min[c] <= 16'd64;
        reg_comb_min[c] <= 16'd64;
        reg_base[c] <= 5'(c);
        reg_slip_low[c] <= 4'd2;
        reg_slip_high[c] <= 4'd5;
        reg_slip_start[c] <= 4'd3;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (w_channel_hit[c]) begin
          case (w_word)
            6'h00: begin
              reg_enable[c] <= w_new[c][0];
            end
            6'h01: begin
              reg_width[c] <= w_new[c][10:0];
              reg_height[c] <= w_new[c][25:16];
            end
            6'h02: begin
              reg_zone_w[c] <= w_new[c][10:0];
              reg_zone_h[c] <= w_new[c][25:16];
            end
            6'h03: begin
              reg_change_t[c] <= w_new[c][7:0];
              reg_comb_t[c] <= w_new[c][15:8];
            end
            6'h04: begin
              reg_motion_min[c] <= w_new[c][15:0];
              reg_comb_min[c] <= w_new[c][31:16];
            end
            6'h05: begin
              reg_base[c] <= w_new[c][4:0];
            end
            6'h06: begin
              reg_slip_low[c] <= w_new[c][3:0];
              reg_slip_high[c] <= w_new[c][7:4];
              reg_slip_start[c] <= w_new[c][11:8];
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  // apply bits
  // A take at the clk_ctrl edge of a write sampled the request from before it, so the clear waits until the
  // request that the core took is the one in the register file.
  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      apply_pending <= 4'd0;
      apply_request <= 4'd0;
      apply_seen <= 4'd0;
    end else begin
      apply_seen <= apply_done;
      for (int c = 0; c < 4; c++) begin
        if (w_channel_hit[c] && (w_word == 6'h00) && w_strb[0] && w_data[1]) begin
          apply_pending[c] <= 1'b1;
          apply_request[c] <= ~apply_request[c];
        end else if ((apply_done[c] != apply_seen[c]) && (apply_taken[c] == apply_request[c])) begin
          apply_pending[c] <= 1'b0;
        end
      end
    end
  end

  // read handshake
  assign ar_take = csr_arvalid && csr_arready;
  assign do_read = ar_held && !do_write;
  assign ar_held_next = (ar_held && !do_read) || ar_take;
  assign rvalid_next = do_read || (csr_rvalid && !csr_rready);

  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      ar_held <= 1'b0;
      csr_arready <= 1'b0;
      csr_rvalid <= 1'b0;
    end else begin
      ar_held <= ar_held_next;
      csr_arready <= !ar_held_next && !rvalid_next;
      csr_rvalid <= rvalid_next;
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (ar_take) begin
      ar_addr <= csr_araddr[11:2];
    end
    if (do_read) begin
      csr_rdata <= read_word;
    end
  end

  // readback
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      case (ar_addr[7:2])
        6'h00: channel_read[c] = {30'd0, apply_pending[c], reg_enable[c]};
        6'h01: channel_read[c] = {6'd0, reg_height[c], 5'd0, reg_width[c]};
        6'h02: channel_read[c] = {6'd0, reg_zone_h[c], 5'd0, reg_zone_w[c]};
        6'h03: channel_read[c] = {16'd0, reg_comb_t[c], reg_change_t[c]};
        6'h04: channel_read[c] = {reg_comb_min[c], reg_motion_min[c]};
        6'h05: channel_read[c] = {27'd0, reg_base[c]};
        6'h06: channel_read[c] = {20'd0, reg_slip_start[c], reg_slip_high[c], reg_slip_low[c]};
        6'h10: channel_read[c] = status_word[c];
        6'h11: channel_read[c] = {16'd0, count_skipped[c]};
        6'h12: channel_read[c] = {16'd0, count_black_lines[c]};
        6'h13: channel_read[c] = {16'd0, count_dropped_bursts[c]};
        6'h14: channel_read[c] = {16'd0, count_write_errors[c]};
        6'h15: channel_read[c] = {16'd0, count_read_errors[c]};
        6'h16: channel_read[c] = {count_slip_repeats[c], count_slip_drops[c]};
        6'h17: channel_read[c] = {16'd0, count_unlocks[c]};
        6'h18: channel_read[c] = {16'd0, count_short_fields[c]};
        default: channel_read[c] = 32'd0;
      endcase
    end
  end

  always_comb begin
    case (ar_addr[11:8])
      4'h0: read_word = (ar_addr[7:2] == 6'h00) ? BLOCK_ID : (ar_addr[7:2] == 6'h01) ? CONFIG : 32'd0;
      4'h1: read_word = channel_read[0];
      4'h2: read_word = channel_read[1];
      4'h3: read_word = channel_read[2];
      4'h4: read_word = channel_read[3];
      default: read_word = 32'd0;
    endcase
  end

  // core side of each channel
  for (genvar c = 0; c < 4; c++) begin : g_channel
    csr_shadow #(
      .ZONES   (ZONES),
      .CHANNEL (c)
    ) u_shadow (
      .clk                  (clk_core),
      .rst_n                (rst_core_n),
      .rst_ctrl_n           (rst_ctrl_n),
      .reg_enable           (reg_enable[c]),
      .reg_width            (reg_width[c]),
      .reg_height           (reg_height[c]),
      .reg_zone_w           (reg_zone_w[c]),
      .reg_zone_h           (reg_zone_h[c]),
      .reg_change_t         (reg_change_t[c]),
      .reg_comb_t           (reg_comb_t[c]),
      .reg_motion_min       (reg_motion_min[c]),
      .reg_comb_min         (reg_comb_min[c]),
      .reg_base             (reg_base[c]),
      .reg_slip_low         (reg_slip_low[c]),
      .reg_slip_high        (reg_slip_high[c]),
      .reg_slip_start       (reg_slip_start[c]),
      .apply_pending        (apply_pending[c]),
      .apply_request        (apply_request[c]),
      .apply_seen           (apply_seen[c]),
      .apply_done           (apply_done[c]),
      .apply_taken          (apply_taken[c]),
      .field_boundary       (field_boundary[c]),
      .cfg_enable           (cfg_enable[c]),
      .cfg_width            (cfg_width[c]),
      .cfg_height           (cfg_height[c]),
      .cfg_zone_w           (cfg_zone_w[c]),
      .cfg_zone_h           (cfg_zone_h[c]),
      .cfg_change_t         (cfg_change_t[c]),
      .cfg_comb_t           (cfg_comb_t[c]),
      .cfg_motion_min       (cfg_motion_min[c]),
      .cfg_comb_min         (cfg_comb_min[c]),
      .cfg_base             (cfg_base[c]),
      .cfg_slip_low         (cfg_slip_low[c]),
      .cfg_slip_high        (cfg_slip_high[c]),
      .cfg_slip_start       (cfg_slip_start[c]),
      .st_locked            (st_locked[c]),
      .st_cadence           (st_cadence[c]),
      .st_phase             (st_phase[c]),
      .st_film              (st_film[c]),
      .st_seq               (st_seq[c]),
      .inc_skipped          (inc_skipped[c]),
      .inc_black_line       (inc_black_line[c]),
      .inc_dropped_burst    (inc_dropped_burst[c]),
      .inc_write_error      (inc_write_error[c]),
      .inc_read_error       (inc_read_error[c]),
      .inc_slip_drop        (inc_slip_drop[c]),
      .inc_slip_repeat      (inc_slip_repeat[c]),
      .inc_unlock           (inc_unlock[c]),
      .inc_short_field      (inc_short_field[c]),
      .status_word          (status_word[c]),
      .count_skipped        (count_skipped[c]),
      .count_black_lines    (count_black_lines[c]),
      .count_dropped_bursts (count_dropped_bursts[c]),
      .count_write_errors   (count_write_errors[c]),
      .count_read_errors    (count_read_errors[c]),
      .count_slip_drops     (count_slip_drops[c]),
      .count_slip_repeats   (count_slip_repeats[c]),
      .count_unlocks        (count_unlocks[c]),
      .count_short_fields   (count_short_fields[c])
    );
  end

endmodule
