`timescale 1ns / 1ps

module ivtc_queue_tb;

  import ivtc_model_pkg::*;
  import ivtc_tb_pkg::*;

  localparam int GEOMETRY = 'h04;
  localparam int ZONE_SIZE = 'h08;
  localparam int THRESH = 'h0c;
  localparam int ZONE_LIMITS = 'h10;
  localparam int BASE = 'h14;
  localparam int SLIP = 'h18;
  localparam int STATUS = 'h40;
  localparam int BLACK_LINES = 'h48;
  localparam int SLIPS = 'h58;
  localparam int UNLOCKS = 'h5c;

  logic         clk_core;
  logic         clk_ctrl;
  logic         rst_core_n;
  logic         rst_ctrl_n;

  logic [3:0]   vin_valid;
  logic [79:0]  vin_data;
  logic [3:0]   vin_sol;
  logic [3:0]   vin_sof;
  logic [3:0]   vin_field;
  logic [3:0]   vout_frame_req;
  logic [3:0]   vout_line_req;
  logic [3:0]   vout_valid;
  logic [79:0]  vout_data;
  logic [3:0]   vout_film;
  logic [3:0]   vout_blank;

  logic         fs_awvalid;
  logic         fs_awready;
  logic [1:0]   fs_awid;
  logic [31:0]  fs_awaddr;
  logic [7:0]   fs_awlen;
  logic [2:0]   fs_awsize;
  logic [1:0]   fs_awburst;
  logic         fs_wvalid;
  logic         fs_wready;
  logic [255:0] fs_wdata;
  logic [31:0]  fs_wstrb;
  logic         fs_wlast;
  logic         fs_bvalid;
  logic         fs_bready;
  logic [1:0]   fs_bid;
  logic [1:0]   fs_bresp;
  logic         fs_arvalid;
  logic         fs_arready;
  logic [3:0]   fs_arid;
  logic [31:0]  fs_araddr;
  logic [7:0]   fs_arlen;
  logic [2:0]   fs_arsize;
  logic [1:0]   fs_arburst;
  logic         fs_rvalid;
  logic         fs_rready;
  logic [3:0]   fs_rid;
  logic [255:0] fs_rdata;
  logic [1:0]   fs_rresp;
  logic         fs_rlast;

  logic         csr_awvalid;
  logic         csr_awready;
  logic [11:0]  csr_awaddr;
  logic         csr_wvalid;
  logic         csr_wready;
  logic [31:0]  csr_wdata;
  logic [3:0]   csr_wstrb;
  logic         csr_bvalid;
  logic         csr_bready;
  logic [1:0]   csr_bresp;
  logic         csr_arvalid;
  logic         csr_arready;
  logic [11:0]  csr_araddr;
  logic         csr_rvalid;
  logic         csr_rready;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;

  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  ivtc dut (.*);

  fs_memory u_memory (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .fs_awvalid (fs_awvalid),
    .fs_awready (fs_awready),
    .fs_awid    (fs_awid),
    .fs_awaddr  (fs_awaddr),
    .fs_awlen   (fs_awlen),
    .fs_awsize  (fs_awsize),
    .fs_awburst (fs_awburst),
    .fs_wvalid  (fs_wvalid),
    .fs_wready  (fs_wready),
    .fs_wdata   (fs_wdata),
    .fs_wstrb   (fs_wstrb),
    .fs_wlast   (fs_wlast),
    .fs_bvalid  (fs_bvalid),
    .fs_bready  (fs_bready),
    .fs_bid     (fs_bid),
    .fs_bresp   (fs_bresp),
    .fs_arvalid (fs_arvalid),
    .fs_arready (fs_arready),
    .fs_arid    (fs_arid),
    .fs_araddr  (fs_araddr),
    .fs_arlen   (fs_arlen),
    .fs_arsize  (fs_arsize),
    .fs_arburst (fs_arburst),
    .fs_rvalid  (fs_rvalid),
    .fs_rready  (fs_rready),
    .fs_rid     (fs_rid),
    .fs_rdata   (fs_rdata),
    .fs_rresp   (fs_rresp),
    .fs_rlast   (fs_rlast)
  );

  csr_manager u_csr (
    .clk         (clk_ctrl),
    .rst_n       (rst_ctrl_n),
    .csr_awvalid (csr_awvalid),
    .csr_awready (csr_awready),
    .csr_awaddr  (csr_awaddr),
    .csr_wvalid  (csr_wvalid),
    .csr_wready  (csr_wready),
    .csr_wdata   (csr_wdata),
    .csr_wstrb   (csr_wstrb),
    .csr_bvalid  (csr_bvalid),
    .csr_bready  (csr_bready),
    .csr_bresp   (csr_bresp),
    .csr_arvalid (csr_arvalid),
    .csr_arready (csr_arready),
    .csr_araddr  (csr_araddr),
    .csr_rvalid  (csr_rvalid),
    .csr_rready  (csr_rready),
    .csr_rdata   (csr_rdata),
    .csr_rresp   (csr_rresp)
  );

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    video_source u_source (
      .clk     (clk_core),
      .channel (2'(c)),
      .valid   (vin_valid[c]),
      .data    (vin_data[20*c +: 20]),
      .sol     (vin_sol[c]),
      .sof     (vin_sof[c]),
      .field   (vin_field[c])
    );

    video_sink u_sink (
      .clk       (clk_core),
      .channel   (2'(c)),
      .frame_req (vout_frame_req[c]),
      .line_req  (vout_line_req[c]),
      .valid     (vout_valid[c]),
      .data      (vout_data[20*c +: 20]),
      .film      (vout_film[c]),
      .blank     (vout_blank[c])
    );
  end

  // model selections seen at each pulse
  int black_after_data[CHANNELS];
  bit shown_data[CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_selection
    always @(posedge vout_frame_req[c]) begin
      if (channels[c].selection.black && shown_data[c])
        black_after_data[c]++;
      if (!channels[c].selection.black)
        shown_data[c] = 1;
    end
  end

  // The source alternates parity by itself, so the next field keeps the parity of the one in progress when its
  // parity flag is turned over during that field.
  function automatic void keep_parity(int c);
    case (c)
      0: g_channel[0].u_source.parity = !g_channel[0].u_source.parity;
      1: g_channel[1].u_source.parity = !g_channel[1].u_source.parity;
      2: g_channel[2].u_source.parity = !g_channel[2].u_source.parity;
      default: g_channel[3].u_source.parity = !g_channel[3].u_source.parity;
    endcase
  endfunction

  // extra pulses go straight to the driver of the sink
  function automatic void queue_pulse(int c, longint at);
    case (c)
      0: g_channel[0].u_sink.frame_times.push_back(at);
      1: g_channel[1].u_sink.frame_times.push_back(at);
      2: g_channel[2].u_sink.frame_times.push_back(at);
      default: g_channel[3].u_sink.frame_times.push_back(at);
    endcase
  endfunction

  // clocks: clk_ctrl toggles on every rising edge of clk_core
  initial begin
    clk_core = 0;
    clk_ctrl = 0;
    scan_en = 0;
    scan_in = 0;
    void'($value$plusargs("period_ns=%f", clock_period));
    forever begin
      #(clock_period / 2);
      cycle++;
      clk_core = 1;
      clk_ctrl = !clk_ctrl;
      #(clock_period / 2);
      clk_core = 0;
    end
  end

  // waiting
  task automatic wait_until(longint target);
    longint gap;
    gap = target - cycle;
    if (gap > 4)
      #((gap - 2) * clock_period + clock_period / 4);
    while (cycle < target)
      @(posedge clk_core);
  endtask

  task automatic wait_cycles(longint n);
    wait_until(cycle + n);
  endtask

  task automatic wait_idle();
    bit busy;
    do begin
      wait_cycles(200);
      busy = 0;
      for (int c = 0; c < CHANNELS; c++)
        if (channels[c].pending.size() > 0 || channels[c].sending)
          busy = 1;
    end while (busy);
    for (int c = 0; c < CHANNELS; c++)
      if (channels[c].fields_done > 0)
        wait_until(channels[c].last_field_end + 2300);
  endtask

  // register access
  function automatic bit [11:0] channel_address(int c, int offset);
    return 12'(32'h100 * (c + 1) + offset);
  endfunction

  task automatic reg_write(int c, int offset, bit [31:0] value);
    u_csr.write(channel_address(c, offset), value);
  endtask

  task automatic reg_read(int c, int offset, output bit [31:0] value);
    u_csr.read(channel_address(c, offset), value);
  endtask

  task automatic program_channel(int c);
    settings_t s;
    s = channels[c].registers;
    reg_write(c, GEOMETRY, {6'b0, s.height[9:0], 5'b0, s.width[10:0]});
    reg_write(c, ZONE_SIZE, {6'b0, s.zone_h[9:0], 5'b0, s.zone_w[10:0]});
    reg_write(c, THRESH, {16'b0, s.comb_t[7:0], s.change_t[7:0]});
    reg_write(c, ZONE_LIMITS, {s.comb_min[15:0], s.motion_min[15:0]});
    reg_write(c, BASE, {27'b0, s.base[4:0]});
    reg_write(c, SLIP, {20'b0, s.start[3:0], s.high[3:0], s.low[3:0]});
  endtask

  // geometry and house timing of a channel
  function automatic void geometry(int c, longint line_period);
    channel_state state;
    state = channels[c];
    state.registers.width = 256;
    state.registers.height = 8;
    state.registers.zone_w = 256 / zone_columns;
    state.registers.zone_h = 2;
    state.registers.motion_min = 24;
    state.registers.comb_min = 12;
    state.line_period = line_period;
    state.blank_lines = 2;
    state.field_period = 10 * line_period;
    state.line_spacing = (19 * 256 + 9) / 10 + 3;
    state.house_period = 2 * state.field_period;
  endfunction

  // first field at a given cycle, house pulses at an offset after each field end
  function automatic void start_channel(int c, longint at, longint offset);
    channel_state state;
    state = channels[c];
    state.source_start = at;
    state.field_end_phase = at + 7 * state.line_period + pixel_clock(255);
    state.house_origin = state.field_end_phase + offset;
    state.next_pulse = state.next_pulse_after(0, at);
    state.output_enable = 1;
  endfunction

  // status after each field end against the model
  task automatic status_monitor(int c);
    channel_state state;
    int unsigned seen;
    longint ended;
    ivtc_eval_t eval;
    bit [31:0] value;
    bit ok;
    state = channels[c];
    seen = 0;
    forever begin
      wait_cycles(150);
      if (state.fields_done != seen && state.have_eval) begin
        seen = state.fields_done;
        ended = state.last_field_end;
        eval = state.last_eval;
        wait_until(ended + 2200);
        if (state.fields_done == seen && state.have_eval) begin
          u_csr.access(0, channel_address(c, STATUS), 0, 0, value, ok);
          if (!ok || state.fields_done != seen)
            continue;
          state.status_reads++;
          state.rtl_locked[value[31:16]] = value[0];
          if (value[6:0] != {eval.phase[3:0], eval.cadence[1:0], eval.locked} || value[31:16] != eval.seq[15:0])
            fail($sformatf("channel %0d after field %0d: STATUS %08h, model locked %0d cadence %0d phase %0d",
                           c, eval.seq, value, eval.locked, eval.cadence, eval.phase));
          if (state.have_selection && cycle - state.last_pulse > 64 && value[7] != state.model.film_output())
            fail($sformatf("channel %0d: STATUS film output %0d, model %0d", c, value[7], state.model.film_output()));
        end
      end
    end
  endtask

  // bring-up with every channel programmed
  task automatic bring_up();
    rst_core_n = 0;
    rst_ctrl_n = 0;
    core_reset_asserted = 1;
    repeat (20) @(posedge clk_core);
    #(clock_period * 0.3);
    rst_ctrl_n = 1;
    repeat (8) @(posedge clk_core);
    for (int c = 0; c < CHANNELS; c++)
      program_channel(c);
    @(posedge clk_core);
    #(clock_period * 0.3);
    rst_core_n = 1;
    core_reset_asserted = 0;
    core_reset_end = cycle + 2;
    core_release_cycle = cycle;
    for (int c = 0; c < CHANNELS; c++)
      channels[c].load_shadows();
    repeat (8) @(posedge clk_core);
  endtask

  task automatic finish_output();
    longint last;
    for (int c = 0; c < CHANNELS; c++) begin
      channels[c].output_enable = 0;
      channels[c].cut_from = cycle + 4;
    end
    wait_cycles(2);
    last = cycle;
    for (int c = 0; c < CHANNELS; c++)
      if (channels[c].output_until > last)
        last = channels[c].output_until;
    wait_until(last + 20);
  endtask

  // counters, black lines and mixed frames of every channel
  task automatic final_checks();
    bit [31:0] value;
    for (int c = 0; c < CHANNELS; c++) begin
      channel_state state;
      state = channels[c];
      reg_read(c, SLIPS, value);
      if (value != state.model.slips())
        fail($sformatf("channel %0d: SLIPS drops %0d repeats %0d, model %0d and %0d", c, value[15:0], value[31:16],
                       state.model.slip_drops(), state.model.slip_repeats()));
      reg_read(c, UNLOCKS, value);
      if (value[15:0] != 16'(state.model.unlocks()))
        fail($sformatf("channel %0d: UNLOCKS %0d, model %0d", c, value[15:0], state.model.unlocks()));
      reg_read(c, BLACK_LINES, value);
      if (value[15:0] != 0 || state.blank_lines_seen != 0)
        fail($sformatf("channel %0d: BLACK_LINES %0d, lines with vout_blank %0d", c, value[15:0],
                       state.blank_lines_seen));
      if (state.slot_black_lines != 0)
        fail($sformatf("channel %0d: %0d black lines from failed slot checks", c, state.slot_black_lines));
      if (state.mixed_frames != 0)
        fail($sformatf("channel %0d: %0d output frames mix film frames", c, state.mixed_frames));
      if (state.slots_checked == 0)
        fail($sformatf("channel %0d: no field was checked in the frame store", c));
      note($sformatf("channel %0d: %0d fields, %0d frames (%0d film), %0d data lines, slips %08h, unlocks %0d, %0d mixed frames, %0d black lines from slot checks",
                     c, state.fields_done, state.frames_out, state.film_frames_out, state.data_lines,
                     state.model.slips(), state.model.unlocks(), state.mixed_frames, state.slot_black_lines));
    end
  endtask

  // each edit must be followed by a lasting lock within twelve fields
  function automatic int relock_fields(channel_state state);
    int worst;
    int unsigned last;
    int unsigned settle;
    worst = 0;
    foreach (state.edit_seqs[i]) begin
      last = (i + 1 < state.edit_seqs.size()) ? state.edit_seqs[i + 1] - 1 : state.next_seq - 1;
      settle = 0;
      for (int unsigned s = state.edit_seqs[i]; s <= last; s++) begin
        if (!state.eval_log.exists(s) || !state.eval_log[s].locked)
          settle = 0;
        else if (settle == 0)
          settle = s - state.edit_seqs[i] + 1;
      end
      if (settle == 0)
        settle = 999;
      if (settle > worst)
        worst = settle;
    end
    return worst;
  endfunction

  // film segments, each after an edit that starts two positions away from where the old cadence would go on
  function automatic void push_segments(int c, int cadence, int segments, int length, int spread);
    int position;
    int first;
    position = 0;
    for (int k = 0; k < segments; k++) begin
      int count;
      count = length + (k * 3) % (spread + 1);
      if (k == 0)
        channels[c].push_film(10 * c + k, cadence, position, count);
      else begin
        first = channels[c].pending.size();
        channels[c].push_film(10 * c + k, cadence, position, count);
        channels[c].pending[first].edit = 1;
      end
      position = (position + count) % cycle_of(cadence);
      position = cadence == CADENCE_22 ? 1 - position : (position + 2) % cycle_of(cadence);
    end
  endfunction

  // test=fill: house at the input rate, three locks a channel, every frame sent while locked from one film frame
  task automatic test_fill();
    int cadences[4] = '{CADENCE_32, CADENCE_2332, CADENCE_32, CADENCE_2332};
    longint offsets[4] = '{2050, 2650 + 4870, 3250, 3850 + 4870};
    longint at;
    for (int c = 0; c < CHANNELS; c++) begin
      geometry(c, 487);
      channels[c].clear_before = 250;
      channels[c].clear_after = 2000;
    end
    bring_up();
    at = cycle + 200;
    for (int c = 0; c < CHANNELS; c++) begin
      push_segments(c, cadences[c], 3, 14, 0);
      start_channel(c, at + 400 * c, offsets[c]);
    end
    wait_idle();
    finish_output();
    final_checks();
    for (int c = 0; c < CHANNELS; c++) begin
      if (relock_fields(channels[c]) > 12)
        fail($sformatf("channel %0d: relock after %0d fields", c, relock_fields(channels[c])));
      if (channels[c].model.unlocks() < 2 || channels[c].film_frames_out < 10)
        fail($sformatf("channel %0d: %0d unlocks and %0d film frames, the edits did not relock the queue", c,
                       channels[c].model.unlocks(), channels[c].film_frames_out));
    end
  endtask

  // test=slow: house fields 15 to 25% longer than the input's, with an edit every 24 to 28 fields
  task automatic test_slow();
    int cadences[4] = '{CADENCE_2332, CADENCE_2332, CADENCE_32, CADENCE_2332};
    int percent[4] = '{15, 20, 24, 25};
    longint at;
    for (int c = 0; c < CHANNELS; c++) begin
      geometry(c, 487);
      channels[c].clear_before = 250;
      channels[c].clear_after = 2000;
      channels[c].house_period = (2 * channels[c].field_period * (100 + percent[c])) / 100;
    end
    bring_up();
    at = cycle + 200;
    for (int c = 0; c < CHANNELS; c++) begin
      push_segments(c, cadences[c], 3, 24, 4);
      start_channel(c, at + 400 * c, channels[c].field_period / 2);
    end
    wait_idle();
    finish_output();
    final_checks();
    for (int c = 0; c < CHANNELS; c++)
      if (channels[c].model.lost_frames() != 0)
        fail($sformatf("channel %0d: %0d confirmed frames left the queue unshown", c, channels[c].model.lost_frames()));
      else if (channels[c].model.slip_drops() < 4 || channels[c].film_frames_out < 20)
        fail($sformatf("channel %0d: %0d drops and %0d film frames with the house %0d%% slower", c,
                       channels[c].model.slip_drops(), channels[c].film_frames_out, percent[c]));
  endtask

  // test=late: write responses 250 clocks after the data, pulses 120 or 150 clocks after a field's last pixel
  task automatic test_late();
    longint at;
    u_memory.write_latency = 250;
    for (int c = 0; c < CHANNELS; c++) begin
      geometry(c, 500);
      channels[c].clear_before = 0;
      channels[c].clear_after = 0;
    end
    // 6.25% and 10% faster houses keep every pulse on 8 or 5 phases, all clear of a slot turning valid
    channels[1].house_period = 9375;
    channels[2].house_period = 9375;
    channels[3].house_period = 9000;
    bring_up();
    channels[0].push_video(1, 30);
    push_segments(1, CADENCE_22, 1, 48, 0);
    push_segments(2, CADENCE_32, 1, 48, 0);
    push_segments(3, CADENCE_2332, 1, 48, 0);
    at = cycle + 200;
    start_channel(0, at, 120);
    start_channel(1, at + 400, 150);
    start_channel(2, at + 800, 120);
    start_channel(3, at + 1200, 150);
    wait_idle();
    finish_output();
    final_checks();
    for (int c = 0; c < CHANNELS; c++)
      if (channels[c].data_lines < 16 * (channels[c].frames_out - 8))
        fail($sformatf("channel %0d: only %0d data lines in %0d frames", c, channels[c].data_lines,
                       channels[c].frames_out));
    for (int c = 1; c < CHANNELS; c++)
      if (channels[c].model.slip_repeats() == 0)
        fail($sformatf("channel %0d: the faster house did not repeat", c));
  endtask

  // fields first to last keep the parity of the field before them
  task automatic hold_parity(int c, int unsigned first, int unsigned last);
    for (int unsigned k = first; k <= last; k++) begin
      while (channels[c].fields_started < k)
        wait_cycles(100);
      wait_cycles(50);
      keep_parity(c);
    end
  endtask

  // test=parity: a run of fields of one parity leaves the pair before the newest more than 7 fields old
  task automatic test_parity();
    int unsigned first[4] = '{6, 6, 6, 7};
    int unsigned last[4] = '{11, 13, 12, 12};
    longint offsets[4] = '{120, 120, 5120, 5120};
    longint at;
    u_memory.write_latency = 250;
    for (int c = 0; c < CHANNELS; c++) begin
      geometry(c, 500);
      channels[c].clear_before = 0;
      channels[c].clear_after = 0;
    end
    bring_up();
    at = cycle + 200;
    for (int c = 0; c < CHANNELS; c++) begin
      channels[c].push_video(c + 1, last[c] + 4);
      start_channel(c, at + 400 * c, offsets[c]);
    end
    for (int c = 0; c < CHANNELS; c++)
      fork
        automatic int channel = c;
        hold_parity(channel, first[channel], last[channel]);
      join_none
    wait_idle();
    finish_output();
    final_checks();
    for (int c = 0; c < CHANNELS; c++)
      if (black_after_data[c] == 0)
        fail($sformatf("channel %0d: no black frame after the run of one parity", c));
  endtask

  // test=high: 3:2 with HIGH 3 and the house 10 or 12.5% slower, so that frames of hold 3 are shortened at an even
  // occupancy before the entry
  task automatic test_high();
    longint houses[4] = '{10714, 10958, 10958, 10714};
    longint offsets[4] = '{3409, 2800, 3258, 3560};
    int lows[4] = '{2, 1, 0, 0};
    longint at;
    for (int c = 0; c < CHANNELS; c++) begin
      geometry(c, 487);
      channels[c].clear_before = 250;
      channels[c].clear_after = 2000;
      channels[c].house_period = houses[c];
      channels[c].registers.low = lows[c];
      channels[c].registers.high = 3;
      channels[c].registers.start = 0;
    end
    bring_up();
    at = cycle + 200;
    for (int c = 0; c < CHANNELS; c++) begin
      channels[c].push_film(10 * c, CADENCE_32, 3, 18);
      start_channel(c, at + 400 * c, offsets[c]);
    end
    wait_idle();
    finish_output();
    final_checks();
    for (int c = 0; c < CHANNELS; c++) begin
      int even;
      even = 0;
      foreach (channels[c].eval_log[s]) begin
        ivtc_eval_t eval;
        eval = channels[c].eval_log[s];
        if (eval.drop && eval.hold == 3 && eval.occupancy % 2 == 0)
          even++;
      end
      if (even == 0)
        fail($sformatf("channel %0d: no frame of hold 3 was shortened at an even occupancy", c));
    end
  endtask

  // the pulse after frame number from leads a burst of pulses three clocks apart (+spacing=N), and only the last one
  // has lines
  int bursts_sent[CHANNELS];
  int pulse_spacing = 3;

  // pairs whose second pulse, locked with the queue serving, selected another film frame than the first
  int changed_pairs = 0;

  task automatic pulse_burst(int c, int from, int count);
    channel_state state;
    longint first;
    ivtc_select_t earlier;
    state = channels[c];
    while (state.frames_out < from || state.next_pulse == NEVER || state.next_pulse < cycle + 200)
      wait_cycles(50);
    first = state.next_pulse;
    state.next_pulse = first + pulse_spacing * (count - 1);
    for (int k = 0; k < count - 1; k++)
      queue_pulse(c, first + pulse_spacing * k);
    for (int k = 0; k < count - 1; k++) begin
      wait_until(first + pulse_spacing * k);
      state.selection = state.model.frame_pulse(state.ready_slots(cycle));
      state.last_pulse = cycle;
      if (c == trace_channel)
        note($sformatf("channel %0d burst pulse: black %0d film %0d top %0d bottom %0d repeated %0d occupancy %0d", c,
                       state.selection.black, state.selection.film, state.selection.top_seq, state.selection.bot_seq,
                       state.selection.repeated, state.selection.occupancy));
    end
    earlier = state.selection;
    wait_until(first + pulse_spacing * (count - 1) + 2);
    if (count == 2 && state.last_pulse == first + pulse_spacing && state.model.locked()
        && state.model.queue_started() && state.selection.film && !state.selection.black
        && (state.selection.top_seq != earlier.top_seq || state.selection.bot_seq != earlier.bot_seq))
      changed_pairs++;
    bursts_sent[c]++;
  endtask

  // test=close: bursts of two and three frame pulses three clocks apart on four cadences at the input rate
  task automatic test_close();
    int cadences[4] = '{CADENCE_32, CADENCE_22, CADENCE_2332, CADENCE_32};
    longint offsets[4] = '{2050, 2650 + 4870, 3250, 3850 + 4870};
    longint at;
    for (int c = 0; c < CHANNELS; c++) begin
      geometry(c, 487);
      channels[c].clear_before = 250;
      channels[c].clear_after = 2000;
    end
    bring_up();
    at = cycle + 200;
    for (int c = 0; c < CHANNELS; c++) begin
      if (c == 3)
        channels[c].push_video(4, 18);
      else
        channels[c].push_film(10 * c, cadences[c], 0, 18);
      start_channel(c, at + 400 * c, offsets[c]);
    end
    for (int c = 0; c < CHANNELS; c++)
      fork
        automatic int channel = c;
        begin
          pulse_burst(channel, 4 + channel % 2, 3);
          pulse_burst(channel, 7, 2);
        end
      join_none
    wait_idle();
    finish_output();
    final_checks();
    for (int c = 0; c < CHANNELS; c++)
      if (bursts_sent[c] != 2)
        fail($sformatf("channel %0d: %0d of 2 pulse bursts sent", c, bursts_sent[c]));
    if (changed_pairs == 0)
      fail("no pair of pulses selected a new film frame with its second pulse while locked and serving");
    note($sformatf("%0d pairs of pulses selected a new film frame with the second pulse", changed_pairs));
  endtask

  // zone grid of the design
  task automatic read_config();
    bit [31:0] value;
    repeat (20) @(posedge clk_core);
    #(clock_period * 0.3);
    rst_ctrl_n = 1;
    repeat (8) @(posedge clk_core);
    u_csr.read(12'h004, value);
    zones = value[7:0];
    if (zones < 4 || zones > MAX_ZONES || zones % 4 != 0)
      fail($sformatf("CONFIG reads %08h", value));
    if (zones < 4 || zones > MAX_ZONES)
      zones = 4;
    zone_columns = zones / 4;
    #(clock_period * 0.3);
    rst_ctrl_n = 0;
    ctrl_reset_asserted = 1;
  endtask

  initial begin
    rst_core_n = 0;
    rst_ctrl_n = 0;
    core_reset_asserted = 1;
    void'($value$plusargs("trace=%d", trace_channel));
    void'($value$plusargs("spacing=%d", pulse_spacing));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "fill";

    fork
      begin
        #(600_000 * clock_period);
        fail($sformatf("watchdog: %s still running after 600000 clocks", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    read_config();
    make_channels();
    for (int c = 0; c < CHANNELS; c++)
      fork
        automatic int channel = c;
        status_monitor(channel);
      join_none

    note($sformatf("test %s, clock period %0.3f ns", test_name, clock_period));
    case (test_name)
      "fill": test_fill();
      "slow": test_slow();
      "late": test_late();
      "parity": test_parity();
      "high": test_high();
      "close": test_close();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("%0d clocks, %0d failures", cycle, errors));
    $display("FIGURE cycles %0d", cycle);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $error("%0d failures", errors);
    end else
      $display("BENCH PASS");
    $finish;
  end

endmodule
