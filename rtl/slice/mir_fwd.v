// Target port output registers for AR, AW and W
module mir_fwd (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        quarantine,
  input  wire        flush,

  // AR from the capture register
  input  wire        ar_valid,
  output wire        ar_ready,
  input  wire [66:0] ar_data,

  // AW from the capture register, with its write-order slot
  input  wire        aw_valid,
  output wire        aw_ready,
  input  wire [69:0] aw_data,

  // W beats from the write-order unit, with their entry tag
  input  wire        w_valid,
  input  wire [79:0] w_data,
  output wire        w_room,
  output wire        w_room_next,

  // events
  output wire        ar_accept,
  output wire [6:0]  ar_accept_tag,
  output wire        ar_presented,
  output wire        aw_accept,
  output wire [6:0]  aw_accept_tag,
  output wire        aw_presented,
  output wire [6:0]  aw_presented_tag,
  output wire        aw_enter,
  output wire [2:0]  aw_enter_slot,
  output wire        w_accept,
  output wire        w_last_accept,
  output wire [6:0]  w_last_tag,
  output reg         ar_blocked,
  output reg         aw_blocked,
  output reg         w_blocked,
  output wire        idle,

  // target port
  output wire [6:0]  tgt_arid,
  output wire [39:0] tgt_araddr,
  output wire [7:0]  tgt_arlen,
  output wire [2:0]  tgt_arsize,
  output wire [1:0]  tgt_arburst,
  output wire [3:0]  tgt_arcache,
  output wire [2:0]  tgt_arprot,
  output wire        tgt_arvalid,
  input  wire        tgt_arready,
  output wire [6:0]  tgt_awid,
  output wire [39:0] tgt_awaddr,
  output wire [7:0]  tgt_awlen,
  output wire [2:0]  tgt_awsize,
  output wire [1:0]  tgt_awburst,
  output wire [3:0]  tgt_awcache,
  output wire [2:0]  tgt_awprot,
  output wire        tgt_awvalid,
  input  wire        tgt_awready,
  output wire [63:0] tgt_wdata,
  output wire [7:0]  tgt_wstrb,
  output wire        tgt_wlast,
  output wire        tgt_wvalid,
  input  wire        tgt_wready
);

  wire [66:0] ar_out;
  // The write-order slot travels with the AW only to mark it presented.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [69:0] aw_out;
  wire [69:0] aw_entering;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [79:0] w_out;
  wire        w_in_ready;

  // The stages' unused event outputs are left open.
  /* verilator lint_off PINCONNECTEMPTY */

  // read requests
  mir_fwd_stage #(.WIDTH(67)) u_ar (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (ar_valid),
    .in_ready (ar_ready),
    .in_data  (ar_data),
    .out_valid(tgt_arvalid),
    .out_ready(tgt_arready),
    .out_data (ar_out),
    .hold     (quarantine),
    .flush    (flush),
    .enter    (),
    .enter_data(),
    .room_next()
  );

  assign {tgt_arid, tgt_araddr, tgt_arlen, tgt_arsize, tgt_arburst, tgt_arcache, tgt_arprot} = ar_out;

  // write requests
  mir_fwd_stage #(.WIDTH(70)) u_aw (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (aw_valid),
    .in_ready (aw_ready),
    .in_data  (aw_data),
    .out_valid(tgt_awvalid),
    .out_ready(tgt_awready),
    .out_data (aw_out),
    .hold     (quarantine),
    .flush    (flush),
    .enter    (aw_enter),
    .enter_data(aw_entering),
    .room_next()
  );

  assign {tgt_awid, tgt_awaddr, tgt_awlen, tgt_awsize, tgt_awburst, tgt_awcache, tgt_awprot} = aw_out[69:3];

  assign aw_enter_slot = aw_entering[2:0];

  // write data
  mir_fwd_stage #(.WIDTH(80)) u_w (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (w_valid),
    .in_ready (w_in_ready),
    .in_data  (w_data),
    .out_valid(tgt_wvalid),
    .out_ready(tgt_wready),
    .out_data (w_out),
    .hold     (1'b0),
    .flush    (flush),
    .enter    (),
    .enter_data(),
    .room_next(w_room_next)
  );

  /* verilator lint_on PINCONNECTEMPTY */

  assign w_room = w_in_ready;
  assign {w_last_tag, tgt_wdata, tgt_wstrb, tgt_wlast} = w_out;

  // events
  assign ar_accept = tgt_arvalid & tgt_arready;
  assign ar_accept_tag = tgt_arid;
  assign ar_presented = tgt_arvalid;
  assign aw_accept = tgt_awvalid & tgt_awready;
  assign aw_accept_tag = tgt_awid;
  assign aw_presented = tgt_awvalid;
  assign aw_presented_tag = tgt_awid;
  assign w_accept = tgt_wvalid & tgt_wready;
  assign w_last_accept = w_accept & tgt_wlast;
  assign idle = ~tgt_arvalid & ~tgt_awvalid & ~tgt_wvalid & w_in_ready;

  // The target's readies reach only these flops on their way to the age counters. A stage that
  // waited on its ready has not loaded, so its tag in the next cycle is still the waiting one.
  always @(posedge clk) begin
    if (!rst_n) begin
      ar_blocked <= 1'b0;
      aw_blocked <= 1'b0;
      w_blocked <= 1'b0;
    end else begin
      ar_blocked <= tgt_arvalid & ~tgt_arready;
      aw_blocked <= tgt_awvalid & ~tgt_awready;
      w_blocked <= tgt_wvalid & ~tgt_wready;
    end
  end

endmodule
