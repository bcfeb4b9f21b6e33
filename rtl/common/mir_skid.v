// Two-entry skid buffer with registered in_ready and output
module mir_skid #(
  parameter WIDTH = 8
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             test_enable,
  input  wire             in_valid,
  output wire             in_ready,
  input  wire [WIDTH-1:0] in_data,
  output wire             out_valid,
  input  wire             out_ready,
  output wire [WIDTH-1:0] out_data
);

  reg             main_valid;
  reg [WIDTH-1:0] main_data;
  reg             skid_valid;
  reg [WIDTH-1:0] skid_data;
  reg             ready;

  wire in_fire = in_valid & ready;
  wire main_load = out_ready | ~main_valid;
  wire skid_fill = in_fire & ~main_load;

  // The ready is a flop of its own, so that it stays low in reset.
  always @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
    end else if (main_load) begin
      main_valid <= skid_valid | in_fire;
      skid_valid <= 1'b0;
      ready <= 1'b1;
    end else begin
      skid_valid <= skid_valid | skid_fill;
      ready <= ~(skid_valid | skid_fill);
    end
  end

  // data
  // Both data registers load through clock gates, because the kit has no enable flop and a
  // load mux on every bit costs more than the gate.
  wire main_clk;
  wire skid_clk;

  mir_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (test_enable),
    .gated_clk   (main_clk)
  );

  mir_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_fill),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always @(posedge main_clk) begin
    main_data <= skid_valid ? skid_data : in_data;
  end

  always @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  assign in_ready = ready;
  assign out_valid = main_valid;
  assign out_data = main_data;

endmodule
