`timescale 1ns / 1ps

module ivtc_vote_tb;

  import ivtc_model_pkg::*;
  import ivtc_tb_pkg::*;
  import ivtc_seq_pkg::*;

  localparam int READ_LATENCY = 22;
  localparam int WRITE_LATENCY = 14;
  localparam int STALL_LIMIT = 3 * FIELD_PERIOD;

  // cut_s picture: a bright bar on dark in the rows of one zone, mid grey elsewhere
  localparam int BAR = 96;
  localparam int FILM_STEP = 48;
  localparam int CUT_STEP = 128;
  localparam int SHOT_STEP = 24;
  localparam int CUT_MOTION_MIN = 128;
  localparam int CUT_COMB_MIN = 64;

  localparam bit [11:0] STATUS = 12'h040;
  localparam bit [11:0] COUNTERS = 12'h044;

  // One moving zone whose picture repeats every two film frames, so that after a dropped second field the first
  // field of the next film frame matches the field two back and combs only against the field before.
  class vote_lane extends seq_lane;

    int          zone;
    int          drop_frame;
    int unsigned drop_seq;
    int          film_of[RING];
    int unsigned film_frames_out;

    // cut_s program: film, the last frame held, then a cut to 2:3:3:2 with a small step per film frame
    bit          cut_run;
    int          prior_cadence;
    int          prior_fields;
    int          still_fields;
    int          cut_position;
    int          offset;
    int          offset_of[RING];
    int unsigned rejected_seqs[$];

    // still_n and still_s program: film, its last frame held, then a cut to a 2:2 shot at the second field of a frame
    bit          shot_run;
    int          cut_role;
    int          held_part;
    int          held_at;
    int unsigned cut_seq;
    bit          shot_of[RING];

    // video_hold program: film with a video overlay in one zone, which holds its picture from a field in role R
    bit          overlay_run;
    int          hold_after;
    int          overlay_frame;
    int unsigned hold_seq;
    int          overlay_of[RING];

    // film frame of the first film line of the output frame in progress
    int          frame_film;
    int unsigned frame_seq;

    function new(int channel, channel_state state, int cadence, int zone, int drop_frame);
      super.new(channel, state, cadence, 2 * HEIGHT);
      this.zone = zone;
      this.drop_frame = drop_frame;
      drop_seq = 0;
      film_frames_out = 0;
      cut_run = 0;
      shot_run = 0;
      held_part = -1;
      overlay_run = 0;
      hold_seq = 0;
      offset = 0;
      frame_film = -1;
      frame_seq = 0;
    endfunction

    function void plan_cut(int prior_cadence, int prior_fields, int still_fields, int cut_position);
      cut_run = 1;
      this.prior_cadence = prior_cadence;
      this.prior_fields = prior_fields;
      this.still_fields = still_fields;
      this.cut_position = cut_position;
      state.registers.motion_min = CUT_MOTION_MIN;
      state.registers.comb_min = CUT_COMB_MIN;
    endfunction

    function void plan_shot(int prior_cadence, int prior_fields, int still_fields, int cut_role, int held_part);
      shot_run = 1;
      this.prior_cadence = prior_cadence;
      this.prior_fields = prior_fields;
      this.still_fields = still_fields;
      this.cut_role = cut_role;
      this.held_part = held_part;
      cut_seq = prior_fields + still_fields;
    endfunction

    function void plan_overlay(int hold_after);
      overlay_run = 1;
      this.hold_after = hold_after;
      overlay_frame = 0;
    endfunction

    // The overlay moves its bars a quarter period every field, so it differs from the field two back and combs
    // against the field before. Held, it repeats the field before and only differs from the field two back.
    function bit [19:0] overlay_pixel(field_t f, int frame, int x, int y);
      field_t g;
      if (zone_of(f, x, y) != zone)
        return pixel(f, x, y);
      g = f;
      g.scene = f.scene + 1;
      g.frame = frame;
      return pixel(g, x, y);
    endfunction

    function void start_overlay_field();
      if (role_of(cadence, position) == ROLE_N)
        film_frame++;
      if (hold_seq == 0 && int'(sent) >= hold_after && role_of(cadence, position) == ROLE_R)
        hold_seq = sent;
      if (hold_seq == 0)
        overlay_frame++;
      parity = !parity;
      current = '{default: 0};
      current.scene = 100 + channel;
      current.kind = KIND_FILM;
      current.frame = film_frame;
      current.cadence = cadence;
      current.position = position;
      current.moving = '1;
      current.short_line = -1;
      current.bottom = parity;
      current.seq = sent;
      current.numbered = 1;
      current.width = WIDTH;
      current.height = HEIGHT;
      current.zone_w = state.shadows.zone_w;
      current.zone_h = state.shadows.zone_h;
      film_of[sent % RING] = film_frame;
      overlay_of[sent % RING] = overlay_frame;
      position = (position + 1) % cycle_of(cadence);
      for (int y = 0; y < HEIGHT; y++)
        for (int x = 0; x < WIDTH; x++)
          pixels[y * WIDTH + x] = overlay_pixel(current, overlay_frame, x, y);
    endfunction

    // The rows next to the bar are grey (120 after the luma cut), so that the edge lines of the zone comb exactly
    // where its inner lines do.
    function bit [19:0] cut_pixel(field_t f, int bar_at, int x, int y);
      int luma;
      if (y / int'(f.zone_h) != zone)
        luma = 480;
      else if ((x - bar_at + WIDTH) % WIDTH < BAR)
        luma = 760;
      else
        luma = 200;
      return {10'(luma), chroma10(f, x, y)};
    endfunction

    function void start_cut_field();
      int shot;
      int program_cadence;
      bit new_frame;
      int step;
      shot = int'(sent) - prior_fields - still_fields;
      program_cadence = prior_cadence;
      new_frame = 0;
      step = FILM_STEP;
      if (shot < -still_fields) begin
        new_frame = role_of(prior_cadence, position) == ROLE_N;
      end else if (shot >= 0) begin
        program_cadence = CADENCE_2332;
        if (shot == 0)
          position = cut_position;
        new_frame = shot == 0 || role_of(CADENCE_2332, position) == ROLE_N;
        step = shot == 0 ? CUT_STEP : SHOT_STEP;
      end
      if (new_frame) begin
        film_frame++;
        offset = (offset + step) % WIDTH;
      end
      parity = !parity;
      current = '{default: 0};
      current.scene = 80 + channel;
      current.kind = KIND_FILM;
      current.frame = film_frame;
      current.cadence = program_cadence;
      current.position = position;
      current.moving = 32'h1 << zone;
      current.short_line = -1;
      current.bottom = parity;
      current.seq = sent;
      current.numbered = 1;
      current.width = WIDTH;
      current.height = HEIGHT;
      current.zone_w = state.shadows.zone_w;
      current.zone_h = state.shadows.zone_h;
      film_of[sent % RING] = film_frame;
      offset_of[sent % RING] = offset;
      if (shot < -still_fields || shot >= 0)
        position = (position + 1) % cycle_of(program_cadence);
      for (int y = 0; y < HEIGHT; y++)
        for (int x = 0; x < WIDTH; x++)
          pixels[y * WIDTH + x] = cut_pixel(current, offset, x, y);
    endfunction

    // zones of the held column, or of the held row in a grid of one column
    function bit held(field_t f, int x, int y);
      if (held_part < 0)
        return 0;
      if (zone_columns == 1)
        return zone_of(f, x, y) == held_part % 4;
      return zone_of(f, x, y) % zone_columns == held_part % zone_columns;
    endfunction

    // Bars of period 32 fill every zone of 32 pixels with whole periods, so a move of 8 pixels changes and combs a
    // quarter of the zone. The held part of the shot keeps one picture, half a period from the still.
    function bit [19:0] shot_pixel(field_t f, int bar_at, bit shot, int x, int y);
      int at;
      at = (shot && held(f, x, y)) ? held_at : bar_at;
      return {10'(((x + at) / 16) % 2 != 0 ? 760 : 200), chroma10(f, x, y)};
    endfunction

    function void start_shot_field();
      int shot;
      shot = int'(sent) - int'(cut_seq);
      if (shot < -still_fields) begin
        if (role_of(prior_cadence, position) == ROLE_N) begin
          film_frame++;
          offset += 8;
        end
        position = (position + 1) % cycle_of(prior_cadence);
      end else if (shot == 0) begin
        film_frame = 200;
        offset += 16;
        held_at = offset;
      end else if (shot > 0 && shot % 2 == 1) begin
        film_frame++;
        offset += 8;
      end
      parity = !parity;
      current = '{default: 0};
      current.scene = 90 + channel;
      current.kind = KIND_FILM;
      current.frame = film_frame;
      current.cadence = shot < 0 ? prior_cadence : CADENCE_22;
      current.position = position;
      current.moving = '1;
      current.short_line = -1;
      current.bottom = parity;
      current.seq = sent;
      current.numbered = 1;
      current.width = WIDTH;
      current.height = HEIGHT;
      current.zone_w = state.shadows.zone_w;
      current.zone_h = state.shadows.zone_h;
      film_of[sent % RING] = film_frame;
      offset_of[sent % RING] = offset;
      shot_of[sent % RING] = shot >= 0;
      for (int y = 0; y < HEIGHT; y++)
        for (int x = 0; x < WIDTH; x++)
          pixels[y * WIDTH + x] = shot_pixel(current, offset, shot >= 0, x, y);
    endfunction

    // a field that the model rejects for combing in role S without a change of its own
    function void end_field();
      ivtc_eval_t eval;
      super.end_field();
      eval = evals[$];
      check_hold_field(eval);
      if (cut_run && eval.unlock && eval.rejecting[zone] && eval.combs[zone] && !eval.differs[zone]) begin
        rejected_seqs.push_back(eval.seq);
        note($sformatf("channel %0d: field %0d, the first of film frame %0d, combs without a change (C %0d, K %0d) and is rejected by the model",
                       channel, eval.seq, film_of[eval.seq % RING], eval.changed[zone], eval.combing[zone]));
      end
    endfunction

    function void begin_line(longint now);
      super.begin_line(now);
      if (cut_run && !line_black)
        for (int x = 0; x < WIDTH; x++)
          expected[x] = cut_pixel(ring[line_seq % RING], offset_of[line_seq % RING], x, line_index / 2);
      if (overlay_run && !line_black)
        for (int x = 0; x < WIDTH; x++)
          expected[x] = overlay_pixel(ring[line_seq % RING], overlay_of[line_seq % RING], x, line_index / 2);
      if (shot_run && !line_black)
        for (int x = 0; x < WIDTH; x++)
          expected[x] = shot_pixel(ring[line_seq % RING], offset_of[line_seq % RING], shot_of[line_seq % RING], x,
                                   line_index / 2);
    endfunction

    function void start_field();
      if (cut_run) begin
        start_cut_field();
        return;
      end
      if (shot_run) begin
        start_shot_field();
        return;
      end
      if (overlay_run) begin
        start_overlay_field();
        return;
      end
      if (role_of(cadence, position) == ROLE_N)
        film_frame++;
      if (film_frame == drop_frame && role_of(cadence, position) == ROLE_S && drop_seq == 0) begin
        position = (position + 1) % cycle_of(cadence);
        if (role_of(cadence, position) == ROLE_N)
          film_frame++;
        drop_seq = sent;
        if (role_of(cadence, position) != ROLE_N)
          fail($sformatf("bench: channel %0d drop is not followed by a new film frame", channel));
      end
      parity = !parity;
      current = '{default: 0};
      current.scene = 70 + channel;
      current.kind = KIND_FILM;
      current.frame = 2 * (film_frame % 2);
      current.cadence = cadence;
      current.position = position;
      current.moving = 32'h1 << zone;
      current.short_line = -1;
      current.bottom = parity;
      current.seq = sent;
      current.numbered = 1;
      current.width = WIDTH;
      current.height = HEIGHT;
      current.zone_w = state.shadows.zone_w;
      current.zone_h = state.shadows.zone_h;
      film_of[sent % RING] = film_frame;
      position = (position + 1) % cycle_of(cadence);
      for (int y = 0; y < HEIGHT; y++)
        for (int x = 0; x < WIDTH; x++)
          pixels[y * WIDTH + x] = pixel(current, x, y);
    endfunction

    // the field after the drop is in role S for the locked hypothesis and must unlock the channel
    function void check_drop(bit [31:0] value);
      int unsigned seq;
      if (cut_run || shot_run || overlay_run)
        return;
      seq = value[31:16];
      if (seq + 1 == drop_seq && !value[0])
        fail($sformatf("bench: channel %0d not locked before the drop (STATUS %08h)", channel, value));
      if (seq == drop_seq && value[0])
        fail($sformatf("channel %0d: field %0d, the first of film frame %0d, combs in role S and was not rejected (STATUS %08h)",
                       channel, seq, film_of[seq % RING], value));
    endfunction

    function void check_cut(bit [31:0] value);
      int unsigned seq;
      seq = value[31:16];
      if (cut_run && seq inside {rejected_seqs} && value[0])
        fail($sformatf("channel %0d: field %0d, the first of film frame %0d, combs in role S without a change and was not rejected (STATUS %08h)",
                       channel, seq, film_of[seq % RING], value));
    endfunction

    // The held field differs in the overlay zone without combing. That zone followed video in the ten fields before
    // it, so the field must not be rejected in role R.
    function void check_hold(bit [31:0] value);
      int unsigned seq;
      if (!overlay_run)
        return;
      seq = value[31:16];
      if (hold_seq != 0 && seq + 1 == hold_seq && (!value[0] || value[2:1] != 2'(cadence)))
        fail($sformatf("bench: channel %0d is not locked on cadence %0d before the overlay holds (STATUS %08h after field %0d)",
                       channel, cadence, value, seq));
      if (hold_seq != 0 && seq >= hold_seq && !value[0])
        fail($sformatf("channel %0d: unlocked after field %0d, the overlay in zone %0d held its picture from field %0d in role R (STATUS %08h)",
                       channel, seq, zone, hold_seq, value));
    endfunction

    // the model's view of the held field: the zone followed video before it, differs and does not comb
    function void check_hold_field(ivtc_eval_t eval);
      if (!overlay_run || hold_seq == 0 || eval.seq != hold_seq)
        return;
      if (!eval.differs[zone] || eval.combs[zone] || eval.rejecting != 0 || !eval.locked)
        fail($sformatf("bench: channel %0d held field %0d: zone %0d d %0d k %0d (C %0d, K %0d), rejecting %h, locked %0d",
                       channel, eval.seq, zone, eval.differs[zone], eval.combs[zone], eval.changed[zone],
                       eval.combing[zone], eval.rejecting, eval.locked));
      note($sformatf("channel %0d: field %0d in role R, overlay zone %0d held with C %0d and K %0d", channel, eval.seq, zone,
                     eval.changed[zone], eval.combing[zone]));
    endfunction

    // A lock in role S confirms the newest two fields as one film frame, so they must come from one.
    function void check_shot(bit [31:0] value);
      int unsigned seq;
      int cadence;
      int phase;
      string roles[3] = '{"N", "S", "R"};
      if (!shot_run)
        return;
      seq = value[31:16];
      cadence = value[2:1];
      phase = value[6:3];
      if (seq + 1 == cut_seq && (!value[0] || cadence != prior_cadence ||
                                 role_of(cadence, (phase + 1) % cycle_of(cadence)) != cut_role))
        fail($sformatf("bench: channel %0d is not locked on cadence %0d with the cut in role %s (STATUS %08h after field %0d)",
                       channel, prior_cadence, roles[cut_role], value, seq));
      if (value[0] && seq > 0 && role_of(cadence, phase) == ROLE_S && film_of[seq % RING] != film_of[(seq - 1) % RING])
        fail($sformatf("channel %0d: locked in role S after field %0d, so the frame of fields %0d and %0d (film frames %0d and %0d) is confirmed (STATUS %08h)",
                       channel, seq, seq - 1, seq, film_of[(seq - 1) % RING], film_of[seq % RING], value));
      if (seq >= cut_seq + 11 && (!value[0] || cadence != CADENCE_22))
        fail($sformatf("channel %0d: not locked on 2:2 after field %0d, field %0d of the shot (STATUS %08h)", channel, seq,
                       seq - cut_seq + 1, value));
    endfunction

    // the design's own output: every film line of a frame must come from one film frame
    function void check_tag(bit [4:0] tag, bit film);
      int unsigned seq;
      bit found;
      if (!film)
        return;
      found = 0;
      for (int back = 1; back <= 32 && back <= int'(sent) && !found; back++)
        if (5'(sent - back) == tag) begin
          seq = sent - back;
          found = 1;
        end
      if (!found) begin
        fail($sformatf("channel %0d line %0d: film line tagged %0d names no field sent", channel, line_index, tag));
        return;
      end
      if (frame_film < 0) begin
        frame_film = film_of[seq % RING];
        frame_seq = seq;
      end else if (film_of[seq % RING] != frame_film)
        fail($sformatf("channel %0d line %0d: film output frame mixes field %0d of film frame %0d and field %0d of film frame %0d",
                       channel, line_index, frame_seq, frame_film, seq, film_of[seq % RING]));
    endfunction

    function void final_checks(bit [31:0] counters[8], int unsigned fields);
      ivtc_channel_model m;
      bit [31:0] wanted[8];
      string names[8] = '{"SKIPPED", "BLACK_LINES", "DROPPED_BURSTS", "WRITE_ERRORS", "READ_ERRORS", "SLIPS", "UNLOCKS",
                          "SHORT_FIELDS"};
      if (!cut_run && !shot_run) begin
        super.final_checks(counters, fields);
        return;
      end
      m = state.model;
      wanted = '{default: 0};
      wanted[0] = m.skipped();
      wanted[5] = m.slips();
      wanted[6] = m.unlocks();
      if (status_reads != fields || m.fields() != fields || evals.size() != 0)
        fail($sformatf("channel %0d: %0d status reads and %0d fields numbered, expected %0d", channel, status_reads,
                       m.fields(), fields));
      for (int k = 0; k < 8; k++)
        if (counters[k] != wanted[k])
          fail($sformatf("channel %0d: %s reads %08h, model %08h", channel, names[k], counters[k], wanted[k]));
      if (shot_run && (!m.locked() || m.cadence() != CADENCE_22))
        fail($sformatf("channel %0d: the model is not locked on 2:2 at the end", channel));
      if (cut_run && rejected_seqs.size() == 0)
        fail($sformatf("bench: channel %0d has no field that the model rejects for combing without a change", channel));
      note($sformatf("channel %0d: %0d fields, %0d lines out (%0d film), %0d film frames, unlocks %0d, slips %08h",
                     channel, m.fields(), lines_out, film_lines, film_frames_out, m.unlocks(), m.slips()));
    endfunction

    function void check_selection();
      frame_film = -1;
      if (!selection.film)
        return;
      film_frames_out++;
      if (film_of[selection.top_seq % RING] != film_of[selection.bot_seq % RING])
        fail($sformatf("channel %0d: film output frame of fields %0d and %0d pairs film frames %0d and %0d", channel,
                       selection.top_seq, selection.bot_seq, film_of[selection.top_seq % RING],
                       film_of[selection.bot_seq % RING]));
    endfunction

  endclass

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

`ifdef VOTE_ZONES
  ivtc #(.ZONES(`VOTE_ZONES)) dut (.*);
