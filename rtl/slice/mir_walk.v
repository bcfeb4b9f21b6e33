// Quarantine walk of one table: finds the oldest entry still to be answered
//
// Each pass reads every entry that waits for an answer, in index order, through the table read
// port when the response path leaves it free, and keeps the one with the oldest allocation number.
// Numbers are compared relative to the allocation counter at the start of the pass, so the order
// holds while no entry outlives 32,768 later allocations. The oldest entry is offered as the next
// answer, and the next pass starts once it has been taken. An entry with an uncorrectable error is
// reported and never answered.
module mir_walk #(
  parameter DEPTH = 128
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [DEPTH-1:0] pending,
  input  wire [15:0]      sequence_now,
  output wire             read_valid,
  output wire [6:0]       read_index,
  input  wire             read_grant,
  input  wire [30:0]      data,
  input  wire             corrected,
  input  wire             fatal,
  output wire             answer_valid,
  output reg  [6:0]       answer_index,
  output reg  [14:0]      answer_fields,
  output reg              answer_corrected,
  input  wire             answer_ready,
  output reg              fatal_found,
  output reg  [6:0]       fatal_index
);

  localparam INDEX_BITS = DEPTH > 64 ? 7 : 6;

  localparam integer LAST_POSITION = DEPTH - 1;

  reg        scanning;
  reg [6:0]  position;
  reg [15:0] base;
  reg        issued;
  reg [6:0]  issued_index;
  reg        fetched;
  reg [6:0]  fetched_index;
  reg [15:0] fetched_sequence;
  reg [14:0] fetched_fields;
  reg        fetched_corrected;
  reg        fetched_fatal;
  reg        best_valid;
  reg [15:0] best_key;
  reg        offered;

  wire       position_pending = pending[position[INDEX_BITS-1:0]];
  wire       step = scanning & (~position_pending | read_grant);
  wire       draining = ~scanning & (issued | fetched);
  wire       pass_end = ~scanning & ~draining & ~offered & best_valid;
  wire       start = ~scanning & ~draining & ~offered & ~best_valid & (pending != {DEPTH{1'b0}});

  assign read_valid = scanning & position_pending;
  assign read_index = position;
  assign answer_valid = offered;

  // candidate
  wire [15:0] key = fetched_sequence - base;
  wire        better = fetched & ~fetched_fatal & (~best_valid | key < best_key);

  // pass control
  always @(posedge clk) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      issued <= 1'b0;
      fetched <= 1'b0;
      best_valid <= 1'b0;
      offered <= 1'b0;
      fatal_found <= 1'b0;
    end else begin
      issued <= read_valid & read_grant;
      fetched <= issued;
      fatal_found <= fetched & fetched_fatal;
      if (start) begin
        scanning <= 1'b1;
      end else if (step && position == LAST_POSITION[6:0]) begin
        scanning <= 1'b0;
      end
      if (offered & answer_ready) begin
        offered <= 1'b0;
        best_valid <= 1'b0;
      end else if (pass_end) begin
        offered <= 1'b1;
      end else if (better) begin
        best_valid <= 1'b1;
      end
    end
  end

  // scan position and pipeline
  always @(posedge clk) begin
    if (start) begin
      position <= 7'd0;
      base <= sequence_now - 16'h8000;
    end else if (step) begin
      position <= position + 7'd1;
    end
    issued_index <= read_index;
    if (issued) begin
      fetched_index <= issued_index;
      fetched_sequence <= data[30:15];
      fetched_fields <= data[14:0];
      fetched_corrected <= corrected;
      fetched_fatal <= fatal;
    end
    fatal_index <= fetched_index;
  end

  // oldest so far
  always @(posedge clk) begin
    if (better) begin
      best_key <= key;
      answer_index <= fetched_index;
      answer_fields <= fetched_fields;
      answer_corrected <= fetched_corrected;
    end
  end

endmodule
