// SEC-DED (64,57) encoder: Hamming positions 1 to 63, overall parity in bit 0
module mir_secded_encode (
  input  wire [56:0] data,
  output reg  [63:0] codeword
);

  integer position;
  integer index;
  integer check;

  always @(*) begin
    codeword = 64'd0;
    index = 0;

    // data on every position that is not a power of two
    for (position = 3; position < 64; position = position + 1) begin
      if ((position & (position - 1)) != 0) begin
        codeword[position] = data[index];
        index = index + 1;
      end
    end

    // check bits
    for (check = 0; check < 6; check = check + 1) begin
      for (position = 3; position < 64; position = position + 1) begin
        if (((position >> check) & 1) == 1 && (position & (position - 1)) != 0) begin
          codeword[1 << check] = codeword[1 << check] ^ codeword[position];
        end
      end
    end

    // overall parity
    codeword[0] = ^codeword[63:1];
  end

endmodule
