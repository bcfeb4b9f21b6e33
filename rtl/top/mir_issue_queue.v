// Two-entry issue queue of one initiator and direction, whose head drives the spine. The head's
// destination is kept one-hot, so each slice's valid is a register bit, and the full flag is a
// register, so the queue takes a request every cycle. The late grant only selects between two
// prepared outcomes.
module mir_issue_queue #(
  parameter WIDTH = 71
) (
  input  wire              clk,
  input  wire              rst_n,
  input  wire              scan_en,
  input  wire              push,
  input  wire              push_valid,
  input  wire [WIDTH-1:0]  push_data,
  input  wire [8:0]        push_target,
  output wire              not_full,
  input  wire              pop,
  output reg  [8:0]        head_target,
  output reg  [WIDTH-1:0]  head_data,
  output wire [7:0]        held_channels
);

  reg              head_full;
  reg              tail_full;
  reg [8:0]        tail_target;
  reg [WIDTH-1:0]  tail_data;

  assign not_full = ~tail_full;

  // channels of both entries for the release check, where an empty head's target is zero
  assign held_channels = head_target[7:0] | (tail_target[7:0] & {8{tail_full}});

  // Both outcomes of the cycle are prepared before the grant arrives, and the pop picks one of
  // them as the last step, so the spine loop ends in a single select.
  wire [9:0]       head_move = tail_full ? {1'b1, tail_target} : (push ? {1'b1, push_target} : 10'd0);
  wire [9:0]       head_stay = head_full ? {1'b1, head_target} : (push ? {1'b1, push_target} : 10'd0);
  wire             tail_stay = tail_full | (push & head_full);

  wire [9:0]       head_next;
  wire             tail_next;

  mir_late_select #(
    .WIDTH (11)
  ) u_pop_select (
    .select     (pop),
    .when_set   ({head_move & {10{rst_n}}, 1'b0}),
    .when_clear ({head_stay & {10{rst_n}}, tail_stay & rst_n}),
    .result     ({head_next, tail_next})
  );

  // head and tail control
  always @(posedge clk) begin
    {head_full, head_target} <= head_next;
    tail_full <= tail_next;
  end

  // Payload
  // The late issue reaches only the flags. An entry that is empty, or a head that the grant
  // empties, takes the pushed payload in every cycle whether or not the push comes, since an empty
  // entry's payload is never read. So the head's input is chosen by its full flag and the pop, and
  // the gates open on what is known before the issue (push_valid, a piece waiting at the lane).
  wire             head_take = ~head_full | pop;
  wire             head_open = head_full | push_valid;
  wire             tail_open = ~tail_full & head_full & push_valid;
  wire             head_clk;
  wire             tail_clk;

  mir_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_open),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  mir_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_open),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always @(posedge head_clk) begin
    if (head_take) begin
      head_data <= tail_full ? tail_data : push_data;
    end
  end

  always @(posedge tail_clk) begin
    tail_target <= push_target;
    tail_data <= push_data;
  end

endmodule
