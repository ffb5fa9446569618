module luma_store #(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [10:0]  cfg_width,
  input  logic [9:0]   cfg_height,
  input  logic [4:0]   cfg_base,
  input  logic         px_valid,
  input  logic [7:0]   px_luma,
  input  logic [10:0]  px_x,
  input  logic [9:0]   px_y,
  input  logic         px_sol,
  input  logic         px_eol,
  input  logic         px_sof,
  input  logic         px_bottom,
  input  logic [4:0]   px_zone,
  input  logic [15:0]  fld_seq,
  input  logic [3:0]   fld_slot,
  input  logic         fld_end,
  input  logic         fld_abort,
  input  logic [11:0]  slot_valid,
  input  logic [191:0] slot_seq,
  input  logic         slot_flush,
  output logic         rq_valid,
  input  logic         rq_ready,
  output logic [31:0]  rq_addr,
  input  logic         bc_valid,
  input  logic [3:0]   bc_id,
  input  logic [255:0] bc_data,
  input  logic         bc_ok,
  input  logic         bc_last,
  output logic         ref_valid,
  output logic         ref_start,
  output logic         ref_end,
  output logic [7:0]   ref_luma,
  output logic [7:0]   ref_a,
  output logic [7:0]   ref_b,
  output logic [7:0]   ref_o,
  output logic         ref_pair,
  output logic         ref_skip,
  output logic [4:0]   ref_zone,
  output logic         inc_read_error
);

  localparam logic [3:0] CLIENT = 4'(3 * CHANNEL);
  localparam int ENTRIES = 4;
  localparam int DEPTH = 6;

  // macro beats 0 to 59 and 60 to 119 hold the two lines of field n-1, 120 to 127 the ring of n-2
  localparam logic [6:0] SECOND_BUFFER = 7'd60;
  localparam logic [8:0] SECOND_BUFFER_WORD = 9'd240;
  localparam logic [4:0] LINE_DONE = 5'd31;

  logic restart;
  assign restart = fld_end | fld_abort;

  // settings
  logic [4:0] bursts_last;
  logic [3:0] slot_minus1;
  logic [3:0] slot_minus2;
  logic [15:0] seq_minus1;
  logic [15:0] seq_minus2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bursts_last <= '0;
      slot_minus1 <= '0;
      slot_minus2 <= '0;
      seq_minus1 <= '0;
      seq_minus2 <= '0;
    end else begin
      bursts_last <= 5'((cfg_width - 11'd1) >> 6);
      slot_minus1 <= (fld_slot == 4'd0) ? 4'd11 : fld_slot - 4'd1;
      slot_minus2 <= (fld_slot < 4'd2) ? fld_slot + 4'd10 : fld_slot - 4'd2;
      seq_minus1 <= fld_seq - 16'd1;
      seq_minus2 <= fld_seq - 16'd2;
    end
  end

  // slot check of fields n-1 and n-2
  logic [15:0] seq_at_minus1;
  logic [15:0] seq_at_minus2;
  logic        slots_ok_now;
  logic        slots_ok;

  logic valid_at_minus1;
  logic valid_at_minus2;

  always_comb begin
    seq_at_minus1 = '0;
    seq_at_minus2 = '0;
    valid_at_minus1 = 1'b0;
    valid_at_minus2 = 1'b0;
    for (int s = 0; s < 12; s++) begin
      if (slot_minus1 == 4'(s)) begin
        seq_at_minus1 = slot_seq[16 * s +: 16];
        valid_at_minus1 = slot_valid[s];
      end
      if (slot_minus2 == 4'(s)) begin
        seq_at_minus2 = slot_seq[16 * s +: 16];
        valid_at_minus2 = slot_valid[s];
      end
    end
  end

  // The flush of a load comes with the first pixel of the field, a clock before the slot table drops its valid
  // bits, so it is taken here directly.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slots_ok_now <= 1'b0;
      slots_ok <= 1'b0;
    end else begin
      slots_ok_now <= valid_at_minus1 & valid_at_minus2
                    & (seq_at_minus1 == seq_minus1) & (seq_at_minus2 == seq_minus2);
      if (px_valid & px_sof) begin
        slots_ok <= slots_ok_now & ~slot_flush;
      end
    end
  end

  // read side, stage 0
  logic       word_start;
  logic       new_burst;
  logic       resync;
  logic       consume;
  logic       a_exists;
  logic       b_exists;
  logic [7:0] word;
  logic [8:0] a_addr;
  logic [8:0] b_addr;
  logic [8:0] o_addr;
  logic [9:0] lower_line;
  logic [9:0] upper_line;
  logic       lost;

  logic [1:0] ring_read;
  logic [1:0] ring_read_now;
  logic [2:0] ring_count;
  logic [2:0] ring_count_now;
  logic       line_ended;

  logic s1_word;
  logic s2_word;

  assign word_start = px_valid & (px_x[2:0] == 3'd0);
  assign new_burst = px_valid & (px_x[5:0] == 6'd0) & ~px_sof;
  assign resync = new_burst & px_sol & ~line_ended;
  assign consume = new_burst & ~resync;
  assign lost = word_start & (s1_word | s2_word);

  assign lower_line = px_bottom ? px_y + 10'd1 : px_y;
  assign upper_line = px_bottom ? px_y : px_y - 10'd1;
  assign a_exists = px_bottom | (px_y != 10'd0);
  assign b_exists = ~px_bottom | (px_y != cfg_height - 10'd1);

  assign word = px_x[10:3];
  assign a_addr = (px_y[0] ^ px_bottom) ? {1'b0, word} : SECOND_BUFFER_WORD + {1'b0, word};
  assign b_addr = (px_y[0] ^ px_bottom) ? SECOND_BUFFER_WORD + {1'b0, word} : {1'b0, word};
  assign o_addr = {4'b1111, ring_read_now, px_x[5:3]};

  always_comb begin
    ring_read_now = ring_read;
    ring_count_now = ring_count;
    if (resync) begin
      ring_read_now = 2'd0;
      ring_count_now = 3'd0;
    end else if (consume) begin
      ring_read_now = ring_read + 2'd1;
      ring_count_now = (ring_count == 3'd0) ? 3'd0 : ring_count - 3'd1;
    end
  end

  // stage 1: look up the valid bits
  logic       s1_lost;
  logic       s1_sol;
  logic       s1_sof;
  logic       s1_a_exists;
  logic       s1_b_exists;
  logic       s1_ring_issued;
  logic       s1_slots_ok;
  logic [9:0] s1_upper;
  logic [9:0] s1_lower;
  logic [4:0] s1_burst;
  logic [6:0] s1_a_beat;
  logic [8:0] s1_b_addr;
  logic [8:0] s1_o_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_word <= 1'b0;
      s1_lost <= 1'b0;
      s1_sol <= 1'b0;
      s1_sof <= 1'b0;
    end else begin
      s1_word <= word_start & ~lost;
      s1_lost <= lost;
      s1_sol <= px_valid & px_sol;
      s1_sof <= px_valid & px_sof;
    end
  end

  always_ff @(posedge clk) begin
    s1_a_exists <= a_exists;
    s1_b_exists <= b_exists;
    s1_ring_issued <= ring_count_now != 3'd0;
    s1_slots_ok <= px_sof ? slots_ok_now & ~slot_flush : slots_ok;
    s1_upper <= upper_line;
    s1_lower <= lower_line;
    s1_burst <= px_x[10:6];
    s1_a_beat <= a_addr[8:2];
    s1_b_addr <= b_addr;
    s1_o_addr <= o_addr;
  end

  // fetch cursors
  logic [9:0] line_fetch;
  logic [4:0] burst_fetch;
  logic [9:0] ring_line;
  logic [4:0] ring_burst;
  logic [1:0] ring_fetch;

  logic [127:0] beat_valid;
  logic a_issued;
  logic b_issued;
  logic a_ok;
  logic b_ok;
  logic o_ok;
  logic word_skip;
  logic line_behind;

  assign a_issued = (s1_upper < line_fetch) | ((s1_upper == line_fetch) & (s1_burst < burst_fetch));
  assign b_issued = (s1_lower < line_fetch) | ((s1_lower == line_fetch) & (s1_burst < burst_fetch));
  assign a_ok = a_issued & beat_valid[s1_a_beat];
  assign b_ok = b_issued & beat_valid[s1_b_addr[8:2]];
  assign o_ok = s1_ring_issued & beat_valid[s1_o_addr[8:2]];
  assign word_skip = s1_lost | ~s1_slots_ok | ~o_ok | (s1_a_exists & ~a_ok) | (s1_b_exists & ~b_ok);

  // a line fetch that fell behind the upper line restarts there
  logic [9:0] behind_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_behind <= 1'b0;
    end else begin
      line_behind <= s1_sol & s1_a_exists & ~s1_sof & (line_fetch < s1_upper);
    end
  end

  always_ff @(posedge clk) begin
    behind_line <= s1_upper;
  end

  // stage 2
  logic       s2_skip;
  logic [8:0] s2_o_addr;
  logic       s2_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_word <= 1'b0;
      s2_start <= 1'b0;
    end else begin
      s2_word <= s1_word;
      s2_start <= s1_word | s1_lost;
    end
  end

  always_ff @(posedge clk) begin
    s2_skip <= word_skip;
    s2_o_addr <= s1_o_addr;
  end

  // the allowance is registered and lags its state by a clock, which is safe because a request holds
  // rq_valid for at least one clock and the next one is formed from the updated cursors
  logic [9:0] read_lower;
  logic [4:0] read_pass;
  logic       line_allowed;
  logic       ring_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_lower <= '0;
      read_pass <= LINE_DONE;
      line_ended <= 1'b1;
    end else if (restart) begin
      read_lower <= '0;
      read_pass <= LINE_DONE;
      line_ended <= 1'b1;
    end else if (px_valid) begin
      read_lower <= lower_line;
      read_pass <= px_eol ? LINE_DONE : px_x[10:6];
      line_ended <= px_eol;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_allowed <= 1'b0;
      ring_allowed <= 1'b0;
    end else begin
      line_allowed <= (line_fetch < cfg_height)
                    & ((line_fetch <= read_lower)
                     | ((line_fetch == read_lower + 10'd1)
                      & ((read_lower == 10'd0) | (burst_fetch < read_pass))));
      ring_allowed <= (ring_line < cfg_height) & (ring_count < 3'd4);
    end
  end

  // landing entries
  logic [255:0] entry_data [ENTRIES];
  logic [6:0]   entry_slot [ENTRIES];
  logic [ENTRIES-1:0] entry_used;
  logic [ENTRIES-1:0] entry_landed;
  logic [ENTRIES-1:0] entry_keep;
  logic [1:0] alloc_pointer;
  logic [1:0] land_pointer;
  logic [1:0] drain_pointer;
  logic [1:0] drain_word;

  logic space;
  logic issue;
  logic issue_ring;
  logic issue_line;
  logic [6:0] issue_slot;
  logic [31:0] issue_addr;

  assign space = ~entry_used[alloc_pointer] & ~entry_used[alloc_pointer + 2'd1];
  assign issue = ~rq_valid & space & ~restart & (ring_allowed | line_allowed);
  assign issue_ring = issue & ring_allowed & ((ring_count < 3'd2) | ~line_allowed);
  assign issue_line = issue & ~issue_ring;

  always_comb begin
    if (issue_ring) begin
      issue_slot = {4'b1111, ring_fetch, 1'b0};
      issue_addr = {cfg_base, slot_minus2, ring_line, 2'b11, ring_burst, 6'd0};
    end else begin
      issue_slot = line_fetch[0] ? SECOND_BUFFER + {1'b0, burst_fetch, 1'b0} : {1'b0, burst_fetch, 1'b0};
      issue_addr = {cfg_base, slot_minus1, line_fetch, 2'b11, burst_fetch, 6'd0};
    end
  end

  // request port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rq_valid <= 1'b0;
      rq_addr <= '0;
    end else if (issue) begin
      rq_valid <= 1'b1;
      rq_addr <= issue_addr;
    end else if (rq_ready) begin
      rq_valid <= 1'b0;
    end
  end

  // cursors and ring accounting
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_fetch <= '0;
      burst_fetch <= '0;
      ring_line <= '0;
      ring_burst <= '0;
      ring_fetch <= '0;
      ring_read <= '0;
      ring_count <= '0;
    end else if (restart) begin
      line_fetch <= '0;
      burst_fetch <= '0;
      ring_line <= '0;
      ring_burst <= '0;
      ring_fetch <= '0;
      ring_read <= '0;
      ring_count <= '0;
    end else begin
      if (line_behind) begin
        line_fetch <= behind_line;
        burst_fetch <= '0;
      end else if (issue_line) begin
        if (burst_fetch == bursts_last) begin
          line_fetch <= line_fetch + 10'd1;
          burst_fetch <= '0;
        end else begin
          burst_fetch <= burst_fetch + 5'd1;
        end
      end

      ring_read <= ring_read_now;
      if (resync) begin
        ring_line <= px_y;
        ring_burst <= '0;
        ring_fetch <= '0;
        ring_count <= '0;
      end else begin
        if (issue_ring | (consume & (ring_count == 3'd0))) begin
          ring_fetch <= ring_fetch + 2'd1;
          if (ring_burst == bursts_last) begin
            ring_line <= ring_line + 10'd1;
            ring_burst <= '0;
          end else begin
            ring_burst <= ring_burst + 5'd1;
          end
        end
        ring_count <= ring_count_now + {2'd0, issue_ring & ~(consume & (ring_count == 3'd0))};
      end
    end
  end

  // macro port, pixel reads first
  logic       read_a;
  logic       read_b;
  logic       read_o;
  logic       read_any;
  logic       drain_ready;
  logic       drain_drop;
  logic       drain_write;
  logic       drain_last;
  logic       sram_cs;
  logic       sram_we;
  logic [8:0] sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;

  assign read_a = word_start & ~lost;
  assign read_b = s1_word;
  assign read_o = s2_word;
  assign read_any = read_a | read_b | read_o;

  assign drain_ready = entry_used[drain_pointer] & entry_landed[drain_pointer];
  assign drain_drop = drain_ready & ~entry_keep[drain_pointer];
  assign drain_write = drain_ready & entry_keep[drain_pointer] & ~read_any;
  assign drain_last = drain_write & (drain_word == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_cs <= 1'b0;
      sram_we <= 1'b0;
      sram_addr <= '0;
    end else begin
      sram_cs <= read_any | drain_write;
      sram_we <= ~read_any;
      if (read_a) begin
        sram_addr <= a_addr;
      end else if (read_b) begin
        sram_addr <= s1_b_addr;
      end else if (read_o) begin
        sram_addr <= s2_o_addr;
      end else begin
        sram_addr <= {entry_slot[drain_pointer], drain_word};
      end
    end
  end

  always_ff @(posedge clk) begin
    sram_wdata <= entry_data[drain_pointer][64 * drain_word +: 64];
  end

  sram_512x64 u_sram (
    .clk   (clk),
    .cs    (sram_cs),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // landing of broadcast beats
  logic beat;
  assign beat = bc_valid & (bc_id == CLIENT);

  // beats of one read fill an even and an odd entry
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!beat || bc_last == land_pointer[0]);
      assert (!beat || (entry_used[land_pointer] && !entry_landed[land_pointer]));
    end
  end

  // Each entry's data loads through a clock gate, with its test enable moved onto scan_en by scan stitching.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_clock;

    clock_gate u_gate (
      .clk     (clk),
      .en      (beat & (land_pointer == 2'(e))),
      .test_en (1'b0),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data[e] <= bc_data;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (issue & (alloc_pointer == 2'(e))) begin
        entry_slot[e] <= issue_slot;
      end
      if (issue & (alloc_pointer + 2'd1 == 2'(e))) begin
        entry_slot[e] <= issue_slot | 7'd1;
      end
    end
  end

  // a new read of a beat expires every older read of that beat still held
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_used <= '0;
      entry_landed <= '0;
      entry_keep <= '0;
      alloc_pointer <= '0;
      land_pointer <= '0;
      drain_pointer <= '0;
      drain_word <= '0;
      inc_read_error <= 1'b0;
    end else begin
      inc_read_error <= beat & ~bc_ok;
      for (int e = 0; e < ENTRIES; e++) begin
        if (restart | (issue & entry_used[e] & (entry_slot[e][6:1] == issue_slot[6:1]))) begin
          entry_keep[e] <= 1'b0;
        end
        if (resync & entry_used[e] & (entry_slot[e][6:3] == 4'b1111)) begin
          entry_keep[e] <= 1'b0;
        end
        if (beat & (land_pointer == 2'(e))) begin
          entry_landed[e] <= 1'b1;
          if (~bc_ok) begin
            entry_keep[e] <= 1'b0;
          end
        end
        if ((drain_drop | drain_last) & (drain_pointer == 2'(e))) begin
          entry_used[e] <= 1'b0;
          entry_landed[e] <= 1'b0;
        end
        if (issue & ((alloc_pointer == 2'(e)) | (alloc_pointer + 2'd1 == 2'(e)))) begin
          entry_used[e] <= 1'b1;
          entry_landed[e] <= 1'b0;
          entry_keep[e] <= ~(resync & issue_ring);
        end
      end
      if (issue) begin
        alloc_pointer <= alloc_pointer + 2'd2;
      end
      if (beat) begin
        land_pointer <= land_pointer + 2'd1;
      end
      if (drain_drop | drain_last) begin
        drain_pointer <= drain_pointer + 2'd1;
        drain_word <= '0;
      end else if (drain_write) begin
        drain_word <= drain_word + 2'd1;
      end
    end
  end

  // beat valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= '0;
    end else if (restart) begin
      beat_valid <= '0;
    end else begin
      if (drain_last) begin
        beat_valid[entry_slot[drain_pointer]] <= 1'b1;
      end
      if (resync) begin
        beat_valid[127:120] <= '0;
      end
      if (issue) begin
        beat_valid[issue_slot] <= 1'b0;
        beat_valid[issue_slot | 7'd1] <= 1'b0;
      end
    end
  end

  // read data of each word in flight
  logic [1:0] read_kind [3];
  logic [63:0] word_a;
  logic [63:0] word_b;
  logic [63:0] word_o;
  logic        word_skip_held;
  logic [6:4]  skip_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        read_kind[i] <= '0;
      end
    end else begin
      read_kind[0] <= read_a ? 2'd1 : (read_b ? 2'd2 : (read_o ? 2'd3 : 2'd0));
      read_kind[1] <= read_kind[0];
      read_kind[2] <= read_kind[1];
    end
  end

  always_ff @(posedge clk) begin
    if (read_kind[2] == 2'd1) begin
      word_a <= sram_rdata;
    end
    if (read_kind[2] == 2'd2) begin
      word_b <= sram_rdata;
    end
    if (read_kind[2] == 2'd3) begin
      word_o <= sram_rdata;
    end
  end

  // skip marks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_skip_held <= 1'b1;
      skip_pipe <= '1;
    end else begin
      if (s2_start) begin
        word_skip_held <= s2_skip;
      end
      skip_pipe <= {skip_pipe[5:4], word_skip_held};
    end
  end

  // pixel delay line, stages 1 to 6
  logic [DEPTH:1] pipe_valid;
  logic [DEPTH:1] pipe_start;
  logic [DEPTH:1] pipe_end;
  logic [DEPTH:1] pipe_pair;
  logic [7:0] pipe_luma [DEPTH:1];
  logic [4:0] pipe_zone [DEPTH:1];
  logic [2:0] pipe_byte [DEPTH:1];
  logic [7:0] a_byte [6:5];
  logic [7:0] b_byte;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      pipe_start <= '0;
      pipe_end <= '0;
    end else begin
      pipe_valid <= {pipe_valid[DEPTH-1:1], px_valid};
      pipe_start <= {pipe_start[DEPTH-1:1], px_valid & px_sof};
      pipe_end <= {pipe_end[DEPTH-1:1], fld_end};
    end
  end

  always_ff @(posedge clk) begin
    pipe_pair[1] <= a_exists & b_exists;
    pipe_luma[1] <= px_luma;
    pipe_zone[1] <= px_zone;
    pipe_byte[1] <= px_x[2:0];
    for (int i = 2; i <= DEPTH; i++) begin
      pipe_pair[i] <= pipe_pair[i-1];
      pipe_luma[i] <= pipe_luma[i-1];
      pipe_zone[i] <= pipe_zone[i-1];
      pipe_byte[i] <= pipe_byte[i-1];
    end
    a_byte[5] <= word_a[8 * pipe_byte[4] +: 8];
    a_byte[6] <= a_byte[5];
    b_byte <= word_b[8 * pipe_byte[5] +: 8];
  end

  // aligned outputs, seven clocks after the pixel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_valid <= 1'b0;
      ref_start <= 1'b0;
      ref_end <= 1'b0;
      ref_skip <= 1'b0;
      ref_pair <= 1'b0;
      ref_luma <= '0;
      ref_a <= '0;
      ref_b <= '0;
      ref_o <= '0;
      ref_zone <= '0;
    end else begin
      ref_valid <= pipe_valid[DEPTH];
      ref_start <= pipe_start[DEPTH];
      ref_end <= pipe_end[DEPTH];
      ref_skip <= skip_pipe[6];
      ref_pair <= pipe_pair[DEPTH];
      ref_luma <= pipe_luma[DEPTH];
      ref_a <= a_byte[6];
      ref_b <= b_byte;
      ref_o <= word_o[8 * pipe_byte[DEPTH] +: 8];
      ref_zone <= pipe_zone[DEPTH];
    end
  end

endmodule
