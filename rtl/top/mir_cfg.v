// Configuration block, with the AXI4-Lite slave on clk_cfg and the register file on clk
module mir_cfg (
  input  wire          clk,
  input  wire          clk_cfg,
  input  wire          rst_n,
  input  wire          rst_cfg_n,
  input  wire          rst_core_cfg_n,
  input  wire          scan_en,
  input  wire          test_mode,

  // AXI4-Lite port
  input  wire [11:0]   cfg_awaddr,
  input  wire          cfg_awvalid,
  output wire          cfg_awready,
  input  wire [31:0]   cfg_wdata,
  input  wire [3:0]    cfg_wstrb,
  input  wire          cfg_wvalid,
  output wire          cfg_wready,
  output wire [1:0]    cfg_bresp,
  output wire          cfg_bvalid,
  input  wire          cfg_bready,
  input  wire [11:0]   cfg_araddr,
  input  wire          cfg_arvalid,
  output wire          cfg_arready,
  output wire [31:0]   cfg_rdata,
  output wire [1:0]    cfg_rresp,
  output wire          cfg_rvalid,
  input  wire          cfg_rready,

  // steering tables
  output wire          remap_a_valid,
  output wire [2:0]    remap_a_word,
  output wire [7:0]    remap_a_enable,
  output wire [23:0]   remap_a_data,
  output wire          remap_b_valid,
  output wire [2:0]    remap_b_word,
  output wire [7:0]    remap_b_enable,
  output wire [23:0]   remap_b_data,
  input  wire [191:0]  remap_entries,

  output wire [63:0]   inorder,
  output wire [7:0]    quarantine,
  input  wire          lockstep_error,

  // slices
  output wire [7:0]    cb_age_tick,
  output wire [63:0]   cb_age_limit,
  output wire [7:0]    cb_release,
  output wire [7:0]    cb_port_reset,
  output wire [7:0]    cb_inject_valid,
  output wire [7:0]    cb_inject_table,
  output wire [7:0]    cb_inject_double,
  input  wire [7:0]    cb_quarantine,
  input  wire [7:0]    cb_releasable,
  input  wire [23:0]   cb_ecc_corrected,
  input  wire [7:0]    cb_ecc_fatal,
  input  wire [15:0]   cb_late_drop,
  input  wire [7:0]    steered,

  // faults
  output wire          flt_irq,
  output wire [7:0]    flt_quarantine,
  output wire          flt_lockstep,
  output wire          flt_uncorrectable
);

  wire         request;
  wire         command_write;
  wire [11:0]  command_addr;
  wire [31:0]  command_data;
  wire [3:0]   command_strb;
  wire         acknowledge;
  wire [31:0]  response_data;
  wire         response_error;

  mir_cfg_slave u_slave (
    .clk_cfg        (clk_cfg),
    .rst_n          (rst_cfg_n),
    .rst_core_n     (rst_core_cfg_n),
    .cfg_awaddr     (cfg_awaddr),
    .cfg_awvalid    (cfg_awvalid),
    .cfg_awready    (cfg_awready),
    .cfg_wdata      (cfg_wdata),
    .cfg_wstrb      (cfg_wstrb),
    .cfg_wvalid     (cfg_wvalid),
    .cfg_wready     (cfg_wready),
    .cfg_bresp      (cfg_bresp),
    .cfg_bvalid     (cfg_bvalid),
    .cfg_bready     (cfg_bready),
    .cfg_araddr     (cfg_araddr),
    .cfg_arvalid    (cfg_arvalid),
    .cfg_arready    (cfg_arready),
    .cfg_rdata      (cfg_rdata),
    .cfg_rresp      (cfg_rresp),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rready     (cfg_rready),
    .request        (request),
    .command_write  (command_write),
    .command_addr   (command_addr),
    .command_data   (command_data),
    .command_strb   (command_strb),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error)
  );

  mir_cfg_regs u_regs (
    .clk               (clk),
    .rst_n             (rst_core_cfg_n),
    .rst_port_n        (rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .request           (request),
    .command_write     (command_write),
    .command_addr      (command_addr),
    .command_data      (command_data),
    .command_strb      (command_strb),
    .acknowledge       (acknowledge),
    .response_data     (response_data),
    .response_error    (response_error),
    .remap_a_valid     (remap_a_valid),
    .remap_a_word      (remap_a_word),
    .remap_a_enable    (remap_a_enable),
    .remap_a_data      (remap_a_data),
    .remap_b_valid     (remap_b_valid),
    .remap_b_word      (remap_b_word),
    .remap_b_enable    (remap_b_enable),
    .remap_b_data      (remap_b_data),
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

endmodule
