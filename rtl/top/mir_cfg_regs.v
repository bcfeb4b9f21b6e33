// Configuration and status registers in the core domain, with the core's half of the handshake.
// An access is done in the cycle in which the request bit differs from the acknowledge bit, which
// then toggles. These registers take the core reset from the AXI4-Lite slave's synchronizer, which
// samples its assertion, so the slave and this half see it at the same clk_cfg edge. The AXI4-Lite
// reset does not reach them: an access that the slave passed on before it is done here once.
module mir_cfg_regs (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          rst_port_n,
  input  wire          scan_en,
  input  wire          test_mode,

  // handshake with the AXI4-Lite slave
  input  wire          request,
  input  wire          command_write,
  input  wire [11:0]   command_addr,
  input  wire [31:0]   command_data,
  input  wire [3:0]    command_strb,
  output reg           acknowledge,
  output reg  [31:0]   response_data,
  output reg           response_error,

  // remap table writes, copy B also takes the diagnostic writes
  output reg           remap_a_valid,
  output reg  [2:0]    remap_a_word,
  output reg  [7:0]    remap_a_enable,
  output reg  [23:0]   remap_a_data,
  output reg           remap_b_valid,
  output reg  [2:0]    remap_b_word,
  output reg  [7:0]    remap_b_enable,
  output reg  [23:0]   remap_b_data,
  input  wire [191:0]  remap_entries,

  // to the steering, tracker and drain
  output wire [63:0]   inorder,
  output wire [7:0]    quarantine,
  input  wire          lockstep_error,

  // slices
  output wire [7:0]    cb_age_tick,
  output wire [63:0]   cb_age_limit,
  output reg  [7:0]    cb_release,
  output wire [7:0]    cb_port_reset,
  output reg  [7:0]    cb_inject_valid,
  output wire [7:0]    cb_inject_table,
  output wire [7:0]    cb_inject_double,
  input  wire [7:0]    cb_quarantine,
  input  wire [7:0]    cb_releasable,
  input  wire [23:0]   cb_ecc_corrected,
  input  wire [7:0]    cb_ecc_fatal,
  input  wire [15:0]   cb_late_drop,
  input  wire [7:0]    steered,

  // fault outputs
  output wire          flt_irq,
  output wire [7:0]    flt_quarantine,
  output wire          flt_lockstep,
  output wire          flt_uncorrectable
);

  localparam [31:0] IDENTITY = 32'h4D495201;

  // access decode
  wire         access = rst_n & (request != acknowledge);
  wire [9:0]   word = command_addr[11:2];
  wire         aligned = (command_addr[1:0] == 2'b00);
  wire         in_control = (word <= 10'd10);
  wire         in_remap = (word[9:3] == 7'd2);
  wire         in_status = (word[9:3] == 7'd4);
  wire         hit = aligned & (in_control | in_remap | in_status);
  wire         write = access & command_write & hit;
  wire [15:0]  data = command_data[15:0] & {{8{command_strb[1]}}, {8{command_strb[0]}}};

  wire         write_inorder = write & (word == 10'd1);
  wire         write_prescale = write & (word == 10'd2);
  wire         write_limit = write & (word == 10'd3);
  wire         write_release = write & (word == 10'd5);
  wire         write_fault = write & (word == 10'd6);
  wire         write_irq = write & (word == 10'd7);
  wire         write_inject = write & (word == 10'd8) & (|command_strb);
  wire         write_diag = write & (word == 10'd9) & (|command_strb);
  wire         write_port_reset = write & (word == 10'd10);
  wire         write_remap = write & in_remap;

  // control registers, on their own clock gate
  reg  [7:0]   inorder_bits;
  reg  [15:0]  prescale;
  reg  [7:0]   age_limit;
  reg  [2:0]   irq_enable;
  reg  [7:0]   port_reset;
  wire         control_clk;

  mir_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (write_inorder | write_prescale | write_limit | write_irq | write_port_reset
                  | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always @(posedge control_clk) begin
    if (!rst_n) begin
      inorder_bits <= 8'h00;
      prescale <= 16'h03ff;
      age_limit <= 8'hff;
      irq_enable <= 3'b000;
      port_reset <= 8'h00;
    end else begin
      if (write_inorder & command_strb[0]) begin
        inorder_bits <= command_data[7:0];
      end
      if (write_prescale & command_strb[0]) begin
        prescale[7:0] <= command_data[7:0];
      end
      if (write_prescale & command_strb[1]) begin
        prescale[15:8] <= command_data[15:8];
      end
      if (write_limit & command_strb[0]) begin
        age_limit <= command_data[7:0];
      end
      if (write_irq & command_strb[0]) begin
        irq_enable <= command_data[2:0];
      end
      if (write_port_reset & command_strb[0]) begin
        port_reset <= command_data[7:0];
      end
    end
  end

  // One copy of INORDER for each lane of the ordering tracker, written with the register, so that
  // placement puts each copy beside the lane that reads it: the lanes lie up to 340 um apart, and
  // one register for all of them missed setup into the split queues (runs top-cts-13 and
  // top-place-25). The keep stops synthesis from merging the equal copies into one; inorder_bits
  // stays the register that reads back.
  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_inorder_copy
      reg [7:0] bits;

      (* keep *)
      always @(posedge control_clk) begin
        if (!rst_n) begin
          bits <= 8'h00;
        end else if (write_inorder & command_strb[0]) begin
          bits <= command_data[7:0];
        end
      end

      assign inorder[lane * 8 +: 8] = bits;
    end
  endgenerate
  assign cb_port_reset = port_reset;

  // slice status, registered at the top
  reg  [7:0]   quarantine_bits;
  reg  [7:0]   quarantine_seen;
  reg  [7:0]   releasable;
  reg  [23:0]  corrected;
  reg  [7:0]   fatal;
  reg  [15:0]  late;

  always @(posedge clk) begin
    if (!rst_n) begin
      quarantine_bits <= 8'd0;
      quarantine_seen <= 8'd0;
      releasable <= 8'd0;
      corrected <= 24'd0;
      fatal <= 8'd0;
      late <= 16'd0;
    end else begin
      quarantine_bits <= cb_quarantine;
      quarantine_seen <= quarantine_bits;
      releasable <= cb_releasable;
      corrected <= cb_ecc_corrected;
      fatal <= cb_ecc_fatal;
      late <= cb_late_drop;
    end
  end

  assign quarantine = quarantine_bits;

  // faults; a bit set and cleared in the same cycle stays set
  reg  [2:0]   fault;
  reg          irq;
  wire [2:0]   fault_set = {|(quarantine_bits & ~quarantine_seen), |fatal, lockstep_error};
  wire [2:0]   fault_clear = write_fault ? data[2:0] : 3'b000;

  always @(posedge clk) begin
    if (!rst_n) begin
      fault <= 3'b000;
      irq <= 1'b0;
    end else begin
      fault <= (fault & ~fault_clear) | fault_set;
      irq <= |(fault & irq_enable);
    end
  end

  // Every fault output is masked with the core synchronizer's output, so it is low from the moment
  // rst_n asserts rather than from a clock edge.
  assign flt_irq = irq & rst_port_n;
  assign flt_quarantine = quarantine_bits & {8{rst_port_n}};
  assign flt_lockstep = fault[0] & rst_port_n;
  assign flt_uncorrectable = fault[1] & rst_port_n;

  // age prescaler; ticks stop in test mode
  reg  [15:0]  tick_count;
  wire         tick_due = (tick_count == 16'd0);

  // A write to AGE_PRESCALE restarts the count at the written value, so that the new period holds
  // from the write and not only once the old count has run out.
  wire [15:0]  prescale_written = {command_strb[1] ? command_data[15:8] : prescale[15:8],
                                   command_strb[0] ? command_data[7:0] : prescale[7:0]};

  always @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= 16'h03ff;
    end else if (write_prescale) begin
      tick_count <= prescale_written;
    end else if (tick_due) begin
      tick_count <= prescale;
    end else begin
      tick_count <= tick_count - 16'd1;
    end
  end

  // A release of either kind reaches a slice only when the slice reports itself releasable and no
  // piece steered to it before its quarantine still waits in the top. A forced release also needs
  // the channel's port reset.
  wire [7:0]   release_asked = data[7:0] | (data[15:8] & port_reset);
  wire [7:0]   release_pass = release_asked & releasable & ~steered;

  // configuration outputs, the shared ones from one register each
  reg          age_tick;
  reg          inject_table;
  reg          inject_double;
  integer      c;

  always @(posedge clk) begin
    if (!rst_n) begin
      age_tick <= 1'b0;
      cb_release <= 8'd0;
      cb_inject_valid <= 8'd0;
    end else begin
      age_tick <= tick_due & ~test_mode;
      cb_release <= write_release ? release_pass : 8'd0;
      for (c = 0; c < 8; c = c + 1) begin
        cb_inject_valid[c] <= write_inject & (data[2:0] == c[2:0]);
      end
    end
  end

  always @(posedge clk) begin
    if (write_inject) begin
      inject_table <= data[4];
      inject_double <= data[8];
    end
  end

  assign cb_age_tick = {8{age_tick}};
  assign cb_age_limit = {8{age_limit}};
  assign cb_inject_table = {8{inject_table}};
  assign cb_inject_double = {8{inject_double}};

  // CHSTAT counters, saturating, one clock gate per channel. Each slice reports how many events of
  // each kind it saw in a cycle (up to four corrected errors and two dropped beats), and the
  // counters add them all.
  wire [255:0] channel_status;

  genvar n;
  generate
    for (n = 0; n < 8; n = n + 1) begin : g_status
      reg  [15:0] corrected_count;
      reg  [15:0] late_count;
      wire        status_clk;
      wire [2:0]  corrected_step = corrected[n * 3 +: 3];
      wire [1:0]  late_step = late[n * 2 +: 2];
      wire [16:0] corrected_sum = {1'b0, corrected_count} + {14'd0, corrected_step};
      wire [16:0] late_sum = {1'b0, late_count} + {15'd0, late_step};

      mir_clock_gate u_status_gate (
        .clk         (clk),
        .enable      ((|corrected_step) | (|late_step) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (status_clk)
      );

      always @(posedge status_clk) begin
        if (!rst_n) begin
          corrected_count <= 16'd0;
          late_count <= 16'd0;
        end else begin
          corrected_count <= corrected_sum[16] ? 16'hffff : corrected_sum[15:0];
          late_count <= late_sum[16] ? 16'hffff : late_sum[15:0];
        end
      end

      assign channel_status[n * 32 +: 32] = {late_count, corrected_count};
    end
  endgenerate

  // remap writes, registered towards the steering copies
  reg  [7:0]   remap_enable;
  reg  [23:0]  remap_data;
  integer      e;

  always @(*) begin
    for (e = 0; e < 8; e = e + 1) begin
      remap_enable[e] = command_strb[e / 2];
      remap_data[e * 3 +: 3] = command_data[e * 4 +: 3];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      remap_a_valid <= 1'b0;
      remap_b_valid <= 1'b0;
    end else begin
      remap_a_valid <= write_remap;
      remap_b_valid <= write_remap | write_diag;
    end
  end

  always @(posedge clk) begin
    remap_a_word <= word[2:0];
    remap_a_enable <= remap_enable;
    remap_a_data <= remap_data;
    if (write_diag) begin
      remap_b_word <= data[13:11];
      remap_b_enable <= 8'd1 << data[10:8];
      remap_b_data <= {8{data[2:0]}};
    end else begin
      remap_b_word <= word[2:0];
      remap_b_enable <= remap_enable;
      remap_b_data <= remap_data;
    end
  end

  // read data
  reg  [31:0]  remap_value;
  reg  [31:0]  read_value;
  integer      r;

  always @(*) begin
    remap_value = 32'd0;
    for (r = 0; r < 8; r = r + 1) begin
      remap_value[r * 4 +: 3] = remap_entries[(word[2:0] * 8 + r) * 3 +: 3];
    end
  end

  always @(*) begin
    read_value = 32'd0;
    if (in_remap) begin
      read_value = remap_value;
    end else if (in_status) begin
      read_value = channel_status[word[2:0] * 32 +: 32];
    end else begin
      case (word[3:0])
        4'd0: read_value = IDENTITY;
        4'd1: read_value = {24'd0, inorder_bits};
        4'd2: read_value = {16'd0, prescale};
        4'd3: read_value = {24'd0, age_limit};
        4'd4: read_value = {24'd0, quarantine_bits};
        4'd6: read_value = {29'd0, fault};
        4'd7: read_value = {29'd0, irq_enable};
        4'd10: read_value = {24'd0, port_reset};
        default: read_value = 32'd0;
      endcase
    end
  end

  // handshake
  always @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      response_data <= 32'd0;
      response_error <= 1'b0;
    end else if (access) begin
      acknowledge <= ~acknowledge;
      response_data <= (command_write | ~hit) ? 32'd0 : read_value;
      response_error <= ~hit;
    end
  end

endmodule
