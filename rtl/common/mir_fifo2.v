// Two-entry output buffer whose pop moves only a pointer and the occupancy
//
// The entries are written at the write pointer and read through a mux on the read pointer, so a
// late pop (a grant from the other level) reaches only three flip-flops and never the data bits.
// in_ready, out_valid and the mux select come from registers; in_ready is low in reset.
module mir_fifo2 #(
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

  reg             ready;
  reg [1:0]       count;
  reg             write_pointer;
  reg             read_pointer;
  reg [WIDTH-1:0] entry0;
  reg [WIDTH-1:0] entry1;

  wire push = in_valid & ready;
  wire pop = out_ready & (count != 2'd0);

  // occupancy and pointers
  wire [1:0] count_next = count + {1'b0, push} - {1'b0, pop};

  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      ready <= count_next != 2'd2;
      count <= count_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
    end
  end

  // entries
  wire entry0_clk;
  wire entry1_clk;

  mir_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (push & ~write_pointer),
    .test_enable (test_enable),
    .gated_clk   (entry0_clk)
  );

  mir_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (push & write_pointer),
    .test_enable (test_enable),
    .gated_clk   (entry1_clk)
  );

  always @(posedge entry0_clk) begin
    entry0 <= in_data;
  end

  always @(posedge entry1_clk) begin
    entry1 <= in_data;
  end

  assign in_ready = ready;
  assign out_valid = count != 2'd0;
  assign out_data = read_pointer ? entry1 : entry0;

endmodule
