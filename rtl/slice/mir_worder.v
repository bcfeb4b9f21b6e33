// Write order: the AW grant order that selects the source of W beats
//
// Each AW grant pushes its initiator, length and entry tag. The spine side takes the beats of the
// oldest burst from its initiator only, and forwards them once that burst's AW has entered the
// target output register. Bursts whose entries are answered by the quarantine are taken from the
// spine and discarded; for those whose AW the target has already seen, the target side completes
// the burst on its own with zero strobes, so the two sides keep separate pointers. A burst granted
// in quarantine has no table entry, and its taken report is flagged for the answer queue.
module mir_worder (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         quarantine,
  input  wire         flush,

  // AW grants
  input  wire         push,
  input  wire [1:0]   push_initiator,
  input  wire [7:0]   push_length,
  input  wire [6:0]   push_tag,
  input  wire         push_queued,
  output wire         full,
  output wire [2:0]   push_slot,

  // AW entering the target output register
  input  wire         present,
  input  wire [2:0]   present_slot,

  // spine
  input  wire [3:0]   sp_w_valid,
  input  wire [255:0] sp_w_data,
  input  wire [31:0]  sp_w_strb,
  input  wire [3:0]   sp_w_last,
  output reg  [3:0]   sp_w_ready,

  // target W register
  input  wire         w_room,
  input  wire         w_room_next,
  output wire         w_valid,
  output wire [79:0]  w_data,

  // status
  output wire         taken,
  output wire [6:0]   taken_tag,
  output wire         taken_queued,
  output wire         owed
);

  reg [7:0] valid;
  reg [7:0] drop;
  reg [7:0] presented;
  reg [7:0] spine_done;
  reg [7:0] target_done;
  reg [7:0] queued;
  reg [1:0] initiator [0:7];
  reg [7:0] length [0:7];
  reg [6:0] tag [0:7];
  reg [2:0] write_pointer;
  reg [2:0] spine_pointer;
  reg [2:0] target_pointer;
  reg [7:0] target_beat;

  assign full = valid[write_pointer];
  assign push_slot = write_pointer;

  // spine side
  wire spine_fire = (sp_w_valid & sp_w_ready) != 4'd0;
  wire spine_last = (sp_w_last & sp_w_ready) != 4'd0;
  wire spine_advance = spine_fire & spine_last;
  wire forward = spine_fire & ~drop[spine_pointer];

  reg [63:0] beat_data;
  reg [7:0]  beat_strb;
  integer i;

  always @(*) begin
    beat_data = 64'd0;
    beat_strb = 8'd0;
    for (i = 0; i < 4; i = i + 1) begin
      beat_data = beat_data | (sp_w_data[i*64 +: 64] & {64{sp_w_ready[i]}});
      beat_strb = beat_strb | (sp_w_strb[i*8 +: 8] & {8{sp_w_ready[i]}});
    end
  end

  // target side of discarded bursts
  wire target_active = valid[target_pointer] & ~target_done[target_pointer] & drop[target_pointer];
  wire generate_beat = target_active & presented[target_pointer] & w_room;
  wire skip = target_active & ~presented[target_pointer];
  wire generate_last = target_active & (target_beat == length[target_pointer]);
  wire target_advance = (generate_beat & generate_last) | skip | (forward & spine_last);

  assign w_valid = forward | generate_beat;
  assign w_data = forward ? {tag[spine_pointer], beat_data, beat_strb, spine_last}
                          : {tag[target_pointer], 64'd0, 8'd0, generate_last};

  assign taken = spine_advance;
  assign taken_tag = tag[spine_pointer];
  assign taken_queued = queued[spine_pointer];
  assign owed = (valid & presented & ~target_done) != 8'd0;

  // next state
  wire [2:0] write_pointer_next = write_pointer + {2'd0, push};
  wire [2:0] spine_pointer_next = spine_pointer + {2'd0, spine_advance};
  wire [2:0] target_pointer_next = target_pointer + {2'd0, target_advance};

  reg [7:0] valid_next;
  reg [7:0] drop_next;
  reg [7:0] presented_next;
  reg [7:0] spine_done_next;
  reg [7:0] target_done_next;
  reg [1:0] initiator_next [0:7];
  integer e;
  integer slot;

  always @(*) begin
    for (e = 0; e < 8; e = e + 1) begin
      if (push && write_pointer == e[2:0]) begin
        valid_next[e] = 1'b1;
        drop_next[e] = quarantine;
        presented_next[e] = 1'b0;
        spine_done_next[e] = 1'b0;
        target_done_next[e] = 1'b0;
        initiator_next[e] = push_initiator;
      end else begin
        spine_done_next[e] = spine_done[e] | (spine_advance && spine_pointer == e[2:0]);
        target_done_next[e] = target_done[e] | (target_advance && target_pointer == e[2:0]);
        valid_next[e] = valid[e] & ~(spine_done_next[e] & target_done_next[e]);
        drop_next[e] = drop[e] | quarantine;
        presented_next[e] = ~flush & (presented[e] | (present && present_slot == e[2:0]));
        initiator_next[e] = initiator[e];
      end
    end
  end

  // The ready is registered, so it is computed from the next state: the initiator of the next
  // burst, and room in the target W register when the beats are forwarded.
  wire next_spine_active = valid_next[spine_pointer_next] & ~spine_done_next[spine_pointer_next];
  wire next_coupled = spine_pointer_next == target_pointer_next
                    & presented_next[spine_pointer_next] & w_room_next;
  wire next_open = next_spine_active & (drop_next[spine_pointer_next] | next_coupled);
  wire [1:0] next_initiator = initiator_next[spine_pointer_next];

  // state
  always @(posedge clk) begin
    if (!rst_n) begin
      valid <= 8'd0;
      drop <= 8'd0;
      presented <= 8'd0;
      spine_done <= 8'd0;
      target_done <= 8'd0;
      write_pointer <= 3'd0;
      spine_pointer <= 3'd0;
      target_pointer <= 3'd0;
      target_beat <= 8'd0;
      sp_w_ready <= 4'd0;
    end else begin
      valid <= valid_next;
      drop <= drop_next;
      presented <= presented_next;
      spine_done <= spine_done_next;
      target_done <= target_done_next;
      write_pointer <= write_pointer_next;
      spine_pointer <= spine_pointer_next;
      target_pointer <= target_pointer_next;
      if (flush || target_advance) begin
        target_beat <= 8'd0;
      end else if (forward || generate_beat) begin
        target_beat <= target_beat + 8'd1;
      end
      sp_w_ready <= {next_open && next_initiator == 2'd3, next_open && next_initiator == 2'd2,
                     next_open && next_initiator == 2'd1, next_open && next_initiator == 2'd0};
    end
  end

  always @(posedge clk) begin
    for (slot = 0; slot < 8; slot = slot + 1) begin
      initiator[slot] <= initiator_next[slot];
      if (push && write_pointer == slot[2:0]) begin
        length[slot] <= push_length;
        tag[slot] <= push_tag;
        queued[slot] <= push_queued;
      end
    end
  end

endmodule