`else
  ivtc dut (.*);
`endif

  // clocks: clk_ctrl toggles on every rising edge of clk_core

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

  // run state

  longint      last_progress = 0;
  bit          running = 0;
  bit          finished = 0;
  event        idle;
  event        all_read;

  vote_lane    lane[CHANNELS];
  int          cadence_of_channel[CHANNELS] = '{CADENCE_32, CADENCE_32, CADENCE_2332, CADENCE_2332};
  int          zone_of_channel[CHANNELS] = '{2, 1, 2, 1};
  int          drop_of_channel[CHANNELS] = '{9, 7, 8, 9};
  bit          output_on[CHANNELS] = '{default: 0};
  int          fields = 40;
  longint      limit = 0;

  // cut_s: prior cadence, prior fields, still fields and the 2:3:3:2 position of the cut on each channel
  int          prior_of_channel[CHANNELS] = '{CADENCE_32, CADENCE_2332, CADENCE_22, CADENCE_32};
  int          prior_fields_of_channel[CHANNELS] = '{8, 8, 8, 8};
  int          still_of_channel[CHANNELS] = '{11, 11, 12, 11};
  int          cut_position_of_channel[CHANNELS] = '{2, 5, 2, 5};
  int          cut_zone_of_channel[CHANNELS] = '{1, 2, 1, 2};

  // still_n and still_s: cadence, fields before the still and still fields on each channel, and the column of the
  // shot that holds one picture in still_s (the row of that number mod 4 in a grid of one column)
  int          shot_prior_of_channel[2][CHANNELS] = '{'{CADENCE_2332, CADENCE_2332, CADENCE_2332, CADENCE_2332},
                                                      '{CADENCE_32, CADENCE_32, CADENCE_2332, CADENCE_2332}};
  int          shot_fields_of_channel[2][CHANNELS] = '{'{18, 20, 22, 15}, '{15, 17, 18, 20}};
  int          shot_still_of_channel[2][CHANNELS] = '{'{12, 12, 13, 13}, '{11, 11, 13, 16}};
  int          held_part_of_channel[CHANNELS] = '{1, 3, 4, 6};

  // video_hold: cadence, overlay zone and the first field at which the overlay may hold in role R on each channel
  int          hold_cadence_of_channel[CHANNELS] = '{CADENCE_32, CADENCE_32, CADENCE_2332, CADENCE_2332};
  int          overlay_zone_of_channel[CHANNELS] = '{2, 1, 1, 3};
  int          hold_after_of_channel[CHANNELS] = '{12, 13, 14, 15};

  // source position of each channel
  bit          sending[CHANNELS] = '{default: 0};
  int          tick[CHANNELS] = '{default: 0};
  int          column[CHANNELS] = '{default: 0};
  int          line[CHANNELS] = '{default: 0};
  int          next_tick[CHANNELS] = '{default: 0};

  // output line in progress
  bit          in_line[CHANNELS] = '{default: 0};
  int          pixel_count[CHANNELS] = '{default: 0};

  // register accesses, taken in order by the control-clock state machine
  typedef struct {
    bit        is_write;
    bit [11:0] address;
    bit [31:0] data;
    longint    due;
    int        channel;
  } access_t;

  localparam int ACCESS_CONFIG = -3;
  localparam int ACCESS_SETTING = -1;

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
  bit [31:0]   counters[CHANNELS][8];

  // frame store: every beat of every line that the block can address at this geometry
  bit [255:0]  store [1 << 17];
  int unsigned write_index = 0;
  int          write_beat = 4;
  bit [1:0]    write_id = 0;
  int unsigned aw_fifo_index[8];
  bit [1:0]    aw_fifo_id[8];
  int          aw_fifo_head = 0;
  int          aw_fifo_count = 0;
  longint      b_due[16];
  bit [1:0]    b_id[16];
  int          b_head = 0;
  int          b_count = 0;
  longint      r_due[32];
  bit [3:0]    r_id[32];
  int unsigned r_index[32];
  int          r_head = 0;
  int          r_count = 0;
  int          r_beat = 0;

  function automatic bit [11:0] channel_address(int c, bit [11:0] offset);
    return 12'(32'h100 * (c + 1)) + offset;
  endfunction

  function automatic void queue_access(bit is_write, bit [11:0] address, bit [31:0] data, int c, longint due);
    accesses.push_back('{is_write, address, data, due, c});
  endfunction

  function automatic int unsigned store_index(bit [31:0] address, bit is_read);
    if (address[31:29] != 0 || address[26:23] > 11 || address[22:13] >= HEIGHT || address[12:5] >= 200)
      fail($sformatf("frame store: %s address %08h is outside the slots of this geometry", is_read ? "read" : "write",
                     address));
    return {address[28:27], address[26:23], address[15:13], address[12:5]};
  endfunction

  task automatic wait_idle();
    if (busy || accesses.size() > 0)
      @(idle);
  endtask

  // run sequence

  initial begin
    test_name = "drop_s";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("trace=%d", trace_channel));
    if (test_name == "cut_s")
      fields = 25;
    else if (test_name == "still_n" || test_name == "still_s")
      fields = 50;
    else if (test_name == "video_hold")
      fields = 26;
    else if (test_name != "drop_s")
      fail($sformatf("unknown test %s", test_name));
    limit = longint'(fields) * FIELD_PERIOD + 60_000;
    note($sformatf("test %s, %0d fields, clock period %0.3f ns", test_name, fields, clock_period));
    make_channels();
    for (int c = 0; c < CHANNELS; c++)
      if (test_name == "cut_s") begin
        lane[c] = new(c, channels[c], CADENCE_2332, cut_zone_of_channel[c], 0);
        lane[c].plan_cut(prior_of_channel[c], prior_fields_of_channel[c], still_of_channel[c],
                         cut_position_of_channel[c]);
      end else if (test_name == "still_n" || test_name == "still_s") begin
        int set;
        set = test_name == "still_s";
        lane[c] = new(c, channels[c], CADENCE_22, 0, 0);
        lane[c].plan_shot(shot_prior_of_channel[set][c], shot_fields_of_channel[set][c], shot_still_of_channel[set][c],
                          set ? ROLE_S : ROLE_N, set ? held_part_of_channel[c] : -1);
      end else if (test_name == "video_hold") begin
        lane[c] = new(c, channels[c], hold_cadence_of_channel[c], overlay_zone_of_channel[c], 0);
        lane[c].plan_overlay(hold_after_of_channel[c]);
      end else
        lane[c] = new(c, channels[c], cadence_of_channel[c], zone_of_channel[c], drop_of_channel[c]);

    repeat (20) @(negedge clk_core);
    rst_ctrl_n <= 1;
    repeat (10) @(negedge clk_core);
    queue_access(0, 12'h004, 0, ACCESS_CONFIG, 0);
    wait_idle();
    if (test_name == "cut_s" && zones != 4)
      fail($sformatf("bench: the bar of cut_s fills the zone rows of a 4-zone grid, CONFIG gives %0d zones", zones));
    if (test_name == "still_n" && zones != 4)
      fail($sformatf("bench: still_n is the case of a 4-zone grid, CONFIG gives %0d zones", zones));
    if (test_name == "video_hold" && zones != 4)
      fail($sformatf("bench: the overlays of video_hold fill zone rows of a 4-zone grid, CONFIG gives %0d zones", zones));

    // settings while the core is in reset, loaded into the shadows at its release
    for (int c = 0; c < CHANNELS; c++) begin
      settings_t s;
      s = lane[c].state.registers;
      s.zone_w = WIDTH / zone_columns;
      s.zone_h = HEIGHT / 4;
      lane[c].state.registers = s;
      lane[c].state.model.zones = zones;
      queue_access(1, channel_address(c, 12'h04), {6'b0, s.height[9:0], 5'b0, s.width[10:0]}, ACCESS_SETTING, 0);
      queue_access(1, channel_address(c, 12'h08), {6'b0, s.zone_h[9:0], 5'b0, s.zone_w[10:0]}, ACCESS_SETTING, 0);
      queue_access(1, channel_address(c, 12'h10), {s.comb_min[15:0], s.motion_min[15:0]}, ACCESS_SETTING, 0);
    end
    wait_idle();
    @(negedge clk_core);
    rst_core_n <= 1;
    repeat (8) @(negedge clk_core);

    for (int c = 0; c < CHANNELS; c++)
      lane[c].start(cycle + 200 + 400 * c, 2050 + FIELD_PERIOD / 4);
    output_on = '{default: 1};
    last_progress = cycle;
    running = 1;

    @(all_read);
    output_on = '{default: 0};
    begin
      longint last_line;
      last_line = cycle;
      for (int c = 0; c < CHANNELS; c++)
        if (lane[c].line_next < lane[c].lines_per_frame && lane[c].pulse_end > last_line)
          last_line = lane[c].pulse_end;
      while (cycle < last_line + 20)
        @(negedge clk_core);
    end
    for (int c = 0; c < CHANNELS; c++)
      for (int k = 0; k < 8; k++)
        queue_access(0, channel_address(c, COUNTERS + 12'(4 * k)), 0, c, 0);
    wait_idle();
    for (int c = 0; c < CHANNELS; c++) begin
      lane[c].final_checks(counters[c], fields);
      if (lane[c].film_frames_out == 0)
        fail($sformatf("channel %0d: no film frame came out", c));
      if (test_name == "drop_s" && lane[c].drop_seq == 0)
        fail($sformatf("bench: channel %0d dropped no field", c));
      if (test_name == "drop_s" && counters[c][6] == 0)
        fail($sformatf("channel %0d: UNLOCKS is 0 after the drop", c));
      if (test_name == "video_hold" && lane[c].hold_seq == 0)
        fail($sformatf("bench: the overlay of channel %0d never held", c));
    end
    finished = 1;
  end

  // Every block below runs on the falling edge of clk_core, so the design samples at each rising edge what the bench
  // drove half a clock before.

  // source

  always @(negedge clk_core) begin
    vin_valid <= 0;
    vin_sol <= 0;
    vin_sof <= 0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (running && !sending[c] && lane[c].sent < fields && cycle >= lane[c].state.source_start) begin
        lane[c].start_field();
        sending[c] = 1;
        tick[c] = 0;
        column[c] = 0;
        line[c] = 0;
        next_tick[c] = 0;
      end
      if (sending[c]) begin
        if (line[c] < HEIGHT && tick[c] == next_tick[c]) begin
          vin_valid[c] <= 1;
          vin_data[20*c +: 20] <= lane[c].pixels[line[c] * WIDTH + column[c]];
          vin_sol[c] <= column[c] == 0;
          vin_sof[c] <= column[c] == 0 && line[c] == 0;
          vin_field[c] <= lane[c].parity;
          if (line[c] == HEIGHT - 1 && column[c] == WIDTH - 1) begin
            lane[c].end_field();
            queue_access(0, channel_address(c, STATUS), 0, c, cycle + STATUS_DELAY);
          end
          column[c]++;
          next_tick[c] = column[c] < WIDTH ? int'(pixel_clock(column[c])) : LINE_PERIOD;
        end
        tick[c]++;
        if (tick[c] == LINE_PERIOD) begin
          tick[c] = 0;
          column[c] = 0;
          next_tick[c] = 0;
          line[c]++;
          if (line[c] == HEIGHT + 2)
            sending[c] = 0;
        end
      end
    end
  end

  // house pulses and line requests

  always @(negedge clk_core) begin
    vout_frame_req <= 0;
    vout_line_req <= 0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (output_on[c] && cycle == lane[c].state.next_pulse) begin
        vout_frame_req[c] <= 1;
        lane[c].pulse(cycle);
        lane[c].check_selection();
      end
      if (lane[c].line_next < lane[c].lines_per_frame && cycle == lane[c].line_at[lane[c].line_next]) begin
        vout_line_req[c] <= 1;
        lane[c].request_line(cycle);
      end
    end
  end

  // output lines against the model's selection

  always @(negedge clk_core) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (vout_valid[c]) begin
        if (!in_line[c]) begin
          lane[c].begin_line(cycle);
          lane[c].check_tag(vout_data[20*c+5 +: 5], vout_film[c]);
          in_line[c] = 1;
          pixel_count[c] = 0;
        end
        if (vout_data[20*c +: 20] != lane[c].expected[pixel_count[c]] || vout_film[c] != lane[c].expected_film ||
            vout_blank[c])
          lane[c].pixel_failed(pixel_count[c], vout_data[20*c +: 20], vout_film[c], vout_blank[c]);
        pixel_count[c]++;
        if (pixel_count[c] == WIDTH) begin
          in_line[c] = 0;
          lane[c].end_line();
          last_progress = cycle;
        end
      end else begin
        if (in_line[c]) begin
          fail($sformatf("channel %0d line %0d: gap after %0d pixels", c, lane[c].line_index, pixel_count[c]));
          in_line[c] = 0;
        end
        if (lane[c].wait_count > 0 && cycle - lane[c].wait_request[lane[c].wait_head] > 12)
          fail($sformatf("channel %0d line %0d: no pixel within 12 clocks of the request", c,
                         lane[c].wait_index[lane[c].wait_head]));
      end
    end
  end

  // frame store: ready at all times, reads answered after a fixed latency, write responses after the last beat

  always @(negedge clk_core) begin
    if (fs_awvalid) begin
      if (fs_awlen != 8'd3 || fs_awsize != 3'd5 || fs_awburst != 2'd1 || fs_awaddr[6:0] != 0)
        fail($sformatf("frame store: write burst len %0d size %0d burst %0d address %08h", fs_awlen, fs_awsize,
                       fs_awburst, fs_awaddr));
      if (aw_fifo_count == 8)
        fail("frame store: eight write addresses without data");
      aw_fifo_index[(aw_fifo_head + aw_fifo_count) % 8] = store_index(fs_awaddr, 0);
      aw_fifo_id[(aw_fifo_head + aw_fifo_count) % 8] = fs_awid;
      aw_fifo_count++;
    end
    if (fs_wvalid) begin
      if (write_beat == 4) begin
        if (aw_fifo_count == 0)
          fail("frame store: write data ahead of its address");
        write_index = aw_fifo_index[aw_fifo_head];
        write_id = aw_fifo_id[aw_fifo_head];
        aw_fifo_head = (aw_fifo_head + 1) % 8;
        aw_fifo_count--;
        write_beat = 0;
      end
      if (fs_wlast != (write_beat == 3))
        fail($sformatf("frame store: wlast %b on beat %0d", fs_wlast, write_beat));
      store[write_index + write_beat] = fs_wdata;
      write_beat++;
      if (write_beat == 4) begin
        b_due[(b_head + b_count) % 16] = cycle + WRITE_LATENCY;
        b_id[(b_head + b_count) % 16] = write_id;
        b_count++;
      end
    end
    if (fs_arvalid) begin
      if (fs_arlen != 8'd1 || fs_arsize != 3'd5 || fs_arburst != 2'd1 || fs_araddr[5:0] != 0)
        fail($sformatf("frame store: read len %0d size %0d burst %0d address %08h", fs_arlen, fs_arsize, fs_arburst,
                       fs_araddr));
      if (r_count == 32)
        fail("frame store: 32 reads outstanding");
      r_due[(r_head + r_count) % 32] = cycle + READ_LATENCY;
      r_id[(r_head + r_count) % 32] = fs_arid;
      r_index[(r_head + r_count) % 32] = store_index(fs_araddr, 1);
      r_count++;
    end

    fs_bvalid <= 0;
    if (b_count > 0 && b_due[b_head] <= cycle && fs_bready) begin
      fs_bvalid <= 1;
      fs_bid <= b_id[b_head];
      b_head = (b_head + 1) % 16;
      b_count--;
    end
    fs_rvalid <= 0;
    if (r_count > 0 && r_due[r_head] <= cycle && fs_rready) begin
      fs_rvalid <= 1;
      fs_rid <= r_id[r_head];
      fs_rdata <= store[r_index[r_head] + r_beat];
      fs_rlast <= r_beat == 1;
      r_beat++;
      if (r_beat == 2) begin
        r_beat = 0;
        r_head = (r_head + 1) % 32;
        r_count--;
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
            if (!aw_done || !w_done)
              fail($sformatf("register write %03h answered before its address and data were taken", access.address));
            busy = 0;
          end
        end else begin
          if (csr_arvalid && arready_seen) begin
            csr_arvalid <= 0;
            ar_done = 1;
          end
          if (csr_rvalid) begin
            if (!ar_done)
              fail($sformatf("register read %03h answered before its address was taken", access.address));
            busy = 0;
            if (access.channel == ACCESS_CONFIG) begin
              zones = csr_rdata[7:0];
              if (zones < 4 || zones > MAX_ZONES || zones % 4 != 0)
                fail($sformatf("CONFIG reads %08h", csr_rdata));
              else
                zone_columns = zones / 4;
            end else if (access.address[7:0] == STATUS[7:0]) begin
              lane[access.channel].check_drop(csr_rdata);
              lane[access.channel].check_cut(csr_rdata);
              lane[access.channel].check_shot(csr_rdata);
              lane[access.channel].check_hold(csr_rdata);
              lane[access.channel].check_status(csr_rdata, cycle);
              last_progress = cycle;
            end else
              counters[access.channel][(access.address[7:0] - COUNTERS[7:0]) / 4] = csr_rdata;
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

  // end of the run and watchdogs

  always @(negedge clk_core) begin
    if (running) begin
      bit more;
      more = 0;
      for (int c = 0; c < CHANNELS; c++)
        if (lane[c].status_reads < fields)
          more = 1;
      if (!more) begin
        running = 0;
        ->all_read;
      end
      if (cycle - last_progress > STALL_LIMIT)
        fail($sformatf("watchdog: no status read and no output line for %0d clocks", STALL_LIMIT));
    end
    if (cycle > limit)
      fail($sformatf("watchdog: still running after %0d clocks", limit));
    if (errors != 0 || finished) begin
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
