module slip_sync (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   cfg_slip_low,
  input  logic [3:0]   cfg_slip_high,
  input  logic [3:0]   cfg_slip_start,

  input  logic         slot_clear,
  input  logic [3:0]   slot_clear_id,
  input  logic         slot_done,
  input  logic [3:0]   slot_done_id,
  input  logic [15:0]  slot_done_seq,
  input  logic         slot_done_ok,
  input  logic         slot_flush,
  output logic [11:0]  slot_valid,
  output logic [191:0] slot_seq,

  input  logic         ev_valid,
  input  logic         ev_locked,
  input  logic [1:0]   ev_cadence,
  input  logic         ev_unlock,
  input  logic         ev_confirm,
  input  logic [15:0]  ev_first_seq,
  input  logic [3:0]   ev_first_slot,
  input  logic         ev_first_bottom,
  input  logic [1:0]   ev_hold,
  input  logic [15:0]  ev_newest_seq,
  input  logic [3:0]   ev_newest_slot,
  input  logic         ev_newest_bottom,

  input  logic         frame_pulse,
  output logic         sel_valid,
  output logic [3:0]   sel_top_slot,
  output logic [15:0]  sel_top_seq,
  output logic [3:0]   sel_bot_slot,
  output logic [15:0]  sel_bot_seq,
  output logic         sel_film,
  output logic         sel_black,

  output logic         inc_slip_drop,
  output logic         inc_slip_repeat,
  output logic         st_film
);

  localparam int DEPTH = 8;
  localparam logic [1:0] CADENCE_22 = 2'd2;

  // ages in input fields, from the first field of a frame to the newest field
  localparam logic [3:0] LIFE = 4'd7;
  localparam logic [3:0] FILL_AGE = 4'd4;
  localparam logic [3:0] LAG_AGE = 4'd5;

  // slot table
  for (genvar s = 0; s < 12; s++) begin : g_slot
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid[s] <= 1'b0;
        slot_seq[16*s +: 16] <= '0;
      end else if (slot_flush || (slot_clear && slot_clear_id == 4'(s))) begin
        slot_valid[s] <= 1'b0;
      end else if (slot_done && slot_done_id == 4'(s) && slot_done_ok) begin
        slot_valid[s] <= 1'b1;
        slot_seq[16*s +: 16] <= slot_done_seq;
      end
    end
  end

  // field events wait while a frame pulse is checked and served
  logic        event_pending;
  logic        event_locked;
  logic [1:0]  event_cadence;
  logic        event_unlock;
  logic        event_confirm;
  logic [15:0] event_first_seq;
  logic [3:0]  event_first_slot;
  logic        event_first_bottom;
  logic [1:0]  event_hold;
  logic [15:0] event_newest_seq;
  logic [3:0]  event_newest_slot;
  logic        event_newest_bottom;
  logic        pulse_pending;
  logic        pulse_checked;
  logic        serve_pulse;
  logic        serve_event;

  // an event also waits out the clock after a served pulse, so the registered expiry below is current
  assign serve_pulse = pulse_checked;
  assign serve_event = event_pending && !pulse_pending && !pulse_checked && !sel_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_pending <= 1'b0;
      pulse_checked <= 1'b0;
      event_pending <= 1'b0;
      event_locked <= 1'b0;
      event_cadence <= '0;
      event_unlock <= 1'b0;
      event_confirm <= 1'b0;
      event_first_seq <= '0;
      event_first_slot <= '0;
      event_first_bottom <= 1'b0;
      event_hold <= '0;
      event_newest_seq <= '0;
      event_newest_slot <= '0;
      event_newest_bottom <= 1'b0;
    end else begin
      pulse_pending <= frame_pulse;
      pulse_checked <= pulse_pending;

      if (ev_valid) begin
        event_pending <= 1'b1;
        event_locked <= ev_locked;
        event_cadence <= ev_cadence;
        event_unlock <= ev_unlock;
        event_confirm <= ev_confirm;
        event_first_seq <= ev_first_seq;
        event_first_slot <= ev_first_slot;
        event_first_bottom <= ev_first_bottom;
        event_hold <= ev_hold;
        event_newest_seq <= ev_newest_seq;
        event_newest_slot <= ev_newest_slot;
        event_newest_bottom <= ev_newest_bottom;
      end else if (serve_event) begin
        event_pending <= 1'b0;
      end
    end
  end

  function automatic logic [3:0] older(input logic [3:0] age);
    older = age == 4'hF ? age : age + 4'd1;
  endfunction

  function automatic logic ready(input logic [11:0] valid, input logic [3:0] slot);
    ready = slot < 4'd12 && valid[slot];
  endfunction

  // unlocked source: newest pair of consecutive fields of opposite parity
  logic        newest_known;
  logic [15:0] newest_seq;
  logic [15:0] newest_seq_next;
  logic [3:0]  newest_slot;
  logic        newest_bottom;
  logic        pair_valid;
  logic [3:0]  pair_age;
  logic [3:0]  pair_top_slot;
  logic [15:0] pair_top_seq;
  logic [3:0]  pair_bot_slot;
  logic [15:0] pair_bot_seq;
  logic        pair_forms;

  // the pair before it, for a pulse that comes before the newest field's slot is valid
  logic        previous_valid;
  logic [3:0]  previous_age;
  logic [3:0]  previous_top_slot;
  logic [15:0] previous_top_seq;
  logic [3:0]  previous_bot_slot;
  logic [15:0] previous_bot_seq;

  // the successor is stored with the field, so the compare holds no adder
  assign pair_forms = newest_known && event_newest_seq == newest_seq_next
                      && event_newest_bottom != newest_bottom;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_known <= 1'b0;
      newest_seq <= '0;
      newest_seq_next <= '0;
      newest_slot <= '0;
      newest_bottom <= 1'b0;
      pair_valid <= 1'b0;
      pair_age <= '0;
      pair_top_slot <= '0;
      pair_top_seq <= '0;
      pair_bot_slot <= '0;
      pair_bot_seq <= '0;
      previous_valid <= 1'b0;
      previous_age <= '0;
      previous_top_slot <= '0;
      previous_top_seq <= '0;
      previous_bot_slot <= '0;
      previous_bot_seq <= '0;
    end else if (serve_event) begin
      newest_known <= 1'b1;
      newest_seq <= event_newest_seq;
      newest_seq_next <= event_newest_seq + 16'd1;
      newest_slot <= event_newest_slot;
      newest_bottom <= event_newest_bottom;
      if (pair_forms) begin
        previous_valid <= pair_valid;
        previous_age <= older(pair_age);
        previous_top_slot <= pair_top_slot;
        previous_top_seq <= pair_top_seq;
        previous_bot_slot <= pair_bot_slot;
        previous_bot_seq <= pair_bot_seq;
        pair_valid <= 1'b1;
        pair_age <= 4'd1;
        pair_top_slot <= event_newest_bottom ? newest_slot : event_newest_slot;
        pair_top_seq <= event_newest_bottom ? newest_seq : event_newest_seq;
        pair_bot_slot <= event_newest_bottom ? event_newest_slot : newest_slot;
        pair_bot_seq <= event_newest_bottom ? event_newest_seq : newest_seq;
      end else begin
        pair_age <= older(pair_age);
        previous_age <= older(previous_age);
      end
    end
  end

  // frame queue
  logic [3:0]  queue_top_slot [DEPTH];
  logic [15:0] queue_top_seq [DEPTH];
  logic [3:0]  queue_bot_slot [DEPTH];
  logic [15:0] queue_bot_seq [DEPTH];
  logic [1:0]  queue_hold [DEPTH];
  logic [3:0]  queue_age [DEPTH];
  logic [2:0]  head;
  logic [3:0]  count;
  logic [4:0]  occupancy;
  logic        started;
  logic        locked;
  logic        cadence_22;
  logic        drop_owed;

  logic        last_valid;
  logic [3:0]  last_age;
  logic [3:0]  last_top_slot;
  logic [15:0] last_top_seq;
  logic [3:0]  last_bot_slot;
  logic [15:0] last_bot_seq;

  // pulse checks, registered while the pulse waits, when no event can change the queue
  logic        check_head;
  logic        check_fill;
  logic        check_lag;
  logic        check_low;
  logic        check_head_three;
  logic        check_second_three;
  logic        check_last;
  logic        check_pair;
  logic        check_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_head <= 1'b0;
      check_fill <= 1'b0;
      check_lag <= 1'b0;
      check_low <= 1'b0;
      check_head_three <= 1'b0;
      check_second_three <= 1'b0;
      check_last <= 1'b0;
      check_pair <= 1'b0;
      check_previous <= 1'b0;
    end else if (pulse_pending) begin
      check_head <= count != '0 && ready(slot_valid, queue_top_slot[head]) && ready(slot_valid, queue_bot_slot[head]);
      check_fill <= queue_age[head] >= FILL_AGE;
      check_lag <= queue_age[head] >= LAG_AGE;
      check_low <= occupancy < {1'b0, cfg_slip_low};
      check_head_three <= queue_hold[head] == 2'd3;
      check_second_three <= count >= 4'd2 && queue_hold[head + 3'd1] == 2'd3;
      check_last <= last_valid && last_age <= LIFE && ready(slot_valid, last_top_slot)
                    && ready(slot_valid, last_bot_slot);
      check_pair <= pair_valid && pair_age <= LIFE && ready(slot_valid, pair_top_slot)
                    && ready(slot_valid, pair_bot_slot);
      check_previous <= previous_valid && previous_age <= LIFE && ready(slot_valid, previous_top_slot)
                        && ready(slot_valid, previous_bot_slot);
    end
  end

  // selection at a pulse
  logic        fill_start;
  logic        serving;
  logic        take_head;
  logic        show_head;
  logic        take_pair;
  logic        take_previous;
  logic        take_last;
  logic        lag_drop;
  logic        shorten_head;
  logic        shorten_second;
  logic        grow_one;
  logic        grow_two;
  logic [2:0]  head_hold;
  logic [1:0]  second_hold;
  logic [5:0]  grown;

  assign fill_start = locked && !started && check_head && check_fill;
  assign serving = started || fill_start;
  assign take_head = serving && check_head;
  assign show_head = locked && check_head;
  assign take_pair = !locked && check_pair;
  assign take_previous = !locked && !check_pair && check_previous;
  assign take_last = !show_head && !take_pair && !take_previous && check_last;

  assign grow_one = check_low && !cadence_22;
  assign grow_two = check_low && cadence_22;
  assign lag_drop = !check_low && check_lag;
  assign shorten_head = lag_drop && check_head_three;
  assign shorten_second = lag_drop && !check_head_three && check_second_three;
  assign head_hold = (shorten_head ? 3'd2 : {1'b0, queue_hold[head]}) + {1'b0, grow_two, grow_one};
  assign second_hold = shorten_second ? 2'd2 : queue_hold[head + 3'd1];
  assign grown = {1'b0, occupancy} + {4'b0, grow_two, grow_one} - {5'b0, shorten_head || shorten_second};

  // entry of a confirmed frame, after the head frame may have expired
  logic [2:0]  tail;
  logic        expire;
  logic [4:0]  base;
  logic [4:0]  entered;
  logic [4:0]  entered_short;
  logic        over_high;
  logic        shorten;
  logic        drop_whole;
  logic        enter;
  logic [1:0]  entry_hold;
  logic [4:0]  filled;

  assign tail = head + count[2:0];

  // expiry and the occupancy it leaves, registered ahead of the event that uses them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expire <= 1'b0;
      base <= '0;
    end else begin
      expire <= count != '0 && queue_age[head] >= LIFE;
      base <= count != '0 && queue_age[head] >= LIFE ? occupancy - {3'b0, queue_hold[head]} : occupancy;
    end
  end

  // HIGH is compared with the occupancy that includes the entering frame
  assign entered = base + {3'b0, event_hold};
  assign entered_short = base + 5'd2;
  assign over_high = started && entered > {1'b0, cfg_slip_high};
  assign shorten = over_high && event_hold == 2'd3;
  assign drop_whole = (over_high && !shorten && cadence_22) || count == 4'(DEPTH);
  assign enter = event_confirm && !drop_whole;
  assign entry_hold = shorten ? 2'd2 : event_hold;
  assign filled = shorten ? entered_short : entered;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      count <= '0;
      occupancy <= '0;
      started <= 1'b0;
      locked <= 1'b0;
      cadence_22 <= 1'b0;
      drop_owed <= 1'b0;
      last_valid <= 1'b0;
      last_age <= '0;
      last_top_slot <= '0;
      last_top_seq <= '0;
      last_bot_slot <= '0;
      last_bot_seq <= '0;
      sel_valid <= 1'b0;
      sel_top_slot <= '0;
      sel_top_seq <= '0;
      sel_bot_slot <= '0;
      sel_bot_seq <= '0;
      sel_film <= 1'b0;
      sel_black <= 1'b1;
      st_film <= 1'b0;
      inc_slip_drop <= 1'b0;
      inc_slip_repeat <= 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        queue_top_slot[i] <= '0;
        queue_top_seq[i] <= '0;
        queue_bot_slot[i] <= '0;
        queue_bot_seq[i] <= '0;
        queue_hold[i] <= '0;
        queue_age[i] <= '0;
      end
    end else begin
      sel_valid <= 1'b0;
      inc_slip_drop <= drop_owed;
      inc_slip_repeat <= 1'b0;
      drop_owed <= 1'b0;

      if (serve_pulse) begin
        sel_valid <= 1'b1;
        if (show_head) begin
          sel_top_slot <= queue_top_slot[head];
          sel_top_seq <= queue_top_seq[head];
          sel_bot_slot <= queue_bot_slot[head];
          sel_bot_seq <= queue_bot_seq[head];
        end else if (take_pair) begin
          sel_top_slot <= pair_top_slot;
          sel_top_seq <= pair_top_seq;
          sel_bot_slot <= pair_bot_slot;
          sel_bot_seq <= pair_bot_seq;
        end else if (take_previous) begin
          sel_top_slot <= previous_top_slot;
          sel_top_seq <= previous_top_seq;
          sel_bot_slot <= previous_bot_slot;
          sel_bot_seq <= previous_bot_seq;
        end else if (take_last) begin
          sel_top_slot <= last_top_slot;
          sel_top_seq <= last_top_seq;
          sel_bot_slot <= last_bot_slot;
          sel_bot_seq <= last_bot_seq;
        end else begin
          sel_top_slot <= '0;
          sel_top_seq <= '0;
          sel_bot_slot <= '0;
          sel_bot_seq <= '0;
        end
        sel_film <= locked && (show_head || take_last);
        sel_black <= !show_head && !take_pair && !take_previous && !take_last;
        st_film <= locked && (show_head || take_last);

        if (show_head) begin
          last_valid <= 1'b1;
          last_age <= queue_age[head];
          last_top_slot <= queue_top_slot[head];
          last_top_seq <= queue_top_seq[head];
          last_bot_slot <= queue_bot_slot[head];
          last_bot_seq <= queue_bot_seq[head];
        end else if (take_pair) begin
          last_valid <= 1'b1;
          last_age <= pair_age;
          last_top_slot <= pair_top_slot;
          last_top_seq <= pair_top_seq;
          last_bot_slot <= pair_bot_slot;
          last_bot_seq <= pair_bot_seq;
        end else if (take_previous) begin
          last_valid <= 1'b1;
          last_age <= previous_age;
          last_top_slot <= previous_top_slot;
          last_top_seq <= previous_top_seq;
          last_bot_slot <= previous_bot_slot;
          last_bot_seq <= previous_bot_seq;
        end

        // a serving queue without a frame to show repeats the last frame, or sends black
        if (serving && !take_head)
          inc_slip_repeat <= 1'b1;

        if (fill_start)
          started <= 1'b1;

        // consume two house fields from the front
        if (take_head) begin
          inc_slip_repeat <= grow_one || grow_two;
          inc_slip_drop <= shorten_head || shorten_second;
          occupancy <= grown >= 6'd2 ? 5'(grown - 6'd2) : '0;
          if (shorten_second && head_hold >= 3'd2)
            queue_hold[head + 3'd1] <= 2'd2;
          if (head_hold > 3'd2) begin
            queue_hold[head] <= 2'(head_hold - 3'd2);
          end else if (head_hold == 3'd2) begin
            head <= head + 3'd1;
            count <= count - 4'd1;
          end else if (count >= 4'd2 && second_hold != 2'd1) begin
            queue_hold[head + 3'd1] <= second_hold - 2'd1;
            head <= head + 3'd1;
            count <= count - 4'd1;
          end else if (count >= 4'd2) begin
            head <= head + 3'd2;
            count <= count - 4'd2;
          end else begin
            head <= head + 3'd1;
            count <= count - 4'd1;
          end
        end
      end else if (serve_event) begin
        locked <= event_locked;
        if (event_locked)
          cadence_22 <= event_cadence == CADENCE_22;
        if (event_locked != locked)
          last_valid <= 1'b0;
        last_age <= older(last_age);
        for (int i = 0; i < DEPTH; i++)
          queue_age[i] <= older(queue_age[i]);

        if (event_unlock) begin
          head <= '0;
          count <= '0;
          occupancy <= '0;
          started <= 1'b0;
          last_valid <= 1'b0;
        end else begin
          // a frame whose first field is more than LIFE fields old leaves the queue
          inc_slip_drop <= drop_owed || expire || (event_confirm && (shorten || drop_whole));
          drop_owed <= expire && event_confirm && (shorten || drop_whole);
          if (expire)
            head <= head + 3'd1;
          count <= count - {3'b0, expire} + {3'b0, enter};
          occupancy <= enter ? filled : base;
          if (enter) begin
            queue_top_slot[tail] <= event_first_bottom ? event_newest_slot : event_first_slot;
            queue_top_seq[tail] <= event_first_bottom ? event_newest_seq : event_first_seq;
            queue_bot_slot[tail] <= event_first_bottom ? event_first_slot : event_newest_slot;
            queue_bot_seq[tail] <= event_first_bottom ? event_first_seq : event_newest_seq;
            queue_hold[tail] <= entry_hold;
            queue_age[tail] <= 4'd1;
            if (!started && {1'b0, entered} >= {2'b0, cfg_slip_start} + 6'd2)
              started <= 1'b1;
          end
        end
      end
    end
  end

endmodule
