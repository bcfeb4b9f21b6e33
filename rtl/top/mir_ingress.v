// Initiator port registers, with skid buffers on AR, AW and W in and on R and B out
module mir_ingress (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // initiator port
  input  wire [3:0]   ini_awid,
  input  wire [39:0]  ini_awaddr,
  input  wire [7:0]   ini_awlen,
  input  wire [2:0]   ini_awsize,
  input  wire [1:0]   ini_awburst,
  input  wire [3:0]   ini_awcache,
  input  wire [2:0]   ini_awprot,
  input  wire         ini_awvalid,
  output wire         ini_awready,
  input  wire [63:0]  ini_wdata,
  input  wire [7:0]   ini_wstrb,
  input  wire         ini_wlast,
  input  wire         ini_wvalid,
  output wire         ini_wready,
  output wire [3:0]   ini_bid,
  output wire [1:0]   ini_bresp,
  output wire         ini_bvalid,
  input  wire         ini_bready,
  input  wire [3:0]   ini_arid,
  input  wire [39:0]  ini_araddr,
  input  wire [7:0]   ini_arlen,
  input  wire [2:0]   ini_arsize,
  input  wire [1:0]   ini_arburst,
  input  wire [3:0]   ini_arcache,
  input  wire [2:0]   ini_arprot,
  input  wire         ini_arvalid,
  output wire         ini_arready,
  output wire [3:0]   ini_rid,
  output wire [63:0]  ini_rdata,
  output wire [1:0]   ini_rresp,
  output wire         ini_rlast,
  output wire         ini_rvalid,
  input  wire         ini_rready,

  // requests towards the splitter
  output wire         ar_valid,
  input  wire         ar_ready,
  output wire [3:0]   ar_id,
  output wire [39:0]  ar_addr,
  output wire [7:0]   ar_len,
  output wire [2:0]   ar_size,
  output wire [1:0]   ar_burst,
  output wire [3:0]   ar_cache,
  output wire [2:0]   ar_prot,
  output wire         aw_valid,
  input  wire         aw_ready,
  output wire [3:0]   aw_id,
  output wire [39:0]  aw_addr,
  output wire [7:0]   aw_len,
  output wire [2:0]   aw_size,
  output wire [1:0]   aw_burst,
  output wire [3:0]   aw_cache,
  output wire [2:0]   aw_prot,

  // write data towards the spine
  output wire         w_valid,
  input  wire         w_ready,
  output wire [63:0]  w_data,
  output wire [7:0]   w_strb,
  output wire         w_last,

  // output buffers, filled by the return crossbar
  input  wire         r_valid,
  output wire         r_ready,
  input  wire [3:0]   r_id,
  input  wire [63:0]  r_data,
  input  wire [1:0]   r_resp,
  input  wire         r_last,
  input  wire         b_valid,
  output wire         b_ready,
  input  wire [3:0]   b_id,
  input  wire [1:0]   b_resp
);

  wire ar_in_ready;
  wire aw_in_ready;
  wire w_in_ready;
  wire r_out_valid;
  wire b_out_valid;

  // The skid buffers show ready while they are held in reset, so every ready and valid at the
  // port is masked with the synchronized reset.
  assign ini_arready = ar_in_ready & rst_n;
  assign ini_awready = aw_in_ready & rst_n;
  assign ini_wready = w_in_ready & rst_n;
  assign ini_rvalid = r_out_valid & rst_n;
  assign ini_bvalid = b_out_valid & rst_n;

  // read request
  mir_skid #(
    .WIDTH (64)
  ) u_ar (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_enable (scan_en),
    .in_valid  (ini_arvalid),
    .in_ready  (ar_in_ready),
    .in_data   ({ini_arid, ini_araddr, ini_arlen, ini_arsize, ini_arburst, ini_arcache, ini_arprot}),
    .out_valid (ar_valid),
    .out_ready (ar_ready),
    .out_data  ({ar_id, ar_addr, ar_len, ar_size, ar_burst, ar_cache, ar_prot})
  );

  // write request
  mir_skid #(
    .WIDTH (64)
  ) u_aw (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_enable (scan_en),
    .in_valid  (ini_awvalid),
    .in_ready  (aw_in_ready),
    .in_data   ({ini_awid, ini_awaddr, ini_awlen, ini_awsize, ini_awburst, ini_awcache, ini_awprot}),
    .out_valid (aw_valid),
    .out_ready (aw_ready),
    .out_data  ({aw_id, aw_addr, aw_len, aw_size, aw_burst, aw_cache, aw_prot})
  );

  // write data
  mir_skid #(
    .WIDTH (73)
  ) u_w (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_enable (scan_en),
    .in_valid  (ini_wvalid),
    .in_ready  (w_in_ready),
    .in_data   ({ini_wdata, ini_wstrb, ini_wlast}),
    .out_valid (w_valid),
    .out_ready (w_ready),
    .out_data  ({w_data, w_strb, w_last})
  );

  // read data
  mir_skid #(
    .WIDTH (71)
  ) u_r (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_enable (scan_en),
    .in_valid  (r_valid),
    .in_ready  (r_ready),
    .in_data   ({r_id, r_data, r_resp, r_last}),
    .out_valid (r_out_valid),
    .out_ready (ini_rready),
    .out_data  ({ini_rid, ini_rdata, ini_rresp, ini_rlast})
  );

  // write response
  mir_skid #(
    .WIDTH (6)
  ) u_b (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_enable (scan_en),
    .in_valid  (b_valid),
    .in_ready  (b_ready),
    .in_data   ({b_id, b_resp}),
    .out_valid (b_out_valid),
    .out_ready (ini_bready),
    .out_data  ({ini_bid, ini_bresp})
  );

endmodule
