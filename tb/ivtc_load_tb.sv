`timescale 1ns / 1ps

module ivtc_load_tb;

  import ivtc_model_pkg::*;
  import ivtc_tb_pkg::*;

  localparam int READ_LATENCY = 22;
  localparam int WRITE_LATENCY = 14;
  localparam int STATUS_DELAY = 2200;
  localparam int MAX_LINES = 32;
  localparam int AIM_PULSE = -2;
  localparam int MAX_FIELDS = 64;

  // pulses keep this far from every field end, so that the design and the model see them in the same order
  localparam longint CLEAR = 2000;

  // a slot is valid this long after the last pixel of its field, and a load takes this long to reach the output
  localparam longint SETTLE = 400;
  localparam longint REACH = 8;

  // a frame starts this long after the last request of the frame before, past its longest line
  localparam longint FRAME_GAP = 1936;

  localparam bit [11:0] CTRL = 12'h000;
  localparam bit [11:0] GEOMETRY = 12'h004;
  localparam bit [11:0] ZONE_SIZE = 12'h008;
  localparam bit [11:0] THRESH = 12'h00c;
  localparam bit [11:0] ZONE_LIMITS = 12'h010;
  localparam bit [11:0] BASE = 12'h014;
  localparam bit [11:0] SLIP = 12'h018;
  localparam bit [11:0] STATUS = 12'h040;
  localparam bit [11:0] COUNTERS = 12'h044;

  logic         clk_core = 0;
  logic         clk_ctrl = 0;
  logic         rst_core_n = 0;
  logic         rst_ctrl_n = 0;

  logic [3:0]   vin_valid = 0;
  logic [79:0]  vin_data = 0;
  logic [3:0]   vin_sol = 0;
  logic [3:0]   vin_sof = 0;
  logic [3:0]   vin_field = 0;
  logic [3:0]   vout_frame_req = 0;
  logic [3:0]   vout_line_req = 0;
  logic [3:0]   vout_valid;
  logic [79:0]  vout_data;
  logic [3:0]   vout_film;
  logic [3:0]   vout_blank;

  logic         fs_awvalid;
  logic         fs_awready = 1;
  logic [1:0]   fs_awid;
  logic [31:0]  fs_awaddr;
  logic [7:0]   fs_awlen;
  logic [2:0]   fs_awsize;
  logic [1:0]   fs_awburst;
  logic         fs_wvalid;
  logic         fs_wready = 1;
  logic [255:0] fs_wdata;
  logic [31:0]  fs_wstrb;
  logic         fs_wlast;
  logic         fs_bvalid = 0;
  logic         fs_bready;
  logic [1:0]   fs_bid = 0;
  logic [1:0]   fs_bresp = 0;
  logic         fs_arvalid;
  logic         fs_arready = 1;
  logic [3:0]   fs_arid;
  logic [31:0]  fs_araddr;
  logic [7:0]   fs_arlen;
  logic [2:0]   fs_arsize;
  logic [1:0]   fs_arburst;
  logic         fs_rvalid = 0;
  logic         fs_rready;
  logic [3:0]   fs_rid = 0;
  logic [255:0] fs_rdata = 0;
  logic [1:0]   fs_rresp = 0;
  logic         fs_rlast = 0;

  logic         csr_awvalid = 0;
  logic         csr_awready;
  logic [11:0]  csr_awaddr = 0;
  logic         csr_wvalid = 0;
  logic         csr_wready;
  logic [31:0]  csr_wdata = 0;
  logic [3:0]   csr_wstrb = 0;
  logic         csr_bvalid;
  logic         csr_bready = 1;
  logic [1:0]   csr_bresp;
  logic         csr_arvalid = 0;
  logic         csr_arready;
  logic [11:0]  csr_araddr = 0;
  logic         csr_rvalid;
  logic         csr_rready = 1;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;

  logic         scan_en = 0;
  logic [15:0]  scan_in = 0;
  logic [15:0]  scan_out;

  ivtc dut (.*);

  initial begin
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

  // run plan

  typedef struct {
    int unsigned width;
    int unsigned height;
    int unsigned base;
  } layout_t;

  typedef struct {
    int            index;
    longint        request;
    longint        previous;
    longint        pulse;
    ivtc_select_t  selection;
    int            frame;
  } request_t;

  channel_state state;
  string        test = "base";
  int           lane = 0;
  bit           follow_height = 0;
  int           fields = 0;
  longint       line_period = 0;
  longint       spacing = 0;
  layout_t      layout_of[MAX_FIELDS];
  bit           load_at[MAX_FIELDS];
  longint       start_of[MAX_FIELDS];
  longint       end_of[MAX_FIELDS];
  longint       ended_at[MAX_FIELDS];
  longint       loads[$];
  longint       aims[$];
  int           aim_lines[$];
  bit           hold_after_aim = 0;
  longint       hold_until = 0;
  longint       pulse_plan[$];
  longint       line_plan[$];
  longint       last_line_at = 0;
  longint       limit = 0;
  longint       failed_at = NEVER;
  longint       last_progress = 0;
  bit           running = 0;
  bit           output_on = 0;
  bit           finished = 0;
  event         idle;
  event         all_read;

  // source
  bit           sending = 0;
  int           field_index = 0;
  int           tick = 0;
  int           column = 0;
  int           line = 0;
  int           next_tick = 0;
  bit           parity = 1;
  field_t       current;
  bit [19:0]    pixels[];
  ivtc_eval_t   evals[$];
  int unsigned  status_reads = 0;

  // output
  ivtc_select_t selection = '{default: 0};
  longint       last_pulse = -100_000;
  int           frame_number = 0;
  request_t     requests[$];
  request_t     line_request;
  longint       previous_request = 0;
  int           line_index = 0;
  bit           in_line = 0;
  bit           overrun = 0;
  int           overrun_pixels = 0;
  int           pixel_count = 0;
  int           line_width = 0;
  bit [19:0]    line_pixels[1920];
  bit           line_films[1920];
  bit           line_blanks[1920];
  bit           frame_black = 0;
  int           data_lines[int unsigned];
  int           black_lines = 0;
  int           blanked_lines = 0;
  longint       data_after = 0;
  int           lines_out = 0;
  int           grown_lines = 0;

  function automatic bit [11:0] channel_address(bit [11:0] offset);
    return 12'(32'h100 * (lane + 1)) + offset;
  endfunction

  // register accesses, taken in order by the control-clock state machine
  typedef struct {
    bit        is_write;
    bit [11:0] address;
    bit [31:0] data;
    longint    due;
  } access_t;

  access_t     accesses[$];
  access_t     access = '{default: 0};
  bit          busy = 0;
  bit          aw_done = 0;
  bit          w_done = 0;
  bit          ar_done = 0;
  bit          awready_seen = 0;
  bit          wready_seen = 0;
  bit          arready_seen = 0;
  int          access_age = 0;
  bit [31:0]   counters[8];
  longint      apply_written = NEVER;

  function automatic void queue_access(bit is_write, bit [11:0] address, bit [31:0] data, longint due);
    accesses.push_back('{is_write, address, data, due});
  endfunction

  function automatic void write_settings(settings_t s, longint due);
    queue_access(1, channel_address(GEOMETRY), {6'b0, s.height[9:0], 5'b0, s.width[10:0]}, due);
    queue_access(1, channel_address(ZONE_SIZE), {6'b0, s.zone_h[9:0], 5'b0, s.zone_w[10:0]}, due);
    queue_access(1, channel_address(THRESH), {16'b0, s.comb_t[7:0], s.change_t[7:0]}, due);
    queue_access(1, channel_address(ZONE_LIMITS), {s.comb_min[15:0], s.motion_min[15:0]}, due);
    queue_access(1, channel_address(BASE), {27'b0, s.base[4:0]}, due);
    queue_access(1, channel_address(SLIP), {20'b0, s.start[3:0], s.high[3:0], s.low[3:0]}, due);
  endfunction

  // frame store: every beat written, unwritten beats read as zero
  bit [255:0]  store [int unsigned];
  int unsigned write_index = 0;
  int          write_beat = 4;
  bit [1:0]    write_id = 0;
  int unsigned aw_index[$];
  bit [1:0]    aw_id[$];
  int unsigned aw_seq[$];
  int unsigned write_seq = 0;
  longint      b_due[$];
  bit [1:0]    b_id[$];
  int unsigned b_seq[$];
  int          b_open[MAX_FIELDS];
  longint      b_done[MAX_FIELDS];

  // write responses held back over a load
  longint      hold_from[$];
  longint      hold_last[$];
  int unsigned hold_seq[$];
  int          draining = 0;
  longint      r_due[$];
  bit [3:0]    r_id[$];
  int unsigned r_index[$];
  longint      r_asked[$];
  int          r_lines[$];
  int          r_beat = 0;
  int          r_pick = 0;

  // late reads: reply delays and AR stall stretches drawn from a fixed seed
  bit          late_reads = 0;
  int unsigned seed = 32'h2545_f491;
  longint      stall_from[$];
  longint      stall_until[$];
  longint      ar_asked = NEVER;
  int          ar_lines = 0;
  int          slow_reads = 0;
  int          longest_read = 0;

  // output lines ended per macro (even and odd lines), each followed by a buffer pass of that macro
  int          macro_lines[2] = '{0, 0};

  function automatic int unsigned draw(int unsigned low, int unsigned high);
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return low + seed % (high - low + 1);
  endfunction

  function automatic bit ar_stalled(longint at);
    foreach (stall_from[i])
      if (at >= stall_from[i] && at < stall_until[i])
        return 1;
    return 0;
  endfunction

  // Same-ID replies keep their order, and the oldest read whose reply is due and has no older read of its ID
  // waiting goes first. With a fixed latency that is always the oldest read.
  function automatic int next_reply();
    bit [15:0] seen;
    seen = 0;
    foreach (r_due[i]) begin
      if (!seen[r_id[i]] && r_due[i] <= cycle)
        return i;
      seen[r_id[i]] = 1;
    end
    return -1;
  endfunction

  function automatic int unsigned beat_index(bit [31:0] address, bit is_read);
    if (address[26:23] > 11 || address[22:13] >= 16)
      fail($sformatf("frame store: %s address %08h is outside the slots", is_read ? "read" : "write", address));
    return address[31:5];
  endfunction

  // schedule

  function automatic settings_t settings_for(layout_t l);
    settings_t s;
    s = state.registers;
    s.width = l.width;
    s.height = l.height;
    s.base = l.base;
    return s;
  endfunction

  function automatic void plan_fields(longint first);
    longint at;
    at = first;
    for (int k = 0; k < fields; k++) begin
      if (k > 0 && !load_at[k])
        layout_of[k] = layout_of[k - 1];
      start_of[k] = at;
      end_of[k] = at + (layout_of[k].height - 1) * line_period + pixel_clock(layout_of[k].width - 1);
      at += (layout_of[k].height + 2) * line_period;
    end
  endfunction

  function automatic bit near_load(longint at, longint lead, longint lag);
    for (int k = 1; k < fields; k++)
      if (load_at[k] && at >= start_of[k] - lead && at <= start_of[k] + lag)
        return 1;
    return 0;
  endfunction

  function automatic bit clear_of_ends(longint at);
    for (int k = 0; k < fields; k++)
      if (at > end_of[k] - CLEAR && at < end_of[k] + CLEAR)
        return 0;
    return 1;
  endfunction

  // The line times of a frame pulsed at a given cycle, moved off the loads. A frame has 2 x HEIGHT lines of the
  // HEIGHT at its pulse, or with follow_height of the HEIGHT at each request.
  function automatic void frame_lines(longint pulse, int hold_line, ref longint times[$]);
    longint at;
    at = pulse + 2 * spacing;
    times.delete();
    for (int l = 0; l < MAX_LINES; l++) begin
      if (l == hold_line && at < hold_until)
        at = hold_until;
      while (near_load(at, 4, REACH + 4))
        at += REACH + 8;
      if (l >= 2 * layout_at(follow_height ? at : pulse).height)
        break;
      times.push_back(at);
      at += spacing;
    end
  endfunction

  // Frame pulses and line requests up to the last field. A frame whose lines reach the next aim starts where one
  // of its requests meets it.
  function automatic void plan_output(longint first);
    longint pulse;
    longint times[$];
    pulse = first;
    while (pulse < end_of[fields - 1]) begin
      int hold_line;
      hold_line = -1;
      while (!clear_of_ends(pulse))
        pulse++;
      if (aims.size() > 0 && aim_lines[0] == AIM_PULSE) begin
        if (aims[0] < pulse || !clear_of_ends(aims[0]))
          fail($sformatf("bench: no frame can start at cycle %0d", aims[0]));
        if (aims[0] < pulse + 2 * ((MAX_LINES + 2) * spacing + FRAME_GAP)) begin
          pulse = aims[0];
          if (hold_after_aim)
            hold_line = 0;
          void'(aims.pop_front());
          void'(aim_lines.pop_front());
        end
      end else if (aims.size() > 0 && aims[0] < pulse + 2 * ((MAX_LINES + 2) * spacing + FRAME_GAP)) begin
        longint chosen;
        chosen = NEVER;
        for (int l = 2 * layout_at(pulse).height - 1; l >= 0 && chosen == NEVER; l--)
          if ((aim_lines[0] < 0 || aim_lines[0] == l) && !(hold_after_aim && l + 2 >= 2 * layout_at(pulse).height)) begin
            longint at;
            at = aims[0] - (2 + l) * spacing;
            if (at >= pulse && clear_of_ends(at)) begin
              chosen = at;
              if (hold_after_aim)
                hold_line = l + 2;
            end
          end
        if (chosen == NEVER)
          fail($sformatf("bench: no frame start puts a request at cycle %0d", aims[0]));
        else
          pulse = chosen;
        void'(aims.pop_front());
        void'(aim_lines.pop_front());
      end
      frame_lines(pulse, hold_line, times);
      pulse_plan.push_back(pulse);
      foreach (times[l])
        line_plan.push_back(times[l]);
      last_line_at = times[$];
      pulse = last_line_at + FRAME_GAP;
    end
  endfunction

  // Slot state as the design must see it: 1 valid, 0 invalid, at a cycle, with a margin either way. A field is
  // only complete once its last write response has been driven.
  function automatic bit layout_loaded(longint since, longint at);
    foreach (loads[i])
      if (loads[i] > since && loads[i] <= at)
        return 1;
    return 0;
  endfunction

  function automatic bit surely_valid(int unsigned seq, longint at);
    if (seq >= fields || ended_at[seq] == NEVER || ended_at[seq] + SETTLE > at)
      return 0;
    if (b_open[seq] > 0 || b_done[seq] + SETTLE > at)
      return 0;
    if (layout_loaded(start_of[seq], at))
      return 0;
    if (seq + 12 < fields && start_of[seq + 12] <= at)
      return 0;
    return 1;
  endfunction

  function automatic bit surely_invalid(int unsigned seq, longint at);
    if (seq >= fields || ended_at[seq] == NEVER || at < ended_at[seq])
      return 1;
    if (b_open[seq] > 0 || at < b_done[seq])
      return 1;
    if (layout_loaded(start_of[seq], at - REACH))
      return 1;
    if (seq + 12 < fields && start_of[seq + 12] <= at - REACH)
      return 1;
    return 0;
  endfunction

  // slots that hold a complete field that the design sees as valid, as frame_pulse takes them
  function automatic bit [11:0] ready_at(longint at);
    bit [11:0] ready;
    ready = 0;
    for (int unsigned seq = 0; seq < fields; seq++)
      if (ended_at[seq] != NEVER && ended_at[seq] <= at)
        ready[seq % 12] = surely_valid(seq, at);
    return ready;
  endfunction

  // a line takes the WIDTH and HEIGHT in force when its request is sampled
  function automatic layout_t layout_at(longint at);
    layout_t l;
    l = layout_of[0];
    for (int k = 1; k < fields; k++)
      if (load_at[k]) begin
        if (at >= start_of[k] - 2 && at < start_of[k] + REACH)
          fail($sformatf("bench: request or pulse at cycle %0d is within the load at %0d", at, start_of[k]));
        if (at >= start_of[k] + REACH)
          l = layout_of[k];
      end
    return l;
  endfunction

  // tests

  function automatic void set_picture(int unsigned width, longint period, bit film);
    settings_t s;
    s = state.registers;
    s.width = width;
    s.height = 8;
    s.zone_w = width / zone_columns;
    s.zone_h = 2;
    s.motion_min = 24;
    s.comb_min = 12;
    s.base = 0;
    state.registers = s;
    line_period = period;
    spacing = period;
    layout_of[0] = '{width, 8, 0};
    if (film)
      state.push_film(3, CADENCE_32, 0, fields);
    else
      state.push_video(3, fields);
  endfunction

  function automatic void load_field(int k, int unsigned width, int unsigned height, int unsigned base);
    load_at[k] = 1;
    layout_of[k] = '{width, height, base};
  endfunction

  function automatic void aim(longint at, int line_of_frame);
    aims.push_back(at);
    aim_lines.push_back(line_of_frame);
  endfunction

  // On video, WIDTH 256 loaded at a field start while a 512-pixel line is at pixel 461, then 512 while a 256-pixel
  // line runs
  function automatic void plan_width_line();
    fields = 18;
    set_picture(512, 980, 0);
    load_field(6, 256, 8, 0);
    load_field(12, 512, 8, 0);
    plan_fields(20_000);
    aim(start_of[6] - 468, -1);
    aim(start_of[12] - 110, -1);
    plan_output(start_of[2]);
  endfunction

  // A frame pulse right after WIDTH 320 is loaded starts the passes of lines 0 and 1 at 320 pixels (25 beats, the
  // last read with a padding beat), and 448 is loaded at the next field start before line 0 is requested.
  function automatic void plan_width_pass();
    fields = 14;
    set_picture(384, 860, 0);
    load_field(5, 320, 8, 0);
    load_field(6, 448, 8, 0);
    plan_fields(20_000);
    aim(end_of[4] + CLEAR + 10, AIM_PULSE);
    hold_after_aim = 1;
    hold_until = start_of[6] + 60;
    plan_output(start_of[2]);
  endfunction

  // BASE moved every six fields while the output runs, on film that locks, with HEIGHT 10 from field 18 to 23
  function automatic void plan_base();
    fields = 36;
    set_picture(256, 487, 1);
    for (int k = 6; k <= 24; k += 6)
      load_field(k, 256, k == 18 ? 10 : 8, (k / 6) % 2 == 1 ? 9 : 0);
    plan_fields(20_000);
    plan_output(start_of[2]);
  endfunction

  // On video, HEIGHT 10 loaded after the last line of a frame pulsed at HEIGHT 8 has ended and before its line 16 is
  // requested, and the frame goes on to the 20 lines of the new HEIGHT
  function automatic void plan_height_grow();
    fields = 14;
    set_picture(256, 487, 0);
    load_field(8, 256, 10, 0);
    follow_height = 1;
    plan_fields(20_000);
    aim(start_of[8] - 300, 15);
    plan_output(start_of[2]);
  endfunction

  // the write responses of the field before load k wait from its last line, and the last one is driven this many
  // clocks after the load's vin_sof
  function automatic void hold_responses(int k, longint offset);
    hold_from.push_back(start_of[k - 1] + (layout_of[k - 1].height - 1) * line_period);
    hold_last.push_back(start_of[k] + offset);
    hold_seq.push_back(k - 1);
  endfunction

  // 3:2 film with BASE moved at field 8 and WIDTH at 13, the last write response of the field before each load
  // driven with its vin_sof
  function automatic void plan_late_done();
    fields = 23;
    set_picture(256, 610, 1);
    load_field(8, 256, 8, 9);
    load_field(13, 320, 8, 9);
    plan_fields(20_000);
    hold_responses(8, 0);
    hold_responses(13, 0);
    plan_output(start_of[2]);
  endfunction

  // Video at 256 pixels with read replies 20 to 60 clocks after the address, one in four 20 to 700, and AR held low
  // for stretches of 100 to 2,100 clocks, each overlapped by a next one with a chance of one half, so that a read
  // can stay in flight over several buffer passes of its macro. The stalls also make the statistics skip pixels, which the model does not time, so no
  // zone may reach MOTION_MIN or COMB_MIN and the channel stays unlocked in the design and the model alike.
  function automatic void plan_late_read();
    longint at;
    fields = 60;
    set_picture(256, 487, 0);
    state.registers.motion_min = 16'hffff;
    state.registers.comb_min = 16'hffff;
    plan_fields(20_000);
    plan_output(start_of[2]);
    late_reads = 1;
    void'($value$plusargs("seed=%d", seed));
    at = start_of[1];
    while (at < end_of[fields - 1]) begin
      longint length;
      length = draw(100, 2100);
      stall_from.push_back(at);
      stall_until.push_back(at + length);
      while (draw(0, 1) == 0) begin
        stall_from.push_back(stall_until[$] - draw(50, 100));
        stall_until.push_back(stall_from[$] + draw(100, 2100));
      end
      at = stall_until[$] + draw(200, 4000);
    end
  endfunction

  // run sequence

  task automatic wait_idle();
    if (busy || accesses.size() > 0)
      @(idle);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("trace=%d", trace_channel));
    for (int k = 0; k < MAX_FIELDS; k++) begin
      load_at[k] = 0;
      ended_at[k] = NEVER;
      b_open[k] = 0;
      b_done[k] = 0;
    end
    repeat (20) @(negedge clk_core);
    rst_ctrl_n <= 1;
    repeat (10) @(negedge clk_core);
    queue_access(0, 12'h000, 0, 0);
    queue_access(0, 12'h004, 0, 0);
    wait_idle();

    void'($value$plusargs("channel=%d", lane));
    if (lane < 0 || lane >= CHANNELS)
      fail($sformatf("bench: no channel %0d", lane));
    state = new(lane);
    case (test)
      "width_line": plan_width_line();
      "width_pass": plan_width_pass();
      "base": plan_base();
      "late_done": plan_late_done();
      "late_read": plan_late_read();
      "height_grow": plan_height_grow();
      default: fail($sformatf("bench: unknown test %s", test));
    endcase
    note($sformatf("test %s, %0d fields, %0d frames, clock period %0.3f ns", test, fields, pulse_plan.size(),
                   clock_period));
    limit = end_of[fields - 1] + 60_000;

    // settings while the core is in reset, loaded into the shadows at its release
    write_settings(state.registers, 0);
    wait_idle();
    @(negedge clk_core);
    rst_core_n <= 1;
    state.load_shadows();
    repeat (8) @(negedge clk_core);
    last_progress = start_of[0];
    running = 1;
    output_on = 1;

    @(all_read);
    while (cycle < last_line_at + FRAME_GAP)
      @(negedge clk_core);
    for (int k = 0; k < 8; k++)
      queue_access(0, channel_address(COUNTERS + 12'(4 * k)), 0, 0);
    wait_idle();
    final_checks();
    output_on = 0;
    finished = 1;
  end

  // source: one field after another on channel 0, each at the layout in force at its vin_sof

  function automatic void start_field();
    int k;
    k = field_index;
    if (load_at[k]) begin
      if (apply_written == NEVER)
        fail($sformatf("bench: APPLY for field %0d was not written in time", k));
      apply_written = NEVER;
      state.registers = settings_for(layout_of[k]);
      state.load_shadows();
      loads.push_back(cycle);
      note($sformatf("load at field %0d: WIDTH %0d HEIGHT %0d BASE %0d", k, layout_of[k].width, layout_of[k].height,
                     layout_of[k].base));
    end
    if (cycle != start_of[k])
      fail($sformatf("bench: field %0d starts at %0d, planned %0d", k, cycle, start_of[k]));
    if (k + 1 < fields && load_at[k + 1])
      write_settings(settings_for(layout_of[k + 1]), cycle + 2 * line_period);
    if (k + 1 < fields && load_at[k + 1])
      queue_access(1, channel_address(CTRL), 32'h3, cycle + 2 * line_period);
    current = state.pending.pop_front();
    parity = !parity;
    current.bottom = parity;
    current.seq = k;
    current.numbered = 1;
    current.width = state.shadows.width;
    current.height = state.shadows.height;
    current.zone_w = state.shadows.zone_w;
    current.zone_h = state.shadows.zone_h;
    state.sent[k] = current;
    pixels = new[current.width * current.height];
    for (int y = 0; y < current.height; y++)
      for (int x = 0; x < current.width; x++)
        pixels[y * current.width + x] = pixel(current, x, y);
  endfunction

  function automatic void end_field();
    byte unsigned luma[];
    ivtc_eval_t eval;
    luma = new[pixels.size()];
    foreach (pixels[i])
      luma[i] = luma_cut(int'(pixels[i][19:10]));
    eval = state.model.end_field(current.bottom, luma);
    evals.push_back(eval);
    if (trace_channel == 0)
      note($sformatf("field %0d: skipped %0d locked %0d hypothesis %0d", current.seq, eval.skipped, eval.locked,
                     eval.hypothesis));
    ended_at[current.seq] = cycle;
    queue_access(0, channel_address(STATUS), 0, cycle + STATUS_DELAY);
  endfunction

  // Every block below runs on the falling edge of clk_core, so the design samples at each rising edge what the
  // bench drove half a clock before, and the bench reads the registered outputs half a clock after it.

  always @(negedge clk_core) begin
    vin_valid <= 0;
    vin_sol <= 0;
    vin_sof <= 0;
    if (running && !sending && field_index < fields && cycle >= start_of[field_index]) begin
      start_field();
      sending = 1;
      tick = 0;
      column = 0;
      line = 0;
      next_tick = 0;
    end
    if (sending) begin
      if (line < current.height && tick == next_tick) begin
        vin_valid[lane] <= 1;
        vin_data[20*lane +: 20] <= pixels[line * current.width + column];
        vin_sol[lane] <= column == 0;
        vin_sof[lane] <= column == 0 && line == 0;
        vin_field[lane] <= parity;
        if (line == current.height - 1 && column == current.width - 1)
          end_field();
        column++;
        next_tick = column < current.width ? int'(pixel_clock(column)) : int'(line_period);
      end
      tick++;
      if (tick == line_period) begin
        tick = 0;
        column = 0;
        next_tick = 0;
        line++;
        if (line == current.height + 2) begin
          sending = 0;
          field_index++;
        end
      end
    end
  end

  // house pulses and line requests

  always @(negedge clk_core) begin
    vout_frame_req <= 0;
    vout_line_req <= 0;
    if (output_on && pulse_plan.size() > 0 && cycle == pulse_plan[0]) begin
      vout_frame_req[lane] <= 1;
      void'(pulse_plan.pop_front());
      selection = state.model.frame_pulse(ready_at(cycle));
      last_pulse = cycle;
      previous_request = cycle;
      frame_number++;
      line_index = 0;
      if (trace_channel == 0)
        note($sformatf("pulse: black %0d film %0d top %0d bottom %0d", selection.black, selection.film,
                       selection.top_seq, selection.bot_seq));
    end
    if (output_on && line_plan.size() > 0 && cycle == line_plan[0]) begin
      request_t r;
      vout_line_req[lane] <= 1;
      void'(line_plan.pop_front());
      r.index = line_index;
      r.request = cycle;
      r.previous = previous_request;
      r.pulse = last_pulse;
      r.selection = selection;
      r.frame = frame_number;
      requests.push_back(r);
      previous_request = cycle;
      line_index++;
    end
  end

  // output: each line of the WIDTH at its request, and either black or exactly the line of its own field

  function automatic void begin_line();
    if (requests.size() == 0) begin
      fail("vout_valid without a line request");
      overrun = 1;
      return;
    end
    line_request = requests.pop_front();
    if (cycle - line_request.request > 7)
      fail($sformatf("line %0d: first pixel %0d clocks after the request, 7 at most", line_request.index,
                     cycle - line_request.request));
    if (line_request.index == 0 || line_request.frame != frame_number)
      frame_black = 0;
    line_width = layout_at(line_request.request).width;
    pixel_count = 0;
    in_line = 1;
  endfunction

  function automatic void end_line();
    request_t r;
    int unsigned seq;
    int y;
    bit all_black;
    bit must_data;
    bit must_black;
    bit grown;
    int first_blank;
    field_t f;
    r = line_request;
    grown = follow_height && r.index >= 2 * layout_at(r.pulse).height && r.index < 2 * layout_at(r.request).height;
    in_line = 0;
    lines_out++;
    macro_lines[r.index % 2]++;
    last_progress = cycle;
    all_black = 1;
    first_blank = line_width;
    for (int x = 0; x < line_width; x++) begin
      if (line_pixels[x] != BLACK)
        all_black = 0;
      if (line_blanks[x] && first_blank == line_width)
        first_blank = x;
      if (line_blanks[x] && !late_reads && !grown) begin
        fail($sformatf("line %0d pixel %0d: vout_blank without a fault", r.index, x));
        break;
      end
      if (x > first_blank && (!line_blanks[x] || line_pixels[x] != BLACK)) begin
        fail($sformatf("line %0d pixel %0d: %05h blank %0d after vout_blank from pixel %0d", r.index, x,
                       line_pixels[x], line_blanks[x], first_blank));
        break;
      end
      if (line_films[x] != line_films[0]) begin
        fail($sformatf("line %0d: vout_film changes at pixel %0d", r.index, x));
        break;
      end
    end
    if (first_blank < line_width)
      blanked_lines++;

    // The fields of the frame were written at the HEIGHT of its pulse and have no such line, and the load has
    // invalidated their slots. The line must be black with film 0, without vout_blank and without a BLACK_LINES
    // count.
    if (grown) begin
      if (!all_black || line_films[0] || first_blank < line_width)
        fail($sformatf("line %0d of frame %0d, beyond its fields' %0d lines: black %0d, film %0d, vout_blank from pixel %0d (first pixel %05h); black without vout_blank expected",
                       r.index, r.frame, layout_at(r.pulse).height, all_black, line_films[0], first_blank,
                       line_pixels[0]));
      grown_lines++;
      frame_black = 1;
      black_lines++;
      return;
    end
    if (r.selection.black || r.index >= 2 * layout_at(r.request).height) begin
      if (!all_black || line_films[0] || first_blank < line_width)
        fail($sformatf("line %0d of frame %0d: data (tag %0d line %0d) in a black frame", r.index, r.frame,
                       line_pixels[0][9:5], line_pixels[0][4:0]));
      black_lines++;
      return;
    end
    seq = r.index % 2 == 0 ? r.selection.top_seq : r.selection.bot_seq;
    y = r.index / 2;
    must_data = surely_valid(seq, r.previous) && surely_valid(seq, r.request) && !frame_black;
    must_black = surely_invalid(seq, r.previous) && surely_invalid(seq, r.request);
    if (all_black && first_blank == line_width) begin
      if (line_films[0])
        fail($sformatf("line %0d: black line with vout_film 1", r.index));
      if (must_data)
        fail($sformatf("line %0d of frame %0d: black, but field %0d was valid in slot %0d", r.index, r.frame, seq,
                       seq % 12));
      frame_black = 1;
      black_lines++;
      if (trace_channel == 0)
        note($sformatf("line %0d of frame %0d: black, field %0d", r.index, r.frame, seq));
      return;
    end
    if (frame_black && first_blank > 0)
      fail($sformatf("line %0d of frame %0d: data after a black line", r.index, r.frame));
    if (must_black && first_blank > 0)
      fail($sformatf("line %0d of frame %0d: data (tag %0d line %0d) from field %0d, whose slot was invalidated",
                     r.index, r.frame, line_pixels[0][9:5], line_pixels[0][4:0], seq));
    if (line_films[0] != r.selection.film)
      fail($sformatf("line %0d: vout_film %0d, expected %0d", r.index, line_films[0], r.selection.film));
    f = state.sent[seq];
    for (int x = 0; x < first_blank; x++) begin
      bit [19:0] wanted;
      wanted = x < f.width ? pixel(f, x, y) : BLACK;
      if (line_pixels[x] != wanted) begin
        fail($sformatf("line %0d of frame %0d pixel %0d: %05h (tag %0d line %0d) blank %0d, expected %05h of field %0d line %0d (%0d wide) in a %0d-pixel line",
                       r.index, r.frame, x, line_pixels[x], line_pixels[x][9:5], line_pixels[x][4:0], line_blanks[x],
                       wanted, seq, y, f.width, line_width));
        break;
      end
    end
    if (first_blank == line_width)
      data_lines[line_width]++;
    data_after = cycle;
    if (trace_channel == 0)
      note($sformatf("line %0d of frame %0d: field %0d line %0d, %0d pixels, film %0d", r.index, r.frame, seq, y,
                     line_width, line_films[0]));
  endfunction

  always @(negedge clk_core) begin
    if (output_on) begin
      if (vout_valid[lane]) begin
        if (overrun) begin
          overrun_pixels++;
        end else begin
          if (!in_line)
            begin_line();
          if (in_line) begin
            line_pixels[pixel_count] = vout_data[20*lane +: 20];
            line_films[pixel_count] = vout_film[lane];
            line_blanks[pixel_count] = vout_blank[lane];
            pixel_count++;
            if (pixel_count == line_width) begin
              end_line();
              overrun = 1;
              overrun_pixels = 0;
            end
          end
        end
      end else begin
        if (overrun && overrun_pixels > 0)
          fail($sformatf("line %0d: vout_valid held for %0d clocks past its %0d pixels", line_request.index,
                         overrun_pixels, line_width));
        overrun = 0;
        if (in_line) begin
          fail($sformatf("line %0d: gap after %0d of %0d pixels", line_request.index, pixel_count, line_width));
          in_line = 0;
        end
      end
      if (!in_line && requests.size() > 0 && cycle - requests[0].request > 12) begin
        fail($sformatf("line %0d of frame %0d: no pixel within 12 clocks of the request", requests[0].index,
                       requests[0].frame));
        void'(requests.pop_front());
      end
    end
  end

  // status after each field end, and the counters at the end

  function automatic void check_status(bit [31:0] value);
    ivtc_eval_t eval;
    bit [6:0] wanted;
    if (evals.size() == 0) begin
      fail("bench: STATUS read without a field end");
      return;
    end
    eval = evals.pop_front();
    wanted = {eval.phase[3:0], eval.cadence[1:0], eval.locked};
    if (value[6:0] != wanted || value[31:16] != eval.seq[15:0])
      fail($sformatf("after field %0d: STATUS %08h (locked %0d cadence %0d phase %0d seq %0d), model locked %0d cadence %0d phase %0d",
                     eval.seq, value, value[0], value[2:1], value[6:3], value[31:16], eval.locked, eval.cadence,
                     eval.phase));
    if (cycle - last_pulse > 64 && selection.film != value[7])
      fail($sformatf("after field %0d: STATUS film output %0d, model %0d", eval.seq, value[7], selection.film));
    status_reads++;
    last_progress = cycle;
  endfunction

  function automatic void final_checks();
    bit [31:0] wanted[8];
    string names[8] = '{"SKIPPED", "BLACK_LINES", "DROPPED_BURSTS", "WRITE_ERRORS", "READ_ERRORS", "SLIPS", "UNLOCKS",
                        "SHORT_FIELDS"};
    wanted = '{default: 0};
    wanted[0] = state.model.skipped() > 65535 ? 65535 : state.model.skipped();
    wanted[1] = blanked_lines;
    wanted[5] = state.model.slips();
    wanted[6] = state.model.unlocks();
    for (int k = 0; k < 8; k++)
      if (counters[k] != wanted[k] && !(late_reads && k == 0))
        fail($sformatf("%s reads %08h, model %08h", names[k], counters[k], wanted[k]));
    if (status_reads != fields)
      fail($sformatf("%0d status reads for %0d fields", status_reads, fields));
    if (pulse_plan.size() != 0 || line_plan.size() != 0 || requests.size() != 0)
      fail("bench: output plan not finished");
    if (hold_from.size() != 0)
      fail("bench: write responses still held at the end");
    if (follow_height && grown_lines == 0)
      fail("bench: no line beyond the HEIGHT of its frame's pulse was requested after the load");
    if (test == "late_done" && !state.model.locked())
      fail("bench: the model is not locked at the end");

    // the output must show the fields of the last layout
    if (loads.size() > 0 && data_after <= loads[$])
      fail($sformatf("no data line after the last load at cycle %0d", loads[$]));
    if (loads.size() > 0 && black_lines == 0)
      fail("bench: no black line after a load");
    if (late_reads && (blanked_lines == 0 || slow_reads == 0))
      fail($sformatf("bench: %0d lines with vout_blank and %0d line reads in flight over four lines of their macro",
                     blanked_lines, slow_reads));
    if (late_reads)
      note($sformatf("%0d lines with vout_blank, %0d line reads in flight over four lines of their macro, longest read %0d clocks from AR valid",
                     blanked_lines, slow_reads, longest_read));
    foreach (data_lines[width])
      note($sformatf("%0d data lines of %0d pixels", data_lines[width], width));
    note($sformatf("%0d lines out, %0d black, SKIPPED %0d, locked %0d", lines_out, black_lines, counters[0],
                   state.model.locked()));
  endfunction

  // Frame store: write responses after the last beat unless held over a load, reads answered after a fixed latency
  // with AR always ready, except in the late-read run

  function automatic int unsigned seq_of_slot(bit [3:0] slot);
    int seq;
    seq = field_index - (field_index % 12 + 12 - slot) % 12;
    if (seq < 0 || seq >= MAX_FIELDS)
      fail($sformatf("frame store: write to slot %0d during field %0d", slot, field_index));
    return seq < 0 || seq >= MAX_FIELDS ? 0 : seq;
  endfunction

  function automatic bit [1:0] take_response();
    int unsigned seq;
    seq = b_seq.pop_front();
    void'(b_due.pop_front());
    b_open[seq]--;
    b_done[seq] = cycle;
    return b_id.pop_front();
  endfunction

  always @(negedge clk_core) begin
    bit ready_next;
    if (fs_awvalid) begin
      if (fs_awlen != 8'd3 || fs_awsize != 3'd5 || fs_awburst != 2'd1 || fs_awaddr[6:0] != 0)
        fail($sformatf("frame store: write burst len %0d size %0d burst %0d address %08h", fs_awlen, fs_awsize,
                       fs_awburst, fs_awaddr));
      aw_index.push_back(beat_index(fs_awaddr, 0));
      aw_id.push_back(fs_awid);
      aw_seq.push_back(seq_of_slot(fs_awaddr[26:23]));
      b_open[aw_seq[$]]++;
    end
    if (fs_wvalid) begin
      if (write_beat == 4) begin
        if (aw_index.size() == 0)
          fail("frame store: write data ahead of its address");
        else begin
          write_index = aw_index.pop_front();
          write_id = aw_id.pop_front();
          write_seq = aw_seq.pop_front();
        end
        write_beat = 0;
      end
      if (fs_wlast != (write_beat == 3))
        fail($sformatf("frame store: wlast %b on beat %0d", fs_wlast, write_beat));
      if (fs_wstrb == '1)
        store[write_index + write_beat] = fs_wdata;
      else if (fs_wstrb != '0)
        fail($sformatf("frame store: write strobes %08h", fs_wstrb));
      write_beat++;
      if (write_beat == 4) begin
        b_due.push_back(cycle + WRITE_LATENCY);
        b_id.push_back(write_id);
        b_seq.push_back(write_seq);
      end
    end
    // AR is taken in the next rising edge when the bench drives ready now
    ready_next = !(late_reads && ar_stalled(cycle));
    fs_arready <= ready_next;
    if (fs_arvalid && ar_asked == NEVER) begin
      ar_asked = cycle;
      ar_lines = fs_arid % 3 == 0 ? 0 : macro_lines[fs_arid % 3 - 1];
    end
    if (fs_arvalid && ready_next) begin
      if (fs_arlen != 8'd1 || fs_arsize != 3'd5 || fs_arburst != 2'd1 || fs_araddr[5:0] != 0)
        fail($sformatf("frame store: read len %0d size %0d burst %0d address %08h", fs_arlen, fs_arsize, fs_arburst,
                       fs_araddr));
      r_due.push_back(cycle + (!late_reads ? READ_LATENCY : draw(0, 3) == 0 ? longint'(draw(20, 700)) : longint'(draw(20, 60))));
      r_id.push_back(fs_arid);
      r_index.push_back(beat_index(fs_araddr, 1));
      r_asked.push_back(ar_asked);
      r_lines.push_back(ar_lines);
      ar_asked = NEVER;
    end

    // A held queue drains one response a clock, timed so that its last one is driven at hold_last, which must
    // be a response of the field before the load.
    fs_bvalid <= 0;
    if (hold_from.size() > 0 && cycle >= hold_from[0]) begin
      if (draining == 0 && cycle >= hold_last[0] - b_due.size() + 1) begin
        draining = b_due.size();
        if (draining == 0) begin
          fail($sformatf("bench: no write response held for the load at cycle %0d", hold_last[0]));
          void'(hold_from.pop_front());
          void'(hold_last.pop_front());
          void'(hold_seq.pop_front());
        end
      end
      if (draining > 0 && fs_bready) begin
        if (draining == 1 && (cycle != hold_last[0] || b_seq[0] != hold_seq[0] || b_open[hold_seq[0]] != 1))
          fail($sformatf("bench: last held write response (field %0d) at cycle %0d, planned field %0d at %0d",
                         b_seq[0], cycle, hold_seq[0], hold_last[0]));
        fs_bvalid <= 1;
        fs_bid <= take_response();
        draining--;
        if (draining == 0) begin
          void'(hold_from.pop_front());
          void'(hold_last.pop_front());
          void'(hold_seq.pop_front());
        end
      end
    end else if (b_due.size() > 0 && b_due[0] <= cycle && fs_bready) begin
      fs_bvalid <= 1;
      fs_bid <= take_response();
    end
    fs_rvalid <= 0;
    if (r_beat == 0)
      r_pick = next_reply();
    if (r_pick >= 0 && fs_rready) begin
      int unsigned index;
      index = r_index[r_pick] + r_beat;
      fs_rvalid <= 1;
      fs_rid <= r_id[r_pick];
      fs_rdata <= store.exists(index) ? store[index] : '0;
      fs_rlast <= r_beat == 1;
      r_beat++;
      if (r_beat == 2) begin
        if (r_id[r_pick] % 3 != 0 && macro_lines[r_id[r_pick] % 3 - 1] - r_lines[r_pick] >= 4)
          slow_reads++;
        if (cycle - r_asked[r_pick] > longest_read)
          longest_read = int'(cycle - r_asked[r_pick]);
        r_beat = 0;
        r_due.delete(r_pick);
        r_id.delete(r_pick);
        r_index.delete(r_pick);
        r_asked.delete(r_pick);
        r_lines.delete(r_pick);
      end
    end
  end

  // register accesses on clk_ctrl: read just after each of its rising edges, driven for the next one

  always @(negedge clk_core) begin
    if (clk_ctrl && rst_ctrl_n) begin
      if (busy) begin
        access_age++;
        if (access_age > 200) begin
          fail($sformatf("register access %03h unanswered after 200 control clocks", access.address));
          busy = 0;
        end
        if (access.is_write) begin
          if (csr_awvalid && awready_seen) begin
            csr_awvalid <= 0;
            aw_done = 1;
          end
          if (csr_wvalid && wready_seen) begin
            csr_wvalid <= 0;
            w_done = 1;
          end
          if (csr_bvalid) begin
            if (!aw_done || !w_done || csr_bresp != 2'b00)
              fail($sformatf("register write %03h response %0d", access.address, csr_bresp));
            if (access.address == channel_address(CTRL))
              apply_written = cycle;
            busy = 0;
          end
        end else begin
          if (csr_arvalid && arready_seen) begin
            csr_arvalid <= 0;
            ar_done = 1;
          end
          if (csr_rvalid) begin
            if (!ar_done || csr_rresp != 2'b00)
              fail($sformatf("register read %03h response %0d", access.address, csr_rresp));
            busy = 0;
            if (access.address == 12'h000) begin
              if (csr_rdata != 32'h4956_5443)
                fail($sformatf("BLOCK_ID reads %08h", csr_rdata));
            end else if (access.address == 12'h004) begin
              zones = csr_rdata[7:0];
              if (zones < 4 || zones > MAX_ZONES || zones % 4 != 0)
                fail($sformatf("CONFIG reads %08h", csr_rdata));
              else
                zone_columns = zones / 4;
            end else if (access.address == channel_address(STATUS)) begin
              check_status(csr_rdata);
            end else
              counters[(access.address[7:0] - COUNTERS[7:0]) / 4] = csr_rdata;
          end
        end
        if (!busy && accesses.size() == 0)
          ->idle;
      end
      if (!busy && accesses.size() > 0 && accesses[0].due <= cycle) begin
        access = accesses.pop_front();
        busy = 1;
        access_age = 0;
        aw_done = 0;
        w_done = 0;
        ar_done = 0;
        if (access.is_write) begin
          csr_awvalid <= 1;
          csr_awaddr <= access.address;
          csr_wvalid <= 1;
          csr_wdata <= access.data;
          csr_wstrb <= 4'hf;
        end else begin
          csr_arvalid <= 1;
          csr_araddr <= access.address;
        end
      end
      awready_seen = csr_awready;
      wready_seen = csr_wready;
      arready_seen = csr_arready;
    end
  end

  // end of the run, progress watchdog and time limit

  always @(negedge clk_core) begin
    if (running) begin
      if (field_index == fields && status_reads == fields) begin
        running = 0;
        ->all_read;
      end
      if (cycle - last_progress > 3 * 10 * line_period) begin
        fail("watchdog: no status read and no output line for three field periods");
        last_progress = cycle;
      end
    end
    if (limit > 0 && cycle > limit)
      fail($sformatf("watchdog: still running after %0d clocks", limit));
    // a failing run goes on a little to show what follows the first failure
    if (errors != 0 && failed_at == NEVER)
      failed_at = cycle;
    if (failed_at != NEVER && cycle > failed_at + 12_000 || finished) begin
      note($sformatf("%0d clocks, %0d failures", cycle, errors));
      if (errors != 0) begin
        $display("BENCH FAIL");
        $error("%0d failures", errors);
      end else
        $display("BENCH PASS");
      $finish;
    end
  end

endmodule
