// Round-robin request arbiter over the four initiators, with the capture register
//
// A grant is given in the cycle in which a valid is seen, to the first requester after the last
// one granted. The grant depends only on the valids and on registered state (enable, the capture
// register and the priority pointer), so the spine loop stays short. The granted request is
// captured, with the allocation fields, and held until the next stage takes it.
module mir_arb #(
  parameter WIDTH = 8,
  parameter SIDE_WIDTH = 8
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire [3:0]            request_valid,
  input  wire [4*WIDTH-1:0]    request_data,
  input  wire [SIDE_WIDTH-1:0] side_data,
  input  wire                  enable,
  output wire [3:0]            grant,
  output reg                   capture_valid,
  output reg                   capture_first,
  output reg  [1:0]            capture_initiator,
  output reg  [WIDTH-1:0]      capture_data,
  output reg  [SIDE_WIDTH-1:0] capture_side,
  input  wire                  capture_ready
);

  reg [1:0] last;

  // priority from the last grant
  wire [3:0] above = {last != 2'd3, last < 2'd2, last == 2'd0, 1'b0};
  wire [3:0] upper = request_valid & above;
  wire [3:0] pool = (upper != 4'd0) ? upper : request_valid;
  wire [3:0] first = pool & ~{pool[2:0] | {pool[1:0], 1'b0} | {pool[0], 2'b00}, 1'b0};

  wire open = enable & (~capture_valid | capture_ready);

  assign grant = open ? first : 4'd0;

  wire granted = grant != 4'd0;
  wire [1:0] granted_index = {grant[3] | grant[2], grant[3] | grant[1]};

  // request select
  reg [WIDTH-1:0] selected;
  integer i;

  always @(*) begin
    selected = {WIDTH{1'b0}};
    for (i = 0; i < 4; i = i + 1) begin
      selected = selected | (request_data[i*WIDTH +: WIDTH] & {WIDTH{grant[i]}});
    end
  end

  // pointer and capture state
  always @(posedge clk) begin
    if (!rst_n) begin
      last <= 2'd3;
      capture_valid <= 1'b0;
      capture_first <= 1'b0;
    end else begin
      capture_first <= granted;
      if (granted) begin
        last <= granted_index;
        capture_valid <= 1'b1;
      end else if (capture_ready) begin
        capture_valid <= 1'b0;
      end
    end
  end

  // captured fields
  always @(posedge clk) begin
    if (granted) begin
      capture_initiator <= granted_index;
      capture_data <= selected;
      capture_side <= side_data;
    end
  end

endmodule
