`timescale 1ns / 1ps

module ivtc_apply_tb;

  localparam int WIDTH = 256;
  localparam int HEIGHT = 8;
  localparam int LINE_PERIOD = 487;
  localparam int FIELD_PERIOD = (HEIGHT + 2) * LINE_PERIOD;
  localparam int LAST_PIXEL = (HEIGHT - 1) * LINE_PERIOD + (56 * (WIDTH - 1)) / 33;
  localparam int READ_LATENCY = 22;
  localparam int WRITE_LATENCY = 14;
  localparam longint LIMIT = 600_000;

  localparam bit [11:0] CTRL = 12'h100;
  localparam bit [11:0] GEOMETRY = 12'h104;
  localparam bit [11:0] ZONE_SIZE = 12'h108;
  localparam bit [11:0] STATUS = 12'h140;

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

  // clocks: clk_ctrl toggles on every rising edge of clk_core, so it rises at the odd cycles

  longint cycle = 0;
  real    clock_period = 7.936;
  int     errors = 0;
  bit     finished = 0;
  string  test_name = "";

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

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // A value driven at the falling edge of cycle c is sampled at the rising edge of cycle c + 1.
  task automatic wait_negedge(longint target);
    if (cycle >= target)
      fail($sformatf("bench: cycle %0d is already past", target));
    while (cycle < target || clk_core)
      @(negedge clk_core);
  endtask

  // register access

  // AW and W are taken at ctrl edge w - 2 and the write is performed at ctrl edge w
  task automatic write_at(longint w, bit [11:0] address, bit [31:0] data);
    if (w % 2 == 0)
      fail($sformatf("bench: write edge %0d is not a clk_ctrl edge", w));
    wait_negedge(w - 3);
    if (!csr_awready || !csr_wready)
      fail("bench: register port not idle for a timed write");
    csr_awvalid <= 1;
    csr_awaddr <= address;
    csr_wvalid <= 1;
    csr_wdata <= data;
    csr_wstrb <= 4'hf;
    wait_negedge(w - 2);
    csr_awvalid <= 0;
    csr_wvalid <= 0;
    wait_negedge(w - 1);
    if (csr_bvalid)
      fail($sformatf("bench: write of %03h answered before edge %0d", address, w));
    wait_negedge(w);
    if (!csr_bvalid)
      fail($sformatf("bench: write of %03h not performed at edge %0d", address, w));
    wait_negedge(w + 2);
  endtask

  task automatic write(bit [11:0] address, bit [31:0] data);
    longint w;
    w = cycle + 4;
    if (w % 2 == 0)
      w++;
    write_at(w, address, data);
  endtask

  task automatic read(bit [11:0] address, output bit [31:0] value);
    int age;
    if (clk_ctrl)
      @(negedge clk_core);
    csr_arvalid <= 1;
    csr_araddr <= address;
    @(negedge clk_core);
    @(negedge clk_core);
    csr_arvalid <= 0;
    age = 0;
    while (!csr_rvalid && age < 100) begin
      @(negedge clk_core);
      age++;
    end
    if (!csr_rvalid)
      fail($sformatf("register read %03h unanswered", address));
    value = csr_rdata;
    @(negedge clk_core);
    @(negedge clk_core);
  endtask

  task automatic expect_ctrl(bit [1:0] wanted, string when);
    bit [31:0] value;
    read(CTRL, value);
    if (value != {30'd0, wanted})
      fail($sformatf("%s: CTRL reads %08h, expected %08h", when, value, {30'd0, wanted}));
  endtask

  // source of channel 0: a field is a start cycle, the edge that samples its vin_sof

  longint starts[$];
  longint field_start = 0;
  bit     sending = 0;
  bit     parity = 0;
  int     fields_sent = 0;

  always @(negedge clk_core) begin
    vin_valid[0] <= 0;
    vin_sol[0] <= 0;
    vin_sof[0] <= 0;
    if (!sending && starts.size() > 0 && cycle == starts[0] - 1) begin
      field_start = starts.pop_front();
      sending = 1;
      parity = !parity;
    end
    if (sending) begin
      longint tick;
      int y;
      int x;
      tick = cycle - (field_start - 1);
      y = int'(tick / LINE_PERIOD);
      x = (33 * int'(tick % LINE_PERIOD) + 55) / 56;
      if (y < HEIGHT && x < WIDTH && (56 * x) / 33 == tick % LINE_PERIOD) begin
        vin_valid[0] <= 1;
        vin_data[19:0] <= {10'(400 + 4 * (x % 7)), 10'(x)};
        vin_sol[0] <= x == 0;
        vin_sof[0] <= x == 0 && y == 0;
        vin_field[0] <= parity;
      end
      if (y == HEIGHT - 1 && x == WIDTH - 1 && (56 * x) / 33 == tick % LINE_PERIOD) begin
        sending = 0;
        fields_sent++;
      end
    end
  end

  // frame store: always ready, write responses after the last beat, reads of zeros

  int     write_beat = 0;
  longint b_due[$];
  bit [1:0] b_id[$];
  bit [1:0] aw_id[$];
  longint r_due[$];
  bit [3:0] r_id[$];
  int     r_beat = 0;

  always @(negedge clk_core) begin
    if (fs_awvalid)
      aw_id.push_back(fs_awid);
    if (fs_wvalid) begin
      write_beat++;
      if (fs_wlast != (write_beat == 4))
        fail($sformatf("frame store: wlast %b on beat %0d", fs_wlast, write_beat));
      if (write_beat == 4) begin
        write_beat = 0;
        b_due.push_back(cycle + WRITE_LATENCY);
        b_id.push_back(aw_id.size() > 0 ? aw_id.pop_front() : 2'd0);
      end
    end
    if (fs_arvalid) begin
      r_due.push_back(cycle + READ_LATENCY);
      r_id.push_back(fs_arid);
    end
    fs_bvalid <= 0;
    if (b_due.size() > 0 && b_due[0] <= cycle && fs_bready) begin
      fs_bvalid <= 1;
      fs_bid <= b_id.pop_front();
      void'(b_due.pop_front());
    end
    fs_rvalid <= 0;
    if (r_due.size() > 0 && r_due[0] <= cycle && fs_rready) begin
      fs_rvalid <= 1;
      fs_rid <= r_id[0];
      fs_rlast <= r_beat == 1;
      r_beat++;
      if (r_beat == 2) begin
        r_beat = 0;
        void'(r_due.pop_front());
        void'(r_id.pop_front());
      end
    end
  end

  // fields numbered since the last core reset, as the bench expects them

  int numbered = 0;

  task automatic expect_seq(string when);
    bit [31:0] value;
    read(STATUS, value);
    if (numbered > 0 && value[31:16] != 16'(numbered - 1))
      fail($sformatf("%s: STATUS %08h names field %0d, expected %0d (%0d fields numbered)", when, value,
                     value[31:16], numbered - 1, numbered));
    if (numbered == 0 && value != 0)
      fail($sformatf("%s: STATUS %08h with no field numbered", when, value));
  endtask

  task automatic bring_up();
    repeat (20) @(negedge clk_core);
    rst_ctrl_n <= 1;
    repeat (10) @(negedge clk_core);
    write(GEOMETRY, {6'd0, 10'(HEIGHT), 5'd0, 11'(WIDTH)});
    write(ZONE_SIZE, {6'd0, 10'(HEIGHT / 4), 5'd0, 11'(WIDTH)});
    @(negedge clk_core);
    rst_core_n <= 1;
    repeat (10) @(negedge clk_core);
  endtask

  // test=edge: a second CTRL write of ENABLE and APPLY at each clk_ctrl edge from four core clocks before the take of
  // a pending apply to four after it, with the take on a clk_ctrl edge and off one

  task automatic test_edge();
    longint next;
    int cases;
    cases = 0;
    next = cycle + 2000;
    starts.push_back(next);
    numbered++;
    for (int align = 0; align < 2; align++)
      for (int offset = -4; offset <= 4; offset++)
        for (int value = 2; value <= 3; value++) begin
          longint s0;
          longint s1;
          longint s2;
          longint take;
          longint w;
          bit [31:0] read_back;
          bit included;

          // fields F0, F1, F2 of the case, with the take of F1 on a clk_ctrl edge for align 0
          if ((offset - align) % 2 != 0)
            continue;
          s0 = next + FIELD_PERIOD;
          s1 = s0 + FIELD_PERIOD;
          if (s1 % 2 != align)
            s1++;
          s2 = s1 + FIELD_PERIOD;
          next = s2;
          take = s1 + 1;
          w = take + offset;
          starts.push_back(s0);
          starts.push_back(s1);
          starts.push_back(s2);
          cases++;

          // the apply pending at F1, then the timed write
          wait_negedge(s0 + 1000);
          write(CTRL, 32'h3);
          numbered++;
          write_at(w, CTRL, 32'(value));

          // APPLY that reads 0 after F1 means that F1's load took the write, which cannot be at or after the take
          wait_negedge(s1 + 1000);
          read(CTRL, read_back);
          included = !read_back[1];
          if (read_back[0] != value[0] || (w >= take && included))
            fail($sformatf("CTRL = %0d written %0d clocks from the take (on a clk_ctrl edge %0d): CTRL reads %08h after the boundary",
                           value, offset, take % 2, read_back));
          if (!included || value[0])
            numbered++;
          wait_negedge(s2 + 1000);
          expect_ctrl({1'b0, value[0]}, $sformatf("CTRL = %0d written %0d clocks from the take, next boundary", value,
                                                  offset));
          expect_seq($sformatf("CTRL = %0d written %0d clocks from the take", value, offset));
          if (value[0])
            numbered++;

          // enabled again from the next field
          write(CTRL, 32'h3);
        end
    next += FIELD_PERIOD;
    starts.push_back(next);
    numbered++;
    wait_negedge(next + LAST_PIXEL + 2200);
    expect_seq("last field");
    note($sformatf("%0d timed writes, %0d fields sent, %0d numbered", cases, fields_sent, numbered));
    if (cases != 18)
      fail($sformatf("bench: %0d timed writes, expected 18", cases));
  endtask

  // test=core_reset: CTRL.APPLY set before a core reset of 16 to 40 clocks reads 1 through the reset and is served
  // by the load after the release

  task automatic test_core_reset();
    for (int k = 0; k < 8; k++) begin
      int length;
      bit enable;
      longint start;
      longint reset_at;

      // a field, then the apply and the reset at a random point of the clock
      start = cycle + 500;
      starts.push_back(start);
      numbered++;
      wait_negedge(start + LAST_PIXEL + 2200);
      expect_seq($sformatf("reset %0d, before it", k));
      enable = k % 2;
      write(CTRL, {30'd0, 1'b1, enable});
      expect_ctrl({1'b1, enable}, $sformatf("reset %0d, before it", k));
      length = 16 + $urandom % 25;
      @(negedge clk_core);
      #(clock_period * ($urandom % 100) / 100.0);
      rst_core_n = 0;
      reset_at = cycle;
      numbered = 0;
      expect_ctrl({1'b1, enable}, $sformatf("reset %0d of %0d clocks, first read during it", k, length));
      while (cycle < reset_at + length - 8) begin
        repeat (4) @(negedge clk_core);
        expect_ctrl({1'b1, enable}, $sformatf("reset %0d of %0d clocks, read during it", k, length));
      end
      while (cycle < reset_at + length)
        @(negedge clk_core);
      rst_core_n <= 1;
      repeat (30) @(negedge clk_core);
      expect_ctrl({1'b0, enable}, $sformatf("reset %0d of %0d clocks, after the release", k, length));

      // the settings of the apply are in effect: a disabled channel numbers no field
      start = cycle + 500;
      starts.push_back(start);
      starts.push_back(start + FIELD_PERIOD);
      if (enable)
        numbered += 2;
      wait_negedge(start + FIELD_PERIOD + LAST_PIXEL + 2200);
      expect_seq($sformatf("reset %0d, two fields after it", k));
      if (!enable) begin
        write(CTRL, 32'h3);
        expect_ctrl(2'b11, $sformatf("reset %0d, enable again", k));
      end
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    note($sformatf("test %s, clock period %0.3f ns", test_name, clock_period));
    bring_up();
    case (test_name)
      "edge": test_edge();
      "core_reset": test_core_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finished = 1;
  end

  // end of the run and watchdog

  always @(negedge clk_core) begin
    if (cycle > LIMIT)
      fail($sformatf("watchdog: still running after %0d clocks", LIMIT));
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
