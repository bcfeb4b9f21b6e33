// Table entry allocator: free bitmap with a precomputed next free entry
//
// The entry that the next grant takes, and whether one exists, are held in registers, so a grant
// only selects between two precomputed successors. Both successors come from find-first-set over
// the entries that stay free after this cycle's releases, one of them also without the entry being
// taken now. Each allocation also takes the next value of a 16-bit allocation number. While frozen,
// a grant takes no entry.
module mir_alloc #(
  parameter DEPTH = 128
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             take,
  input  wire             frozen,
  input  wire [DEPTH-1:0] release_entries,
  output reg              available,
  output reg  [6:0]       next_index,
  output reg  [15:0]      next_sequence,
  output reg  [DEPTH-1:0] busy
);

  localparam GROUPS = DEPTH / 8;

  reg [DEPTH-1:0] next_onehot;

  // The freeze is applied to the entry on offer rather than to the late take, so both successors
  // are equal while frozen and the take still only selects between them.
  wire [DEPTH-1:0] offered = next_onehot & {DEPTH{~frozen}};
  wire [DEPTH-1:0] kept = busy & ~release_entries;
  wire [DEPTH-1:0] free_without_take = ~kept;
  wire [DEPTH-1:0] free_with_take = ~kept & ~offered;

  // two-level find-first-set: first group with a free entry, then first entry in it
  reg [GROUPS-1:0] group_any_a;
  reg [GROUPS-1:0] group_any_b;
  reg [7:0]        group_bits_a;
  reg [7:0]        group_bits_b;
  reg [6:0]        index_a;
  reg [6:0]        index_b;
  reg              found_a;
  reg              found_b;
  reg [2:0]        low_a;
  reg [2:0]        low_b;
  integer g;
  integer b;

  always @(*) begin
    for (g = 0; g < GROUPS; g = g + 1) begin
      group_any_a[g] = free_without_take[g*8 +: 8] != 8'd0;
      group_any_b[g] = free_with_take[g*8 +: 8] != 8'd0;
    end

    index_a = 7'd0;
    index_b = 7'd0;
    found_a = 1'b0;
    found_b = 1'b0;
    for (g = GROUPS - 1; g >= 0; g = g - 1) begin
      if (group_any_a[g]) begin
        index_a[6:3] = g[3:0];
        found_a = 1'b1;
      end
      if (group_any_b[g]) begin
        index_b[6:3] = g[3:0];
        found_b = 1'b1;
      end
    end

    group_bits_a = free_without_take[index_a[6:3]*8 +: 8];
    group_bits_b = free_with_take[index_b[6:3]*8 +: 8];
    low_a = 3'd0;
    low_b = 3'd0;
    for (b = 7; b >= 0; b = b - 1) begin
      if (group_bits_a[b]) begin
        low_a = b[2:0];
      end
      if (group_bits_b[b]) begin
        low_b = b[2:0];
      end
    end
    index_a[2:0] = low_a;
    index_b[2:0] = low_b;
  end

  // decoded successors
  reg [DEPTH-1:0] onehot_a;
  reg [DEPTH-1:0] onehot_b;
  integer e;

  always @(*) begin
    for (e = 0; e < DEPTH; e = e + 1) begin
      onehot_a[e] = found_a & (index_a == e[6:0]);
      onehot_b[e] = found_b & (index_b == e[6:0]);
    end
  end

  // state
  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= {DEPTH{1'b0}};
      available <= 1'b0;
      next_index <= 7'd0;
      next_onehot <= {{(DEPTH-1){1'b0}}, 1'b1};
      next_sequence <= 16'd0;
    end else begin
      busy <= kept | (offered & {DEPTH{take}});
      if (take) begin
        available <= found_b;
        next_index <= index_b;
        next_onehot <= onehot_b;
        next_sequence <= next_sequence + {15'd0, ~frozen};
      end else begin
        available <= found_a;
        next_index <= index_a;
        next_onehot <= onehot_a;
      end
    end
  end

endmodule
