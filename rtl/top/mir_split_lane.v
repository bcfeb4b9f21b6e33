// Burst splitter and steering register of one initiator and direction. An INCR burst that
// crosses a 256-byte granule is cut at each granule boundary, and the original request stays in
// the ingress buffer until its final piece moves on. Each piece is steered on its own address,
// the two steering copies are compared, and the piece waits here for the ordering check.
module mir_split_lane (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // request from the ingress buffer
  input  wire         in_valid,
  output wire         in_ready,
  input  wire [3:0]   in_id,
  input  wire [39:0]  in_addr,
  input  wire [7:0]   in_len,
  input  wire [2:0]   in_size,
  input  wire [1:0]   in_burst,
  input  wire [3:0]   in_cache,
  input  wire [2:0]   in_prot,

  // steering of the piece address
  output wire [31:0]  lookup_addr,
  input  wire [5:0]   region_a,
  input  wire [3:0]   dest_a,
  input  wire [5:0]   region_b,
  input  wire [3:0]   dest_b,

  // registered piece, held until the ordering check issues it
  input  wire         issue,
  output reg          out_valid,
  output reg  [3:0]   out_id,
  output reg  [39:0]  out_addr,
  output reg  [7:0]   out_len,
  output reg  [2:0]   out_size,
  output reg  [1:0]   out_burst,
  output reg  [3:0]   out_cache,
  output reg  [2:0]   out_prot,
  output reg  [5:0]   out_region,
  output reg  [3:0]   out_dest,
  output reg          out_final,
  output reg          mismatch
);

  localparam [1:0] BURST_INCR = 2'b01;

  // A burst never crosses 4 KB, so its pieces differ only in addr[11:8].
  reg         active;
  reg [3:0]   next_granule;
  reg [8:0]   remaining;

  // piece boundaries
  wire [3:0]  piece_granule = active ? next_granule : in_addr[11:8];
  wire [7:0]  piece_offset = active ? 8'h00 : in_addr[7:0];
  wire [39:0] piece_addr = {in_addr[39:12], piece_granule, piece_offset};
  wire [7:0]  size_mask = ~(8'hff << in_size);
  wire [7:0]  offset = piece_offset & ~size_mask;
  wire [8:0]  granule_bytes = 9'd256 - {1'b0, offset};
  wire [8:0]  granule_beats = granule_bytes >> in_size;
  wire [8:0]  total_beats = active ? remaining : ({1'b0, in_len} + 9'd1);
  wire        cut = (in_burst == BURST_INCR) & (granule_beats < total_beats);
  wire [8:0]  piece_beats = cut ? granule_beats : total_beats;
  wire [7:0]  piece_len = piece_beats[7:0] - 8'd1;

  // lockstep comparison
  wire        differ = (region_a != region_b) | (dest_a != dest_b);

  wire        advance = in_valid & (~out_valid | issue);

  assign lookup_addr = piece_addr[39:8];
  assign in_ready = advance & ~cut;

  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (advance) begin
      active <= cut;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      next_granule <= piece_granule + 4'd1;
      remaining <= total_beats - piece_beats;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      mismatch <= 1'b0;
    end else begin
      mismatch <= advance & differ;
      if (advance) begin
        out_valid <= 1'b1;
      end else if (issue) begin
        out_valid <= 1'b0;
      end
    end
  end

  // piece payload, on its own clock gate
  wire        payload_clk;

  mir_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always @(posedge payload_clk) begin
    out_id <= in_id;
    out_addr <= piece_addr;
    out_len <= piece_len;
    out_size <= in_size;
    out_burst <= in_burst;
    out_cache <= in_cache;
    out_prot <= in_prot;
    out_region <= region_a;
    out_dest <= differ ? 4'd8 : dest_a;
    out_final <= ~cut;
  end

endmodule
