// Burst split, steering registers and issue queues of the four initiators, reads and writes.
// Lanes 0 to 3 carry the reads of initiators 0 to 3 and lanes 4 to 7 their writes. An issued
// piece enters its lane's issue queue, whose head waits on the spine until an inner slice or the
// error responder grants it, or until an outer pair's relay has room. A registered vector marks
// each channel that a piece held here or in a relay is steered to, so a release can wait until
// none is left.
module mir_split (
  input  wire           clk,
  input  wire           rst_n,
  input  wire           scan_en,

  // requests from the ingress buffers
  input  wire [3:0]     ar_valid,
  output wire [3:0]     ar_ready,
  input  wire [15:0]    ar_id,
  input  wire [159:0]   ar_addr,
  input  wire [31:0]    ar_len,
  input  wire [11:0]    ar_size,
  input  wire [7:0]     ar_burst,
  input  wire [15:0]    ar_cache,
  input  wire [11:0]    ar_prot,
  input  wire [3:0]     aw_valid,
  output wire [3:0]     aw_ready,
  input  wire [15:0]    aw_id,
  input  wire [159:0]   aw_addr,
  input  wire [31:0]    aw_len,
  input  wire [11:0]    aw_size,
  input  wire [7:0]     aw_burst,
  input  wire [15:0]    aw_cache,
  input  wire [11:0]    aw_prot,

  // steering copies
  output wire [255:0]   lookup_addr,
  input  wire [47:0]    region_a,
  input  wire [31:0]    dest_a,
  input  wire [47:0]    region_b,
  input  wire [31:0]    dest_b,
  output wire           lockstep_error,

  // ordering check
  output wire [7:0]     piece_valid,
  output wire [31:0]    piece_id,
  output wire [31:0]    piece_dest,
  output wire [7:0]     queue_not_full,
  input  wire [7:0]     issue,

  // write pieces for the write routing
  output wire [31:0]    write_piece_len,
  output wire [3:0]     write_piece_final,

  // read request spine; valid and grant bit 4C + i belong to slice C and initiator i
  output wire [31:0]    sp_ar_valid,
  input  wire [31:0]    sp_ar_grant,
  output wire [15:0]    sp_ar_id,
  output wire [159:0]   sp_ar_addr,
  output wire [31:0]    sp_ar_len,
  output wire [11:0]    sp_ar_size,
  output wire [7:0]     sp_ar_burst,
  output wire [15:0]    sp_ar_cache,
  output wire [11:0]    sp_ar_prot,
  output wire [23:0]    sp_ar_region,
  output wire [3:0]     sp_ar_final,
  output wire [3:0]     err_ar_valid,
  input  wire [3:0]     err_ar_grant,

  // write request spine
  output wire [31:0]    sp_aw_valid,
  input  wire [31:0]    sp_aw_grant,
  output wire [15:0]    sp_aw_id,
  output wire [159:0]   sp_aw_addr,
  output wire [31:0]    sp_aw_len,
  output wire [11:0]    sp_aw_size,
  output wire [7:0]     sp_aw_burst,
  output wire [15:0]    sp_aw_cache,
  output wire [11:0]    sp_aw_prot,
  output wire [23:0]    sp_aw_region,
  output wire [3:0]     sp_aw_final,
  output wire [3:0]     err_aw_valid,
  input  wire [3:0]     err_aw_grant,

  // channels of the requests held in the relays
  input  wire [7:0]     relay_held,

  // channels with a piece steered and not yet granted
  output reg  [7:0]     steered
);

  // lane inputs, reads first
  wire [7:0]    in_valid = {aw_valid, ar_valid};
  wire [7:0]    in_ready;
  wire [31:0]   in_id = {aw_id, ar_id};
  wire [319:0]  in_addr = {aw_addr, ar_addr};
  wire [63:0]   in_len = {aw_len, ar_len};
  wire [23:0]   in_size = {aw_size, ar_size};
  wire [15:0]   in_burst = {aw_burst, ar_burst};
  wire [31:0]   in_cache = {aw_cache, ar_cache};
  wire [23:0]   in_prot = {aw_prot, ar_prot};

  assign ar_ready = in_ready[3:0];
  assign aw_ready = in_ready[7:4];

  // lane outputs
  wire [319:0]  out_addr;
  wire [63:0]   out_len;
  wire [23:0]   out_size;
  wire [15:0]   out_burst;
  wire [31:0]   out_cache;
  wire [23:0]   out_prot;
  wire [47:0]   out_region;
  wire [7:0]    out_final;
  wire [7:0]    mismatch;

  // queue heads
  wire [71:0]   head_target;
  wire [567:0]  head_data;
  wire [7:0]    pop;
  wire [63:0]   lane_held;

  assign lockstep_error = |mismatch;
  assign write_piece_len = out_len[63:32];
  assign write_piece_final = out_final[7:4];

  genvar n;
  generate
    for (n = 0; n < 8; n = n + 1) begin : g_lane
      wire [8:0] target;

      mir_split_lane u_lane (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .in_valid    (in_valid[n]),
        .in_ready    (in_ready[n]),
        .in_id       (in_id[n * 4 +: 4]),
        .in_addr     (in_addr[n * 40 +: 40]),
        .in_len      (in_len[n * 8 +: 8]),
        .in_size     (in_size[n * 3 +: 3]),
        .in_burst    (in_burst[n * 2 +: 2]),
        .in_cache    (in_cache[n * 4 +: 4]),
        .in_prot     (in_prot[n * 3 +: 3]),
        .lookup_addr (lookup_addr[n * 32 +: 32]),
        .region_a    (region_a[n * 6 +: 6]),
        .dest_a      (dest_a[n * 4 +: 4]),
        .region_b    (region_b[n * 6 +: 6]),
        .dest_b      (dest_b[n * 4 +: 4]),
        .issue       (issue[n]),
        .out_valid   (piece_valid[n]),
        .out_id      (piece_id[n * 4 +: 4]),
        .out_addr    (out_addr[n * 40 +: 40]),
        .out_len     (out_len[n * 8 +: 8]),
        .out_size    (out_size[n * 3 +: 3]),
        .out_burst   (out_burst[n * 2 +: 2]),
        .out_cache   (out_cache[n * 4 +: 4]),
        .out_prot    (out_prot[n * 3 +: 3]),
        .out_region  (out_region[n * 6 +: 6]),
        .out_dest    (piece_dest[n * 4 +: 4]),
        .out_final   (out_final[n]),
        .mismatch    (mismatch[n])
      );

      // one-hot destination, bit 8 the error responder
      assign target = 9'd1 << piece_dest[n * 4 +: 4];

      wire [7:0] queue_held;

      mir_issue_queue #(
        .WIDTH (71)
      ) u_queue (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .push        (issue[n]),
        .push_valid  (piece_valid[n]),
        .push_data   ({piece_id[n * 4 +: 4], out_addr[n * 40 +: 40], out_len[n * 8 +: 8],
                       out_size[n * 3 +: 3], out_burst[n * 2 +: 2], out_cache[n * 4 +: 4],
                       out_prot[n * 3 +: 3], out_region[n * 6 +: 6], out_final[n]}),
        .push_target (target),
        .not_full    (queue_not_full[n]),
        .pop         (pop[n]),
        .head_target (head_target[n * 9 +: 9]),
        .head_data   (head_data[n * 71 +: 71]),
        .held_channels(queue_held)
      );

      assign lane_held[n * 8 +: 8] = queue_held | (target[7:0] & {8{piece_valid[n]}});
    end
  endgenerate

  // steered pieces per channel, from the ordering stage to the grant
  reg [7:0] steered_next;
  integer   lane;

  always @(*) begin
    steered_next = relay_held;
    for (lane = 0; lane < 8; lane = lane + 1) begin
      steered_next = steered_next | lane_held[lane * 8 +: 8];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      steered <= 8'd0;
    end else begin
      steered <= steered_next;
    end
  end

  // spine
  genvar i;
  genvar c;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_initiator
      wire [70:0] read_head = head_data[i * 71 +: 71];
      wire [70:0] write_head = head_data[(i + 4) * 71 +: 71];
      wire [7:0]  read_grant;
      wire [7:0]  write_grant;

      assign {sp_ar_id[i * 4 +: 4], sp_ar_addr[i * 40 +: 40], sp_ar_len[i * 8 +: 8],
              sp_ar_size[i * 3 +: 3], sp_ar_burst[i * 2 +: 2], sp_ar_cache[i * 4 +: 4],
              sp_ar_prot[i * 3 +: 3], sp_ar_region[i * 6 +: 6], sp_ar_final[i]} = read_head;
      assign {sp_aw_id[i * 4 +: 4], sp_aw_addr[i * 40 +: 40], sp_aw_len[i * 8 +: 8],
              sp_aw_size[i * 3 +: 3], sp_aw_burst[i * 2 +: 2], sp_aw_cache[i * 4 +: 4],
              sp_aw_prot[i * 3 +: 3], sp_aw_region[i * 6 +: 6], sp_aw_final[i]} = write_head;

      for (c = 0; c < 8; c = c + 1) begin : g_slice
        assign sp_ar_valid[c * 4 + i] = head_target[i * 9 + c];
        assign sp_aw_valid[c * 4 + i] = head_target[(i + 4) * 9 + c];
        assign read_grant[c] = sp_ar_grant[c * 4 + i];
        assign write_grant[c] = sp_aw_grant[c * 4 + i];
      end

      assign err_ar_valid[i] = head_target[i * 9 + 8];
      assign err_aw_valid[i] = head_target[(i + 4) * 9 + 8];

      // only the destination that sees the valid can grant
      assign pop[i] = (|read_grant) | err_ar_grant[i];
      assign pop[i + 4] = (|write_grant) | err_aw_grant[i];
    end
  endgenerate

endmodule
