// Vanern-MIR top-level testbench
module mir_tb;

  import mir_tb_pkg::*;
  import mir_ref_model_pkg::*;

  // Clocks and resets
  logic clk;
  logic clk_cfg;
  logic rst_n;
  logic rst_cfg_n;
  real period_ns;
  string test_name;
  int seed;
  longint cycle_limit;

  // Initiator ports
  logic [3:0]  ini_awid    [INITIATORS];
  logic [39:0] ini_awaddr  [INITIATORS];
  logic [7:0]  ini_awlen   [INITIATORS];
  logic [2:0]  ini_awsize  [INITIATORS];
  logic [1:0]  ini_awburst [INITIATORS];
  logic        ini_awlock  [INITIATORS];
  logic [3:0]  ini_awcache [INITIATORS];
  logic [2:0]  ini_awprot  [INITIATORS];
  logic        ini_awvalid [INITIATORS];
  logic        ini_awready [INITIATORS];
  logic [63:0] ini_wdata   [INITIATORS];
  logic [7:0]  ini_wstrb   [INITIATORS];
  logic        ini_wlast   [INITIATORS];
  logic        ini_wvalid  [INITIATORS];
  logic        ini_wready  [INITIATORS];
  logic [3:0]  ini_bid     [INITIATORS];
  logic [1:0]  ini_bresp   [INITIATORS];
  logic        ini_bvalid  [INITIATORS];
  logic        ini_bready  [INITIATORS];
  logic [3:0]  ini_arid    [INITIATORS];
  logic [39:0] ini_araddr  [INITIATORS];
  logic [7:0]  ini_arlen   [INITIATORS];
  logic [2:0]  ini_arsize  [INITIATORS];
  logic [1:0]  ini_arburst [INITIATORS];
  logic        ini_arlock  [INITIATORS];
  logic [3:0]  ini_arcache [INITIATORS];
  logic [2:0]  ini_arprot  [INITIATORS];
  logic        ini_arvalid [INITIATORS];
  logic        ini_arready [INITIATORS];
  logic [3:0]  ini_rid     [INITIATORS];
  logic [63:0] ini_rdata   [INITIATORS];
  logic [1:0]  ini_rresp   [INITIATORS];
  logic        ini_rlast   [INITIATORS];
  logic        ini_rvalid  [INITIATORS];
  logic        ini_rready  [INITIATORS];

  // Target ports
  logic [6:0]  tgt_awid    [CHANNELS];
  logic [39:0] tgt_awaddr  [CHANNELS];
  logic [7:0]  tgt_awlen   [CHANNELS];
  logic [2:0]  tgt_awsize  [CHANNELS];
  logic [1:0]  tgt_awburst [CHANNELS];
  logic        tgt_awlock  [CHANNELS];
  logic [3:0]  tgt_awcache [CHANNELS];
  logic [2:0]  tgt_awprot  [CHANNELS];
  logic        tgt_awvalid [CHANNELS];
  logic        tgt_awready [CHANNELS];
  logic [63:0] tgt_wdata   [CHANNELS];
  logic [7:0]  tgt_wstrb   [CHANNELS];
  logic        tgt_wlast   [CHANNELS];
  logic        tgt_wvalid  [CHANNELS];
  logic        tgt_wready  [CHANNELS];
  logic [6:0]  tgt_bid     [CHANNELS];
  logic [1:0]  tgt_bresp   [CHANNELS];
  logic        tgt_bvalid  [CHANNELS];
  logic        tgt_bready  [CHANNELS];
  logic [6:0]  tgt_arid    [CHANNELS];
  logic [39:0] tgt_araddr  [CHANNELS];
  logic [7:0]  tgt_arlen   [CHANNELS];
  logic [2:0]  tgt_arsize  [CHANNELS];
  logic [1:0]  tgt_arburst [CHANNELS];
  logic        tgt_arlock  [CHANNELS];
  logic [3:0]  tgt_arcache [CHANNELS];
  logic [2:0]  tgt_arprot  [CHANNELS];
  logic        tgt_arvalid [CHANNELS];
  logic        tgt_arready [CHANNELS];
  logic [6:0]  tgt_rid     [CHANNELS];
  logic [63:0] tgt_rdata   [CHANNELS];
  logic [1:0]  tgt_rresp   [CHANNELS];
  logic        tgt_rlast   [CHANNELS];
  logic        tgt_rvalid  [CHANNELS];
  logic        tgt_rready  [CHANNELS];

  // AXI4-Lite port
  logic [11:0] cfg_awaddr;
  logic        cfg_awvalid;
  logic        cfg_awready;
  logic [31:0] cfg_wdata;
  logic [3:0]  cfg_wstrb;
  logic        cfg_wvalid;
  logic        cfg_wready;
  logic [1:0]  cfg_bresp;
  logic        cfg_bvalid;
  logic        cfg_bready;
  logic [11:0] cfg_araddr;
  logic        cfg_arvalid;
  logic        cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        cfg_rvalid;
  logic        cfg_rready;

  // Fault outputs, scan
  logic        flt_irq;
  logic [7:0]  flt_quarantine;
  logic        flt_lockstep;
  logic        flt_uncorrectable;
  logic        scan_en;
  logic        test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  // Bench state
  logic core_reset_flag;
  logic targets_follow_core;
  logic target_own_reset [CHANNELS];
  logic target_reset [CHANNELS];
  logic [7:0] quarantine_allowed;
  logic [7:0] port_reset_mask;
  longint port_reset_from [CHANNELS];
  int quarantined_for [CHANNELS];
  logic lockstep_allowed;
  logic uncorrectable_allowed;
  longint last_progress;
  int address_serial;
  bit verbose;

  initial begin
    clk = 1'b0;
    clk_cfg = 1'b0;
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 20'd0;
    cfg_awaddr = 12'd0;
    cfg_awvalid = 1'b0;
    cfg_wdata = 32'd0;
    cfg_wstrb = 4'd0;
    cfg_wvalid = 1'b0;
    cfg_bready = 1'b1;
    cfg_araddr = 12'd0;
    cfg_arvalid = 1'b0;
    cfg_rready = 1'b1;
    core_reset_flag = 1'b1;
    targets_follow_core = 1'b1;
    quarantine_allowed = 8'h00;
    lockstep_allowed = 1'b0;
    uncorrectable_allowed = 1'b0;
    last_progress = 0;
    address_serial = 1;
    port_reset_mask = 8'h00;
    for (int c = 0; c < CHANNELS; c++) begin
      target_own_reset[c] = 1'b0;
      port_reset_from[c] = 0;
      quarantined_for[c] = 0;
    end
  end

  // Design under test
  `define MIR_TB_INITIATOR(n) \
    .ini``n``_awid(ini_awid[n]), .ini``n``_awaddr(ini_awaddr[n]), .ini``n``_awlen(ini_awlen[n]), \
    .ini``n``_awsize(ini_awsize[n]), .ini``n``_awburst(ini_awburst[n]), .ini``n``_awlock(ini_awlock[n]), \
    .ini``n``_awcache(ini_awcache[n]), .ini``n``_awprot(ini_awprot[n]), .ini``n``_awvalid(ini_awvalid[n]), \
    .ini``n``_awready(ini_awready[n]), .ini``n``_wdata(ini_wdata[n]), .ini``n``_wstrb(ini_wstrb[n]), \
    .ini``n``_wlast(ini_wlast[n]), .ini``n``_wvalid(ini_wvalid[n]), .ini``n``_wready(ini_wready[n]), \
    .ini``n``_bid(ini_bid[n]), .ini``n``_bresp(ini_bresp[n]), .ini``n``_bvalid(ini_bvalid[n]), \
    .ini``n``_bready(ini_bready[n]), .ini``n``_arid(ini_arid[n]), .ini``n``_araddr(ini_araddr[n]), \
    .ini``n``_arlen(ini_arlen[n]), .ini``n``_arsize(ini_arsize[n]), .ini``n``_arburst(ini_arburst[n]), \
    .ini``n``_arlock(ini_arlock[n]), .ini``n``_arcache(ini_arcache[n]), .ini``n``_arprot(ini_arprot[n]), \
    .ini``n``_arvalid(ini_arvalid[n]), .ini``n``_arready(ini_arready[n]), .ini``n``_rid(ini_rid[n]), \
    .ini``n``_rdata(ini_rdata[n]), .ini``n``_rresp(ini_rresp[n]), .ini``n``_rlast(ini_rlast[n]), \
    .ini``n``_rvalid(ini_rvalid[n]), .ini``n``_rready(ini_rready[n])

  `define MIR_TB_TARGET(n) \
    .tgt``n``_awid(tgt_awid[n]), .tgt``n``_awaddr(tgt_awaddr[n]), .tgt``n``_awlen(tgt_awlen[n]), \
    .tgt``n``_awsize(tgt_awsize[n]), .tgt``n``_awburst(tgt_awburst[n]), .tgt``n``_awlock(tgt_awlock[n]), \
    .tgt``n``_awcache(tgt_awcache[n]), .tgt``n``_awprot(tgt_awprot[n]), .tgt``n``_awvalid(tgt_awvalid[n]), \
    .tgt``n``_awready(tgt_awready[n]), .tgt``n``_wdata(tgt_wdata[n]), .tgt``n``_wstrb(tgt_wstrb[n]), \
    .tgt``n``_wlast(tgt_wlast[n]), .tgt``n``_wvalid(tgt_wvalid[n]), .tgt``n``_wready(tgt_wready[n]), \
    .tgt``n``_bid(tgt_bid[n]), .tgt``n``_bresp(tgt_bresp[n]), .tgt``n``_bvalid(tgt_bvalid[n]), \
    .tgt``n``_bready(tgt_bready[n]), .tgt``n``_arid(tgt_arid[n]), .tgt``n``_araddr(tgt_araddr[n]), \
    .tgt``n``_arlen(tgt_arlen[n]), .tgt``n``_arsize(tgt_arsize[n]), .tgt``n``_arburst(tgt_arburst[n]), \
    .tgt``n``_arlock(tgt_arlock[n]), .tgt``n``_arcache(tgt_arcache[n]), .tgt``n``_arprot(tgt_arprot[n]), \
    .tgt``n``_arvalid(tgt_arvalid[n]), .tgt``n``_arready(tgt_arready[n]), .tgt``n``_rid(tgt_rid[n]), \
    .tgt``n``_rdata(tgt_rdata[n]), .tgt``n``_rresp(tgt_rresp[n]), .tgt``n``_rlast(tgt_rlast[n]), \
    .tgt``n``_rvalid(tgt_rvalid[n]), .tgt``n``_rready(tgt_rready[n])

  mir_top dut (
    .clk               (clk),
    .clk_cfg           (clk_cfg),
    .rst_n             (rst_n),
    .rst_cfg_n         (rst_cfg_n),
    `MIR_TB_INITIATOR(0),
    `MIR_TB_INITIATOR(1),
    `MIR_TB_INITIATOR(2),
    `MIR_TB_INITIATOR(3),
    `MIR_TB_TARGET(0),
    `MIR_TB_TARGET(1),
    `MIR_TB_TARGET(2),
    `MIR_TB_TARGET(3),
    `MIR_TB_TARGET(4),
    `MIR_TB_TARGET(5),
    `MIR_TB_TARGET(6),
    `MIR_TB_TARGET(7),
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
    .flt_irq           (flt_irq),
    .flt_quarantine    (flt_quarantine),
    .flt_lockstep      (flt_lockstep),
    .flt_uncorrectable (flt_uncorrectable),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  `undef MIR_TB_INITIATOR
  `undef MIR_TB_TARGET

  // Initiator and target models with their protocol assertions
  for (genvar i = 0; i < INITIATORS; i++) begin : g_initiator
    mir_tb_initiator #(.INDEX(i)) u_initiator (
      .clk(clk), .core_reset(core_reset_flag),
      .awid(ini_awid[i]), .awaddr(ini_awaddr[i]), .awlen(ini_awlen[i]), .awsize(ini_awsize[i]),
      .awburst(ini_awburst[i]), .awlock(ini_awlock[i]), .awcache(ini_awcache[i]), .awprot(ini_awprot[i]),
      .awvalid(ini_awvalid[i]), .awready(ini_awready[i]),
      .wdata(ini_wdata[i]), .wstrb(ini_wstrb[i]), .wlast(ini_wlast[i]), .wvalid(ini_wvalid[i]),
      .wready(ini_wready[i]),
      .bid(ini_bid[i]), .bresp(ini_bresp[i]), .bvalid(ini_bvalid[i]), .bready(ini_bready[i]),
      .arid(ini_arid[i]), .araddr(ini_araddr[i]), .arlen(ini_arlen[i]), .arsize(ini_arsize[i]),
      .arburst(ini_arburst[i]), .arlock(ini_arlock[i]), .arcache(ini_arcache[i]), .arprot(ini_arprot[i]),
      .arvalid(ini_arvalid[i]), .arready(ini_arready[i]),
      .rid(ini_rid[i]), .rdata(ini_rdata[i]), .rresp(ini_rresp[i]), .rlast(ini_rlast[i]),
      .rvalid(ini_rvalid[i]), .rready(ini_rready[i])
    );

    mir_tb_axi_check #(.NAME($sformatf("ini%0d", i)), .ID_WIDTH(4)) u_check (
      .clk(clk), .active(!core_reset_flag),
      .awid(ini_awid[i]), .awaddr(ini_awaddr[i]), .awlen(ini_awlen[i]), .awsize(ini_awsize[i]),
      .awburst(ini_awburst[i]), .awlock(ini_awlock[i]), .awcache(ini_awcache[i]), .awprot(ini_awprot[i]),
      .awvalid(ini_awvalid[i]), .awready(ini_awready[i]),
      .wdata(ini_wdata[i]), .wstrb(ini_wstrb[i]), .wlast(ini_wlast[i]), .wvalid(ini_wvalid[i]),
      .wready(ini_wready[i]),
      .bid(ini_bid[i]), .bresp(ini_bresp[i]), .bvalid(ini_bvalid[i]), .bready(ini_bready[i]),
      .arid(ini_arid[i]), .araddr(ini_araddr[i]), .arlen(ini_arlen[i]), .arsize(ini_arsize[i]),
      .arburst(ini_arburst[i]), .arlock(ini_arlock[i]), .arcache(ini_arcache[i]), .arprot(ini_arprot[i]),
      .arvalid(ini_arvalid[i]), .arready(ini_arready[i]),
      .rid(ini_rid[i]), .rdata(ini_rdata[i]), .rresp(ini_rresp[i]), .rlast(ini_rlast[i]),
      .rvalid(ini_rvalid[i]), .rready(ini_rready[i])
    );
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_target
    assign target_reset[c] = (core_reset_flag && targets_follow_core) || target_own_reset[c];

    mir_tb_target #(.CHANNEL(c)) u_target (
      .clk(clk), .reset(target_reset[c]),
      .awid(tgt_awid[c]), .awaddr(tgt_awaddr[c]), .awlen(tgt_awlen[c]), .awsize(tgt_awsize[c]),
      .awburst(tgt_awburst[c]), .awlock(tgt_awlock[c]), .awcache(tgt_awcache[c]), .awprot(tgt_awprot[c]),
      .awvalid(tgt_awvalid[c]), .awready(tgt_awready[c]),
      .wdata(tgt_wdata[c]), .wstrb(tgt_wstrb[c]), .wlast(tgt_wlast[c]), .wvalid(tgt_wvalid[c]),
      .wready(tgt_wready[c]),
      .bid(tgt_bid[c]), .bresp(tgt_bresp[c]), .bvalid(tgt_bvalid[c]), .bready(tgt_bready[c]),
      .arid(tgt_arid[c]), .araddr(tgt_araddr[c]), .arlen(tgt_arlen[c]), .arsize(tgt_arsize[c]),
      .arburst(tgt_arburst[c]), .arlock(tgt_arlock[c]), .arcache(tgt_arcache[c]), .arprot(tgt_arprot[c]),
      .arvalid(tgt_arvalid[c]), .arready(tgt_arready[c]),
      .rid(tgt_rid[c]), .rdata(tgt_rdata[c]), .rresp(tgt_rresp[c]), .rlast(tgt_rlast[c]),
      .rvalid(tgt_rvalid[c]), .rready(tgt_rready[c])
    );

    mir_tb_axi_check #(.NAME($sformatf("tgt%0d", c)), .ID_WIDTH(7), .CHANNEL(c)) u_check (
      .clk(clk), .active(!core_reset_flag && !target_reset[c]),
      .awid(tgt_awid[c]), .awaddr(tgt_awaddr[c]), .awlen(tgt_awlen[c]), .awsize(tgt_awsize[c]),
      .awburst(tgt_awburst[c]), .awlock(tgt_awlock[c]), .awcache(tgt_awcache[c]), .awprot(tgt_awprot[c]),
      .awvalid(tgt_awvalid[c]), .awready(tgt_awready[c]),
      .wdata(tgt_wdata[c]), .wstrb(tgt_wstrb[c]), .wlast(tgt_wlast[c]), .wvalid(tgt_wvalid[c]),
      .wready(tgt_wready[c]),
      .bid(tgt_bid[c]), .bresp(tgt_bresp[c]), .bvalid(tgt_bvalid[c]), .bready(tgt_bready[c]),
      .arid(tgt_arid[c]), .araddr(tgt_araddr[c]), .arlen(tgt_arlen[c]), .arsize(tgt_arsize[c]),
      .arburst(tgt_arburst[c]), .arlock(tgt_arlock[c]), .arcache(tgt_arcache[c]), .arprot(tgt_arprot[c]),
      .arvalid(tgt_arvalid[c]), .arready(tgt_arready[c]),
      .rid(tgt_rid[c]), .rdata(tgt_rdata[c]), .rresp(tgt_rresp[c]), .rlast(tgt_rlast[c]),
      .rvalid(tgt_rvalid[c]), .rready(tgt_rready[c])
    );
  end

  // Write beats taken at each target port, all and zero-strobe
  int w_beats_taken [CHANNELS];
  int zero_strobe_beats [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_zero_strobe
    initial w_beats_taken[c] = 0;
    initial zero_strobe_beats[c] = 0;
    always @(posedge clk) if (tgt_wvalid[c] && tgt_wready[c]) w_beats_taken[c]++;
    always @(posedge clk) if (tgt_wvalid[c] && tgt_wready[c] && tgt_wstrb[c] == 8'h00) zero_strobe_beats[c]++;
  end

  // ---------------------------------------------------------------------------------------------
  // Clocks. clk_cfg toggles on every rising edge of clk in the same time step, so its rising
  // edges coincide with every other rising edge of clk.

  realtime cfg_edge_time;

  initial begin
    period_ns = 1.176;
    cfg_edge_time = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0 * 1ns);
      if (!clk_cfg) cfg_edge_time = $realtime;
      clk = 1'b1;
      clk_cfg = !clk_cfg;
      #(period_ns / 2.0 * 1ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle_count <= cycle_count + 1;

  // A string condition on string operands, which keeps the shorter one free of padding
  function automatic string choose(bit condition, string chosen, string other);
    return condition ? chosen : other;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Reset behaviour at the ports

  int core_low_edges;
  int core_high_edges;
  int cfg_low_edges;
  int cfg_high_edges;
  bit core_was_reset;
  bit cfg_was_reset;

  initial begin
    core_low_edges = 0;
    core_high_edges = 0;
    cfg_low_edges = 0;
    cfg_high_edges = 0;
    core_was_reset = 1'b0;
    cfg_was_reset = 1'b0;
  end

  // The port outputs come from registers with a synchronous reset, so they are judged from the
  // second edge of a reset on, and through the two edges of the synchronizer after its release.
  function automatic bit core_in_reset();
    return (core_low_edges >= 2) || (core_was_reset && core_high_edges >= 1 && core_high_edges <= 2);
  endfunction

  // The slices take the reset through two more register stages, so the target ports are judged
  // from the sample that follows the third edge of a reset.
  function automatic bit slices_in_reset();
    return (core_low_edges >= 4) || (core_was_reset && core_high_edges >= 1 && core_high_edges <= 2);
  endfunction

  // No handshake completes at an edge at which a reset pin is low, the first one included, since
  // every port's readies and valids are gated by the asynchronously asserted synchronizer output.
  // The power-up reset is left out: its pins start low with no falling edge, so the synchronizers
  // of a random start only clear at the first clock edge.
  bit core_pin_released;
  bit cfg_pin_released;

  initial begin
    core_pin_released = 1'b0;
    cfg_pin_released = 1'b0;
  end

  always @(posedge clk) if (rst_n) core_pin_released = 1'b1;
  always @(posedge clk_cfg) if (rst_cfg_n) cfg_pin_released = 1'b1;

  always @(posedge clk) begin
    if (!rst_n && core_pin_released) begin
      for (int i = 0; i < INITIATORS; i++) begin
        if ((ini_awvalid[i] && ini_awready[i]) || (ini_wvalid[i] && ini_wready[i]) ||
            (ini_arvalid[i] && ini_arready[i]) || (ini_rvalid[i] && ini_rready[i]) ||
            (ini_bvalid[i] && ini_bready[i])) begin
          fail($sformatf("ini%0d handshake at edge %0d of a core reset (aw %b%b w %b%b ar %b%b r %b%b b %b%b)", i,
                         core_low_edges + 1, ini_awvalid[i], ini_awready[i], ini_wvalid[i], ini_wready[i],
                         ini_arvalid[i], ini_arready[i], ini_rvalid[i], ini_rready[i], ini_bvalid[i], ini_bready[i]));
        end
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if ((tgt_awvalid[c] && tgt_awready[c]) || (tgt_wvalid[c] && tgt_wready[c]) ||
            (tgt_arvalid[c] && tgt_arready[c]) || (tgt_rvalid[c] && tgt_rready[c]) ||
            (tgt_bvalid[c] && tgt_bready[c])) begin
          fail($sformatf("tgt%0d handshake at edge %0d of a core reset (aw %b%b w %b%b ar %b%b r %b%b b %b%b)", c,
                         core_low_edges + 1, tgt_awvalid[c], tgt_awready[c], tgt_wvalid[c], tgt_wready[c],
                         tgt_arvalid[c], tgt_arready[c], tgt_rvalid[c], tgt_rready[c], tgt_bvalid[c], tgt_bready[c]));
        end
      end
    end
  end

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n && cfg_pin_released && ((cfg_awvalid && cfg_awready) || (cfg_wvalid && cfg_wready) || (cfg_arvalid && cfg_arready) ||
                       (cfg_bvalid && cfg_bready) || (cfg_rvalid && cfg_rready))) begin
      fail($sformatf("cfg handshake at edge %0d of an AXI4-Lite reset (aw %b%b w %b%b ar %b%b b %b%b r %b%b)",
                     cfg_low_edges + 1, cfg_awvalid, cfg_awready, cfg_wvalid, cfg_wready, cfg_arvalid, cfg_arready,
                     cfg_bvalid, cfg_bready, cfg_rvalid, cfg_rready));
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges >= 2) core_was_reset = 1'b1;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end
    if (core_in_reset()) begin
      for (int i = 0; i < INITIATORS; i++) begin
        assert (!ini_awready[i] && !ini_wready[i] && !ini_arready[i] && !ini_rvalid[i] && !ini_bvalid[i])
        else fail($sformatf("ini%0d ready or valid high while the core is in reset (aw %b w %b ar %b r %b b %b)",
                            i, ini_awready[i], ini_wready[i], ini_arready[i], ini_rvalid[i], ini_bvalid[i]));
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (slices_in_reset())
        assert (!tgt_awvalid[c] && !tgt_wvalid[c] && !tgt_arvalid[c] && !tgt_rready[c] && !tgt_bready[c])
        else fail($sformatf("tgt%0d valid or ready high while the core is in reset, edge %0d low %0d high (aw %b w %b ar %b rready %b bready %b)",
                            c, core_low_edges, core_high_edges, tgt_awvalid[c], tgt_wvalid[c], tgt_arvalid[c], tgt_rready[c], tgt_bready[c]));
      end
      assert (!flt_irq && flt_quarantine == 8'h00 && !flt_lockstep && !flt_uncorrectable)
      else fail("fault output high while the core is in reset");
      last_progress = cycle_count;
    end
    // The cycle after the core reset synchronizer releases: the port gates are open, and every
    // gated ready, valid and fault output is still low, since the ingress buffers, the registers
    // and the slices left reset at the same edge or later. So the release never passes through a gate to a port, which the
    // functional constraints' false path from the synchronizer to these ports rests on.
    if (core_was_reset && core_high_edges == 3) begin
      for (int i = 0; i < INITIATORS; i++) begin
        assert (!ini_awready[i] && !ini_wready[i] && !ini_arready[i] && !ini_rvalid[i] && !ini_bvalid[i])
        else fail($sformatf("ini%0d ready or valid high in the cycle after the core reset's release (aw %b w %b ar %b r %b b %b)",
                            i, ini_awready[i], ini_wready[i], ini_arready[i], ini_rvalid[i], ini_bvalid[i]));
      end
      for (int c = 0; c < CHANNELS; c++) begin
        assert (!tgt_awvalid[c] && !tgt_wvalid[c] && !tgt_arvalid[c] && !tgt_rready[c] && !tgt_bready[c])
        else fail($sformatf("tgt%0d valid or ready high in the cycle after the core reset's release (aw %b w %b ar %b rready %b bready %b)",
                            c, tgt_awvalid[c], tgt_wvalid[c], tgt_arvalid[c], tgt_rready[c], tgt_bready[c]));
      end
      assert (!flt_irq && flt_quarantine == 8'h00 && !flt_lockstep && !flt_uncorrectable)
      else fail($sformatf("fault output high in the cycle after the core reset's release (irq %b quarantine %h lockstep %b uncorrectable %b)",
                          flt_irq, flt_quarantine, flt_lockstep, flt_uncorrectable));
    end
  end

  // Core reset as the cfg_ port sees it. The slave takes rst_n from a synchronizer on clk_cfg that
  // samples the assertion, so its readies fall at the second or third rising edge of clk_cfg after
  // rst_n falls, never at the first, and stay low until the second or third edge after rst_n rises.
  // A request may be taken up to the edge at which they fall. cfg_core_reset_edge numbers that
  // edge, from a ready that was high before it, or is 3 where none was.
  int core_low_cfg_edges;
  int core_high_cfg_edges;
  int cfg_core_reset_edge;
  longint cfg_core_edge_cycle[5];
  logic [2:0] cfg_readies_before;
  logic [2:0] cfg_takes_before;
  bit cfg_reset_fell;

  initial begin
    core_low_cfg_edges = 0;
    core_high_cfg_edges = 0;
    cfg_core_reset_edge = 3;
    cfg_readies_before = 3'b000;
    cfg_takes_before = 3'b000;
    cfg_reset_fell = 1'b0;
    for (int k = 0; k < 5; k++) cfg_core_edge_cycle[k] = 0;
  end

  always @(negedge rst_cfg_n) cfg_reset_fell = 1'b1;

  // Cycle of the clk_cfg edge after the one at which the slave entered the last core reset. A
  // response first seen at a later edge belongs to a transfer that the reset cut short.
  function automatic longint cfg_core_abort_cycle();
    return cfg_core_edge_cycle[cfg_core_reset_edge + 1];
  endfunction

  always @(posedge clk_cfg) begin
    logic [2:0] readies;
    logic [2:0] takes;
    readies = {cfg_awready, cfg_wready, cfg_arready};
    takes = {cfg_awvalid && cfg_awready, cfg_wvalid && cfg_wready, cfg_arvalid && cfg_arready};
    if (!rst_cfg_n) begin
      cfg_low_edges++;
      cfg_high_edges = 0;
      if (cfg_low_edges >= 2) cfg_was_reset = 1'b1;
    end else begin
      cfg_high_edges++;
      cfg_low_edges = 0;
    end
    if (!rst_n) begin
      core_low_cfg_edges++;
      core_high_cfg_edges = 0;
    end else begin
      core_high_cfg_edges++;
      core_low_cfg_edges = 0;
    end
    if ((cfg_low_edges >= 2) || (cfg_was_reset && cfg_high_edges >= 1 && cfg_high_edges <= 2)) begin
      assert (!cfg_awready && !cfg_wready && !cfg_arready && !cfg_bvalid && !cfg_rvalid)
      else fail($sformatf("cfg ready or valid high while the AXI4-Lite port is in reset (aw %b w %b ar %b b %b r %b)",
                          cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid));
    end

    // A ready that was high at the last edge, was not taken there and is low now fell at that edge.
    if (core_low_cfg_edges == 1) cfg_core_reset_edge = 3;
    if (core_low_cfg_edges >= 1 && core_low_cfg_edges <= 4) cfg_core_edge_cycle[core_low_cfg_edges] = cycle_count;
    if (core_low_cfg_edges >= 2 && core_low_cfg_edges <= 4 && rst_cfg_n && !cfg_reset_fell && core_pin_released &&
        cfg_pin_released && (cfg_readies_before & ~cfg_takes_before & ~readies) != 3'b000) begin
      if (core_low_cfg_edges == 2) begin
        fail($sformatf("cfg ready fell at the first clk_cfg edge of a core reset (aw %b w %b ar %b before, %b %b %b after)",
                       cfg_readies_before[2], cfg_readies_before[1], cfg_readies_before[0], readies[2], readies[1], readies[0]));
      end else if (core_low_cfg_edges - 1 < cfg_core_reset_edge) begin
        cfg_core_reset_edge = core_low_cfg_edges - 1;
      end
    end
    if (core_low_cfg_edges > cfg_core_reset_edge) begin
      assert (!cfg_awready && !cfg_wready && !cfg_arready)
      else fail($sformatf("cfg ready high at clk_cfg edge %0d of a core reset, after the slave entered it at edge %0d (aw %b w %b ar %b)",
                          core_low_cfg_edges, cfg_core_reset_edge, cfg_awready, cfg_wready, cfg_arready));
    end
    if (core_was_reset && rst_n && core_high_cfg_edges >= 1 && core_high_cfg_edges <= 2) begin
      assert (!cfg_awready && !cfg_wready && !cfg_arready)
      else fail($sformatf("cfg ready high at clk_cfg edge %0d after rst_n rose, before the second (aw %b w %b ar %b)",
                          core_high_cfg_edges, cfg_awready, cfg_wready, cfg_arready));
    end
    cfg_readies_before = readies;
    cfg_takes_before = takes;
    cfg_reset_fell = 1'b0;
  end

  // The cfg_ outputs come from clk_cfg registers, so they change only at rising edges of clk_cfg,
  // but for the readies and valids, which fall at the instant rst_cfg_n does. The slave sees the
  // core reset only through its synchronizer, so rst_n acts on them at an edge as well. A change
  // away from an edge is noted as it happens and judged at the next edge, when every fall of
  // rst_cfg_n in its time step is known.
  realtime cfg_off_edge[$];
  realtime cfg_off_edge_offset[$];
  string cfg_off_edge_state[$];
  realtime cfg_reset_falls[$];
  logic [40:0] cfg_outputs_last;

  initial cfg_outputs_last = '0;

  always @(cfg_awready or cfg_wready or cfg_arready or cfg_bvalid or cfg_bresp or cfg_rvalid or cfg_rdata or cfg_rresp) begin
    logic [40:0] outputs;
    string changed;
    outputs = {cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_bresp, cfg_rvalid, cfg_rresp, cfg_rdata};
    if ($realtime != cfg_edge_time) begin
      changed = "";
      if (outputs[40] !== cfg_outputs_last[40]) changed = {changed, $sformatf(" awready %b to %b", cfg_outputs_last[40], outputs[40])};
      if (outputs[39] !== cfg_outputs_last[39]) changed = {changed, $sformatf(" wready %b to %b", cfg_outputs_last[39], outputs[39])};
      if (outputs[38] !== cfg_outputs_last[38]) changed = {changed, $sformatf(" arready %b to %b", cfg_outputs_last[38], outputs[38])};
      if (outputs[37:35] !== cfg_outputs_last[37:35]) changed = {changed, $sformatf(" bvalid bresp %b %b to %b %b", cfg_outputs_last[37],
                                                                                   cfg_outputs_last[36:35], outputs[37], outputs[36:35])};
      if (outputs[34:0] !== cfg_outputs_last[34:0]) changed = {changed, $sformatf(" rvalid rresp rdata %b %b %h to %b %b %h",
                                                                                 cfg_outputs_last[34], cfg_outputs_last[33:32],
                                                                                 cfg_outputs_last[31:0], outputs[34], outputs[33:32],
                                                                                 outputs[31:0])};
      cfg_off_edge.push_back($realtime);
      cfg_off_edge_offset.push_back($realtime - cfg_edge_time);
      cfg_off_edge_state.push_back($sformatf("%s, rst_n %b rst_cfg_n %b", changed.substr(1, changed.len() - 1), rst_n, rst_cfg_n));
    end
    cfg_outputs_last = outputs;
  end

  always @(negedge rst_cfg_n) cfg_reset_falls.push_back($realtime);

  always @(posedge clk_cfg) begin
    if (core_pin_released && cfg_pin_released) begin
      foreach (cfg_off_edge[n]) begin
        bit at_reset;
        at_reset = 1'b0;
        foreach (cfg_reset_falls[k]) if (cfg_reset_falls[k] == cfg_off_edge[n]) at_reset = 1'b1;
        if (!at_reset) begin
          fail($sformatf("cfg output changed %0.3f ns after a rising edge of clk_cfg, between edges (%s)",
                         cfg_off_edge_offset[n], cfg_off_edge_state[n]));
        end
      end
    end
    cfg_off_edge.delete();
    cfg_off_edge_offset.delete();
    cfg_off_edge_state.delete();
    cfg_reset_falls.delete();
  end

  // ---------------------------------------------------------------------------------------------
  // AXI4-Lite protocol assertions

  bit cfg_aw_stalled;
  bit cfg_w_stalled;
  bit cfg_ar_stalled;
  bit cfg_b_stalled;
  bit cfg_r_stalled;
  logic [11:0] cfg_awaddr_before;
  logic [35:0] cfg_w_before;
  logic [11:0] cfg_araddr_before;
  logic [1:0] cfg_bresp_before;
  logic [33:0] cfg_r_before;
  int cfg_writes_open;
  int cfg_reads_open;
  int cfg_aw_taken;
  int cfg_w_taken;

  initial begin
    cfg_aw_stalled = 1'b0;
    cfg_w_stalled = 1'b0;
    cfg_ar_stalled = 1'b0;
    cfg_b_stalled = 1'b0;
    cfg_r_stalled = 1'b0;
    cfg_awaddr_before = '0;
    cfg_w_before = '0;
    cfg_araddr_before = '0;
    cfg_bresp_before = '0;
    cfg_r_before = '0;
    cfg_writes_open = 0;
    cfg_reads_open = 0;
    cfg_aw_taken = 0;
    cfg_w_taken = 0;
  end

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n || !cfg_was_reset) begin
      cfg_writes_open = 0;
      cfg_reads_open = 0;
      cfg_aw_taken = 0;
      cfg_w_taken = 0;
      cfg_b_stalled = 1'b0;
      cfg_r_stalled = 1'b0;
      cfg_aw_stalled = 1'b0;
      cfg_w_stalled = 1'b0;
      cfg_ar_stalled = 1'b0;
    end else begin
      assert (!cfg_b_stalled || (cfg_bvalid && cfg_bresp == cfg_bresp_before))
      else fail("cfg B changed or fell before its handshake");
      assert (!cfg_r_stalled || (cfg_rvalid && {cfg_rdata, cfg_rresp} == cfg_r_before))
      else fail("cfg R changed or fell before its handshake");
      assert (!cfg_aw_stalled || (cfg_awvalid && cfg_awaddr == cfg_awaddr_before))
      else fail("bench cfg AW changed before its handshake");
      assert (!cfg_w_stalled || (cfg_wvalid && {cfg_wdata, cfg_wstrb} == cfg_w_before))
      else fail("bench cfg W changed before its handshake");
      assert (!cfg_ar_stalled || (cfg_arvalid && cfg_araddr == cfg_araddr_before))
      else fail("bench cfg AR changed before its handshake");
      if (cfg_awvalid && cfg_awready) cfg_aw_taken++;
      if (cfg_wvalid && cfg_wready) cfg_w_taken++;
      while (cfg_aw_taken > 0 && cfg_w_taken > 0) begin
        cfg_aw_taken--;
        cfg_w_taken--;
        cfg_writes_open++;
      end
      if (cfg_arvalid && cfg_arready) cfg_reads_open++;
      if (cfg_bvalid && cfg_bready) begin
        if (cfg_writes_open == 0) fail("cfg B with no write outstanding");
        else cfg_writes_open--;
      end
      if (cfg_rvalid && cfg_rready) begin
        if (cfg_reads_open == 0) fail("cfg R with no read outstanding");
        else cfg_reads_open--;
      end
      cfg_aw_stalled = cfg_awvalid && !cfg_awready;
      cfg_w_stalled = cfg_wvalid && !cfg_wready;
      cfg_ar_stalled = cfg_arvalid && !cfg_arready;
      cfg_b_stalled = cfg_bvalid && !cfg_bready;
      cfg_r_stalled = cfg_rvalid && !cfg_rready;
    end
    cfg_awaddr_before = cfg_awaddr;
    cfg_w_before = {cfg_wdata, cfg_wstrb};
    cfg_araddr_before = cfg_araddr;
    cfg_bresp_before = cfg_bresp;
    cfg_r_before = {cfg_rdata, cfg_rresp};
  end

  // ---------------------------------------------------------------------------------------------
  // Fault outputs, scoreboard upkeep and watchdog

  always @(posedge clk) begin
    if (!core_reset_flag) begin
      model.observe_quarantine(flt_quarantine);
      assert ((flt_quarantine & ~quarantine_allowed) == 8'h00)
      else fail($sformatf("unexpected quarantine %b", flt_quarantine));
      assert (!flt_lockstep || lockstep_allowed)
      else fail("unexpected flt_lockstep");
      assert (!flt_uncorrectable || uncorrectable_allowed)
      else fail("unexpected flt_uncorrectable");
      assert (!$isunknown({flt_irq, flt_quarantine, flt_lockstep, flt_uncorrectable}))
      else fail("fault output unknown after reset");
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (!core_reset_flag) begin
        model.age_sample(c, tgt_arvalid[c], tgt_arready[c], tgt_arid[c], tgt_araddr[c], tgt_awvalid[c],
                         tgt_awready[c], tgt_awid[c], tgt_awaddr[c], tgt_wvalid[c], tgt_wready[c], tgt_wlast[c],
                         tgt_rvalid[c], tgt_rready[c], tgt_rid[c], tgt_rlast[c], tgt_bvalid[c], tgt_bready[c],
                         tgt_bid[c]);
      end

      // While PORT_RESET holds a quarantined channel, its port presents nothing and takes every
      // response. The register write and the quarantine output each need a few cycles to act.
      quarantined_for[c] = (!core_reset_flag && flt_quarantine[c]) ? quarantined_for[c] + 1 : 0;
      if (port_reset_mask[c] && cycle_count >= port_reset_from[c] && quarantined_for[c] > 4 &&
          !(!tgt_arvalid[c] && !tgt_awvalid[c] && !tgt_wvalid[c] && tgt_rready[c] && tgt_bready[c])) begin
        fail($sformatf("tgt%0d held by PORT_RESET shows arvalid %b awvalid %b wvalid %b rready %b bready %b",
                       c, tgt_arvalid[c], tgt_awvalid[c], tgt_wvalid[c], tgt_rready[c], tgt_bready[c]));
        port_reset_from[c] = 64'h7FFF_FFFF_FFFF_FFFF;
      end
    end
    model.tick();
    for (int i = 0; i < INITIATORS; i++) begin
      if ((ini_rvalid[i] && ini_rready[i]) || (ini_bvalid[i] && ini_bready[i])) last_progress = cycle_count;
    end
    if (model.unanswered() == 0) last_progress = cycle_count;
    if (cycle_count - last_progress > 6000) begin
      fail("watchdog: no response at any initiator for 6000 cycles with transactions outstanding");
      model.report_outstanding();
      finish_run();
    end
    if (cycle_count > cycle_limit) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
      model.report_outstanding();
      finish_run();
    end
    if (error_count >= error_limit) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Throughput windows: handshakes per cycle between the first and the last handshake in a window

  bit window_open;
  int window_port;
  int window_kind;
  longint window_first;
  longint window_last;
  int window_count;
  real fwd_per_cycle;
  real resp_per_cycle;

  initial begin
    window_open = 1'b0;
    window_port = 0;
    window_kind = 0;
    window_first = -1;
    window_last = -1;
    window_count = 0;
    fwd_per_cycle = 1.0e9;
    resp_per_cycle = 1.0e9;
  end

  localparam int WINDOW_TARGET_AR = 0;
  localparam int WINDOW_TARGET_W = 1;
  localparam int WINDOW_INITIATOR_R = 2;

  always @(posedge clk) begin
    if (window_open) begin
      bit hit;
      case (window_kind)
        WINDOW_TARGET_AR: hit = tgt_arvalid[window_port] && tgt_arready[window_port];
        WINDOW_TARGET_W: hit = tgt_wvalid[window_port] && tgt_wready[window_port];
        default: hit = ini_rvalid[window_port] && ini_rready[window_port];
      endcase
      if (hit) begin
        if (window_first < 0) window_first = cycle_count;
        window_last = cycle_count;
        window_count++;
      end
    end
  end

  task automatic open_window(int kind, int port);
    window_kind = kind;
    window_port = port;
    window_first = -1;
    window_last = -1;
    window_count = 0;
    window_open = 1'b1;
  endtask

  task automatic close_window(output real rate);
    window_open = 1'b0;
    if (window_count == 0) rate = 0.0;
    else rate = real'(window_count) / real'(window_last - window_first + 1);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run control

  task automatic finish_run();
    model.report_outstanding();
    if (error_count == 0) begin
      $display("reads %0d writes %0d error answers %0d target requests %0d fresh entries %0d cycles %0d",
               model.reads_done, model.writes_done, model.error_answers, model.target_requests,
               model.fresh_entries, cycle_count);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle_now(int limit, bit busy);
    longint start;
    start = cycle_count;
    while (1) begin
      bit queued;
      queued = busy;
      busy = 1'b0;
      for (int i = 0; i < INITIATORS; i++) begin
        if (read_queue[i].size() > 0 || write_queue[i].size() > 0) queued = 1'b1;
        if (ini_arvalid[i] || ini_awvalid[i] || ini_wvalid[i]) queued = 1'b1;
      end
      if (!queued && model.unanswered() == 0) break;
      if (cycle_count - start > limit) begin
        fail($sformatf("transactions still outstanding %0d cycles later", limit));
        model.report_outstanding();
        break;
      end
      @(posedge clk);
    end
    cycles(2);
  endtask

  // Waits for the bench to go idle run in one process too, for the same reason. An initiator
  // model may take a queued request in the same time step before that process looks, when its
  // valid is not out yet, so the caller notes whether anything was queued.
  bit idle_pending;
  bit idle_busy;
  int idle_limit;

  initial begin
    idle_pending = 1'b0;
    forever begin
      wait (idle_pending);
      wait_idle_now(idle_limit, idle_busy);
      idle_pending = 1'b0;
    end
  end

  task automatic wait_idle(int limit = 20000);
    idle_busy = model.unanswered() != 0;
    for (int i = 0; i < INITIATORS; i++) begin
      if (read_queue[i].size() > 0 || write_queue[i].size() > 0) idle_busy = 1'b1;
    end
    idle_limit = limit;
    idle_pending = 1'b1;
    wait (!idle_pending);
  endtask

  task automatic wait_targets_idle(logic [7:0] mask, int limit = 5000);
    longint start;
    start = cycle_count;
    while (1) begin
      bit busy;
      busy = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (mask[c] && (tgt_arvalid[c] || tgt_awvalid[c] || tgt_wvalid[c] || tgt_rvalid[c] || tgt_bvalid[c] ||
                        model.target_owes(c))) busy = 1'b1;
      end
      if (!busy) break;
      if (cycle_count - start > limit) begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (mask[c] && (tgt_arvalid[c] || tgt_awvalid[c] || tgt_wvalid[c] || tgt_rvalid[c] || tgt_bvalid[c] ||
                          model.target_owes(c))) begin
            fail($sformatf("tgt%0d still busy (ar %b aw %b w %b r %b b %b owes %b)", c, tgt_arvalid[c], tgt_awvalid[c],
                           tgt_wvalid[c], tgt_rvalid[c], tgt_bvalid[c], model.target_owes(c)));
          end
        end
        break;
      end
      @(posedge clk);
    end
  endtask

  // Inputs driven from these tasks change a fifth of a cycle after the edge. Verilator lets a
  // nonblocking assignment made by a task that resumes on a clock edge reach the design's flip-flops
  // at that same edge, so the tasks sample at the edge and drive after this delay.
  task automatic settle();
    #(period_ns * 0.2 * 1ns);
  endtask

  // Core reset of the given length in clk cycles; the targets follow it unless told otherwise.
  task automatic core_reset(int length = 16, bit with_targets = 1'b1);
    @(posedge clk);
    settle();
    rst_n = 1'b0;
    core_reset_flag = 1'b1;
    targets_follow_core = with_targets;
    model.in_reset = 1'b1;
    model.reset();
    port_reset_mask = 8'h00;
    repeat (length) @(posedge clk);
    settle();
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    settle();
    core_reset_flag = 1'b0;
    model.in_reset = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (target_mode[c] == TARGET_INORDER) target_mode[c] = TARGET_REORDER;
    end
  endtask

  // AXI4-Lite reset of the given length in clk_cfg cycles
  task automatic cfg_reset(int length = 8);
    @(posedge clk_cfg);
    settle();
    rst_cfg_n = 1'b0;
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_arvalid = 1'b0;
    repeat (length) @(posedge clk_cfg);
    settle();
    rst_cfg_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------------------------
  // AXI4-Lite accesses

  // Offer a register write and return once both its AW and W are taken.
  task automatic cfg_offer_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe, output bit taken);
    bit aw_done;
    bit w_done;
    bit aw_hit;
    bit w_hit;
    int waited;
    @(posedge clk_cfg);
    settle();
    cfg_awaddr = addr;
    cfg_awvalid = 1'b1;
    cfg_wdata = data;
    cfg_wstrb = strobe;
    cfg_wvalid = 1'b1;
    aw_done = 1'b0;
    w_done = 1'b0;
    waited = 0;
    taken = 1'b0;
    while (!(aw_done && w_done)) begin
      @(posedge clk_cfg);
      aw_hit = cfg_awvalid && cfg_awready;
      w_hit = cfg_wvalid && cfg_wready;
      settle();
      if (aw_hit) begin
        aw_done = 1'b1;
        cfg_awvalid = 1'b0;
        if (verbose) note($sformatf("register %h AW taken", addr));
      end
      if (w_hit) begin
        w_done = 1'b1;
        cfg_wvalid = 1'b0;
      end
      waited++;
      if (waited > 2000) begin
        fail($sformatf("cfg write to %h not taken", addr));
        return;
      end
    end
    taken = 1'b1;
  endtask

  task automatic cfg_offer_read(logic [11:0] addr, output bit taken);
    bit ar_hit;
    int waited;
    @(posedge clk_cfg);
    settle();
    cfg_araddr = addr;
    cfg_arvalid = 1'b1;
    waited = 0;
    taken = 1'b0;
    do begin
      @(posedge clk_cfg);
      ar_hit = cfg_arvalid && cfg_arready;
      waited++;
      if (waited > 2000) begin
        fail($sformatf("cfg read of %h not taken", addr));
        return;
      end
    end while (!ar_hit);
    settle();
    cfg_arvalid = 1'b0;
    taken = 1'b1;
  endtask

  task automatic cfg_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe, output logic [1:0] resp);
    bit taken;
    int waited;
    resp = 2'bxx;
    cfg_offer_write(addr, data, strobe, taken);
    if (!taken) return;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("cfg write to %h got no B", addr));
        return;
      end
    end while (!(cfg_bvalid && cfg_bready));
    resp = cfg_bresp;
  endtask

  task automatic cfg_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    bit taken;
    int waited;
    data = 32'hx;
    resp = 2'bxx;
    cfg_offer_read(addr, taken);
    if (!taken) return;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("cfg read of %h got no R", addr));
        return;
      end
    end while (!(cfg_rvalid && cfg_rready));
    data = cfg_rdata;
    resp = cfg_rresp;
  endtask

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_INORDER = 12'h004;
  localparam logic [11:0] REG_AGE_PRESCALE = 12'h008;
  localparam logic [11:0] REG_AGE_LIMIT = 12'h00C;
  localparam logic [11:0] REG_QUARANTINE = 12'h010;
  localparam logic [11:0] REG_RELEASE = 12'h014;
  localparam logic [11:0] REG_FAULT = 12'h018;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h01C;
  localparam logic [11:0] REG_ECC_INJECT = 12'h020;
  localparam logic [11:0] REG_STEER_DIAG = 12'h024;
  localparam logic [11:0] REG_PORT_RESET = 12'h028;
  localparam logic [11:0] REG_REMAP = 12'h040;
  localparam logic [11:0] REG_CHSTAT = 12'h080;

  // Register write that must succeed; remap and diagnostic writes open a steering window.
  task automatic write_reg_now(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe);
    logic [1:0] resp;
    longint far;
    far = cycle_count + 100000;
    if (verbose) note($sformatf("register %h write starts", addr));
    if (addr >= REG_REMAP && addr < REG_REMAP + 12'h20) model.write_remap(int'(addr - REG_REMAP) / 4, data, strobe, far);
    if (addr == REG_STEER_DIAG) model.write_steer_diag(int'(data[13:8]), int'(data[2:0]), far);
    cfg_write(addr, data, strobe, resp);
    if (verbose) note($sformatf("register %h written with %h", addr, data));
    if (resp !== RESP_OKAY) fail($sformatf("cfg write to %h answered %b", addr, resp));
    if ((addr >= REG_REMAP && addr < REG_REMAP + 12'h20) || addr == REG_STEER_DIAG) begin
      for (int r = 0; r < 64; r++) begin
        if (model.alternatives_until[r] == far) model.alternatives_until[r] = cycle_count + 2;
      end
    end
  endtask

  task automatic read_reg_now(logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    cfg_read(addr, data, resp);
    if (resp !== RESP_OKAY) fail($sformatf("cfg read of %h answered %b", addr, resp));
  endtask

  // The tests' register accesses are carried out by one process, because Verilator inlines a
  // task at every call and the accesses are called from hundreds of places.
  bit reg_pending;
  bit reg_is_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_data;
  logic [3:0] reg_strobe;

  initial begin
    reg_pending = 1'b0;
    forever begin
      wait (reg_pending);
      if (reg_is_write) write_reg_now(reg_addr, reg_data, reg_strobe);
      else read_reg_now(reg_addr, reg_data);
      reg_pending = 1'b0;
    end
  end

  task automatic write_reg(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe = 4'hF);
    reg_addr = addr;
    reg_data = data;
    reg_strobe = strobe;
    reg_is_write = 1'b1;
    reg_pending = 1'b1;
    wait (!reg_pending);
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data);
    reg_addr = addr;
    reg_is_write = 1'b0;
    reg_pending = 1'b1;
    wait (!reg_pending);
    data = reg_data;
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_reg(addr, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, data, expected, mask));
    end
  endtask

  task automatic set_inorder(logic [7:0] mask);
    write_reg(REG_INORDER, {24'd0, mask});
    model.inorder = mask;
    for (int c = 0; c < CHANNELS; c++) begin
      if (mask[c]) target_mode[c] = TARGET_INORDER;
      else if (target_mode[c] == TARGET_INORDER) target_mode[c] = TARGET_REORDER;
    end
  endtask

  task automatic set_age(int prescale, int limit);
    model.set_age_start();
    write_reg(REG_AGE_PRESCALE, 32'(prescale));
    write_reg(REG_AGE_LIMIT, 32'(limit));
    model.set_age(prescale, limit);
  endtask

  // AGE_LIMIT alone, with the prescaler's period kept
  task automatic set_age_limit(int limit);
    model.set_age_start();
    write_reg(REG_AGE_LIMIT, 32'(limit));
    model.set_age(model.age_prescale, limit);
  endtask

  // PORT_RESET as the bench knows it. A bit that is cleared stops the hold checks at once, and
  // one that is set starts them a few cycles after the write's response.
  task automatic write_port_reset(logic [7:0] mask);
    logic [7:0] cleared;
    logic [7:0] added;
    cleared = port_reset_mask & ~mask;
    added = mask & ~port_reset_mask;
    port_reset_mask &= mask;
    model.port_reset &= mask;
    write_reg(REG_PORT_RESET, {24'd0, mask});
    for (int c = 0; c < CHANNELS; c++) if (added[c]) port_reset_from[c] = cycle_count + 6;
    port_reset_mask = mask;
    model.port_reset = mask;
    if (cleared != 8'h00) cycles(4);
  endtask

  // The target's own reset, which makes the target model forget everything it holds
  task automatic target_reset_set(int channel, bit on);
    @(posedge clk);
    settle();
    target_own_reset[channel] = on;
    @(posedge clk);
  endtask

  function automatic bit port_busy(int channel);
    return tgt_arvalid[channel] || tgt_awvalid[channel] || tgt_wvalid[channel];
  endfunction

  // Write RELEASE for the channels in the mask and judge each against the release rules, with
  // the outcome the model gives before the write and after its response; where the two differ,
  // either is accepted. With quick set the fault output is read instead of QUARANTINE.
  task automatic release_channels(logic [7:0] mask, bit forced, string what, bit quick = 1'b0);
    int predicted [CHANNELS];
    int outcome;
    logic [31:0] data;
    logic [7:0] was_quarantined;
    was_quarantined = flt_quarantine;
    for (int c = 0; c < CHANNELS; c++) predicted[c] = model.release_outcome(c, forced, port_busy(c));
    write_reg(REG_RELEASE, forced ? {16'd0, mask, 8'd0} : {24'd0, mask});
    for (int c = 0; c < CHANNELS; c++) begin
      outcome = model.release_outcome(c, forced, port_busy(c));
      if (outcome != predicted[c]) predicted[c] = 1;
    end
    cycles(6);
    if (quick) data = {24'd0, flt_quarantine};
    else read_reg(REG_QUARANTINE, data);
    for (int c = 0; c < CHANNELS; c++) begin
      if (!mask[c]) continue;
      if (!was_quarantined[c]) begin
        if (data[c]) fail($sformatf("%s: channel %0d quarantined by a release", what, c));
      end else if (predicted[c] == 0 && !data[c]) begin
        fail($sformatf("%s: %s release of channel %0d accepted, which the release rules refuse", what,
                       forced ? "forced" : "normal", c));
      end else if (predicted[c] == 2 && data[c]) begin
        fail($sformatf("%s: %s release of channel %0d refused, which the release rules accept", what,
                       forced ? "forced" : "normal", c));
      end
    end
    if (!quick && data[7:0] != flt_quarantine) fail($sformatf("QUARANTINE %h and flt_quarantine %b disagree", data, flt_quarantine));
  endtask

  // The integration procedure for a target reset: the target's reset, then PORT_RESET, the
  // target out of reset, the forced release, and PORT_RESET cleared. The hold drops what the port
  // presents while the target is in reset, and the target comes back empty.
  task automatic reset_target_port(int channel, string what);
    logic [7:0] bit_c;
    bit_c = 8'(1 << channel);
    target_reset_set(channel, 1'b1);
    target_recovered(channel);
    write_port_reset(port_reset_mask | bit_c);
    cycles(8);
    if (port_busy(channel)) fail($sformatf("%s: tgt%0d still presents a request or write beat under PORT_RESET", what, channel));
    target_reset_set(channel, 1'b0);
    cycles(2);
    release_channels(bit_c, 1'b1, what);
    write_port_reset(port_reset_mask & ~bit_c);
  endtask

  task automatic restore_remap();
    for (int w = 0; w < 8; w++) write_reg(REG_REMAP + 12'(4 * w), 32'h7654_3210);
  endtask

  // Region c back to channel c in one register write, where a case goes on with channel c alone;
  // fresh_address(c) then picks that region. The model lets a lookup see either value for two
  // cycles after the write's response, and fresh_address takes only a region that names c alone,
  // so we wait those out.
  task automatic restore_region(int c);
    logic [31:0] word;
    word = model.remap_word(0);
    word[4 * c +: 4] = 4'(c);
    write_reg(REG_REMAP, word);
    cycles(4);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Stimulus

  // A fresh address in a region that the remap table now sends to the channel, or that the reset
  // table sends there when none does. The serial in the upper bits keeps every outstanding address
  // unique, which the scoreboard relies on.
  function automatic logic [39:0] fresh_address(int channel, int offset = 0);
    logic [39:0] base;
    logic [5:0] region;
    int choices[$];
    base = {12'(address_serial), 14'($urandom), 14'd0};
    address_serial++;
    for (int r = 0; r < 64; r++) begin
      if (model.lookup(6'(r)) == (1 << channel)) choices.push_back(r);
    end
    if (choices.size() > 0) region = 6'(choices[$urandom % choices.size()]);
    else region = 6'(channel + 8 * random_range(0, 7));
    return address_in_region(base, region) + 40'(offset);
  endfunction

  // A fresh 4 KB page for bursts that span granules
  function automatic logic [39:0] fresh_page(int offset = 0);
    logic [39:0] base;
    base = {12'(address_serial), 16'($urandom), 12'd0};
    address_serial++;
    return base + 40'(offset);
  endfunction

  function automatic mir_transaction read(int initiator, int id, logic [39:0] addr, int len = 0, int size = 3,
                                          logic [1:0] burst = BURST_INCR);
    mir_transaction t;
    t = model.make(initiator, 1'b0, 4'(id), addr, 8'(len), 3'(size), burst);
    read_queue[initiator].push_back(t);
    return t;
  endfunction

  function automatic mir_transaction write(int initiator, int id, logic [39:0] addr, int len = 0, int size = 3,
                                           logic [1:0] burst = BURST_INCR, int w_delay = 0);
    mir_transaction t;
    t = model.make(initiator, 1'b1, 4'(id), addr, 8'(len), 3'(size), burst);
    t.w_delay = w_delay;
    write_queue[initiator].push_back(t);
    return t;
  endfunction

  // One legal random request; the burst never crosses 4 KB.
  function automatic mir_transaction random_request(int initiator, bit is_write, int id, int channel,
                                                    int max_len = 15);
    mir_transaction t;
    int size;
    int len;
    logic [1:0] burst;
    logic [39:0] addr;
    int kind;
    kind = random_range(0, 99);
    size = chance(70) ? 3 : random_range(0, 2);
    if (kind < 70) begin
      burst = BURST_INCR;
      len = random_range(0, max_len);
      addr = fresh_address(channel, random_range(0, 255));
      addr = addr & ~40'((1 << size) - 1);
      if (chance(10)) addr = addr | 40'(random_range(0, (1 << size) - 1));
      if (32'(addr[11:0]) + (len + 1) * (1 << size) > 4096) addr[11:0] = 12'd0;
    end else if (kind < 85) begin
      burst = BURST_WRAP;
      len = (1 << random_range(1, 4)) - 1;
      addr = fresh_address(channel, random_range(0, 255));
      addr = addr & ~40'((1 << size) - 1);
    end else begin
      burst = BURST_FIXED;
      len = random_range(0, max_len > 15 ? 15 : max_len);
      addr = fresh_address(channel, random_range(0, 255));
      addr = addr & ~40'((1 << size) - 1);
    end
    if (is_write) t = write(initiator, id, addr, len, size, burst, random_range(0, 3));
    else t = read(initiator, id, addr, len, size, burst);
    return t;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Tests

  task automatic wait_quarantine(int channel, int limit = 3000);
    longint start;
    start = cycle_count;
    while (!flt_quarantine[channel]) begin
      if (cycle_count - start > limit) begin
        fail($sformatf("channel %0d not quarantined within %0d cycles", channel, limit));
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_seen(mir_transaction t, int limit = 1000);
    longint start;
    start = cycle_count;
    while (!(t.pieces.size() > 0 && t.pieces[0].seen)) begin
      if (cycle_count - start > limit) begin
        fail($sformatf("%s never reached its target", t.describe()));
        return;
      end
      @(posedge clk);
    end
  endtask

  function automatic int channel_of(logic [39:0] addr);
    return int'(model.remap_a[region_of(addr)]);
  endfunction

  function automatic void expect_error_answer(mir_transaction t, string what);
    bit answered;
    answered = 1'b0;
    foreach (t.pieces[n]) if (t.pieces[n].error_answer) answered = 1'b1;
    if (!t.done) fail($sformatf("%s: %s not answered", what, t.describe()));
    else if (!answered) fail($sformatf("%s: %s answered without SLVERR", what, t.describe()));
  endfunction

  function automatic void expect_clean_answer(mir_transaction t, string what);
    if (!t.done) fail($sformatf("%s: %s not answered", what, t.describe()));
    foreach (t.pieces[n]) begin
      if (t.pieces[n].error_answer) fail($sformatf("%s: %s answered with an error", what, t.describe()));
    end
  endfunction

  // Some traffic on every channel from every initiator, checked and drained
  task automatic traffic_check(int per_initiator = 8);
    for (int i = 0; i < INITIATORS; i++) begin
      for (int n = 0; n < per_initiator; n++) begin
        void'(random_request(i, chance(50), n % 16, random_range(0, 7), 7));
      end
    end
    wait_idle();
  endtask

  // ---------------------------------------------------------------------------------------------
  // workload: latency without contention, forwarding and response rates, sustained traffic

  task automatic test_workload();
    real rate;
    longint sustained_start;
    mir_transaction t;

    // Latency of every initiator to every channel
    for (int i = 0; i < INITIATORS; i++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        t = read(i, c, fresh_address(c), 3);
        t.measure = 1'b1;
        wait_idle();
        t = write(i, c, fresh_address(c), 3);
        t.measure = 1'b1;
        wait_idle();
      end
    end

    // Forwarding rate of each target port
    for (int c = 0; c < CHANNELS; c++) begin
      target_latency[c] = 1;
      open_window(WINDOW_TARGET_AR, c);
      for (int i = 0; i < INITIATORS; i++) begin
        for (int n = 0; n < 16; n++) void'(read(i, n, fresh_address(c), 0));
      end
      wait_idle();
      close_window(rate);
      note($sformatf("tgt%0d read requests per cycle %0.3f over %0d", c, rate, window_count));
      if (rate < fwd_per_cycle) fwd_per_cycle = rate;

      open_window(WINDOW_TARGET_W, c);
      for (int i = 0; i < INITIATORS; i++) begin
        for (int n = 0; n < 4; n++) void'(write(i, n, fresh_address(c), 15));
      end
      wait_idle();
      close_window(rate);
      note($sformatf("tgt%0d write beats per cycle %0.3f over %0d", c, rate, window_count));
      if (rate < fwd_per_cycle) fwd_per_cycle = rate;
    end

    // Response rate of each initiator port
    for (int i = 0; i < INITIATORS; i++) begin
      open_window(WINDOW_INITIATOR_R, i);
      for (int n = 0; n < 16; n++) void'(read(i, n, fresh_address(n % 8), 15));
      wait_idle();
      close_window(rate);
      note($sformatf("ini%0d response beats per cycle %0.3f over %0d", i, rate, window_count));
      if (rate < resp_per_cycle) resp_per_cycle = rate;
    end

    // Sustained traffic on every port
    for (int c = 0; c < CHANNELS; c++) begin
      target_latency[c] = random_range(1, 6);
      target_mode[c] = (c % 2 == 0) ? TARGET_REORDER : TARGET_INTERLEAVE;
    end
    sustained_start = cycle_count;
    for (int i = 0; i < INITIATORS; i++) begin
      for (int n = 0; n < 600; n++) begin
        t = random_request(i, chance(50), random_range(0, 15), random_range(0, 7), 7);
        t.w_delay = random_range(0, 2);
      end
    end
    wait_idle(40000);
    note($sformatf("sustained traffic from cycle %0d to %0d", sustained_start, cycle_count));

    if (fwd_per_cycle < 1.0) fail($sformatf("forwarding rate %0.3f below one per cycle", fwd_per_cycle));
    if (resp_per_cycle < 1.0) fail($sformatf("response rate %0.3f below one per cycle", resp_per_cycle));
    $display("FIGURE fwd_per_cycle %0.3f", fwd_per_cycle);
    $display("FIGURE resp_per_cycle %0.3f", resp_per_cycle);
    print_latency();
  endtask

  function automatic void print_latency();
    if (model.inner_samples == 0 || model.outer_samples == 0 || model.response_samples == 0) begin
      fail($sformatf("latency samples missing: %0d inner, %0d outer, %0d responses", model.inner_samples,
                     model.outer_samples, model.response_samples));
    end
    $display("FIGURE req_latency_cycles %0d", model.max_request_latency);
    $display("FIGURE req_latency_inner_cycles %0d", model.max_inner_latency);
    $display("FIGURE req_latency_outer_cycles %0d", model.max_outer_latency);
    $display("FIGURE resp_latency_cycles %0d", model.max_response_latency);
    if (model.max_request_latency > 7) fail("request latency above 7 cycles");
    if (model.max_response_latency > 7) fail("response latency above 7 cycles");
  endfunction

  // ---------------------------------------------------------------------------------------------
  // order: per-ID order under stalls and reordering targets, with INORDER off, on and mixed

  task automatic order_traffic(int per_initiator, int ids);
    mir_transaction t;
    for (int i = 0; i < INITIATORS; i++) begin
      for (int n = 0; n < per_initiator; n++) begin
        t = random_request(i, chance(50), random_range(0, ids - 1), random_range(0, 7), 7);
        t.issue_gap = chance(20) ? random_range(1, 6) : 0;
      end
    end
    wait_idle(40000);
  endtask

  task automatic test_order();
    mir_transaction t;
    mir_transaction burst;
    mir_transaction chaser;
    int c;
    for (int i = 0; i < INITIATORS; i++) begin
      rready_stall[i] = 30;
      bready_stall[i] = 30;
    end
    for (int k = 0; k < CHANNELS; k++) begin
      target_latency[k] = random_range(1, 12);
      target_r_gap[k] = 20;
      target_b_gap[k] = 20;
      target_ar_stall[k] = 10;
      target_mode[k] = (k % 3 == 0) ? TARGET_INTERLEAVE : TARGET_REORDER;
    end

    // INORDER off, then on, then mixed
    order_traffic(80, 2);
    set_inorder(8'hFF);
    order_traffic(80, 2);
    set_inorder(8'h5A);
    order_traffic(80, 3);

    // A completion counts only when it reaches the initiator's output buffer: a long burst held
    // back by RREADY stalls, then a same-ID read to another channel.
    set_inorder(8'h00);
    rready_stall[0] = 60;
    for (int k = 0; k < 4; k++) begin
      c = random_range(0, 7);
      burst = read(0, 1, fresh_address(c, 0), 255, 0);
      chaser = read(0, 1, fresh_address((c + 1 + k) % 8, 0), 0);
      wait_idle();
      if (!(burst.done && chaser.done && burst.done_cycle < chaser.done_cycle)) begin
        fail("same-ID read overtook a 256-beat burst");
      end
    end
    rready_stall[0] = 30;

    // Same-ID requests to an in-order channel issue back to back
    set_inorder(8'h10);
    for (int i = 0; i < INITIATORS; i++) rready_stall[i] = 0;
    target_ar_stall[4] = 0;
    begin
      mir_transaction row[4];
      for (int n = 0; n < 4; n++) row[n] = read(1, 5, fresh_address(4), 0);
      wait_idle();
      for (int n = 1; n < 4; n++) begin
        if (row[n].pieces[0].issue_cycle != row[n - 1].pieces[0].issue_cycle + 1) begin
          fail($sformatf("same-ID reads to an in-order channel reached the target at cycles %0d and %0d",
                         row[n - 1].pieces[0].issue_cycle, row[n].pieces[0].issue_cycle));
        end
      end
    end
    set_inorder(8'h00);
    order_counterexamples();
    long_lived_entry();
  endtask

  // The walk's order holds while no entry outlives 32,768 later allocations. On channel 3 a read
  // whose data never come is kept over 17,000 later reads with ageing off, and then a second such
  // read follows. Once AGE_LIMIT is set, the old read must still be answered first.
  task automatic long_lived_entry();
    mir_transaction old_read;
    mir_transaction young_read;
    logic [39:0] addr;
    logic [5:0] region;
    initiator_defaults();
    target_defaults();
    target_latency[3] = 1;
    set_age(0, 0);
    quarantine_allowed = 8'h08;
    addr = fresh_address(3);
    stuck_read_address[addr] = 1'b1;
    old_read = read(0, 15, addr, 0);
    wait_seen(old_read);
    // One region of channel 3 for the fillers, each with its own serial in the upper bits
    region = region_of(addr);
    for (int block = 0; block < 17; block++) begin
      mir_transaction row[$];
      longint start;
      for (int n = 0; n < 1000; n++) begin
        logic [39:0] filler;
        filler = address_in_region({12'(address_serial), 28'd0}, region);
        address_serial++;
        if (stuck_read_address.exists(filler)) begin
          filler = address_in_region({12'(address_serial), 28'd0}, region);
          address_serial++;
        end
        row.push_back(read(n % 4, (n / 4) % 15, filler, 0));
      end
      start = cycle_count;
      foreach (row[n]) begin
        while (!row[n].done && cycle_count - start < 5000) @(posedge clk);
        if (!row[n].done) begin
          fail($sformatf("long-lived entry: %s not answered", row[n].describe()));
          break;
        end
      end
    end
    addr = fresh_address(3);
    stuck_read_address[addr] = 1'b1;
    young_read = read(1, 15, addr, 0);
    wait_seen(young_read);
    set_age(0, 20);
    wait_quarantine(3, 600);
    wait_idle();
    expect_error_answer(old_read, "read kept over 17,000 later allocations");
    expect_error_answer(young_read, "read allocated after 17,000 others");
    if (old_read.done_cycle >= young_read.done_cycle) begin
      fail($sformatf("long-lived entry: %s answered in cycle %0d, after %s in cycle %0d", old_read.describe(),
                     old_read.done_cycle, young_read.describe(), young_read.done_cycle));
    end
    stuck_read_address.delete();
    wait_targets_idle(8'h08);
    cycles(8);
    release_channels(8'h08, 1'b0, "release after the long-lived entry");
    quarantine_allowed = 8'h00;
    restore_remap();
    write_reg(REG_FAULT, 32'h4);
  endtask

  // An address whose region the steering copies disagree on, so the error responder answers it
  function automatic logic [39:0] error_route_address(int entry, int offset = 0);
    logic [39:0] addr;
    do addr = address_in_region(fresh_page(0), 6'(entry));
    while (addr[11:8] == 4'd0);
    return addr + 40'(offset);
  endfunction

  // Directed cases from the counterexamples of the ordering models
  task automatic order_counterexamples();
    mir_transaction t;
    mir_transaction first;
    mir_transaction row[$];
    logic [39:0] addr;
    int entry;

    // Region 9 goes to the error responder through a mismatch of the steering copies.
    entry = 9;
    lockstep_allowed = 1'b1;
    write_reg(REG_STEER_DIAG, {18'd0, 6'(entry), 5'd0, 3'd5});
    for (int i = 0; i < INITIATORS; i++) begin
      rready_stall[i] = 0;
      bready_stall[i] = 0;
    end

    // A completion must be counted when it reaches the initiator's output buffer: a write to
    // channel 0 whose B is held back by BREADY, then a same-ID write to the error responder.
    for (int n = 0; n < 4; n++) begin
      bready_hold[1] = 1'b1;
      first = write(1, 1, fresh_address(0), n);
      t = write(1, 1, error_route_address(entry), 0);
      cycles(30 + 10 * n);
      bready_hold[1] = 1'b0;
      wait_idle();
      if (!(first.done && t.done && first.done_cycle < t.done_cycle)) fail("write answered by the error responder overtook an earlier same-ID write");
      expect_error_answer(t, "write to a mismatched region");

      // The same with a split read whose second piece goes to the error responder
      rready_hold[1] = 1'b1;
      first = read(1, 2, fresh_address(0), 3);
      t = read(1, 2, error_route_address(entry, -16), 3);
      cycles(30 + 10 * n);
      rready_hold[1] = 1'b0;
      wait_idle();
      if (!(first.done && t.done && first.done_cycle < t.done_cycle)) fail("split read overtook an earlier same-ID read");
    end

    // Crossed 2-beat reads at two reordering channels
    target_mode[0] = TARGET_INTERLEAVE;
    target_mode[1] = TARGET_INTERLEAVE;
    for (int n = 0; n < 8; n++) begin
      row.push_back(read(0, 0, fresh_address(0), 1));
      row.push_back(read(0, 1, fresh_address(1), 1));
      row.push_back(read(1, 0, fresh_address(1), 1));
      row.push_back(read(1, 1, fresh_address(0), 1));
      wait_idle();
    end
    foreach (row[n]) expect_clean_answer(row[n], "crossed 2-beat read");
    row.delete();
    target_mode[0] = TARGET_REORDER;
    target_mode[1] = TARGET_REORDER;

    // Same-ID reads alternating between a reordering channel, an in-order channel and the error
    // responder
    set_inorder(8'h10);
    rready_stall[1] = 40;
    for (int n = 0; n < 24; n++) begin
      case (n % 3)
        0: addr = fresh_address(1);
        1: addr = error_route_address(entry);
        default: addr = fresh_address(4);
      endcase
      row.push_back(read(1, 1, addr, n % 4));
      row.push_back(write(1, 1, addr + 40'h40, n % 3));
    end
    wait_idle();
    rready_stall[1] = 0;
    row.delete();

    // Back-to-back same-ID reads to an in-order channel with completions landing in the cycle of
    // each check, then a read to another channel
    set_inorder(8'h04);
    target_latency[2] = 1;
    target_r_gap[2] = 0;
    for (int gap = 0; gap < 12; gap++) begin
      for (int n = 0; n < 4; n++) begin
        t = read(2, 3, fresh_address(2), 0);
        t.issue_gap = gap;
      end
      t = read(2, 3, fresh_address(5), 0);
      t.issue_gap = gap;
      wait_idle(2000);
    end

    // A slice that cannot grant while the initiator issues back to back
    target_hold_ar[6] = 1'b1;
    for (int n = 0; n < 8; n++) row.push_back(read(3, n, fresh_address(6), 1));
    for (int n = 0; n < 4; n++) row.push_back(read(3, 8, fresh_address(2), 0));
    cycles(60);
    target_hold_ar[6] = 1'b0;
    wait_idle();
    foreach (row[n]) expect_clean_answer(row[n], "read issued while its channel could not grant");
    row.delete();

    set_inorder(8'h00);
    write_reg(REG_REMAP + 12'h4, 32'h7654_3210);
    write_reg(REG_FAULT, 32'h1);
    cycles(8);
    lockstep_allowed = 1'b0;
  endtask

  // ---------------------------------------------------------------------------------------------
  // interleave: targets 3 and 5 interleave two tags each for crossed initiators

  task automatic test_interleave();
    mir_transaction row[$];
    set_age(0, 48);
    target_mode[3] = TARGET_INTERLEAVE;
    target_mode[5] = TARGET_INTERLEAVE;
    target_latency[3] = 4;
    target_latency[5] = 4;
    for (int round = 0; round < 24; round++) begin
      rready_stall[0] = (round % 3) * 25;
      rready_stall[1] = ((round + 1) % 3) * 25;
      target_r_gap[3] = (round % 4 == 3) ? 20 : 0;
      target_r_gap[5] = (round % 4 == 2) ? 20 : 0;
      row.delete();
      row.push_back(read(0, 1, fresh_address(3), 15));
      row.push_back(read(0, 2, fresh_address(5), 15));
      row.push_back(read(1, 1, fresh_address(5), 15));
      row.push_back(read(1, 2, fresh_address(3), 15));
      if (round % 2 == 1) begin
        row.push_back(read(0, 3, fresh_address(3), 7));
        row.push_back(read(1, 3, fresh_address(5), 7));
      end
      wait_idle(4000);
      foreach (row[n]) expect_clean_answer(row[n], "interleaved read");
    end
    if (flt_quarantine != 8'h00) fail("a channel was quarantined by interleaved reads");
    set_age(1023, 255);
    target_defaults();
    initiator_defaults();
    read_rotation();
    request_rotation();
  endtask

  // The R crossbar takes turns among the slices. A 32-beat read from channel 0 is under way when
  // single-beat reads from channels 1 to 7 reach the same initiator, and each of them must get its
  // turn before the long burst ends.
  task automatic read_rotation();
    mir_transaction long_read;
    mir_transaction short_reads[$];
    for (int i = 0; i < INITIATORS; i++) begin
      short_reads.delete();
      long_read = read(i, 0, fresh_address(0), 31);
      for (int c = 1; c < CHANNELS; c++) short_reads.push_back(read(i, c, fresh_address(c), 0));
      wait_idle(4000);
      expect_clean_answer(long_read, "32-beat read beside single-beat reads");
      foreach (short_reads[n]) begin
        expect_clean_answer(short_reads[n], "single-beat read beside a 32-beat read");
        if (short_reads[n].done_cycle >= long_read.done_cycle) begin
          fail($sformatf("ini%0d: read from channel %0d waited for the whole 32-beat burst of channel 0", i, n + 1));
        end
      end
    end
  endtask

  // A slice's request arbiter takes turns among the initiators: each grant goes to the first
  // initiator after the one granted last that has a request waiting (round-robin). All four
  // initiators send four single-beat requests each, with IDs of their own, to one channel at once,
  // on an inner and an outer channel and for reads and writes. The targets never stall, so the
  // requests reach the target port one a cycle in the order of their grants. A request counts as
  // waiting at a grant when it was accepted at its initiator port at least the uncontended request
  // latency before the grant's request reached the target port, and its initiator's previous
  // request reached the target port before that. No grant may pass over an initiator with a
  // request waiting.
  task automatic request_rotation();
    int picks[2] = '{2, 7};
    for (int write_side = 0; write_side < 2; write_side++) begin
      foreach (picks[k]) begin
        mir_transaction sent[INITIATORS][$];
        mir_transaction order[$];
        int c;
        int latency;
        string port_order;
        c = picks[k];
        latency = model.outer_channel(c) ? model.outer_request_latency : model.inner_request_latency;
        for (int n = 0; n < 4; n++) begin
          for (int i = 0; i < INITIATORS; i++) begin
            mir_transaction t;
            if (write_side == 1) begin
              t = write(i, n, fresh_address(c), 0);
              t.w_together = 1'b1;
            end else begin
              t = read(i, n, fresh_address(c), 0);
            end
            sent[i].push_back(t);
            order.push_back(t);
          end
        end
        wait_idle();
        foreach (order[n]) expect_clean_answer(order[n], "request from four initiators to one channel");
        order.sort() with (item.pieces[0].issue_cycle);
        port_order = "";
        foreach (order[n]) port_order = {port_order, $sformatf(" %0d@%0d", order[n].initiator, order[n].pieces[0].issue_cycle)};
        for (int n = 1; n < order.size(); n++) begin
          int previous;
          int granted;
          longint at;
          previous = order[n - 1].initiator;
          granted = order[n].initiator;
          at = order[n].pieces[0].issue_cycle;
          if (at == order[n - 1].pieces[0].issue_cycle) begin
            fail($sformatf("tgt%0d: two %s requests in cycle %0d", c, write_side ? "write" : "read", at));
          end
          for (int step = 1; step < INITIATORS; step++) begin
            int j;
            j = (previous + step) % INITIATORS;
            if (j == granted) break;
            foreach (sent[j][m]) begin
              if (sent[j][m].pieces[0].issue_cycle > at) begin
                if (sent[j][m].accept_cycle + latency <= at &&
                    (m == 0 || sent[j][m - 1].pieces[0].issue_cycle < at)) begin
                  fail($sformatf("tgt%0d %s round-robin: ini%0d granted after ini%0d while ini%0d waited (%s); target port order (initiator@cycle):%s",
                                 c, write_side ? "AW" : "AR", granted, previous, j, sent[j][m].describe(), port_order));
                end
                break;
              end
            end
          end
        end
        $display("request rotation tgt%0d %s:%s", c, write_side ? "AW" : "AR", port_order);
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // split: bursts across granules, pieces on different channels, merged write responses

  task automatic split_alignment();
    mir_transaction row[$];
    int offsets[7] = '{12'h0E8, 12'h0F9, 12'h0D4, 12'h0FE, 12'h0CC, 12'h0FF, 12'h081};
    for (int i = 0; i < INITIATORS; i++) begin
      for (int size = 0; size < 4; size++) begin
        foreach (offsets[k]) begin
          int bytes;
          int aligned;
          int first;
          bytes = 1 << size;
          aligned = offsets[k] & ~(bytes - 1);
          first = (256 - aligned) / bytes;
          row.push_back(read(i, k, fresh_page(offsets[k]), first + 1, size));
          row.push_back(write(i, k, fresh_page(offsets[k]), first + 1, size));
          if (k % 2 == 1) model.sparse_strobes(row[row.size() - 1]);
        end
        wait_idle();
        foreach (row[n]) begin
          expect_clean_answer(row[n], "unaligned burst across a granule");
          if (row[n].pieces.size() != 2) fail($sformatf("%s not cut into two pieces", row[n].describe()));
        end
        row.delete();
      end
    end
  endtask

  // Reads with AxSIZE 4 to 7 from a start with every bit below the size set: the pieces count
  // 2^AxSIZE bytes a beat from the start aligned down to the size, and the size is forwarded.
  task automatic wide_size_reads();
    mir_transaction row[$];
    wide_size_offered = 1'b1;
    for (int size = 4; size < 8; size++) begin
      int bytes;
      bytes = 1 << size;
      row.push_back(read(size % 4, 9, fresh_page(12'h0FF), 2, size));
      row.push_back(read((size + 1) % 4, 9, fresh_page(12'h200 - 2 * bytes + 8), 3, size));
    end
    wait_idle();
    foreach (row[n]) begin
      expect_clean_answer(row[n], "read with AxSIZE above 3");
      if (row[n].pieces.size() != 2) fail($sformatf("%s: %0d pieces, expected 2", row[n].describe(), row[n].pieces.size()));
    end
    wide_size_offered = 1'b0;
  endtask

  task automatic test_split();
    mir_transaction t;
    mir_transaction row[$];
    int beats[3] = '{33, 64, 256};
    logic [39:0] addr;

    // The case of the specification: 0x1000, 64 beats of 8 bytes, two pieces
    t = read(0, 0, 40'h00_0000_1000, 63);
    wait_idle();
    expect_clean_answer(t, "split read at 0x1000");
    if (t.pieces.size() != 2) fail("read at 0x1000 not cut into two pieces");
    t = write(0, 0, 40'h00_0000_1000, 63);
    wait_idle();
    expect_clean_answer(t, "split write at 0x1000");

    // 33, 64 and 256 beats, aligned and unaligned, from every initiator in turn
    for (int b = 0; b < 3; b++) begin
      for (int variant = 0; variant < 3; variant++) begin
        int offset;
        offset = (variant == 0) ? 0 : (variant == 1) ? 12'h0A8 : 12'h0AB;
        for (int dir = 0; dir < 2; dir++) begin
          int i;
          i = (b * 6 + variant * 2 + dir) % INITIATORS;
          addr = fresh_page(offset);
          if (dir == 0) row.push_back(read(i, b + 4 * variant, addr, beats[b] - 1));
          else row.push_back(write(i, b + 4 * variant, addr, beats[b] - 1, 3, BURST_INCR, variant));
        end
      end
    end
    wait_idle();
    foreach (row[n]) expect_clean_answer(row[n], "split burst");
    row.delete();

    // Unaligned starts of every size from every initiator; the first piece is counted from the
    // start address aligned down to the size.
    split_alignment();
    wide_size_reads();

    // Narrow bursts across granules
    row.push_back(read(0, 7, fresh_page(12'h0C4), 255, 2));
    row.push_back(write(1, 7, fresh_page(12'h0C4), 255, 2));
    row.push_back(read(2, 7, fresh_page(12'h080), 255, 0));
    row.push_back(write(3, 7, fresh_page(12'h080), 255, 0));
    row.push_back(read(1, 8, fresh_page(12'h1FF), 200, 1));
    row.push_back(write(2, 8, fresh_page(12'h1FF), 200, 1));
    wait_idle();
    foreach (row[n]) expect_clean_answer(row[n], "narrow split burst");
    row.delete();

    // Same-ID split bursts back to back
    for (int i = 0; i < INITIATORS; i++) begin
      for (int n = 0; n < 3; n++) begin
        row.push_back(read(i, 9, fresh_page(12'h0F0 + 12'(n * 8)), 40));
        row.push_back(write(i, 9, fresh_page(12'h0F0 + 12'(n * 8)), 40));
      end
    end
    wait_idle();
    foreach (row[n]) expect_clean_answer(row[n], "same-ID split burst");
    row.delete();

    // Four beats across a granule boundary between regions on different channels
    for (int n = 0; n < 32; n++) begin
      do begin
        addr = fresh_page(256 * random_range(0, 14) + 240);
      end while (channel_of(addr) == channel_of(addr + 16));
      if (n % 2 == 0) t = read(n % 4, 10 + n % 3, addr, 3);
      else t = write(n % 4, 10 + n % 3, addr, 3, 3, BURST_INCR, n % 5);
      row.push_back(t);
    end
    wait_idle();
    foreach (row[n]) begin
      expect_clean_answer(row[n], "4-beat burst across a granule");
      if (row[n].pieces.size() != 2 || row[n].pieces[0].channel == row[n].pieces[1].channel) begin
        fail($sformatf("%s not split across two channels", row[n].describe()));
      end
    end
    row.delete();

    // Wrapping and fixed bursts never split
    t = read(0, 11, fresh_page(12'h380), 15, 3, BURST_WRAP);
    row.push_back(t);
    t = write(1, 11, fresh_page(12'h3C0), 15, 3, BURST_WRAP);
    row.push_back(t);
    t = read(2, 11, fresh_page(12'h3F8), 15, 3, BURST_FIXED);
    row.push_back(t);
    t = write(3, 11, fresh_page(12'h3F8), 15, 3, BURST_FIXED);
    row.push_back(t);
    wait_idle();
    foreach (row[n]) begin
      expect_clean_answer(row[n], "wrapping or fixed burst");
      if (row[n].pieces.size() != 1) fail($sformatf("%s was split", row[n].describe()));
    end
    row.delete();

    // Merged write response: the worst of the pieces
    addr = fresh_page(12'h0C0);
    granule_response[(addr + 40'h100) >> 8] = RESP_SLVERR;
    t = write(0, 12, addr, 63);
    wait_idle();
    if (t.response !== RESP_SLVERR) fail($sformatf("merged BRESP %0d, expected SLVERR", t.response));
    addr = fresh_page(12'h0C0);
    granule_response[addr >> 8] = RESP_SLVERR;
    granule_response[(addr + 40'h100) >> 8] = RESP_DECERR;
    t = write(1, 12, addr, 63);
    wait_idle();
    if (t.response !== RESP_DECERR) fail($sformatf("merged BRESP %0d, expected DECERR", t.response));
    addr = fresh_page(12'h0C0);
    granule_response[(addr + 40'h200) >> 8] = RESP_SLVERR;
    t = read(2, 12, addr, 100);
    wait_idle();
  endtask

  // ---------------------------------------------------------------------------------------------
  // wdata: AW latency against write data timing, and four initiators writing one channel

  // Each initiator alternates single-beat and 4-beat writes between two channels, with W offered
  // together with its AW: an outer and an inner slice, then the two slices behind one relay.
  // The channel pairs of a round are disjoint, so no target port is shared.
  task automatic alternating_writes();
    int pairs[2][4][2] = '{'{'{0, 2}, '{1, 3}, '{6, 4}, '{7, 5}}, '{'{0, 1}, '{6, 7}, '{2, 3}, '{4, 5}}};
    real slowest;
    slowest = -1.0;
    for (int kind = 0; kind < 2; kind++) begin
      for (int round = 0; round < 2; round++) begin
        mir_transaction row[INITIATORS][$];
        for (int i = 0; i < INITIATORS; i++) begin
          int pick;
          pick = (i + 2 * round) % 4;
          for (int n = 0; n < 12; n++) begin
            mir_transaction t;
            t = write(i, n, fresh_address(pairs[kind][pick][n % 2]), (n % 4 < 2) ? 0 : 3);
            t.w_together = 1'b1;
            t.measure_limit = 1'b1;
            row[i].push_back(t);
          end
        end
        wait_idle();
        for (int i = 0; i < INITIATORS; i++) begin
          real rate;
          foreach (row[i][n]) expect_clean_answer(row[i][n], "alternating write");
          rate = real'(row[i].size() - 1) /
                 real'(row[i][row[i].size() - 1].pieces[0].issue_cycle - row[i][0].pieces[0].issue_cycle);
          if (slowest < 0.0 || rate < slowest) slowest = rate;
        end
      end
    end
    $display("FIGURE alternating_writes_per_cycle %0.3f", slowest);
  endtask

  // The write routing keeps its own count of the beats in each outer W queue, so that a WLAST
  // pushed into a queue with room frees the next AW of its initiator in the same cycle. A write
  // to an inner slice that follows writes to an outer slice at once then has the uncontended
  // latency, while a count above the queue's fill delays it a cycle and a count below it sends
  // the earlier burst's last beat to the wrong slice. For each initiator and outer slice the
  // probes find the queue empty, holding one beat, full behind a 4-beat burst, and empty again.
  // The four initiators probe different outer and inner slices at once, so no slice is shared.
  task automatic queue_count_probes();
    int outer[4] = '{0, 1, 6, 7};
    for (int step = 0; step < 4; step++) begin
      for (int probe = 0; probe < 4; probe++) begin
        mir_transaction row[INITIATORS][$];
        int ahead;
        int len;
        ahead = (probe == 1) ? 2 : 1;
        len = (probe == 2) ? 3 : 0;
        for (int i = 0; i < INITIATORS; i++) begin
          for (int n = 0; n < ahead; n++) row[i].push_back(write(i, n, fresh_address(outer[(step + i) % 4]), len));
          row[i].push_back(write(i, 2, fresh_address(2 + i), 0));
          foreach (row[i][n]) begin
            row[i][n].w_together = 1'b1;
            row[i][n].measure_limit = 1'b1;
          end
        end
        wait_idle();
        for (int i = 0; i < INITIATORS; i++) begin
          foreach (row[i][n]) begin
            mir_transaction t;
            int expected;
            int latency;
            t = row[i][n];
            expect_clean_answer(t, "write next to an outer W queue");
            if (len > 0 && n == ahead) continue;
            expected = model.outer_channel(t.pieces[0].channel) ? model.outer_request_latency : model.inner_request_latency;
            latency = int'(t.pieces[0].issue_cycle - t.accept_cycle);
            if (latency != expected) begin
              fail($sformatf("W queue probe %0d of ini%0d at channel %0d: %s reached tgt%0d after %0d cycles, specified %0d",
                             probe, i, outer[(step + i) % 4], t.describe(), t.pieces[0].channel, latency, expected));
            end
          end
        end
      end
    end
  endtask

  task automatic test_wdata();
    mir_transaction t;
    mir_transaction row[$];

    // W from three cycles ahead of its AW to eight cycles after it
    for (int delay = -3; delay <= 8; delay++) begin
      for (int i = 0; i < INITIATORS; i++) begin
        t = write(i, 2, fresh_address((delay + 3 + 2 * i) % 8), 3, 3, BURST_INCR, delay);
        t.measure = 1'b1;
        wait_idle();
      end
    end

    // Slow data on one channel, then an AW of the same initiator to another channel
    for (int n = 0; n < 8; n++) begin
      t = write(n % 4, 3, fresh_address(n % 8), 7, 3, BURST_INCR, random_range(0, 8));
      t.w_gap = random_range(1, 4);
      row.push_back(t);
      row.push_back(write(n % 4, 4, fresh_address((n + 3) % 8), 1));
      row.push_back(write(n % 4, 5, fresh_address((n + 5) % 8), 0, 3, BURST_INCR, -2));
    end
    wait_idle();
    foreach (row[n]) expect_clean_answer(row[n], "write behind slow data");
    row.delete();

    alternating_writes();
    queue_count_probes();

    // Every initiator writes distinct data to channel 6 at once
    for (int round = 0; round < 40; round++) begin
      for (int i = 0; i < INITIATORS; i++) begin
        int len;
        len = (round % 3 == 0) ? 0 : (round % 3 == 1) ? 3 : random_range(0, 7);
        t = write(i, round % 16, fresh_address(6), len, 3, BURST_INCR, random_range(0, 9) - 2);
        t.w_gap = chance(30) ? random_range(1, 3) : 0;
        row.push_back(t);
      end
      if (round % 4 == 3) begin
        wait_idle();
        foreach (row[n]) expect_clean_answer(row[n], "write to a channel taking all four initiators");
        row.delete();
      end
    end
    wait_idle();
    print_latency();
  endtask

  // ---------------------------------------------------------------------------------------------
  // quarantine: stuck targets, release, rehash, writes to a quarantined channel

  function automatic logic [31:0] remap_expected(int word);
    return model.remap_word(word);
  endfunction

  task automatic expect_remap();
    for (int w = 0; w < 8; w++) expect_reg(REG_REMAP + 12'(4 * w), remap_expected(w));
  endtask

  task automatic late_count(int channel, output int count);
    logic [31:0] data;
    read_reg(REG_CHSTAT + 12'(4 * channel), data);
    count = int'(data[31:16]);
  endtask

  // Stuck-target handling on one channel, for every channel in turn
  task automatic channel_quarantine(int c);
    mir_transaction t;
    mir_transaction row[$];
    mir_transaction by_initiator[INITIATORS][$];
    int late_before;
    int late_after;
    logic [31:0] word;
    logic [7:0] bit_c;
    bit_c = 8'(1 << c);

    // A slow burst is healthy while each beat comes within the limit, since the age restarts at
    // every beat: 40 cycles between beats against 64 cycles to the limit.
    set_age(1, 32);
    target_mode[c] = TARGET_INTERLEAVE;
    target_r_spacing[c] = 40;
    for (int i = 0; i < INITIATORS; i++) row.push_back(read(i, 9, fresh_address(c), 3));
    wait_idle();
    foreach (row[n]) expect_clean_answer(row[n], "read with slow beats");
    row.delete();
    target_r_spacing[c] = 0;
    target_mode[c] = TARGET_REORDER;

    // Every entry of both tables in use on an in-order channel with a healthy target, at the reset
    // age limit and one tick a cycle
    set_age(0, 255);
    set_inorder(bit_c);
    target_latency[c] = 12;
    for (int i = 0; i < INITIATORS; i++) begin
      for (int n = 0; n < 32; n++) begin
        row.push_back(read(i, n % 4, fresh_address(c), 0));
        row.push_back(write(i, n % 4, fresh_address(c), 0));
      end
    end
    wait_idle();
    foreach (row[n]) expect_clean_answer(row[n], "read or write with every entry allocated");
    row.delete();
    set_inorder(8'h00);
    target_latency[c] = 2;
    set_age(1, 32);

    // A write whose B never comes quarantines the channel. Neither release is taken while the
    // target owes the B, a forced one not without PORT_RESET, and the target reset procedure
    // frees the entry.
    quarantine_allowed = bit_c;
    target_hold_b[c] = 1'b1;
    t = write(c % 4, 15, fresh_address(c), 3);
    wait_quarantine(c);
    wait_idle();
    expect_error_answer(t, "write whose B never came");
    release_channels(bit_c, 1'b0, "release while the B is owed");
    release_channels(bit_c, 1'b1, "forced release without PORT_RESET");
    reset_target_port(c, "forced release after a target reset");
    quarantine_allowed = 8'h00;
    restore_region(c);

    // Stuck with bursts partly returned: every read entry holds a 4-beat read that gets two
    // beats, then the target stops. The window of 200 cycles lets all 64 reads have their two
    // beats first, which takes them about 150 cycles, so each answer must count the beats already
    // returned for its own entry. The answers of one initiator's reads come in allocation order,
    // which is the order in which the reads reached the target port.
    set_age(3, 50);
    quarantine_allowed = bit_c;
    target_r_beat_cap[c] = 2;
    target_b_gap[c] = 80;
    for (int i = 0; i < INITIATORS; i++) begin
      rready_stall[i] = 30;
      bready_stall[i] = 30;
      for (int id = 0; id < 16; id++) begin
        t = read(i, id, fresh_address(c), 3);
        by_initiator[i].push_back(t);
      end
      for (int id = 10; id < 13; id++) row.push_back(write(i, id, fresh_address(c), 1));
    end
    wait_quarantine(c);
    wait_idle();
    for (int i = 0; i < INITIATORS; i++) begin
      by_initiator[i].sort() with (item.pieces[0].issue_cycle);
      foreach (by_initiator[i][n]) begin
        expect_error_answer(by_initiator[i][n], "read at a target that stopped after two beats");
        if (by_initiator[i][n].pieces[0].target_beats != 2) begin
          fail($sformatf("ch%0d: %s got %0d beats from its target before the quarantine, expected 2", c,
                         by_initiator[i][n].describe(), by_initiator[i][n].pieces[0].target_beats));
        end
        if (n > 0 && by_initiator[i][n].done_cycle <= by_initiator[i][n - 1].done_cycle) begin
          fail($sformatf("ch%0d: SLVERR answer of %s came before that of %s, allocated earlier", c,
                         by_initiator[i][n - 1].describe(), by_initiator[i][n].describe()));
        end
      end
    end
    foreach (row[n]) if (!row[n].done) fail($sformatf("%s not answered", row[n].describe()));
    row.delete();
    initiator_defaults();
    set_age(1, 32);

    // A remap entry written back to the quarantined channel keeps its value and sends its requests
    // to the error responder. A drain started again would rewrite it within its 64 cycles.
    word = model.remap_word(0);
    word[4 * c +: 4] = 4'(c);
    write_reg(REG_REMAP, word);
    cycles(80);
    expect_remap();
    t = read(c % 4, 14, address_in_region(fresh_page(0), 6'(c)), 0);
    wait_idle();
    expect_error_answer(t, "read of a region written back to its quarantined channel");
    if (t.pieces[0].seen) fail("read of a region naming a quarantined channel reached a target");

    // The target resumes; its late beats and Bs are dropped and counted, then release is accepted.
    late_count(c, late_before);
    target_r_beat_cap[c] = -1;
    target_b_gap[c] = 0;
    wait_targets_idle(bit_c);
    cycles(20);
    late_count(c, late_after);
    if (late_after == late_before) fail($sformatf("channel %0d counted no late response", c));
    write_reg(REG_RELEASE, 32'(bit_c));
    cycles(20);
    expect_reg(REG_QUARANTINE, 32'h0);
    if (flt_quarantine != 8'h00) fail($sformatf("flt_quarantine still set after the release of channel %0d", c));
    quarantine_allowed = 8'h00;
    for (int n = 0; n < 8; n++) begin
      row.push_back(read(n % 4, 12, fresh_address(c), 3));
      row.push_back(write(n % 4, 13, fresh_address(c), 3));
    end
    wait_idle();
    foreach (row[n]) expect_clean_answer(row[n], "traffic after a release");
    row.delete();
    write_reg(REG_FAULT, 32'h4);
  endtask

  // Target 5 stops with a read taken, a write burst half taken and a read held at its port, and
  // is then reset by the integration procedure. The fresh target answers slowly, so a tag it had
  // been shown before its reset would meet a new request's tag while the old data is still due.
  task automatic port_reset_case();
    mir_transaction taken;
    mir_transaction half;
    mir_transaction held;
    mir_transaction row[$];
    int c;
    logic [7:0] bit_c;
    c = 5;
    bit_c = 8'(1 << c);
    set_age(1, 32);
    quarantine_allowed = bit_c;
    target_hold_responses[c] = 1'b1;
    taken = read(0, 1, fresh_address(c), 3);
    wait_seen(taken);
    target_w_beats_left[c] = 3;
    half = write(1, 1, fresh_address(c), 7);
    wait_seen(half);
    cycles(12);
    target_hold_ar[c] = 1'b1;
    held = read(2, 1, fresh_address(c), 1);
    wait_quarantine(c);
    wait_idle();
    expect_error_answer(taken, "read taken by target 5 before it stopped");
    expect_error_answer(half, "write burst half taken by target 5");
    expect_error_answer(held, "read held at the port of target 5");
    if (held.pieces[0].seen) fail("read held at the port of target 5 was taken before the target reset");

    target_latency[c] = 300;
    reset_target_port(c, "forced release after the reset of target 5");
    set_age(1, 255);
    quarantine_allowed = 8'h00;
    write_reg(REG_REMAP, 32'h7654_3210);
    for (int n = 0; n < 8; n++) begin
      row.push_back(read(n % 4, 3, address_in_region(fresh_page(0), 6'(c)), 1));
      row.push_back(write(n % 4, 3, address_in_region(fresh_page(0), 6'(c)), 1));
    end
    wait_idle();
    foreach (row[n]) expect_clean_answer(row[n], "request to target 5 after its reset");
    if (held.pieces[0].seen) fail("read dropped by PORT_RESET reached target 5 after its reset");
    row.delete();
    target_latency[c] = 2;
    set_age(1, 32);
    restore_remap();
  endtask

  // Channel 2 is in order and stops with every entry of its read table outstanding. More reads to
  // it wait at the heads of every initiator's read queue, steered before the rehash, with reads
  // to healthy channels behind them. A write held at the port and one queued behind it, which the
  // target never sees, are answered too. The quarantined slice grants the waiting reads without
  // table entries, so the healthy reads complete once the answers are out.
  task automatic full_table_case();
    mir_transaction full[$];
    mir_transaction queued[$];
    mir_transaction healthy[$];
    mir_transaction presented_write;
    mir_transaction hidden_write;
    longint quarantined_at;
    int c;
    int late_before;
    int late_after;
    bit all_done;
    logic [7:0] bit_c;
    c = 2;
    bit_c = 8'(1 << c);
    set_age(3, 40);
    set_inorder(bit_c);
    quarantine_allowed = bit_c;
    late_count(c, late_before);
    target_hold_responses[c] = 1'b1;
    target_hold_aw[c] = 1'b1;
    for (int i = 0; i < INITIATORS; i++) begin
      for (int n = 0; n < 16; n++) full.push_back(read(i, 1, fresh_address(c), 0));
    end
    presented_write = write(0, 1, fresh_address(c), 1);
    while (!(tgt_awvalid[c] && tgt_awaddr[c] == presented_write.addr)) @(posedge clk);
    hidden_write = write(1, 1, fresh_address(c), 1);
    foreach (full[n]) wait_seen(full[n], 2000);
    for (int i = 0; i < INITIATORS; i++) begin
      for (int n = 0; n < 3; n++) queued.push_back(read(i, 1, fresh_address(c), 0));
      for (int n = 0; n < 2; n++) healthy.push_back(read(i, 2 + n, fresh_address((c + 1 + i + 2 * n) % 8), 1));
    end
    wait_quarantine(c, 1000);
    quarantined_at = cycle_count;
    do begin
      all_done = 1'b1;
      foreach (healthy[n]) if (!healthy[n].done) all_done = 1'b0;
      if (!all_done && cycle_count - quarantined_at > 80 * 70 + 600) begin
        foreach (healthy[n]) begin
          if (!healthy[n].done) fail($sformatf("%s to a healthy channel not answered %0d cycles after channel %0d quarantined with its read table full",
                                               healthy[n].describe(), cycle_count - quarantined_at, c));
        end
        break;
      end
      @(posedge clk);
    end while (!all_done);
    target_hold_responses[c] = 1'b0;
    target_hold_aw[c] = 1'b0;
    wait_idle();
    foreach (full[n]) expect_error_answer(full[n], "read outstanding in a full table");
    foreach (queued[n]) begin
      expect_error_answer(queued[n], "read waiting for a full table");
      if (queued[n].pieces[0].seen) fail($sformatf("%s reached target %0d after the quarantine", queued[n].describe(), c));
      foreach (full[k]) begin
        if (full[k].done && queued[n].done && queued[n].done_cycle <= full[k].done_cycle) begin
          fail($sformatf("%s, granted after the quarantine, was answered before %s, which was in the table", queued[n].describe(),
                         full[k].describe()));
          break;
        end
      end
    end
    foreach (healthy[n]) expect_clean_answer(healthy[n], "read to a healthy channel behind a full table");
    expect_error_answer(presented_write, "write held at the port of a full channel");
    expect_error_answer(hidden_write, "write queued behind a held AW");
    if (hidden_write.pieces[0].seen) fail("write dropped before its AW was presented reached the target");
    wait_targets_idle(bit_c);
    cycles(20);
    late_count(c, late_after);
    if (late_after - late_before < 65) fail($sformatf("channel %0d counted %0d late responses, expected at least 65", c, late_after - late_before));
    release_channels(bit_c, 1'b0, "release after a full table was answered");
    quarantine_allowed = 8'h00;
    set_inorder(8'h00);
    set_age(1, 32);
    restore_remap();
  endtask

  // ini0's write to channel 6 is steered before channel 6 quarantines and waits at the ordering
  // stage behind slow data of its write to channel 1. A release must not be taken while it waits,
  // and once the data moves the write is answered by the quarantined slice, never by target 6.
  task automatic held_steering_case();
    mir_transaction slow;
    mir_transaction held;
    mir_transaction stuck;
    int c;
    logic [7:0] bit_c;
    c = 6;
    bit_c = 8'(1 << c);
    set_age(1, 32);
    quarantine_allowed = bit_c;
    slow = write(0, 1, fresh_address(1), 3);
    slow.w_hold = 1'b1;
    wait_seen(slow);
    held = write(0, 2, fresh_address(c), 1);
    while (!held.accepted) @(posedge clk);
    cycles(8);
    if (held.pieces[0].seen) fail("write to channel 6 passed the ordering stage while ini0's data was owed to channel 1");
    target_hold_responses[c] = 1'b1;
    stuck = read(1, 1, fresh_address(c), 0);
    wait_quarantine(c);
    while (!stuck.done) @(posedge clk);
    expect_error_answer(stuck, "read at stopped target 6");
    target_hold_responses[c] = 1'b0;
    wait_targets_idle(bit_c);
    cycles(100);
    expect_remap();
    release_channels(bit_c, 1'b0, "release while a write steered to channel 6 waits at the ordering stage");
    release_channels(bit_c, 1'b0, "second release while the write still waits");
    slow.w_hold = 1'b0;
    wait_idle();
    expect_clean_answer(slow, "write with slow data to channel 1");
    expect_error_answer(held, "write steered to channel 6 before its quarantine");
    if (held.pieces[0].seen) fail("write steered to channel 6 before its quarantine reached target 6");
    release_channels(bit_c, 1'b0, "release once the steered write was answered");
    quarantine_allowed = 8'h00;
    restore_remap();
  endtask

  // ini0's read for channel c is steered before c quarantines and waits in the tail of ini0's AR
  // relay, behind its read for the other slice of the pair, which grants nothing while its target
  // holds ARREADY low. Releases of c must be refused until the read has left the relay, and the
  // quarantined slice then answers it with SLVERR, never target c.
  task automatic relay_steering_case(int blocked, int c);
    mir_transaction stuck;
    mir_transaction held;
    mir_transaction ahead;
    mir_transaction filler[$];
    logic [7:0] bit_c;
    bit_c = 8'(1 << c);
    set_age(3, 40);
    quarantine_allowed = bit_c;

    // stuck read on c, about 160 cycles to its quarantine
    target_hold_responses[c] = 1'b1;
    stuck = read(1, 1, fresh_address(c), 0);
    wait_seen(stuck);
    cycles(80);

    // Fill the blocked slice's AR path from ini2 first, so that the slice grants nobody when
    // ini0's reads reach the relay. Its own stuck entry starts about 80 cycles after c's.
    target_hold_ar[blocked] = 1'b1;
    for (int n = 0; n < 8; n++) filler.push_back(read(2, n, fresh_address(blocked), 0));
    cycles(30);
    ahead = read(0, 4, fresh_address(blocked), 0);
    held = read(0, 5, fresh_address(c), 1);
    while (!held.accepted) @(posedge clk);

    // Ageing stops once c is quarantined, so the blocked channel stays healthy.
    wait_quarantine(c, 400);
    set_age(3, 0);
    while (!stuck.done) @(posedge clk);
    expect_error_answer(stuck, "read at a stopped target behind a relay");
    target_hold_responses[c] = 1'b0;
    wait_targets_idle(bit_c);
    cycles(70);
    expect_remap();
    if (held.done || held.pieces[0].seen) fail($sformatf("%s left the relay while channel %0d could not grant", held.describe(), blocked));
    release_channels(bit_c, 1'b0, $sformatf("release while a read steered to channel %0d waits in a relay", c));
    release_channels(bit_c, 1'b0, "second release while the read still waits in the relay");

    target_hold_ar[blocked] = 1'b0;
    wait_idle();
    foreach (filler[n]) expect_clean_answer(filler[n], "read to the channel behind the relay");
    expect_clean_answer(ahead, "read at the head of the relay");
    expect_error_answer(held, $sformatf("read steered to channel %0d before its quarantine", c));
    if (held.pieces[0].seen) fail($sformatf("read steered to channel %0d before its quarantine reached target %0d", c, c));
    release_channels(bit_c, 1'b0, "release once the read from the relay was answered");
    quarantine_allowed = 8'h00;
    set_age(1, 32);
    restore_remap();
  endtask

  // The write side of the relay case. ini0's 4-beat write for channel c is steered before c
  // quarantines and waits in the tail of ini0's AW relay, behind its one-beat write for the other
  // slice of the pair, whose target holds AWREADY low. The AW to c issues once the earlier WLAST is
  // in the other slice's W queue, so its first beats wait in ini0's W queue for c in the same
  // relay. Releases of c must be refused while it waits, and the quarantined slice answers it with
  // SLVERR after taking and discarding its beats, so no request or beat reaches target c. With
  // data_late the initiator keeps the data back until the AW has left the relay, and a release
  // tried while the answer waits for them must be refused as well.
  task automatic relay_write_case(int blocked, int c, bit data_late);
    mir_transaction stuck;
    mir_transaction held;
    mir_transaction ahead;
    mir_transaction filler[$];
    logic [7:0] bit_c;
    int beats_before;
    bit_c = 8'(1 << c);
    set_age(3, 40);
    quarantine_allowed = bit_c;

    // stuck read on c, about 160 cycles to its quarantine
    target_hold_responses[c] = 1'b1;
    stuck = read(1, 1, fresh_address(c), 0);
    wait_seen(stuck);
    beats_before = w_beats_taken[c];
    cycles(80);

    // The blocked slice fills its AW output stage and capture register with ini2's writes and
    // then grants nobody. Its own stuck entry starts about 80 cycles after c's.
    target_hold_aw[blocked] = 1'b1;
    for (int n = 0; n < 8; n++) filler.push_back(write(2, n, fresh_address(blocked), 0));
    cycles(30);
    ahead = write(0, 4, fresh_address(blocked), 0);
    held = write(0, 5, fresh_address(c), 3);
    held.w_hold = data_late;
    while (!held.accepted) @(posedge clk);

    // Ageing stops once c is quarantined, so the blocked channel stays healthy.
    wait_quarantine(c, 400);
    set_age(3, 0);
    while (!stuck.done) @(posedge clk);
    expect_error_answer(stuck, "read at a stopped target behind a write relay");
    target_hold_responses[c] = 1'b0;
    wait_targets_idle(bit_c);
    cycles(20);
    if (held.done || held.pieces[0].seen) fail($sformatf("%s left the relay while channel %0d could not grant", held.describe(), blocked));
    if (!data_late && held.w_taken < 2) begin
      fail($sformatf("%s: %0d beats taken at ini0, expected its W queue for channel %0d to hold two", held.describe(),
                     held.w_taken, c));
    end
    release_channels(bit_c, 1'b0, $sformatf("release while a write steered to channel %0d waits in a relay", c));
    release_channels(bit_c, 1'b0, "second release while the write still waits in the relay");

    // The quarantined slice takes the AW once the blocked slice grants the head of the relay.
    target_hold_aw[blocked] = 1'b0;
    if (data_late) begin
      wait_seen(ahead);
      cycles(20);
      if (held.done) fail($sformatf("%s answered before its data", held.describe()));
      release_channels(bit_c, 1'b0, "release while the write from the relay waits for its data");
      held.w_hold = 1'b0;
    end
    wait_idle();
    foreach (filler[n]) expect_clean_answer(filler[n], "write to the channel behind the relay");
    expect_clean_answer(ahead, "write at the head of the relay");
    expect_error_answer(held, $sformatf("write steered to channel %0d before its quarantine", c));
    if (held.pieces[0].seen) fail($sformatf("write steered to channel %0d before its quarantine reached target %0d", c, c));
    if (w_beats_taken[c] != beats_before) begin
      fail($sformatf("%0d write beats reached target %0d while it held only a read", w_beats_taken[c] - beats_before, c));
    end
    release_channels(bit_c, 1'b0, "release once the write from the relay was answered");
    quarantine_allowed = 8'h00;
    set_age(1, 32);
    restore_remap();
  endtask

  // The write counters pause while a slice's B output holds an answer that the crossbar cannot
  // deliver. ini0 holds BREADY low with six answered writes on every in-order channel, so that
  // each slice's B output, build stage and input buffer keep answers for it, and a write whose B never comes waits at each
  // target for six ageing windows without a quarantine. In the first round ini0 then takes its
  // answers, the stuck writes age and every channel is quarantined within its window. In the
  // second a stuck read quarantines every channel while the B outputs are still held, and the
  // SLVERR answers of the stuck writes wait behind the held answers until ini0 takes them.
  task automatic write_pause_case();
    set_age(1, 32);
    set_inorder(8'hFF);
    for (int round = 0; round < 2; round++) begin
      mir_transaction jam[$];
      mir_transaction stuck[CHANNELS];
      mir_transaction reads[CHANNELS];
      logic [39:0] addr;
      bit waiting;
      longint start;
      bready_hold[0] = 1'b1;
      for (int c = 0; c < CHANNELS; c++) begin
        for (int n = 0; n < 6; n++) jam.push_back(write(0, 2 * c + n % 2, fresh_address(c), 0));
      end
      start = cycle_count;
      do begin
        waiting = 1'b0;
        foreach (jam[n]) if (!(jam[n].pieces.size() > 0 && jam[n].pieces[0].target_w_beats == 1)) waiting = 1'b1;
        if (waiting && cycle_count - start > 1000) begin
          fail("write pause: the targets did not take ini0's writes");
          break;
        end
        @(posedge clk);
      end while (waiting);
      cycles(40);
      for (int c = 0; c < CHANNELS; c++) begin
        addr = fresh_address(c);
        stuck_b_address[addr] = 1'b1;
        stuck[c] = write(1 + c % 3, 8 + c, addr, 1);
      end
      for (int c = 0; c < CHANNELS; c++) wait_seen(stuck[c]);
      cycles(6 * 64);
      if (flt_quarantine != 8'h00) fail("write pause: a channel was quarantined while its B output held an answer");

      quarantine_allowed = 8'hFF;
      if (round == 0) begin
        for (int c = 0; c < CHANNELS; c++) model.watch_writes[c] = 1'b1;
        bready_hold[0] = 1'b0;
        for (int c = 0; c < CHANNELS; c++) wait_quarantine(c, 600);
      end else begin
        for (int c = 0; c < CHANNELS; c++) begin
          addr = fresh_address(c);
          stuck_read_address[addr] = 1'b1;
          reads[c] = read(1 + c % 3, 8 + c, addr, 0);
        end
        for (int c = 0; c < CHANNELS; c++) wait_quarantine(c, 600);
        cycles(100);
        bready_hold[0] = 1'b0;
      end
      wait_idle();
      for (int c = 0; c < CHANNELS; c++) begin
        expect_error_answer(stuck[c], "write whose B never came behind a held B output");
        if (round == 1) expect_error_answer(reads[c], "stuck read beside a held B output");
        model.watch_writes[c] = 1'b0;
      end
      foreach (jam[n]) if (!jam[n].done) fail($sformatf("%s not answered", jam[n].describe()));
      stuck_b_address.delete();
      stuck_read_address.delete();
      wait_targets_idle(8'hFF);
      cycles(8);
      release_channels(8'hFF, 1'b0, "release after the held B outputs");
      quarantine_allowed = 8'h00;
      restore_remap();
    end
    set_inorder(8'h00);
    write_reg(REG_FAULT, 32'h4);
  endtask

  // A port reset frees the entries it forgets, and their counters start again from zero. Every
  // read entry of every in-order channel is taken by a read that the target holds, and the
  // channels stay quarantined for 300 cycles, so each counter has counted well past the limit
  // when the integration procedure resets all eight targets. Then every entry is taken again by a
  // read answered 180 cycles after its AR, with one tick a cycle and AGE_LIMIT 255, which no
  // counter may reach.
  task automatic port_reset_count_case();
    mir_transaction row[$];
    set_age(3, 64);
    set_inorder(8'hFF);
    quarantine_allowed = 8'hFF;
    for (int c = 0; c < CHANNELS; c++) target_hold_responses[c] = 1'b1;
    for (int n = 0; n < 64; n++) begin
      for (int c = 0; c < CHANNELS; c++) row.push_back(read(c % 4, 8 * (c / 4) + n % 8, fresh_address(c), 0));
    end
    foreach (row[n]) wait_seen(row[n], 2000);
    for (int c = 0; c < CHANNELS; c++) wait_quarantine(c, 1000);
    wait_idle();
    foreach (row[n]) expect_error_answer(row[n], "read held by its target");
    row.delete();
    cycles(300);

    for (int c = 0; c < CHANNELS; c++) begin
      target_own_reset[c] = 1'b1;
      target_recovered(c);
    end
    cycles(2);
    write_port_reset(8'hFF);
    cycles(8);
    for (int c = 0; c < CHANNELS; c++) begin
      if (port_busy(c)) fail($sformatf("port reset count: tgt%0d still presents a request under PORT_RESET", c));
      target_own_reset[c] = 1'b0;
    end
    cycles(2);
    release_channels(8'hFF, 1'b1, "forced release of every channel with every read entry forgotten");
    write_port_reset(8'h00);
    quarantine_allowed = 8'h00;
    restore_remap();

    set_age(0, 255);
    cycles(8);
    for (int c = 0; c < CHANNELS; c++) target_latency[c] = 180;
    for (int n = 0; n < 64; n++) begin
      for (int c = 0; c < CHANNELS; c++) row.push_back(read(c % 4, 8 * (c / 4) + n % 8, fresh_address(c), 0));
    end
    wait_idle();
    foreach (row[n]) expect_clean_answer(row[n], "read answered within the window after a port reset");
    row.delete();
    target_defaults();
    set_inorder(8'h00);
    set_age(1, 32);
    write_reg(REG_FAULT, 32'h4);
  endtask

  // Writes whose data the initiator still holds when their channel is quarantined are answered
  // only once their data has been taken. The top may stall AWs that run ahead of their data, and
  // an initiator sends no AW to another channel while it owes data, so each round holds four
  // writes of one initiator on each of four channels. In round p channel c holds entries 16p + 4(c mod 4)
  // to 16p + 4(c mod 4) + 3, allocated behind writes that the target answers 120 cycles after
  // their data, and the four rounds hold every entry of the write table. Every entry has been
  // used before on every channel. Once the earlier writes are answered, a stuck read quarantines
  // the channel.
  task automatic held_data_case();
    set_age(3, 40);
    for (int round = 0; round < 4; round++) begin
      mir_transaction earlier[$];
      mir_transaction held[$];
      mir_transaction stuck[$];
      logic [7:0] mask;
      logic [39:0] addr;
      mask = (round % 2) ? 8'hF0 : 8'h0F;
      set_inorder(mask);
      quarantine_allowed = mask;
      for (int k = 0; k < 4; k++) begin
        int c;
        c = 4 * (round % 2) + k;
        target_latency[c] = 120;
        for (int n = 0; n < 16 * round + 4 * k; n++) earlier.push_back(write(k, n % 16, fresh_address(c), 0));
      end
      foreach (earlier[n]) wait_seen(earlier[n], 2000);
      for (int k = 0; k < 4; k++) begin
        for (int n = 0; n < 4; n++) begin
          held.push_back(write(k, n, fresh_address(4 * (round % 2) + k), 1));
          held[held.size() - 1].w_hold = 1'b1;
        end
      end
      foreach (held[n]) wait_seen(held[n], 2000);
      foreach (held[n]) begin
        if (held[n].pieces[0].tag / 4 != 4 * round + n / 4) begin
          fail($sformatf("held write data: %s took tag %0d on channel %0d", held[n].describe(), held[n].pieces[0].tag,
                         held[n].pieces[0].channel));
        end
      end
      foreach (earlier[n]) while (!earlier[n].done) @(posedge clk);
      for (int k = 0; k < 4; k++) begin
        addr = fresh_address(4 * (round % 2) + k);
        stuck_read_address[addr] = 1'b1;
        stuck.push_back(read(k, 1, addr, 0));
      end
      for (int k = 0; k < 4; k++) wait_quarantine(4 * (round % 2) + k, 1000);

      // The data go one write at a time, so that each held entry in turn is the oldest one that
      // the walk has still to answer.
      for (int n = 0; n < 4; n++) begin
        cycles(200);
        foreach (held[m]) begin
          if (m % 4 >= n && held[m].done) fail($sformatf("%s answered before the initiator sent its data", held[m].describe()));
        end
        for (int k = 0; k < 4; k++) held[4 * k + n].w_hold = 1'b0;
      end
      wait_idle();
      foreach (earlier[n]) expect_clean_answer(earlier[n], "write answered 120 cycles after its data");
      foreach (held[n]) expect_error_answer(held[n], "write whose data came after the quarantine");
      foreach (stuck[n]) expect_error_answer(stuck[n], "stuck read beside held write data");
      for (int k = 0; k < 4; k++) target_latency[4 * (round % 2) + k] = 2;
      stuck_read_address.delete();
      wait_targets_idle(mask);
      cycles(8);
      release_channels(mask, 1'b0, "release after held write data");
      quarantine_allowed = 8'h00;
      set_inorder(8'h00);
      restore_remap();
    end
    set_age(1, 32);
    write_reg(REG_FAULT, 32'h4);
  endtask

  // Answers of final and non-final pieces wait in the slices while the initiators hold RREADY
  // low, and the walk goes on to the next entry meanwhile. Each answer keeps its own final-piece
  // flag, so RLAST comes only on the last beat of each read. Every channel has two 4-beat reads
  // and then the first piece of a read split across a granule. The later piece waits at the top
  // and stops its initiator's queue, so each round takes one channel per initiator.
  task automatic held_answers_case();
    set_age(1, 32);
    for (int round = 0; round < 2; round++) begin
      mir_transaction row[$];
      logic [39:0] addr;
      logic [7:0] mask;
      mask = round ? 8'hF0 : 8'h0F;
      quarantine_allowed = mask;
      for (int k = 0; k < 4; k++) begin
        for (int n = 0; n < 3; n++) begin
          // The split read must not cross 4 KB.
          do addr = fresh_address(4 * round + k, (n == 2) ? 12'h0C0 : 12'h000);
          while (addr[11:8] == 4'hF);
          stuck_read_address[addr] = 1'b1;
          row.push_back(read(k, n, addr, (n == 2) ? 11 : 3));
        end
      end
      foreach (row[n]) wait_seen(row[n]);
      for (int i = 0; i < INITIATORS; i++) rready_hold[i] = 1'b1;
      for (int k = 0; k < 4; k++) wait_quarantine(4 * round + k, 600);
      cycles(200);
      for (int i = 0; i < INITIATORS; i++) rready_hold[i] = 1'b0;
      wait_idle();
      foreach (row[n]) expect_error_answer(row[n], "read answered while its initiator held RREADY low");
      stuck_read_address.delete();
      wait_targets_idle(mask);
      cycles(8);
      release_channels(mask, 1'b0, "release after answers held by RREADY");
      quarantine_allowed = 8'h00;
      restore_remap();
    end
    write_reg(REG_FAULT, 32'h4);
  endtask

  // With one age tick a cycle, a stuck read quarantines its channel a fixed number of cycles after
  // its AR is first presented. Every channel must show the same number, both when the stuck read
  // takes the entry that the channel's last read used and when it takes the next one behind a
  // read in flight. The channels of ini0 to ini3 start 16 cycles before those of ini4 to ini7,
  // so that no two read beats meet at an initiator and pause a read counter.
  task automatic age_offset_case();
    longint offsets[$];
    longint first_offset;
    set_age(0, 40);
    cycles(8);
    for (int variant = 0; variant < 2; variant++) begin
      mir_transaction stuck[CHANNELS];
      mir_transaction earlier[CHANNELS];
      longint risen[CHANNELS];
      logic [39:0] addr;
      bit waiting;
      longint start;
      quarantine_allowed = 8'hFF;
      if (variant == 0) begin
        for (int c = 0; c < CHANNELS; c++) earlier[c] = read(c % 4, 4 + c / 4, fresh_address(c), 0);
        wait_idle();
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (c == 4) cycles(16);
        if (variant == 1) earlier[c] = read(c % 4, 6 + c / 4, fresh_address(c), 0);
        addr = fresh_address(c);
        stuck_read_address[addr] = 1'b1;
        stuck[c] = read(c % 4, 8 + c / 4, addr, 0);
        risen[c] = -1;
      end
      start = cycle_count;
      do begin
        @(posedge clk);
        waiting = 1'b0;
        for (int c = 0; c < CHANNELS; c++) begin
          if (risen[c] < 0 && flt_quarantine[c]) risen[c] = cycle_count;
          if (risen[c] < 0) waiting = 1'b1;
        end
        if (waiting && cycle_count - start > 400) begin
          fail("age offset: a channel was not quarantined 400 cycles after its stuck read");
          break;
        end
      end while (waiting);
      wait_idle();
      for (int c = 0; c < CHANNELS; c++) begin
        int expected_tag;
        expected_tag = (variant == 0) ? earlier[c].pieces[0].tag : earlier[c].pieces[0].tag + 1;
        expect_error_answer(stuck[c], "stuck read of the age offset case");
        if (stuck[c].pieces[0].tag != expected_tag) begin
          fail($sformatf("age offset: the stuck read of channel %0d took tag %0d, expected %0d", c,
                         stuck[c].pieces[0].tag, expected_tag));
        end
        offsets.push_back(risen[c] - stuck[c].pieces[0].issue_cycle);
      end
      stuck_read_address.delete();
      wait_targets_idle(8'hFF);
      cycles(8);
      release_channels(8'hFF, 1'b0, "release after the age offset case");
      quarantine_allowed = 8'h00;
      restore_remap();
    end
    first_offset = offsets[0];
    foreach (offsets[n]) begin
      if (offsets[n] != first_offset) begin
        fail($sformatf("age offset: channel %0d %s quarantined %0d cycles after its stuck read was presented, channel 0 after %0d",
                       n % 8, (n < 8) ? "reusing its last entry" : "behind a read in flight", offsets[n], first_offset));
      end
    end
    note($sformatf("stuck read to quarantine with one tick a cycle and AGE_LIMIT 40: %0d cycles", first_offset));
    set_age(1, 32);
    write_reg(REG_FAULT, 32'h4);
  endtask

  // Target 2 stops with AR tag 5 presented, after taking AW tag 9 (8 beats) but none of its data,
  // which the initiator holds back. Entry 5 ages out, the slice answers both, and the data of tag 9
  // is discarded when it comes. The target then recovers by itself. It must get all 8 beats of tag 9
  // with zero strobes and return its B, after which a normal release is accepted. The tags come
  // from reads and writes that the target answers 30 cycles after taking them. The initiator's
  // data come before the target recovers, or 100 cycles after.
  task automatic unstarted_burst_case(bit data_first);
    mir_transaction earlier[$];
    mir_transaction stuck;
    mir_transaction held;
    int zero_before;
    logic [31:0] data;
    set_age(1, 32);
    quarantine_allowed = 8'h04;
    target_latency[2] = 30;
    for (int n = 0; n < 5; n++) earlier.push_back(read(n % 4, 4 + n / 4, fresh_address(2), 0));
    for (int n = 0; n < 9; n++) earlier.push_back(write(n % 4, 4 + n / 4, fresh_address(2), 0));
    foreach (earlier[n]) wait_seen(earlier[n]);
    zero_before = zero_strobe_beats[2];
    target_hold_ar[2] = 1'b1;
    held = write(0, 9, fresh_address(2), 7);
    held.w_hold = 1'b1;
    stuck = read(1, 9, fresh_address(2), 0);
    wait_seen(held);
    target_hold_aw[2] = 1'b1;
    target_hold_w[2] = 1'b1;
    if (held.pieces[0].tag != 9 || !tgt_arvalid[2] || tgt_arid[2] != 7'd5) begin
      note($sformatf("unstarted burst: AW tag %0d taken, AR tag %0d presented (%b)", held.pieces[0].tag, tgt_arid[2], tgt_arvalid[2]));
    end
    wait_quarantine(2, 400);
    cycles(20);
    if (data_first) begin
      held.w_hold = 1'b0;
      wait_idle();
      if (zero_strobe_beats[2] != zero_before) fail("unstarted burst: zero-strobe beats reached tgt2 while it was stopped");
      target_recovered(2);
    end else begin
      target_recovered(2);
      cycles(100);
      held.w_hold = 1'b0;
      wait_idle();
    end
    foreach (earlier[n]) expect_clean_answer(earlier[n], "request answered 30 cycles after the target took it");
    expect_error_answer(stuck, "read presented to a stopped target");
    expect_error_answer(held, "write taken by a stopped target before its data");
    target_latency[2] = 2;
    wait_targets_idle(8'h04, 400);
    cycles(8);
    if (zero_strobe_beats[2] - zero_before != 8) begin
      fail($sformatf("unstarted burst: tgt2 took %0d zero-strobe beats for the write it had taken, expected 8",
                     zero_strobe_beats[2] - zero_before));
    end
    release_channels(8'h04, 1'b0, "release after an unstarted burst completed");
    read_reg(REG_QUARANTINE, data);
    if (data[2]) begin
      fail("unstarted burst: normal release of channel 2 refused after its target recovered");
      reset_target_port(2, "target reset after an unstarted burst");
    end
    quarantine_allowed = 8'h00;
    restore_remap();
    traffic_check(2);
    write_reg(REG_FAULT, 32'h4);
  endtask

  task automatic test_quarantine();
    mir_transaction t;
    mir_transaction held;
    mir_transaction stuck;
    mir_transaction half;
    mir_transaction presented;
    mir_transaction row[$];
    int late_before;
    int late_after;
    logic [39:0] addr;

    // One age tick every two cycles and a limit of 32 ticks: a stuck entry is found in 64 cycles.
    set_age(1, 32);

    // Back-pressure and slow data are never taken for a stuck target.
    for (int n = 0; n < 4; n++) row.push_back(read(1, n, fresh_address(4), 7));
    rready_hold[1] = 1'b1;
    for (int n = 0; n < 4; n++) row.push_back(write(2, n, fresh_address(6), 1));
    bready_hold[2] = 1'b1;
    cycles(160);
    rready_hold[1] = 1'b0;
    bready_hold[2] = 1'b0;
    t = write(3, 1, fresh_address(7), 7, 3, BURST_INCR, 40);
    t.w_gap = 20;
    row.push_back(t);
    wait_idle();
    foreach (row[n]) expect_clean_answer(row[n], "read or write under back-pressure");
    row.delete();
    if (flt_quarantine != 8'h00) fail("back-pressure or slow write data quarantined a channel");

    // Target 2 stops after beat 0 of ini0's burst while ini0 has a read pending at target 5.
    quarantine_allowed = 8'h04;
    target_latency[5] = 30;
    held = read(0, 1, fresh_address(5), 3);
    target_r_beats_left[2] = 1;
    stuck = read(0, 2, fresh_address(2), 7);
    wait_quarantine(2);
    wait_idle();
    expect_clean_answer(held, "read pending at target 5");
    expect_error_answer(stuck, "read at stopped target 2");
    if (!stuck.pieces[0].seen || stuck.pieces[0].target_beats != 1) fail("target 2 did not stop after one beat");
    target_latency[5] = 2;
    cycles(200);
    expect_reg(REG_QUARANTINE, 32'h04);
    expect_reg(REG_FAULT, 32'h4, 32'h4);
    expect_remap();

    // The quarantine bit of FAULT drives the interrupt when enabled.
    if (flt_irq) fail("flt_irq high with IRQ_ENABLE at zero");
    write_reg(REG_IRQ_ENABLE, 32'h4);
    cycles(8);
    if (!flt_irq) fail("flt_irq low with FAULT.quarantine set and enabled");
    write_reg(REG_FAULT, 32'h4);
    cycles(8);
    expect_reg(REG_FAULT, 32'h0, 32'h4);
    if (flt_irq) fail("flt_irq high after FAULT.quarantine was cleared");
    write_reg(REG_IRQ_ENABLE, 32'h0);

    // Target 3 is stopped with a read taken, a write burst half taken and a read held at its port.
    quarantine_allowed = 8'h0C;
    target_hold_responses[3] = 1'b1;
    stuck = read(0, 3, fresh_address(3), 3);
    wait_seen(stuck);
    target_w_beats_left[3] = 4;
    half = write(1, 4, fresh_address(3), 7);
    wait_seen(half);
    cycles(12);
    target_hold_ar[3] = 1'b1;
    presented = read(2, 5, fresh_address(3), 1);
    wait_quarantine(3);
    wait_idle();
    expect_error_answer(stuck, "read at stopped target 3");
    expect_error_answer(half, "write half taken by target 3");
    expect_error_answer(presented, "read presented to target 3");
    if (presented.pieces[0].seen) fail("read held at the port of target 3 was taken before the target resumed");

    // Entries of channels 2 and 3 now name channel 4.
    expect_reg(REG_QUARANTINE, 32'h0C);
    expect_remap();
    for (int r = 0; r < 64; r++) begin
      if (r % 8 == 2 || r % 8 == 3) begin
        if (model.remap_a[r] != 3'd4) fail($sformatf("model rehash of region %0d gives %0d", r, model.remap_a[r]));
      end
    end

    // A release is refused while the target still owes responses.
    late_count(3, late_before);
    write_reg(REG_RELEASE, 32'h08);
    cycles(20);
    expect_reg(REG_QUARANTINE, 32'h0C);

    // The target resumes: the held read and the rest of the burst are taken, late responses dropped.
    target_hold_ar[3] = 1'b0;
    target_w_beats_left[3] = -1;
    target_hold_responses[3] = 1'b0;
    wait_targets_idle(8'h08);
    cycles(20);
    if (!presented.pieces[0].seen) fail("read held at the port of target 3 was withdrawn");
    late_count(3, late_after);
    if (late_after - late_before < 3 || late_after - late_before > 7) begin
      fail($sformatf("channel 3 counted %0d late responses, expected 3 responses of 7 beats", late_after - late_before));
    end
    write_reg(REG_RELEASE, 32'h08);
    cycles(20);
    expect_reg(REG_QUARANTINE, 32'h04);
    if (flt_quarantine != 8'h04) fail("flt_quarantine does not follow the release of channel 3");

    // Channel 2 is released once its target has sent what it owed.
    write_reg(REG_RELEASE, 32'h04);
    cycles(20);
    expect_reg(REG_QUARANTINE, 32'h04);
    target_r_beats_left[2] = -1;
    wait_targets_idle(8'h04);
    cycles(20);
    write_reg(REG_RELEASE, 32'h04);
    cycles(20);
    expect_reg(REG_QUARANTINE, 32'h00);
    quarantine_allowed = 8'h00;

    // Released channels take traffic again once the remap table names them.
    expect_remap();
    restore_remap();
    for (int n = 0; n < 16; n++) begin
      row.push_back(read(n % 4, 8 + n % 4, fresh_address(2 + n % 2), random_range(0, 7)));
      row.push_back(write(n % 4, 8 + n % 4, fresh_address(2 + n % 2), random_range(0, 7)));
    end
    wait_idle();
    foreach (row[n]) expect_clean_answer(row[n], "traffic after release");
    row.delete();

    // A remap entry written back to a quarantined channel sends its requests to the error
    // responder, and the initiator goes on issuing elsewhere. Target 7 is left with a read taken,
    // a write burst half taken and a read held at its port.
    quarantine_allowed = 8'h80;
    target_hold_responses[7] = 1'b1;
    stuck = read(3, 1, fresh_address(7), 0);
    wait_seen(stuck);
    target_w_beats_left[7] = 2;
    half = write(2, 1, fresh_address(7), 3);
    wait_seen(half);
    cycles(12);
    target_hold_ar[7] = 1'b1;
    presented = read(1, 1, fresh_address(7), 0);
    wait_quarantine(7);
    wait_idle();
    expect_error_answer(presented, "read presented to target 7");
    write_reg(REG_REMAP, 32'h7654_3217);
    addr = address_in_region(fresh_page(0), 6'd0);
    t = read(0, 6, addr, 0);
    row.push_back(write(0, 6, address_in_region(fresh_page(0), 6'd0), 0));
    for (int n = 0; n < 12; n++) row.push_back(read(0, 7 + n % 4, fresh_address(1 + n % 6), 3));
    wait_idle();
    expect_error_answer(t, "read to a remap entry naming a quarantined channel");
    expect_error_answer(row[0], "write to a remap entry naming a quarantined channel");
    if (t.pieces[0].seen || row[0].pieces[0].seen) fail("request to a quarantined channel reached its target");
    for (int n = 1; n < row.size(); n++) expect_clean_answer(row[n], "read issued after the error answer");
    row.delete();

    // Target 7 is reset by the integration procedure. The port keeps its held read and write
    // burst until PORT_RESET acts, and the reset target never sees them.
    release_channels(8'h80, 1'b0, "release with a read held at target 7");
    if (!tgt_arvalid[7] || !tgt_wvalid[7]) fail("target 7 port dropped its held read or write burst before PORT_RESET");
    reset_target_port(7, "forced release after the reset of target 7");
    cycles(20);
    if (tgt_arvalid[7] || tgt_wvalid[7]) fail("the target reset procedure left a request or write beat presented at target 7");
    if (presented.pieces[0].seen) fail("read held at the port of target 7 reached the target after its reset");
    quarantine_allowed = 8'h00;
    restore_remap();
    for (int n = 0; n < 8; n++) row.push_back(read(n % 4, 12, fresh_address(7), 3));
    for (int n = 0; n < 8; n++) row.push_back(write(n % 4, 12, fresh_address(7), 3));
    wait_idle();
    foreach (row[n]) expect_clean_answer(row[n], "traffic after a forced release");
    row.delete();

    // Every channel stuck: all requests end at the error responder, then a core reset recovers.
    quarantine_allowed = 8'hFF;
    for (int c = 0; c < CHANNELS; c++) begin
      target_hold_responses[c] = 1'b1;
      void'(read(c % 4, c, fresh_address(c), 0));
    end
    for (int c = 0; c < CHANNELS; c++) wait_quarantine(c);
    wait_idle();
    for (int n = 0; n < 8; n++) row.push_back(read(n % 4, 13, fresh_address(n), 1));
    for (int n = 0; n < 8; n++) row.push_back(write(n % 4, 13, fresh_address(n), 1));
    wait_idle();
    foreach (row[n]) begin
      expect_error_answer(row[n], "request with every channel quarantined");
      if (row[n].pieces[0].seen) fail("request reached a target with every channel quarantined");
    end
    row.delete();

    // Core reset with the targets reset together
    core_reset(16, 1'b1);
    target_defaults();
    quarantine_allowed = 8'h00;
    cycles(4);
    expect_reg(REG_QUARANTINE, 32'h00);
    expect_reg(REG_AGE_LIMIT, 32'hFF, 32'hFF);
    expect_remap();
    traffic_check(8);

    for (int c = 0; c < CHANNELS; c++) channel_quarantine(c);
    restore_remap();

    unstarted_burst_case(1'b1);
    unstarted_burst_case(1'b0);
    port_reset_case();
    held_ready_case();
    full_table_case();
    read_backpressure_case();
    held_steering_case();
    relay_steering_case(6, 7);
    relay_steering_case(7, 6);
    relay_steering_case(1, 0);
    relay_steering_case(0, 1);
    relay_write_case(6, 7, 1'b0);
    relay_write_case(7, 6, 1'b1);
    relay_write_case(1, 0, 1'b0);
    relay_write_case(0, 1, 1'b1);
    write_pause_case();
    held_data_case();
    held_answers_case();
    age_offset_case();
    port_reset_count_case();
  endtask

  // One injected error is counted at least once, and at most once for each read of the entry.
  task automatic expect_corrected(int channel, int reads);
    logic [31:0] data;
    read_reg(REG_CHSTAT + 12'(4 * channel), data);
    if (data[15:0] < 16'd1 || data[15:0] > 16'(reads) || data[31:16] != 16'd0) begin
      fail($sformatf("CHSTAT%0d reads %h after one corrected error", channel, data));
    end
  endtask

  task automatic read_chstat(output logic [31:0] values[CHANNELS]);
    for (int c = 0; c < CHANNELS; c++) read_reg(REG_CHSTAT + 12'(4 * c), values[c]);
  endtask

  // Each channel's tables, one injected single-bit error each: it is counted once or once per
  // beat on its own channel only, and the next entry written is clean. Nothing runs between two
  // injections, so the counts read after one are the counts before the next.
  task automatic ecc_every_channel();
    mir_transaction t;
    logic [31:0] counts_before[CHANNELS];
    logic [31:0] counts_after[CHANNELS];
    read_chstat(counts_before);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int table_select = 0; table_select < 2; table_select++) begin
        write_reg(REG_ECC_INJECT, 32'(table_select * 16 + c));
        if (table_select == 0) t = read(c % 4, 5, fresh_address(c), 1);
        else t = write(c % 4, 5, fresh_address(c), 1);
        wait_idle();
        expect_clean_answer(t, "transaction with a corrected table entry");
        for (int n = 0; n < 3; n++) begin
          if (table_select == 0) t = read((c + n) % 4, 6, fresh_address(c), 1);
          else t = write((c + n) % 4, 6, fresh_address(c), 1);
        end
        wait_idle();
        read_chstat(counts_after);
        for (int k = 0; k < CHANNELS; k++) begin
          int corrected;
          corrected = int'(counts_after[k][15:0]) - int'(counts_before[k][15:0]);
          if (counts_after[k][31:16] != counts_before[k][31:16]) fail($sformatf("CHSTAT%0d late count moved with no late response", k));
          if (k == c && (corrected < 1 || corrected > 2)) begin
            fail($sformatf("CHSTAT%0d counted %0d corrected errors for one injected into the %s table", k, corrected,
                           table_select ? "write" : "read"));
          end
          if (k != c && corrected != 0) begin
            fail($sformatf("CHSTAT%0d counted %0d corrected errors for one injected into channel %0d", k, corrected, c));
          end
        end
        counts_before = counts_after;
      end
    end
    if (flt_uncorrectable) fail("flt_uncorrectable counts_after single-bit errors");
  endtask

  // On every channel, a target that holds WREADY low in the middle of a 16-beat burst, one that
  // holds AWREADY and WREADY low and one that holds ARREADY low are each caught in time, and the
  // initiator's later writes to other channels, which wait for the burst's data under the
  // write-data rule, go on.
  task automatic held_ready_case();
    mir_transaction stuck;
    mir_transaction row[$];
    int c;
    logic [7:0] bit_c;
    set_age(0, 32);
    for (int step = 0; step < 3 * CHANNELS; step++) begin
      int variant;
      variant = step % 3;
      c = step / 3;
      bit_c = 8'(1 << c);
      quarantine_allowed = bit_c;
      model.watch_reads[c] = 1'b1;
      model.watch_writes[c] = 1'b1;
      case (variant)
        0: begin
          target_w_beats_left[c] = 3;
          stuck = write(0, 3, fresh_address(c), 15);
        end
        1: begin
          target_hold_aw[c] = 1'b1;
          target_hold_w[c] = 1'b1;
          stuck = write(0, 3, fresh_address(c), 3);
        end
        default: begin
          target_hold_ar[c] = 1'b1;
          stuck = read(0, 3, fresh_address(c), 3);
        end
      endcase
      for (int n = 0; n < 4; n++) row.push_back(write(0, 4 + n, fresh_address((c + 1 + n) % 8), 1));
      wait_quarantine(c, 800);
      wait_idle(3000);
      expect_error_answer(stuck, variant == 0 ? "write whose target stopped taking data" :
                                 variant == 1 ? "write whose AW and data the target never took" : "read whose AR the target never took");
      if (variant == 0 && stuck.pieces[0].target_w_beats != 3) fail($sformatf("target %0d took %0d beats, expected 3", c, stuck.pieces[0].target_w_beats));
      foreach (row[n]) expect_clean_answer(row[n], "write to another channel behind a stopped burst");
      row.delete();
      model.watch_reads[c] = 1'b0;
      model.watch_writes[c] = 1'b0;
      target_recovered(c);
      wait_targets_idle(bit_c);
      cycles(8);
      release_channels(bit_c, 1'b0, "release once the target took what it had held");
      quarantine_allowed = 8'h00;
      restore_region(c);
    end
    restore_remap();
  endtask

  // Target 3 returns read data but no B, and ini0 holds RREADY low until its write is answered.
  // The held read data pause only the read counters, so the write is still caught.
  task automatic read_backpressure_case();
    mir_transaction reads[$];
    mir_transaction w;
    int c;
    int waited;
    logic [7:0] bit_c;
    c = 3;
    bit_c = 8'(1 << c);
    set_age(1, 32);
    quarantine_allowed = bit_c;
    model.watch_writes[c] = 1'b1;
    target_hold_b[c] = 1'b1;
    rready_hold[0] = 1'b1;
    for (int n = 0; n < 4; n++) reads.push_back(read(0, n, fresh_address(c), 7));
    foreach (reads[n]) wait_seen(reads[n]);
    cycles(20);
    w = write(0, 8, fresh_address(c), 1);
    waited = 0;
    while (!w.done && waited < 1500) begin
      @(posedge clk);
      waited++;
    end
    if (!w.done) fail($sformatf("write to target 3 not answered %0d cycles after it was issued while ini0 held RREADY low", waited));
    rready_hold[0] = 1'b0;
    wait_idle();
    expect_error_answer(w, "write whose B never came while ini0 held RREADY low");
    foreach (reads[n]) if (!reads[n].done) fail($sformatf("%s not answered", reads[n].describe()));
    model.watch_writes[c] = 1'b0;
    target_recovered(c);
    wait_targets_idle(bit_c);
    cycles(20);
    release_channels(bit_c, 1'b0, "release after the held read data");
    quarantine_allowed = 8'h00;
    restore_remap();
  endtask

  // Every entry of both tables of every channel in turn as the first one stuck, on all channels
  // at once. In round s the channels' entries 0 to s are taken by single-beat reads and writes to
  // in-order targets, which answer each AR and each WLAST after the round's latency until the
  // releases start. Read s and write s are never answered, and the one of them that is caught
  // first must quarantine its channel within the window, while the other entries' responses
  // arrive during its wait. The other one starts at least 20 cycles later, so a first one that
  // does not age shows as a late quarantine. The initiators need about 2s cycles for the
  // requests below entry s, so the targets answer 2s + 55 cycles after each AR and WLAST (2s + 70
  // in the second pass, whose kinds 1 and 3 put 30 cycles between write s and read s), at most
  // 180, and the lower entries are still allocated when entry s is granted. At one tick a cycle
  // the window is 20 cycles longer, so their answers all come before the quarantine. The way
  // entry s waits (its kind) is:
  //   0: read s is taken by the target and gets no data; write s has its data held back by the
  //      initiator until read s is at the port;
  //   1: write s sends its data and gets no B; read s comes 30 cycles after its WLAST;
  //   2: the target holds ARREADY low for read s; write s as in kind 0;
  //   3: the target holds AWREADY low for write s, whose data the initiator holds back until the
  //      quarantine; read s comes 30 cycles after the AW is presented.
  // The first pass is of kind 0 on every channel. In the second the kinds 1 to 3 turn with the
  // channel and the round, and a channel of kind 3 shares its initiator with one of kind 1, since
  // an initiator sends no AW elsewhere while it owes data. A kind-3 write also comes last in its
  // initiator's queue. The target keeps the B of write s, so a release must wait for it. In the
  // last round of the first pass four younger reads and writes are stuck as well, allocated below
  // entry 63, and every answer must follow the allocation order.
  function automatic int sweep_latency(int s, int pass);
    int latency;
    latency = 2 * s + ((pass == 0) ? 55 : 70);
    return (latency < 180) ? latency : 180;
  endfunction

  function automatic int sweep_kind(int s, int c, int pass);
    int partner;
    if (pass == 0) return 0;
    if (c < 4) return 1 + (s + c) % 3;
    partner = 1 + (s + c - 4) % 3;
    return 4 - partner;
  endfunction

  task automatic sweep_round(int s, int pass, ref int late_expected[CHANNELS]);
    mir_transaction reads_before[$];
    mir_transaction writes_before[$];
    mir_transaction last_read[CHANNELS];
    mir_transaction last_write[CHANNELS];
    mir_transaction younger_reads[CHANNELS][$];
    mir_transaction younger_writes[CHANNELS][$];
    mir_transaction order[$];
    mir_transaction t;
    logic [39:0] addr;
    logic [39:0] read_addr[CHANNELS];
    longint shown[CHANNELS];
    int kind[CHANNELS];
    bit waiting;
    longint start;
    if (model.age_limit != sweep_latency(s, pass) + 20) set_age_limit(sweep_latency(s, pass) + 20);
    for (int c = 0; c < CHANNELS; c++) begin
      kind[c] = sweep_kind(s, c, pass);
      target_latency[c] = sweep_latency(s, pass);
      target_stuck_read_tag[c] = s;
      target_stuck_b_tag[c] = s;
      model.watch_reads[c] = 1'b1;
      model.watch_writes[c] = 1'b1;
      read_addr[c] = address_in_region(fresh_page(0), 6'(c));
      last_read[c] = null;
    end
    // Each initiator writes to one channel at a time, since an AW to another channel waits for
    // the data of the last one.
    for (int k = 0; k < s; k++) begin
      for (int c = 0; c < CHANNELS; c++) reads_before.push_back(read((c + k) % 4, c, address_in_region(fresh_page(0), 6'(c)), 0));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < s; k++) writes_before.push_back(write(c % 4, c, address_in_region(fresh_page(0), 6'(c)), 0));
    end
    foreach (reads_before[n]) wait_seen(reads_before[n], 2000);
    for (int c = 0; c < CHANNELS; c++) begin
      if (kind[c] == 2) target_hold_ar[c] = 1'b1;
      if (kind[c] == 0 || kind[c] == 2) last_read[c] = read(c % 4, c, read_addr[c], 0);
    end
    foreach (writes_before[n]) wait_seen(writes_before[n], 2000);
    for (int pass = 0; pass < 2; pass++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if ((kind[c] == 3) != (pass == 1)) continue;
        if (kind[c] == 3) target_hold_aw[c] = 1'b1;
        last_write[c] = write(c % 4, c, address_in_region(fresh_page(0), 6'(c)), 0);
        last_write[c].w_hold = kind[c] != 1;
      end
    end
    if (s == 63 && pass == 0) begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int j = 0; j < 4; j++) begin
          addr = address_in_region(fresh_page(0), 6'(c));
          stuck_read_address[addr] = 1'b1;
          younger_reads[c].push_back(read((c + j) % 4, c, addr, 0));
          addr = address_in_region(fresh_page(0), 6'(c));
          stuck_b_address[addr] = 1'b1;
          younger_writes[c].push_back(write((c + j) % 4, c, addr, 0));
        end
      end
    end

    // Kinds 1 and 3: read s follows the write's WLAST or its presented AW by 30 cycles.
    for (int c = 0; c < CHANNELS; c++) shown[c] = -1;
    start = cycle_count;
    do begin
      waiting = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (kind[c] == 0 || kind[c] == 2 || last_read[c] != null) continue;
        waiting = 1'b1;
        if (shown[c] < 0 && ((kind[c] == 1 && last_write[c].pieces.size() > 0 && last_write[c].pieces[0].target_w_beats > 0) ||
                             (kind[c] == 3 && tgt_awvalid[c] && tgt_awaddr[c] == last_write[c].addr))) shown[c] = cycle_count;
        if (shown[c] >= 0 && cycle_count >= shown[c] + 30) last_read[c] = read(c % 4, c, read_addr[c], 0);
      end
      if (waiting && cycle_count - start > 2000) begin
        fail($sformatf("round %0d: a write of kind 1 or 3 never reached its target port", s));
        for (int c = 0; c < CHANNELS; c++) if (last_read[c] == null) last_read[c] = read(c % 4, c, read_addr[c], 0);
        break;
      end
      if (waiting) @(posedge clk);
    end while (waiting);

    // Kinds 0 and 2: the data of write s goes once read s is at the port.
    for (int c = 0; c < CHANNELS; c++) begin
      if (kind[c] == 2) begin
        while (!(tgt_arvalid[c] && tgt_araddr[c] == read_addr[c]) && cycle_count - start < 2000) @(posedge clk);
      end else if (last_read[c] != null) begin
        wait_seen(last_read[c]);
      end
    end
    for (int c = 0; c < 4; c++) if (kind[c] == 0 || kind[c] == 2) wait_seen(last_write[c]);
    cycles(20);
    for (int c = 0; c < 4; c++) if (kind[c] == 0 || kind[c] == 2) last_write[c].w_hold = 1'b0;
    for (int c = 4; c < CHANNELS; c++) if (kind[c] == 0 || kind[c] == 2) wait_seen(last_write[c]);
    for (int c = 4; c < CHANNELS; c++) if (kind[c] == 0 || kind[c] == 2) last_write[c].w_hold = 1'b0;

    for (int c = 0; c < CHANNELS; c++) wait_quarantine(c, 600);
    for (int c = 0; c < CHANNELS; c++) if (kind[c] == 3) last_write[c].w_hold = 1'b0;
    start = cycle_count;
    do begin
      waiting = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (!last_read[c].done || !last_write[c].done) waiting = 1'b1;
        foreach (younger_reads[c][n]) if (!younger_reads[c][n].done || !younger_writes[c][n].done) waiting = 1'b1;
      end
      if (waiting && cycle_count - start > 2000) begin
        fail($sformatf("round %0d: stuck entries not answered 2000 cycles after the quarantine", s));
        break;
      end
      @(posedge clk);
    end while (waiting);
    foreach (reads_before[n]) expect_clean_answer(reads_before[n], $sformatf("round %0d: read answered before the quarantine", s));
    foreach (writes_before[n]) expect_clean_answer(writes_before[n], $sformatf("round %0d: write answered before the quarantine", s));
    for (int c = 0; c < CHANNELS; c++) begin
      expect_error_answer(last_read[c], $sformatf("round %0d: stuck read", s));
      expect_error_answer(last_write[c], $sformatf("round %0d: write owed its B", s));
      late_expected[c] += 2 + younger_reads[c].size() + younger_writes[c].size();
      for (int direction = 0; direction < 2 && s == 63 && pass == 0; direction++) begin
        order.delete();
        order.push_back(direction ? last_write[c] : last_read[c]);
        if (direction) foreach (younger_writes[c][n]) order.push_back(younger_writes[c][n]);
        else foreach (younger_reads[c][n]) order.push_back(younger_reads[c][n]);
        order.sort() with (item.pieces[0].issue_cycle);
        if (order[0] != (direction ? last_write[c] : last_read[c])) fail($sformatf("ch%0d: entry 63 was not the oldest", c));
        for (int n = 1; n < order.size(); n++) begin
          if (order[n].pieces[0].tag != n - 1) fail($sformatf("ch%0d: younger stuck %s took tag %0d, expected %0d", c,
                                                             direction ? "write" : "read", order[n].pieces[0].tag, n - 1));
        end
        for (int n = 1; n < order.size(); n++) begin
          expect_error_answer(order[n], "younger stuck request");
          if (order[n].done_cycle <= order[n - 1].done_cycle) begin
            fail($sformatf("ch%0d: SLVERR answer of %s came before that of %s, allocated earlier", c,
                           order[n].describe(), order[n - 1].describe()));
          end
        end
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      model.watch_reads[c] = 1'b0;
      model.watch_writes[c] = 1'b0;
    end

    // read s and write s still owed, then write s alone, then nothing
    release_channels(8'hFF, 1'b0, $sformatf("round %0d: release while entry %0d is owed its read data and B", s, s), 1'b1);

    // A read held by ARREADY or an AW held by AWREADY is taken only once its hold ends, so the
    // targets answer at their usual latency from here. The long latency only has to keep the
    // tags below s allocated while read s and write s are granted.
    for (int c = 0; c < CHANNELS; c++) target_latency[c] = 2;
    stuck_read_address.delete();
    for (int c = 0; c < CHANNELS; c++) begin
      target_stuck_read_tag[c] = -1;
      target_hold_ar[c] = 1'b0;
    end
    start = cycle_count;
    for (int c = 0; c < CHANNELS; c++) begin
      while (model.target_owes_read(c) && cycle_count - start < 1000) @(posedge clk);
    end
    cycles(8);
    release_channels(8'hFF, 1'b0, $sformatf("round %0d: release while write entry %0d is owed its B", s, s), 1'b1);
    stuck_b_address.delete();
    for (int c = 0; c < CHANNELS; c++) begin
      target_stuck_b_tag[c] = -1;
      target_hold_aw[c] = 1'b0;
    end
    wait_targets_idle(8'hFF);
    cycles(8);
    release_channels(8'hFF, 1'b0, $sformatf("round %0d: release once nothing is owed", s), 1'b1);
    write_reg(REG_REMAP, 32'h7654_3210);

    // The round tests entry s only if the last requests took it.
    for (int c = 0; c < CHANNELS; c++) begin
      if (last_read[c].pieces[0].tag != s || last_write[c].pieces[0].tag != s) begin
        fail($sformatf("round %0d: the last read and write of channel %0d (kind %0d) took tags %0d and %0d", s, c,
                       kind[c], last_read[c].pieces[0].tag, last_write[c].pieces[0].tag));
      end
    end
  endtask

  task automatic entry_sweep();
    int late_before[CHANNELS];
    int late_after[CHANNELS];
    int late_expected[CHANNELS];
    restore_remap();
    set_inorder(8'hFF);
    for (int c = 0; c < CHANNELS; c++) begin
      late_count(c, late_before[c]);
      late_expected[c] = 0;
    end
    quarantine_allowed = 8'hFF;

    // Entries that start before the prescaler's old period has run out are not judged.
    while (cycle_count <= model.age_changed) @(posedge clk);
    for (int pass = 0; pass < 2; pass++) begin
      for (int s = 0; s < 64; s++) sweep_round(s, pass, late_expected);
    end
    quarantine_allowed = 8'h00;
    for (int c = 0; c < CHANNELS; c++) begin
      late_count(c, late_after[c]);
      if (late_after[c] - late_before[c] != late_expected[c]) begin
        fail($sformatf("channel %0d counted %0d late responses in the entry sweep, expected %0d", c,
                       late_after[c] - late_before[c], late_expected[c]));
      end
    end
    target_defaults();
    set_inorder(8'h00);
    set_age(1023, 255);
    write_reg(REG_FAULT, 32'h4);
    restore_remap();
  endtask

  // ---------------------------------------------------------------------------------------------
  // faults: lockstep comparison, table ECC, FAULT, IRQ_ENABLE and CHSTAT

  // Uncorrectable entries found by the quarantine walks. On channel 1, write entry 0 and read
  // entry 40 are stored with double-bit errors, behind and among entries that the target never
  // answers. The quarantine answers every other entry in allocation order, and the two
  // transactions with the bad entries are never answered. A core reset recovers.
  task automatic walk_ecc_case();
    mir_transaction lost_read;
    mir_transaction lost_write;
    mir_transaction row[$];
    int c;
    logic [7:0] bit_c;
    c = 1;
    bit_c = 8'(1 << c);
    set_age(3, 80);
    set_inorder(bit_c);
    quarantine_allowed = bit_c;
    uncorrectable_allowed = 1'b1;
    target_hold_responses[c] = 1'b1;

    write_reg(REG_ECC_INJECT, 32'h110 | 32'(c));
    lost_write = write(0, 15, fresh_address(c), 0);
    lost_write.may_be_lost = 1'b1;
    wait_seen(lost_write);
    for (int n = 0; n < 20; n++) row.push_back(write(n % 4, 1 + n / 4, fresh_address(c), 1));
    for (int n = 0; n < 40; n++) row.push_back(read(n % 4, n / 4, fresh_address(c), 1));
    foreach (row[n]) wait_seen(row[n], 2000);
    write_reg(REG_ECC_INJECT, 32'h100 | 32'(c));
    lost_read = read(0, 15, fresh_address(c), 1);
    lost_read.may_be_lost = 1'b1;
    wait_seen(lost_read);
    for (int n = 0; n < 3; n++) row.push_back(read(1 + n, 12, fresh_address(c), 0));
    foreach (row[n]) wait_seen(row[n], 2000);
    if (lost_write.pieces[0].tag != 0 || lost_read.pieces[0].tag != 40) begin
      fail($sformatf("walk ECC: the bad entries took write tag %0d and read tag %0d, expected 0 and 40",
                     lost_write.pieces[0].tag, lost_read.pieces[0].tag));
    end

    wait_quarantine(c, 1000);
    wait_idle();
    foreach (row[n]) expect_error_answer(row[n], "request beside an uncorrectable entry");
    if (!flt_uncorrectable) fail("walk ECC: flt_uncorrectable low after the walks met two double-bit errors");
    cycles(200);
    if (lost_write.done) fail("walk ECC: a write whose entry has a double-bit error was answered");
    if (lost_read.done) fail("walk ECC: a read whose entry has a double-bit error was answered");

    core_reset(16, 1'b1);
    target_defaults();
    quarantine_allowed = 8'h00;
    uncorrectable_allowed = 1'b0;
    cycles(4);
    expect_reg(REG_QUARANTINE, 32'h00);
    expect_reg(REG_FAULT, 32'h0);
    traffic_check(4);
  endtask

  // Walk timing: on every channel three writes whose Bs never come and two reads whose data never
  // come, then quarantine. The answers of each direction must leave in allocation order, the k-th
  // within k x WALK_PASS + WALK_EXTRA cycles of the quarantine, plus a cycle for each beat of the
  // earlier read answers.
  localparam int WALK_PASS = 69;
  localparam int WALK_EXTRA = 24;

  task automatic walk_timing_case();
    mir_transaction reads[CHANNELS][$];
    mir_transaction writes[CHANNELS][$];
    longint risen[CHANNELS];
    longint start;
    bit waiting;
    int worst;
    set_age(0, 40);
    quarantine_allowed = 8'hFF;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < 3; k++) begin
        logic [39:0] addr;
        addr = fresh_address(c);
        stuck_b_address[addr] = 1'b1;
        writes[c].push_back(write(c % 4, 8 * (c / 4) + k, addr, 0));
      end
      for (int k = 0; k < 2; k++) begin
        logic [39:0] addr;
        addr = fresh_address(c);
        stuck_read_address[addr] = 1'b1;
        reads[c].push_back(read(c % 4, 8 * (c / 4) + k, addr, 0));
      end
      risen[c] = -1;
    end
    start = cycle_count;
    do begin
      @(posedge clk);
      waiting = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (risen[c] < 0 && flt_quarantine[c]) risen[c] = cycle_count;
        if (risen[c] < 0) waiting = 1'b1;
      end
    end while (waiting && cycle_count < start + 1000);
    if (waiting) fail("walk timing: a channel was not quarantined within 1000 cycles");
    wait_idle();
    worst = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int direction = 0; direction < 2; direction++) begin
        mir_transaction row[$];
        int earlier_beats;
        row = direction ? writes[c] : reads[c];
        earlier_beats = 0;
        foreach (row[k]) begin
          int offset;
          int allowed;
          expect_error_answer(row[k], "walk timing");
          offset = int'(row[k].done_cycle - risen[c]);
          allowed = (k + 1) * WALK_PASS + WALK_EXTRA + earlier_beats;
          if (offset - k * WALK_PASS > worst) worst = offset - k * WALK_PASS;
          if (offset > allowed) begin
            fail($sformatf("walk timing: %s answered %0d cycles after channel %0d was quarantined, allowed %0d",
                           row[k].describe(), offset, c, allowed));
          end
          if (!direction) earlier_beats += int'(row[k].len) + 1;
          if (k > 0 && row[k].done_cycle <= row[k - 1].done_cycle) begin
            fail($sformatf("walk timing: %s answered before %s, allocated earlier", row[k].describe(), row[k - 1].describe()));
          end
        end
      end
    end
    note($sformatf("walk timing: k-th answer at most %0d cycles past k x %0d", worst, WALK_PASS));
    stuck_b_address.delete();
    stuck_read_address.delete();
    wait_targets_idle(8'hFF);
    cycles(8);
    release_channels(8'hFF, 1'b0, "release after the walk timing case");
    restore_remap();
    write_reg(REG_FAULT, 32'h4);
    last_entry_walk();
    quarantine_allowed = 8'h00;
  endtask

  // The only write to answer sits in the last entry of the table, which a pass reads last. On every
  // channel, in order with an in-order target, 63 writes answered 150 cycles after their data fill
  // entries 0 to 62, and a write whose B never comes takes entry 63. The others are done before it
  // has aged 200 cycles, and its answer must come within one pass.
  task automatic last_entry_walk();
    mir_transaction stuck[CHANNELS];
    longint risen[CHANNELS];
    longint start;
    bit waiting;
    set_inorder(8'hFF);
    set_age(0, 200);
    quarantine_allowed = 8'hFF;
    for (int c = 0; c < CHANNELS; c++) begin
      target_mode[c] = TARGET_INORDER;
      target_latency[c] = 150;
      risen[c] = -1;
    end
    for (int i = 0; i < INITIATORS; i++) begin
      for (int half = 0; half < 2; half++) begin
        int c;
        logic [39:0] addr;
        c = i + 4 * half;
        for (int n = 0; n < 63; n++) void'(write(i, 8 * half + n % 8, fresh_address(c), 0));
        addr = fresh_address(c);
        stuck_b_address[addr] = 1'b1;
        stuck[c] = write(i, 8 * half + 7, addr, 0);
      end
    end
    start = cycle_count;
    do begin
      @(posedge clk);
      waiting = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (risen[c] < 0 && flt_quarantine[c]) risen[c] = cycle_count;
        if (risen[c] < 0) waiting = 1'b1;
      end
    end while (waiting && cycle_count < start + 1500);
    if (waiting) fail("last entry walk: a channel was not quarantined within 1500 cycles");
    wait_idle();
    for (int c = 0; c < CHANNELS; c++) begin
      expect_error_answer(stuck[c], "write in the last table entry");
      if (stuck[c].pieces[0].tag != 63) fail($sformatf("last entry walk: %s took tag %0d", stuck[c].describe(), stuck[c].pieces[0].tag));
      if (stuck[c].done_cycle - risen[c] > WALK_PASS + WALK_EXTRA) begin
        fail($sformatf("last entry walk: %s answered %0d cycles after channel %0d was quarantined, allowed %0d",
                       stuck[c].describe(), stuck[c].done_cycle - risen[c], c, WALK_PASS + WALK_EXTRA));
      end
    end
    stuck_b_address.delete();
    wait_targets_idle(8'hFF);
    cycles(8);
    release_channels(8'hFF, 1'b0, "release after the last entry walk");
    for (int c = 0; c < CHANNELS; c++) begin
      target_mode[c] = TARGET_REORDER;
      target_latency[c] = 2;
    end
    set_inorder(8'h00);
    restore_remap();
    write_reg(REG_FAULT, 32'h4);
  endtask

  // A write entry that only the quarantine walk reads is answered on each channel, first clean,
  // which counts no corrected error, and then with a single-bit error, which is counted.
  task automatic walk_corrected_case();
    set_age(0, 40);
    quarantine_allowed = 8'hFF;
    for (int inject = 0; inject < 2; inject++) begin
      logic [31:0] counts_before[CHANNELS];
      logic [31:0] counts_after[CHANNELS];
      mir_transaction stuck[CHANNELS];
      read_chstat(counts_before);
      for (int c = 0; c < CHANNELS; c++) begin
        logic [39:0] addr;
        addr = fresh_address(c);
        stuck_b_address[addr] = 1'b1;
        if (inject) write_reg(REG_ECC_INJECT, 32'h010 | 32'(c));
        stuck[c] = write(c % 4, 8 * (c / 4) + 3, addr, 0);
        wait_seen(stuck[c]);
      end
      for (int c = 0; c < CHANNELS; c++) wait_quarantine(c, 400);
      wait_idle();
      read_chstat(counts_after);
      for (int c = 0; c < CHANNELS; c++) begin
        expect_error_answer(stuck[c], "stuck write answered by the walk");
        if (inject && counts_after[c][15:0] == counts_before[c][15:0]) begin
          fail($sformatf("CHSTAT%0d counted no corrected error for a write entry answered by the walk", c));
        end
        if (!inject && counts_after[c][15:0] != counts_before[c][15:0]) begin
          fail($sformatf("CHSTAT%0d counted %0d corrected errors for a clean write entry answered by the walk", c,
                         counts_after[c][15:0] - counts_before[c][15:0]));
        end
      end
      stuck_b_address.delete();
      wait_targets_idle(8'hFF);
      cycles(8);
      release_channels(8'hFF, 1'b0, "release after walk answers");
      restore_remap();
      write_reg(REG_FAULT, 32'h4);
    end
    quarantine_allowed = 8'h00;
  endtask

  // Write entries that do not age must not quarantine their channel, whatever AGE_LIMIT is set
  // to. On channels 0 to 3 entry 0 holds a write whose AW the target took at once and entry 1 one
  // that the target kept waiting at AWREADY for about 40 ticks. The initiators hold back the data
  // of both, and AGE_LIMIT steps from 60 down to 1. Each initiator writes one channel only, since
  // its AWs to another would wait for that data.
  task automatic idle_entry_limit_case();
    mir_transaction held[$];
    set_age(0, 255);
    for (int c = 0; c < 4; c++) begin
      held.push_back(write(c, 4, fresh_address(c), 0));
      held[held.size() - 1].w_hold = 1'b1;
    end
    foreach (held[n]) wait_seen(held[n]);
    for (int c = 0; c < 4; c++) target_hold_aw[c] = 1'b1;
    for (int c = 0; c < 4; c++) begin
      held.push_back(write(c, 5, fresh_address(c), 0));
      held[held.size() - 1].w_hold = 1'b1;
    end
    cycles(40);
    for (int c = 0; c < 4; c++) target_hold_aw[c] = 1'b0;
    foreach (held[n]) wait_seen(held[n]);
    for (int limit = 60; limit > 0; limit--) begin
      write_reg(REG_AGE_LIMIT, 32'(limit));
      model.set_age(0, limit);
    end
    cycles(8);
    write_reg(REG_AGE_LIMIT, 32'd255);
    model.set_age(0, 255);
    foreach (held[n]) held[n].w_hold = 1'b0;
    wait_idle();
    foreach (held[n]) expect_clean_answer(held[n], "write held back by its initiator under a lowered AGE_LIMIT");
    set_age(1, 32);
  endtask

  // A queued answer offered while a normal B waits in the slice for a full B output. Two channels
  // a round, each with its own initiator, which holds BREADY low while the channel's writes fill
  // the path to it with normal Bs. Since that path's depth is not specified, the count of writes
  // steps from 5 to 7, so that in some round the last normal B waits in the slice with no entry
  // still open. A write whose B is still on its way at the quarantine may be answered either way. A stuck read then quarantines the channel, and a write of another initiator that
  // was steered there before, held at the ordering stage behind a write whose B the target of a
  // third channel holds, reaches the slice's answer queue. BREADY then rises, and every write
  // must be answered, the queued one with SLVERR.
  task automatic queued_answer_case();
    set_age(1, 40);
    for (int pair = 0; pair < 4; pair++) begin
      for (int count = 5; count < 8; count++) begin
        mir_transaction row[$];
        mir_transaction first[2];
        mir_transaction queued[2];
        mir_transaction stuck_read[2];
        int chan[2];
        int other[2];
        logic [7:0] mask;
        chan = '{pair, pair + 4};
        other = '{(pair + 1) % 8, (pair + 5) % 8};
        mask = 8'(1 << chan[0]) | 8'(1 << chan[1]);
        quarantine_allowed = mask;
        for (int k = 0; k < 2; k++) begin
          bready_hold[k] = 1'b1;
          for (int n = 0; n < count; n++) row.push_back(write(k, n, fresh_address(chan[k]), 0));
        end
        foreach (row[n]) wait_seen(row[n]);
        for (int k = 0; k < 2; k++) begin
          logic [39:0] addr;
          addr = fresh_address(chan[k]);
          stuck_read_address[addr] = 1'b1;
          stuck_read[k] = read(k, 0, addr, 0);
        end
        cycles(30);
        for (int k = 0; k < 2; k++) begin
          target_hold_b[other[k]] = 1'b1;
          first[k] = write(2 + k, 0, fresh_address(other[k]), 0);
          queued[k] = write(2 + k, 0, fresh_address(chan[k]), 0);
        end
        for (int k = 0; k < 2; k++) wait_quarantine(chan[k], 400);
        cycles(4);
        for (int k = 0; k < 2; k++) target_hold_b[other[k]] = 1'b0;
        cycles(40);
        for (int k = 0; k < 2; k++) bready_hold[k] = 1'b0;
        wait_idle();
        foreach (row[n]) if (!row[n].done) fail($sformatf("%s not answered", row[n].describe()));
        for (int k = 0; k < 2; k++) begin
          expect_clean_answer(first[k], "write whose B the target held");
          expect_error_answer(queued[k], "write steered to a channel before its quarantine");
          expect_error_answer(stuck_read[k], "stuck read");
        end
        stuck_read_address.delete();
        wait_targets_idle(mask);
        cycles(8);
        release_channels(mask, 1'b0, "release after a queued answer");
        quarantine_allowed = 8'h00;
        restore_remap();
      end
    end
    write_reg(REG_FAULT, 32'h4);
  endtask

  // CHSTATC change since the values given, judged exactly
  task automatic expect_chstat_change(int channel, logic [31:0] status_before, int corrected, int late, string what);
    logic [31:0] status_after;
    read_reg(REG_CHSTAT + 12'(4 * channel), status_after);
    if (int'(status_after[15:0]) - int'(status_before[15:0]) != corrected || int'(status_after[31:16]) - int'(status_before[31:16]) != late) begin
      fail($sformatf("%s: CHSTAT%0d went from %h to %h, %0d corrected and %0d late, expected %0d and %0d", what,
                     channel, status_before, status_after, int'(status_after[15:0]) - int'(status_before[15:0]),
                     int'(status_after[31:16]) - int'(status_before[31:16]), corrected, late));
    end
  endtask

  // Late responses two a cycle. Target 3 stops with four 32-beat reads and 24 single-beat writes
  // outstanding, and once the walk has answered all 28, it sends its 128 beats one a cycle and
  // its 24 Bs in the same cycles. Each beat and each B is counted once.
  task automatic late_burst_case();
    mir_transaction row[$];
    logic [31:0] status_before;
    int c;
    logic [7:0] bit_c;
    c = 3;
    bit_c = 8'(1 << c);
    set_age(7, 40);
    quarantine_allowed = bit_c;

    // Stopped target and walk answers
    target_hold_responses[c] = 1'b1;
    for (int i = 0; i < INITIATORS; i++) row.push_back(read(i, 14, fresh_address(c), 31));
    for (int n = 0; n < 24; n++) row.push_back(write(n % 4, n / 4, fresh_address(c), 0));
    foreach (row[n]) wait_seen(row[n], 2000);
    wait_quarantine(c, 1000);
    wait_idle();
    foreach (row[n]) expect_error_answer(row[n], "late burst");

    // Late responses
    read_reg(REG_CHSTAT + 12'(4 * c), status_before);
    target_hold_responses[c] = 1'b0;
    wait_targets_idle(bit_c);
    cycles(20);
    expect_chstat_change(c, status_before, 0, 152, "128 late beats and 24 late Bs");

    // Release
    release_channels(bit_c, 1'b0, "release after the late burst");
    quarantine_allowed = 8'h00;
    restore_remap();
    write_reg(REG_FAULT, 32'h4);
    set_age(0, 255);
  endtask

  // Responses for tags that are not outstanding, an R beat and a B in each cycle
  task automatic stray_burst(int c, int count);
    logic [31:0] status_before;
    read_reg(REG_CHSTAT + 12'(4 * c), status_before);
    target_strays_expected[c] = 1'b1;
    target_stray_r[c] = count;
    target_stray_b[c] = count;
    while (target_stray_r[c] > 0 || target_stray_b[c] > 0 || tgt_rvalid[c] || tgt_bvalid[c]) @(posedge clk);
    cycles(20);
    target_strays_expected[c] = 1'b0;
    expect_chstat_change(c, status_before, 0, 2 * count, $sformatf("%0d stray beats and %0d stray Bs", count, count));
  endtask

  // Stray responses on healthy channels, 40 and then 20 of each on channel 6. Channel 0 gets 300
  // of each, which takes its late count past 512 and sets bit 9.
  task automatic stray_burst_case();
    stray_burst(6, 40);
    stray_burst(6, 20);
    stray_burst(0, 300);
  endtask

  // Corrected errors two a cycle. On channel 5 a 32-beat read and 24 single-beat writes are each
  // stored with a single-bit error, and the target returns the read's beats one a cycle and the
  // Bs in the same cycles. Each beat and each B reads its entry once and is counted once.
  task automatic corrected_burst_case();
    mir_transaction t;
    mir_transaction row[$];
    logic [31:0] status_before;
    int c;
    c = 5;
    set_age(15, 255);
    target_hold_responses[c] = 1'b1;
    read_reg(REG_CHSTAT + 12'(4 * c), status_before);

    // One error per entry
    write_reg(REG_ECC_INJECT, 32'(c));
    t = read(0, 9, fresh_address(c), 31);
    wait_seen(t);
    row.push_back(t);
    for (int n = 0; n < 24; n++) begin
      write_reg(REG_ECC_INJECT, 32'h010 | 32'(c));
      t = write(n % 4, n / 4, fresh_address(c), 0);
      wait_seen(t);
      row.push_back(t);
    end

    // Responses together
    target_hold_responses[c] = 1'b0;
    wait_idle();
    foreach (row[n]) expect_clean_answer(row[n], "transaction with a corrected table entry");
    expect_chstat_change(c, status_before, 56, 0, "32 read beats and 24 Bs with corrected entries");
    if (flt_uncorrectable) fail("flt_uncorrectable after single-bit errors");
    set_age(0, 255);
  endtask

  task automatic test_faults();
    mir_transaction t;
    mir_transaction good;
    mir_transaction lost;
    logic [31:0] data;

    // Copy B of entry 5 names channel 6; lookups of region 5 mismatch.
    lockstep_allowed = 1'b1;
    write_reg(REG_STEER_DIAG, {18'd0, 6'd5, 5'd0, 3'd6});
    good = read(1, 1, address_in_region(fresh_page(0), 6'd13), 1);
    t = read(0, 1, address_in_region(fresh_page(0), 6'd5), 1);
    wait_idle();
    expect_clean_answer(good, "read of a region whose copies agree");
    expect_error_answer(t, "read of a mismatched region");
    if (t.pieces[0].seen) fail("read of a mismatched region reached a target");
    cycles(8);
    if (!flt_lockstep) fail("flt_lockstep low after a mismatch");
    expect_reg(REG_FAULT, 32'h1, 32'h7);
    if (flt_irq) fail("flt_irq high with IRQ_ENABLE at zero");
    write_reg(REG_IRQ_ENABLE, 32'h2);
    cycles(8);
    if (flt_irq) fail("flt_irq high for a FAULT bit that is not enabled");
    write_reg(REG_IRQ_ENABLE, 32'h1);
    cycles(8);
    if (!flt_irq) fail("flt_irq low with FAULT.lockstep set and enabled");
    write_reg(REG_FAULT, 32'h0);
    cycles(8);
    expect_reg(REG_FAULT, 32'h1, 32'h7);
    write_reg(REG_REMAP, 32'h7654_3210);
    write_reg(REG_FAULT, 32'h1);
    cycles(8);
    expect_reg(REG_FAULT, 32'h0, 32'h7);
    if (flt_lockstep || flt_irq) fail("flt_lockstep or flt_irq high after FAULT.lockstep was cleared");
    lockstep_allowed = 1'b0;
    t = read(0, 2, address_in_region(fresh_page(0), 6'd5), 1);
    wait_idle();
    expect_clean_answer(t, "read of region 5 after both copies were rewritten");
    if (t.pieces[0].channel != 5) fail("region 5 not steered to channel 5 after the rewrite");

    // Single-bit errors are corrected and counted, in the read table and in the write table.
    write_reg(REG_ECC_INJECT, 32'h002);
    t = read(0, 3, fresh_address(2), 3);
    wait_idle();
    expect_clean_answer(t, "read with a corrected table entry");
    expect_corrected(2, 4);
    write_reg(REG_ECC_INJECT, 32'h014);
    t = write(1, 3, fresh_address(4), 1);
    wait_idle();
    expect_clean_answer(t, "write with a corrected table entry");
    expect_corrected(4, 2);
    if (flt_uncorrectable) fail("flt_uncorrectable after a single-bit error");

    // Responses for tags that are not outstanding are dropped and counted.
    target_strays_expected[0] = 1'b1;
    target_stray_r[0] = 1;
    target_stray_b[0] = 1;
    cycles(40);
    target_strays_expected[0] = 1'b0;
    expect_reg(REG_CHSTAT, 32'h0002_0000);

    // Write-only registers read zero; W1C with zero changes nothing.
    expect_reg(REG_ECC_INJECT, 32'h0);
    expect_reg(REG_STEER_DIAG, 32'h0);
    expect_reg(REG_RELEASE, 32'h0);

    // Double-bit errors: the transaction is not returned, and a core reset recovers.
    uncorrectable_allowed = 1'b1;
    write_reg(REG_IRQ_ENABLE, 32'h2);
    write_reg(REG_ECC_INJECT, 32'h101);
    lost = read(2, 4, fresh_address(1), 0);
    lost.may_be_lost = 1'b1;
    for (int n = 0; n < 200 && !flt_uncorrectable; n++) @(posedge clk);
    if (!flt_uncorrectable) fail("flt_uncorrectable low after a double-bit error in the read table");
    cycles(8);
    if (!flt_irq) fail("flt_irq low with FAULT.uncorrectable set and enabled");
    expect_reg(REG_FAULT, 32'h2, 32'h7);
    cycles(200);
    if (lost.done) fail("a read with an uncorrectable table entry was returned");
    write_reg(REG_FAULT, 32'h2);
    cycles(8);
    if (flt_uncorrectable) fail("flt_uncorrectable high after FAULT.uncorrectable was cleared");
    write_reg(REG_ECC_INJECT, 32'h115);
    lost = write(3, 4, fresh_address(5), 0);
    lost.may_be_lost = 1'b1;
    for (int n = 0; n < 200 && !flt_uncorrectable; n++) @(posedge clk);
    if (!flt_uncorrectable) fail("flt_uncorrectable low after a double-bit error in the write table");
    cycles(200);
    if (lost.done) fail("a write with an uncorrectable table entry was answered");

    core_reset(16, 1'b1);
    uncorrectable_allowed = 1'b0;
    cycles(4);
    expect_reg(REG_FAULT, 32'h0);
    expect_reg(REG_IRQ_ENABLE, 32'h0);
    for (int c = 0; c < CHANNELS; c++) expect_reg(REG_CHSTAT + 12'(4 * c), 32'h0);
    traffic_check(8);

    // Clean traffic on every channel counts nothing.
    for (int c = 0; c < CHANNELS; c++) begin
      for (int n = 0; n < 4; n++) begin
        void'(read(n, 7, fresh_address(c), 3));
        void'(write(n, 7, fresh_address(c), 3));
      end
    end
    wait_idle();
    for (int c = 0; c < CHANNELS; c++) expect_reg(REG_CHSTAT + 12'(4 * c), 32'h0);

    // One tick a cycle from here on. The model judges no entry until the prescaler's reset period
    // of 1,024 cycles has run out, which then falls in the ECC case rather than in the entry sweep.
    set_age(0, 255);
    ecc_every_channel();
    entry_sweep();
    walk_timing_case();
    queued_answer_case();
    walk_corrected_case();
    idle_entry_limit_case();
    stray_burst_case();
    late_burst_case();
    corrected_burst_case();
    walk_ecc_case();
  endtask

  // ---------------------------------------------------------------------------------------------
  // resets: each reset alone in mid-traffic, both together, at the minimum lengths, and in each
  // cycle of a register transfer

  task automatic background_traffic(int per_initiator);
    mir_transaction t;
    for (int i = 0; i < INITIATORS; i++) begin
      for (int n = 0; n < per_initiator; n++) begin
        t = random_request(i, chance(50), random_range(0, 15), random_range(0, 7), 7);
        t.issue_gap = random_range(0, 3);
      end
    end
  endtask

  // Every initiator port offers a read and a write while the core is in reset; each must be taken
  // in the first cycle its ready is high, within a bounded time after the release.
  task automatic core_reset_with_offers(int length);
    mir_transaction offered[$];
    longint released;
    for (int i = 0; i < INITIATORS; i++) begin
      read_queue[i].delete();
      write_queue[i].delete();
    end
    fork
      core_reset(length, 1'b1);
      begin
        repeat (4) @(posedge clk);
        for (int i = 0; i < INITIATORS; i++) begin
          offered.push_back(read(i, 15, fresh_address(i), 1));
          offered.push_back(write(i, 15, fresh_address(i + 4), 1));
        end
      end
    join
    released = cycle_count;
    for (int i = 0; i < INITIATORS; i++) begin
      if (!ini_arvalid[i] || !ini_awvalid[i]) fail($sformatf("ini%0d offer not presented through the reset", i));
    end
    while (1) begin
      bit waiting;
      waiting = 1'b0;
      foreach (offered[n]) if (!offered[n].accepted) waiting = 1'b1;
      if (!waiting) break;
      if (cycle_count - released > 24) begin
        fail("request offered through a core reset not taken within 24 cycles of the release");
        break;
      end
      @(posedge clk);
    end
    wait_idle();
    foreach (offered[n]) expect_clean_answer(offered[n], "request offered through a core reset");
  endtask

  // A register read offered while the AXI4-Lite port is in reset is taken when ARREADY rises.
  task automatic cfg_reset_with_offer(int length, logic [11:0] addr, logic [31:0] expected);
    int waited;
    bit ar_hit;
    cfg_reset(length);
    cfg_araddr = addr;
    cfg_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      ar_hit = cfg_arvalid && cfg_arready;
      waited++;
    end while (!ar_hit && waited < 24);
    if (!ar_hit) fail("register read offered through an AXI4-Lite reset not taken");
    settle();
    cfg_arvalid = 1'b0;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (!cfg_rvalid && waited < 100);
    if (!cfg_rvalid || cfg_rdata !== expected || cfg_rresp !== RESP_OKAY) begin
      fail($sformatf("first register read after an AXI4-Lite reset returned %h resp %b, expected %h",
                     cfg_rdata, cfg_rresp, expected));
    end
  endtask

  // A handshake is offered at every port group in the cycle in which a reset pin falls; nothing
  // may be taken at the edge at which the reset is first seen, but for the cfg_ port under the
  // core reset alone, which takes requests until the slave's synchronizer passes the reset on.
  // The core reset gets offers at the initiator ports (AR, AW and W on each), the target ports (AR
  // on 2, W on 6, R from 5 and B from 7) and the cfg_ port; the AXI4-Lite reset gets offers on
  // every cfg_ request channel.
  task automatic reset_edge_case(bit core, bit lite);
    mir_transaction row[$];
    bit ready;
    int waited;
    wait_idle();
    if (core) begin
      target_hold_ar[2] = 1'b1;
      target_hold_w[6] = 1'b1;
      target_hold_responses[5] = 1'b1;
      target_hold_b[7] = 1'b1;
      row.push_back(read(0, 12, fresh_address(2), 0));
      row.push_back(write(1, 12, fresh_address(6), 1));
      row.push_back(read(2, 12, fresh_address(5), 0));
      row.push_back(write(3, 12, fresh_address(7), 0));
      for (int n = 1; n < 4; n++) wait_seen(row[n]);
      waited = 0;
      while (!tgt_arvalid[2] && waited < 100) begin
        @(posedge clk);
        waited++;
      end
      cycles(8);
    end
    @(posedge clk);
    settle();
    if (core) begin
      for (int i = 0; i < INITIATORS; i++) begin
        mir_transaction t;
        void'(read(i, 13, fresh_address(i), 0));
        t = write(i, 13, fresh_address(i + 4), 0);
        t.w_together = 1'b1;
      end
      target_recovered(2);
      target_recovered(5);
      target_recovered(6);
      target_recovered(7);
    end
    @(posedge clk);
    settle();

    // Offers in place
    ready = 1'b1;
    if (core) begin
      for (int i = 0; i < INITIATORS; i++) begin
        if (!(ini_arvalid[i] && ini_arready[i] && ini_awvalid[i] && ini_awready[i] && ini_wvalid[i] && ini_wready[i])) ready = 1'b0;
      end
      if (!(tgt_arvalid[2] && tgt_arready[2] && tgt_wvalid[6] && tgt_wready[6] && tgt_rvalid[5] && tgt_rready[5] &&
            tgt_bvalid[7] && tgt_bready[7])) ready = 1'b0;
    end
    if (!cfg_arready || (lite && !(cfg_awready && cfg_wready))) ready = 1'b0;
    if (!ready) fail($sformatf("reset edge case (core %0d, AXI4-Lite %0d): the handshakes could not be offered", core, lite));
    cfg_araddr = REG_ID;
    cfg_arvalid = 1'b1;
    if (lite) begin
      cfg_awaddr = REG_AGE_LIMIT;
      cfg_wdata = 32'h11;
      cfg_wstrb = 4'hF;
      cfg_awvalid = 1'b1;
      cfg_wvalid = 1'b1;
    end

    // Resets
    if (core) begin
      rst_n = 1'b0;
      core_reset_flag = 1'b1;
      targets_follow_core = 1'b1;
      model.in_reset = 1'b1;
      model.reset();
      port_reset_mask = 8'h00;
    end
    if (lite) rst_cfg_n = 1'b0;

    // With the core reset alone the register read stays offered. The port may take it at the
    // edges before the slave enters the reset, and then answers SLVERR with zero data unless the
    // answer shows by the edge after that one. Otherwise it takes the read after the release.
    fork
      begin
        @(posedge clk_cfg);
        if (lite) begin
          settle();
          cfg_arvalid = 1'b0;
          cfg_awvalid = 1'b0;
          cfg_wvalid = 1'b0;
        end
        repeat (16) @(posedge clk);
        settle();
        rst_n = 1'b1;
        rst_cfg_n = 1'b1;
        repeat (3) @(posedge clk);
        settle();
        core_reset_flag = 1'b0;
        model.in_reset = 1'b0;
        target_defaults();
      end
      if (!lite) begin
        bit ar_hit;
        bit in_reset;
        bit answered;
        longint response_cycle;
        logic [1:0] response;
        logic [31:0] response_data;
        waited = 0;
        do begin
          @(posedge clk_cfg);
          waited++;
          ar_hit = cfg_arvalid && cfg_arready;
        end while (!ar_hit && waited < 60);
        in_reset = !rst_n;
        settle();
        cfg_arvalid = 1'b0;
        do begin
          @(posedge clk_cfg);
          waited++;
        end while (!cfg_rvalid && waited < 120);
        answered = cfg_rvalid;
        response_cycle = cycle_count;
        response = cfg_rresp;
        response_data = cfg_rdata;

        // The edges of the reset are numbered at this edge, so judge once it has passed.
        settle();
        if (in_reset && response_cycle <= cfg_core_abort_cycle()) in_reset = 1'b0;
        if (!ar_hit || !answered) begin
          fail("register read offered as a core reset fell was never taken or answered");
        end else if (in_reset && (response_data !== 32'd0 || response !== RESP_SLVERR)) begin
          fail($sformatf("register read taken at the start of a core reset answered %h resp %b in cycle %0d, expected SLVERR and zero from cycle %0d on",
                         response_data, response, response_cycle, cfg_core_abort_cycle() + 1));
        end else if (!in_reset && (response_data !== 32'h4D49_5201 || response !== RESP_OKAY)) begin
          fail($sformatf("register read offered through a core reset answered %h resp %b", response_data, response));
        end
        @(posedge clk_cfg);
      end
    join
    cycles(4);
    if (lite && !core) expect_reg(REG_AGE_LIMIT, 32'hFF, 32'hFF);
    traffic_check(2);
  endtask

  // A core reset while a register write waits for its B under a held BREADY. The reset falls in
  // each clk cycle from the one after the write was taken to one after its B was taken. BREADY
  // stays low for six clk_cfg cycles, and on through a reset that has started by then. A write
  // that the reset cuts ends with SLVERR, and the next write, offered ten cycles after that B,
  // is done and answered OKAY.
  task automatic core_reset_held_b_case();
    logic [31:0] data;
    for (int k = 0; k < 18; k++) begin
      bit taken;
      bit reset_done;
      int b_count;
      logic [1:0] b_response;
      longint b_shown;
      bit reset_seen;
      reset_done = 1'b0;
      reset_seen = 1'b0;
      b_count = 0;
      b_shown = -1;
      settle();
      cfg_bready = 1'b0;
      cfg_offer_write(REG_IRQ_ENABLE, 32'h5, 4'hF, taken);

      // Reset, BREADY and the B
      fork
        begin
          repeat (k) @(posedge clk);
          core_reset(16);
          reset_done = 1'b1;
        end
        begin
          repeat (6) @(posedge clk_cfg);
          while (core_reset_flag) @(posedge clk_cfg);
          settle();
          cfg_bready = 1'b1;
        end
        begin
          int waited;
          waited = 0;
          while (!(reset_done && b_count > 0) && waited < 200) begin
            @(posedge clk_cfg);
            waited++;
            if (!rst_n) reset_seen = 1'b1;
            if (cfg_bvalid && b_shown < 0) b_shown = cycle_count;
            if (cfg_bvalid && cfg_bready) begin
              b_count++;
              b_response = cfg_bresp;
            end
          end
        end
      join
      if (b_count != 1) begin
        fail($sformatf("register write with a core reset %0d cycles after it was taken got %0d Bs", k + 1, b_count));
      end else if (reset_seen && b_shown > cfg_core_abort_cycle() && b_response !== RESP_SLVERR) begin
        fail($sformatf("register write cut by a core reset %0d cycles after it was taken answered %b in cycle %0d, expected SLVERR from cycle %0d on",
                       k + 1, b_response, b_shown, cfg_core_abort_cycle() + 1));
      end

      // Next write
      cycles(10);
      write_reg(REG_IRQ_ENABLE, 32'h1);
      read_reg(REG_IRQ_ENABLE, data);
      if (data !== 32'h1) begin
        fail($sformatf("IRQ_ENABLE reads %h after a write of 1 that followed a core reset %0d cycles into a write", data, k + 1));
      end
      write_reg(REG_IRQ_ENABLE, 32'h0);
    end
    cfg_bready = 1'b1;
  endtask

  // A core reset that falls between edges of clk_cfg, at four points of a clk_cfg cycle, while a
  // register read or a register write is offered on the cfg_ port. A transfer that the port takes
  // after the reset falls ends with SLVERR, read data zero, and has no effect, unless its response
  // shows by the edge after the one at which the slave enters the reset. Otherwise it is taken
  // once the port's readies rise after the release and done as usual.
  task automatic cfg_core_reset_between_edges_case();
    real points[4] = '{0.25, 0.95, 1.25, 1.95};
    logic [31:0] data;
    write_reg(REG_IRQ_ENABLE, 32'h3);
    for (int point = 0; point < 4; point++) begin
      for (int kind = 0; kind < 2; kind++) begin
        bit taken;
        bit in_reset;
        bit cut;
        bit answered;
        int waited;
        longint response_cycle;
        logic [1:0] response;
        logic [31:0] response_data;

        // Offer
        @(posedge clk_cfg);
        settle();
        if (kind == 0) begin
          cfg_araddr = REG_IRQ_ENABLE;
          cfg_arvalid = 1'b1;
        end else begin
          cfg_awaddr = REG_IRQ_ENABLE;
          cfg_wdata = 32'h6;
          cfg_wstrb = 4'hF;
          cfg_awvalid = 1'b1;
          cfg_wvalid = 1'b1;
        end

        // Reset, and the transfer's handshakes
        fork
          begin
            #((points[point] - 0.2) * period_ns * 1ns);
            rst_n = 1'b0;
            core_reset_flag = 1'b1;
            targets_follow_core = 1'b1;
            model.in_reset = 1'b1;
            model.reset();
            port_reset_mask = 8'h00;
            repeat (16) @(posedge clk);
            settle();
            rst_n = 1'b1;
            repeat (3) @(posedge clk);
            settle();
            core_reset_flag = 1'b0;
            model.in_reset = 1'b0;
          end
          begin
            taken = 1'b0;
            in_reset = 1'b0;
            waited = 0;
            while (!taken && waited < 40) begin
              @(posedge clk_cfg);
              waited++;
              if (kind == 0 ? (cfg_arvalid && cfg_arready) : (cfg_awvalid && cfg_awready && cfg_wvalid && cfg_wready)) begin
                taken = 1'b1;
                in_reset = core_reset_flag;
              end else if (kind == 1 && (cfg_awready || cfg_wready)) begin
                fail("register write offered as a core reset fell: AW and W taken at different edges");
              end
            end
            settle();
            cfg_arvalid = 1'b0;
            cfg_awvalid = 1'b0;
            cfg_wvalid = 1'b0;
            answered = 1'b0;
            while (taken && !answered && waited < 80) begin
              @(posedge clk_cfg);
              waited++;
              if (kind == 0 ? (cfg_rvalid && cfg_rready) : (cfg_bvalid && cfg_bready)) begin
                answered = 1'b1;
                response_cycle = cycle_count;
                response = kind == 0 ? cfg_rresp : cfg_bresp;
                response_data = kind == 0 ? cfg_rdata : 32'd0;
              end
            end
          end
        join

        // Response and effect
        cut = in_reset && response_cycle > cfg_core_abort_cycle();
        if (verbose) begin
          note($sformatf("register %s offered as a core reset fell %0.2f clk cycles after a clk_cfg edge: taken %0d %s the reset, slave in reset from edge %0d, answered %b",
                         choose(kind, "write", "read"), points[point], taken, choose(in_reset, "in", "after"), cfg_core_reset_edge, response));
        end
        if (!taken || !answered) begin
          fail($sformatf("register %s offered as a core reset fell %0.2f clk cycles after a clk_cfg edge: %s",
                         choose(kind, "write", "read"), points[point], choose(taken, "no response", "never taken")));
        end else if (cut && (response !== RESP_SLVERR || response_data !== 32'd0)) begin
          fail($sformatf("register %s taken after a core reset fell %0.2f clk cycles after a clk_cfg edge answered %b data %h in cycle %0d, expected SLVERR and zero from cycle %0d on",
                         choose(kind, "write", "read"), points[point], response, response_data, response_cycle,
                         cfg_core_abort_cycle() + 1));
        end else if (!cut && (response !== RESP_OKAY || (kind == 0 && response_data !== 32'h3))) begin
          fail($sformatf("register %s %s a core reset answered %b data %h, expected OKAY", choose(kind, "write", "read"),
                         choose(in_reset, "taken in", "offered through"), response, response_data));
        end
        cycles(4);
        read_reg(REG_IRQ_ENABLE, data);
        if (data !== ((kind == 1 && !in_reset) ? 32'h6 : 32'h0)) begin
          fail($sformatf("IRQ_ENABLE reads %h after a register %s %s a core reset", data, choose(kind, "write", "read"),
                         choose(in_reset, "taken in", "offered through")));
        end
        write_reg(REG_IRQ_ENABLE, 32'h3);
      end
    end
    write_reg(REG_IRQ_ENABLE, 32'h0);
  endtask

  // Each lane of the ordering stage issues the second request of a group to channel c while the
  // first is still owed only if its own copy of INORDER has bit c set. Target c holds its
  // responses, so the second request reaches it only in that case.
  task automatic probe_inorder_lanes(int c, string what);
    mir_transaction first[2 * INITIATORS];
    mir_transaction second[2 * INITIATORS];
    for (int i = 0; i < INITIATORS; i++) begin
      first[i] = read(i, 11, fresh_address(c), 0);
      first[INITIATORS + i] = write(i, 11, fresh_address(c), 0);
      second[i] = read(i, 11, fresh_address(c), 0);
      second[INITIATORS + i] = write(i, 11, fresh_address(c), 0);
    end

    // Second requests while the first are owed
    target_hold_responses[c] = 1'b1;
    foreach (first[lane]) wait_seen(first[lane]);
    cycles(24);
    if (verbose) begin
      string seen;
      seen = "";
      foreach (second[lane]) seen = {seen, choose(second[lane].pieces[0].seen, "1", "0")};
      note($sformatf("%s: INORDER %h, second requests to channel %0d seen %s", what, model.inorder, c, seen));
    end
    foreach (second[lane]) begin
      if (second[lane].pieces[0].seen != model.inorder[c]) begin
        fail($sformatf("%s: INORDER reads %h, but the %s lane of ini%0d %s a second request to channel %0d while the first was owed",
                       what, model.inorder, choose(lane < INITIATORS, "read", "write"), lane % INITIATORS,
                       choose(second[lane].pieces[0].seen, "issued", "held back"), c));
      end
    end

    // Drain
    target_hold_responses[c] = 1'b0;
    wait_idle();
  endtask

  // An AXI4-Lite reset that falls between clock edges in each clk cycle of a write of INORDER or
  // of a REMAP word, a quarter of a cycle after an edge of clk or just before the next one. The
  // write takes effect in every copy or in none: INORDER reads back the old or the new value and
  // every lane of the ordering stage follows it, and both steering copies of each entry agree,
  // which lookups of every region of the word show without flt_lockstep.
  task automatic cfg_reset_between_edges_case();
    real points[2] = '{0.25, 0.95};
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] data;
    set_inorder(8'h00);
    for (int kind = 0; kind < 2; kind++) begin
      for (int k = 0; k < 12; k++) begin
        for (int point = 0; point < 2; point++) begin
          bit taken;
          string what;
          mir_transaction row[$];

          // Old and new values, every bit or entry changed
          if (kind == 0) begin
            previous = {24'd0, model.inorder};
            value = {24'd0, ~model.inorder};
          end else begin
            previous = model.remap_word(1);
            value = previous + 32'h1111_1111;
            for (int n = 0; n < 8; n++) value[4 * n + 3] = 1'b0;
          end
          what = $sformatf("%s write met by an AXI4-Lite reset %0.2f cycles after edge %0d of clk", choose(kind, "REMAP1", "INORDER"),
                           points[point], k + 1);

          // Write and reset
          cfg_offer_write(kind ? REG_REMAP + 12'h4 : REG_INORDER, value, 4'hF, taken);
          repeat (k + 1) @(posedge clk);
          #(points[point] * period_ns * 1ns);
          rst_cfg_n = 1'b0;
          repeat (8) @(posedge clk_cfg);
          settle();
          rst_cfg_n = 1'b1;
          cycles(6);

          // Read back and probe
          if (kind == 0) begin
            read_reg(REG_INORDER, data);
            if (data !== previous && data !== value) fail($sformatf("%s: INORDER reads %h, neither %h nor %h", what, data, previous, value));
            model.inorder = data[7:0];
            for (int c = 0; c < CHANNELS; c++) target_mode[c] = data[c] ? TARGET_INORDER : TARGET_REORDER;
            probe_inorder_lanes((k + point) % CHANNELS, what);
          end else begin
            read_reg(REG_REMAP + 12'h4, data);
            if (data !== previous && data !== value) fail($sformatf("%s: REMAP1 reads %h, neither %h nor %h", what, data, previous, value));
            model.write_remap(1, data, 4'hF, cycle_count);
            cycles(4);
            for (int r = 8; r < 16; r++) row.push_back(read(r % 4, 10 + r / 4, address_in_region(fresh_page(0), 6'(r)), 0));
            wait_idle();
            foreach (row[n]) expect_clean_answer(row[n], what);
          end
        end
      end
    end
    set_inorder(8'h00);
    write_reg(REG_REMAP + 12'h4, 32'h7654_3210);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] value;
    longint response_cycle;
    logic [1:0] response;
    logic [31:0] response_data;
    bit responded;
    bit taken;

    // Core reset while a register write waits for its B
    core_reset_held_b_case();

    // Handshakes offered as each reset falls, alone and together
    reset_edge_case(1'b1, 1'b0);
    reset_edge_case(1'b0, 1'b1);
    reset_edge_case(1'b1, 1'b1);

    // Core reset alone in mid-traffic, with registers away from their reset values
    set_inorder(8'h0F);
    write_reg(REG_AGE_PRESCALE, 32'h0123);
    write_reg(REG_REMAP + 12'h4, 32'h0123_4567);
    for (int round = 0; round < 3; round++) begin
      background_traffic(30);
      cycles(random_range(20, 200));
      core_reset_with_offers(16);
      expect_reg(REG_INORDER, 32'h00);
      expect_reg(REG_AGE_PRESCALE, 32'h03FF, 32'hFFFF);
      expect_remap();
      traffic_check(6);
      set_inorder(8'h0F);
      write_reg(REG_AGE_PRESCALE, 32'h0123);
    end

    // AXI4-Lite reset alone in mid-traffic: the core keeps its registers and its traffic.
    for (int round = 0; round < 3; round++) begin
      background_traffic(20);
      cycles(random_range(10, 100));
      cfg_reset_with_offer(8, REG_AGE_PRESCALE, 32'h0123);
      expect_reg(REG_INORDER, 32'h0F, 32'hFF);
      wait_idle();
    end

    // Both together, asserted in the same cycle and staggered
    for (int round = 0; round < 3; round++) begin
      background_traffic(20);
      cycles(random_range(10, 100));
      fork
        core_reset_with_offers(16);
        begin
          repeat (round) @(posedge clk);
          cfg_reset(8);
        end
      join
      expect_reg(REG_INORDER, 32'h00);
      expect_reg(REG_AGE_PRESCALE, 32'h03FF, 32'hFFFF);
      traffic_check(4);
    end

    // AXI4-Lite reset in each cycle of a register write and of a register read. The write takes
    // effect once or not at all, its response is lost, and the port works afterwards.
    for (int k = 0; k < 14; k++) begin
      read_reg(REG_AGE_LIMIT, previous);
      value = (previous + 32'(k) + 1) & 32'hFF;
      cfg_offer_write(REG_AGE_LIMIT, value, 4'hF, taken);
      responded = 1'b0;
      repeat (k) begin
        @(posedge clk);
        if (cfg_bvalid) responded = 1'b1;
      end
      @(posedge clk);
      settle();
      rst_cfg_n = 1'b0;
      repeat (8) @(posedge clk_cfg);
      settle();
      rst_cfg_n = 1'b1;
      cycles(6);
      read_reg(REG_AGE_LIMIT, data);
      if (responded && data !== value) fail($sformatf("register write answered before an AXI4-Lite reset reads back %h, expected %h", data, value));
      if (data !== value && data !== previous) fail($sformatf("register write cut by an AXI4-Lite reset left %h, neither %h nor %h", data, previous, value));

      cfg_offer_read(REG_AGE_LIMIT, taken);
      repeat (k) @(posedge clk);
      @(posedge clk);
      settle();
      rst_cfg_n = 1'b0;
      repeat (8) @(posedge clk_cfg);
      settle();
      rst_cfg_n = 1'b1;
      cycles(6);
      expect_reg(REG_AGE_LIMIT, data);
    end

    // Core reset in each cycle of a register write and of a register read: a transfer whose
    // response is not out previous the reset is answered SLVERR, with read data zero.
    write_reg(REG_AGE_LIMIT, 32'hFF);
    for (int k = 0; k < 14; k++) begin
      for (int kind = 0; kind < 2; kind++) begin
        if (kind == 0) cfg_offer_write(REG_AGE_LIMIT, 32'(k + 1), 4'hF, taken);
        else cfg_offer_read(REG_ID, taken);
        responded = 1'b0;
        response_cycle = -1;
        fork
          begin
            repeat (k) @(posedge clk);
            @(posedge clk);
            settle();
            rst_n = 1'b0;
            core_reset_flag = 1'b1;
            model.in_reset = 1'b1;
            model.reset();
            port_reset_mask = 8'h00;
            repeat (16) @(posedge clk);
            settle();
            rst_n = 1'b1;
            repeat (3) @(posedge clk);
            settle();
            core_reset_flag = 1'b0;
            model.in_reset = 1'b0;
          end
          begin
            int waited;
            waited = 0;
            while (!responded && waited < 200) begin
              @(posedge clk_cfg);
              waited++;
              if ((kind == 0 && cfg_bvalid) || (kind == 1 && cfg_rvalid)) begin
                responded = 1'b1;
                response_cycle = cycle_count;
                response = (kind == 0) ? cfg_bresp : cfg_rresp;
                response_data = cfg_rdata;
              end
            end
          end
        join
        if (!responded) begin
          fail($sformatf("register %s cut by a core reset %0d cycles after it was taken got no response",
                         kind == 0 ? "write" : "read", k));
        end else if (response_cycle > cfg_core_abort_cycle()) begin
          // first visible after the edge at which the slave entered the reset
          if (response !== RESP_SLVERR || (kind == 1 && response_data !== 32'd0)) begin
            fail($sformatf("register %s cut by a core reset %0d cycles after it was taken answered %b data %h in cycle %0d, expected SLVERR from cycle %0d on",
                           kind == 0 ? "write" : "read", k, response, response_data, response_cycle, cfg_core_abort_cycle() + 1));
          end
        end
        cycles(4);
        expect_reg(REG_AGE_LIMIT, 32'hFF, 32'hFF);
      end
    end
    traffic_check(4);

    // Resets that fall between clock edges
    cfg_core_reset_between_edges_case();
    cfg_reset_between_edges_case();
    traffic_check(4);
  endtask

  // ---------------------------------------------------------------------------------------------
  // cfg: register map, reset values, strobes, unmapped addresses, read-write priority

  task automatic test_cfg();
    logic [31:0] data;
    logic [1:0] resp;
    logic [11:0] unmapped[$];
    logic [11:0] unaligned[$];
    logic [31:0] value;
    mir_transaction row[$];

    // Reset values
    expect_reg(REG_ID, 32'h4D49_5201);
    expect_reg(REG_INORDER, 32'h00, 32'hFF);
    expect_reg(REG_AGE_PRESCALE, 32'h03FF, 32'hFFFF);
    expect_reg(REG_AGE_LIMIT, 32'hFF, 32'hFF);
    expect_reg(REG_QUARANTINE, 32'h00, 32'hFF);
    expect_reg(REG_RELEASE, 32'h0);
    expect_reg(REG_FAULT, 32'h0, 32'h7);
    expect_reg(REG_IRQ_ENABLE, 32'h0, 32'h7);
    expect_reg(REG_ECC_INJECT, 32'h0);
    expect_reg(REG_STEER_DIAG, 32'h0);
    expect_reg(REG_PORT_RESET, 32'h0);
    for (int w = 0; w < 8; w++) expect_reg(REG_REMAP + 12'(4 * w), 32'h7654_3210);
    for (int c = 0; c < 8; c++) expect_reg(REG_CHSTAT + 12'(4 * c), 32'h0);

    // Read-write fields
    write_reg(REG_INORDER, 32'hFFFF_FFA5);
    expect_reg(REG_INORDER, 32'hA5, 32'hFF);
    write_reg(REG_INORDER, 32'h0);
    write_reg(REG_AGE_PRESCALE, 32'hFFFF_1234);
    expect_reg(REG_AGE_PRESCALE, 32'h1234, 32'hFFFF);
    write_reg(REG_AGE_LIMIT, 32'hFFFF_FF5A);
    expect_reg(REG_AGE_LIMIT, 32'h5A, 32'hFF);
    write_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFD);
    expect_reg(REG_IRQ_ENABLE, 32'h5, 32'h7);
    write_reg(REG_IRQ_ENABLE, 32'h0);
    write_reg(REG_PORT_RESET, 32'hFFFF_FF5A);
    expect_reg(REG_PORT_RESET, 32'h5A);
    write_reg(REG_PORT_RESET, 32'h0);
    write_reg(REG_REMAP + 12'h8, 32'hFFFF_FFFF);
    expect_reg(REG_REMAP + 12'h8, 32'h7777_7777);
    write_reg(REG_REMAP + 12'h8, 32'h7654_3210);

    // Byte strobes
    write_reg(REG_AGE_PRESCALE, 32'h0000_5678);
    write_reg(REG_AGE_PRESCALE, 32'h0000_AB00, 4'b0010);
    expect_reg(REG_AGE_PRESCALE, 32'hAB78, 32'hFFFF);
    write_reg(REG_AGE_PRESCALE, 32'h0000_00CD, 4'b0001);
    expect_reg(REG_AGE_PRESCALE, 32'hABCD, 32'hFFFF);
    write_reg(REG_AGE_PRESCALE, 32'h0000_FFFF, 4'b0000);
    expect_reg(REG_AGE_PRESCALE, 32'hABCD, 32'hFFFF);
    write_reg(REG_REMAP + 12'h1C, 32'h1111_1111, 4'b0100);
    expect_reg(REG_REMAP + 12'h1C, 32'h7611_3210);
    write_reg(REG_AGE_PRESCALE, 32'h03FF);
    write_reg(REG_AGE_LIMIT, 32'hFF);

    // Writes to read-only registers are ignored with OKAY.
    write_reg(REG_ID, 32'h0);
    write_reg(REG_QUARANTINE, 32'hFF);
    write_reg(REG_CHSTAT + 12'hC, 32'hFFFF_FFFF);
    expect_reg(REG_ID, 32'h4D49_5201);
    expect_reg(REG_QUARANTINE, 32'h00, 32'hFF);
    expect_reg(REG_CHSTAT + 12'hC, 32'h0);

    // Unmapped and unaligned addresses: SLVERR, zero data, no effect
    unmapped = '{12'h02C, 12'h030, 12'h03C, 12'h060, 12'h07C, 12'h0A0, 12'h100, 12'h800, 12'hFFC};
    unaligned = '{12'h001, 12'h006, 12'h00B, 12'h041, 12'h05E, 12'h083};
    foreach (unmapped[n]) begin
      cfg_read(unmapped[n], data, resp);
      if (resp !== RESP_SLVERR || data !== 32'd0) fail($sformatf("read of unmapped %h gave %h resp %b", unmapped[n], data, resp));
      cfg_write(unmapped[n], 32'hFFFF_FFFF, 4'hF, resp);
      if (resp !== RESP_SLVERR) fail($sformatf("write to unmapped %h answered %b", unmapped[n], resp));
    end
    foreach (unaligned[n]) begin
      cfg_read(unaligned[n], data, resp);
      if (resp !== RESP_SLVERR || data !== 32'd0) fail($sformatf("read of unaligned %h gave %h resp %b", unaligned[n], data, resp));
      cfg_write(unaligned[n], 32'h0000_0000, 4'hF, resp);
      if (resp !== RESP_SLVERR) fail($sformatf("write to unaligned %h answered %b", unaligned[n], resp));
    end
    expect_reg(REG_INORDER, 32'h00, 32'hFF);
    expect_reg(REG_AGE_PRESCALE, 32'h03FF, 32'hFFFF);
    expect_reg(REG_AGE_LIMIT, 32'hFF, 32'hFF);
    for (int w = 0; w < 8; w++) expect_reg(REG_REMAP + 12'(4 * w), (w == 7) ? 32'h7611_3210 : 32'h7654_3210);
    write_reg(REG_REMAP + 12'h1C, 32'h7654_3210);

    // A write and a read of one register waiting together: the write goes first.
    for (int n = 0; n < 4; n++) begin
      bit aw_hit;
      bit w_hit;
      bit ar_hit;
      bit b_done;
      bit r_done;
      value = 32'h0000_1000 + 32'(n * 17);
      @(posedge clk_cfg);
      settle();
      cfg_awaddr = REG_AGE_PRESCALE;
      cfg_wdata = value;
      cfg_wstrb = 4'hF;
      cfg_araddr = REG_AGE_PRESCALE;
      cfg_awvalid = 1'b1;
      cfg_wvalid = 1'b1;
      cfg_arvalid = 1'b1;
      b_done = 1'b0;
      r_done = 1'b0;
      for (int wait_cycles = 0; wait_cycles < 200 && !(b_done && r_done); wait_cycles++) begin
        @(posedge clk_cfg);
        aw_hit = cfg_awvalid && cfg_awready;
        w_hit = cfg_wvalid && cfg_wready;
        ar_hit = cfg_arvalid && cfg_arready;
        if (cfg_bvalid) b_done = 1'b1;
        if (cfg_rvalid) begin
          r_done = 1'b1;
          data = cfg_rdata;
        end
        settle();
        if (aw_hit) cfg_awvalid = 1'b0;
        if (w_hit) cfg_wvalid = 1'b0;
        if (ar_hit) cfg_arvalid = 1'b0;
      end
      if (!(b_done && r_done)) fail("write and read offered together did not both complete");
      else if (data !== value) fail($sformatf("read offered with a write returned %h, expected the written %h", data, value));
    end
    write_reg(REG_AGE_PRESCALE, 32'h03FF);

    // The remap table steers traffic: a rotation of every entry, then back
    for (int w = 0; w < 8; w++) write_reg(REG_REMAP + 12'(4 * w), 32'h0765_4321);
    for (int i = 0; i < INITIATORS; i++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        row.push_back(read(i, c, fresh_address(c), 1));
        row.push_back(write(i, c, fresh_address(c), 1));
      end
    end
    wait_idle();
    foreach (row[n]) begin
      expect_clean_answer(row[n], "request after a remap rotation");
      if (row[n].pieces[0].channel != (channel_of(row[n].addr))) fail("request not steered by the written remap entry");
    end
    row.delete();
    restore_remap();

    // PORT_RESET holds a port only while its channel is quarantined.
    write_port_reset(8'hFF);
    traffic_check(8);
    write_port_reset(8'h00);

    // INORDER set and cleared with matching target behaviour
    set_inorder(8'hFF);
    traffic_check(8);
    set_inorder(8'h00);
    traffic_check(8);
  endtask

  // ---------------------------------------------------------------------------------------------
  // random: constrained random traffic on every port with remap changes under traffic

  task automatic test_random();
    mir_transaction t;
    logic [7:0] mask;
    mask = 8'($urandom);
    set_inorder(mask);
    for (int c = 0; c < CHANNELS; c++) begin
      if (!mask[c]) target_mode[c] = chance(50) ? TARGET_INTERLEAVE : TARGET_REORDER;
      target_latency[c] = random_range(1, 10);
      target_ar_stall[c] = random_range(0, 30);
      target_aw_stall[c] = random_range(0, 30);
      target_w_stall[c] = random_range(0, 30);
      target_r_gap[c] = random_range(0, 30);
      target_b_gap[c] = random_range(0, 30);
    end
    for (int i = 0; i < INITIATORS; i++) begin
      rready_stall[i] = random_range(0, 40);
      bready_stall[i] = random_range(0, 40);
    end
    for (int n = 0; n < 40; n++) granule_response[32'($urandom)] = chance(50) ? RESP_SLVERR : RESP_DECERR;

    for (int i = 0; i < INITIATORS; i++) begin
      for (int n = 0; n < 300; n++) begin
        t = random_request(i, chance(50), random_range(0, 5), random_range(0, 7), chance(10) ? 63 : 7);
        t.issue_gap = chance(30) ? random_range(1, 8) : 0;
        t.w_delay = random_range(0, 10) - 3;
        t.w_gap = chance(20) ? random_range(1, 3) : 0;
        t.lock = chance(5);
        if (t.write && chance(30)) model.sparse_strobes(t);
        if (chance(5)) granule_response[t.addr[39:8]] = chance(50) ? RESP_SLVERR : RESP_DECERR;
      end
    end

    // Remap permutations while the traffic runs
    for (int change = 0; change < 6; change++) begin
      logic [31:0] word;
      int entry;
      cycles(random_range(100, 400));
      entry = random_range(0, 7);
      word = 32'd0;
      for (int n = 0; n < 8; n++) word[4 * n +: 3] = 3'($urandom);
      write_reg(REG_REMAP + 12'(4 * entry), word);
    end
    wait_idle(60000);
    restore_remap();
    traffic_check(4);
  endtask


  // Power-up reset at the specified minimum lengths. The two releases run as separate processes
  // rather than a fork, because Verilator's split output loses the join of a fork here.
  initial begin
    repeat (8) @(posedge clk_cfg);
    settle();
    rst_cfg_n = 1'b1;
  end

  task automatic power_up_reset();
    model.in_reset = 1'b1;
    repeat (16) @(posedge clk);
    settle();
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    settle();
    core_reset_flag = 1'b0;
    model.in_reset = 1'b0;
  endtask

  initial begin
    int limit_cycles;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("errors=%d", error_limit));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    cycle_limit = 400000;
    if ($value$plusargs("cycles=%d", limit_cycles)) cycle_limit = limit_cycles;
    model = new();
    target_defaults();
    initiator_defaults();
    granule_response.delete();
    for (int i = 0; i < INITIATORS; i++) begin
      read_queue[i].delete();
      write_queue[i].delete();
    end
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    power_up_reset();
    cycles(4);

    case (test_name)
      "workload": test_workload();
      "order": test_order();
      "interleave": test_interleave();
      "split": test_split();
      "wdata": test_wdata();
      "quarantine": test_quarantine();
      "faults": test_faults();
      "resets": test_resets();
      "cfg": test_cfg();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();
    cycles(20);
    if (model.unanswered() != 0) fail("transactions outstanding at the end of the run");
    finish_run();
  end

endmodule
