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

  // A head loaded while the tail is full always takes the tail, and one loaded while the tail
  // is empty always takes the push.
  wire             load_on_pop = tail_full | push;
  wire             load_on_hold = push & ~head_full;

  wire [9:0]       head_next;
  wire             head_load;
  wire             tail_next;

  mir_late_select #(
    .WIDTH (12)
  ) u_pop_select (
    .select     (pop),
    .when_set   ({head_move & {10{rst_n}}, load_on_pop, 1'b0}),
    .when_clear ({head_stay & {10{rst_n}}, load_on_hold, tail_stay & rst_n}),
    .result     ({head_next, head_load, tail_next})
  );

  // head and tail control
  always @(posedge clk) begin
    {head_full, head_target} <= head_next;
    tail_full <= tail_next;
  end

  // Payload clock gates
  // A gate's enable is due a whole gated-tree insertion delay before the registers' data, too
  // early for the grant. So each gate opens on what is known before the grant, and the pop only
  // selects the head payload's input. The head's gate opens on any load that a pop could cause.
  // The tail's opens on every push into a full head, since an empty tail's payload is never read.
  wire             head_open = tail_full | push;
  wire             tail_open = push & head_full;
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
    if (head_load) begin
      head_data <= tail_full ? tail_data : push_data;
    end
  end

  always @(posedge tail_clk) begin
    tail_target <= push_target;
    tail_data <= push_data;
  end

endmodule
