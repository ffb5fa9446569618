module fs_manager (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [3:0]    wb_valid,
  input  logic [3:0]    wb_urgent,
  input  logic [127:0]  wb_addr,
  output logic [3:0]    wb_ready,
  output logic [3:0]    wd_pop,
  input  logic [1023:0] wd_data,
  input  logic [3:0]    wd_pad,
  output logic [3:0]    wr_resp,
  output logic [3:0]    wr_resp_ok,

  input  logic [11:0]   rq_valid,
  input  logic [383:0]  rq_addr,
  output logic [11:0]   rq_ready,
  output logic [3:0]    bc_valid,
  output logic [15:0]   bc_id,
  output logic [1023:0] bc_data,
  output logic [3:0]    bc_ok,
  output logic [3:0]    bc_last,

  output logic          fs_awvalid,
  input  logic          fs_awready,
  output logic [1:0]    fs_awid,
  output logic [31:0]   fs_awaddr,
  output logic [7:0]    fs_awlen,
  output logic [2:0]    fs_awsize,
  output logic [1:0]    fs_awburst,
  output logic          fs_wvalid,
  input  logic          fs_wready,
  output logic [255:0]  fs_wdata,
  output logic [31:0]   fs_wstrb,
  output logic          fs_wlast,
  input  logic          fs_bvalid,
  output logic          fs_bready,
  input  logic [1:0]    fs_bid,
  input  logic [1:0]    fs_bresp,
  output logic          fs_arvalid,
  input  logic          fs_arready,
  output logic [3:0]    fs_arid,
  output logic [31:0]   fs_araddr,
  output logic [7:0]    fs_arlen,
  output logic [2:0]    fs_arsize,
  output logic [1:0]    fs_arburst,
  input  logic          fs_rvalid,
  output logic          fs_rready,
  input  logic [3:0]    fs_rid,
  input  logic [255:0]  fs_rdata,
  input  logic [1:0]    fs_rresp,
  input  logic          fs_rlast
);

  localparam int W_DEPTH = 13;
  localparam int A_DEPTH = 4;

  assign fs_awlen = 8'd3;
  assign fs_awsize = 3'd5;
  assign fs_awburst = 2'd1;
  assign fs_arlen = 8'd1;
  assign fs_arsize = 3'd5;
  assign fs_arburst = 2'd1;

  // rotating priority pick, one-hot result
  function automatic logic [3:0] pick4(input logic [3:0] request, input logic [3:0] last);
    logic [3:0] above;
    logic [3:0] masked;
    logic [3:0] result;
    above = '0;
    for (int i = 0; i < 4; i++)
      if (last[i])
        above = ~((4'd2 << i) - 4'd1);
    masked = request & above;
    result = '0;
    for (int i = 3; i >= 0; i--)
      if (masked[i])
        result = 4'd1 << i;
    if (masked == '0)
      for (int i = 3; i >= 0; i--)
        if (request[i])
          result = 4'd1 << i;
    pick4 = result;
  endfunction

  function automatic logic [11:0] pick12(input logic [11:0] request, input logic [11:0] last);
    logic [11:0] above;
    logic [11:0] masked;
    logic [11:0] result;
    above = '0;
    for (int i = 0; i < 12; i++)
      if (last[i])
        above = ~((12'd2 << i) - 12'd1);
    masked = request & above;
    result = '0;
    for (int i = 11; i >= 0; i--)
      if (masked[i])
        result = 12'd1 << i;
    if (masked == '0)
      for (int i = 11; i >= 0; i--)
        if (request[i])
          result = 12'd1 << i;
    pick12 = result;
  endfunction

  function automatic logic [1:0] index4(input logic [3:0] onehot);
    logic [1:0] index;
    index = '0;
    for (int i = 0; i < 4; i++)
      if (onehot[i])
        index = 2'(i);
    index4 = index;
  endfunction

  function automatic logic [3:0] index12(input logic [11:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 12; i++)
      if (onehot[i])
        index = 4'(i);
    index12 = index;
  endfunction

  function automatic logic [3:0] next_place(input logic [3:0] place);
    next_place = (place == 4'(W_DEPTH - 1)) ? '0 : place + 4'd1;
  endfunction

  // write arbiter
  logic [3:0] write_last;
  logic [3:0] write_request;
  logic [3:0] write_urgent;
  logic [3:0] write_grant;
  logic [1:0] grant_index;
  logic       write_start;
  logic [1:0] burst_writer;
  logic [2:0] pops_left;
  logic [3:0] w_free;
  logic       pop_now;
  logic       beat_last;

  // address queue
  logic [33:0] aq_entry [A_DEPTH];
  logic [1:0]  aq_head;
  logic [1:0]  aq_tail;
  logic [2:0]  aq_count;
  logic        address_push;
  logic        aw_load;
  logic        aw_was_valid;
  logic        aw_taken;
  logic [2:0]  aw_open;

  assign write_request = wb_valid & ~wb_ready;
  assign write_urgent = write_request & wb_urgent;
  assign write_grant = pick4((write_urgent != '0) ? write_urgent : write_request, write_last);
  assign grant_index = index4(write_grant);
  assign write_start = (pops_left == '0) && (aq_count != 3'(A_DEPTH)) && (write_request != '0);

  // A burst is granted as soon as the previous one has issued its pops, and its address waits in the address
  // queue. Its beats are popped into the W queue without waiting for AW, so an AW stall still empties the
  // writers' slots.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_last <= 4'b1000;
      wb_ready <= '0;
      burst_writer <= '0;
    end else begin
      wb_ready <= '0;
      if (write_start) begin
        write_last <= write_grant;
        wb_ready <= write_grant;
        burst_writer <= grant_index;
      end
    end
  end

  // the grant is registered in wb_ready, and the writer still shows the granted address in that clock
  assign address_push = wb_ready != '0;

  always_ff @(posedge clk) begin
    if (address_push)
      aq_entry[aq_tail] <= {burst_writer, wb_addr[32*burst_writer +: 32]};
  end

  // AW port register
  // Each ready pin feeds only its own valid flop, and a port register loads only while its valid is low.
  // This keeps the pins off the wide hold enables, at the cost of one idle clock after every transfer.
  assign aw_load = !fs_awvalid && (aq_count != '0);

  // fs_awvalid falls only on a transfer, so its fall is the accept seen one clock late
  assign aw_taken = aw_was_valid && !fs_awvalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fs_awvalid <= 1'b0;
      fs_awid <= '0;
      fs_awaddr <= '0;
      aw_was_valid <= 1'b0;
      aq_head <= '0;
      aq_tail <= '0;
      aq_count <= '0;
    end else begin
      fs_awvalid <= aw_load || (fs_awvalid && !fs_awready);
      aw_was_valid <= fs_awvalid;
      if (aw_load) begin
        {fs_awid, fs_awaddr} <= aq_entry[aq_head];
        aq_head <= aq_head + 2'd1;
      end
      if (address_push)
        aq_tail <= aq_tail + 2'd1;
      aq_count <= aq_count + 3'(address_push) - 3'(aw_load);
    end
  end

  // pops, one a clock while the W queue has a free place
  assign pop_now = (pops_left != '0) && (w_free != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pops_left <= '0;
      wd_pop <= '0;
      beat_last <= 1'b0;
    end else begin
      wd_pop <= '0;
      if (write_start)
        pops_left <= 3'd4;
      if (pop_now) begin
        pops_left <= pops_left - 3'd1;
        wd_pop[burst_writer] <= 1'b1;
        beat_last <= pops_left == 3'd1;
      end
    end
  end

  // W queue
  logic [255:0] beat_data;
  logic         beat_pad;
  logic         beat_valid;
  logic [1:0]   pop_writer;
  logic         w_fill;

  logic [255:0] wq_data [W_DEPTH];
  logic         wq_pad [W_DEPTH];
  logic         wq_last [W_DEPTH];
  logic [3:0]   wq_head;
  logic [3:0]   wq_tail;
  logic [3:0]   wq_count;

  assign pop_writer = index4(wd_pop);
  assign beat_valid = wd_pop != '0;
  assign beat_data = wd_data[256*pop_writer +: 256];
  assign beat_pad = wd_pad[pop_writer];

  // a beat goes to the port only once the address of its burst has been accepted
  assign w_fill = !fs_wvalid && (wq_count != '0) && (aw_open != '0);

  for (genvar p = 0; p < W_DEPTH; p++) begin : g_place
    logic place_clock;

    clock_gate u_gate (
      .clk     (clk),
      .en      (beat_valid && wq_tail == 4'(p)),
      .test_en (1'b0),
      .gclk    (place_clock)
    );

    always_ff @(posedge place_clock) begin
      wq_data[p] <= beat_data;
      wq_pad[p] <= beat_pad;
      wq_last[p] <= beat_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wq_head <= '0;
      wq_tail <= '0;
      wq_count <= '0;
      w_free <= 4'(W_DEPTH);
      aw_open <= '0;
    end else begin
      if (beat_valid)
        wq_tail <= next_place(wq_tail);
      if (w_fill)
        wq_head <= next_place(wq_head);
      wq_count <= wq_count + 4'(beat_valid) - 4'(w_fill);
      w_free <= w_free - 4'(pop_now) + 4'(w_fill);
      aw_open <= aw_open + 3'(aw_taken) - 3'(w_fill && wq_last[wq_head]);
    end
  end

  // W port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fs_wvalid <= 1'b0;
      fs_wstrb <= '0;
      fs_wlast <= 1'b0;
    end else begin
      fs_wvalid <= w_fill || (fs_wvalid && !fs_wready);
      if (w_fill) begin
        fs_wstrb <= {32{!wq_pad[wq_head]}};
        fs_wlast <= wq_last[wq_head];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (w_fill)
      fs_wdata <= wq_data[wq_head];
  end

  // write responses
  logic       b_valid;
  logic [1:0] b_id;
  logic [1:0] b_resp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fs_bready <= 1'b0;
      b_valid <= 1'b0;
      b_id <= '0;
      b_resp <= '0;
      wr_resp <= '0;
      wr_resp_ok <= '0;
    end else begin
      fs_bready <= 1'b1;
      b_valid <= fs_bvalid && fs_bready;
      b_id <= fs_bid;
      b_resp <= fs_bresp;
      wr_resp <= '0;
      if (b_valid)
        wr_resp[b_id] <= 1'b1;
      wr_resp_ok <= {4{b_resp == 2'b00}};
    end
  end

  // read arbiter
  logic [11:0] read_last;
  logic [11:0] read_request;
  logic [11:0] read_grant;

  assign read_request = rq_valid & ~rq_ready;
  assign read_grant = pick12(read_request, read_last);

  // the grant is registered in rq_ready and the address is taken from it one clock later
  logic [31:0] read_address;

  always_comb begin
    read_address = '0;
    for (int i = 0; i < 12; i++)
      if (rq_ready[i])
        read_address = read_address | rq_addr[32*i +: 32];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_last <= 12'h800;
      rq_ready <= '0;
      fs_arvalid <= 1'b0;
      fs_arid <= '0;
      fs_araddr <= '0;
    end else begin
      rq_ready <= '0;
      if (!fs_arvalid && rq_ready == '0 && read_request != '0) begin
        read_last <= read_grant;
        rq_ready <= read_grant;
      end

      fs_arvalid <= (rq_ready != '0) || (fs_arvalid && !fs_arready);
      if (rq_ready != '0) begin
        fs_arid <= index12(rq_ready);
        fs_araddr <= read_address;
      end
    end
  end

  // read data: port register, then one regional copy for each channel
  logic         r_valid;
  logic [3:0]   r_id;
  logic [255:0] r_data;
  logic [1:0]   r_resp;
  logic         r_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fs_rready <= 1'b0;
      r_valid <= 1'b0;
      r_id <= '0;
      r_resp <= '0;
      r_last <= 1'b0;
    end else begin
      fs_rready <= 1'b1;
      r_valid <= fs_rvalid && fs_rready;
      r_id <= fs_rid;
      r_resp <= fs_rresp;
      r_last <= fs_rlast;
    end
  end

  always_ff @(posedge clk) begin
    r_data <= fs_rdata;
  end

  for (genvar c = 0; c < 4; c++) begin : g_region
    logic hit;

    assign hit = r_valid && (r_id == 4'(3 * c) || r_id == 4'(3 * c + 1) || r_id == 4'(3 * c + 2));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bc_valid[c] <= 1'b0;
        bc_id[4*c +: 4] <= '0;
        bc_ok[c] <= 1'b0;
        bc_last[c] <= 1'b0;
      end else begin
        bc_valid[c] <= hit;
        if (hit) begin
          bc_id[4*c +: 4] <= r_id;
          bc_ok[c] <= r_resp == 2'b00;
          bc_last[c] <= r_last;
        end
      end
    end

    // The region's data loads through a clock gate, with its test enable moved onto scan_en by scan stitching.
    logic data_clock;

    clock_gate u_data_gate (
      .clk     (clk),
      .en      (hit),
      .test_en (1'b0),
      .gclk    (data_clock)
    );

    always_ff @(posedge data_clock) begin
      bc_data[256*c +: 256] <= r_data;
    end
  end

endmodule
