module ivtc_channel #(
  parameter int ZONES = 4,
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         vin_valid,
  input  logic [19:0]  vin_data,
  input  logic         vin_sol,
  input  logic         vin_sof,
  input  logic         vin_field,

  input  logic         vout_frame_req,
  input  logic         vout_line_req,
  output logic         vout_valid,
  output logic [19:0]  vout_data,
  output logic         vout_film,
  output logic         vout_blank,

  output logic         field_boundary,
  input  logic         cfg_enable,
  input  logic [10:0]  cfg_width,
  input  logic [9:0]   cfg_height,
  input  logic [10:0]  cfg_zone_w,
  input  logic [9:0]   cfg_zone_h,
  input  logic [7:0]   cfg_change_t,
  input  logic [7:0]   cfg_comb_t,
  input  logic [15:0]  cfg_motion_min,
  input  logic [15:0]  cfg_comb_min,
  input  logic [4:0]   cfg_base,
  input  logic [3:0]   cfg_slip_low,
  input  logic [3:0]   cfg_slip_high,
  input  logic [3:0]   cfg_slip_start,

  output logic         wb_valid,
  output logic         wb_urgent,
  output logic [31:0]  wb_addr,
  input  logic         wb_ready,
  input  logic         wd_pop,
  output logic [255:0] wd_data,
  output logic         wd_pad,
  input  logic         wr_resp,
  input  logic         wr_resp_ok,

  output logic [2:0]   rq_valid,
  output logic [95:0]  rq_addr,
  input  logic [2:0]   rq_ready,
  input  logic         bc_valid,
  input  logic [3:0]   bc_id,
  input  logic [255:0] bc_data,
  input  logic         bc_ok,
  input  logic         bc_last,

  output logic         st_locked,
  output logic [1:0]   st_cadence,
  output logic [3:0]   st_phase,
  output logic         st_film,
  output logic [15:0]  st_seq,
  output logic         inc_skipped,
  output logic         inc_black_line,
  output logic         inc_dropped_burst,
  output logic         inc_write_error,
  output logic         inc_read_error,
  output logic         inc_slip_drop,
  output logic         inc_slip_repeat,
  output logic         inc_unlock,
  output logic         inc_short_field
);

  // pixel stream
  logic        px_valid;
  logic [19:0] px_data;
  logic [7:0]  px_luma;
  logic [10:0] px_x;
  logic [9:0]  px_y;
  logic        px_sol;
  logic        px_eol;
  logic        px_sof;
  logic        px_bottom;
  logic [4:0]  px_zone;
  logic        fld_start;
  logic [15:0] fld_seq;
  logic [3:0]  fld_slot;
  logic        fld_end;
  logic        fld_abort;

  // references and zones
  logic             ref_valid;
  logic             ref_start;
  logic             ref_end;
  logic [7:0]       ref_luma;
  logic [7:0]       ref_a;
  logic [7:0]       ref_b;
  logic [7:0]       ref_o;
  logic             ref_pair;
  logic             ref_skip;
  logic [4:0]       ref_zone;
  logic             zone_start;
  logic             zone_end;
  logic [ZONES-1:0] zone_change_inc;
  logic [ZONES-1:0] zone_comb_inc;
  logic [ZONES*17-1:0] zone_consistent;
  logic [ZONES-1:0] zone_moving;
  logic [ZONES-1:0] zone_video;
  logic [ZONES-1:0] zone_video_before;
  logic [ZONES-1:0] zone_d;
  logic [ZONES-1:0] zone_k;

  // evaluation
  logic        ev_valid;
  logic        ev_locked;
  logic [1:0]  ev_cadence;
  logic        ev_unlock;
  logic        ev_confirm;
  logic [15:0] ev_first_seq;
  logic [3:0]  ev_first_slot;
  logic        ev_first_bottom;
  logic [1:0]  ev_hold;
  logic [15:0] ev_newest_seq;
  logic [3:0]  ev_newest_slot;
  logic        ev_newest_bottom;

  // slots and output frames
  logic         slot_clear;
  logic [3:0]   slot_clear_id;
  logic         slot_done;
  logic [3:0]   slot_done_id;
  logic [15:0]  slot_done_seq;
  logic         slot_done_ok;
  logic         slot_flush;
  logic [11:0]  slot_valid;
  logic [191:0] slot_seq;
  logic         frame_pulse;
  logic         sel_valid;
  logic [3:0]   sel_top_slot;
  logic [15:0]  sel_top_seq;
  logic [3:0]   sel_bot_slot;
  logic [15:0]  sel_bot_seq;
  logic         sel_film;
  logic         sel_black;

  logic luma_read_error;
  logic pair_read_error;

  // layout flush
  logic [25:0] layout_held;
  logic        layout_changed;
  logic        flush_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      layout_held <= '0;
      layout_changed <= 1'b0;
      flush_pending <= 1'b0;
    end else begin
      layout_held <= {cfg_width, cfg_height, cfg_base};
      layout_changed <= {cfg_width, cfg_height, cfg_base} != layout_held;
      if (layout_changed)
        flush_pending <= 1'b1;
      else if (slot_clear)
        flush_pending <= 1'b0;
    end
  end

  // A field that completes after the load was written at the old layout, so its completion flushes again up to
  // the start of the next field.
  assign slot_flush = layout_changed || (flush_pending && slot_done);

  // input
  vin_port #(
    .ZONES (ZONES)
  ) u_vin (
    .clk             (clk),
    .rst_n           (rst_n),
    .vin_valid       (vin_valid),
    .vin_data        (vin_data),
    .vin_sol         (vin_sol),
    .vin_sof         (vin_sof),
    .vin_field       (vin_field),
    .cfg_enable      (cfg_enable),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_zone_w      (cfg_zone_w),
    .cfg_zone_h      (cfg_zone_h),
    .field_boundary  (field_boundary),
    .px_valid        (px_valid),
    .px_data         (px_data),
    .px_luma         (px_luma),
    .px_x            (px_x),
    .px_y            (px_y),
    .px_sol          (px_sol),
    .px_eol          (px_eol),
    .px_sof          (px_sof),
    .px_eof          (),
    .px_bottom       (px_bottom),
    .px_zone         (px_zone),
    .fld_start       (fld_start),
    .fld_seq         (fld_seq),
    .fld_slot        (fld_slot),
    .fld_end         (fld_end),
    .fld_abort       (fld_abort),
    .inc_short_field (inc_short_field)
  );

  // frame store writer
  field_writer u_writer (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_base          (cfg_base),
    .px_valid          (px_valid),
    .px_data           (px_data),
    .px_luma           (px_luma),
    .px_x              (px_x),
    .px_y              (px_y),
    .px_sol            (px_sol),
    .px_eol            (px_eol),
    .fld_start         (fld_start),
    .fld_seq           (fld_seq),
    .fld_slot          (fld_slot),
    .fld_end           (fld_end),
    .fld_abort         (fld_abort),
    .wb_valid          (wb_valid),
    .wb_urgent         (wb_urgent),
    .wb_addr           (wb_addr),
    .wb_ready          (wb_ready),
    .wd_pop            (wd_pop),
    .wd_data           (wd_data),
    .wd_pad            (wd_pad),
    .wr_resp           (wr_resp),
    .wr_resp_ok        (wr_resp_ok),
    .slot_clear        (slot_clear),
    .slot_clear_id     (slot_clear_id),
    .slot_done         (slot_done),
    .slot_done_id      (slot_done_id),
    .slot_done_seq     (slot_done_seq),
    .slot_done_ok      (slot_done_ok),
    .inc_dropped_burst (inc_dropped_burst),
    .inc_write_error   (inc_write_error)
  );

  // reference luma
  luma_store #(
    .CHANNEL (CHANNEL)
  ) u_luma (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .cfg_base       (cfg_base),
    .px_valid       (px_valid),
    .px_luma        (px_luma),
    .px_x           (px_x),
    .px_y           (px_y),
    .px_sol         (px_sol),
    .px_eol         (px_eol),
    .px_sof         (px_sof),
    .px_bottom      (px_bottom),
    .px_zone        (px_zone),
    .fld_seq        (fld_seq),
    .fld_slot       (fld_slot),
    .fld_end        (fld_end),
    .fld_abort      (fld_abort),
    .slot_valid     (slot_valid),
    .slot_seq       (slot_seq),
    .slot_flush     (slot_flush),
    .rq_valid       (rq_valid[0]),
    .rq_ready       (rq_ready[0]),
    .rq_addr        (rq_addr[31:0]),
    .bc_valid       (bc_valid),
    .bc_id          (bc_id),
    .bc_data        (bc_data),
    .bc_ok          (bc_ok),
    .bc_last        (bc_last),
    .ref_valid      (ref_valid),
    .ref_start      (ref_start),
    .ref_end        (ref_end),
    .ref_luma       (ref_luma),
    .ref_a          (ref_a),
    .ref_b          (ref_b),
    .ref_o          (ref_o),
    .ref_pair       (ref_pair),
    .ref_skip       (ref_skip),
    .ref_zone       (ref_zone),
    .inc_read_error (luma_read_error)
  );

  // statistics
  stats_engine #(
    .ZONES (ZONES)
  ) u_stats (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_change_t    (cfg_change_t),
    .cfg_comb_t      (cfg_comb_t),
    .ref_valid       (ref_valid),
    .ref_start       (ref_start),
    .ref_end         (ref_end),
    .ref_luma        (ref_luma),
    .ref_a           (ref_a),
    .ref_b           (ref_b),
    .ref_o           (ref_o),
    .ref_pair        (ref_pair),
    .ref_skip        (ref_skip),
    .ref_zone        (ref_zone),
    .zone_start      (zone_start),
    .zone_end        (zone_end),
    .zone_change_inc (zone_change_inc),
    .zone_comb_inc   (zone_comb_inc),
    .inc_skipped     (inc_skipped)
  );

  for (genvar z = 0; z < ZONES; z++) begin : g_zone
    zone_tracker u_zone (
      .clk            (clk),
      .rst_n          (rst_n),
      .cfg_motion_min (cfg_motion_min),
      .cfg_comb_min   (cfg_comb_min),
      .zone_start     (zone_start),
      .zone_end       (zone_end),
      .change_inc     (zone_change_inc[z]),
      .comb_inc       (zone_comb_inc[z]),
      .consistent     (zone_consistent[17*z +: 17]),
      .moving         (zone_moving[z]),
      .video          (zone_video[z]),
      .video_before   (zone_video_before[z]),
      .newest_d       (zone_d[z]),
      .newest_k       (zone_k[z])
    );
  end

  // vote and lock
  cadence_vote #(
    .ZONES (ZONES)
  ) u_vote (
    .clk               (clk),
    .rst_n             (rst_n),
    .fld_start         (fld_start),
    .fld_seq           (fld_seq),
    .fld_slot          (fld_slot),
    .px_bottom         (px_bottom),
    .zone_end          (zone_end),
    .zone_consistent   (zone_consistent),
    .zone_moving       (zone_moving),
    .zone_video        (zone_video),
    .zone_video_before (zone_video_before),
    .zone_d            (zone_d),
    .zone_k            (zone_k),
    .ev_valid          (ev_valid),
    .ev_locked         (ev_locked),
    .ev_cadence        (ev_cadence),
    .ev_phase          (),
    .ev_unlock         (ev_unlock),
    .ev_confirm        (ev_confirm),
    .ev_first_seq      (ev_first_seq),
    .ev_first_slot     (ev_first_slot),
    .ev_first_bottom   (ev_first_bottom),
    .ev_hold           (ev_hold),
    .ev_newest_seq     (ev_newest_seq),
    .ev_newest_slot    (ev_newest_slot),
    .ev_newest_bottom  (ev_newest_bottom),
    .st_locked         (st_locked),
    .st_cadence        (st_cadence),
    .st_phase          (st_phase),
    .inc_unlock        (inc_unlock)
  );

  assign st_seq = ev_newest_seq;

  // slots and frame queue
  slip_sync u_slip (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_slip_low     (cfg_slip_low),
    .cfg_slip_high    (cfg_slip_high),
    .cfg_slip_start   (cfg_slip_start),
    .slot_clear       (slot_clear),
    .slot_clear_id    (slot_clear_id),
    .slot_done        (slot_done),
    .slot_done_id     (slot_done_id),
    .slot_done_seq    (slot_done_seq),
    .slot_done_ok     (slot_done_ok),
    .slot_flush       (slot_flush),
    .slot_valid       (slot_valid),
    .slot_seq         (slot_seq),
    .ev_valid         (ev_valid),
    .ev_locked        (ev_locked),
    .ev_cadence       (ev_cadence),
    .ev_unlock        (ev_unlock),
    .ev_confirm       (ev_confirm),
    .ev_first_seq     (ev_first_seq),
    .ev_first_slot    (ev_first_slot),
    .ev_first_bottom  (ev_first_bottom),
    .ev_hold          (ev_hold),
    .ev_newest_seq    (ev_newest_seq),
    .ev_newest_slot   (ev_newest_slot),
    .ev_newest_bottom (ev_newest_bottom),
    .frame_pulse      (frame_pulse),
    .sel_valid        (sel_valid),
    .sel_top_slot     (sel_top_slot),
    .sel_top_seq      (sel_top_seq),
    .sel_bot_slot     (sel_bot_slot),
    .sel_bot_seq      (sel_bot_seq),
    .sel_film         (sel_film),
    .sel_black        (sel_black),
    .inc_slip_drop    (inc_slip_drop),
    .inc_slip_repeat  (inc_slip_repeat),
    .st_film          (st_film)
  );

  // output
  pairing_unit #(
    .CHANNEL (CHANNEL)
  ) u_pair (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .cfg_base       (cfg_base),
    .vout_frame_req (vout_frame_req),
    .vout_line_req  (vout_line_req),
    .vout_valid     (vout_valid),
    .vout_data      (vout_data),
    .vout_film      (vout_film),
    .vout_blank     (vout_blank),
    .frame_pulse    (frame_pulse),
    .sel_valid      (sel_valid),
    .sel_top_slot   (sel_top_slot),
    .sel_top_seq    (sel_top_seq),
    .sel_bot_slot   (sel_bot_slot),
    .sel_bot_seq    (sel_bot_seq),
    .sel_film       (sel_film),
    .sel_black      (sel_black),
    .slot_valid     (slot_valid),
    .slot_seq       (slot_seq),
    .slot_flush     (slot_flush),
    .rq_valid       (rq_valid[2:1]),
    .rq_addr        (rq_addr[95:32]),
    .rq_ready       (rq_ready[2:1]),
    .bc_valid       (bc_valid),
    .bc_id          (bc_id),
    .bc_data        (bc_data),
    .bc_ok          (bc_ok),
    .inc_black_line (inc_black_line),
    .inc_read_error (pair_read_error)
  );

  // both clients flag an error one clock after its beat, and the broadcast carries one beat a clock
  assign inc_read_error = luma_read_error | pair_read_error;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(luma_read_error && pair_read_error));
    end
  end

endmodule
