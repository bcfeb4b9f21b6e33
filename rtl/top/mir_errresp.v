// Error responder, the ninth destination of the spine. It takes at most one read and one write
// piece a cycle into two-entry queues and answers them in order. A read gets len + 1 SLVERR beats,
// and a write gets SLVERR once one whole write piece of its initiator has been taken.
module mir_errresp (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // requests from the issue queues
  input  wire [3:0]   ar_valid,
  input  wire [15:0]  ar_id,
  input  wire [31:0]  ar_len,
  input  wire [3:0]   ar_final,
  output wire [3:0]   ar_grant,
  input  wire [3:0]   aw_valid,
  input  wire [15:0]  aw_id,
  input  wire [3:0]   aw_final,
  output wire [3:0]   aw_grant,

  // write beats
  input  wire [3:0]   w_valid,
  input  wire [3:0]   w_last,
  output wire [3:0]   w_ready,

  // responses to the crossbar
  output reg          r_valid,
  output reg  [1:0]   r_ini,
  output reg  [3:0]   r_id,
  output reg          r_last,
  output reg          r_final,
  input  wire         r_grant,
  output reg          b_valid,
  output reg  [1:0]   b_ini,
  output reg  [3:0]   b_id,
  output reg          b_final,
  input  wire         b_grant
);

  // read queue
  wire        ar_room;
  wire [3:0]  ar_win;
  reg  [1:0]  ar_ini;
  reg  [3:0]  ar_sel_id;
  reg  [7:0]  ar_sel_len;
  reg         ar_sel_final;
  integer     k;

  mir_round_robin #(
    .N (4)
  ) u_ar_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (ar_valid),
    .enable  (ar_room),
    .grant   (ar_win)
  );

  always @(*) begin
    ar_ini = 2'd0;
    ar_sel_id = 4'd0;
    ar_sel_len = 8'd0;
    ar_sel_final = 1'b0;
    for (k = 0; k < 4; k = k + 1) begin
      ar_ini = ar_ini | ({2{ar_win[k]}} & k[1:0]);
      ar_sel_id = ar_sel_id | ({4{ar_win[k]}} & ar_id[k * 4 +: 4]);
      ar_sel_len = ar_sel_len | ({8{ar_win[k]}} & ar_len[k * 8 +: 8]);
      ar_sel_final = ar_sel_final | (ar_win[k] & ar_final[k]);
    end
  end

  assign ar_grant = ar_win;

  wire        read_valid;
  wire        read_ready;
  wire [1:0]  read_ini;
  wire [3:0]  read_id;
  wire [7:0]  read_len;
  wire        read_final;

  mir_skid #(
    .WIDTH (15)
  ) u_ar_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_enable (scan_en),
    .in_valid  (|ar_win),
    .in_ready  (ar_room),
    .in_data   ({ar_ini, ar_sel_id, ar_sel_len, ar_sel_final}),
    .out_valid (read_valid),
    .out_ready (read_ready),
    .out_data  ({read_ini, read_id, read_len, read_final})
  );

  // read beats
  reg  [7:0]  r_left;

  wire        r_free = ~r_valid | r_grant;
  wire        r_more = r_valid & (r_left != 8'd0);

  assign read_ready = r_free & ~r_more;

  always @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else if (r_free) begin
      r_valid <= r_more | read_valid;
    end
  end

  always @(posedge clk) begin
    if (r_free & r_more) begin
      r_left <= r_left - 8'd1;
      r_last <= (r_left == 8'd1);
    end else if (read_ready) begin
      r_ini <= read_ini;
      r_id <= read_id;
      r_final <= read_final;
      r_left <= read_len;
      r_last <= (read_len == 8'd0);
    end
  end

  // write queue
  wire        aw_room;
  wire [3:0]  aw_win;
  reg  [1:0]  aw_ini;
  reg  [3:0]  aw_sel_id;
  reg         aw_sel_final;

  mir_round_robin #(
    .N (4)
  ) u_aw_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (aw_valid),
    .enable  (aw_room),
    .grant   (aw_win)
  );

  always @(*) begin
    aw_ini = 2'd0;
    aw_sel_id = 4'd0;
    aw_sel_final = 1'b0;
    for (k = 0; k < 4; k = k + 1) begin
      aw_ini = aw_ini | ({2{aw_win[k]}} & k[1:0]);
      aw_sel_id = aw_sel_id | ({4{aw_win[k]}} & aw_id[k * 4 +: 4]);
      aw_sel_final = aw_sel_final | (aw_win[k] & aw_final[k]);
    end
  end

  assign aw_grant = aw_win;

  wire        write_valid;
  wire        write_ready;
  wire [1:0]  write_ini;
  wire [3:0]  write_id;
  wire        write_final;

  mir_skid #(
    .WIDTH (7)
  ) u_aw_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_enable (scan_en),
    .in_valid  (|aw_win),
    .in_ready  (aw_room),
    .in_data   ({aw_ini, aw_sel_id, aw_sel_final}),
    .out_valid (write_valid),
    .out_ready (write_ready),
    .out_data  ({write_ini, write_id, write_final})
  );

  // whole write pieces taken, per initiator
  wire [7:0]  pieces;

  wire [3:0]  piece_done = w_valid & w_ready & w_last;
  wire [1:0]  head_pieces = pieces[write_ini * 2 +: 2];
  wire        b_free = ~b_valid | b_grant;

  assign write_ready = b_free & write_valid & (head_pieces != 2'd0);

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_initiator
      reg  [1:0] count;
      wire       used = write_ready & (write_ini == i);

      assign pieces[i * 2 +: 2] = count;
      assign w_ready[i] = (count != 2'd3);

      always @(posedge clk) begin
        if (!rst_n) begin
          count <= 2'd0;
        end else if (piece_done[i] & ~used) begin
          count <= count + 2'd1;
        end else if (used & ~piece_done[i]) begin
          count <= count - 2'd1;
        end
      end
    end
  endgenerate

  // write responses
  always @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else if (b_free) begin
      b_valid <= write_ready;
    end
  end

  always @(posedge clk) begin
    if (write_ready) begin
      b_ini <= write_ini;
      b_id <= write_id;
      b_final <= write_final;
    end
  end

endmodule
