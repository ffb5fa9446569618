module pairing_unit #(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [10:0]  cfg_width,
  input  logic [9:0]   cfg_height,
  input  logic [4:0]   cfg_base,

  input  logic         vout_frame_req,
  input  logic         vout_line_req,
  output logic         vout_valid,
  output logic [19:0]  vout_data,
  output logic         vout_film,
  output logic         vout_blank,

  output logic         frame_pulse,
  input  logic         sel_valid,
  input  logic [3:0]   sel_top_slot,
  input  logic [15:0]  sel_top_seq,
  input  logic [3:0]   sel_bot_slot,
  input  logic [15:0]  sel_bot_seq,
  input  logic         sel_film,
  input  logic         sel_black,

  input  logic [11:0]  slot_valid,
  input  logic [191:0] slot_seq,
  input  logic         slot_flush,

  output logic [1:0]   rq_valid,
  output logic [63:0]  rq_addr,
  input  logic [1:0]   rq_ready,
  input  logic         bc_valid,
  input  logic [3:0]   bc_id,
  input  logic [255:0] bc_data,
  input  logic         bc_ok,

  output logic         inc_black_line,
  output logic         inc_read_error
);

  localparam logic [19:0] BLACK = 20'h10200;
  localparam int HEAD_WORDS = 480;
  localparam int HEAD_READS = 60;

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_FIRST = 2'd1;
  localparam logic [1:0] KIND_SECOND = 2'd2;
  localparam logic [1:0] KIND_SHIFT = 2'd3;

  function automatic logic [15:0] slot_seq_of(input logic [3:0] slot);
    logic [15:0] seq;
    seq = '0;
    for (int s = 0; s < 12; s++)
      if (slot == 4'(s))
        seq = slot_seq[16*s +: 16];
    slot_seq_of = seq;
  endfunction

  // port registers
  logic frame_req;
  logic line_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_req <= 1'b0;
      line_req <= 1'b0;
    end else begin
      frame_req <= vout_frame_req;
      line_req <= vout_line_req;
    end
  end

  assign frame_pulse = frame_req;

  // line geometry
  logic [9:0]  line_words;
  logic [7:0]  line_beats;
  logic [6:0]  line_reads;
  logic [10:0] frame_lines;
  logic [10:0] last_pixel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_words <= '0;
      line_beats <= '0;
      line_reads <= '0;
      frame_lines <= '0;
      last_pixel <= '0;
    end else begin
      line_words <= {cfg_width[10:6], 4'b0} + {2'b0, cfg_width[10:6], 2'b0};
      line_beats <= {1'b0, cfg_width[10:6], 2'b0} + {3'b0, cfg_width[10:6]};
      line_reads <= 7'(({1'b0, cfg_width[10:6], 2'b0} + {3'b0, cfg_width[10:6]} + 8'd1) >> 1);
      frame_lines <= {cfg_height, 1'b0};
      last_pixel <= cfg_width - 11'd1;
    end
  end

  // frame selection
  logic        have_selection;
  logic [3:0]  top_slot;
  logic [15:0] top_seq;
  logic [3:0]  bot_slot;
  logic [15:0] bot_seq;
  logic        frame_film;
  logic        frame_black;
  logic        frame_epoch;
  logic        sticky_fail;
  logic [10:0] line_number;

  // per-buffer fill state
  logic        pass_active [2];
  logic [10:0] pass_line [2];
  logic [3:0]  pass_slot [2];
  logic [15:0] pass_seq [2];
  logic [4:0]  pass_base [2];
  logic [6:0]  pass_reads [2];
  logic [7:0]  pass_beats [2];
  logic        pass_epoch [2];
  logic        pass_failed [2];
  logic        pass_broken [2];
  logic [1:0]  settle [2];
  logic [6:0]  read_index [2];
  logic [8:0]  head_words [2];
  logic [6:0]  tail_words [2];
  logic [1:0]  restart_pending;
  logic [1:0]  advance_pending;

  logic        check_slot_valid [2];
  logic [15:0] check_slot_seq [2];
  logic        check_ok [2];

  // read requests and landing
  logic [1:0]   waiting;
  logic [1:0]   beats_left [2];
  logic         request_current [2];
  logic [7:0]   request_beat [2];
  logic [255:0] land_data [2][2];
  logic         land_full [2][2];
  logic         land_current [2][2];
  logic         land_ok [2][2];
  logic [7:0]   land_beat [2][2];
  logic         drain_entry [2];
  logic [1:0]   drain_word [2];

  // macro ports
  logic         mem_cs [2];
  logic         mem_we [2];
  logic [8:0]   mem_addr [2];
  logic [63:0]  mem_wdata [2];
  logic [63:0]  mem_rdata [2];

  // output sequencer
  logic        seq_active;
  logic        seq_macro;
  logic [10:0] seq_pixel;
  logic [3:0]  seq_offset;
  logic [9:0]  seq_word;
  logic [9:0]  seq_words;
  logic [4:0]  seq_last_group;
  logic        seq_match;
  logic        seq_forced;
  logic        seq_film;
  logic [10:0] seq_line;

  logic        line_start;
  logic        start_macro;
  logic        start_beyond;
  logic        start_check_fail;
  logic        start_match;
  logic        start_forced;
  logic        video_read;
  logic [9:0]  video_word;
  logic        video_word_valid;
  logic [1:0]  video_kind;
  logic        token_read;
  logic        line_done;

  assign line_start = line_req && !seq_active;
  assign start_macro = line_number[0];
  assign start_beyond = line_number >= frame_lines;
  assign start_check_fail = pass_active[start_macro] && pass_line[start_macro] == line_number
                            && (pass_failed[start_macro] || (settle[start_macro] == '0 && !check_ok[start_macro]));
  assign start_forced = start_beyond || !have_selection || frame_black || sticky_fail || start_check_fail;
  assign start_match = !start_forced && pass_active[start_macro] && pass_line[start_macro] == line_number
                       && settle[start_macro] == '0;

  assign token_read = seq_active && seq_match && (seq_pixel == '0 || seq_offset >= 4'd11) && seq_word < seq_words;
  assign video_read = line_start ? start_match : token_read;
  assign video_word = line_start ? '0 : seq_word;
  assign video_kind = line_start ? KIND_FIRST : (seq_pixel == '0 ? KIND_SECOND : KIND_SHIFT);
  // WIDTH is a multiple of 64, so a line ends at pixel 63 of its last group
  assign line_done = seq_active && seq_pixel == {seq_last_group, 6'h3f};

  logic video_macro;
  assign video_macro = line_start ? start_macro : seq_macro;

  always_comb begin
    if (video_word < 10'(HEAD_WORDS))
      video_word_valid = video_word[8:0] < head_words[video_macro];
    else
      video_word_valid = 7'(video_word - 10'(HEAD_WORDS)) < tail_words[video_macro];
  end

  // frame and line control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_selection <= 1'b0;
      top_slot <= '0;
      top_seq <= '0;
      bot_slot <= '0;
      bot_seq <= '0;
      frame_film <= 1'b0;
      frame_black <= 1'b1;
      frame_epoch <= 1'b0;
      sticky_fail <= 1'b0;
      line_number <= '0;
      seq_active <= 1'b0;
      seq_macro <= 1'b0;
      seq_pixel <= '0;
      seq_offset <= '0;
      seq_word <= '0;
      seq_words <= '0;
      seq_last_group <= '0;
      seq_match <= 1'b0;
      seq_forced <= 1'b0;
      seq_film <= 1'b0;
      seq_line <= '0;
    end else begin
      if (frame_req) begin
        have_selection <= 1'b0;
        frame_epoch <= !frame_epoch;
        sticky_fail <= 1'b0;
        line_number <= '0;
      end else if (line_start) begin
        if (line_number != '1)
          line_number <= line_number + 11'd1;
        if (start_check_fail)
          sticky_fail <= 1'b1;
      end

      // a selection that meets the next pulse belongs to the frame before it
      if (sel_valid && !frame_req) begin
        have_selection <= 1'b1;
        top_slot <= sel_top_slot;
        top_seq <= sel_top_seq;
        bot_slot <= sel_bot_slot;
        bot_seq <= sel_bot_seq;
        frame_film <= sel_film;
        frame_black <= sel_black;
      end

      // a check that fails while its line is on the output blanks the lines after it
      for (int m = 0; m < 2; m++)
        if (!frame_req && seq_active && seq_macro == 1'(m) && pass_failed[m] && pass_epoch[m] == frame_epoch)
          sticky_fail <= 1'b1;

      if (line_start) begin
        seq_active <= 1'b1;
        seq_macro <= start_macro;
        seq_pixel <= '0;
        seq_offset <= '0;
        seq_word <= 10'd1;
        seq_words <= line_words;
        seq_last_group <= last_pixel[10:6];
        seq_match <= start_match;
        seq_forced <= start_forced;
        seq_film <= frame_film && !start_forced;
        seq_line <= line_number;
      end else if (seq_active) begin
        seq_pixel <= seq_pixel + 11'd1;
        seq_offset <= seq_offset + 4'd5;
        if (token_read)
          seq_word <= seq_word + 10'd1;
        if (line_done)
          seq_active <= 1'b0;
      end
    end
  end

  // buffer passes
  for (genvar m = 0; m < 2; m++) begin : g_buffer
    localparam logic [3:0] CLIENT = 4'(3 * CHANNEL + 1 + m);

    logic        busy;
    logic        start_restart;
    logic        start_advance;
    logic        pass_start;
    logic [10:0] next_line;
    logic        next_bottom;
    logic        can_read;
    logic        tail_ready;
    logic        hit;
    logic        entry;
    logic        drain_usable;
    logic        drain_write;
    logic [9:0]  drain_line_word;

    assign busy = seq_active && seq_macro == 1'(m);
    assign start_restart = have_selection && restart_pending[m] && !busy;
    assign start_advance = have_selection && !restart_pending[m] && advance_pending[m] && !busy;
    assign pass_start = start_restart || start_advance;
    assign next_line = start_restart ? 11'(m) : pass_line[m] + 11'd2;
    assign next_bottom = next_line[0];

    assign tail_ready = busy && seq_word >= {read_index[m] - 7'(HEAD_READS - 1), 3'b0};
    assign can_read = pass_active[m] && settle[m] == '0 && check_ok[m] && !pass_failed[m] && !pass_broken[m]
                      && !waiting[m] && !rq_valid[m] && !land_full[m][0] && !land_full[m][1]
                      && read_index[m] < pass_reads[m]
                      && (read_index[m] < 7'(HEAD_READS) || tail_ready);

    assign hit = bc_valid && bc_id == CLIENT;
    assign entry = beats_left[m] == 2'd1;

    assign drain_usable = land_current[m][drain_entry[m]] && land_ok[m][drain_entry[m]]
                          && !pass_broken[m] && land_beat[m][drain_entry[m]] < pass_beats[m];
    assign drain_write = land_full[m][drain_entry[m]] && drain_usable && !(video_read && video_macro == 1'(m));
    assign drain_line_word = {land_beat[m][drain_entry[m]], drain_word[m]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pass_active[m] <= 1'b0;
        pass_line[m] <= '0;
        pass_slot[m] <= '0;
        pass_seq[m] <= '0;
        pass_base[m] <= '0;
        pass_reads[m] <= '0;
        pass_beats[m] <= '0;
        pass_epoch[m] <= 1'b0;
        pass_failed[m] <= 1'b0;
        pass_broken[m] <= 1'b0;
        settle[m] <= '0;
        read_index[m] <= '0;
        head_words[m] <= '0;
        tail_words[m] <= '0;
        restart_pending[m] <= 1'b0;
        advance_pending[m] <= 1'b0;
        check_slot_valid[m] <= 1'b0;
        check_slot_seq[m] <= '0;
        check_ok[m] <= 1'b0;
      end else begin
        check_slot_valid[m] <= pass_slot[m] < 4'd12 && slot_valid[pass_slot[m]];
        check_slot_seq[m] <= slot_seq_of(pass_slot[m]);
        check_ok[m] <= check_slot_valid[m] && check_slot_seq[m] == pass_seq[m];
        if (settle[m] != '0)
          settle[m] <= settle[m] - 2'd1;

        if (frame_req)
          restart_pending[m] <= 1'b1;
        else if (start_restart)
          restart_pending[m] <= 1'b0;

        if (line_done && seq_macro == 1'(m) && seq_line == pass_line[m])
          advance_pending[m] <= 1'b1;
        else if (pass_start)
          advance_pending[m] <= 1'b0;

        if (pass_start) begin
          pass_active[m] <= next_line < frame_lines && !frame_black;
          pass_line[m] <= next_line;
          pass_slot[m] <= next_bottom ? bot_slot : top_slot;
          pass_seq[m] <= next_bottom ? bot_seq : top_seq;
          pass_base[m] <= cfg_base;
          pass_reads[m] <= line_reads;
          pass_beats[m] <= line_beats;
          pass_epoch[m] <= frame_epoch;
          pass_failed[m] <= 1'b0;
          pass_broken[m] <= 1'b0;
          settle[m] <= 2'd2;
          read_index[m] <= '0;
          head_words[m] <= '0;
          tail_words[m] <= '0;
        end else begin
          if (pass_active[m] && settle[m] == '0 && !check_ok[m])
            pass_failed[m] <= 1'b1;
          if (can_read)
            read_index[m] <= read_index[m] + 7'd1;
          if (land_full[m][drain_entry[m]] && land_current[m][drain_entry[m]]
              && !land_ok[m][drain_entry[m]] && land_beat[m][drain_entry[m]] < pass_beats[m])
            pass_broken[m] <= 1'b1;
          if (drain_write) begin
            if (drain_line_word < 10'(HEAD_WORDS))
              head_words[m] <= head_words[m] + 9'd1;
            else
              tail_words[m] <= tail_words[m] + 7'd1;
          end
        end

        // a flush also ends a pass that starts in the same clock
        if (slot_flush)
          pass_failed[m] <= 1'b1;
      end
    end

    // one two-beat read at a time, with both landing entries free
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rq_valid[m] <= 1'b0;
        rq_addr[32*m +: 32] <= '0;
        waiting[m] <= 1'b0;
        beats_left[m] <= '0;
        request_current[m] <= 1'b0;
        request_beat[m] <= '0;
        land_full[m][0] <= 1'b0;
        land_full[m][1] <= 1'b0;
        land_current[m][0] <= 1'b0;
        land_current[m][1] <= 1'b0;
        drain_entry[m] <= 1'b0;
        drain_word[m] <= '0;
      end else begin
        if (can_read) begin
          rq_valid[m] <= 1'b1;
          rq_addr[32*m +: 32] <= {pass_base[m], pass_slot[m], pass_line[m][10:1], read_index[m], 6'b0};
          request_beat[m] <= {read_index[m], 1'b0};
        end else if (rq_ready[m]) begin
          rq_valid[m] <= 1'b0;
          waiting[m] <= 1'b1;
          beats_left[m] <= 2'd2;
        end

        // A read still in flight when a new pass starts belongs to the pass before, and its beats are dropped.
        // One bit per buffer is enough because a buffer has one read in flight at most.
        if (pass_start)
          request_current[m] <= 1'b0;
        else if (can_read)
          request_current[m] <= 1'b1;

        if (hit) begin
          beats_left[m] <= beats_left[m] - 2'd1;
          if (beats_left[m] == 2'd1)
            waiting[m] <= 1'b0;
          land_full[m][entry] <= 1'b1;
        end

        for (int e = 0; e < 2; e++)
          if (pass_start)
            land_current[m][e] <= 1'b0;
          else if (hit && entry == 1'(e))
            land_current[m][e] <= request_current[m];

        if (land_full[m][drain_entry[m]] && (!drain_usable || (drain_write && drain_word[m] == 2'd3))) begin
          land_full[m][drain_entry[m]] <= 1'b0;
          drain_entry[m] <= !drain_entry[m];
          drain_word[m] <= '0;
        end else if (drain_write) begin
          drain_word[m] <= drain_word[m] + 2'd1;
        end
      end
    end

    // Each landing entry loads through a clock gate. Its test enable is tied low here, and scan stitching moves
    // it onto scan_en.
    for (genvar e = 0; e < 2; e++) begin : g_land
      logic land_clock;

      clock_gate u_gate (
        .clk     (clk),
        .en      (hit && entry == 1'(e)),
        .test_en (1'b0),
        .gclk    (land_clock)
      );

      always_ff @(posedge land_clock) begin
        land_data[m][e] <= bc_data;
        land_ok[m][e] <= bc_ok;
        land_beat[m][e] <= request_beat[m] + 8'(e);
      end
    end

    // macro port: video reads first, landing writes in the free cycles
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mem_cs[m] <= 1'b0;
        mem_we[m] <= 1'b0;
        mem_addr[m] <= '0;
      end else begin
        mem_cs[m] <= (video_read && video_macro == 1'(m)) || drain_write;
        mem_we[m] <= !(video_read && video_macro == 1'(m));
        if (video_read && video_macro == 1'(m))
          mem_addr[m] <= video_word < 10'(HEAD_WORDS) ? video_word[8:0] : 9'(video_word - 10'(HEAD_WORDS));
        else if (drain_write)
          mem_addr[m] <= drain_line_word < 10'(HEAD_WORDS) ? drain_line_word[8:0]
                                                           : 9'(drain_line_word - 10'(HEAD_WORDS));
      end
    end

    always_ff @(posedge clk) begin
      if (drain_write)
        mem_wdata[m] <= land_data[m][drain_entry[m]][64*drain_word[m] +: 64];
    end
  end

  sram_512x64 u_sram_a (
    .clk   (clk),
    .cs    (mem_cs[0]),
    .we    (mem_we[0]),
    .addr  (mem_addr[0]),
    .wdata (mem_wdata[0]),
    .rdata (mem_rdata[0])
  );

  sram_512x64 u_sram_b (
    .clk   (clk),
    .cs    (mem_cs[1]),
    .we    (mem_we[1]),
    .addr  (mem_addr[1]),
    .wdata (mem_wdata[1]),
    .rdata (mem_rdata[1])
  );

  // read tags follow the macro latency
  logic [1:0] tag_kind [3];
  logic       tag_valid [3];
  logic       tag_macro [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        tag_kind[i] <= KIND_NONE;
        tag_valid[i] <= 1'b0;
        tag_macro[i] <= 1'b0;
      end
    end else begin
      tag_kind[0] <= video_read ? video_kind : KIND_NONE;
      tag_valid[0] <= video_word_valid;
      tag_macro[0] <= video_macro;
      for (int i = 1; i < 3; i++) begin
        tag_kind[i] <= tag_kind[i-1];
        tag_valid[i] <= tag_valid[i-1];
        tag_macro[i] <= tag_macro[i-1];
      end
    end
  end

  // pixel control follows the sequencer by three clocks
  logic       pipe_valid [3];
  logic [3:0] pipe_offset [3];
  logic       pipe_first [3];
  logic       pipe_forced [3];
  logic       pipe_film [3];
  logic       pipe_match [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        pipe_valid[i] <= 1'b0;
        pipe_offset[i] <= '0;
        pipe_first[i] <= 1'b0;
        pipe_forced[i] <= 1'b0;
        pipe_film[i] <= 1'b0;
        pipe_match[i] <= 1'b0;
      end
    end else begin
      pipe_valid[0] <= seq_active;
      pipe_offset[0] <= seq_offset;
      pipe_first[0] <= seq_pixel == '0;
      pipe_forced[0] <= seq_forced;
      pipe_film[0] <= seq_film;
      pipe_match[0] <= seq_match;
      for (int i = 1; i < 3; i++) begin
        pipe_valid[i] <= pipe_valid[i-1];
        pipe_offset[i] <= pipe_offset[i-1];
        pipe_first[i] <= pipe_first[i-1];
        pipe_forced[i] <= pipe_forced[i-1];
        pipe_film[i] <= pipe_film[i-1];
        pipe_match[i] <= pipe_match[i-1];
      end
    end
  end

  // unpack window
  logic [63:0]  read_data;
  logic [63:0]  window_low;
  logic [63:0]  window_high;
  logic         low_valid;
  logic         high_valid;
  logic         shift_window;

  assign read_data = tag_macro[2] ? mem_rdata[1] : mem_rdata[0];
  assign shift_window = pipe_valid[2] && pipe_offset[2] >= 4'd11;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_valid <= 1'b0;
      high_valid <= 1'b0;
    end else begin
      if (tag_kind[2] == KIND_FIRST)
        low_valid <= tag_valid[2];
      else if (shift_window)
        low_valid <= high_valid;

      if (tag_kind[2] == KIND_SECOND || tag_kind[2] == KIND_SHIFT)
        high_valid <= tag_valid[2];
      else if (shift_window)
        high_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_kind[2] == KIND_FIRST)
      window_low <= read_data;
    else if (shift_window)
      window_low <= window_high;

    if (tag_kind[2] == KIND_SECOND || tag_kind[2] == KIND_SHIFT)
      window_high <= read_data;
  end

  // output register
  logic [127:0] window;
  logic [19:0]  pixel;
  logic         pixel_present;
  logic         black_run;
  logic         missing;

  assign window = {window_high, window_low};
  assign pixel = window[4*pipe_offset[2] +: 20];
  assign pixel_present = pipe_match[2] && low_valid && (pipe_offset[2] < 4'd12 || high_valid);
  assign missing = pipe_valid[2] && !pipe_forced[2] && (!pixel_present || (black_run && !pipe_first[2]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vout_valid <= 1'b0;
      vout_data <= BLACK;
      vout_film <= 1'b0;
      vout_blank <= 1'b0;
      black_run <= 1'b0;
      inc_black_line <= 1'b0;
      inc_read_error <= 1'b0;
    end else begin
      vout_valid <= pipe_valid[2];
      vout_data <= (pipe_forced[2] || missing) ? BLACK : pixel;
      vout_film <= pipe_film[2];
      vout_blank <= missing;
      if (pipe_valid[2])
        black_run <= missing;
      inc_black_line <= missing && (!black_run || pipe_first[2]);
      inc_read_error <= bc_valid && !bc_ok && (bc_id == 4'(3 * CHANNEL + 1) || bc_id == 4'(3 * CHANNEL + 2));
    end
  end

endmodule
