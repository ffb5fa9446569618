`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 40.0;
  localparam int CHAINS = 16;

  logic clk = 0;
  logic rst_n = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = 0;
  wire [15:0] scan_out;

  ivtc dut (
    .clk_core(clk), .clk_ctrl(clk), .rst_core_n(rst_n), .rst_ctrl_n(rst_n),
    .vin_valid('0), .vin_data('0), .vin_sol('0), .vin_sof('0), .vin_field('0),
    .vout_frame_req('0), .vout_line_req('0),
    .fs_awready(1'b0), .fs_wready(1'b0), .fs_bvalid(1'b0), .fs_bid('0), .fs_bresp('0),
    .fs_arready(1'b0), .fs_rvalid(1'b0), .fs_rid('0), .fs_rdata('0), .fs_rresp('0), .fs_rlast(1'b0),
    .csr_awvalid(1'b0), .csr_awaddr('0), .csr_wvalid(1'b0), .csr_wdata('0), .csr_wstrb('0),
    .csr_bready(1'b0), .csr_arvalid(1'b0), .csr_araddr('0), .csr_rready(1'b0),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // a different pseudo-random stream on every chain
  function automatic logic stream(int chain, int cycle);
    int unsigned value = (cycle + 1) * 32'h9e3779b1 ^ (chain + 1) * 32'h85ebca6b;
    value ^= value >> 15;
    value *= 32'h2c1b3c6d;
    value ^= value >> 12;
    return value[7];
  endfunction

  int longest = 0;
  int errors[CHAINS];
  int cycle = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
      errors[chain] = 0;
    end
    repeat (4) @(posedge clk);
    rst_n = 1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    scan_en = 1;

    for (cycle = 0; cycle < longest + 64; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream(chain, cycle);
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= LENGTH[chain] && scan_out[chain] !== stream(chain, cycle + 1 - LENGTH[chain])) begin
          if (errors[chain] == 0)
            $display("scan_shift: chain %0d of %0d flops wrong at shift %0d", chain, LENGTH[chain], cycle);
          errors[chain]++;
        end
      end
      @(negedge clk);
    end

    begin
      int failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) if (errors[chain]) failed++;
      if (failed) begin
        $display("scan_shift: FAIL, %0d of %0d chains", failed, CHAINS);
        $error("scan_shift failed");
      end else begin
        $display("scan_shift: PASS, %0d chains up to %0d flops, %0d shifts", CHAINS, longest, longest + 64);
      end
    end
    $finish;
  end

endmodule
