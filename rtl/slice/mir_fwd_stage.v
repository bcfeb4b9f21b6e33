// Two-entry target output register with registered ready, a hold and a flush
module mir_fwd_stage #(
  parameter WIDTH = 8
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             in_valid,
  output wire             in_ready,
  input  wire [WIDTH-1:0] in_data,
  output wire             out_valid,
  input  wire             out_ready,
  output wire [WIDTH-1:0] out_data,
  input  wire             hold,
  input  wire             flush,
  output wire             enter,
  output wire [WIDTH-1:0] enter_data,
  output wire             room_next
);

  reg             main_valid;
  reg [WIDTH-1:0] main_data;
  reg             skid_valid;
  reg [WIDTH-1:0] skid_data;

  wire in_fire = in_valid & ~skid_valid & ~hold;
  wire main_load = out_ready | ~main_valid;

  // A held stage keeps presenting its output entry and drops the waiting one, which the target
  // has never seen.
  assign enter = ~flush & ~hold & main_load & (skid_valid | in_fire);
  assign enter_data = skid_valid ? skid_data : in_data;

  // occupancy
  always @(posedge clk) begin
    if (!rst_n || flush) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (hold) begin
      main_valid <= main_valid & ~out_ready;
      skid_valid <= 1'b0;
    end else if (main_load) begin
      main_valid <= skid_valid | in_fire;
      skid_valid <= 1'b0;
    end else if (in_fire) begin
      skid_valid <= 1'b1;
    end
  end

  // data
  always @(posedge clk) begin
    if (main_load) begin
      main_data <= enter_data;
    end
    if (in_fire & ~main_load) begin
      skid_data <= in_data;
    end
  end

  assign in_ready = ~skid_valid;
  assign out_valid = main_valid;
  assign out_data = main_data;
  assign room_next = hold | flush | main_load | ~(skid_valid | in_fire);

endmodule
