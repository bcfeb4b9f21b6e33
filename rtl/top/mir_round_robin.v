// Round-robin arbiter, one-hot grant, priority rotates past each winner.
// The winner is found with a flat "no earlier request" term per source rather than the usual
// add-one trick, because the crossbar's grant loop cannot afford a carry chain.
module mir_round_robin #(
  parameter N = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [N-1:0] request,
  input  wire         enable,
  output wire [N-1:0] grant
);

  reg  [N-1:0] upper;
  reg  [N-1:0] winner;

  // sources above the last winner go first
  wire [N-1:0] upper_request = request & upper;
  wire         any_upper = |upper_request;
  wire [N-1:0] candidate = any_upper ? upper_request : request;
  integer      s;
  integer      t;

  always @(*) begin
    for (s = 0; s < N; s = s + 1) begin
      winner[s] = candidate[s];
      for (t = 0; t < s; t = t + 1) begin
        winner[s] = winner[s] & ~candidate[t];
      end
    end
  end

  assign grant = enable ? winner : {N{1'b0}};

  always @(posedge clk) begin
    if (!rst_n) begin
      upper <= {N{1'b1}};
    end else if (|grant) begin
      upper <= ~(grant | (grant - {{(N-1){1'b0}}, 1'b1}));
    end
  end

endmodule
