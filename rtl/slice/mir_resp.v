// Response path: R and B input buffers, table lookup, correction and response build
//
// A beat from the target waits in an input skid buffer whose ready is registered. When its tag is
// an entry in normal service, popping it reads the table, and in the next cycle the corrected entry
// supplies the initiator, ID and final-piece flag for the beat that enters the two-entry response
// output buffer. Beats for entries in quarantine handling, or for tags that are not allocated, are
// dropped. The same output buffers carry the SLVERR answers of the quarantine, which use the table
// read port only when the response path leaves it free.
module mir_resp #(
  parameter DEPTH = 128
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,

  // target responses
  input  wire [6:0]       tgt_rid,
  input  wire [63:0]      tgt_rdata,
  input  wire [1:0]       tgt_rresp,
  input  wire             tgt_rlast,
  input  wire             tgt_rvalid,
  output wire             tgt_rready,
  input  wire [6:0]       tgt_bid,
  input  wire [1:0]       tgt_bresp,
  input  wire             tgt_bvalid,
  output wire             tgt_bready,

  // entry state
  input  wire [DEPTH-1:0] read_busy,
  input  wire [DEPTH-1:0] read_doomed,
  input  wire [DEPTH-1:0] read_release,
  input  wire [DEPTH-1:0] write_busy,
  input  wire [DEPTH-1:0] write_doomed,

  // table read ports
  output wire             read_table_valid,
  output wire [6:0]       read_table_index,
  input  wire [6:0]       read_table_fields,
  input  wire             read_table_corrected,
  input  wire             read_table_fatal,
  output wire             write_table_valid,
  output wire [6:0]       write_table_index,
  input  wire [6:0]       write_table_fields,
  input  wire             write_table_corrected,
  input  wire             write_table_fatal,

  // quarantine walks
  input  wire             read_walk_valid,
  input  wire [6:0]       read_walk_index,
  output wire             read_walk_grant,
  input  wire             write_walk_valid,
  input  wire [6:0]       write_walk_index,
  output wire             write_walk_grant,

  // quarantine answers
  input  wire             read_answer_valid,
  // The top index bit is unused when the table is 64 entries deep.
  // verilator lint_off UNUSEDSIGNAL
  input  wire [6:0]       read_answer_index,
  // verilator lint_on UNUSEDSIGNAL
  input  wire [14:0]      read_answer_fields,
  input  wire             read_answer_queued,
  output wire             read_answer_ready,
  output wire             read_answering,
  input  wire             write_answer_valid,
  input  wire [6:0]       write_answer_fields,
  output wire             write_answer_ready,

  // events
  output wire             read_beat,
  output wire [6:0]       read_beat_tag,
  output wire             read_beat_last,
  output wire             read_beat_normal,
  output wire             write_done,
  output wire [6:0]       write_done_tag,
  output wire             write_done_normal,
  output wire             read_dropped,
  output wire             write_dropped,
  output wire             read_corrected,
  output wire             read_fatal,
  output wire             write_corrected,
  output wire             write_fatal,

  // spine
  output wire             sp_r_valid,
  output wire [1:0]       sp_r_ini,
  output wire [3:0]       sp_r_id,
  output wire [63:0]      sp_r_data,
  output wire [1:0]       sp_r_resp,
  output wire             sp_r_last,
  output wire             sp_r_final,
  input  wire             sp_r_grant,
  output wire             sp_b_valid,
  output wire [1:0]       sp_b_ini,
  output wire [3:0]       sp_b_id,
  output wire [1:0]       sp_b_resp,
  output wire             sp_b_final,
  input  wire             sp_b_grant
);

  localparam INDEX_BITS = DEPTH > 64 ? 7 : 6;


  localparam [1:0] SLVERR = 2'b10;

  // read input buffer
  wire        r_head_valid;
  wire [73:0] r_head;
  wire        r_head_pop;

  mir_skid #(.WIDTH(74)) u_r_in (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_enable(scan_en),
    .in_valid (tgt_rvalid),
    .in_ready (tgt_rready),
    .in_data  ({tgt_rid, tgt_rdata, tgt_rresp, tgt_rlast}),
    .out_valid(r_head_valid),
    .out_ready(r_head_pop),
    .out_data (r_head)
  );

  wire [6:0]  r_head_tag = r_head[73:67];
  wire [63:0] r_head_data = r_head[66:3];
  wire [1:0]  r_head_resp = r_head[2:1];
  wire        r_head_last = r_head[0];

  // read classification
  // A tag at or above DEPTH is no entry of a shallow table, so it is dropped as not outstanding.
  wire r_tag_known = {25'd0, r_head_tag} < DEPTH;
  wire r_head_busy = r_tag_known & read_busy[r_head_tag[INDEX_BITS-1:0]];
  wire r_head_normal = r_head_busy & ~read_doomed[r_head_tag[INDEX_BITS-1:0]];

  reg        r_stage_valid;
  reg [63:0] r_stage_data;
  reg [1:0]  r_stage_resp;
  reg        r_stage_last;
  wire       r_out_ready;

  wire r_stage_free = ~r_stage_valid | r_out_ready;
  wire r_normal_pop = r_head_valid & r_head_normal & r_stage_free;

  assign r_head_pop = r_head_valid & (~r_head_normal | r_stage_free);
  assign read_walk_grant = read_walk_valid & ~r_normal_pop & r_stage_free;
  assign read_table_valid = r_normal_pop | read_walk_grant;
  assign read_table_index = r_normal_pop ? r_head_tag : read_walk_index;

  assign read_beat = r_head_pop & r_head_busy;
  assign read_beat_tag = r_head_tag;
  assign read_beat_last = r_head_last;
  assign read_beat_normal = r_head_normal;
  assign read_dropped = r_head_pop & ~r_head_normal;

  // read build stage
  always @(posedge clk) begin
    if (!rst_n) begin
      r_stage_valid <= 1'b0;
    end else begin
      r_stage_valid <= r_normal_pop | (r_stage_valid & ~r_out_ready);
    end
  end

  always @(posedge clk) begin
    if (r_normal_pop) begin
      r_stage_data <= r_head_data;
      r_stage_resp <= r_head_resp;
      r_stage_last <= r_head_last;
    end
  end

  wire r_stage_advance = r_stage_valid & r_out_ready;

  assign read_corrected = r_stage_advance & read_table_corrected;
  assign read_fatal = r_stage_advance & read_table_fatal;

  // beats returned per read entry
  reg  [DEPTH-1:0] partial;
  wire [7:0]       beats_stored [0:DEPTH-1];
  wire [INDEX_BITS-1:0] count_index = r_normal_pop ? r_head_tag[INDEX_BITS-1:0] : read_answer_index[INDEX_BITS-1:0];
  wire [7:0]       count_value = beats_stored[count_index];
  wire             count_partial = partial[count_index];
  wire [7:0]       count_next = count_partial ? count_value + 8'd1 : 8'd1;

  genvar k;
  generate
    for (k = 0; k < DEPTH; k = k + 1) begin : g_count
      wire      gated_clk;
      reg [7:0] beats;

      mir_clock_gate u_gate (
        .clk        (clk),
        .enable     (r_normal_pop && r_head_tag == k),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
      );

      always @(posedge gated_clk) begin
        beats <= count_next;
      end

      assign beats_stored[k] = beats;
    end
  endgenerate

  integer e;

  always @(posedge clk) begin
    if (!rst_n) begin
      partial <= {DEPTH{1'b0}};
    end else begin
      for (e = 0; e < DEPTH; e = e + 1) begin
        if (r_normal_pop && r_head_tag == e[6:0]) begin
          partial[e] <= ~r_head_last;
        end else if (read_release[e]) begin
          partial[e] <= 1'b0;
        end
      end
    end
  end

  // read answers: the beats not yet returned, with SLVERR and zero data, or every beat of a request
  // that never had a table entry
  reg       answer_valid;
  reg [1:0] answer_ini;
  reg [3:0] answer_id;
  reg       answer_final;
  reg [8:0] answer_remaining;

  wire [8:0] answer_total = {1'b0, read_answer_fields[13:6]} + 9'd1;
  wire [8:0] answer_returned = (count_partial & ~read_answer_queued) ? {1'b0, count_value} : 9'd0;
  wire       answer_beat = answer_valid & ~r_stage_valid & r_out_ready;
  wire       answer_last = answer_remaining == 9'd1;

  assign read_answer_ready = read_answer_valid & ~answer_valid & ~r_normal_pop;
  assign read_answering = answer_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else if (read_answer_ready) begin
      answer_valid <= 1'b1;
    end else if (answer_beat & answer_last) begin
      answer_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (read_answer_ready) begin
      answer_id <= read_answer_fields[3:0];
      answer_ini <= read_answer_fields[5:4];
      answer_final <= read_answer_fields[14];
      answer_remaining <= answer_total - answer_returned;
    end else if (answer_beat) begin
      answer_remaining <= answer_remaining - 9'd1;
    end
  end

  // read output buffer
  wire        r_out_valid_in = r_stage_valid ? ~read_table_fatal : answer_valid;
  wire [73:0] r_out_data_in = r_stage_valid
      ? {read_table_fields[5:0], r_stage_data, r_stage_resp, r_stage_last, read_table_fields[6]}
      : {answer_ini, answer_id, 64'd0, SLVERR, answer_last, answer_final};
  wire [73:0] r_out;

  mir_fifo2 #(.WIDTH(74)) u_r_out (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_enable(scan_en),
    .in_valid (r_out_valid_in),
    .in_ready (r_out_ready),
    .in_data  (r_out_data_in),
    .out_valid(sp_r_valid),
    .out_ready(sp_r_grant),
    .out_data (r_out)
  );

  assign {sp_r_ini, sp_r_id, sp_r_data, sp_r_resp, sp_r_last, sp_r_final} = r_out;

  // write response input buffer
  wire       b_head_valid;
  wire [8:0] b_head;
  wire       b_head_pop;

  mir_skid #(.WIDTH(9)) u_b_in (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_enable(scan_en),
    .in_valid (tgt_bvalid),
    .in_ready (tgt_bready),
    .in_data  ({tgt_bid, tgt_bresp}),
    .out_valid(b_head_valid),
    .out_ready(b_head_pop),
    .out_data (b_head)
  );

  wire [6:0] b_head_tag = b_head[8:2];
  wire       b_tag_known = {25'd0, b_head_tag} < DEPTH;
  wire       b_head_busy = b_tag_known & write_busy[b_head_tag[INDEX_BITS-1:0]];
  wire       b_head_normal = b_head_busy & ~write_doomed[b_head_tag[INDEX_BITS-1:0]];

  reg        b_stage_valid;
  reg [1:0]  b_stage_resp;
  wire       b_out_ready;

  wire b_stage_free = ~b_stage_valid | b_out_ready;
  wire b_normal_pop = b_head_valid & b_head_normal & b_stage_free;

  assign b_head_pop = b_head_valid & (~b_head_normal | b_stage_free);
  assign write_walk_grant = write_walk_valid & ~b_normal_pop & b_stage_free;
  assign write_table_valid = b_normal_pop | write_walk_grant;
  assign write_table_index = b_normal_pop ? b_head_tag : write_walk_index;

  assign write_done = b_head_pop & b_head_busy;
  assign write_done_tag = b_head_tag;
  assign write_done_normal = b_head_normal;
  assign write_dropped = b_head_pop & ~b_head_normal;

  // write build stage
  always @(posedge clk) begin
    if (!rst_n) begin
      b_stage_valid <= 1'b0;
    end else begin
      b_stage_valid <= b_normal_pop | (b_stage_valid & ~b_out_ready);
    end
  end

  always @(posedge clk) begin
    if (b_normal_pop) begin
      b_stage_resp <= b_head[1:0];
    end
  end

  wire b_stage_advance = b_stage_valid & b_out_ready;

  assign write_corrected = b_stage_advance & write_table_corrected;
  assign write_fatal = b_stage_advance & write_table_fatal;
  assign write_answer_ready = write_answer_valid & ~b_stage_valid & b_out_ready;

  // write output buffer
  wire       b_out_valid_in = b_stage_valid ? ~write_table_fatal : write_answer_valid;
  wire [8:0] b_out_data_in = b_stage_valid
      ? {write_table_fields[5:0], b_stage_resp, write_table_fields[6]}
      : {write_answer_fields[5:4], write_answer_fields[3:0], SLVERR, write_answer_fields[6]};
  wire [8:0] b_out;

  mir_fifo2 #(.WIDTH(9)) u_b_out (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_enable(scan_en),
    .in_valid (b_out_valid_in),
    .in_ready (b_out_ready),
    .in_data  (b_out_data_in),
    .out_valid(sp_b_valid),
    .out_ready(sp_b_grant),
    .out_data (b_out)
  );

  assign {sp_b_ini, sp_b_id, sp_b_resp, sp_b_final} = b_out;

endmodule
