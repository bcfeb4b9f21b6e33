// One steering copy with the address fold, the remap table and the quarantine check, for eight
// lookups a cycle. The table has one write port, shared by configuration writes and the drain
// controller, and reset loads the default table through it. The hierarchy and registers are
// kept so that both copies stay distinct through synthesis.
(* keep_hierarchy *)
module mir_steer (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  // lookups, addr[39:8] of each lane
  input  wire [255:0]  lookup_addr,
  output wire [47:0]   lookup_region,
  output wire [31:0]   lookup_dest,

  input  wire [7:0]    quarantine,

  // table write, up to eight entries of one word
  input  wire          write_valid,
  input  wire [2:0]    write_word,
  input  wire [7:0]    write_enable,
  input  wire [23:0]   write_data,

  output wire [191:0]  table_entries
);

  // entry r resets to channel r mod 8
  localparam [23:0] DEFAULT_WORD = {3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};

  wire [7:0]   load_enable = rst_n ? write_enable : 8'hff;
  wire [23:0]  load_data = rst_n ? write_data : DEFAULT_WORD;
  wire [191:0] entry;
  wire [7:0]   word_clk;

  assign table_entries = entry;

  // table, one clock gate per word of eight entries
  genvar w;
  genvar e;
  generate
    for (w = 0; w < 8; w = w + 1) begin : g_word
      wire word_load = ~rst_n | (write_valid & (write_word == w));

      mir_clock_gate u_gate (
        .clk         (clk),
        .enable      (word_load),
        .test_enable (scan_en),
        .gated_clk   (word_clk[w])
      );

      for (e = 0; e < 8; e = e + 1) begin : g_entry
        (* keep *) reg [2:0] value;

        always @(posedge word_clk[w]) begin
          if (word_load & load_enable[e]) begin
            value <= load_data[e * 3 +: 3];
          end
        end

        assign entry[(w * 8 + e) * 3 +: 3] = value;
      end
    end
  endgenerate

  // lookups
  genvar l;
  generate
    for (l = 0; l < 8; l = l + 1) begin : g_lookup
      wire [31:0] high = lookup_addr[l * 32 +: 32];
      wire [5:0]  region = high[5:0] ^ high[11:6] ^ high[17:12] ^ high[23:18] ^ high[29:24] ^ {4'b0000, high[31:30]};
      wire [2:0]  channel = entry[region * 3 +: 3];
      // also covers the case of every channel quarantined
      wire        refused = quarantine[channel];

      assign lookup_region[l * 6 +: 6] = region;
      assign lookup_dest[l * 4 +: 4] = refused ? 4'd8 : {1'b0, channel};
    end
  endgenerate

endmodule
