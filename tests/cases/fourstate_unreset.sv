module ivtc (
  input clk_core, input clk_ctrl, input rst_core_n, input rst_ctrl_n,
  input [3:0] vin_valid, input [79:0] vin_data, input [3:0] vin_sol, input [3:0] vin_sof, input [3:0] vin_field,
  input [3:0] vout_frame_req, input [3:0] vout_line_req,
  output [3:0] vout_valid, output [79:0] vout_data, output [3:0] vout_film, output [3:0] vout_blank,
  output fs_awvalid, input fs_awready, output [1:0] fs_awid, output [31:0] fs_awaddr, output [7:0] fs_awlen,
  output [2:0] fs_awsize, output [1:0] fs_awburst, output fs_wvalid, input fs_wready, output [255:0] fs_wdata,
  output [31:0] fs_wstrb, output fs_wlast, input fs_bvalid, output fs_bready, input [1:0] fs_bid,
  input [1:0] fs_bresp, output fs_arvalid, input fs_arready, output [3:0] fs_arid, output [31:0] fs_araddr,
  output [7:0] fs_arlen, output [2:0] fs_arsize, output [1:0] fs_arburst, input fs_rvalid, output fs_rready,
  input [3:0] fs_rid, input [255:0] fs_rdata, input [1:0] fs_rresp, input fs_rlast,
  input csr_awvalid, output csr_awready, input [11:0] csr_awaddr, input csr_wvalid, output csr_wready,
  input [31:0] csr_wdata, input [3:0] csr_wstrb, output csr_bvalid, input csr_bready, output [1:0] csr_bresp,
  input csr_arvalid, output csr_arready, input [11:0] csr_araddr, output csr_rvalid, input csr_rready,
  output [31:0] csr_rdata, output [1:0] csr_rresp,
  input scan_en, input [15:0] scan_in, output [15:0] scan_out
);

  // the write response register has no reset, so csr_bvalid stays unknown
  logic response;
  always_ff @(posedge clk_ctrl) response <= response;

  assign csr_bvalid = response;
  assign {vout_valid, vout_data, vout_film, vout_blank} = '0;
  assign {fs_awvalid, fs_awid, fs_awaddr, fs_awlen, fs_awsize, fs_awburst} = '0;
  assign {fs_wvalid, fs_wdata, fs_wstrb, fs_wlast, fs_bready, fs_rready} = '0;
  assign {fs_arvalid, fs_arid, fs_araddr, fs_arlen, fs_arsize, fs_arburst} = '0;
  assign {csr_awready, csr_wready, csr_bresp, csr_arready, csr_rvalid, csr_rdata, csr_rresp} = '0;
  assign scan_out = '0;

endmodule
