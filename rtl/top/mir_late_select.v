// Two-way select for a late signal. Its hierarchy is kept so that synthesis, which does not
// see the late arrival, leaves the select as the last gate before the registers.
(* keep_hierarchy *)
module mir_late_select #(
  parameter WIDTH = 1
) (
  input  wire              select,
  input  wire [WIDTH-1:0]  when_set,
  input  wire [WIDTH-1:0]  when_clear,
  output wire [WIDTH-1:0]  result
);

  assign result = select ? when_set : when_clear;

endmodule
