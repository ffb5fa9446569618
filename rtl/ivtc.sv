module ivtc #(
  parameter int ZONES = 4
) (
  input  logic           clk_core,
  input  logic           clk_ctrl,
  input  logic           rst_core_n,
  input  logic           rst_ctrl_n,

  input  logic [3:0]     vin_valid,
  input  logic [79:0]    vin_data,
  input  logic [3:0]     vin_sol,
  input  logic [3:0]     vin_sof,
  input  logic [3:0]     vin_field,

  input  logic [3:0]     vout_frame_req,
  input  logic [3:0]     vout_line_req,
  output logic [3:0]     vout_valid,
  output logic [79:0]    vout_data,
  output logic [3:0]     vout_film,
  output logic [3:0]     vout_blank,

  output logic           fs_awvalid,
  input  logic           fs_awready,
  output logic [1:0]     fs_awid,
  output logic [31:0]    fs_awaddr,
  output logic [7:0]     fs_awlen,
  output logic [2:0]     fs_awsize,
  output logic [1:0]     fs_awburst,
  output logic           fs_wvalid,
  input  logic           fs_wready,
  output logic [255:0]   fs_wdata,
  output logic [31:0]    fs_wstrb,
  output logic           fs_wlast,
  input  logic           fs_bvalid,
  output logic           fs_bready,
  input  logic [1:0]     fs_bid,
  input  logic [1:0]     fs_bresp,
  output logic           fs_arvalid,
  input  logic           fs_arready,
  output logic [3:0]     fs_arid,
  output logic [31:0]    fs_araddr,
  output logic [7:0]     fs_arlen,
  output logic [2:0]     fs_arsize,
  output logic [1:0]     fs_arburst,
  input  logic           fs_rvalid,
  output logic           fs_rready,
  input  logic [3:0]     fs_rid,
  input  logic [255:0]   fs_rdata,
  input  logic [1:0]     fs_rresp,
  input  logic           fs_rlast,

  input  logic           csr_awvalid,
  output logic           csr_awready,
  input  logic [11:0]    csr_awaddr,
  input  logic           csr_wvalid,
  output logic           csr_wready,
  input  logic [31:0]    csr_wdata,
  input  logic [3:0]     csr_wstrb,
  output logic           csr_bvalid,
  input  logic           csr_bready,
  output logic [1:0]     csr_bresp,
  input  logic           csr_arvalid,
  output logic           csr_arready,
  input  logic [11:0]    csr_araddr,
  output logic           csr_rvalid,
  input  logic           csr_rready,
  output logic [31:0]    csr_rdata,
  output logic [1:0]     csr_rresp,

  // scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic           scan_en,
  input  logic [15:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]    scan_out
);

  logic rst_core_sync_n;
  logic rst_ctrl_sync_n;

  // settings
  logic [3:0]       field_boundary;
  logic [3:0]       cfg_enable;
  logic [3:0][10:0] cfg_width;
  logic [3:0][9:0]  cfg_height;
  logic [3:0][10:0] cfg_zone_w;
  logic [3:0][9:0]  cfg_zone_h;
  logic [3:0][7:0]  cfg_change_t;
  logic [3:0][7:0]  cfg_comb_t;
  logic [3:0][15:0] cfg_motion_min;
  logic [3:0][15:0] cfg_comb_min;
  logic [3:0][4:0]  cfg_base;
  logic [3:0][3:0]  cfg_slip_low;
  logic [3:0][3:0]  cfg_slip_high;
  logic [3:0][3:0]  cfg_slip_start;

  // status
  logic [3:0]       st_locked;
  logic [3:0][1:0]  st_cadence;
  logic [3:0][3:0]  st_phase;
  logic [3:0]       st_film;
  logic [3:0][15:0] st_seq;
  logic [3:0]       inc_skipped;
  logic [3:0]       inc_black_line;
  logic [3:0]       inc_dropped_burst;
  logic [3:0]       inc_write_error;
  logic [3:0]       inc_read_error;
  logic [3:0]       inc_slip_drop;
  logic [3:0]       inc_slip_repeat;
  logic [3:0]       inc_unlock;
  logic [3:0]       inc_short_field;

  // frame store clients
  logic [3:0]        wb_valid;
  logic [3:0]        wb_urgent;
  logic [127:0]      wb_addr;
  logic [3:0]        wb_ready;
  logic [3:0]        wd_pop;
  logic [1023:0]     wd_data;
  logic [3:0]        wd_pad;
  logic [3:0]        wr_resp;
  logic [3:0]        wr_resp_ok;
  logic [11:0]       rq_valid;
  logic [383:0]      rq_addr;
  logic [11:0]       rq_ready;
  logic [3:0]        bc_valid;
  logic [15:0]       bc_id;
  logic [1023:0]     bc_data;
  logic [3:0]        bc_ok;
  logic [3:0]        bc_last;

  assign scan_out = 16'd0;

  // resets
  reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (rst_core_sync_n)
  );

  reset_sync u_rst_ctrl (
    .clk       (clk_ctrl),
    .rst_in_n  (rst_ctrl_n),
    .rst_out_n (rst_ctrl_sync_n)
  );

  // register file
  csr_regs #(
    .ZONES (ZONES)
  ) u_csr (
    .clk_ctrl          (clk_ctrl),
    .rst_ctrl_n        (rst_ctrl_sync_n),
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_sync_n),
    .csr_awvalid       (csr_awvalid),
    .csr_awready       (csr_awready),
    .csr_awaddr        (csr_awaddr),
    .csr_wvalid        (csr_wvalid),
    .csr_wready        (csr_wready),
    .csr_wdata         (csr_wdata),
    .csr_wstrb         (csr_wstrb),
    .csr_bvalid        (csr_bvalid),
    .csr_bready        (csr_bready),
    .csr_bresp         (csr_bresp),
    .csr_arvalid       (csr_arvalid),
    .csr_arready       (csr_arready),
    .csr_araddr        (csr_araddr),
    .csr_rvalid        (csr_rvalid),
    .csr_rready        (csr_rready),
    .csr_rdata         (csr_rdata),
    .csr_rresp         (csr_rresp),
    .field_boundary    (field_boundary),
    .cfg_enable        (cfg_enable),
    .cfg_width         (cfg_width),
    .cfg_height        (cfg_height),
    .cfg_zone_w        (cfg_zone_w),
    .cfg_zone_h        (cfg_zone_h),
    .cfg_change_t      (cfg_change_t),
    .cfg_comb_t        (cfg_comb_t),
    .cfg_motion_min    (cfg_motion_min),
    .cfg_comb_min      (cfg_comb_min),
    .cfg_base          (cfg_base),
    .cfg_slip_low      (cfg_slip_low),
    .cfg_slip_high     (cfg_slip_high),
    .cfg_slip_start    (cfg_slip_start),
    .st_locked         (st_locked),
    .st_cadence        (st_cadence),
    .st_phase          (st_phase),
    .st_film           (st_film),
    .st_seq            (st_seq),
    .inc_skipped       (inc_skipped),
    .inc_black_line    (inc_black_line),
    .inc_dropped_burst (inc_dropped_burst),
    .inc_write_error   (inc_write_error),
    .inc_read_error    (inc_read_error),
    .inc_slip_drop     (inc_slip_drop),
    .inc_slip_repeat   (inc_slip_repeat),
    .inc_unlock        (inc_unlock),
    .inc_short_field   (inc_short_field)
  );

  // frame store manager
  fs_manager u_fs (
    .clk        (clk_core),
    .rst_n      (rst_core_sync_n),
    .wb_valid   (wb_valid),
    .wb_urgent  (wb_urgent),
    .wb_addr    (wb_addr),
    .wb_ready   (wb_ready),
    .wd_pop     (wd_pop),
    .wd_data    (wd_data),
    .wd_pad     (wd_pad),
    .wr_resp    (wr_resp),
    .wr_resp_ok (wr_resp_ok),
    .rq_valid   (rq_valid),
    .rq_addr    (rq_addr),
    .rq_ready   (rq_ready),
    .bc_valid   (bc_valid),
    .bc_id      (bc_id),
    .bc_data    (bc_data),
    .bc_ok      (bc_ok),
    .bc_last    (bc_last),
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

  // channels
  ivtc_channel #(
    .ZONES   (ZONES),
    .CHANNEL (0)
  ) u_ch0 (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .vin_valid         (vin_valid[0]),
    .vin_data          (vin_data[19:0]),
    .vin_sol           (vin_sol[0]),
    .vin_sof           (vin_sof[0]),
    .vin_field         (vin_field[0]),
    .vout_frame_req    (vout_frame_req[0]),
    .vout_line_req     (vout_line_req[0]),
    .vout_valid        (vout_valid[0]),
    .vout_data         (vout_data[19:0]),
    .vout_film         (vout_film[0]),
    .vout_blank        (vout_blank[0]),
    .field_boundary    (field_boundary[0]),
    .cfg_enable        (cfg_enable[0]),
    .cfg_width         (cfg_width[0]),
    .cfg_height        (cfg_height[0]),
    .cfg_zone_w        (cfg_zone_w[0]),
    .cfg_zone_h        (cfg_zone_h[0]),
    .cfg_change_t      (cfg_change_t[0]),
    .cfg_comb_t        (cfg_comb_t[0]),
    .cfg_motion_min    (cfg_motion_min[0]),
    .cfg_comb_min      (cfg_comb_min[0]),
    .cfg_base          (cfg_base[0]),
    .cfg_slip_low      (cfg_slip_low[0]),
    .cfg_slip_high     (cfg_slip_high[0]),
    .cfg_slip_start    (cfg_slip_start[0]),
    .wb_valid          (wb_valid[0]),
    .wb_urgent         (wb_urgent[0]),
    .wb_addr           (wb_addr[31:0]),
    .wb_ready          (wb_ready[0]),
    .wd_pop            (wd_pop[0]),
    .wd_data           (wd_data[255:0]),
    .wd_pad            (wd_pad[0]),
    .wr_resp           (wr_resp[0]),
    .wr_resp_ok        (wr_resp_ok[0]),
    .rq_valid          (rq_valid[2:0]),
    .rq_addr           (rq_addr[95:0]),
    .rq_ready          (rq_ready[2:0]),
    .bc_valid          (bc_valid[0]),
    .bc_id             (bc_id[3:0]),
    .bc_data           (bc_data[255:0]),
    .bc_ok             (bc_ok[0]),
    .bc_last           (bc_last[0]),
    .st_locked         (st_locked[0]),
    .st_cadence        (st_cadence[0]),
    .st_phase          (st_phase[0]),
    .st_film           (st_film[0]),
    .st_seq            (st_seq[0]),
    .inc_skipped       (inc_skipped[0]),
    .inc_black_line    (inc_black_line[0]),
    .inc_dropped_burst (inc_dropped_burst[0]),
    .inc_write_error   (inc_write_error[0]),
    .inc_read_error    (inc_read_error[0]),
    .inc_slip_drop     (inc_slip_drop[0]),
    .inc_slip_repeat   (inc_slip_repeat[0]),
    .inc_unlock        (inc_unlock[0]),
    .inc_short_field   (inc_short_field[0])
  );

  ivtc_channel #(
    .ZONES   (ZONES),
    .CHANNEL (1)
  ) u_ch1 (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .vin_valid         (vin_valid[1]),
    .vin_data          (vin_data[39:20]),
    .vin_sol           (vin_sol[1]),
    .vin_sof           (vin_sof[1]),
    .vin_field         (vin_field[1]),
    .vout_frame_req    (vout_frame_req[1]),
    .vout_line_req     (vout_line_req[1]),
    .vout_valid        (vout_valid[1]),
    .vout_data         (vout_data[39:20]),
    .vout_film         (vout_film[1]),
    .vout_blank        (vout_blank[1]),
    .field_boundary    (field_boundary[1]),
    .cfg_enable        (cfg_enable[1]),
    .cfg_width         (cfg_width[1]),
    .cfg_height        (cfg_height[1]),
    .cfg_zone_w        (cfg_zone_w[1]),
    .cfg_zone_h        (cfg_zone_h[1]),
    .cfg_change_t      (cfg_change_t[1]),
    .cfg_comb_t        (cfg_comb_t[1]),
    .cfg_motion_min    (cfg_motion_min[1]),
    .cfg_comb_min      (cfg_comb_min[1]),
    .cfg_base          (cfg_base[1]),
    .cfg_slip_low      (cfg_slip_low[1]),
    .cfg_slip_high     (cfg_slip_high[1]),
    .cfg_slip_start    (cfg_slip_start[1]),
    .wb_valid          (wb_valid[1]),
    .wb_urgent         (wb_urgent[1]),
    .wb_addr           (wb_addr[63:32]),
    .wb_ready          (wb_ready[1]),
    .wd_pop            (wd_pop[1]),
    .wd_data           (wd_data[511:256]),
    .wd_pad            (wd_pad[1]),
    .wr_resp           (wr_resp[1]),
    .wr_resp_ok        (wr_resp_ok[1]),
    .rq_valid          (rq_valid[5:3]),
    .rq_addr           (rq_addr[191:96]),
    .rq_ready          (rq_ready[5:3]),
    .bc_valid          (bc_valid[1]),
    .bc_id             (bc_id[7:4]),
    .bc_data           (bc_data[511:256]),
    .bc_ok             (bc_ok[1]),
    .bc_last           (bc_last[1]),
    .st_locked         (st_locked[1]),
    .st_cadence        (st_cadence[1]),
    .st_phase          (st_phase[1]),
    .st_film           (st_film[1]),
    .st_seq            (st_seq[1]),
    .inc_skipped       (inc_skipped[1]),
    .inc_black_line    (inc_black_line[1]),
    .inc_dropped_burst (inc_dropped_burst[1]),
    .inc_write_error   (inc_write_error[1]),
    .inc_read_error    (inc_read_error[1]),
    .inc_slip_drop     (inc_slip_drop[1]),
    .inc_slip_repeat   (inc_slip_repeat[1]),
    .inc_unlock        (inc_unlock[1]),
    .inc_short_field   (inc_short_field[1])
  );

  ivtc_channel #(
    .ZONES   (ZONES),
    .CHANNEL (2)
  ) u_ch2 (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .vin_valid         (vin_valid[2]),
    .vin_data          (vin_data[59:40]),
    .vin_sol           (vin_sol[2]),
    .vin_sof           (vin_sof[2]),
    .vin_field         (vin_field[2]),
    .vout_frame_req    (vout_frame_req[2]),
    .vout_line_req     (vout_line_req[2]),
    .vout_valid        (vout_valid[2]),
    .vout_data         (vout_data[59:40]),
    .vout_film         (vout_film[2]),
    .vout_blank        (vout_blank[2]),
    .field_boundary    (field_boundary[2]),
    .cfg_enable        (cfg_enable[2]),
    .cfg_width         (cfg_width[2]),
    .cfg_height        (cfg_height[2]),
    .cfg_zone_w        (cfg_zone_w[2]),
    .cfg_zone_h        (cfg_zone_h[2]),
    .cfg_change_t      (cfg_change_t[2]),
    .cfg_comb_t        (cfg_comb_t[2]),
    .cfg_motion_min    (cfg_motion_min[2]),
    .cfg_comb_min      (cfg_comb_min[2]),
    .cfg_base          (cfg_base[2]),
    .cfg_slip_low      (cfg_slip_low[2]),
    .cfg_slip_high     (cfg_slip_high[2]),
    .cfg_slip_start    (cfg_slip_start[2]),
    .wb_valid          (wb_valid[2]),
    .wb_urgent         (wb_urgent[2]),
    .wb_addr           (wb_addr[95:64]),
    .wb_ready          (wb_ready[2]),
    .wd_pop            (wd_pop[2]),
    .wd_data           (wd_data[767:512]),
    .wd_pad            (wd_pad[2]),
    .wr_resp           (wr_resp[2]),
    .wr_resp_ok        (wr_resp_ok[2]),
    .rq_valid          (rq_valid[8:6]),
    .rq_addr           (rq_addr[287:192]),
    .rq_ready          (rq_ready[8:6]),
    .bc_valid          (bc_valid[2]),
    .bc_id             (bc_id[11:8]),
    .bc_data           (bc_data[767:512]),
    .bc_ok             (bc_ok[2]),
    .bc_last           (bc_last[2]),
    .st_locked         (st_locked[2]),
    .st_cadence        (st_cadence[2]),
    .st_phase          (st_phase[2]),
    .st_film           (st_film[2]),
    .st_seq            (st_seq[2]),
    .inc_skipped       (inc_skipped[2]),
    .inc_black_line    (inc_black_line[2]),
    .inc_dropped_burst (inc_dropped_burst[2]),
    .inc_write_error   (inc_write_error[2]),
    .inc_read_error    (inc_read_error[2]),
    .inc_slip_drop     (inc_slip_drop[2]),
    .inc_slip_repeat   (inc_slip_repeat[2]),
    .inc_unlock        (inc_unlock[2]),
    .inc_short_field   (inc_short_field[2])
  );

  ivtc_channel #(
    .ZONES   (ZONES),
    .CHANNEL (3)
  ) u_ch3 (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .vin_valid         (vin_valid[3]),
    .vin_data          (vin_data[79:60]),
    .vin_sol           (vin_sol[3]),
    .vin_sof           (vin_sof[3]),
    .vin_field         (vin_field[3]),
    .vout_frame_req    (vout_frame_req[3]),
    .vout_line_req     (vout_line_req[3]),
    .vout_valid        (vout_valid[3]),
    .vout_data         (vout_data[79:60]),
    .vout_film         (vout_film[3]),
    .vout_blank        (vout_blank[3]),
    .field_boundary    (field_boundary[3]),
    .cfg_enable        (cfg_enable[3]),
    .cfg_width         (cfg_width[3]),
    .cfg_height        (cfg_height[3]),
    .cfg_zone_w        (cfg_zone_w[3]),
    .cfg_zone_h        (cfg_zone_h[3]),
    .cfg_change_t      (cfg_change_t[3]),
    .cfg_comb_t        (cfg_comb_t[3]),
    .cfg_motion_min    (cfg_motion_min[3]),
    .cfg_comb_min      (cfg_comb_min[3]),
    .cfg_base          (cfg_base[3]),
    .cfg_slip_low      (cfg_slip_low[3]),
    .cfg_slip_high     (cfg_slip_high[3]),
    .cfg_slip_start    (cfg_slip_start[3]),
    .wb_valid          (wb_valid[3]),
    .wb_urgent         (wb_urgent[3]),
    .wb_addr           (wb_addr[127:96]),
    .wb_ready          (wb_ready[3]),
    .wd_pop            (wd_pop[3]),
    .wd_data           (wd_data[1023:768]),
    .wd_pad            (wd_pad[3]),
    .wr_resp           (wr_resp[3]),
    .wr_resp_ok        (wr_resp_ok[3]),
    .rq_valid          (rq_valid[11:9]),
    .rq_addr           (rq_addr[383:288]),
    .rq_ready          (rq_ready[11:9]),
    .bc_valid          (bc_valid[3]),
    .bc_id             (bc_id[15:12]),
    .bc_data           (bc_data[1023:768]),
    .bc_ok             (bc_ok[3]),
    .bc_last           (bc_last[3]),
    .st_locked         (st_locked[3]),
    .st_cadence        (st_cadence[3]),
    .st_phase          (st_phase[3]),
    .st_film           (st_film[3]),
    .st_seq            (st_seq[3]),
    .inc_skipped       (inc_skipped[3]),
    .inc_black_line    (inc_black_line[3]),
    .inc_dropped_burst (inc_dropped_burst[3]),
    .inc_write_error   (inc_write_error[3]),
    .inc_read_error    (inc_read_error[3]),
    .inc_slip_drop     (inc_slip_drop[3]),
    .inc_slip_repeat   (inc_slip_repeat[3]),
    .inc_unlock        (inc_unlock[3]),
    .inc_short_field   (inc_short_field[3])
  );

endmodule
