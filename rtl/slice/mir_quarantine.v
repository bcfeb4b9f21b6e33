// Quarantine: stuck-target state, SLVERR answers, retirement, release and the status pulses
//
// When an age counter reaches the limit the slice is quarantined. Every allocated entry, and every
// entry allocated while quarantined, is marked for an answer; the two walks answer them oldest
// first, a write only once its data has been taken from the spine. An answered entry stays
// allocated (retired) while the target still owes its last beat or B, or while its request is
// still presented at the target port, and is released as soon as neither holds. A forced release
// forgets what the target owes and clears the target port.
module mir_quarantine #(
  parameter DEPTH = 128
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             stuck,
  input  wire             cb_release,
  input  wire             cb_force_release,
  output reg              cb_quarantine,
  output reg              cb_releasable,
  output wire             flush,

  // entry state
  input  wire [DEPTH-1:0] read_busy,
  input  wire [DEPTH-1:0] write_busy,
  input  wire [DEPTH-1:0] read_waiting,
  input  wire             read_capture_doomed,
  input  wire [6:0]       read_capture_index,
  input  wire             write_capture_doomed,
  input  wire [6:0]       write_capture_index,
  input  wire [DEPTH-1:0] read_normal_release,
  input  wire [DEPTH-1:0] write_normal_release,
  output reg  [DEPTH-1:0] read_doomed,
  output reg  [DEPTH-1:0] write_doomed,
  output wire [DEPTH-1:0] read_release,
  output wire [DEPTH-1:0] write_release,

  // target port
  input  wire             ar_presented,
  input  wire [6:0]       ar_presented_tag,
  input  wire             aw_presented,
  input  wire [6:0]       aw_presented_tag,
  input  wire             aw_accept,
  input  wire [6:0]       aw_accept_tag,
  input  wire             write_done,
  input  wire [6:0]       write_done_tag,
  input  wire             taken,
  input  wire [6:0]       taken_tag,
  input  wire             target_idle,

  // allocation numbers
  input  wire [15:0]      read_sequence,
  input  wire [15:0]      write_sequence,

  // table read ports
  output wire             read_walk_valid,
  output wire [6:0]       read_walk_index,
  input  wire             read_walk_grant,
  input  wire [30:0]      read_table_data,
  input  wire             read_table_corrected,
  input  wire             read_table_fatal,
  output wire             write_walk_valid,
  output wire [6:0]       write_walk_index,
  input  wire             write_walk_grant,
  input  wire [30:0]      write_table_data,
  input  wire             write_table_corrected,
  input  wire             write_table_fatal,

  // answers
  output wire             read_answer_valid,
  output wire [6:0]       read_answer_index,
  output wire [14:0]      read_answer_fields,
  input  wire             read_answer_ready,
  output wire             write_answer_valid,
  output wire [6:0]       write_answer_fields,
  input  wire             write_answer_ready,

  // status events
  input  wire             read_dropped,
  input  wire             write_dropped,
  input  wire             read_corrected,
  input  wire             write_corrected,
  input  wire             read_fatal,
  input  wire             write_fatal,
  output reg              cb_ecc_corrected,
  output reg              cb_ecc_fatal,
  output reg              cb_late_drop
);

  localparam INDEX_BITS = DEPTH > 64 ? 7 : 6;

  reg [DEPTH-1:0] read_answered;
  reg [DEPTH-1:0] write_answered;
  reg [DEPTH-1:0] write_owed;
  reg [DEPTH-1:0] write_taken;

  // quarantine state
  wire release_accepted = cb_quarantine & cb_release & cb_releasable;

  assign flush = cb_quarantine & cb_force_release;

  always @(posedge clk) begin
    if (!rst_n) begin
      cb_quarantine <= 1'b0;
      cb_releasable <= 1'b0;
    end else begin
      if (cb_quarantine) begin
        cb_quarantine <= ~(release_accepted | flush);
      end else begin
        cb_quarantine <= stuck;
      end
      // Every answered or retired entry is still allocated, and entries are marked one cycle after
      // the quarantine starts, so the check is on allocation.
      cb_releasable <= (read_busy == {DEPTH{1'b0}}) & (write_busy == {DEPTH{1'b0}}) & target_idle;
    end
  end

  // walks
  wire [6:0]  write_answer_index;
  // A write answer needs no length, because the write order counts its data.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [14:0] write_walk_fields;
  /* verilator lint_on UNUSEDSIGNAL */
  wire        write_walk_offer;
  wire        read_answer_corrected;
  wire        write_answer_corrected;
  wire        read_walk_fatal;
  wire [6:0]  read_walk_fatal_index;
  wire        write_walk_fatal;
  wire [6:0]  write_walk_fatal_index;

  mir_walk #(.DEPTH(DEPTH)) u_walk_read (
    .clk             (clk),
    .rst_n           (rst_n),
    .pending         (read_doomed & ~read_answered),
    .sequence_now    (read_sequence),
    .read_valid      (read_walk_valid),
    .read_index      (read_walk_index),
    .read_grant      (read_walk_grant),
    .data            (read_table_data),
    .corrected       (read_table_corrected),
    .fatal           (read_table_fatal),
    .answer_valid    (read_answer_valid),
    .answer_index    (read_answer_index),
    .answer_fields   (read_answer_fields),
    .answer_corrected(read_answer_corrected),
    .answer_ready    (read_answer_ready),
    .fatal_found     (read_walk_fatal),
    .fatal_index     (read_walk_fatal_index)
  );

  mir_walk #(.DEPTH(DEPTH)) u_walk_write (
    .clk             (clk),
    .rst_n           (rst_n),
    .pending         (write_doomed & ~write_answered),
    .sequence_now    (write_sequence),
    .read_valid      (write_walk_valid),
    .read_index      (write_walk_index),
    .read_grant      (write_walk_grant),
    .data            (write_table_data),
    .corrected       (write_table_corrected),
    .fatal           (write_table_fatal),
    .answer_valid    (write_walk_offer),
    .answer_index    (write_answer_index),
    .answer_fields   (write_walk_fields),
    .answer_corrected(write_answer_corrected),
    .answer_ready    (write_answer_ready),
    .fatal_found     (write_walk_fatal),
    .fatal_index     (write_walk_fatal_index)
  );

  // A write is answered only after its data has left the spine.
  assign write_answer_valid = write_walk_offer & write_taken[write_answer_index[INDEX_BITS-1:0]];
  assign write_answer_fields = {write_walk_fields[14], write_walk_fields[5:0]};

  wire read_answer_taken = read_answer_valid & read_answer_ready;
  wire write_answer_taken = write_answer_valid & write_answer_ready;

  // per-entry state
  reg [DEPTH-1:0] read_retire;
  reg [DEPTH-1:0] write_retire;
  integer e;
  integer entry;

  always @(*) begin
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin
      read_retire[entry] = read_doomed[entry] & read_answered[entry] & ~read_waiting[entry]
                     & ~(ar_presented && ar_presented_tag == entry[6:0]);
      write_retire[entry] = write_doomed[entry] & write_answered[entry] & write_taken[entry] & ~write_owed[entry]
                      & ~(aw_presented && aw_presented_tag == entry[6:0]);
    end
  end

  assign read_release = read_normal_release | read_retire;
  assign write_release = write_normal_release | write_retire;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_doomed <= {DEPTH{1'b0}};
      write_doomed <= {DEPTH{1'b0}};
      read_answered <= {DEPTH{1'b0}};
      write_answered <= {DEPTH{1'b0}};
      write_owed <= {DEPTH{1'b0}};
      write_taken <= {DEPTH{1'b0}};
    end else begin
      for (e = 0; e < DEPTH; e = e + 1) begin
        read_doomed[e] <= ~read_release[e] & (read_doomed[e] | (cb_quarantine & read_busy[e])
                        | (read_capture_doomed && read_capture_index == e[6:0]));
        write_doomed[e] <= ~write_release[e] & (write_doomed[e] | (cb_quarantine & write_busy[e])
                         | (write_capture_doomed && write_capture_index == e[6:0]));
        read_answered[e] <= ~read_release[e] & (read_answered[e]
                          | (read_answer_taken && read_answer_index == e[6:0])
                          | (read_walk_fatal && read_walk_fatal_index == e[6:0]));
        write_answered[e] <= ~write_release[e] & (write_answered[e]
                           | (write_answer_taken && write_answer_index == e[6:0])
                           | (write_walk_fatal && write_walk_fatal_index == e[6:0]));
        write_owed[e] <= ~write_release[e] & ~flush & ~(write_done && write_done_tag == e[6:0])
                       & (write_owed[e] | (aw_accept && aw_accept_tag == e[6:0]));
        write_taken[e] <= ~write_release[e] & (write_taken[e] | (taken && taken_tag == e[6:0]));
      end
    end
  end

  // status pulses, one a cycle, with a small backlog for events that coincide
  reg [3:0] corrected_backlog;
  reg [3:0] fatal_backlog;
  reg [3:0] drop_backlog;

  wire [2:0] corrected_events = {2'd0, read_corrected} + {2'd0, write_corrected}
                              + {2'd0, read_answer_taken & read_answer_corrected}
                              + {2'd0, write_answer_taken & write_answer_corrected};
  wire [2:0] fatal_events = {2'd0, read_fatal} + {2'd0, write_fatal}
                          + {2'd0, read_walk_fatal} + {2'd0, write_walk_fatal};
  wire [2:0] drop_events = {2'd0, read_dropped} + {2'd0, write_dropped};

  wire [4:0] corrected_total = {1'b0, corrected_backlog} + {2'd0, corrected_events};
  wire [4:0] fatal_total = {1'b0, fatal_backlog} + {2'd0, fatal_events};
  wire [4:0] drop_total = {1'b0, drop_backlog} + {2'd0, drop_events};

  always @(posedge clk) begin
    if (!rst_n) begin
      corrected_backlog <= 4'd0;
      fatal_backlog <= 4'd0;
      drop_backlog <= 4'd0;
      cb_ecc_corrected <= 1'b0;
      cb_ecc_fatal <= 1'b0;
      cb_late_drop <= 1'b0;
    end else begin
      cb_ecc_corrected <= corrected_total != 5'd0;
      cb_ecc_fatal <= fatal_total != 5'd0;
      cb_late_drop <= drop_total != 5'd0;
      corrected_backlog <= (corrected_total > 5'd15) ? 4'd15 : corrected_total[3:0] - {3'd0, corrected_total != 5'd0};
      fatal_backlog <= (fatal_total > 5'd15) ? 4'd15 : fatal_total[3:0] - {3'd0, fatal_total != 5'd0};
      drop_backlog <= (drop_total > 5'd15) ? 4'd15 : drop_total[3:0] - {3'd0, drop_total != 5'd0};
    end
  end

endmodule
