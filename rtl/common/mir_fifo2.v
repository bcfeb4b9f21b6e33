// Two-entry output buffer whose pop moves only a pointer and the occupancy
//
// The entries are written at the write pointer and read through a mux on the read pointer, so a
// late pop (a grant from the other level) reaches only a few flip-flops and never the data bits.
// in_ready, out_valid and the mux select come from registers; in_ready is low in reset. The read
// pointer is kept in one copy for every GROUP output bits, so that each copy drives a short net
// straight into its muxes instead of a buffer tree across the whole width.
module mir_fifo2 #(
  parameter WIDTH = 8,
  parameter GROUP = 4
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

  localparam COPIES = (WIDTH + GROUP - 1) / GROUP;

  reg              ready;
  reg [1:0]        count;
  reg              write_pointer;
  (* keep *)
  reg [COPIES-1:0] read_pointer;
  reg [WIDTH-1:0] entry0;
  reg [WIDTH-1:0] entry1;

  wire push = in_valid & ready;
  wire pop = out_ready & (count != 2'd0);

  // occupancy and pointers
  // out_ready comes late from the other level, so the next occupancy is worked out for both of
  // its values ahead of it and out_ready only selects.
  wire [1:0] count_kept = count + {1'b0, push};
  wire [1:0] count_popped = count_kept - {1'b0, count != 2'd0};
  wire [1:0] count_next = out_ready ? count_popped : count_kept;
  wire       ready_next = out_ready ? (count_popped != 2'd2) : (count_kept != 2'd2);

  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= {COPIES{1'b0}};
    end else begin
      ready <= ready_next;
      count <= count_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ {COPIES{pop}};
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

  // output mux, one pointer copy per group
  genvar bit_index;

  generate
    for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : g_out
      assign out_data[bit_index] = read_pointer[bit_index / GROUP] ? entry1[bit_index] : entry0[bit_index];
    end
  endgenerate

endmodule
