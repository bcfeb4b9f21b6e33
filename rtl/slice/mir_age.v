// Per-entry age counters of the read and write tables
//
// A counter advances on each age tick while its entry waits on the target. A read waits from the
// presentation of its AR to its last beat, and a write while its AW or one of its W beats is
// presented without its ready and from the handshake of its last W beat to its B. Read counters
// pause while the R output buffer holds a beat that the crossbar has not taken, and write counters
// while the B output buffer does. The tick and both pauses are registered first, because the
// crossbar's grant arrives late, so the counters act one cycle after the tick.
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
  input  wire [DEPTH-1:0] read_busy,
  input  wire [DEPTH-1:0] write_busy,
  input  wire [DEPTH-1:0] read_start,
  input  wire [DEPTH-1:0] read_restart,
  input  wire [DEPTH-1:0] read_stop,
  input  wire [DEPTH-1:0] read_blocked,
  input  wire [DEPTH-1:0] write_start,
  input  wire [DEPTH-1:0] write_restart,
  input  wire [DEPTH-1:0] write_stop,
  input  wire [DEPTH-1:0] write_blocked,
  output reg  [DEPTH-1:0] read_waiting,
  output reg              stuck
);

  reg             tick_seen;
  reg             read_paused;
  reg             write_paused;
  reg [DEPTH-1:0] write_waiting;
  reg [7:0]       read_count [0:DEPTH-1];
  reg [7:0]       write_count [0:DEPTH-1];

  wire read_advance = tick_seen & ~read_paused;
  wire write_advance = tick_seen & ~write_paused;
  wire enabled = limit != 8'd0;

  wire [DEPTH-1:0] read_ageing = read_waiting | read_blocked;
  wire [DEPTH-1:0] write_ageing = write_waiting | write_blocked;

  // tick and pauses
  always @(posedge clk) begin
    if (!rst_n) begin
      tick_seen <= 1'b0;
      read_paused <= 1'b0;
      write_paused <= 1'b0;
    end else begin
      tick_seen <= tick & ~test_mode;
      read_paused <= read_held;
      write_paused <= write_held;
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

  // counters, restarted at each read beat or W beat taken and held at zero while the entry is free
  integer e;

  always @(posedge clk) begin
    for (e = 0; e < DEPTH; e = e + 1) begin
      if (!read_busy[e] || read_restart[e]) begin
        read_count[e] <= 8'd0;
      end else begin
        read_count[e] <= read_count[e] + {7'd0, read_advance & read_ageing[e]};
      end
      if (!write_busy[e] || write_restart[e]) begin
        write_count[e] <= 8'd0;
      end else begin
        write_count[e] <= write_count[e] + {7'd0, write_advance & write_ageing[e]};
      end
    end
  end

  // limit check
  reg hit;
  integer entry;

  always @(*) begin
    hit = 1'b0;
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin
      hit = hit | (read_ageing[entry] & (read_count[entry] == limit));
      hit = hit | (write_ageing[entry] & (write_count[entry] == limit));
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
