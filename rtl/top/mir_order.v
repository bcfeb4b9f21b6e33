// Per-ID ordering tracker with 128 groups (initiator, ID and direction), each holding the
// destination of its last issued piece and its outstanding count. A lane's piece issues when its
// group has nothing outstanding, or when it goes to the group's last destination and that
// destination keeps order. The check and the update close in one cycle, so pieces of one group
// to an in-order destination issue back to back.
module mir_order (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // lanes 0 to 3 read, 4 to 7 write, of initiators 0 to 3
  input  wire [7:0]   piece_valid,
  input  wire [31:0]  piece_id,
  input  wire [31:0]  piece_dest,
  input  wire [7:0]   queue_not_full,
  input  wire [3:0]   write_allow,
  input  wire [63:0]  inorder,

  // completions per initiator
  input  wire [3:0]   r_done,
  input  wire [15:0]  r_done_id,
  input  wire [3:0]   b_done,
  input  wire [15:0]  b_done_id,

  output wire [7:0]   issue
);

  wire [7:0]   done = {b_done, r_done};
  wire [31:0]  done_id = {b_done_id, r_done_id};
  wire [7:0]   allow = {write_allow, 4'b1111};

  genvar n;
  genvar g;
  generate
    for (n = 0; n < 8; n = n + 1) begin : g_lane
      wire [3:0]  id = piece_id[n * 4 +: 4];
      wire [3:0]  dest = piece_dest[n * 4 +: 4];
      wire [15:0] idle;
      wire [63:0] last;

      // the lane's own copy of INORDER; the error responder is always in order
      wire [8:0]  ordered = {1'b1, inorder[n * 8 +: 8]};

      // group of the waiting piece
      wire        group_idle = idle[id];
      wire [3:0]  group_last = last[id * 4 +: 4];
      wire        follows = (group_last == dest) & ordered[dest];

      assign issue[n] = piece_valid[n] & queue_not_full[n] & allow[n] & (group_idle | follows);

      // A group's pieces sit in one channel's table, at most 128 of them, or in a few buffers
      // on the way, so the count never reaches 255 and needs no saturation check.
      for (g = 0; g < 16; g = g + 1) begin : g_group
        reg  [7:0] count;
        reg  [3:0] destination;
        wire       group_clk;
        wire       destination_clk;

        wire       raise = issue[n] & (id == g);
        wire       lower = done[n] & (done_id[n * 4 +: 4] == g);
        wire       change = raise ^ lower;
        wire       count_enable = change | ~rst_n;

        mir_clock_gate u_gate (
          .clk         (clk),
          .enable      (count_enable),
          .test_enable (scan_en),
          .gated_clk   (group_clk)
        );

        // The destination has a gate of its own, because a load mux on the late issue costs
        // more cells than the gate.
        mir_clock_gate u_destination_gate (
          .clk         (clk),
          .enable      (count_enable & raise),
          .test_enable (scan_en),
          .gated_clk   (destination_clk)
        );

        always @(posedge group_clk) begin
          if (!rst_n) begin
            count <= 8'd0;
          end else begin
            count <= count + {{7{lower}}, 1'b1};
          end
        end

        // Only read while the count is not zero. A raise together with a lower leaves the
        // clock off, which is safe because the count stays above zero and the destination is
        // then already the issuing one.
        always @(posedge destination_clk) begin
          destination <= dest;
        end

        assign idle[g] = (count == 8'd0);
        assign last[g * 4 +: 4] = destination;
      end
    end
  endgenerate

endmodule
