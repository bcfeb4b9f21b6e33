// Two-entry queue of the answers owed to requests granted in quarantine without a table entry
module mir_answer_queue #(
  parameter WIDTH = 8
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,
  output wire             valid,
  output wire [WIDTH-1:0] data,
  output wire             room,
  output wire             empty
);

  reg [1:0]       count;
  reg             write_pointer;
  reg             read_pointer;
  reg [WIDTH-1:0] entry0;
  reg [WIDTH-1:0] entry1;

  // occupancy and pointers
  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
    end
  end

  // entries
  always @(posedge clk) begin
    if (push & ~write_pointer) begin
      entry0 <= push_data;
    end
    if (push & write_pointer) begin
      entry1 <= push_data;
    end
  end

  // A grant is pushed one cycle later, from the capture register, so the room for the next grant
  // counts the push of this cycle and ignores this cycle's pop.
  assign room = ~count[1] & ~(count[0] & push);
  assign empty = (count == 2'd0) & ~push;
  assign valid = count != 2'd0;
  assign data = read_pointer ? entry1 : entry0;

endmodule
