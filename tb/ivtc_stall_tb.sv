`timescale 1ns / 1ps

module ivtc_stall_tb;

  import ivtc_model_pkg::luma_cut;
  import ivtc_tb_pkg::*;

  localparam int CTRL = 'h00;
  localparam int GEOMETRY = 'h04;
  localparam int DROPPED_BURSTS = 'h4c;

  localparam int WIDTH = 1920;
  localparam int HEIGHT = 8;
  localparam int BLANK_LINES = 2;
  localparam int FIELDS = 2;
  localparam int BURSTS_PER_LINE = 53;
  localparam int PIXEL_BEATS = (20 * WIDTH + 255) / 256;
  localparam int LUMA_BEATS = WIDTH / 32;
  localparam int LUMA_OFFSET = 6144;
  localparam int B_LATENCY = 12;
  localparam int R_LATENCY = 20;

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

  // run settings
  string  stall_channel = "w";
  int     stall_length = 0;
  int     stall_period = 505;
  int     stall_offset = 300;
  int     line_clocks = 3737;
  bit     even_spread = 0;
  bit     expect_drop = 0;
  longint stall_from = NEVER;
  longint stall_until = NEVER;
  longint video_start;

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

  // video sources, all four channels in step

  // Pixel x of a line leaves floor(x L / 2200) clocks after the line start, the 1080i59.94 sample rate in a line
  // of L clocks (3,737 at 126 MHz, 3,954 at 7.5 ns). With +even the 1,920 pixels are spread over L - 4 clocks.
  logic        source_valid;
  logic [19:0] source_data;
  logic        source_sol;
  logic        source_sof;
  logic        source_field;

  assign #1 vin_valid = {4{source_valid}};
  assign #1 vin_data = {4{source_data}};
  assign #1 vin_sol = {4{source_sol}};
  assign #1 vin_sof = {4{source_sof}};
  assign #1 vin_field = {4{source_field}};
  assign vout_frame_req = '0;
  assign vout_line_req = '0;

  int field_number = 0;
  int field_line = 0;
  int line_clock = 0;
  int next_pixel = 0;
  bit video_on = 0;
  bit video_done = 0;

  function automatic longint pixel_at(int x);
    if (even_spread)
      return (longint'(x) * (line_clocks - 4)) / WIDTH;
    return (longint'(x) * line_clocks) / 2200;
  endfunction

  function automatic bit [19:0] source_pixel(int field, int y, int x);
    return {10'(64 + (x + y) % 876), 10'(x * 7 + field)};
  endfunction

  always @(posedge clk_core) begin
    source_valid <= 0;
    source_sol <= 0;
    source_sof <= 0;
    if (video_on && !video_done) begin
      if (field_line < HEIGHT && next_pixel < WIDTH && line_clock == pixel_at(next_pixel)) begin
        source_valid <= 1;
        source_data <= source_pixel(field_number, field_line, next_pixel);
        source_sol <= next_pixel == 0;
        source_sof <= next_pixel == 0 && field_line == 0;
        source_field <= field_number[0];
        next_pixel++;
      end
      line_clock++;
      if (line_clock == line_clocks) begin
        line_clock = 0;
        next_pixel = 0;
        field_line++;
        if (field_line == HEIGHT + BLANK_LINES) begin
          field_line = 0;
          field_number++;
          if (field_number == FIELDS)
            video_done = 1;
        end
      end
    end
  end

  // frame store: stalls of one channel, fast replies otherwise

  logic       awready_q;
  logic       wready_q;
  logic       bvalid_q;
  logic [1:0] bid_q;
  logic       rvalid_q;
  logic [3:0] rid_q;
  logic       rlast_q;

  assign #1 fs_awready = awready_q;
  assign #1 fs_wready = wready_q;
  assign #1 fs_arready = 1'b1;
  assign #1 fs_bvalid = bvalid_q;
  assign #1 fs_bid = bid_q;
  assign #1 fs_bresp = 2'b00;
  assign #1 fs_rvalid = rvalid_q;
  assign #1 fs_rid = rid_q;
  assign #1 fs_rdata = '0;
  assign #1 fs_rresp = 2'b00;
  assign #1 fs_rlast = rlast_q;

  typedef struct {
    int        id;
    longint    due;
    bit [31:0] address;
  } reply_t;

  reply_t     aw_pending[$];
  reply_t     b_queue[$];
  reply_t     r_queue[$];
  int         w_beats = 0;
  int         r_beat = 0;
  int         bursts[CHANNELS];
  int         stalls = 0;
  bit         w_was_taken = 0;
  bit         aw_was_taken = 0;
  bit         w_waiting = 0;
  bit [288:0] w_held;
  int         data_beats = 0;
  int         padding_beats = 0;
  int         bad_beats = 0;

  // Every W beat against the source: fields 0 and 1 sit in slots 0 and 1, the pixel plane packs 20-bit pixels from
  // bit 0 of the line, and the luma plane at byte 6,144 holds the cut luma of each pixel.
  function automatic void check_beat(bit [31:0] address, bit [31:0] strobes, bit [255:0] data);
    int field;
    int y;
    int offset;
    int beat;
    bit padding;
    bit [255:0] wanted;
    field = address[26:23];
    y = address[22:13];
    offset = address[12:0];
    wanted = '0;
    if (offset >= LUMA_OFFSET) begin
      beat = (offset - LUMA_OFFSET) / 32;
      padding = beat >= LUMA_BEATS;
      if (!padding)
        for (int i = 0; i < 32; i++)
          wanted[8*i +: 8] = luma_cut(int'(source_pixel(field, y, 32 * beat + i)[19:10]));
    end else begin
      bit [19:0] p;
      beat = offset / 32;
      padding = beat >= PIXEL_BEATS;
      if (!padding)
        for (int i = 0; i < 256; i++) begin
          p = source_pixel(field, y, (256 * beat + i) / 20);
          wanted[i] = p[(256 * beat + i) % 20];
        end
    end
    if (padding ? strobes != '0 : strobes != '1) begin
      fail($sformatf("W strobes %08h at address %08h (padding %0d)", strobes, address, padding));
      return;
    end
    if (padding) begin
      padding_beats++;
      return;
    end
    data_beats++;
    if (data != wanted) begin
      if (bad_beats < 4)
        fail($sformatf("W beat at address %08h (channel %0d field %0d line %0d %s beat %0d): %064h, sent %064h", address,
                       address[31:27], field, y, offset >= LUMA_OFFSET ? "luma" : "pixel", beat, data, wanted));
      bad_beats++;
    end
  endfunction

  function automatic bit stalled(longint at);
    if (at < stall_from || at >= stall_until)
      return 0;
    return ((at - stall_from) % stall_period) < stall_length;
  endfunction

  always @(posedge clk_core) begin
    reply_t entry;
    if (!rst_core_n) begin
      awready_q <= 0;
      wready_q <= 0;
      bvalid_q <= 0;
      rvalid_q <= 0;
      rlast_q <= 0;
    end else begin
      // handshakes of the cycle that ends here
      if (fs_awvalid && fs_awready) begin
        if (fs_awlen != 3 || fs_awaddr[6:0] != 0 || fs_awaddr[31:27] != 5'(fs_awid))
          fail($sformatf("AW id %0d address %08h length %0d", fs_awid, fs_awaddr, fs_awlen));
        entry.id = fs_awid;
        entry.due = 0;
        entry.address = fs_awaddr;
        aw_pending.push_back(entry);
      end
      if (fs_wvalid && fs_wready) begin
        if (aw_pending.size() == 0)
          fail("W beat before its address");
        else begin
          if (fs_wlast != (w_beats == 3))
            fail($sformatf("W last %0d on beat %0d", fs_wlast, w_beats));
          check_beat(aw_pending[0].address + 32'(32 * w_beats), fs_wstrb, fs_wdata);
          w_beats++;
          if (w_beats == 4) begin
            entry = aw_pending.pop_front();
            entry.due = cycle + B_LATENCY;
            b_queue.push_back(entry);
            bursts[entry.id]++;
            w_beats = 0;
          end
        end
      end
      if (fs_arvalid && fs_arready) begin
        entry.id = fs_arid;
        entry.due = cycle + R_LATENCY;
        r_queue.push_back(entry);
      end
      if (fs_bvalid && !fs_bready)
        fail("B valid while bready is low");
      if (fs_rvalid && !fs_rready)
        fail("R valid while rready is low");

      // valid holds with its payload until ready, and falls after a transfer
      if (w_waiting && (!fs_wvalid || w_held != {fs_wlast, fs_wstrb, fs_wdata}))
        fail("W valid or payload changed before ready");
      if (w_was_taken && fs_wvalid)
        fail("W valid in the clock after a W transfer");
      if (aw_was_taken && fs_awvalid)
        fail("AW valid in the clock after an AW transfer");
      w_was_taken = fs_wvalid && fs_wready;
      aw_was_taken = fs_awvalid && fs_awready;
      w_waiting = fs_wvalid && !fs_wready;
      w_held = {fs_wlast, fs_wstrb, fs_wdata};

      // readies for the next cycle
      if (stalled(cycle + 1) && !stalled(cycle))
        stalls++;
      awready_q <= !(stall_channel == "aw" && stalled(cycle + 1));
      wready_q <= !(stall_channel == "w" && stalled(cycle + 1));

      // responses, taken in the clock they are shown because both readies stay high
      bvalid_q <= 0;
      if (b_queue.size() > 0 && b_queue[0].due <= cycle) begin
        entry = b_queue.pop_front();
        bvalid_q <= 1;
        bid_q <= 2'(entry.id);
      end
      rvalid_q <= 0;
      if (r_queue.size() > 0 && r_queue[0].due <= cycle) begin
        rvalid_q <= 1;
        rid_q <= 4'(r_queue[0].id);
        rlast_q <= r_beat == 1;
        r_beat++;
        if (r_beat == 2) begin
          r_beat = 0;
          void'(r_queue.pop_front());
        end
      end
    end
  end

  // register access

  function automatic bit [11:0] channel_address(int c, int offset);
    return 12'(32'h100 * (c + 1) + offset);
  endfunction

  // run

  initial begin
    bit [31:0] value;
    int dropped;
    int dropped_in_all;
    int expected;

    void'($value$plusargs("stall=%s", stall_channel));
    void'($value$plusargs("length=%d", stall_length));
    void'($value$plusargs("every=%d", stall_period));
    void'($value$plusargs("offset=%d", stall_offset));
    void'($value$plusargs("line=%d", line_clocks));
    even_spread = $test$plusargs("even");
    expect_drop = $test$plusargs("drop");
    if (stall_channel != "w" && stall_channel != "aw")
      fail($sformatf("unknown stall channel %s", stall_channel));
    if (line_clocks < WIDTH * 19 / 10 || line_clocks > 6000)
      fail($sformatf("line period of %0d clocks", line_clocks));
    if (stall_length <= 0 || stall_period <= stall_length)
      fail($sformatf("stall of %0d clocks every %0d", stall_length, stall_period));

    rst_core_n = 0;
    rst_ctrl_n = 0;
    repeat (20) @(posedge clk_core);
    #(clock_period * 0.3);
    rst_ctrl_n = 1;
    ctrl_reset_asserted = 0;
    repeat (8) @(posedge clk_core);
    for (int c = 0; c < CHANNELS; c++)
      u_csr.write(channel_address(c, GEOMETRY), {6'b0, 10'(HEIGHT), 5'b0, 11'(WIDTH)});

    // the shadows load from the register file when the core reset is released
    @(posedge clk_core);
    #(clock_period * 0.3);
    rst_core_n = 1;
    core_reset_asserted = 0;
    repeat (40) @(posedge clk_core);

    video_start = cycle + 1;
    stall_from = video_start + stall_offset;
    stall_until = video_start + longint'(FIELDS) * (HEIGHT + BLANK_LINES) * line_clocks;
    video_on = 1;
    note($sformatf("%s stalls of %0d clocks every %0d clocks from clock %0d, four channels of %0d pixels in step, one pixel per %.3f clocks",
                   stall_channel, stall_length, stall_period, stall_offset, WIDTH,
                   even_spread ? real'(line_clocks - 4) / WIDTH : real'(line_clocks) / 2200.0));
    wait (video_done);
    repeat (400) @(posedge clk_core);

    expected = FIELDS * HEIGHT * BURSTS_PER_LINE;
    dropped_in_all = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      u_csr.read(channel_address(c, DROPPED_BURSTS), value);
      dropped = value[15:0];
      dropped_in_all += dropped;
      note($sformatf("channel %0d: %0d bursts written, %0d dropped, %0d expected in all", c, bursts[c], dropped,
                     expected));
      if (bursts[c] + dropped != expected)
        fail($sformatf("channel %0d: %0d bursts written and %0d dropped, %0d sent", c, bursts[c], dropped, expected));
      if (!expect_drop && dropped != 0)
        fail($sformatf("channel %0d: %0d bursts dropped with %s stalls of %0d clocks", c, dropped, stall_channel,
                       stall_length));
    end
    if (expect_drop && dropped_in_all == 0)
      fail($sformatf("no burst dropped with %s stalls of %0d clocks", stall_channel, stall_length));
    if (bad_beats != 0)
      fail($sformatf("%0d W beats differ from the pixels sent", bad_beats));
    note($sformatf("%0d data beats and %0d padding beats written, %0d differ from the pixels sent", data_beats,
                   padding_beats, bad_beats));
    if (stalls < 100)
      fail($sformatf("only %0d stalls applied", stalls));
    note($sformatf("%0d stalls applied", stalls));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(clock_period * 140000);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
