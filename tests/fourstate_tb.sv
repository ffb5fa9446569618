`timescale 1ns / 1ps

module fourstate_tb;

  localparam real CORE_PERIOD = 7.936;
  localparam int WIDTH = 256;
  localparam int HEIGHT = 8;
  localparam int LINE_CLOCKS = 2 * WIDTH;
  localparam int FIELDS = 3;

  logic clk_core = 0;
  logic clk_ctrl = 0;
  logic rst_core_n = 0;
  logic rst_ctrl_n = 0;

  logic [3:0] vin_valid = 0;
  logic [79:0] vin_data = 0;
  logic [3:0] vin_sol = 0;
  logic [3:0] vin_sof = 0;
  logic [3:0] vin_field = 0;
  logic [3:0] vout_frame_req = 0;
  logic [3:0] vout_line_req = 0;
  wire [3:0] vout_valid;
  wire [79:0] vout_data;
  wire [3:0] vout_film;
  wire [3:0] vout_blank;

  wire fs_awvalid;
  logic fs_awready = 1;
  wire [1:0] fs_awid;
  wire [31:0] fs_awaddr;
  wire [7:0] fs_awlen;
  wire [2:0] fs_awsize;
  wire [1:0] fs_awburst;
  wire fs_wvalid;
  logic fs_wready = 1;
  wire [255:0] fs_wdata;
  wire [31:0] fs_wstrb;
  wire fs_wlast;
  logic fs_bvalid = 0;
  wire fs_bready;
  logic [1:0] fs_bid = 0;
  logic [1:0] fs_bresp = 0;
  wire fs_arvalid;
  logic fs_arready = 1;
  wire [3:0] fs_arid;
  wire [31:0] fs_araddr;
  wire [7:0] fs_arlen;
  wire [2:0] fs_arsize;
  wire [1:0] fs_arburst;
  logic fs_rvalid = 0;
  wire fs_rready;
  logic [3:0] fs_rid = 0;
  logic [255:0] fs_rdata = 0;
  logic [1:0] fs_rresp = 0;
  logic fs_rlast = 0;

  logic csr_awvalid = 0;
  wire csr_awready;
  logic [11:0] csr_awaddr = 0;
  logic csr_wvalid = 0;
  wire csr_wready;
  logic [31:0] csr_wdata = 0;
  logic [3:0] csr_wstrb = 0;
  wire csr_bvalid;
  logic csr_bready = 0;
  wire [1:0] csr_bresp;
  logic csr_arvalid = 0;
  wire csr_arready;
  logic [11:0] csr_araddr = 0;
  wire csr_rvalid;
  logic csr_rready = 0;
  wire [31:0] csr_rdata;
  wire [1:0] csr_rresp;

  logic scan_en = 0;
  logic [15:0] scan_in = 0;
  wire [15:0] scan_out;

  ivtc dut (.*);

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always @(posedge clk_core) clk_ctrl <= ~clk_ctrl;

  // control outputs after reset
  wire [21:0] watched = {vout_valid, vout_film, vout_blank, fs_awvalid, fs_wvalid, fs_arvalid, fs_bready,
                     fs_rready, csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid};
  logic checking = 0;
  int unknown_cycles = 0;
  always @(posedge clk_core) begin
    if (checking && $isunknown(watched)) begin
      if (unknown_cycles < 10)
        $error("control output unknown at %0t: vout_valid=%b vout_film=%b vout_blank=%b fs=%b%b%b%b%b csr=%b%b%b%b%b",
               $time, vout_valid, vout_film, vout_blank, fs_awvalid, fs_wvalid, fs_arvalid, fs_bready, fs_rready,
               csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid);
      unknown_cycles++;
    end
  end

  // frame-store responder: one write response a burst, two beats a read, in order
  int write_ids[$];
  int read_ids[$];
  int bursts = 0;
  always @(posedge clk_core) begin
    if (fs_awvalid && fs_awready) write_ids.push_back(fs_awid);
    if (fs_wvalid && fs_wready && fs_wlast) bursts++;
    if (fs_bvalid && fs_bready) begin
      fs_bvalid <= 0;
    end else if (!fs_bvalid && bursts > 0 && write_ids.size() > 0) begin
      fs_bvalid <= 1;
      fs_bid <= write_ids.pop_front();
      bursts--;
    end

    if (fs_arvalid && fs_arready) read_ids.push_back(fs_arid);
    if (fs_rvalid && fs_rready) begin
      fs_rlast <= !fs_rlast;
      fs_rvalid <= !fs_rlast;
      fs_rdata <= ~fs_rdata;
    end else if (!fs_rvalid && read_ids.size() > 0) begin
      fs_rvalid <= 1;
      fs_rlast <= 0;
      fs_rid <= read_ids.pop_front();
      fs_rdata <= {8{32'h1234_5678}};
    end
  end

  // control writes
  task automatic csr_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge clk_ctrl);
    csr_awvalid <= 1;
    csr_awaddr <= address;
    csr_wvalid <= 1;
    csr_wdata <= data;
    csr_wstrb <= 4'hf;
    csr_bready <= 1;
    fork
      begin
        do @(posedge clk_ctrl); while (!csr_awready);
        csr_awvalid <= 0;
      end
      begin
        do @(posedge clk_ctrl); while (!csr_wready);
        csr_wvalid <= 0;
      end
    join
    do @(posedge clk_ctrl); while (!csr_bvalid);
    csr_bready <= 0;
  endtask

  // one short field on every channel, with the output side requesting lines
  task automatic send_field(input int number);
    for (int line = 0; line < HEIGHT; line++) begin
      for (int clock = 0; clock < LINE_CLOCKS; clock++) begin
        @(posedge clk_core);
        vin_valid <= clock < WIDTH ? 4'hf : 4'h0;
        vin_sol <= clock == 0 ? 4'hf : 4'h0;
        vin_sof <= clock == 0 && line == 0 ? 4'hf : 4'h0;
        vin_field <= {4{number[0]}};
        vin_data <= {4{10'(64 + line * 8 + clock), 10'(512 + clock)}};
        vout_frame_req <= clock == 1 && line == 0 ? 4'hf : 4'h0;
        vout_line_req <= clock == 3 && line >= 4 ? 4'hf : 4'h0;
      end
    end
    repeat (3 * LINE_CLOCKS) @(posedge clk_core) begin
      vin_valid <= 0;
      vin_sol <= 0;
      vin_sof <= 0;
    end
  endtask

  initial begin
    repeat (20) @(posedge clk_core);
    rst_core_n <= 1;
    rst_ctrl_n <= 1;
    repeat (4) @(posedge clk_core);
    checking <= 1;

    for (int channel = 0; channel < 4; channel++) begin
      csr_write(12'h100 * (channel + 1) + 12'h04, {6'd0, 10'(HEIGHT), 5'd0, 11'(WIDTH)});
      csr_write(12'h100 * (channel + 1) + 12'h08, {6'd0, 10'(HEIGHT / 2), 5'd0, 11'(WIDTH / 2)});
      csr_write(12'h100 * (channel + 1) + 12'h00, 32'h3);
    end
    for (int field = 0; field < FIELDS; field++) send_field(field);

    if (unknown_cycles) $error("control outputs were unknown in %0d cycles after reset", unknown_cycles);
    else $display("fourstate: no control output unknown after reset over %0d fields", FIELDS);
    $finish;
  end

  initial begin
    #(CORE_PERIOD * 200000);
    $error("fourstate: time-out");
    $finish;
  end

endmodule
