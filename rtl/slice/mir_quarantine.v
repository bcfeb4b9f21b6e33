// Quarantine: stuck-target state, SLVERR answers, retirement, release and the status counts
//
// When an age counter reaches the limit the slice is quarantined, and every allocated entry is
// marked for an answer. The two walks answer them oldest first, a write only once its data has been
// taken from the spine. Requests granted while quarantined get no entry and wait in a small answer
// queue per direction, which is answered after the table. An answered entry stays allocated
// (retired) while the target still owes its last beat or B, or while its request is still
// presented at the target port, unless the port is held in reset, which makes the slice forget what
// the target owes.
module mir_quarantine #(
  parameter DEPTH = 128
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             stuck,
  input  wire             cb_release,
  input  wire             port_reset,
  output reg              cb_quarantine,
  output reg              cb_releasable,
  output wire             flush,

  // entry state
  input  wire [DEPTH-1:0] read_busy,
  input  wire [DEPTH-1:0] write_busy,
  input  wire [DEPTH-1:0] read_waiting,
  input  wire [DEPTH-1:0] read_normal_release,
  input  wire [DEPTH-1:0] write_normal_release,
  output reg  [DEPTH-1:0] read_doomed,
  output reg  [DEPTH-1:0] write_doomed,
  output wire [DEPTH-1:0] read_release,
  output wire [DEPTH-1:0] write_release,

  // requests granted in quarantine
  input  wire             read_queue_push,
  input  wire [14:0]      read_queue_fields,
  output wire             read_queue_room,
  input  wire             write_queue_push,
  input  wire [6:0]       write_queue_fields,
  output wire             write_queue_room,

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
  input  wire             taken_queued,
  input  wire             target_idle,
  input  wire             answers_out,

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
  output wire             read_answer_queued,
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
  output reg  [2:0]       cb_ecc_corrected,
  output reg              cb_ecc_fatal,
  output reg  [1:0]       cb_late_drop
);

  localparam INDEX_BITS = DEPTH > 64 ? 7 : 6;

  reg [DEPTH-1:0] read_answered;
  reg [DEPTH-1:0] write_answered;
  reg [DEPTH-1:0] write_owed;
  reg [DEPTH-1:0] write_taken;

  // answer queues
  wire        read_queue_valid;
  wire [14:0] read_queue_head;
  wire        read_queue_pop;
  wire        read_queue_empty;
  wire        write_queue_valid;
  wire [6:0]  write_queue_head;
  wire        write_queue_pop;
  wire        write_queue_empty;

  mir_answer_queue #(.WIDTH(15)) u_queue_read (
    .clk      (clk),
    .rst_n    (rst_n),
    .push     (read_queue_push),
    .push_data(read_queue_fields),
    .pop      (read_queue_pop),
    .valid    (read_queue_valid),
    .data     (read_queue_head),
    .room     (read_queue_room),
    .empty    (read_queue_empty)
  );

  mir_answer_queue #(.WIDTH(7)) u_queue_write (
    .clk      (clk),
    .rst_n    (rst_n),
    .push     (write_queue_push),
    .push_data(write_queue_fields),
    .pop      (write_queue_pop),
    .valid    (write_queue_valid),
    .data     (write_queue_head),
    .room     (write_queue_room),
    .empty    (write_queue_empty)
  );

  // quarantine state
  wire release_accepted = cb_quarantine & cb_release & cb_releasable;

  // The port reset acts only in quarantine. It empties the target output stages and clears what
  // the target owes for as long as it lasts.
  assign flush = cb_quarantine & port_reset;

  always @(posedge clk) begin
    if (!rst_n) begin
      cb_quarantine <= 1'b0;
      cb_releasable <= 1'b0;
    end else begin
      if (cb_quarantine) begin
        cb_quarantine <= ~release_accepted;
      end else begin
        cb_quarantine <= stuck;
      end
      // Every answered or retired entry is still allocated, and entries are marked one cycle after
      // the quarantine starts, so the check is on allocation. An answer taken from its entry or
      // queue may still have beats to send, so the response path must be empty too.
      cb_releasable <= (read_busy == {DEPTH{1'b0}}) & (write_busy == {DEPTH{1'b0}}) & target_idle
                     & read_queue_empty & write_queue_empty & answers_out;
    end
  end

  // walks
  wire [DEPTH-1:0] read_unanswered = read_doomed & ~read_answered;
  wire [DEPTH-1:0] write_unanswered = write_doomed & ~write_answered;
  wire        read_walk_offer;
  wire [6:0]  read_walk_answer;
  wire [14:0] read_walk_fields;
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
    .pending         (read_unanswered),
    .sequence_now    (read_sequence),
    .read_valid      (read_walk_valid),
    .read_index      (read_walk_index),
    .read_grant      (read_walk_grant),
    .data            (read_table_data),
    .corrected       (read_table_corrected),
    .fatal           (read_table_fatal),
    .answer_valid    (read_walk_offer),
    .answer_index    (read_walk_answer),
    .answer_fields   (read_walk_fields),
    .answer_corrected(read_answer_corrected),
    .answer_ready    (read_answer_ready),
    .fatal_found     (read_walk_fatal),
    .fatal_index     (read_walk_fatal_index)
  );

  mir_walk #(.DEPTH(DEPTH)) u_walk_write (
    .clk             (clk),
    .rst_n           (rst_n),
    .pending         (write_unanswered),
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

  // The queues hold requests granted after every table entry, so each is answered only once no
  // entry of its table waits for an answer. A write is answered only after its data has left the
  // spine, and the write order reports that for queued bursts in queue order.
  wire read_pending = read_unanswered != {DEPTH{1'b0}};
  wire write_pending = write_unanswered != {DEPTH{1'b0}};

  reg [1:0] write_queue_taken;

  wire read_queue_offer = read_queue_valid & ~read_pending;
  wire write_walk_answer = write_walk_offer & write_taken[write_answer_index[INDEX_BITS-1:0]];
  wire write_queue_offer = write_queue_valid & (write_queue_taken != 2'd0) & ~write_pending;

  assign read_answer_valid = read_walk_offer | read_queue_offer;
  assign read_answer_index = read_walk_answer;
  assign read_answer_fields = read_walk_offer ? read_walk_fields : read_queue_head;
  assign read_answer_queued = ~read_walk_offer;
  assign write_answer_valid = write_walk_answer | write_queue_offer;
  assign write_answer_fields = write_walk_offer ? {write_walk_fields[14], write_walk_fields[5:0]}
                                                : write_queue_head;

  wire read_walk_taken = read_walk_offer & read_answer_ready;
  wire write_walk_taken = write_walk_offer & write_answer_ready;

  assign read_queue_pop = read_queue_offer & read_answer_ready;
  assign write_queue_pop = write_queue_offer & write_answer_ready;

  wire taken_entry = taken & ~taken_queued;
  wire taken_in_queue = taken & taken_queued;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_queue_taken <= 2'd0;
    end else begin
      write_queue_taken <= write_queue_taken + {1'b0, taken_in_queue} - {1'b0, write_queue_pop};
    end
  end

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
        read_doomed[e] <= ~read_release[e] & (read_doomed[e] | (cb_quarantine & read_busy[e]));
        write_doomed[e] <= ~write_release[e] & (write_doomed[e] | (cb_quarantine & write_busy[e]));
        read_answered[e] <= ~read_release[e] & (read_answered[e]
                          | (read_walk_taken && read_answer_index == e[6:0])
                          | (read_walk_fatal && read_walk_fatal_index == e[6:0]));
        write_answered[e] <= ~write_release[e] & (write_answered[e]
                           | (write_walk_taken && write_answer_index == e[6:0])
                           | (write_walk_fatal && write_walk_fatal_index == e[6:0]));
        write_owed[e] <= ~write_release[e] & ~flush & ~(write_done && write_done_tag == e[6:0])
                       & (write_owed[e] | (aw_accept && aw_accept_tag == e[6:0]));
        write_taken[e] <= ~write_release[e]
                        & (write_taken[e] | (taken_entry && taken_tag == e[6:0]));
      end
    end
  end

  // Status events, registered and passed on as counts, so that the CHSTAT counters add every one
  // whatever the rate: up to four corrected errors a cycle (two response reads and two walk
  // answers) and up to two dropped response beats (an R beat and a B). An uncorrectable error only
  // sets a fault flag, so one pulse serves any number in a cycle.
  wire [2:0] corrected_events = {2'd0, read_corrected} + {2'd0, write_corrected}
                              + {2'd0, read_walk_taken & read_answer_corrected}
                              + {2'd0, write_walk_taken & write_answer_corrected};
  wire       fatal_event = read_fatal | write_fatal | read_walk_fatal | write_walk_fatal;
  wire [1:0] drop_events = {1'b0, read_dropped} + {1'b0, write_dropped};

  always @(posedge clk) begin
    if (!rst_n) begin
      cb_ecc_corrected <= 3'd0;
      cb_ecc_fatal <= 1'b0;
      cb_late_drop <= 2'd0;
    end else begin
      cb_ecc_corrected <= corrected_events;
      cb_ecc_fatal <= fatal_event;
      cb_late_drop <= drop_events;
    end
  end

endmodule
