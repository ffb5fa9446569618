module model_selftest;
  import ivtc_model_pkg::*;

  localparam int WIDTH = 256;
  localparam int HEIGHT = 16;
  localparam int ZONE_W = 43;
  localparam int ZONE_H = 4;
  localparam int ZONES = 24;
  localparam int OVERLAY_ZONE = 5;

  typedef byte unsigned field_t[];

  ivtc_channel_model model;
  int checks;
  int failures;

  // source state
  int frame_id;
  bit parity;
  int field_frame[int];
  ivtc_eval_t last;

  function automatic void check(string name, int actual, int expected);
    checks++;
    if (actual != expected) begin
      failures++;
      $display("FAIL %s: %0d, expected %0d", name, actual, expected);
    end
  endfunction

  // Film bars invert on every film frame, and each shot has its own pair of levels. The top-right zone carries
  // a caption that changes on every field, and the bottom row is still.
  function automatic field_t film_field(int shot, int frame, int n);
    field_t luma;
    int high_level;
    int low_level;
    high_level = 200 - 20 * shot;
    low_level = 40 + 20 * shot;
    luma = new[WIDTH * HEIGHT];
    for (int y = 0; y < HEIGHT; y++)
      for (int x = 0; x < WIDTH; x++) begin
        int value;
        value = (((x / 8) + frame) % 2 == 1) ? high_level : low_level;
        if (y >= 3 * ZONE_H)
          value = 100;
        else if (y < ZONE_H && x >= 5 * ZONE_W)
          value = 40 + 50 * (n % 4);
        luma[y * WIDTH + x] = byte'(value);
      end
    return luma;
  endfunction

  function automatic ivtc_eval_t send(int shot, int frame);
    field_t luma;
    int n;
    n = int'(model.fields());
    luma = film_field(shot, frame, n);
    field_frame[n] = frame;
    last = model.end_field(parity, luma);
    parity = !parity;
    return last;
  endfunction

  // one field of a cadence at position p, a new film frame on every N
  function automatic ivtc_eval_t send_role(int shot, int cadence, int p);
    if (role_of(cadence, p) == ROLE_N)
      frame_id++;
    return send(shot, frame_id);
  endfunction

  function automatic void restart();
    model.core_reset();
    frame_id = 0;
    parity = 0;
    field_frame.delete();
  endfunction

  function automatic int voters(bit [MAX_ZONES-1:0] mask);
    return $countones(mask);
  endfunction

  // luma cut
  task automatic test_luma_cut();
    int codes[] = '{0, 1, 2, 3, 5, 6, 7, 10, 14, 'h3fc, 'h3fd, 'h3fe, 'h3ff};
    int cuts[] = '{0, 0, 0, 1, 1, 2, 2, 2, 4, 255, 255, 255, 255};
    foreach (codes[i])
      check($sformatf("luma_cut(%0d)", codes[i]), luma_cut(codes[i]), cuts[i]);
  endtask

  // first fields, numbering, unlocked source
  task automatic test_start();
    ivtc_select_t selection;
    ivtc_eval_t result;

    restart();
    selection = model.frame_pulse();
    check("black before any field", selection.black, 1);

    result = send(0, 0);
    check("field 0 seq", result.seq, 0);
    check("field 0 skipped", result.skipped, WIDTH * HEIGHT);
    selection = model.frame_pulse();
    check("black after one field", selection.black, 1);

    model.short_field();
    result = send(0, 0);
    check("field after short field seq", result.seq, 1);
    check("field 1 skipped", result.skipped, WIDTH * HEIGHT);
    check("short fields", model.short_fields(), 1);
    selection = model.frame_pulse();
    check("weave black", selection.black, 0);
    check("weave film", selection.film, 0);
    check("weave top", selection.top_seq, 0);
    check("weave bottom", selection.bot_seq, 1);

    result = send(0, 1);
    check("field 2 skipped", result.skipped, 0);
    check("field 2 C of zone 0", result.changed[0], 43 * 4);
    check("field 2 K of zone 0", result.combing[0], 43 * 3);
    check("field 2 C of zone 11", result.changed[11], 41 * 4);
    check("field 2 K of zone 18", result.combing[18], 0);
    check("field 2 slot", result.slot, 2);
    selection = model.frame_pulse();
    check("weave top after field 2", selection.top_seq, 2);
    check("weave bottom after field 2", selection.bot_seq, 1);

    result = model.end_field(parity, film_field(0, 1, 3), 0, 1);
    parity = !parity;
    check("missing n-1 skipped", result.skipped, WIDTH * HEIGHT);
    check("SKIPPED", model.skipped(), 3 * WIDTH * HEIGHT);
    check("missing n-1 differs", result.differs, 0);
  endtask

  // every cadence and phase locks on clean motion
  task automatic test_lock(int cadence, int phase);
    int cycle;
    int p;
    cycle = cycle_of(cadence);
    restart();
    p = (phase - 29) % cycle;
    if (p < 0)
      p += cycle;
    for (int i = 0; i < 30; i++) begin
      void'(send_role(0, cadence, p));
      if (i < 29)
        p = (p + 1) % cycle;
    end
    check($sformatf("cadence %0d phase %0d locked", cadence, phase), last.locked, 1);
    check($sformatf("cadence %0d phase %0d cadence", cadence, phase), model.cadence(), cadence);
    check($sformatf("cadence %0d phase %0d phase", cadence, phase), model.phase(), phase);
    check($sformatf("cadence %0d phase %0d voters", cadence, phase), voters(last.voting), 17);
    check($sformatf("cadence %0d phase %0d votes", cadence, phase),
          last.votes[first_hypothesis(cadence) + phase], 17);
    check($sformatf("cadence %0d phase %0d caption is video", cadence, phase), last.video[OVERLAY_ZONE], 1);
    check($sformatf("cadence %0d phase %0d still row", cadence, phase), last.moving[23:18], 0);
  endtask

  // 2:3:3:2 edit, the new shot starting at an S field
  task automatic test_edit();
    int p;
    int lock_field;
    int unlock_field;
    int locks;
    int unlocks_before;
    restart();
    p = 0;
    for (int i = 0; i < 31; i++) begin
      void'(send_role(0, CADENCE_2332, p));
      if (i < 30)
        p = (p + 1) % 10;
    end
    check("edit old shot locked", last.locked, 1);
    check("edit old shot phase", model.phase(), 0);

    unlocks_before = int'(model.unlocks());
    lock_field = 0;
    unlock_field = 0;
    locks = 0;
    p = 3;
    frame_id++;
    for (int field = 1; field <= 20; field++) begin
      void'(send(1, frame_id));
      if (last.unlock && unlock_field == 0)
        unlock_field = field;
      if (last.lock) begin
        locks++;
        if (lock_field == 0)
          lock_field = field;
      end
      p = (p + 1) % 10;
      if (role_of(CADENCE_2332, p) == ROLE_N)
        frame_id++;
    end
    check("edit rejected at field", unlock_field, 1);
    check("edit relocked at field", lock_field, 12);
    check("edit locks", locks, 1);
    check("edit unlocks", model.unlocks(), unlocks_before + 1);
    check("edit cadence", model.cadence(), CADENCE_2332);
    check("edit phase", model.phase(), (3 + 19) % 10);
  endtask

  // cut from a still picture between the two fields of a 3:2 frame
  task automatic test_still_cut();
    int p;
    bit held;
    int unlocks_before;
    restart();
    p = 0;
    for (int i = 0; i < 20; i++) begin
      void'(send_role(0, CADENCE_32, p));
      p = (p + 1) % 5;
    end
    check("still cut film locked", last.locked, 1);

    held = 1;
    for (int i = 0; i < 12; i++) begin
      void'(send(0, frame_id));
      if (!last.locked)
        held = 0;
      p = (p + 1) % 5;
    end
    check("still picture stays locked", held, 1);
    check("still picture moving zones", last.moving & ~(32'd1 << OVERLAY_ZONE), 0);
    while (role_of(CADENCE_32, p) != ROLE_N) begin
      void'(send(0, frame_id));
      p = (p + 1) % 5;
    end
    void'(send(0, frame_id));
    check("still cut first field confirms nothing", last.confirm, 0);
    check("still cut before the cut", last.locked, 1);
    check("still cut phase", model.phase(), p);

    unlocks_before = int'(model.unlocks());
    void'(send(1, frame_id + 1));
    check("still cut rejected", last.unlock, 1);
    check("still cut not confirmed", last.confirm, 0);
    check("still cut rejecting zones", voters(last.rejecting), 17);
    check("still cut caption zone", last.rejecting[OVERLAY_ZONE], 0);
    check("still cut UNLOCKS", model.unlocks(), unlocks_before + 1);
    check("still cut queue emptied", model.occupancy(), 0);
  endtask

  // film, a still held to a 3:2 position N, then the fields that follow it
  task automatic still_to_n(output int p);
    restart();
    p = 0;
    for (int i = 0; i < 20; i++) begin
      void'(send_role(0, CADENCE_32, p));
      p = (p + 1) % 5;
    end
    for (int i = 0; i < 12 || role_of(CADENCE_32, p) != ROLE_N; i++) begin
      void'(send(0, frame_id));
      p = (p + 1) % 5;
    end
  endtask

  // a cut from a still into the second field of a film frame, at a position N, and the next film frame in role S
  task automatic test_still_shot();
    int p;
    still_to_n(p);
    check("still shot locked on the still", last.locked, 1);
    void'(send(1, frame_id + 1));
    check("still shot first field kept", last.locked, 1);
    check("still shot first field starts zone 0", last.voting[0], 1);
    check("still shot first field not video", last.video[0], 0);
    check("still shot first field votes", last.votes[0], 0);
    void'(send(1, frame_id + 2));
    check("still shot second field rejected", last.unlock, 1);
    check("still shot second field rejected by zone 0", last.rejecting[0], 1);
    check("still shot second field not confirmed", last.confirm, 0);
  endtask

  // video that starts after a still, with a new level on every field
  task automatic test_still_video();
    int p;
    still_to_n(p);
    for (int i = 1; i <= 3; i++) begin
      void'(send(i, frame_id + i));
      check($sformatf("still video field %0d video", i), last.video[0], i == 3);
      check($sformatf("still video field %0d voting", i), last.voting[0], i < 3);
      check($sformatf("still video field %0d unlock", i), last.unlock, i == 2);
      check($sformatf("still video field %0d locked", i), last.locked, i == 1);
    end
  endtask

  // A, B, B, C, D at locked house timing, even frames having three fields
  task automatic test_house_32(int offset, int drops);
    int p;
    int shows[int];
    int mixed;
    int fails;
    int doubled;
    ivtc_select_t selection;
    restart();
    mixed = 0;
    p = 0;
    for (int i = 0; i < 80; i++) begin
      void'(send_role(0, CADENCE_32, p));
      p = (p + 1) % 5;
      if (i % 2 == offset) begin
        selection = model.frame_pulse();
        if (selection.film) begin
          if (field_frame[selection.top_seq] != field_frame[selection.bot_seq])
            mixed++;
          if (shows.exists(field_frame[selection.top_seq]))
            shows[field_frame[selection.top_seq]]++;
          else
            shows[field_frame[selection.top_seq]] = 1;
        end
      end
    end
    check($sformatf("house 3:2 offset %0d mixed", offset), mixed, 0);
    check($sformatf("house 3:2 offset %0d drops", offset), model.slip_drops(), drops);
    check($sformatf("house 3:2 offset %0d repeats", offset), model.slip_repeats(), 0);

    fails = 0;
    doubled = 0;
    for (int frame = 10; frame < 30; frame++) begin
      if (!shows.exists(frame))
        fails++;
      else if (frame % 2 == 1 && shows[frame] != 1)
        fails++;
      else if (frame % 2 == 0) begin
        if (shows[frame] == 2)
          doubled++;
        if (shows[frame] + shows[frame - 2] != 3)
          fails++;
      end
    end
    check($sformatf("house 3:2 offset %0d A B B C D", offset), fails, 0);
    check($sformatf("house 3:2 offset %0d frames shown twice", offset), doubled, 5);
  endtask

  // 2:2 at house timing, one film frame for each house frame
  task automatic test_house_22(int offset, int drops);
    int shows[int];
    int mixed;
    int fails;
    ivtc_select_t selection;
    restart();
    mixed = 0;
    for (int i = 0; i < 60; i++) begin
      void'(send_role(0, CADENCE_22, i % 2));
      if (i % 2 == offset) begin
        selection = model.frame_pulse();
        if (selection.film) begin
          if (field_frame[selection.top_seq] != field_frame[selection.bot_seq])
            mixed++;
          if (shows.exists(field_frame[selection.top_seq]))
            shows[field_frame[selection.top_seq]]++;
          else
            shows[field_frame[selection.top_seq]] = 1;
        end
      end
    end
    fails = 0;
    for (int frame = 10; frame < 28; frame++)
      if (!shows.exists(frame) || shows[frame] != 1)
        fails++;
    check($sformatf("house 2:2 offset %0d mixed", offset), mixed, 0);
    check($sformatf("house 2:2 offset %0d start-up drops", offset), model.slip_drops(), drops);
    check($sformatf("house 2:2 offset %0d repeats", offset), model.slip_repeats(), 0);
    check($sformatf("house 2:2 offset %0d one frame each", offset), fails, 0);
  endtask

  // 3:2 with the house pulse every period quarter fields
  task automatic test_house_rate(int period);
    int next_pulse;
    int mixed;
    ivtc_select_t selection;
    restart();
    mixed = 0;
    next_pulse = 2;
    for (int i = 0; i < 200; i++) begin
      void'(send_role(0, CADENCE_32, i % 5));
      if (4 * i + 2 >= next_pulse) begin
        next_pulse += period;
        selection = model.frame_pulse();
        if (selection.film && field_frame[selection.top_seq] != field_frame[selection.bot_seq])
          mixed++;
      end
    end
    check($sformatf("house period %0d mixed", period), mixed, 0);
    if (period < 8) begin
      check($sformatf("house period %0d start-up drops", period), model.slip_drops() <= 1, 1);
      check($sformatf("house period %0d repeats", period), model.slip_repeats() > 20, 1);
    end else begin
      check($sformatf("house period %0d drops", period), model.slip_drops() > 20, 1);
      check($sformatf("house period %0d repeats", period), model.slip_repeats(), 0);
    end
  endtask

  initial begin
    model = new(WIDTH, HEIGHT, ZONE_W, ZONE_H, ZONES);
    checks = 0;
    failures = 0;

    test_luma_cut();
    test_start();
    for (int phase = 0; phase < 5; phase++)
      test_lock(CADENCE_32, phase);
    for (int phase = 0; phase < 2; phase++)
      test_lock(CADENCE_22, phase);
    for (int phase = 0; phase < 10; phase++)
      test_lock(CADENCE_2332, phase);
    test_edit();
    test_still_cut();
    test_still_shot();
    test_still_video();
    test_house_32(0, 0);
    test_house_32(1, 1);
    test_house_22(0, 0);
    test_house_22(1, 1);
    test_house_rate(7);
    test_house_rate(9);

    if (failures == 0)
      $display("MODEL SELFTEST PASS (%0d checks)", checks);
    else
      $error("MODEL SELFTEST FAIL (%0d of %0d checks)", failures, checks);
    $finish;
  end

endmodule
