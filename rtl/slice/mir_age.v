// Per-entry age counters of the read and write tables
//
// A counter runs while its entry waits on the target and advances on each age tick. A read runs
// from its AR handshake to its last beat and restarts at every beat; a write runs from the
// handshake of its last W beat to its B. Every counter pauses while a response output buffer holds
// a beat that the crossbar has not taken. The tick and that stall are registered first, because
// the crossbar's grant arrives late, so the counters act one cycle after the tick.
module mir_age #(
  parameter DEPTH = 128
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             test_mode,
  input  wire             quarantine,
  input  wire             tick,
  input  wire [7:0]       limit,
  input  wire             read_held,
  input  wire             write_held,
  input  wire [DEPTH-1:0] read_start,
  input  wire [DEPTH-1:0] read_restart,
  input  wire [DEPTH-1:0] read_stop,
  input  wire [DEPTH-1:0] write_start,
  input  wire [DEPTH-1:0] write_stop,
  output reg  [DEPTH-1:0] read_waiting,
  output reg              stuck
);

  reg             tick_seen;
  reg             stalled;
  reg [DEPTH-1:0] write_waiting;
  reg [7:0]       read_count [0:DEPTH-1];
  reg [7:0]       write_count [0:DEPTH-1];

  wire advance = tick_seen & ~stalled;
  wire enabled = limit != 8'd0;

  // tick and stall
  always @(posedge clk) begin
    if (!rst_n) begin
      tick_seen <= 1'b0;
      stalled <= 1'b0;
    end else begin
      tick_seen <= tick & ~test_mode;
      stalled <= read_held | write_held;
    end
  end

  // waiting flags
  always @(posedge clk) begin
    if (!rst_n) begin
      read_waiting <= {DEPTH{1'b0}};
      write_waiting <= {DEPTH{1'b0}};
    end else begin
      read_waiting <= (read_waiting | read_start) & ~read_stop;
      write_waiting <= (write_waiting | write_start) & ~write_stop;
    end
  end

  // counters
  integer e;

  always @(posedge clk) begin
    for (e = 0; e < DEPTH; e = e + 1) begin
      if (read_start[e] || read_restart[e]) begin
        read_count[e] <= 8'd0;
      end else begin
        read_count[e] <= read_count[e] + {7'd0, advance & read_waiting[e]};
      end
      if (write_start[e]) begin
        write_count[e] <= 8'd0;
      end else begin
        write_count[e] <= write_count[e] + {7'd0, advance & write_waiting[e]};
      end
    end
  end

  // limit check
  reg hit;
  integer entry;

  always @(*) begin
    hit = 1'b0;
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin
      hit = hit | (read_waiting[entry] & (read_count[entry] == limit));
      hit = hit | (write_waiting[entry] & (write_count[entry] == limit));
    end
  end

  // A counter that stays at the limit in quarantine must not quarantine the slice again after a
  // release, so the check is masked while quarantined.
  always @(posedge clk) begin
    if (!rst_n) begin
      stuck <= 1'b0;
    end else begin
      stuck <= hit & enabled & ~quarantine;
    end
  end

endmodule
