module field_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [4:0]   cfg_base,

  input  logic         px_valid,
  input  logic [19:0]  px_data,
  input  logic [7:0]   px_luma,
  input  logic [10:0]  px_x,
  input  logic [9:0]   px_y,
  input  logic         px_sol,
  input  logic         px_eol,
  input  logic         fld_start,
  input  logic [15:0]  fld_seq,
  input  logic [3:0]   fld_slot,
  input  logic         fld_end,
  input  logic         fld_abort,

  output logic         wb_valid,
  output logic         wb_urgent,
  output logic [31:0]  wb_addr,
  input  logic         wb_ready,
  input  logic         wd_pop,
  output logic [255:0] wd_data,
  output logic         wd_pad,
  input  logic         wr_resp,
  input  logic         wr_resp_ok,

  output logic         slot_clear,
  output logic [3:0]   slot_clear_id,
  output logic         slot_done,
  output logic [3:0]   slot_done_id,
  output logic [15:0]  slot_done_seq,
  output logic         slot_done_ok,

  output logic         inc_dropped_burst,
  output logic         inc_write_error
);

  // field in progress
  logic [3:0]  field_slot;
  logic [15:0] field_seq;
  logic        field_bad;

  // pixel position in its 64-pixel group
  logic [8:0]  group_nibble;
  logic [5:0]  offset;
  logic [2:0]  group_beat;
  logic        carry;
  logic [63:0] offset_hot;
  logic [63:0] nibble_write;

  assign group_nibble = {3'b0, px_x[5:0]} + {1'b0, px_x[5:0], 2'b0};
  assign offset = group_nibble[5:0];
  assign group_beat = group_nibble[8:6];
  assign carry = offset[5:2] == 4'hf;
  assign offset_hot = 64'd1 << offset;

  always_comb begin
    for (int n = 0; n < 64; n++) begin
      nibble_write[n] = 1'b0;
      for (int k = 0; k < 5; k++)
        nibble_write[n] = nibble_write[n] | offset_hot[(n - k) & 63];
    end
  end

  // Nibble n of a beat always takes pixel nibble (n - group_beat) mod 5, so one rotation of the pixel serves the
  // whole beat. Carry nibbles belong to the next beat and take the rotation of group_beat + 1.
  logic [3:0] rotated [5];

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      rotated[j] = '0;
      for (int m = 0; m < 5; m++)
        if (group_beat == 3'(m))
          rotated[j] = px_data[4 * ((j + 5 - m) % 5) +: 4];
    end
  end

  // pixel plane assembly
  logic [251:0] pixel_beat;
  logic [255:0] pixel_full;

  always_ff @(posedge clk) begin
    if (px_valid) begin
      for (int n = 0; n < 4; n++)
        if (nibble_write[n])
          pixel_beat[4*n +: 4] <= carry ? rotated[(n + 4) % 5] : rotated[n % 5];
      for (int n = 4; n < 63; n++)
        if (nibble_write[n])
          pixel_beat[4*n +: 4] <= rotated[n % 5];
    end
  end

  always_comb begin
    pixel_full = {rotated[3], pixel_beat};
    for (int n = 59; n < 63; n++)
      if (nibble_write[n])
        pixel_full[4*n +: 4] = rotated[n % 5];
  end

  // luma plane assembly
  // The wide registers below load through clock gates. Their test enables are tied low here, and scan
  // stitching moves them onto scan_en.
  logic         luma_clock;
  logic [255:0] luma_beat;

  clock_gate u_luma_gate (
    .clk     (clk),
    .en      (px_valid),
    .test_en (1'b0),
    .gclk    (luma_clock)
  );

  always_ff @(posedge luma_clock) begin
    luma_beat <= {px_luma, luma_beat[255:8]};
  end

  // slot allocation
  function automatic logic [1:0] lowest_free(input logic [3:0] free);
    lowest_free = 2'd3;
    for (int s = 3; s >= 0; s--)
      if (free[s])
        lowest_free = 2'(s);
  endfunction

  logic [3:0] slot_busy;
  logic [3:0] pixel_free;
  logic [1:0] pixel_choice;
  logic [3:0] luma_free;
  logic [1:0] luma_choice;

  assign pixel_free = ~slot_busy;
  assign pixel_choice = lowest_free(pixel_free);

  logic       release_open;
  logic       line_done;
  logic       short_line;
  logic       pixel_complete;
  logic [7:0] pixel_count;
  logic [1:0] pixel_index;
  logic       pixel_start;
  logic       pixel_take;
  logic       pixel_drop;
  logic       pixel_write;
  logic       pixel_end;
  logic [1:0] pixel_target;
  logic       pixel_open;
  logic [1:0] pixel_slot;

  logic       luma_complete;
  logic [1:0] luma_index;
  logic       luma_start;
  logic       luma_take;
  logic       luma_drop;
  logic       luma_write;
  logic       luma_end;
  logic       luma_open;
  logic [1:0] luma_slot;

  assign release_open = fld_abort || (px_valid && px_sol);
  assign short_line = px_valid && px_sol && !line_done;

  assign pixel_complete = px_valid && !fld_abort && offset > 6'd58;
  assign pixel_index = pixel_count[1:0];
  assign pixel_start = pixel_complete && pixel_index == 2'd0;
  assign pixel_take = pixel_start && pixel_free != '0;
  assign pixel_drop = pixel_start && pixel_free == '0;
  assign pixel_write = pixel_complete && (pixel_start ? pixel_take : pixel_open);
  assign pixel_end = pixel_index == 2'd3 || px_eol;
  assign pixel_target = pixel_start ? pixel_choice : pixel_slot;

  always_comb begin
    luma_free = pixel_free;
    if (pixel_take)
      luma_free[pixel_choice] = 1'b0;
    luma_choice = lowest_free(luma_free);
  end

  assign luma_complete = px_valid && !fld_abort && px_x[4:0] == 5'd31;
  assign luma_index = px_x[6:5];
  assign luma_start = luma_complete && luma_index == 2'd0;
  assign luma_take = luma_start && luma_free != '0;
  assign luma_drop = luma_start && luma_free == '0;
  assign luma_write = luma_complete && (luma_start ? luma_take : luma_open);
  assign luma_end = luma_index == 2'd3 || px_eol;

  // The last luma byte is in the shift register only after the clock, so the luma beat is written one clock
  // late. Pixel and luma beats then never meet on the write bus, because the pixel after a luma completion
  // starts a luma beat and never ends a pixel beat.
  logic       luma_write_late;
  logic [1:0] luma_index_late;
  logic       luma_eol_late;

  // padding beats are shifted in behind the last beat of a line
  logic [1:0] pixel_pad;
  logic [1:0] luma_pad;
  logic       pixel_push;
  logic       luma_push;

  assign pixel_push = (pixel_write && pixel_index == 2'd3) || pixel_pad == 2'd1;
  assign luma_push = (luma_write_late && luma_index_late == 2'd3) || luma_pad == 2'd1;

  // Closed bursts in the order they closed. The head burst gives its slot back before its last pop, so the
  // queue can hold one burst more than there are slots.
  logic [1:0] queue_slot [8];
  logic [2:0] queue_head;
  logic [3:0] queue_count;
  logic [3:0] queue_granted;
  logic [2:0] queue_tail;
  logic [2:0] next_grant;
  logic [1:0] next_slot;
  logic [1:0] pop_beat;
  logic       pop_last;

  assign queue_tail = queue_head + queue_count[2:0];
  assign next_grant = queue_head + queue_granted[2:0] + 3'(wb_ready);
  assign next_slot = queue_slot[next_grant];
  assign pop_last = wd_pop && pop_beat == 2'd3;

  // output beat fetch
  logic       out_full;
  logic       fetch;
  logic [1:0] fetch_slot;
  logic [1:0] fetch_beat;

  always_comb begin
    if (!out_full) begin
      fetch = queue_count != '0;
      fetch_slot = queue_slot[queue_head];
      fetch_beat = 2'd0;
    end else begin
      fetch = wd_pop && (!pop_last || queue_count > 4'd1);
      fetch_slot = pop_last ? queue_slot[queue_head + 3'd1] : queue_slot[queue_head];
      fetch_beat = pop_beat + 2'd1;
    end
  end

  // burst slots
  // Each slot is a four-beat shift register: beats and padding shift in at the top, and the fetch takes them
  // from the bottom, so the read side selects among four words and not sixteen.
  logic [255:0] slot_beat [4][4];
  logic [1:0]   slot_last [4];
  logic [24:0]  slot_addr [4];
  logic [3:0]   slot_shift;
  logic [255:0] write_beat;

  assign write_beat = luma_write_late ? luma_beat : pixel_full;

  always_comb begin
    for (int s = 0; s < 4; s++)
      slot_shift[s] = (pixel_write && pixel_target == 2'(s))
                      || (pixel_pad != '0 && pixel_slot == 2'(s))
                      || (luma_write_late && luma_slot == 2'(s))
                      || (luma_pad != '0 && luma_slot == 2'(s))
                      || (fetch && fetch_slot == 2'(s));
  end

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic slot_clock;

    clock_gate u_gate (
      .clk     (clk),
      .en      (slot_shift[s]),
      .test_en (1'b0),
      .gclk    (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_beat[s][3] <= write_beat;
      for (int k = 0; k < 3; k++)
        slot_beat[s][k] <= slot_beat[s][k + 1];
    end
  end

  logic out_clock;

  clock_gate u_out_gate (
    .clk     (clk),
    .en      (fetch),
    .test_en (1'b0),
    .gclk    (out_clock)
  );

  always_ff @(posedge out_clock) begin
    wd_data <= slot_beat[fetch_slot][0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_done <= 1'b1;
      pixel_count <= '0;
      pixel_open <= 1'b0;
      pixel_slot <= '0;
      pixel_pad <= '0;
      luma_open <= 1'b0;
      luma_slot <= '0;
      luma_pad <= '0;
      luma_write_late <= 1'b0;
      luma_index_late <= '0;
      luma_eol_late <= 1'b0;
      slot_busy <= '0;
      for (int s = 0; s < 4; s++) begin
        slot_last[s] <= '0;
        slot_addr[s] <= '0;
      end
      for (int q = 0; q < 8; q++)
        queue_slot[q] <= '0;
      queue_head <= '0;
      queue_count <= '0;
      queue_granted <= '0;
      pop_beat <= '0;
      out_full <= 1'b0;
      wd_pad <= 1'b0;
      wb_valid <= 1'b0;
      wb_urgent <= 1'b0;
      wb_addr <= '0;
    end else begin
      // A line that ends before its first beat opens no burst, so each line start is checked against the end of
      // the line before.
      if (px_valid && px_sol)
        line_done <= 1'b0;
      else if (px_valid && px_eol)
        line_done <= 1'b1;

      if (px_valid && px_sol)
        pixel_count <= '0;
      else if (pixel_complete)
        pixel_count <= pixel_count + 8'd1;

      // open, close and give back bursts
      if (release_open) begin
        pixel_open <= 1'b0;
        luma_open <= 1'b0;
        if (pixel_open)
          slot_busy[pixel_slot] <= 1'b0;
        if (luma_open)
          slot_busy[luma_slot] <= 1'b0;
      end else begin
        if (pixel_take) begin
          slot_busy[pixel_choice] <= 1'b1;
          slot_addr[pixel_choice] <= {cfg_base, field_slot, px_y, pixel_count[7:2]};
          pixel_slot <= pixel_choice;
        end
        if (pixel_write)
          pixel_open <= !pixel_end;
        if (luma_take) begin
          slot_busy[luma_choice] <= 1'b1;
          slot_addr[luma_choice] <= {cfg_base, field_slot, px_y, 2'b11, px_x[10:7]};
          luma_slot <= luma_choice;
        end
        if (luma_write)
          luma_open <= !luma_end;
      end

      luma_write_late <= luma_write;
      if (luma_write) begin
        luma_index_late <= luma_index;
        luma_eol_late <= px_eol;
      end

      if (pixel_write)
        slot_last[pixel_target] <= pixel_index;
      if (luma_write_late)
        slot_last[luma_slot] <= luma_index_late;

      if (pixel_write && px_eol && pixel_index != 2'd3)
        pixel_pad <= ~pixel_index;
      else if (pixel_pad != '0)
        pixel_pad <= pixel_pad - 2'd1;

      if (luma_write_late && luma_eol_late && luma_index_late != 2'd3)
        luma_pad <= ~luma_index_late;
      else if (luma_pad != '0)
        luma_pad <= luma_pad - 2'd1;

      // hand closed bursts to the manager
      if (pixel_push)
        queue_slot[queue_tail] <= pixel_slot;
      if (luma_push)
        queue_slot[queue_tail + 3'(pixel_push)] <= luma_slot;

      if (wd_pop)
        pop_beat <= pop_beat + 2'd1;
      if (pop_last)
        queue_head <= queue_head + 3'd1;

      // A slot is freed when its last beat moves into wd_data, after the third pop, so a burst whose first three
      // beats fit in the manager's W queue gives its slot back even while the port is stalled.
      if (fetch && fetch_beat == 2'd3)
        slot_busy[fetch_slot] <= 1'b0;

      queue_count <= queue_count + 4'(pixel_push) + 4'(luma_push) - 4'(pop_last);
      queue_granted <= queue_granted + 4'(wb_ready) - 4'(pop_last);

      if (fetch) begin
        out_full <= 1'b1;
        wd_pad <= fetch_beat > slot_last[fetch_slot];
      end else if (wd_pop) begin
        out_full <= 1'b0;
      end

      wb_valid <= queue_count > queue_granted + 4'(wb_ready);
      wb_urgent <= queue_count > 4'd1;
      wb_addr <= {slot_addr[next_slot], 7'b0};
    end
  end

  // responses and field completion
  logic [15:0] unanswered;
  logic [15:0] unanswered_next;
  logic        tail_pending;
  logic [15:0] tail_count;
  logic        tail_ok;
  logic [3:0]  tail_slot;
  logic [15:0] tail_seq;
  logic        response_error;

  assign response_error = wr_resp && !wr_resp_ok;

  // A burst is counted a clock after it takes a slot, and uncounted if it is given back before it closes. The
  // last takes of a field are in the clock of its last pixel, so fld_end still sees them.
  logic [2:0] burst_step;

  assign unanswered_next = unanswered + {{13{burst_step[2]}}, burst_step} - 16'(wr_resp);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_slot <= '0;
      field_seq <= '0;
      field_bad <= 1'b0;
      unanswered <= '0;
      burst_step <= '0;
      tail_pending <= 1'b0;
      tail_count <= '0;
      tail_ok <= 1'b0;
      tail_slot <= '0;
      tail_seq <= '0;
      slot_clear <= 1'b0;
      slot_clear_id <= '0;
      slot_done <= 1'b0;
      slot_done_id <= '0;
      slot_done_seq <= '0;
      slot_done_ok <= 1'b0;
      inc_dropped_burst <= 1'b0;
      inc_write_error <= 1'b0;
    end else begin
      unanswered <= unanswered_next;
      burst_step <= 3'(pixel_take) + 3'(luma_take) - 3'(release_open && pixel_open) - 3'(release_open && luma_open);
      slot_clear <= fld_start;
      slot_clear_id <= fld_slot;
      inc_dropped_burst <= pixel_drop || luma_drop;
      inc_write_error <= response_error;
      slot_done <= 1'b0;

      if (fld_start) begin
        field_slot <= fld_slot;
        field_seq <= fld_seq;
        field_bad <= 1'b0;
      end else if (pixel_drop || luma_drop || response_error || short_line) begin
        field_bad <= 1'b1;
      end

      // a field still waiting for responses when the next one starts is given up
      if (fld_end) begin
        tail_pending <= 1'b1;
        tail_count <= unanswered_next;
        tail_ok <= !field_bad && !response_error;
        tail_slot <= field_slot;
        tail_seq <= field_seq;
      end else if (tail_pending && (tail_count == '0 || fld_start)) begin
        tail_pending <= 1'b0;
        slot_done <= 1'b1;
        slot_done_id <= tail_slot;
        slot_done_seq <= tail_seq;
        slot_done_ok <= tail_ok && tail_count == '0;
      end else if (tail_pending) begin
        tail_count <= tail_count - 16'(wr_resp);
        if (response_error)
          tail_ok <= 1'b0;
      end
    end
  end

  // pops only of granted bursts, one write a clock, at most one burst past its last fetch
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!wd_pop || out_full);
      assert (!(pixel_write && luma_write_late));
      assert (!pixel_write || pixel_pad == '0);
      assert (!luma_write_late || luma_pad == '0);
      assert (queue_count <= 4'd5);
    end
  end

endmodule
