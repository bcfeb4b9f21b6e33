// Vanern-MIR top level, connecting four AXI4 initiator ports to eight channel slices
module mir_top (
  input  wire         clk,
  input  wire         clk_cfg,
  input  wire         rst_n,
  input  wire         rst_cfg_n,

  // initiator port 0
  input  wire [3:0]   ini0_awid,
  input  wire [39:0]  ini0_awaddr,
  input  wire [7:0]   ini0_awlen,
  input  wire [2:0]   ini0_awsize,
  input  wire [1:0]   ini0_awburst,
  input  wire         ini0_awlock,
  input  wire [3:0]   ini0_awcache,
  input  wire [2:0]   ini0_awprot,
  input  wire         ini0_awvalid,
  output wire         ini0_awready,
  input  wire [63:0]  ini0_wdata,
  input  wire [7:0]   ini0_wstrb,
  input  wire         ini0_wlast,
  input  wire         ini0_wvalid,
  output wire         ini0_wready,
  output wire [3:0]   ini0_bid,
  output wire [1:0]   ini0_bresp,
  output wire         ini0_bvalid,
  input  wire         ini0_bready,
  input  wire [3:0]   ini0_arid,
  input  wire [39:0]  ini0_araddr,
  input  wire [7:0]   ini0_arlen,
  input  wire [2:0]   ini0_arsize,
  input  wire [1:0]   ini0_arburst,
  input  wire         ini0_arlock,
  input  wire [3:0]   ini0_arcache,
  input  wire [2:0]   ini0_arprot,
  input  wire         ini0_arvalid,
  output wire         ini0_arready,
  output wire [3:0]   ini0_rid,
  output wire [63:0]  ini0_rdata,
  output wire [1:0]   ini0_rresp,
  output wire         ini0_rlast,
  output wire         ini0_rvalid,
  input  wire         ini0_rready,

  // initiator port 1
  input  wire [3:0]   ini1_awid,
  input  wire [39:0]  ini1_awaddr,
  input  wire [7:0]   ini1_awlen,
  input  wire [2:0]   ini1_awsize,
  input  wire [1:0]   ini1_awburst,
  input  wire         ini1_awlock,
  input  wire [3:0]   ini1_awcache,
  input  wire [2:0]   ini1_awprot,
  input  wire         ini1_awvalid,
  output wire         ini1_awready,
  input  wire [63:0]  ini1_wdata,
  input  wire [7:0]   ini1_wstrb,
  input  wire         ini1_wlast,
  input  wire         ini1_wvalid,
  output wire         ini1_wready,
  output wire [3:0]   ini1_bid,
  output wire [1:0]   ini1_bresp,
  output wire         ini1_bvalid,
  input  wire         ini1_bready,
  input  wire [3:0]   ini1_arid,
  input  wire [39:0]  ini1_araddr,
  input  wire [7:0]   ini1_arlen,
  input  wire [2:0]   ini1_arsize,
  input  wire [1:0]   ini1_arburst,
  input  wire         ini1_arlock,
  input  wire [3:0]   ini1_arcache,
  input  wire [2:0]   ini1_arprot,
  input  wire         ini1_arvalid,
  output wire         ini1_arready,
  output wire [3:0]   ini1_rid,
  output wire [63:0]  ini1_rdata,
  output wire [1:0]   ini1_rresp,
  output wire         ini1_rlast,
  output wire         ini1_rvalid,
  input  wire         ini1_rready,

  // initiator port 2
  input  wire [3:0]   ini2_awid,
  input  wire [39:0]  ini2_awaddr,
  input  wire [7:0]   ini2_awlen,
  input  wire [2:0]   ini2_awsize,
  input  wire [1:0]   ini2_awburst,
  input  wire         ini2_awlock,
  input  wire [3:0]   ini2_awcache,
  input  wire [2:0]   ini2_awprot,
  input  wire         ini2_awvalid,
  output wire         ini2_awready,
  input  wire [63:0]  ini2_wdata,
  input  wire [7:0]   ini2_wstrb,
  input  wire         ini2_wlast,
  input  wire         ini2_wvalid,
  output wire         ini2_wready,
  output wire [3:0]   ini2_bid,
  output wire [1:0]   ini2_bresp,
  output wire         ini2_bvalid,
  input  wire         ini2_bready,
  input  wire [3:0]   ini2_arid,
  input  wire [39:0]  ini2_araddr,
  input  wire [7:0]   ini2_arlen,
  input  wire [2:0]   ini2_arsize,
  input  wire [1:0]   ini2_arburst,
  input  wire         ini2_arlock,
  input  wire [3:0]   ini2_arcache,
  input  wire [2:0]   ini2_arprot,
  input  wire         ini2_arvalid,
  output wire         ini2_arready,
  output wire [3:0]   ini2_rid,
  output wire [63:0]  ini2_rdata,
  output wire [1:0]   ini2_rresp,
  output wire         ini2_rlast,
  output wire         ini2_rvalid,
  input  wire         ini2_rready,

  // initiator port 3
  input  wire [3:0]   ini3_awid,
  input  wire [39:0]  ini3_awaddr,
  input  wire [7:0]   ini3_awlen,
  input  wire [2:0]   ini3_awsize,
  input  wire [1:0]   ini3_awburst,
  input  wire         ini3_awlock,
  input  wire [3:0]   ini3_awcache,
  input  wire [2:0]   ini3_awprot,
  input  wire         ini3_awvalid,
  output wire         ini3_awready,
  input  wire [63:0]  ini3_wdata,
  input  wire [7:0]   ini3_wstrb,
  input  wire         ini3_wlast,
  input  wire         ini3_wvalid,
  output wire         ini3_wready,
  output wire [3:0]   ini3_bid,
  output wire [1:0]   ini3_bresp,
  output wire         ini3_bvalid,
  input  wire         ini3_bready,
  input  wire [3:0]   ini3_arid,
  input  wire [39:0]  ini3_araddr,
  input  wire [7:0]   ini3_arlen,
  input  wire [2:0]   ini3_arsize,
  input  wire [1:0]   ini3_arburst,
  input  wire         ini3_arlock,
  input  wire [3:0]   ini3_arcache,
  input  wire [2:0]   ini3_arprot,
  input  wire         ini3_arvalid,
  output wire         ini3_arready,
  output wire [3:0]   ini3_rid,
  output wire [63:0]  ini3_rdata,
  output wire [1:0]   ini3_rresp,
  output wire         ini3_rlast,
  output wire         ini3_rvalid,
  input  wire         ini3_rready,

  // target port 0
  output wire [6:0]   tgt0_awid,
  output wire [39:0]  tgt0_awaddr,
  output wire [7:0]   tgt0_awlen,
  output wire [2:0]   tgt0_awsize,
  output wire [1:0]   tgt0_awburst,
  output wire         tgt0_awlock,
  output wire [3:0]   tgt0_awcache,
  output wire [2:0]   tgt0_awprot,
  output wire         tgt0_awvalid,
  input  wire         tgt0_awready,
  output wire [63:0]  tgt0_wdata,
  output wire [7:0]   tgt0_wstrb,
  output wire         tgt0_wlast,
  output wire         tgt0_wvalid,
  input  wire         tgt0_wready,
  input  wire [6:0]   tgt0_bid,
  input  wire [1:0]   tgt0_bresp,
  input  wire         tgt0_bvalid,
  output wire         tgt0_bready,
  output wire [6:0]   tgt0_arid,
  output wire [39:0]  tgt0_araddr,
  output wire [7:0]   tgt0_arlen,
  output wire [2:0]   tgt0_arsize,
  output wire [1:0]   tgt0_arburst,
  output wire         tgt0_arlock,
  output wire [3:0]   tgt0_arcache,
  output wire [2:0]   tgt0_arprot,
  output wire         tgt0_arvalid,
  input  wire         tgt0_arready,
  input  wire [6:0]   tgt0_rid,
  input  wire [63:0]  tgt0_rdata,
  input  wire [1:0]   tgt0_rresp,
  input  wire         tgt0_rlast,
  input  wire         tgt0_rvalid,
  output wire         tgt0_rready,

  // target port 1
  output wire [6:0]   tgt1_awid,
  output wire [39:0]  tgt1_awaddr,
  output wire [7:0]   tgt1_awlen,
  output wire [2:0]   tgt1_awsize,
  output wire [1:0]   tgt1_awburst,
  output wire         tgt1_awlock,
  output wire [3:0]   tgt1_awcache,
  output wire [2:0]   tgt1_awprot,
  output wire         tgt1_awvalid,
  input  wire         tgt1_awready,
  output wire [63:0]  tgt1_wdata,
  output wire [7:0]   tgt1_wstrb,
  output wire         tgt1_wlast,
  output wire         tgt1_wvalid,
  input  wire         tgt1_wready,
  input  wire [6:0]   tgt1_bid,
  input  wire [1:0]   tgt1_bresp,
  input  wire         tgt1_bvalid,
  output wire         tgt1_bready,
  output wire [6:0]   tgt1_arid,
  output wire [39:0]  tgt1_araddr,
  output wire [7:0]   tgt1_arlen,
  output wire [2:0]   tgt1_arsize,
  output wire [1:0]   tgt1_arburst,
  output wire         tgt1_arlock,
  output wire [3:0]   tgt1_arcache,
  output wire [2:0]   tgt1_arprot,
  output wire         tgt1_arvalid,
  input  wire         tgt1_arready,
  input  wire [6:0]   tgt1_rid,
  input  wire [63:0]  tgt1_rdata,
  input  wire [1:0]   tgt1_rresp,
  input  wire         tgt1_rlast,
  input  wire         tgt1_rvalid,
  output wire         tgt1_rready,

  // target port 2
  output wire [6:0]   tgt2_awid,
  output wire [39:0]  tgt2_awaddr,
  output wire [7:0]   tgt2_awlen,
  output wire [2:0]   tgt2_awsize,
  output wire [1:0]   tgt2_awburst,
  output wire         tgt2_awlock,
  output wire [3:0]   tgt2_awcache,
  output wire [2:0]   tgt2_awprot,
  output wire         tgt2_awvalid,
  input  wire         tgt2_awready,
  output wire [63:0]  tgt2_wdata,
  output wire [7:0]   tgt2_wstrb,
  output wire         tgt2_wlast,
  output wire         tgt2_wvalid,
  input  wire         tgt2_wready,
  input  wire [6:0]   tgt2_bid,
  input  wire [1:0]   tgt2_bresp,
  input  wire         tgt2_bvalid,
  output wire         tgt2_bready,
  output wire [6:0]   tgt2_arid,
  output wire [39:0]  tgt2_araddr,
  output wire [7:0]   tgt2_arlen,
  output wire [2:0]   tgt2_arsize,
  output wire [1:0]   tgt2_arburst,
  output wire         tgt2_arlock,
  output wire [3:0]   tgt2_arcache,
  output wire [2:0]   tgt2_arprot,
  output wire         tgt2_arvalid,
  input  wire         tgt2_arready,
  input  wire [6:0]   tgt2_rid,
  input  wire [63:0]  tgt2_rdata,
  input  wire [1:0]   tgt2_rresp,
  input  wire         tgt2_rlast,
  input  wire         tgt2_rvalid,
  output wire         tgt2_rready,

  // target port 3
  output wire [6:0]   tgt3_awid,
  output wire [39:0]  tgt3_awaddr,
  output wire [7:0]   tgt3_awlen,
  output wire [2:0]   tgt3_awsize,
  output wire [1:0]   tgt3_awburst,
  output wire         tgt3_awlock,
  output wire [3:0]   tgt3_awcache,
  output wire [2:0]   tgt3_awprot,
  output wire         tgt3_awvalid,
  input  wire         tgt3_awready,
  output wire [63:0]  tgt3_wdata,
  output wire [7:0]   tgt3_wstrb,
  output wire         tgt3_wlast,
  output wire         tgt3_wvalid,
  input  wire         tgt3_wready,
  input  wire [6:0]   tgt3_bid,
  input  wire [1:0]   tgt3_bresp,
  input  wire         tgt3_bvalid,
  output wire         tgt3_bready,
  output wire [6:0]   tgt3_arid,
  output wire [39:0]  tgt3_araddr,
  output wire [7:0]   tgt3_arlen,
  output wire [2:0]   tgt3_arsize,
  output wire [1:0]   tgt3_arburst,
  output wire         tgt3_arlock,
  output wire [3:0]   tgt3_arcache,
  output wire [2:0]   tgt3_arprot,
  output wire         tgt3_arvalid,
  input  wire         tgt3_arready,
  input  wire [6:0]   tgt3_rid,
  input  wire [63:0]  tgt3_rdata,
  input  wire [1:0]   tgt3_rresp,
  input  wire         tgt3_rlast,
  input  wire         tgt3_rvalid,
  output wire         tgt3_rready,

  // target port 4
  output wire [6:0]   tgt4_awid,
  output wire [39:0]  tgt4_awaddr,
  output wire [7:0]   tgt4_awlen,
  output wire [2:0]   tgt4_awsize,
  output wire [1:0]   tgt4_awburst,
  output wire         tgt4_awlock,
  output wire [3:0]   tgt4_awcache,
  output wire [2:0]   tgt4_awprot,
  output wire         tgt4_awvalid,
  input  wire         tgt4_awready,
  output wire [63:0]  tgt4_wdata,
  output wire [7:0]   tgt4_wstrb,
  output wire         tgt4_wlast,
  output wire         tgt4_wvalid,
  input  wire         tgt4_wready,
  input  wire [6:0]   tgt4_bid,
  input  wire [1:0]   tgt4_bresp,
  input  wire         tgt4_bvalid,
  output wire         tgt4_bready,
  output wire [6:0]   tgt4_arid,
  output wire [39:0]  tgt4_araddr,
  output wire [7:0]   tgt4_arlen,
  output wire [2:0]   tgt4_arsize,
  output wire [1:0]   tgt4_arburst,
  output wire         tgt4_arlock,
  output wire [3:0]   tgt4_arcache,
  output wire [2:0]   tgt4_arprot,
  output wire         tgt4_arvalid,
  input  wire         tgt4_arready,
  input  wire [6:0]   tgt4_rid,
  input  wire [63:0]  tgt4_rdata,
  input  wire [1:0]   tgt4_rresp,
  input  wire         tgt4_rlast,
  input  wire         tgt4_rvalid,
  output wire         tgt4_rready,

  // target port 5
  output wire [6:0]   tgt5_awid,
  output wire [39:0]  tgt5_awaddr,
  output wire [7:0]   tgt5_awlen,
  output wire [2:0]   tgt5_awsize,
  output wire [1:0]   tgt5_awburst,
  output wire         tgt5_awlock,
  output wire [3:0]   tgt5_awcache,
  output wire [2:0]   tgt5_awprot,
  output wire         tgt5_awvalid,
  input  wire         tgt5_awready,
  output wire [63:0]  tgt5_wdata,
  output wire [7:0]   tgt5_wstrb,
  output wire         tgt5_wlast,
  output wire         tgt5_wvalid,
  input  wire         tgt5_wready,
  input  wire [6:0]   tgt5_bid,
  input  wire [1:0]   tgt5_bresp,
  input  wire         tgt5_bvalid,
  output wire         tgt5_bready,
  output wire [6:0]   tgt5_arid,
  output wire [39:0]  tgt5_araddr,
  output wire [7:0]   tgt5_arlen,
  output wire [2:0]   tgt5_arsize,
  output wire [1:0]   tgt5_arburst,
  output wire         tgt5_arlock,
  output wire [3:0]   tgt5_arcache,
  output wire [2:0]   tgt5_arprot,
  output wire         tgt5_arvalid,
  input  wire         tgt5_arready,
  input  wire [6:0]   tgt5_rid,
  input  wire [63:0]  tgt5_rdata,
  input  wire [1:0]   tgt5_rresp,
  input  wire         tgt5_rlast,
  input  wire         tgt5_rvalid,
  output wire         tgt5_rready,

  // target port 6
  output wire [6:0]   tgt6_awid,
  output wire [39:0]  tgt6_awaddr,
  output wire [7:0]   tgt6_awlen,
  output wire [2:0]   tgt6_awsize,
  output wire [1:0]   tgt6_awburst,
  output wire         tgt6_awlock,
  output wire [3:0]   tgt6_awcache,
  output wire [2:0]   tgt6_awprot,
  output wire         tgt6_awvalid,
  input  wire         tgt6_awready,
  output wire [63:0]  tgt6_wdata,
  output wire [7:0]   tgt6_wstrb,
  output wire         tgt6_wlast,
  output wire         tgt6_wvalid,
  input  wire         tgt6_wready,
  input  wire [6:0]   tgt6_bid,
  input  wire [1:0]   tgt6_bresp,
  input  wire         tgt6_bvalid,
  output wire         tgt6_bready,
  output wire [6:0]   tgt6_arid,
  output wire [39:0]  tgt6_araddr,
  output wire [7:0]   tgt6_arlen,
  output wire [2:0]   tgt6_arsize,
  output wire [1:0]   tgt6_arburst,
  output wire         tgt6_arlock,
  output wire [3:0]   tgt6_arcache,
  output wire [2:0]   tgt6_arprot,
  output wire         tgt6_arvalid,
  input  wire         tgt6_arready,
  input  wire [6:0]   tgt6_rid,
  input  wire [63:0]  tgt6_rdata,
  input  wire [1:0]   tgt6_rresp,
  input  wire         tgt6_rlast,
  input  wire         tgt6_rvalid,
  output wire         tgt6_rready,

  // target port 7
  output wire [6:0]   tgt7_awid,
  output wire [39:0]  tgt7_awaddr,
  output wire [7:0]   tgt7_awlen,
  output wire [2:0]   tgt7_awsize,
  output wire [1:0]   tgt7_awburst,
  output wire         tgt7_awlock,
  output wire [3:0]   tgt7_awcache,
  output wire [2:0]   tgt7_awprot,
  output wire         tgt7_awvalid,
  input  wire         tgt7_awready,
  output wire [63:0]  tgt7_wdata,
  output wire [7:0]   tgt7_wstrb,
  output wire         tgt7_wlast,
  output wire         tgt7_wvalid,
  input  wire         tgt7_wready,
  input  wire [6:0]   tgt7_bid,
  input  wire [1:0]   tgt7_bresp,
  input  wire         tgt7_bvalid,
  output wire         tgt7_bready,
  output wire [6:0]   tgt7_arid,
  output wire [39:0]  tgt7_araddr,
  output wire [7:0]   tgt7_arlen,
  output wire [2:0]   tgt7_arsize,
  output wire [1:0]   tgt7_arburst,
  output wire         tgt7_arlock,
  output wire [3:0]   tgt7_arcache,
  output wire [2:0]   tgt7_arprot,
  output wire         tgt7_arvalid,
  input  wire         tgt7_arready,
  input  wire [6:0]   tgt7_rid,
  input  wire [63:0]  tgt7_rdata,
  input  wire [1:0]   tgt7_rresp,
  input  wire         tgt7_rlast,
  input  wire         tgt7_rvalid,
  output wire         tgt7_rready,
  // AXI4-Lite port
  input  wire [11:0]  cfg_awaddr,
  input  wire         cfg_awvalid,
  output wire         cfg_awready,
  input  wire [31:0]  cfg_wdata,
  input  wire [3:0]   cfg_wstrb,
  input  wire         cfg_wvalid,
  output wire         cfg_wready,
  output wire [1:0]   cfg_bresp,
  output wire         cfg_bvalid,
  input  wire         cfg_bready,
  input  wire [11:0]  cfg_araddr,
  input  wire         cfg_arvalid,
  output wire         cfg_arready,
  output wire [31:0]  cfg_rdata,
  output wire [1:0]   cfg_rresp,
  output wire         cfg_rvalid,
  input  wire         cfg_rready,

  // faults
  output wire         flt_irq,
  output wire [7:0]   flt_quarantine,
  output wire         flt_lockstep,
  output wire         flt_uncorrectable,

  // scan and test
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [19:0]  scan_in,
  output wire [19:0]  scan_out
);

  // resets
  wire         rst_core_n;
  wire         rst_cfg_sync_n;
  wire         rst_core_cfg_n;

  mir_reset_sync u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  mir_reset_sync u_rst_cfg (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_out_n (rst_cfg_sync_n)
  );

  // Core reset seen by the AXI4-Lite slave and the configuration registers. Its assertion is
  // sampled too, so both sides of every cfg_ handshake and of the core handshake see it at the same
  // clk_cfg edge. The AXI4-Lite reset never reaches the core domain.
  mir_sampled_reset u_rst_core_cfg (
    .clk       (clk_cfg),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_cfg_n)
  );

  // One register per slice, so each slice's reset tree starts at its own west edge. The keep
  // stops synthesis from merging the eight equal registers into one.
  wire [7:0]   rst_slice_n;

  genvar r;
  generate
    for (r = 0; r < 8; r = r + 1) begin : g_slice_reset
      reg stage;

      (* keep *)
      always @(posedge clk) begin
        stage <= rst_core_n;
      end

      assign rst_slice_n[r] = stage;
    end
  endgenerate

  // The top's own scan chains are stitched in the flow.
  assign scan_out[19:16] = 4'b0000;

  // ingress
  wire [3:0]    ar_valid;
  wire [3:0]    ar_ready;
  wire [15:0]   ar_id;
  wire [159:0]  ar_addr;
  wire [31:0]   ar_len;
  wire [11:0]   ar_size;
  wire [7:0]    ar_burst;
  wire [15:0]   ar_cache;
  wire [11:0]   ar_prot;
  wire [3:0]    aw_valid;
  wire [3:0]    aw_ready;
  wire [15:0]   aw_id;
  wire [159:0]  aw_addr;
  wire [31:0]   aw_len;
  wire [11:0]   aw_size;
  wire [7:0]    aw_burst;
  wire [15:0]   aw_cache;
  wire [11:0]   aw_prot;
  wire [3:0]    w_valid;
  wire [3:0]    w_ready;
  wire [3:0]    w_last;
  wire [255:0]  sp_w_data;
  wire [31:0]   sp_w_strb;
  wire [3:0]    sp_w_last;
  wire [3:0]    out_r_valid;
  wire [3:0]    out_r_ready;
  wire [15:0]   out_r_id;
  wire [255:0]  out_r_data;
  wire [7:0]    out_r_resp;
  wire [3:0]    out_r_last;
  wire [3:0]    out_b_valid;
  wire [3:0]    out_b_ready;
  wire [15:0]   out_b_id;
  wire [7:0]    out_b_resp;

  mir_ingress u_ingress0 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .ini_awid    (ini0_awid),
    .ini_awaddr  (ini0_awaddr),
    .ini_awlen   (ini0_awlen),
    .ini_awsize  (ini0_awsize),
    .ini_awburst (ini0_awburst),
    .ini_awcache (ini0_awcache),
    .ini_awprot  (ini0_awprot),
    .ini_awvalid (ini0_awvalid),
    .ini_awready (ini0_awready),
    .ini_wdata   (ini0_wdata),
    .ini_wstrb   (ini0_wstrb),
    .ini_wlast   (ini0_wlast),
    .ini_wvalid  (ini0_wvalid),
    .ini_wready  (ini0_wready),
    .ini_bid     (ini0_bid),
    .ini_bresp   (ini0_bresp),
    .ini_bvalid  (ini0_bvalid),
    .ini_bready  (ini0_bready),
    .ini_arid    (ini0_arid),
    .ini_araddr  (ini0_araddr),
    .ini_arlen   (ini0_arlen),
    .ini_arsize  (ini0_arsize),
    .ini_arburst (ini0_arburst),
    .ini_arcache (ini0_arcache),
    .ini_arprot  (ini0_arprot),
    .ini_arvalid (ini0_arvalid),
    .ini_arready (ini0_arready),
    .ini_rid     (ini0_rid),
    .ini_rdata   (ini0_rdata),
    .ini_rresp   (ini0_rresp),
    .ini_rlast   (ini0_rlast),
    .ini_rvalid  (ini0_rvalid),
    .ini_rready  (ini0_rready),
    .ar_valid    (ar_valid[0]),
    .ar_ready    (ar_ready[0]),
    .ar_id      (ar_id[0 +: 4]),
    .ar_addr    (ar_addr[0 +: 40]),
    .ar_len     (ar_len[0 +: 8]),
    .ar_size    (ar_size[0 +: 3]),
    .ar_burst   (ar_burst[0 +: 2]),
    .ar_cache   (ar_cache[0 +: 4]),
    .ar_prot    (ar_prot[0 +: 3]),
    .aw_valid    (aw_valid[0]),
    .aw_ready    (aw_ready[0]),
    .aw_id      (aw_id[0 +: 4]),
    .aw_addr    (aw_addr[0 +: 40]),
    .aw_len     (aw_len[0 +: 8]),
    .aw_size    (aw_size[0 +: 3]),
    .aw_burst   (aw_burst[0 +: 2]),
    .aw_cache   (aw_cache[0 +: 4]),
    .aw_prot    (aw_prot[0 +: 3]),
    .w_valid     (w_valid[0]),
    .w_ready     (w_ready[0]),
    .w_data      (sp_w_data[0 +: 64]),
    .w_strb      (sp_w_strb[0 +: 8]),
    .w_last      (w_last[0]),
    .r_valid     (out_r_valid[0]),
    .r_ready     (out_r_ready[0]),
    .r_id        (out_r_id[0 +: 4]),
    .r_data      (out_r_data[0 +: 64]),
    .r_resp      (out_r_resp[0 +: 2]),
    .r_last      (out_r_last[0]),
    .b_valid     (out_b_valid[0]),
    .b_ready     (out_b_ready[0]),
    .b_id        (out_b_id[0 +: 4]),
    .b_resp      (out_b_resp[0 +: 2])
  );

  mir_ingress u_ingress1 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .ini_awid    (ini1_awid),
    .ini_awaddr  (ini1_awaddr),
    .ini_awlen   (ini1_awlen),
    .ini_awsize  (ini1_awsize),
    .ini_awburst (ini1_awburst),
    .ini_awcache (ini1_awcache),
    .ini_awprot  (ini1_awprot),
    .ini_awvalid (ini1_awvalid),
    .ini_awready (ini1_awready),
    .ini_wdata   (ini1_wdata),
    .ini_wstrb   (ini1_wstrb),
    .ini_wlast   (ini1_wlast),
    .ini_wvalid  (ini1_wvalid),
    .ini_wready  (ini1_wready),
    .ini_bid     (ini1_bid),
    .ini_bresp   (ini1_bresp),
    .ini_bvalid  (ini1_bvalid),
    .ini_bready  (ini1_bready),
    .ini_arid    (ini1_arid),
    .ini_araddr  (ini1_araddr),
    .ini_arlen   (ini1_arlen),
    .ini_arsize  (ini1_arsize),
    .ini_arburst (ini1_arburst),
    .ini_arcache (ini1_arcache),
    .ini_arprot  (ini1_arprot),
    .ini_arvalid (ini1_arvalid),
    .ini_arready (ini1_arready),
    .ini_rid     (ini1_rid),
    .ini_rdata   (ini1_rdata),
    .ini_rresp   (ini1_rresp),
    .ini_rlast   (ini1_rlast),
    .ini_rvalid  (ini1_rvalid),
    .ini_rready  (ini1_rready),
    .ar_valid    (ar_valid[1]),
    .ar_ready    (ar_ready[1]),
    .ar_id      (ar_id[4 +: 4]),
    .ar_addr    (ar_addr[40 +: 40]),
    .ar_len     (ar_len[8 +: 8]),
    .ar_size    (ar_size[3 +: 3]),
    .ar_burst   (ar_burst[2 +: 2]),
    .ar_cache   (ar_cache[4 +: 4]),
    .ar_prot    (ar_prot[3 +: 3]),
    .aw_valid    (aw_valid[1]),
    .aw_ready    (aw_ready[1]),
    .aw_id      (aw_id[4 +: 4]),
    .aw_addr    (aw_addr[40 +: 40]),
    .aw_len     (aw_len[8 +: 8]),
    .aw_size    (aw_size[3 +: 3]),
    .aw_burst   (aw_burst[2 +: 2]),
    .aw_cache   (aw_cache[4 +: 4]),
    .aw_prot    (aw_prot[3 +: 3]),
    .w_valid     (w_valid[1]),
    .w_ready     (w_ready[1]),
    .w_data      (sp_w_data[64 +: 64]),
    .w_strb      (sp_w_strb[8 +: 8]),
    .w_last      (w_last[1]),
    .r_valid     (out_r_valid[1]),
    .r_ready     (out_r_ready[1]),
    .r_id        (out_r_id[4 +: 4]),
    .r_data      (out_r_data[64 +: 64]),
    .r_resp      (out_r_resp[2 +: 2]),
    .r_last      (out_r_last[1]),
    .b_valid     (out_b_valid[1]),
    .b_ready     (out_b_ready[1]),
    .b_id        (out_b_id[4 +: 4]),
    .b_resp      (out_b_resp[2 +: 2])
  );

  mir_ingress u_ingress2 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .ini_awid    (ini2_awid),
    .ini_awaddr  (ini2_awaddr),
    .ini_awlen   (ini2_awlen),
    .ini_awsize  (ini2_awsize),
    .ini_awburst (ini2_awburst),
    .ini_awcache (ini2_awcache),
    .ini_awprot  (ini2_awprot),
    .ini_awvalid (ini2_awvalid),
    .ini_awready (ini2_awready),
    .ini_wdata   (ini2_wdata),
    .ini_wstrb   (ini2_wstrb),
    .ini_wlast   (ini2_wlast),
    .ini_wvalid  (ini2_wvalid),
    .ini_wready  (ini2_wready),
    .ini_bid     (ini2_bid),
    .ini_bresp   (ini2_bresp),
    .ini_bvalid  (ini2_bvalid),
    .ini_bready  (ini2_bready),
    .ini_arid    (ini2_arid),
    .ini_araddr  (ini2_araddr),
    .ini_arlen   (ini2_arlen),
    .ini_arsize  (ini2_arsize),
    .ini_arburst (ini2_arburst),
    .ini_arcache (ini2_arcache),
    .ini_arprot  (ini2_arprot),
    .ini_arvalid (ini2_arvalid),
    .ini_arready (ini2_arready),
    .ini_rid     (ini2_rid),
    .ini_rdata   (ini2_rdata),
    .ini_rresp   (ini2_rresp),
    .ini_rlast   (ini2_rlast),
    .ini_rvalid  (ini2_rvalid),
    .ini_rready  (ini2_rready),
    .ar_valid    (ar_valid[2]),
    .ar_ready    (ar_ready[2]),
    .ar_id      (ar_id[8 +: 4]),
    .ar_addr    (ar_addr[80 +: 40]),
    .ar_len     (ar_len[16 +: 8]),
    .ar_size    (ar_size[6 +: 3]),
    .ar_burst   (ar_burst[4 +: 2]),
    .ar_cache   (ar_cache[8 +: 4]),
    .ar_prot    (ar_prot[6 +: 3]),
    .aw_valid    (aw_valid[2]),
    .aw_ready    (aw_ready[2]),
    .aw_id      (aw_id[8 +: 4]),
    .aw_addr    (aw_addr[80 +: 40]),
    .aw_len     (aw_len[16 +: 8]),
    .aw_size    (aw_size[6 +: 3]),
    .aw_burst   (aw_burst[4 +: 2]),
    .aw_cache   (aw_cache[8 +: 4]),
    .aw_prot    (aw_prot[6 +: 3]),
    .w_valid     (w_valid[2]),
    .w_ready     (w_ready[2]),
    .w_data      (sp_w_data[128 +: 64]),
    .w_strb      (sp_w_strb[16 +: 8]),
    .w_last      (w_last[2]),
    .r_valid     (out_r_valid[2]),
    .r_ready     (out_r_ready[2]),
    .r_id        (out_r_id[8 +: 4]),
    .r_data      (out_r_data[128 +: 64]),
    .r_resp      (out_r_resp[4 +: 2]),
    .r_last      (out_r_last[2]),
    .b_valid     (out_b_valid[2]),
    .b_ready     (out_b_ready[2]),
    .b_id        (out_b_id[8 +: 4]),
    .b_resp      (out_b_resp[4 +: 2])
  );

  mir_ingress u_ingress3 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .ini_awid    (ini3_awid),
    .ini_awaddr  (ini3_awaddr),
    .ini_awlen   (ini3_awlen),
    .ini_awsize  (ini3_awsize),
    .ini_awburst (ini3_awburst),
    .ini_awcache (ini3_awcache),
    .ini_awprot  (ini3_awprot),
    .ini_awvalid (ini3_awvalid),
    .ini_awready (ini3_awready),
    .ini_wdata   (ini3_wdata),
    .ini_wstrb   (ini3_wstrb),
    .ini_wlast   (ini3_wlast),
    .ini_wvalid  (ini3_wvalid),
    .ini_wready  (ini3_wready),
    .ini_bid     (ini3_bid),
    .ini_bresp   (ini3_bresp),
    .ini_bvalid  (ini3_bvalid),
    .ini_bready  (ini3_bready),
    .ini_arid    (ini3_arid),
    .ini_araddr  (ini3_araddr),
    .ini_arlen   (ini3_arlen),
    .ini_arsize  (ini3_arsize),
    .ini_arburst (ini3_arburst),
    .ini_arcache (ini3_arcache),
    .ini_arprot  (ini3_arprot),
    .ini_arvalid (ini3_arvalid),
    .ini_arready (ini3_arready),
    .ini_rid     (ini3_rid),
    .ini_rdata   (ini3_rdata),
    .ini_rresp   (ini3_rresp),
    .ini_rlast   (ini3_rlast),
    .ini_rvalid  (ini3_rvalid),
    .ini_rready  (ini3_rready),
    .ar_valid    (ar_valid[3]),
    .ar_ready    (ar_ready[3]),
    .ar_id      (ar_id[12 +: 4]),
    .ar_addr    (ar_addr[120 +: 40]),
    .ar_len     (ar_len[24 +: 8]),
    .ar_size    (ar_size[9 +: 3]),
    .ar_burst   (ar_burst[6 +: 2]),
    .ar_cache   (ar_cache[12 +: 4]),
    .ar_prot    (ar_prot[9 +: 3]),
    .aw_valid    (aw_valid[3]),
    .aw_ready    (aw_ready[3]),
    .aw_id      (aw_id[12 +: 4]),
    .aw_addr    (aw_addr[120 +: 40]),
    .aw_len     (aw_len[24 +: 8]),
    .aw_size    (aw_size[9 +: 3]),
    .aw_burst   (aw_burst[6 +: 2]),
    .aw_cache   (aw_cache[12 +: 4]),
    .aw_prot    (aw_prot[9 +: 3]),
    .w_valid     (w_valid[3]),
    .w_ready     (w_ready[3]),
    .w_data      (sp_w_data[192 +: 64]),
    .w_strb      (sp_w_strb[24 +: 8]),
    .w_last      (w_last[3]),
    .r_valid     (out_r_valid[3]),
    .r_ready     (out_r_ready[3]),
    .r_id        (out_r_id[12 +: 4]),
    .r_data      (out_r_data[192 +: 64]),
    .r_resp      (out_r_resp[6 +: 2]),
    .r_last      (out_r_last[3]),
    .b_valid     (out_b_valid[3]),
    .b_ready     (out_b_ready[3]),
    .b_id        (out_b_id[12 +: 4]),
    .b_resp      (out_b_resp[6 +: 2])
  );

  // split, steering register and issue queues
  wire [255:0]  lookup_addr;
  wire [47:0]   region_a;
  wire [31:0]   dest_a;
  wire [47:0]   region_b;
  wire [31:0]   dest_b;
  wire          lockstep_error;
  wire [7:0]    piece_valid;
  wire [31:0]   piece_id;
  wire [31:0]   piece_dest;
  wire [7:0]    queue_not_full;
  wire [7:0]    issue;
  wire [31:0]   write_piece_len;
  wire [3:0]    write_piece_final;
  wire [31:0]   sp_ar_valid;
  wire [31:0]   sp_ar_grant;
  wire [15:0]   sp_ar_id;
  wire [159:0]  sp_ar_addr;
  wire [31:0]   sp_ar_len;
  wire [11:0]   sp_ar_size;
  wire [7:0]    sp_ar_burst;
  wire [15:0]   sp_ar_cache;
  wire [11:0]   sp_ar_prot;
  wire [23:0]   sp_ar_region;
  wire [3:0]    sp_ar_final;
  wire [3:0]    err_ar_valid;
  wire [3:0]    err_ar_grant;
  wire [31:0]   sp_aw_valid;
  wire [31:0]   sp_aw_grant;
  wire [15:0]   sp_aw_id;
  wire [159:0]  sp_aw_addr;
  wire [31:0]   sp_aw_len;
  wire [11:0]   sp_aw_size;
  wire [7:0]    sp_aw_burst;
  wire [15:0]   sp_aw_cache;
  wire [11:0]   sp_aw_prot;
  wire [23:0]   sp_aw_region;
  wire [3:0]    sp_aw_final;
  wire [3:0]    err_aw_valid;
  wire [3:0]    err_aw_grant;
  wire [7:0]    relay_held;
  wire [7:0]    steered;

  mir_split u_split (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .ar_valid          (ar_valid),
    .ar_ready          (ar_ready),
    .ar_id             (ar_id),
    .ar_addr           (ar_addr),
    .ar_len            (ar_len),
    .ar_size           (ar_size),
    .ar_burst          (ar_burst),
    .ar_cache          (ar_cache),
    .ar_prot           (ar_prot),
    .aw_valid          (aw_valid),
    .aw_ready          (aw_ready),
    .aw_id             (aw_id),
    .aw_addr           (aw_addr),
    .aw_len            (aw_len),
    .aw_size           (aw_size),
    .aw_burst          (aw_burst),
    .aw_cache          (aw_cache),
    .aw_prot           (aw_prot),
    .lookup_addr       (lookup_addr),
    .region_a          (region_a),
    .dest_a            (dest_a),
    .region_b          (region_b),
    .dest_b            (dest_b),
    .lockstep_error    (lockstep_error),
    .piece_valid       (piece_valid),
    .piece_id          (piece_id),
    .piece_dest        (piece_dest),
    .queue_not_full    (queue_not_full),
    .issue             (issue),
    .write_piece_len   (write_piece_len),
    .write_piece_final (write_piece_final),
    .sp_ar_valid       (sp_ar_valid),
    .sp_ar_grant       (sp_ar_grant),
    .sp_ar_id          (sp_ar_id),
    .sp_ar_addr        (sp_ar_addr),
    .sp_ar_len         (sp_ar_len),
    .sp_ar_size        (sp_ar_size),
    .sp_ar_burst       (sp_ar_burst),
    .sp_ar_cache       (sp_ar_cache),
    .sp_ar_prot        (sp_ar_prot),
    .sp_ar_region      (sp_ar_region),
    .sp_ar_final       (sp_ar_final),
    .err_ar_valid      (err_ar_valid),
    .err_ar_grant      (err_ar_grant),
    .sp_aw_valid       (sp_aw_valid),
    .sp_aw_grant       (sp_aw_grant),
    .sp_aw_id          (sp_aw_id),
    .sp_aw_addr        (sp_aw_addr),
    .sp_aw_len         (sp_aw_len),
    .sp_aw_size        (sp_aw_size),
    .sp_aw_burst       (sp_aw_burst),
    .sp_aw_cache       (sp_aw_cache),
    .sp_aw_prot        (sp_aw_prot),
    .sp_aw_region      (sp_aw_region),
    .sp_aw_final       (sp_aw_final),
    .err_aw_valid      (err_aw_valid),
    .err_aw_grant      (err_aw_grant),
    .relay_held        (relay_held),
    .steered           (steered)
  );

  // steering copies
  wire [7:0]    quarantine;
  wire          config_a_valid;
  wire [2:0]    config_a_word;
  wire [7:0]    config_a_enable;
  wire [23:0]   config_a_data;
  wire          config_b_valid;
  wire [2:0]    config_b_word;
  wire [7:0]    config_b_enable;
  wire [23:0]   config_b_data;
  wire          table_a_valid;
  wire [2:0]    table_a_word;
  wire [7:0]    table_a_enable;
  wire [23:0]   table_a_data;
  wire          table_b_valid;
  wire [2:0]    table_b_word;
  wire [7:0]    table_b_enable;
  wire [23:0]   table_b_data;
  wire [191:0]  remap_entries;

  (* keep *) mir_steer u_steer_a (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .lookup_addr   (lookup_addr),
    .lookup_region (region_a),
    .lookup_dest   (dest_a),
    .quarantine    (quarantine),
    .write_valid   (table_a_valid),
    .write_word    (table_a_word),
    .write_enable  (table_a_enable),
    .write_data    (table_a_data),
    .table_entries (remap_entries)
  );

  // Copy B's table is read only through its lookups.
  (* keep *) mir_steer u_steer_b (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .lookup_addr   (lookup_addr),
    .lookup_region (region_b),
    .lookup_dest   (dest_b),
    .quarantine    (quarantine),
    .write_valid   (table_b_valid),
    .write_word    (table_b_word),
    .write_enable  (table_b_enable),
    .write_data    (table_b_data),
    .table_entries ()
  );

  // drain and rehash
  mir_drain u_drain (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .quarantine      (quarantine),
    .table_entries   (remap_entries),
    .config_a_valid  (config_a_valid),
    .config_a_word   (config_a_word),
    .config_a_enable (config_a_enable),
    .config_a_data   (config_a_data),
    .config_b_valid  (config_b_valid),
    .config_b_word   (config_b_word),
    .config_b_enable (config_b_enable),
    .config_b_data   (config_b_data),
    .table_a_valid   (table_a_valid),
    .table_a_word    (table_a_word),
    .table_a_enable  (table_a_enable),
    .table_a_data    (table_a_data),
    .table_b_valid   (table_b_valid),
    .table_b_word    (table_b_word),
    .table_b_enable  (table_b_enable),
    .table_b_data    (table_b_data)
  );

  // ordering tracker
  wire [3:0]    write_allow;
  wire [63:0]   inorder;
  wire [3:0]    r_done;
  wire [15:0]   r_done_id;
  wire [3:0]    b_done;
  wire [15:0]   b_done_id;

  mir_order u_order (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .piece_valid    (piece_valid),
    .piece_id       (piece_id),
    .piece_dest     (piece_dest),
    .queue_not_full (queue_not_full),
    .write_allow    (write_allow),
    .inorder        (inorder),
    .r_done         (r_done),
    .r_done_id      (r_done_id),
    .b_done         (b_done),
    .b_done_id      (b_done_id),
    .issue          (issue)
  );

  // write routing; target bit C is slice C, bit 8 the error responder
  wire [7:0]    south_w_popped;
  wire [7:0]    north_w_popped;
  wire [35:0]   w_target;
  wire [35:0]   w_target_ready;
  wire [31:0]   sp_w_valid;
  wire [31:0]   sp_w_ready;
  wire [3:0]    err_w_valid;
  wire [3:0]    err_w_ready;

  genvar i;
  genvar c;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_wroute
      mir_wroute u_wroute (
        .clk          (clk),
        .rst_n        (rst_core_n),
        .piece_dest   (piece_dest[(i + 4) * 4 +: 4]),
        .piece_len    (write_piece_len[i * 8 +: 8]),
        .piece_final  (write_piece_final[i]),
        .piece_allow  (write_allow[i]),
        .piece_issue  (issue[i + 4]),
        .w_valid      (w_valid[i]),
        .w_ready      (w_ready[i]),
        .w_last       (w_last[i]),
        .target_valid (w_target[i * 9 +: 9]),
        .target_ready (w_target_ready[i * 9 +: 9]),
        .target_last  (sp_w_last[i]),
        .outer_popped ({north_w_popped[4 + i], north_w_popped[i], south_w_popped[4 + i], south_w_popped[i]})
      );

      for (c = 0; c < 8; c = c + 1) begin : g_slice
        assign sp_w_valid[c * 4 + i] = w_target[i * 9 + c];
        assign w_target_ready[i * 9 + c] = sp_w_ready[c * 4 + i];
      end

      assign err_w_valid[i] = w_target[i * 9 + 8];
      assign w_target_ready[i * 9 + 8] = err_w_ready[i];
    end
  endgenerate

  // Relays of the outer pairs
  // The issue queue heads drive u_slice2 to u_slice5 directly, and their write beats pass through a
  // W queue per initiator and slice in the middle band. Requests and
  // write beats for u_slice0 and u_slice1 pass through u_relay_south, and those for u_slice6 and
  // u_slice7 through u_relay_north. A head moves into a relay whenever the relay's registered
  // not-full flag is set, which stands in for the slice's grant. Write beats have a queue per
  // initiator and slice, so each outer slice has its own W fields.
  wire [283:0]  ar_request;
  wire [283:0]  aw_request;
  wire [291:0]  w_beat;
  wire [31:0]   slice_ar_valid;
  wire [31:0]   slice_ar_grant;
  wire [31:0]   slice_aw_valid;
  wire [31:0]   slice_aw_grant;
  wire [31:0]   slice_w_valid;
  wire [31:0]   slice_w_ready;
  wire [3:0]    south_ar_not_full;
  wire [3:0]    south_aw_not_full;
  wire [7:0]    south_w_not_full;
  wire [3:0]    north_ar_not_full;
  wire [3:0]    north_aw_not_full;
  wire [7:0]    north_w_not_full;
  wire [283:0]  south_ar_request;
  wire [283:0]  south_aw_request;
  wire [583:0]  south_w_beat;
  wire [283:0]  north_ar_request;
  wire [283:0]  north_aw_request;
  wire [583:0]  north_w_beat;
  wire [1:0]    south_held;
  wire [1:0]    north_held;
  wire [1167:0] inner_w_beat;
  wire [1023:0] inner_w_data;
  wire [127:0]  inner_w_strb;
  wire [15:0]   inner_w_last;

  // relay-side spine fields, in the slices' port order
  wire [15:0]   south_ar_id;
  wire [159:0]  south_ar_addr;
  wire [31:0]   south_ar_len;
  wire [11:0]   south_ar_size;
  wire [7:0]    south_ar_burst;
  wire [15:0]   south_ar_cache;
  wire [11:0]   south_ar_prot;
  wire [23:0]   south_ar_region;
  wire [3:0]    south_ar_final;
  wire [15:0]   south_aw_id;
  wire [159:0]  south_aw_addr;
  wire [31:0]   south_aw_len;
  wire [11:0]   south_aw_size;
  wire [7:0]    south_aw_burst;
  wire [15:0]   south_aw_cache;
  wire [11:0]   south_aw_prot;
  wire [23:0]   south_aw_region;
  wire [3:0]    south_aw_final;
  wire [511:0]  south_w_data;
  wire [63:0]   south_w_strb;
  wire [7:0]    south_w_last;
  wire [15:0]   north_ar_id;
  wire [159:0]  north_ar_addr;
  wire [31:0]   north_ar_len;
  wire [11:0]   north_ar_size;
  wire [7:0]    north_ar_burst;
  wire [15:0]   north_ar_cache;
  wire [11:0]   north_ar_prot;
  wire [23:0]   north_ar_region;
  wire [3:0]    north_ar_final;
  wire [15:0]   north_aw_id;
  wire [159:0]  north_aw_addr;
  wire [31:0]   north_aw_len;
  wire [11:0]   north_aw_size;
  wire [7:0]    north_aw_burst;
  wire [15:0]   north_aw_cache;
  wire [11:0]   north_aw_prot;
  wire [23:0]   north_aw_region;
  wire [3:0]    north_aw_final;
  wire [511:0]  north_w_data;
  wire [63:0]   north_w_strb;
  wire [7:0]    north_w_last;

  assign relay_held = {north_held, 4'b0000, south_held};

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_relay_fields
      assign ar_request[i * 71 +: 71] = {sp_ar_id[i * 4 +: 4], sp_ar_addr[i * 40 +: 40], sp_ar_len[i * 8 +: 8],
                                         sp_ar_size[i * 3 +: 3], sp_ar_burst[i * 2 +: 2], sp_ar_cache[i * 4 +: 4],
                                         sp_ar_prot[i * 3 +: 3], sp_ar_region[i * 6 +: 6], sp_ar_final[i]};
      assign aw_request[i * 71 +: 71] = {sp_aw_id[i * 4 +: 4], sp_aw_addr[i * 40 +: 40], sp_aw_len[i * 8 +: 8],
                                         sp_aw_size[i * 3 +: 3], sp_aw_burst[i * 2 +: 2], sp_aw_cache[i * 4 +: 4],
                                         sp_aw_prot[i * 3 +: 3], sp_aw_region[i * 6 +: 6], sp_aw_final[i]};
      assign w_beat[i * 73 +: 73] = {sp_w_data[i * 64 +: 64], sp_w_strb[i * 8 +: 8], sp_w_last[i]};

      assign {south_ar_id[i * 4 +: 4], south_ar_addr[i * 40 +: 40], south_ar_len[i * 8 +: 8],
              south_ar_size[i * 3 +: 3], south_ar_burst[i * 2 +: 2], south_ar_cache[i * 4 +: 4],
              south_ar_prot[i * 3 +: 3], south_ar_region[i * 6 +: 6], south_ar_final[i]} = south_ar_request[i * 71 +: 71];
      assign {south_aw_id[i * 4 +: 4], south_aw_addr[i * 40 +: 40], south_aw_len[i * 8 +: 8],
              south_aw_size[i * 3 +: 3], south_aw_burst[i * 2 +: 2], south_aw_cache[i * 4 +: 4],
              south_aw_prot[i * 3 +: 3], south_aw_region[i * 6 +: 6], south_aw_final[i]} = south_aw_request[i * 71 +: 71];
      for (c = 0; c < 2; c = c + 1) begin : g_pair_w
        assign {south_w_data[(c * 4 + i) * 64 +: 64], south_w_strb[(c * 4 + i) * 8 +: 8],
                south_w_last[c * 4 + i]} = south_w_beat[(c * 4 + i) * 73 +: 73];
        assign {north_w_data[(c * 4 + i) * 64 +: 64], north_w_strb[(c * 4 + i) * 8 +: 8],
                north_w_last[c * 4 + i]} = north_w_beat[(c * 4 + i) * 73 +: 73];
      end

      assign {north_ar_id[i * 4 +: 4], north_ar_addr[i * 40 +: 40], north_ar_len[i * 8 +: 8],
              north_ar_size[i * 3 +: 3], north_ar_burst[i * 2 +: 2], north_ar_cache[i * 4 +: 4],
              north_ar_prot[i * 3 +: 3], north_ar_region[i * 6 +: 6], north_ar_final[i]} = north_ar_request[i * 71 +: 71];
      assign {north_aw_id[i * 4 +: 4], north_aw_addr[i * 40 +: 40], north_aw_len[i * 8 +: 8],
              north_aw_size[i * 3 +: 3], north_aw_burst[i * 2 +: 2], north_aw_cache[i * 4 +: 4],
              north_aw_prot[i * 3 +: 3], north_aw_region[i * 6 +: 6], north_aw_final[i]} = north_aw_request[i * 71 +: 71];

      // A head for an outer slice is taken by its relay, while an inner slice grants its own.
      for (c = 0; c < 8; c = c + 1) begin : g_slice
        if (c < 2) begin : g_south
          assign sp_ar_grant[c * 4 + i] = sp_ar_valid[c * 4 + i] & south_ar_not_full[i];
          assign sp_aw_grant[c * 4 + i] = sp_aw_valid[c * 4 + i] & south_aw_not_full[i];
          assign sp_w_ready[c * 4 + i] = south_w_not_full[c * 4 + i];
        end else if (c > 5) begin : g_north
          assign sp_ar_grant[c * 4 + i] = sp_ar_valid[c * 4 + i] & north_ar_not_full[i];
          assign sp_aw_grant[c * 4 + i] = sp_aw_valid[c * 4 + i] & north_aw_not_full[i];
          assign sp_w_ready[c * 4 + i] = north_w_not_full[(c - 6) * 4 + i];
        end else begin : g_inner
          assign slice_ar_valid[c * 4 + i] = sp_ar_valid[c * 4 + i];
          assign sp_ar_grant[c * 4 + i] = slice_ar_grant[c * 4 + i];
          assign slice_aw_valid[c * 4 + i] = sp_aw_valid[c * 4 + i];
          assign sp_aw_grant[c * 4 + i] = slice_aw_grant[c * 4 + i];

          // An inner slice opens its W ready only once the AW is in its target register, so its
          // beats wait in a queue of their own here. A WLAST pushed into it counts as delivered,
          // and the next AW of the initiator to another channel does not wait for that grant.
          mir_relay #(
            .WIDTH   (73),
            .TARGETS (1)
          ) u_inner_w (
            .clk          (clk),
            .rst_n        (rst_core_n),
            .scan_en      (scan_en),
            .in_valid     (sp_w_valid[c * 4 + i]),
            .in_data      (w_beat[i * 73 +: 73]),
            .not_full     (sp_w_ready[c * 4 + i]),
            .out_ready    (slice_w_ready[c * 4 + i]),
            .head_target  (slice_w_valid[c * 4 + i]),
            .head_data    (inner_w_beat[((c - 2) * 4 + i) * 73 +: 73]),
            .held_targets ()
          );

          assign {inner_w_data[((c - 2) * 4 + i) * 64 +: 64], inner_w_strb[((c - 2) * 4 + i) * 8 +: 8],
                  inner_w_last[(c - 2) * 4 + i]} = inner_w_beat[((c - 2) * 4 + i) * 73 +: 73];
        end
      end
    end
  endgenerate

  mir_relay_group u_relay_south (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .ar_in_valid  (sp_ar_valid[7:0]),
    .ar_in_data   (ar_request),
    .ar_not_full  (south_ar_not_full),
    .ar_out_valid (slice_ar_valid[7:0]),
    .ar_out_data  (south_ar_request),
    .ar_grant     (slice_ar_grant[7:0]),
    .aw_in_valid  (sp_aw_valid[7:0]),
    .aw_in_data   (aw_request),
    .aw_not_full  (south_aw_not_full),
    .aw_out_valid (slice_aw_valid[7:0]),
    .aw_out_data  (south_aw_request),
    .aw_grant     (slice_aw_grant[7:0]),
    .w_in_valid   (sp_w_valid[7:0]),
    .w_in_data    (w_beat),
    .w_not_full   (south_w_not_full),
    .w_out_valid  (slice_w_valid[7:0]),
    .w_out_data   (south_w_beat),
    .w_ready      (slice_w_ready[7:0]),
    .w_popped     (south_w_popped),
    .held         (south_held)
  );

  mir_relay_group u_relay_north (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .ar_in_valid  (sp_ar_valid[31:24]),
    .ar_in_data   (ar_request),
    .ar_not_full  (north_ar_not_full),
    .ar_out_valid (slice_ar_valid[31:24]),
    .ar_out_data  (north_ar_request),
    .ar_grant     (slice_ar_grant[31:24]),
    .aw_in_valid  (sp_aw_valid[31:24]),
    .aw_in_data   (aw_request),
    .aw_not_full  (north_aw_not_full),
    .aw_out_valid (slice_aw_valid[31:24]),
    .aw_out_data  (north_aw_request),
    .aw_grant     (slice_aw_grant[31:24]),
    .w_in_valid   (sp_w_valid[31:24]),
    .w_in_data    (w_beat),
    .w_not_full   (north_w_not_full),
    .w_out_valid  (slice_w_valid[31:24]),
    .w_out_data   (north_w_beat),
    .w_ready      (slice_w_ready[31:24]),
    .w_popped     (north_w_popped),
    .held         (north_held)
  );

  // return crossbar
  wire [7:0]    sp_r_valid;
  wire [15:0]   sp_r_ini;
  wire [31:0]   sp_r_id;
  wire [511:0]  sp_r_data;
  wire [15:0]   sp_r_resp;
  wire [7:0]    sp_r_last;
  wire [7:0]    sp_r_final;
  wire [7:0]    sp_r_grant;
  wire [7:0]    sp_b_valid;
  wire [15:0]   sp_b_ini;
  wire [31:0]   sp_b_id;
  wire [15:0]   sp_b_resp;
  wire [7:0]    sp_b_final;
  wire [7:0]    sp_b_grant;
  wire          err_r_valid;
  wire [1:0]    err_r_ini;
  wire [3:0]    err_r_id;
  wire          err_r_last;
  wire          err_r_final;
  wire          err_r_grant;
  wire          err_b_valid;
  wire [1:0]    err_b_ini;
  wire [3:0]    err_b_id;
  wire          err_b_final;
  wire          err_b_grant;

  // Response relays
  // Each slice hands its R and B heads to a relay at the edge of the middle band, and the relay's
  // registered ready is the slice's grant, so the crossbar's grant stays inside the band.
  wire [7:0]    relay_r_valid;
  wire [15:0]   relay_r_ini;
  wire [31:0]   relay_r_id;
  wire [511:0]  relay_r_data;
  wire [15:0]   relay_r_resp;
  wire [7:0]    relay_r_last;
  wire [7:0]    relay_r_final;
  wire [7:0]    relay_r_grant;
  wire [7:0]    relay_b_valid;
  wire [15:0]   relay_b_ini;
  wire [31:0]   relay_b_id;
  wire [15:0]   relay_b_resp;
  wire [7:0]    relay_b_final;
  wire [7:0]    relay_b_grant;

  generate
    for (c = 0; c < 8; c = c + 1) begin : g_resp_relay
      mir_resp_relay u_resp_relay (
        .clk         (clk),
        .rst_n       (rst_core_n),
        .scan_en     (scan_en),
        .in_r_valid  (sp_r_valid[c]),
        .in_r_ready  (sp_r_grant[c]),
        .in_r_ini    (sp_r_ini[c * 2 +: 2]),
        .in_r_id     (sp_r_id[c * 4 +: 4]),
        .in_r_data   (sp_r_data[c * 64 +: 64]),
        .in_r_resp   (sp_r_resp[c * 2 +: 2]),
        .in_r_last   (sp_r_last[c]),
        .in_r_final  (sp_r_final[c]),
        .in_b_valid  (sp_b_valid[c]),
        .in_b_ready  (sp_b_grant[c]),
        .in_b_ini    (sp_b_ini[c * 2 +: 2]),
        .in_b_id     (sp_b_id[c * 4 +: 4]),
        .in_b_resp   (sp_b_resp[c * 2 +: 2]),
        .in_b_final  (sp_b_final[c]),
        .out_r_valid (relay_r_valid[c]),
        .out_r_grant (relay_r_grant[c]),
        .out_r_ini   (relay_r_ini[c * 2 +: 2]),
        .out_r_id    (relay_r_id[c * 4 +: 4]),
        .out_r_data  (relay_r_data[c * 64 +: 64]),
        .out_r_resp  (relay_r_resp[c * 2 +: 2]),
        .out_r_last  (relay_r_last[c]),
        .out_r_final (relay_r_final[c]),
        .out_b_valid (relay_b_valid[c]),
        .out_b_grant (relay_b_grant[c]),
        .out_b_ini   (relay_b_ini[c * 2 +: 2]),
        .out_b_id    (relay_b_id[c * 4 +: 4]),
        .out_b_resp  (relay_b_resp[c * 2 +: 2]),
        .out_b_final (relay_b_final[c])
      );
    end
  endgenerate

  mir_rxbar u_rxbar (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .r_valid     (relay_r_valid),
    .r_ini       (relay_r_ini),
    .r_id        (relay_r_id),
    .r_data      (relay_r_data),
    .r_resp      (relay_r_resp),
    .r_last      (relay_r_last),
    .r_final     (relay_r_final),
    .r_grant     (relay_r_grant),
    .b_valid     (relay_b_valid),
    .b_ini       (relay_b_ini),
    .b_id        (relay_b_id),
    .b_resp      (relay_b_resp),
    .b_final     (relay_b_final),
    .b_grant     (relay_b_grant),
    .err_r_valid (err_r_valid),
    .err_r_ini   (err_r_ini),
    .err_r_id    (err_r_id),
    .err_r_last  (err_r_last),
    .err_r_final (err_r_final),
    .err_r_grant (err_r_grant),
    .err_b_valid (err_b_valid),
    .err_b_ini   (err_b_ini),
    .err_b_id    (err_b_id),
    .err_b_final (err_b_final),
    .err_b_grant (err_b_grant),
    .out_r_valid (out_r_valid),
    .out_r_ready (out_r_ready),
    .out_r_id    (out_r_id),
    .out_r_data  (out_r_data),
    .out_r_resp  (out_r_resp),
    .out_r_last  (out_r_last),
    .out_b_valid (out_b_valid),
    .out_b_ready (out_b_ready),
    .out_b_id    (out_b_id),
    .out_b_resp  (out_b_resp),
    .r_done      (r_done),
    .r_done_id   (r_done_id),
    .b_done      (b_done),
    .b_done_id   (b_done_id)
  );

  // error responder
  mir_errresp u_errresp (
    .clk      (clk),
    .rst_n    (rst_core_n),
    .scan_en  (scan_en),
    .ar_valid (err_ar_valid),
    .ar_id    (sp_ar_id),
    .ar_len   (sp_ar_len),
    .ar_final (sp_ar_final),
    .ar_grant (err_ar_grant),
    .aw_valid (err_aw_valid),
    .aw_id    (sp_aw_id),
    .aw_final (sp_aw_final),
    .aw_grant (err_aw_grant),
    .w_valid  (err_w_valid),
    .w_last   (sp_w_last),
    .w_ready  (err_w_ready),
    .r_valid  (err_r_valid),
    .r_ini    (err_r_ini),
    .r_id     (err_r_id),
    .r_last   (err_r_last),
    .r_final  (err_r_final),
    .r_grant  (err_r_grant),
    .b_valid  (err_b_valid),
    .b_ini    (err_b_ini),
    .b_id     (err_b_id),
    .b_final  (err_b_final),
    .b_grant  (err_b_grant)
  );

  // configuration
  wire [7:0]    cb_age_tick;
  wire [63:0]   cb_age_limit;
  wire [7:0]    cb_release;
  wire [7:0]    cb_port_reset;
  wire [7:0]    cb_inject_valid;
  wire [7:0]    cb_inject_table;
  wire [7:0]    cb_inject_double;
  wire [7:0]    cb_quarantine;
  wire [7:0]    cb_releasable;
  wire [23:0]   cb_ecc_corrected;
  wire [7:0]    cb_ecc_fatal;
  wire [15:0]   cb_late_drop;

  mir_cfg u_cfg (
    .clk               (clk),
    .clk_cfg           (clk_cfg),
    .rst_n             (rst_core_n),
    .rst_cfg_n         (rst_cfg_sync_n),
    .rst_core_cfg_n    (rst_core_cfg_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .cfg_awaddr        (cfg_awaddr),
    .cfg_awvalid       (cfg_awvalid),
    .cfg_awready       (cfg_awready),
    .cfg_wdata         (cfg_wdata),
    .cfg_wstrb         (cfg_wstrb),
    .cfg_wvalid        (cfg_wvalid),
    .cfg_wready        (cfg_wready),
    .cfg_bresp         (cfg_bresp),
    .cfg_bvalid        (cfg_bvalid),
    .cfg_bready        (cfg_bready),
    .cfg_araddr        (cfg_araddr),
    .cfg_arvalid       (cfg_arvalid),
    .cfg_arready       (cfg_arready),
    .cfg_rdata         (cfg_rdata),
    .cfg_rresp         (cfg_rresp),
    .cfg_rvalid        (cfg_rvalid),
    .cfg_rready        (cfg_rready),
    .remap_a_valid     (config_a_valid),
    .remap_a_word      (config_a_word),
    .remap_a_enable    (config_a_enable),
    .remap_a_data      (config_a_data),
    .remap_b_valid     (config_b_valid),
    .remap_b_word      (config_b_word),
    .remap_b_enable    (config_b_enable),
    .remap_b_data      (config_b_data),
    .remap_entries     (remap_entries),
    .inorder           (inorder),
    .quarantine        (quarantine),
    .lockstep_error    (lockstep_error),
    .cb_age_tick       (cb_age_tick),
    .cb_age_limit      (cb_age_limit),
    .cb_release        (cb_release),
    .cb_port_reset     (cb_port_reset),
    .cb_inject_valid   (cb_inject_valid),
    .cb_inject_table   (cb_inject_table),
    .cb_inject_double  (cb_inject_double),
    .cb_quarantine     (cb_quarantine),
    .cb_releasable     (cb_releasable),
    .cb_ecc_corrected  (cb_ecc_corrected),
    .cb_ecc_fatal      (cb_ecc_fatal),
    .cb_late_drop      (cb_late_drop),
    .steered           (steered),
    .flt_irq           (flt_irq),
    .flt_quarantine    (flt_quarantine),
    .flt_lockstep      (flt_lockstep),
    .flt_uncorrectable (flt_uncorrectable)
  );

  // Target ports' constant fields
  // AxLOCK is always 0, and a tag never uses bit 6 while mir_slice's TABLE_DEPTH is 64, so these
  // outputs are tied here rather than taken from the slices, whose timing views give a constant
  // pin no arc. SLICE_TAG_BITS must follow TABLE_DEPTH (7 for more than 64 entries).
  localparam SLICE_TAG_BITS = 6;

  // verilator lint_off UNUSEDSIGNAL
  wire [6:0] slice0_awid;
  wire [6:0] slice0_arid;
  wire [6:0] slice1_awid;
  wire [6:0] slice1_arid;
  wire [6:0] slice2_awid;
  wire [6:0] slice2_arid;
  wire [6:0] slice3_awid;
  wire [6:0] slice3_arid;
  wire [6:0] slice4_awid;
  wire [6:0] slice4_arid;
  wire [6:0] slice5_awid;
  wire [6:0] slice5_arid;
  wire [6:0] slice6_awid;
  wire [6:0] slice6_arid;
  wire [6:0] slice7_awid;
  wire [6:0] slice7_arid;
  // verilator lint_on UNUSEDSIGNAL

  assign tgt0_awid = {{(7 - SLICE_TAG_BITS){1'b0}}, slice0_awid[SLICE_TAG_BITS-1:0]};
  assign tgt0_arid = {{(7 - SLICE_TAG_BITS){1'b0}}, slice0_arid[SLICE_TAG_BITS-1:0]};
  assign tgt0_awlock = 1'b0;
  assign tgt0_arlock = 1'b0;
  assign tgt1_awid = {{(7 - SLICE_TAG_BITS){1'b0}}, slice1_awid[SLICE_TAG_BITS-1:0]};
  assign tgt1_arid = {{(7 - SLICE_TAG_BITS){1'b0}}, slice1_arid[SLICE_TAG_BITS-1:0]};
  assign tgt1_awlock = 1'b0;
  assign tgt1_arlock = 1'b0;
  assign tgt2_awid = {{(7 - SLICE_TAG_BITS){1'b0}}, slice2_awid[SLICE_TAG_BITS-1:0]};
  assign tgt2_arid = {{(7 - SLICE_TAG_BITS){1'b0}}, slice2_arid[SLICE_TAG_BITS-1:0]};
  assign tgt2_awlock = 1'b0;
  assign tgt2_arlock = 1'b0;
  assign tgt3_awid = {{(7 - SLICE_TAG_BITS){1'b0}}, slice3_awid[SLICE_TAG_BITS-1:0]};
  assign tgt3_arid = {{(7 - SLICE_TAG_BITS){1'b0}}, slice3_arid[SLICE_TAG_BITS-1:0]};
  assign tgt3_awlock = 1'b0;
  assign tgt3_arlock = 1'b0;
  assign tgt4_awid = {{(7 - SLICE_TAG_BITS){1'b0}}, slice4_awid[SLICE_TAG_BITS-1:0]};
  assign tgt4_arid = {{(7 - SLICE_TAG_BITS){1'b0}}, slice4_arid[SLICE_TAG_BITS-1:0]};
  assign tgt4_awlock = 1'b0;
  assign tgt4_arlock = 1'b0;
  assign tgt5_awid = {{(7 - SLICE_TAG_BITS){1'b0}}, slice5_awid[SLICE_TAG_BITS-1:0]};
  assign tgt5_arid = {{(7 - SLICE_TAG_BITS){1'b0}}, slice5_arid[SLICE_TAG_BITS-1:0]};
  assign tgt5_awlock = 1'b0;
  assign tgt5_arlock = 1'b0;
  assign tgt6_awid = {{(7 - SLICE_TAG_BITS){1'b0}}, slice6_awid[SLICE_TAG_BITS-1:0]};
  assign tgt6_arid = {{(7 - SLICE_TAG_BITS){1'b0}}, slice6_arid[SLICE_TAG_BITS-1:0]};
  assign tgt6_awlock = 1'b0;
  assign tgt6_arlock = 1'b0;
  assign tgt7_awid = {{(7 - SLICE_TAG_BITS){1'b0}}, slice7_awid[SLICE_TAG_BITS-1:0]};
  assign tgt7_arid = {{(7 - SLICE_TAG_BITS){1'b0}}, slice7_arid[SLICE_TAG_BITS-1:0]};
  assign tgt7_awlock = 1'b0;
  assign tgt7_arlock = 1'b0;

  // Target port handshakes
  // The slices' target outputs are registers reset through the slice reset stages, two edges
  // after rst_n falls. Gating them with the core synchronizer's output, which falls with rst_n,
  // keeps a handshake from completing at the edge where the reset is first seen.
  wire       slice0_arvalid;
  wire       slice0_awvalid;
  wire       slice0_wvalid;
  wire       slice0_rready;
  wire       slice0_bready;
  wire       slice1_arvalid;
  wire       slice1_awvalid;
  wire       slice1_wvalid;
  wire       slice1_rready;
  wire       slice1_bready;
  wire       slice2_arvalid;
  wire       slice2_awvalid;
  wire       slice2_wvalid;
  wire       slice2_rready;
  wire       slice2_bready;
  wire       slice3_arvalid;
  wire       slice3_awvalid;
  wire       slice3_wvalid;
  wire       slice3_rready;
  wire       slice3_bready;
  wire       slice4_arvalid;
  wire       slice4_awvalid;
  wire       slice4_wvalid;
  wire       slice4_rready;
  wire       slice4_bready;
  wire       slice5_arvalid;
  wire       slice5_awvalid;
  wire       slice5_wvalid;
  wire       slice5_rready;
  wire       slice5_bready;
  wire       slice6_arvalid;
  wire       slice6_awvalid;
  wire       slice6_wvalid;
  wire       slice6_rready;
  wire       slice6_bready;
  wire       slice7_arvalid;
  wire       slice7_awvalid;
  wire       slice7_wvalid;
  wire       slice7_rready;
  wire       slice7_bready;

  assign tgt0_arvalid = slice0_arvalid & rst_core_n;
  assign tgt0_awvalid = slice0_awvalid & rst_core_n;
  assign tgt0_wvalid = slice0_wvalid & rst_core_n;
  assign tgt0_rready = slice0_rready & rst_core_n;
  assign tgt0_bready = slice0_bready & rst_core_n;
  assign tgt1_arvalid = slice1_arvalid & rst_core_n;
  assign tgt1_awvalid = slice1_awvalid & rst_core_n;
  assign tgt1_wvalid = slice1_wvalid & rst_core_n;
  assign tgt1_rready = slice1_rready & rst_core_n;
  assign tgt1_bready = slice1_bready & rst_core_n;
  assign tgt2_arvalid = slice2_arvalid & rst_core_n;
  assign tgt2_awvalid = slice2_awvalid & rst_core_n;
  assign tgt2_wvalid = slice2_wvalid & rst_core_n;
  assign tgt2_rready = slice2_rready & rst_core_n;
  assign tgt2_bready = slice2_bready & rst_core_n;
  assign tgt3_arvalid = slice3_arvalid & rst_core_n;
  assign tgt3_awvalid = slice3_awvalid & rst_core_n;
  assign tgt3_wvalid = slice3_wvalid & rst_core_n;
  assign tgt3_rready = slice3_rready & rst_core_n;
  assign tgt3_bready = slice3_bready & rst_core_n;
  assign tgt4_arvalid = slice4_arvalid & rst_core_n;
  assign tgt4_awvalid = slice4_awvalid & rst_core_n;
  assign tgt4_wvalid = slice4_wvalid & rst_core_n;
  assign tgt4_rready = slice4_rready & rst_core_n;
  assign tgt4_bready = slice4_bready & rst_core_n;
  assign tgt5_arvalid = slice5_arvalid & rst_core_n;
  assign tgt5_awvalid = slice5_awvalid & rst_core_n;
  assign tgt5_wvalid = slice5_wvalid & rst_core_n;
  assign tgt5_rready = slice5_rready & rst_core_n;
  assign tgt5_bready = slice5_bready & rst_core_n;
  assign tgt6_arvalid = slice6_arvalid & rst_core_n;
  assign tgt6_awvalid = slice6_awvalid & rst_core_n;
  assign tgt6_wvalid = slice6_wvalid & rst_core_n;
  assign tgt6_rready = slice6_rready & rst_core_n;
  assign tgt6_bready = slice6_bready & rst_core_n;
  assign tgt7_arvalid = slice7_arvalid & rst_core_n;
  assign tgt7_awvalid = slice7_awvalid & rst_core_n;
  assign tgt7_wvalid = slice7_wvalid & rst_core_n;
  assign tgt7_rready = slice7_rready & rst_core_n;
  assign tgt7_bready = slice7_bready & rst_core_n;

  // channel slices
  mir_slice u_slice0 (
    .clk                (clk),
    .rst_n              (rst_slice_n[0]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[1:0]),
    .scan_out           (scan_out[1:0]),
    .sp_ar_valid        (slice_ar_valid[0 +: 4]),
    .sp_ar_id           (south_ar_id),
    .sp_ar_addr         (south_ar_addr),
    .sp_ar_len          (south_ar_len),
    .sp_ar_size         (south_ar_size),
    .sp_ar_burst        (south_ar_burst),
    .sp_ar_cache        (south_ar_cache),
    .sp_ar_prot         (south_ar_prot),
    .sp_ar_region       (south_ar_region),
    .sp_ar_final        (south_ar_final),
    .sp_ar_grant        (slice_ar_grant[0 +: 4]),
    .sp_aw_valid        (slice_aw_valid[0 +: 4]),
    .sp_aw_id           (south_aw_id),
    .sp_aw_addr         (south_aw_addr),
    .sp_aw_len          (south_aw_len),
    .sp_aw_size         (south_aw_size),
    .sp_aw_burst        (south_aw_burst),
    .sp_aw_cache        (south_aw_cache),
    .sp_aw_prot         (south_aw_prot),
    .sp_aw_region       (south_aw_region),
    .sp_aw_final        (south_aw_final),
    .sp_aw_grant        (slice_aw_grant[0 +: 4]),
    .sp_w_valid         (slice_w_valid[0 +: 4]),
    .sp_w_data          (south_w_data[0 +: 256]),
    .sp_w_strb          (south_w_strb[0 +: 32]),
    .sp_w_last          (south_w_last[0 +: 4]),
    .sp_w_ready         (slice_w_ready[0 +: 4]),
    .sp_r_valid         (sp_r_valid[0]),
    .sp_r_ini           (sp_r_ini[0 +: 2]),
    .sp_r_id            (sp_r_id[0 +: 4]),
    .sp_r_data          (sp_r_data[0 +: 64]),
    .sp_r_resp          (sp_r_resp[0 +: 2]),
    .sp_r_last          (sp_r_last[0]),
    .sp_r_final         (sp_r_final[0]),
    .sp_r_grant         (sp_r_grant[0]),
    .sp_b_valid         (sp_b_valid[0]),
    .sp_b_ini           (sp_b_ini[0 +: 2]),
    .sp_b_id            (sp_b_id[0 +: 4]),
    .sp_b_resp          (sp_b_resp[0 +: 2]),
    .sp_b_final         (sp_b_final[0]),
    .sp_b_grant         (sp_b_grant[0]),
    .cb_age_tick        (cb_age_tick[0]),
    .cb_age_limit       (cb_age_limit[0 +: 8]),
    .cb_release         (cb_release[0]),
    .cb_port_reset      (cb_port_reset[0]),
    .cb_inject_valid    (cb_inject_valid[0]),
    .cb_inject_table    (cb_inject_table[0]),
    .cb_inject_double   (cb_inject_double[0]),
    .cb_quarantine      (cb_quarantine[0]),
    .cb_releasable      (cb_releasable[0]),
    .cb_ecc_corrected   (cb_ecc_corrected[0 +: 3]),
    .cb_ecc_fatal       (cb_ecc_fatal[0]),
    .cb_late_drop       (cb_late_drop[0 +: 2]),
    .tgt_awid           (slice0_awid),
    .tgt_awaddr         (tgt0_awaddr),
    .tgt_awlen          (tgt0_awlen),
    .tgt_awsize         (tgt0_awsize),
    .tgt_awburst        (tgt0_awburst),
    .tgt_awlock         (),
    .tgt_awcache        (tgt0_awcache),
    .tgt_awprot         (tgt0_awprot),
    .tgt_awvalid        (slice0_awvalid),
    .tgt_awready        (tgt0_awready),
    .tgt_wdata          (tgt0_wdata),
    .tgt_wstrb          (tgt0_wstrb),
    .tgt_wlast          (tgt0_wlast),
    .tgt_wvalid         (slice0_wvalid),
    .tgt_wready         (tgt0_wready),
    .tgt_bid            (tgt0_bid),
    .tgt_bresp          (tgt0_bresp),
    .tgt_bvalid         (tgt0_bvalid),
    .tgt_bready         (slice0_bready),
    .tgt_arid           (slice0_arid),
    .tgt_araddr         (tgt0_araddr),
    .tgt_arlen          (tgt0_arlen),
    .tgt_arsize         (tgt0_arsize),
    .tgt_arburst        (tgt0_arburst),
    .tgt_arlock         (),
    .tgt_arcache        (tgt0_arcache),
    .tgt_arprot         (tgt0_arprot),
    .tgt_arvalid        (slice0_arvalid),
    .tgt_arready        (tgt0_arready),
    .tgt_rid            (tgt0_rid),
    .tgt_rdata          (tgt0_rdata),
    .tgt_rresp          (tgt0_rresp),
    .tgt_rlast          (tgt0_rlast),
    .tgt_rvalid         (tgt0_rvalid),
    .tgt_rready         (slice0_rready)
  );

  mir_slice u_slice1 (
    .clk                (clk),
    .rst_n              (rst_slice_n[1]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[3:2]),
    .scan_out           (scan_out[3:2]),
    .sp_ar_valid        (slice_ar_valid[4 +: 4]),
    .sp_ar_id           (south_ar_id),
    .sp_ar_addr         (south_ar_addr),
    .sp_ar_len          (south_ar_len),
    .sp_ar_size         (south_ar_size),
    .sp_ar_burst        (south_ar_burst),
    .sp_ar_cache        (south_ar_cache),
    .sp_ar_prot         (south_ar_prot),
    .sp_ar_region       (south_ar_region),
    .sp_ar_final        (south_ar_final),
    .sp_ar_grant        (slice_ar_grant[4 +: 4]),
    .sp_aw_valid        (slice_aw_valid[4 +: 4]),
    .sp_aw_id           (south_aw_id),
    .sp_aw_addr         (south_aw_addr),
    .sp_aw_len          (south_aw_len),
    .sp_aw_size         (south_aw_size),
    .sp_aw_burst        (south_aw_burst),
    .sp_aw_cache        (south_aw_cache),
    .sp_aw_prot         (south_aw_prot),
    .sp_aw_region       (south_aw_region),
    .sp_aw_final        (south_aw_final),
    .sp_aw_grant        (slice_aw_grant[4 +: 4]),
    .sp_w_valid         (slice_w_valid[4 +: 4]),
    .sp_w_data          (south_w_data[256 +: 256]),
    .sp_w_strb          (south_w_strb[32 +: 32]),
    .sp_w_last          (south_w_last[4 +: 4]),
    .sp_w_ready         (slice_w_ready[4 +: 4]),
    .sp_r_valid         (sp_r_valid[1]),
    .sp_r_ini           (sp_r_ini[2 +: 2]),
    .sp_r_id            (sp_r_id[4 +: 4]),
    .sp_r_data          (sp_r_data[64 +: 64]),
    .sp_r_resp          (sp_r_resp[2 +: 2]),
    .sp_r_last          (sp_r_last[1]),
    .sp_r_final         (sp_r_final[1]),
    .sp_r_grant         (sp_r_grant[1]),
    .sp_b_valid         (sp_b_valid[1]),
    .sp_b_ini           (sp_b_ini[2 +: 2]),
    .sp_b_id            (sp_b_id[4 +: 4]),
    .sp_b_resp          (sp_b_resp[2 +: 2]),
    .sp_b_final         (sp_b_final[1]),
    .sp_b_grant         (sp_b_grant[1]),
    .cb_age_tick        (cb_age_tick[1]),
    .cb_age_limit       (cb_age_limit[8 +: 8]),
    .cb_release         (cb_release[1]),
    .cb_port_reset      (cb_port_reset[1]),
    .cb_inject_valid    (cb_inject_valid[1]),
    .cb_inject_table    (cb_inject_table[1]),
    .cb_inject_double   (cb_inject_double[1]),
    .cb_quarantine      (cb_quarantine[1]),
    .cb_releasable      (cb_releasable[1]),
    .cb_ecc_corrected   (cb_ecc_corrected[3 +: 3]),
    .cb_ecc_fatal       (cb_ecc_fatal[1]),
    .cb_late_drop       (cb_late_drop[2 +: 2]),
    .tgt_awid           (slice1_awid),
    .tgt_awaddr         (tgt1_awaddr),
    .tgt_awlen          (tgt1_awlen),
    .tgt_awsize         (tgt1_awsize),
    .tgt_awburst        (tgt1_awburst),
    .tgt_awlock         (),
    .tgt_awcache        (tgt1_awcache),
    .tgt_awprot         (tgt1_awprot),
    .tgt_awvalid        (slice1_awvalid),
    .tgt_awready        (tgt1_awready),
    .tgt_wdata          (tgt1_wdata),
    .tgt_wstrb          (tgt1_wstrb),
    .tgt_wlast          (tgt1_wlast),
    .tgt_wvalid         (slice1_wvalid),
    .tgt_wready         (tgt1_wready),
    .tgt_bid            (tgt1_bid),
    .tgt_bresp          (tgt1_bresp),
    .tgt_bvalid         (tgt1_bvalid),
    .tgt_bready         (slice1_bready),
    .tgt_arid           (slice1_arid),
    .tgt_araddr         (tgt1_araddr),
    .tgt_arlen          (tgt1_arlen),
    .tgt_arsize         (tgt1_arsize),
    .tgt_arburst        (tgt1_arburst),
    .tgt_arlock         (),
    .tgt_arcache        (tgt1_arcache),
    .tgt_arprot         (tgt1_arprot),
    .tgt_arvalid        (slice1_arvalid),
    .tgt_arready        (tgt1_arready),
    .tgt_rid            (tgt1_rid),
    .tgt_rdata          (tgt1_rdata),
    .tgt_rresp          (tgt1_rresp),
    .tgt_rlast          (tgt1_rlast),
    .tgt_rvalid         (tgt1_rvalid),
    .tgt_rready         (slice1_rready)
  );

  mir_slice u_slice2 (
    .clk                (clk),
    .rst_n              (rst_slice_n[2]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[5:4]),
    .scan_out           (scan_out[5:4]),
    .sp_ar_valid        (slice_ar_valid[8 +: 4]),
    .sp_ar_id           (sp_ar_id),
    .sp_ar_addr         (sp_ar_addr),
    .sp_ar_len          (sp_ar_len),
    .sp_ar_size         (sp_ar_size),
    .sp_ar_burst        (sp_ar_burst),
    .sp_ar_cache        (sp_ar_cache),
    .sp_ar_prot         (sp_ar_prot),
    .sp_ar_region       (sp_ar_region),
    .sp_ar_final        (sp_ar_final),
    .sp_ar_grant        (slice_ar_grant[8 +: 4]),
    .sp_aw_valid        (slice_aw_valid[8 +: 4]),
    .sp_aw_id           (sp_aw_id),
    .sp_aw_addr         (sp_aw_addr),
    .sp_aw_len          (sp_aw_len),
    .sp_aw_size         (sp_aw_size),
    .sp_aw_burst        (sp_aw_burst),
    .sp_aw_cache        (sp_aw_cache),
    .sp_aw_prot         (sp_aw_prot),
    .sp_aw_region       (sp_aw_region),
    .sp_aw_final        (sp_aw_final),
    .sp_aw_grant        (slice_aw_grant[8 +: 4]),
    .sp_w_valid         (slice_w_valid[8 +: 4]),
    .sp_w_data          (inner_w_data[0 +: 256]),
    .sp_w_strb          (inner_w_strb[0 +: 32]),
    .sp_w_last          (inner_w_last[0 +: 4]),
    .sp_w_ready         (slice_w_ready[8 +: 4]),
    .sp_r_valid         (sp_r_valid[2]),
    .sp_r_ini           (sp_r_ini[4 +: 2]),
    .sp_r_id            (sp_r_id[8 +: 4]),
    .sp_r_data          (sp_r_data[128 +: 64]),
    .sp_r_resp          (sp_r_resp[4 +: 2]),
    .sp_r_last          (sp_r_last[2]),
    .sp_r_final         (sp_r_final[2]),
    .sp_r_grant         (sp_r_grant[2]),
    .sp_b_valid         (sp_b_valid[2]),
    .sp_b_ini           (sp_b_ini[4 +: 2]),
    .sp_b_id            (sp_b_id[8 +: 4]),
    .sp_b_resp          (sp_b_resp[4 +: 2]),
    .sp_b_final         (sp_b_final[2]),
    .sp_b_grant         (sp_b_grant[2]),
    .cb_age_tick        (cb_age_tick[2]),
    .cb_age_limit       (cb_age_limit[16 +: 8]),
    .cb_release         (cb_release[2]),
    .cb_port_reset      (cb_port_reset[2]),
    .cb_inject_valid    (cb_inject_valid[2]),
    .cb_inject_table    (cb_inject_table[2]),
    .cb_inject_double   (cb_inject_double[2]),
    .cb_quarantine      (cb_quarantine[2]),
    .cb_releasable      (cb_releasable[2]),
    .cb_ecc_corrected   (cb_ecc_corrected[6 +: 3]),
    .cb_ecc_fatal       (cb_ecc_fatal[2]),
    .cb_late_drop       (cb_late_drop[4 +: 2]),
    .tgt_awid           (slice2_awid),
    .tgt_awaddr         (tgt2_awaddr),
    .tgt_awlen          (tgt2_awlen),
    .tgt_awsize         (tgt2_awsize),
    .tgt_awburst        (tgt2_awburst),
    .tgt_awlock         (),
    .tgt_awcache        (tgt2_awcache),
    .tgt_awprot         (tgt2_awprot),
    .tgt_awvalid        (slice2_awvalid),
    .tgt_awready        (tgt2_awready),
    .tgt_wdata          (tgt2_wdata),
    .tgt_wstrb          (tgt2_wstrb),
    .tgt_wlast          (tgt2_wlast),
    .tgt_wvalid         (slice2_wvalid),
    .tgt_wready         (tgt2_wready),
    .tgt_bid            (tgt2_bid),
    .tgt_bresp          (tgt2_bresp),
    .tgt_bvalid         (tgt2_bvalid),
    .tgt_bready         (slice2_bready),
    .tgt_arid           (slice2_arid),
    .tgt_araddr         (tgt2_araddr),
    .tgt_arlen          (tgt2_arlen),
    .tgt_arsize         (tgt2_arsize),
    .tgt_arburst        (tgt2_arburst),
    .tgt_arlock         (),
    .tgt_arcache        (tgt2_arcache),
    .tgt_arprot         (tgt2_arprot),
    .tgt_arvalid        (slice2_arvalid),
    .tgt_arready        (tgt2_arready),
    .tgt_rid            (tgt2_rid),
    .tgt_rdata          (tgt2_rdata),
    .tgt_rresp          (tgt2_rresp),
    .tgt_rlast          (tgt2_rlast),
    .tgt_rvalid         (tgt2_rvalid),
    .tgt_rready         (slice2_rready)
  );

  mir_slice u_slice3 (
    .clk                (clk),
    .rst_n              (rst_slice_n[3]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[7:6]),
    .scan_out           (scan_out[7:6]),
    .sp_ar_valid        (slice_ar_valid[12 +: 4]),
    .sp_ar_id           (sp_ar_id),
    .sp_ar_addr         (sp_ar_addr),
    .sp_ar_len          (sp_ar_len),
    .sp_ar_size         (sp_ar_size),
    .sp_ar_burst        (sp_ar_burst),
    .sp_ar_cache        (sp_ar_cache),
    .sp_ar_prot         (sp_ar_prot),
    .sp_ar_region       (sp_ar_region),
    .sp_ar_final        (sp_ar_final),
    .sp_ar_grant        (slice_ar_grant[12 +: 4]),
    .sp_aw_valid        (slice_aw_valid[12 +: 4]),
    .sp_aw_id           (sp_aw_id),
    .sp_aw_addr         (sp_aw_addr),
    .sp_aw_len          (sp_aw_len),
    .sp_aw_size         (sp_aw_size),
    .sp_aw_burst        (sp_aw_burst),
    .sp_aw_cache        (sp_aw_cache),
    .sp_aw_prot         (sp_aw_prot),
    .sp_aw_region       (sp_aw_region),
    .sp_aw_final        (sp_aw_final),
    .sp_aw_grant        (slice_aw_grant[12 +: 4]),
    .sp_w_valid         (slice_w_valid[12 +: 4]),
    .sp_w_data          (inner_w_data[256 +: 256]),
    .sp_w_strb          (inner_w_strb[32 +: 32]),
    .sp_w_last          (inner_w_last[4 +: 4]),
    .sp_w_ready         (slice_w_ready[12 +: 4]),
    .sp_r_valid         (sp_r_valid[3]),
    .sp_r_ini           (sp_r_ini[6 +: 2]),
    .sp_r_id            (sp_r_id[12 +: 4]),
    .sp_r_data          (sp_r_data[192 +: 64]),
    .sp_r_resp          (sp_r_resp[6 +: 2]),
    .sp_r_last          (sp_r_last[3]),
    .sp_r_final         (sp_r_final[3]),
    .sp_r_grant         (sp_r_grant[3]),
    .sp_b_valid         (sp_b_valid[3]),
    .sp_b_ini           (sp_b_ini[6 +: 2]),
    .sp_b_id            (sp_b_id[12 +: 4]),
    .sp_b_resp          (sp_b_resp[6 +: 2]),
    .sp_b_final         (sp_b_final[3]),
    .sp_b_grant         (sp_b_grant[3]),
    .cb_age_tick        (cb_age_tick[3]),
    .cb_age_limit       (cb_age_limit[24 +: 8]),
    .cb_release         (cb_release[3]),
    .cb_port_reset      (cb_port_reset[3]),
    .cb_inject_valid    (cb_inject_valid[3]),
    .cb_inject_table    (cb_inject_table[3]),
    .cb_inject_double   (cb_inject_double[3]),
    .cb_quarantine      (cb_quarantine[3]),
    .cb_releasable      (cb_releasable[3]),
    .cb_ecc_corrected   (cb_ecc_corrected[9 +: 3]),
    .cb_ecc_fatal       (cb_ecc_fatal[3]),
    .cb_late_drop       (cb_late_drop[6 +: 2]),
    .tgt_awid           (slice3_awid),
    .tgt_awaddr         (tgt3_awaddr),
    .tgt_awlen          (tgt3_awlen),
    .tgt_awsize         (tgt3_awsize),
    .tgt_awburst        (tgt3_awburst),
    .tgt_awlock         (),
    .tgt_awcache        (tgt3_awcache),
    .tgt_awprot         (tgt3_awprot),
    .tgt_awvalid        (slice3_awvalid),
    .tgt_awready        (tgt3_awready),
    .tgt_wdata          (tgt3_wdata),
    .tgt_wstrb          (tgt3_wstrb),
    .tgt_wlast          (tgt3_wlast),
    .tgt_wvalid         (slice3_wvalid),
    .tgt_wready         (tgt3_wready),
    .tgt_bid            (tgt3_bid),
    .tgt_bresp          (tgt3_bresp),
    .tgt_bvalid         (tgt3_bvalid),
    .tgt_bready         (slice3_bready),
    .tgt_arid           (slice3_arid),
    .tgt_araddr         (tgt3_araddr),
    .tgt_arlen          (tgt3_arlen),
    .tgt_arsize         (tgt3_arsize),
    .tgt_arburst        (tgt3_arburst),
    .tgt_arlock         (),
    .tgt_arcache        (tgt3_arcache),
    .tgt_arprot         (tgt3_arprot),
    .tgt_arvalid        (slice3_arvalid),
    .tgt_arready        (tgt3_arready),
    .tgt_rid            (tgt3_rid),
    .tgt_rdata          (tgt3_rdata),
    .tgt_rresp          (tgt3_rresp),
    .tgt_rlast          (tgt3_rlast),
    .tgt_rvalid         (tgt3_rvalid),
    .tgt_rready         (slice3_rready)
  );

  mir_slice u_slice4 (
    .clk                (clk),
    .rst_n              (rst_slice_n[4]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[9:8]),
    .scan_out           (scan_out[9:8]),
    .sp_ar_valid        (slice_ar_valid[16 +: 4]),
    .sp_ar_id           (sp_ar_id),
    .sp_ar_addr         (sp_ar_addr),
    .sp_ar_len          (sp_ar_len),
    .sp_ar_size         (sp_ar_size),
    .sp_ar_burst        (sp_ar_burst),
    .sp_ar_cache        (sp_ar_cache),
    .sp_ar_prot         (sp_ar_prot),
    .sp_ar_region       (sp_ar_region),
    .sp_ar_final        (sp_ar_final),
    .sp_ar_grant        (slice_ar_grant[16 +: 4]),
    .sp_aw_valid        (slice_aw_valid[16 +: 4]),
    .sp_aw_id           (sp_aw_id),
    .sp_aw_addr         (sp_aw_addr),
    .sp_aw_len          (sp_aw_len),
    .sp_aw_size         (sp_aw_size),
    .sp_aw_burst        (sp_aw_burst),
    .sp_aw_cache        (sp_aw_cache),
    .sp_aw_prot         (sp_aw_prot),
    .sp_aw_region       (sp_aw_region),
    .sp_aw_final        (sp_aw_final),
    .sp_aw_grant        (slice_aw_grant[16 +: 4]),
    .sp_w_valid         (slice_w_valid[16 +: 4]),
    .sp_w_data          (inner_w_data[512 +: 256]),
    .sp_w_strb          (inner_w_strb[64 +: 32]),
    .sp_w_last          (inner_w_last[8 +: 4]),
    .sp_w_ready         (slice_w_ready[16 +: 4]),
    .sp_r_valid         (sp_r_valid[4]),
    .sp_r_ini           (sp_r_ini[8 +: 2]),
    .sp_r_id            (sp_r_id[16 +: 4]),
    .sp_r_data          (sp_r_data[256 +: 64]),
    .sp_r_resp          (sp_r_resp[8 +: 2]),
    .sp_r_last          (sp_r_last[4]),
    .sp_r_final         (sp_r_final[4]),
    .sp_r_grant         (sp_r_grant[4]),
    .sp_b_valid         (sp_b_valid[4]),
    .sp_b_ini           (sp_b_ini[8 +: 2]),
    .sp_b_id            (sp_b_id[16 +: 4]),
    .sp_b_resp          (sp_b_resp[8 +: 2]),
    .sp_b_final         (sp_b_final[4]),
    .sp_b_grant         (sp_b_grant[4]),
    .cb_age_tick        (cb_age_tick[4]),
    .cb_age_limit       (cb_age_limit[32 +: 8]),
    .cb_release         (cb_release[4]),
    .cb_port_reset      (cb_port_reset[4]),
    .cb_inject_valid    (cb_inject_valid[4]),
    .cb_inject_table    (cb_inject_table[4]),
    .cb_inject_double   (cb_inject_double[4]),
    .cb_quarantine      (cb_quarantine[4]),
    .cb_releasable      (cb_releasable[4]),
    .cb_ecc_corrected   (cb_ecc_corrected[12 +: 3]),
    .cb_ecc_fatal       (cb_ecc_fatal[4]),
    .cb_late_drop       (cb_late_drop[8 +: 2]),
    .tgt_awid           (slice4_awid),
    .tgt_awaddr         (tgt4_awaddr),
    .tgt_awlen          (tgt4_awlen),
    .tgt_awsize         (tgt4_awsize),
    .tgt_awburst        (tgt4_awburst),
    .tgt_awlock         (),
    .tgt_awcache        (tgt4_awcache),
    .tgt_awprot         (tgt4_awprot),
    .tgt_awvalid        (slice4_awvalid),
    .tgt_awready        (tgt4_awready),
    .tgt_wdata          (tgt4_wdata),
    .tgt_wstrb          (tgt4_wstrb),
    .tgt_wlast          (tgt4_wlast),
    .tgt_wvalid         (slice4_wvalid),
    .tgt_wready         (tgt4_wready),
    .tgt_bid            (tgt4_bid),
    .tgt_bresp          (tgt4_bresp),
    .tgt_bvalid         (tgt4_bvalid),
    .tgt_bready         (slice4_bready),
    .tgt_arid           (slice4_arid),
    .tgt_araddr         (tgt4_araddr),
    .tgt_arlen          (tgt4_arlen),
    .tgt_arsize         (tgt4_arsize),
    .tgt_arburst        (tgt4_arburst),
    .tgt_arlock         (),
    .tgt_arcache        (tgt4_arcache),
    .tgt_arprot         (tgt4_arprot),
    .tgt_arvalid        (slice4_arvalid),
    .tgt_arready        (tgt4_arready),
    .tgt_rid            (tgt4_rid),
    .tgt_rdata          (tgt4_rdata),
    .tgt_rresp          (tgt4_rresp),
    .tgt_rlast          (tgt4_rlast),
    .tgt_rvalid         (tgt4_rvalid),
    .tgt_rready         (slice4_rready)
  );

  mir_slice u_slice5 (
    .clk                (clk),
    .rst_n              (rst_slice_n[5]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[11:10]),
    .scan_out           (scan_out[11:10]),
    .sp_ar_valid        (slice_ar_valid[20 +: 4]),
    .sp_ar_id           (sp_ar_id),
    .sp_ar_addr         (sp_ar_addr),
    .sp_ar_len          (sp_ar_len),
    .sp_ar_size         (sp_ar_size),
    .sp_ar_burst        (sp_ar_burst),
    .sp_ar_cache        (sp_ar_cache),
    .sp_ar_prot         (sp_ar_prot),
    .sp_ar_region       (sp_ar_region),
    .sp_ar_final        (sp_ar_final),
    .sp_ar_grant        (slice_ar_grant[20 +: 4]),
    .sp_aw_valid        (slice_aw_valid[20 +: 4]),
    .sp_aw_id           (sp_aw_id),
    .sp_aw_addr         (sp_aw_addr),
    .sp_aw_len          (sp_aw_len),
    .sp_aw_size         (sp_aw_size),
    .sp_aw_burst        (sp_aw_burst),
    .sp_aw_cache        (sp_aw_cache),
    .sp_aw_prot         (sp_aw_prot),
    .sp_aw_region       (sp_aw_region),
    .sp_aw_final        (sp_aw_final),
    .sp_aw_grant        (slice_aw_grant[20 +: 4]),
    .sp_w_valid         (slice_w_valid[20 +: 4]),
    .sp_w_data          (inner_w_data[768 +: 256]),
    .sp_w_strb          (inner_w_strb[96 +: 32]),
    .sp_w_last          (inner_w_last[12 +: 4]),
    .sp_w_ready         (slice_w_ready[20 +: 4]),
    .sp_r_valid         (sp_r_valid[5]),
    .sp_r_ini           (sp_r_ini[10 +: 2]),
    .sp_r_id            (sp_r_id[20 +: 4]),
    .sp_r_data          (sp_r_data[320 +: 64]),
    .sp_r_resp          (sp_r_resp[10 +: 2]),
    .sp_r_last          (sp_r_last[5]),
    .sp_r_final         (sp_r_final[5]),
    .sp_r_grant         (sp_r_grant[5]),
    .sp_b_valid         (sp_b_valid[5]),
    .sp_b_ini           (sp_b_ini[10 +: 2]),
    .sp_b_id            (sp_b_id[20 +: 4]),
    .sp_b_resp          (sp_b_resp[10 +: 2]),
    .sp_b_final         (sp_b_final[5]),
    .sp_b_grant         (sp_b_grant[5]),
    .cb_age_tick        (cb_age_tick[5]),
    .cb_age_limit       (cb_age_limit[40 +: 8]),
    .cb_release         (cb_release[5]),
    .cb_port_reset      (cb_port_reset[5]),
    .cb_inject_valid    (cb_inject_valid[5]),
    .cb_inject_table    (cb_inject_table[5]),
    .cb_inject_double   (cb_inject_double[5]),
    .cb_quarantine      (cb_quarantine[5]),
    .cb_releasable      (cb_releasable[5]),
    .cb_ecc_corrected   (cb_ecc_corrected[15 +: 3]),
    .cb_ecc_fatal       (cb_ecc_fatal[5]),
    .cb_late_drop       (cb_late_drop[10 +: 2]),
    .tgt_awid           (slice5_awid),
    .tgt_awaddr         (tgt5_awaddr),
    .tgt_awlen          (tgt5_awlen),
    .tgt_awsize         (tgt5_awsize),
    .tgt_awburst        (tgt5_awburst),
    .tgt_awlock         (),
    .tgt_awcache        (tgt5_awcache),
    .tgt_awprot         (tgt5_awprot),
    .tgt_awvalid        (slice5_awvalid),
    .tgt_awready        (tgt5_awready),
    .tgt_wdata          (tgt5_wdata),
    .tgt_wstrb          (tgt5_wstrb),
    .tgt_wlast          (tgt5_wlast),
    .tgt_wvalid         (slice5_wvalid),
    .tgt_wready         (tgt5_wready),
    .tgt_bid            (tgt5_bid),
    .tgt_bresp          (tgt5_bresp),
    .tgt_bvalid         (tgt5_bvalid),
    .tgt_bready         (slice5_bready),
    .tgt_arid           (slice5_arid),
    .tgt_araddr         (tgt5_araddr),
    .tgt_arlen          (tgt5_arlen),
    .tgt_arsize         (tgt5_arsize),
    .tgt_arburst        (tgt5_arburst),
    .tgt_arlock         (),
    .tgt_arcache        (tgt5_arcache),
    .tgt_arprot         (tgt5_arprot),
    .tgt_arvalid        (slice5_arvalid),
    .tgt_arready        (tgt5_arready),
    .tgt_rid            (tgt5_rid),
    .tgt_rdata          (tgt5_rdata),
    .tgt_rresp          (tgt5_rresp),
    .tgt_rlast          (tgt5_rlast),
    .tgt_rvalid         (tgt5_rvalid),
    .tgt_rready         (slice5_rready)
  );

  mir_slice u_slice6 (
    .clk                (clk),
    .rst_n              (rst_slice_n[6]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[13:12]),
    .scan_out           (scan_out[13:12]),
    .sp_ar_valid        (slice_ar_valid[24 +: 4]),
    .sp_ar_id           (north_ar_id),
    .sp_ar_addr         (north_ar_addr),
    .sp_ar_len          (north_ar_len),
    .sp_ar_size         (north_ar_size),
    .sp_ar_burst        (north_ar_burst),
    .sp_ar_cache        (north_ar_cache),
    .sp_ar_prot         (north_ar_prot),
    .sp_ar_region       (north_ar_region),
    .sp_ar_final        (north_ar_final),
    .sp_ar_grant        (slice_ar_grant[24 +: 4]),
    .sp_aw_valid        (slice_aw_valid[24 +: 4]),
    .sp_aw_id           (north_aw_id),
    .sp_aw_addr         (north_aw_addr),
    .sp_aw_len          (north_aw_len),
    .sp_aw_size         (north_aw_size),
    .sp_aw_burst        (north_aw_burst),
    .sp_aw_cache        (north_aw_cache),
    .sp_aw_prot         (north_aw_prot),
    .sp_aw_region       (north_aw_region),
    .sp_aw_final        (north_aw_final),
    .sp_aw_grant        (slice_aw_grant[24 +: 4]),
    .sp_w_valid         (slice_w_valid[24 +: 4]),
    .sp_w_data          (north_w_data[0 +: 256]),
    .sp_w_strb          (north_w_strb[0 +: 32]),
    .sp_w_last          (north_w_last[0 +: 4]),
    .sp_w_ready         (slice_w_ready[24 +: 4]),
    .sp_r_valid         (sp_r_valid[6]),
    .sp_r_ini           (sp_r_ini[12 +: 2]),
    .sp_r_id            (sp_r_id[24 +: 4]),
    .sp_r_data          (sp_r_data[384 +: 64]),
    .sp_r_resp          (sp_r_resp[12 +: 2]),
    .sp_r_last          (sp_r_last[6]),
    .sp_r_final         (sp_r_final[6]),
    .sp_r_grant         (sp_r_grant[6]),
    .sp_b_valid         (sp_b_valid[6]),
    .sp_b_ini           (sp_b_ini[12 +: 2]),
    .sp_b_id            (sp_b_id[24 +: 4]),
    .sp_b_resp          (sp_b_resp[12 +: 2]),
    .sp_b_final         (sp_b_final[6]),
    .sp_b_grant         (sp_b_grant[6]),
    .cb_age_tick        (cb_age_tick[6]),
    .cb_age_limit       (cb_age_limit[48 +: 8]),
    .cb_release         (cb_release[6]),
    .cb_port_reset      (cb_port_reset[6]),
    .cb_inject_valid    (cb_inject_valid[6]),
    .cb_inject_table    (cb_inject_table[6]),
    .cb_inject_double   (cb_inject_double[6]),
    .cb_quarantine      (cb_quarantine[6]),
    .cb_releasable      (cb_releasable[6]),
    .cb_ecc_corrected   (cb_ecc_corrected[18 +: 3]),
    .cb_ecc_fatal       (cb_ecc_fatal[6]),
    .cb_late_drop       (cb_late_drop[12 +: 2]),
    .tgt_awid           (slice6_awid),
    .tgt_awaddr         (tgt6_awaddr),
    .tgt_awlen          (tgt6_awlen),
    .tgt_awsize         (tgt6_awsize),
    .tgt_awburst        (tgt6_awburst),
    .tgt_awlock         (),
    .tgt_awcache        (tgt6_awcache),
    .tgt_awprot         (tgt6_awprot),
    .tgt_awvalid        (slice6_awvalid),
    .tgt_awready        (tgt6_awready),
    .tgt_wdata          (tgt6_wdata),
    .tgt_wstrb          (tgt6_wstrb),
    .tgt_wlast          (tgt6_wlast),
    .tgt_wvalid         (slice6_wvalid),
    .tgt_wready         (tgt6_wready),
    .tgt_bid            (tgt6_bid),
    .tgt_bresp          (tgt6_bresp),
    .tgt_bvalid         (tgt6_bvalid),
    .tgt_bready         (slice6_bready),
    .tgt_arid           (slice6_arid),
    .tgt_araddr         (tgt6_araddr),
    .tgt_arlen          (tgt6_arlen),
    .tgt_arsize         (tgt6_arsize),
    .tgt_arburst        (tgt6_arburst),
    .tgt_arlock         (),
    .tgt_arcache        (tgt6_arcache),
    .tgt_arprot         (tgt6_arprot),
    .tgt_arvalid        (slice6_arvalid),
    .tgt_arready        (tgt6_arready),
    .tgt_rid            (tgt6_rid),
    .tgt_rdata          (tgt6_rdata),
    .tgt_rresp          (tgt6_rresp),
    .tgt_rlast          (tgt6_rlast),
    .tgt_rvalid         (tgt6_rvalid),
    .tgt_rready         (slice6_rready)
  );

  mir_slice u_slice7 (
    .clk                (clk),
    .rst_n              (rst_slice_n[7]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[15:14]),
    .scan_out           (scan_out[15:14]),
    .sp_ar_valid        (slice_ar_valid[28 +: 4]),
    .sp_ar_id           (north_ar_id),
    .sp_ar_addr         (north_ar_addr),
    .sp_ar_len          (north_ar_len),
    .sp_ar_size         (north_ar_size),
    .sp_ar_burst        (north_ar_burst),
    .sp_ar_cache        (north_ar_cache),
    .sp_ar_prot         (north_ar_prot),
    .sp_ar_region       (north_ar_region),
    .sp_ar_final        (north_ar_final),
    .sp_ar_grant        (slice_ar_grant[28 +: 4]),
    .sp_aw_valid        (slice_aw_valid[28 +: 4]),
    .sp_aw_id           (north_aw_id),
    .sp_aw_addr         (north_aw_addr),
    .sp_aw_len          (north_aw_len),
    .sp_aw_size         (north_aw_size),
    .sp_aw_burst        (north_aw_burst),
    .sp_aw_cache        (north_aw_cache),
    .sp_aw_prot         (north_aw_prot),
    .sp_aw_region       (north_aw_region),
    .sp_aw_final        (north_aw_final),
    .sp_aw_grant        (slice_aw_grant[28 +: 4]),
    .sp_w_valid         (slice_w_valid[28 +: 4]),
    .sp_w_data          (north_w_data[256 +: 256]),
    .sp_w_strb          (north_w_strb[32 +: 32]),
    .sp_w_last          (north_w_last[4 +: 4]),
    .sp_w_ready         (slice_w_ready[28 +: 4]),
    .sp_r_valid         (sp_r_valid[7]),
    .sp_r_ini           (sp_r_ini[14 +: 2]),
    .sp_r_id            (sp_r_id[28 +: 4]),
    .sp_r_data          (sp_r_data[448 +: 64]),
    .sp_r_resp          (sp_r_resp[14 +: 2]),
    .sp_r_last          (sp_r_last[7]),
    .sp_r_final         (sp_r_final[7]),
    .sp_r_grant         (sp_r_grant[7]),
    .sp_b_valid         (sp_b_valid[7]),
    .sp_b_ini           (sp_b_ini[14 +: 2]),
    .sp_b_id            (sp_b_id[28 +: 4]),
    .sp_b_resp          (sp_b_resp[14 +: 2]),
    .sp_b_final         (sp_b_final[7]),
    .sp_b_grant         (sp_b_grant[7]),
    .cb_age_tick        (cb_age_tick[7]),
    .cb_age_limit       (cb_age_limit[56 +: 8]),
    .cb_release         (cb_release[7]),
    .cb_port_reset      (cb_port_reset[7]),
    .cb_inject_valid    (cb_inject_valid[7]),
    .cb_inject_table    (cb_inject_table[7]),
    .cb_inject_double   (cb_inject_double[7]),
    .cb_quarantine      (cb_quarantine[7]),
    .cb_releasable      (cb_releasable[7]),
    .cb_ecc_corrected   (cb_ecc_corrected[21 +: 3]),
    .cb_ecc_fatal       (cb_ecc_fatal[7]),
    .cb_late_drop       (cb_late_drop[14 +: 2]),
    .tgt_awid           (slice7_awid),
    .tgt_awaddr         (tgt7_awaddr),
    .tgt_awlen          (tgt7_awlen),
    .tgt_awsize         (tgt7_awsize),
    .tgt_awburst        (tgt7_awburst),
    .tgt_awlock         (),
    .tgt_awcache        (tgt7_awcache),
    .tgt_awprot         (tgt7_awprot),
    .tgt_awvalid        (slice7_awvalid),
    .tgt_awready        (tgt7_awready),
    .tgt_wdata          (tgt7_wdata),
    .tgt_wstrb          (tgt7_wstrb),
    .tgt_wlast          (tgt7_wlast),
    .tgt_wvalid         (slice7_wvalid),
    .tgt_wready         (tgt7_wready),
    .tgt_bid            (tgt7_bid),
    .tgt_bresp          (tgt7_bresp),
    .tgt_bvalid         (tgt7_bvalid),
    .tgt_bready         (slice7_bready),
    .tgt_arid           (slice7_arid),
    .tgt_araddr         (tgt7_araddr),
    .tgt_arlen          (tgt7_arlen),
    .tgt_arsize         (tgt7_arsize),
    .tgt_arburst        (tgt7_arburst),
    .tgt_arlock         (),
    .tgt_arcache        (tgt7_arcache),
    .tgt_arprot         (tgt7_arprot),
    .tgt_arvalid        (slice7_arvalid),
    .tgt_arready        (tgt7_arready),
    .tgt_rid            (tgt7_rid),
    .tgt_rdata          (tgt7_rdata),
    .tgt_rresp          (tgt7_rresp),
    .tgt_rlast          (tgt7_rlast),
    .tgt_rvalid         (tgt7_rvalid),
    .tgt_rready         (slice7_rready)
  );

endmodule
