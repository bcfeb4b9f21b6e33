// SEC-DED (64,57) decoder: corrects one bit, flags two
module mir_secded_decode (
  input  wire [63:0] codeword,
  output reg  [56:0] data,
  output wire        corrected,
  output wire        fatal
);

  reg [5:0] syndrome;
  integer position;
  integer index;
  integer check;

  // syndrome
  always @(*) begin
    syndrome = 6'd0;
    for (check = 0; check < 6; check = check + 1) begin
      for (position = 1; position < 64; position = position + 1) begin
        if (((position >> check) & 1) == 1) begin
          syndrome[check] = syndrome[check] ^ codeword[position];
        end
      end
    end
  end

  wire parity_error = ^codeword;

  // A single error with a zero syndrome sits in the overall parity bit itself.
  assign corrected = parity_error;
  assign fatal = ~parity_error & (syndrome != 6'd0);

  // correction
  always @(*) begin
    data = 57'd0;
    index = 0;
    for (position = 3; position < 64; position = position + 1) begin
      if ((position & (position - 1)) != 0) begin
        data[index] = codeword[position] ^ (parity_error & (syndrome == position[5:0]));
        index = index + 1;
      end
    end
  end

endmodule
