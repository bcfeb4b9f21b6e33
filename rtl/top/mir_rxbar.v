// Response return crossbar. Each initiator takes at most one R beat and one B response a cycle,
// round-robin over the eight slices and the error responder, while its output buffer has room.
// A B that is not the final piece of a split write only updates the worst response of its
// group, and the final one carries the merged response. Each piece's completion is reported to
// the ordering tracker in the cycle after it enters the output buffer.
module mir_rxbar (
  input  wire           clk,
  input  wire           rst_n,

  // read heads of the slices
  input  wire [7:0]     r_valid,
  input  wire [15:0]    r_ini,
  input  wire [31:0]    r_id,
  input  wire [511:0]   r_data,
  input  wire [15:0]    r_resp,
  input  wire [7:0]     r_last,
  input  wire [7:0]     r_final,
  output wire [7:0]     r_grant,

  // write response heads of the slices
  input  wire [7:0]     b_valid,
  input  wire [15:0]    b_ini,
  input  wire [31:0]    b_id,
  input  wire [15:0]    b_resp,
  input  wire [7:0]     b_final,
  output wire [7:0]     b_grant,

  // error responder, SLVERR with zero data
  input  wire           err_r_valid,
  input  wire [1:0]     err_r_ini,
  input  wire [3:0]     err_r_id,
  input  wire           err_r_last,
  input  wire           err_r_final,
  output wire           err_r_grant,
  input  wire           err_b_valid,
  input  wire [1:0]     err_b_ini,
  input  wire [3:0]     err_b_id,
  input  wire           err_b_final,
  output wire           err_b_grant,

  // initiator output buffers
  output wire [3:0]     out_r_valid,
  input  wire [3:0]     out_r_ready,
  output wire [15:0]    out_r_id,
  output wire [255:0]   out_r_data,
  output wire [7:0]     out_r_resp,
  output wire [3:0]     out_r_last,
  output wire [3:0]     out_b_valid,
  input  wire [3:0]     out_b_ready,
  output wire [15:0]    out_b_id,
  output wire [7:0]     out_b_resp,

  // completions for the ordering tracker
  output reg  [3:0]     r_done,
  output reg  [15:0]    r_done_id,
  output reg  [3:0]     b_done,
  output reg  [15:0]    b_done_id
);

  localparam [1:0] RESP_SLVERR = 2'b10;

  // nine sources, the error responder last
  wire [8:0]    rs_valid = {err_r_valid, r_valid};
  wire [17:0]   rs_ini = {err_r_ini, r_ini};
  wire [35:0]   rs_id = {err_r_id, r_id};
  wire [575:0]  rs_data = {64'd0, r_data};
  wire [17:0]   rs_resp = {RESP_SLVERR, r_resp};
  wire [8:0]    rs_last = {err_r_last, r_last};
  wire [8:0]    rs_final = {err_r_final, r_final};
  wire [8:0]    bs_valid = {err_b_valid, b_valid};
  wire [17:0]   bs_ini = {err_b_ini, b_ini};
  wire [35:0]   bs_id = {err_b_id, b_id};
  wire [17:0]   bs_resp = {RESP_SLVERR, b_resp};
  wire [8:0]    bs_final = {err_b_final, b_final};

  wire [35:0]   r_pick;
  wire [35:0]   b_pick;

  genvar i;
  genvar s;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_initiator
      wire [8:0]  r_request;
      wire [8:0]  b_request;
      wire [8:0]  r_win;
      wire [8:0]  b_win;

      for (s = 0; s < 9; s = s + 1) begin : g_source
        assign r_request[s] = rs_valid[s] & (rs_ini[s * 2 +: 2] == i);
        // a B that is not final is only merged, so it needs no room in the output buffer
        assign b_request[s] = bs_valid[s] & (bs_ini[s * 2 +: 2] == i) & (out_b_ready[i] | ~bs_final[s]);
      end

      mir_round_robin #(
        .N (9)
      ) u_r_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (r_request),
        .enable  (out_r_ready[i]),
        .grant   (r_win)
      );

      mir_round_robin #(
        .N (9)
      ) u_b_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (b_request),
        .enable  (1'b1),
        .grant   (b_win)
      );

      assign r_pick[i * 9 +: 9] = r_win;
      assign b_pick[i * 9 +: 9] = b_win;

      // selected read beat
      reg [3:0]  r_sel_id;
      reg [63:0] r_sel_data;
      reg [1:0]  r_sel_resp;
      reg        r_sel_last;
      reg        r_sel_final;
      integer    k;

      always @(*) begin
        r_sel_id = 4'd0;
        r_sel_data = 64'd0;
        r_sel_resp = 2'd0;
        r_sel_last = 1'b0;
        r_sel_final = 1'b0;
        for (k = 0; k < 9; k = k + 1) begin
          r_sel_id = r_sel_id | ({4{r_win[k]}} & rs_id[k * 4 +: 4]);
          r_sel_data = r_sel_data | ({64{r_win[k]}} & rs_data[k * 64 +: 64]);
          r_sel_resp = r_sel_resp | ({2{r_win[k]}} & rs_resp[k * 2 +: 2]);
          r_sel_last = r_sel_last | (r_win[k] & rs_last[k]);
          r_sel_final = r_sel_final | (r_win[k] & rs_final[k]);
        end
      end

      assign out_r_valid[i] = |r_win;
      assign out_r_id[i * 4 +: 4] = r_sel_id;
      assign out_r_data[i * 64 +: 64] = r_sel_data;
      assign out_r_resp[i * 2 +: 2] = r_sel_resp;
      assign out_r_last[i] = r_sel_last & r_sel_final;

      // selected write response
      reg [3:0]  b_sel_id;
      reg [1:0]  b_sel_resp;
      reg        b_sel_final;

      always @(*) begin
        b_sel_id = 4'd0;
        b_sel_resp = 2'd0;
        b_sel_final = 1'b0;
        for (k = 0; k < 9; k = k + 1) begin
          b_sel_id = b_sel_id | ({4{b_win[k]}} & bs_id[k * 4 +: 4]);
          b_sel_resp = b_sel_resp | ({2{b_win[k]}} & bs_resp[k * 2 +: 2]);
          b_sel_final = b_sel_final | (b_win[k] & bs_final[k]);
        end
      end

      // worst response so far of each ID's split write; DECERR, SLVERR and OKAY rank by code
      reg [1:0]  worst [0:15];
      wire [1:0] earlier = worst[b_sel_id];
      wire [1:0] merged = (earlier > b_sel_resp) ? earlier : b_sel_resp;
      wire       b_take = |b_win;
      integer    g;

      always @(posedge clk) begin
        if (!rst_n) begin
          for (g = 0; g < 16; g = g + 1) begin
            worst[g] <= 2'd0;
          end
        end else if (b_take) begin
          worst[b_sel_id] <= b_sel_final ? 2'd0 : merged;
        end
      end

      assign out_b_valid[i] = b_take & b_sel_final;
      assign out_b_id[i * 4 +: 4] = b_sel_id;
      assign out_b_resp[i * 2 +: 2] = merged;

      // completions
      always @(posedge clk) begin
        if (!rst_n) begin
          r_done[i] <= 1'b0;
          b_done[i] <= 1'b0;
        end else begin
          r_done[i] <= (|r_win) & r_sel_last;
          b_done[i] <= b_take;
        end
      end

      always @(posedge clk) begin
        r_done_id[i * 4 +: 4] <= r_sel_id;
        b_done_id[i * 4 +: 4] <= b_sel_id;
      end
    end
  endgenerate

  // grants back to the sources; a head belongs to one initiator only
  generate
    for (s = 0; s < 9; s = s + 1) begin : g_grant
      wire r_taken = r_pick[s] | r_pick[9 + s] | r_pick[18 + s] | r_pick[27 + s];
      wire b_taken = b_pick[s] | b_pick[9 + s] | b_pick[18 + s] | b_pick[27 + s];

      if (s < 8) begin : g_slice
        assign r_grant[s] = r_taken;
        assign b_grant[s] = b_taken;
      end else begin : g_error
        assign err_r_grant = r_taken;
        assign err_b_grant = b_taken;
      end
    end
  endgenerate

endmodule
