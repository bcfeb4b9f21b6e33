// AXI4-Lite slave on clk_cfg and its half of the handshake into the core domain. It passes one
// access at a time by toggling a request bit with the command held, and the core toggles its
// acknowledge when done. The clocks are synchronous, so both bits cross as timed paths. The core
// reset reaches this side through a synchronizer that samples its assertion, so the readies and the
// handshake change only at clk_cfg edges. While the core is in reset the port takes nothing, and an
// access accepted before it ends with SLVERR.
module mir_cfg_slave (
  input  wire         clk_cfg,
  input  wire         rst_n,
  input  wire         rst_core_n,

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

  // handshake with the core domain
  output reg          request,
  output reg          command_write,
  output reg  [11:0]  command_addr,
  output reg  [31:0]  command_data,
  output reg  [3:0]   command_strb,
  input  wire         acknowledge,
  input  wire [31:0]  response_data,
  input  wire         response_error
);

  localparam [1:0] RESP_OKAY = 2'b00;
  localparam [1:0] RESP_SLVERR = 2'b10;

  reg         aw_full;
  reg  [11:0] aw_addr;
  reg         w_full;
  reg  [31:0] w_data;
  reg  [3:0]  w_strb;
  reg         ar_full;
  reg  [11:0] ar_addr;
  reg         write_abort;
  reg         busy;
  reg         b_valid;
  reg  [1:0]  b_resp;
  reg         r_valid;
  reg  [31:0] r_data;
  reg  [1:0]  r_resp;

  // core reset, sampled in this domain
  wire        core_up = rst_core_n;
  wire        open_port = rst_n & core_up;

  assign cfg_awready = ~aw_full & open_port;
  assign cfg_wready = ~w_full & open_port;
  assign cfg_arready = ~ar_full & open_port;
  assign cfg_bvalid = b_valid & rst_n;
  assign cfg_bresp = b_resp;
  assign cfg_rvalid = r_valid & rst_n;
  assign cfg_rdata = r_data;
  assign cfg_rresp = r_resp;

  wire        aw_take = cfg_awvalid & cfg_awready;
  wire        w_take = cfg_wvalid & cfg_wready;
  wire        ar_take = cfg_arvalid & cfg_arready;
  wire        b_done = b_valid & cfg_bready;
  wire        r_done = r_valid & cfg_rready;

  // Writes go first. A new access starts only once the core has answered the last one, which an
  // AXI4-Lite reset may have left behind.
  wire        core_idle = (acknowledge == request);
  wire        write_waiting = aw_full & w_full & ~b_valid & ~busy;
  wire        read_waiting = ar_full & ~r_valid & ~busy;
  wire        start_write = write_waiting & core_up & core_idle;
  wire        start_read = read_waiting & ~write_waiting & core_up & core_idle;
  wire        finished = busy & (acknowledge == request) & core_up;

  // accepted halves
  always @(posedge clk_cfg) begin
    if (!rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
    end else begin
      if (aw_take) begin
        aw_full <= 1'b1;
      end else if (b_done) begin
        aw_full <= 1'b0;
      end
      if (w_take) begin
        w_full <= 1'b1;
      end else if (b_done) begin
        w_full <= 1'b0;
      end
      if (ar_take) begin
        ar_full <= 1'b1;
      end else if (r_done) begin
        ar_full <= 1'b0;
      end
    end
  end

  always @(posedge clk_cfg) begin
    if (aw_take) begin
      aw_addr <= cfg_awaddr;
    end
    if (w_take) begin
      w_data <= cfg_wdata;
      w_strb <= cfg_wstrb;
    end
    if (ar_take) begin
      ar_addr <= cfg_araddr;
    end
  end

  // The request bit is cleared by the core reset only. The AXI4-Lite reset leaves it, and the access
  // that it may still ask for, to the core, so the core never sees that reset. Its next state comes
  // from registers alone, so an AXI4-Lite reset that asserts between edges reaches it a cycle later.
  always @(posedge clk_cfg) begin
    if (!core_up) begin
      request <= 1'b0;
    end else if ((start_write & ~write_abort) | start_read) begin
      request <= ~request;
    end
  end

  // handshake
  always @(posedge clk_cfg) begin
    if (!rst_n) begin
      busy <= 1'b0;
      command_write <= 1'b0;
      write_abort <= 1'b0;
    end else if (!core_up) begin
      busy <= 1'b0;
      write_abort <= write_abort | ((aw_full | w_full) & ~(busy & command_write) & ~b_valid);
    end else begin
      if (start_write & ~write_abort) begin
        busy <= 1'b1;
        command_write <= 1'b1;
      end else if (start_read) begin
        busy <= 1'b1;
        command_write <= 1'b0;
      end else if (finished) begin
        busy <= 1'b0;
      end
      if (start_write) begin
        write_abort <= 1'b0;
      end
    end
  end

  always @(posedge clk_cfg) begin
    if (start_write) begin
      command_addr <= aw_addr;
      command_data <= w_data;
      command_strb <= w_strb;
    end else if (start_read) begin
      command_addr <= ar_addr;
    end
  end

  // A write with a half taken before a core reset and not yet started, or an access that the
  // reset cut short, ends with SLVERR and does nothing.
  wire        abort_write = ~core_up & busy & command_write;
  wire        abort_read = ~core_up & ((busy & ~command_write) | read_waiting);
  wire        skip_write = start_write & write_abort;

  // responses
  always @(posedge clk_cfg) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_resp <= RESP_OKAY;
    end else if (abort_write | skip_write) begin
      b_valid <= 1'b1;
      b_resp <= RESP_SLVERR;
    end else if (finished & command_write) begin
      b_valid <= 1'b1;
      b_resp <= response_error ? RESP_SLVERR : RESP_OKAY;
    end else if (b_done) begin
      b_valid <= 1'b0;
    end
  end

  always @(posedge clk_cfg) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_data <= 32'd0;
      r_resp <= RESP_OKAY;
    end else if (abort_read) begin
      r_valid <= 1'b1;
      r_data <= 32'd0;
      r_resp <= RESP_SLVERR;
    end else if (finished & ~command_write) begin
      r_valid <= 1'b1;
      r_data <= response_data;
      r_resp <= response_error ? RESP_SLVERR : RESP_OKAY;
    end else if (r_done) begin
      r_valid <= 1'b0;
    end
  end

endmodule
