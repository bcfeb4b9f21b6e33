// Transaction table: SRAM under SEC-DED, with the one-shot error injection for test
module mir_table (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        write_valid,
  input  wire [6:0]  write_index,
  input  wire [56:0] write_data,
  input  wire        inject_valid,
  input  wire        inject_double,
  input  wire        read_valid,
  input  wire [6:0]  read_index,
  output wire [56:0] read_data,
  output wire        read_corrected,
  output wire        read_fatal
);

  reg inject_armed;
  reg inject_two;

  wire [63:0] encoded;
  wire [63:0] stored;
  wire [63:0] fetched;

  // injection
  always @(posedge clk) begin
    if (!rst_n) begin
      inject_armed <= 1'b0;
      inject_two <= 1'b0;
    end else if (inject_valid) begin
      inject_armed <= 1'b1;
      inject_two <= inject_double;
    end else if (write_valid) begin
      inject_armed <= 1'b0;
    end
  end

  mir_secded_encode u_encode (
    .data    (write_data),
    .codeword(encoded)
  );

  assign stored = encoded ^ {62'd0, inject_armed & inject_two, inject_armed};

  mir_table_ram u_ram (
    .clk          (clk),
    .write_enable (write_valid),
    .write_address(write_index),
    .write_data   (stored),
    .read_enable  (read_valid),
    .read_address (read_index),
    .read_data    (fetched)
  );

  mir_secded_decode u_decode (
    .codeword (fetched),
    .data     (read_data),
    .corrected(read_corrected),
    .fatal    (read_fatal)
  );

endmodule
