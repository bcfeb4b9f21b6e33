// Drain-and-rehash controller, which also owns the write port of both steering tables. For each
// newly quarantined channel it walks the 64 entries of copy A, one a cycle, and rewrites every
// entry naming that channel, in both copies at once, to the next healthy channel above it. The
// walk pauses while a configuration write holds the ports, so the configuration write wins.
module mir_drain (
  input  wire          clk,
  input  wire          rst_n,
  input  wire [7:0]    quarantine,
  input  wire [191:0]  table_entries,

  // configuration writes
  input  wire          config_a_valid,
  input  wire [2:0]    config_a_word,
  input  wire [7:0]    config_a_enable,
  input  wire [23:0]   config_a_data,
  input  wire          config_b_valid,
  input  wire [2:0]    config_b_word,
  input  wire [7:0]    config_b_enable,
  input  wire [23:0]   config_b_data,

  // table write ports of the copies
  output wire          table_a_valid,
  output wire [2:0]    table_a_word,
  output wire [7:0]    table_a_enable,
  output wire [23:0]   table_a_data,
  output wire          table_b_valid,
  output wire [2:0]    table_b_word,
  output wire [7:0]    table_b_enable,
  output wire [23:0]   table_b_data
);

  reg  [7:0]  previous;
  reg  [7:0]  queued;
  reg         active;
  reg  [2:0]  from;
  reg  [2:0]  to;
  reg  [5:0]  index;

  // lowest queued channel that is still quarantined
  wire [7:0]  candidates = queued & quarantine;
  wire [7:0]  first = candidates & (~candidates + 8'd1);

  reg  [2:0]  first_channel;
  reg  [2:0]  healthy;
  reg         found;
  reg  [2:0]  step;
  integer     k;

  always @(*) begin
    first_channel = 3'd0;
    for (k = 0; k < 8; k = k + 1) begin
      first_channel = first_channel | ({3{first[k]}} & k[2:0]);
    end
  end

  // next healthy channel above it, nearest first
  always @(*) begin
    healthy = 3'd0;
    found = 1'b0;
    for (k = 7; k >= 1; k = k - 1) begin
      step = first_channel + k[2:0];
      if (!quarantine[step]) begin
        healthy = step;
        found = 1'b1;
      end
    end
  end

  wire        start = ~active & (|candidates);
  wire        config_busy = config_a_valid | config_b_valid;
  wire        walk = active & ~config_busy;
  wire        hit = walk & (table_entries[index * 3 +: 3] == from);

  always @(posedge clk) begin
    if (!rst_n) begin
      previous <= 8'd0;
      queued <= 8'd0;
      active <= 1'b0;
    end else begin
      previous <= quarantine;
      queued <= (queued & quarantine & ~(start ? first : 8'd0)) | (quarantine & ~previous);
      if (start) begin
        active <= found;
      end else if (walk & (index == 6'd63)) begin
        active <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (start) begin
      from <= first_channel;
      to <= healthy;
      index <= 6'd0;
    end else if (walk) begin
      index <= index + 6'd1;
    end
  end

  // table ports
  wire [7:0]  rewrite_enable = 8'd1 << index[2:0];
  wire [23:0] rewrite_data = {8{to}};

  assign table_a_valid = config_a_valid | hit;
  assign table_a_word = config_a_valid ? config_a_word : index[5:3];
  assign table_a_enable = config_a_valid ? config_a_enable : rewrite_enable;
  assign table_a_data = config_a_valid ? config_a_data : rewrite_data;
  assign table_b_valid = config_b_valid | hit;
  assign table_b_word = config_b_valid ? config_b_word : index[5:3];
  assign table_b_enable = config_b_valid ? config_b_enable : rewrite_enable;
  assign table_b_data = config_b_valid ? config_b_data : rewrite_data;

endmodule
