// Channel slice: request grant and tagging, transaction tables, response build and quarantine
//
// Four initiators' AR and AW requests are granted round-robin when an entry and the output stage
// are free, and the entry index becomes the target ID. W beats follow the AW grant order.
// Responses are looked up by tag, corrected and returned to the crossbar. A target that stops
// answering quarantines the slice, which then grants into a small answer queue without an entry and
// answers everything itself with SLVERR.
module mir_slice #(
  parameter TABLE_DEPTH = 64
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [1:0]   scan_in,
  output wire [1:0]   scan_out,

  // AR requests from the spine
  input  wire [3:0]   sp_ar_valid,
  input  wire [15:0]  sp_ar_id,
  input  wire [159:0] sp_ar_addr,
  input  wire [31:0]  sp_ar_len,
  input  wire [11:0]  sp_ar_size,
  input  wire [7:0]   sp_ar_burst,
  input  wire [15:0]  sp_ar_cache,
  input  wire [11:0]  sp_ar_prot,
  input  wire [23:0]  sp_ar_region,
  input  wire [3:0]   sp_ar_final,
  output wire [3:0]   sp_ar_grant,

  // AW requests from the spine
  input  wire [3:0]   sp_aw_valid,
  input  wire [15:0]  sp_aw_id,
  input  wire [159:0] sp_aw_addr,
  input  wire [31:0]  sp_aw_len,
  input  wire [11:0]  sp_aw_size,
  input  wire [7:0]   sp_aw_burst,
  input  wire [15:0]  sp_aw_cache,
  input  wire [11:0]  sp_aw_prot,
  input  wire [23:0]  sp_aw_region,
  input  wire [3:0]   sp_aw_final,
  output wire [3:0]   sp_aw_grant,

  // write data from the spine
  input  wire [3:0]   sp_w_valid,
  input  wire [255:0] sp_w_data,
  input  wire [31:0]  sp_w_strb,
  input  wire [3:0]   sp_w_last,
  output wire [3:0]   sp_w_ready,

  // responses to the crossbar
  output wire         sp_r_valid,
  output wire [1:0]   sp_r_ini,
  output wire [3:0]   sp_r_id,
  output wire [63:0]  sp_r_data,
  output wire [1:0]   sp_r_resp,
  output wire         sp_r_last,
  output wire         sp_r_final,
  input  wire         sp_r_grant,
  output wire         sp_b_valid,
  output wire [1:0]   sp_b_ini,
  output wire [3:0]   sp_b_id,
  output wire [1:0]   sp_b_resp,
  output wire         sp_b_final,
  input  wire         sp_b_grant,

  // configuration and status
  input  wire         cb_age_tick,
  input  wire [7:0]   cb_age_limit,
  input  wire         cb_release,
  input  wire         cb_port_reset,
  input  wire         cb_inject_valid,
  input  wire         cb_inject_table,
  input  wire         cb_inject_double,
  output wire         cb_quarantine,
  output wire         cb_releasable,
  output wire [2:0]   cb_ecc_corrected,
  output wire         cb_ecc_fatal,
  output wire [1:0]   cb_late_drop,

  // target port
  output wire [6:0]   tgt_awid,
  output wire [39:0]  tgt_awaddr,
  output wire [7:0]   tgt_awlen,
  output wire [2:0]   tgt_awsize,
  output wire [1:0]   tgt_awburst,
  output wire         tgt_awlock,
  output wire [3:0]   tgt_awcache,
  output wire [2:0]   tgt_awprot,
  output wire         tgt_awvalid,
  input  wire         tgt_awready,
  output wire [63:0]  tgt_wdata,
  output wire [7:0]   tgt_wstrb,
  output wire         tgt_wlast,
  output wire         tgt_wvalid,
  input  wire         tgt_wready,
  input  wire [6:0]   tgt_bid,
  input  wire [1:0]   tgt_bresp,
  input  wire         tgt_bvalid,
  output wire         tgt_bready,
  output wire [6:0]   tgt_arid,
  output wire [39:0]  tgt_araddr,
  output wire [7:0]   tgt_arlen,
  output wire [2:0]   tgt_arsize,
  output wire [1:0]   tgt_arburst,
  output wire         tgt_arlock,
  output wire [3:0]   tgt_arcache,
  output wire [2:0]   tgt_arprot,
  output wire         tgt_arvalid,
  input  wire         tgt_arready,
  input  wire [6:0]   tgt_rid,
  input  wire [63:0]  tgt_rdata,
  input  wire [1:0]   tgt_rresp,
  input  wire         tgt_rlast,
  input  wire         tgt_rvalid,
  output wire         tgt_rready
);

  localparam DEPTH = TABLE_DEPTH;

  // Chains are stitched in the flow, so the scan ports are placeholders here.
  assign scan_out = 2'b00;

  /* verilator lint_off UNUSEDSIGNAL */
  wire scan_in_open = |scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // Exclusive access is not supported, so the lock is never forwarded.
  assign tgt_arlock = 1'b0;
  assign tgt_awlock = 1'b0;

  wire             quarantine;
  wire             flush;
  wire             read_queue_room;
  wire             write_queue_room;
  wire [DEPTH-1:0] read_busy;
  wire [DEPTH-1:0] write_busy;
  wire [DEPTH-1:0] read_doomed;
  wire [DEPTH-1:0] write_doomed;
  wire [DEPTH-1:0] read_release;
  wire [DEPTH-1:0] write_release;
  wire             read_available;
  wire             write_available;
  wire [6:0]       read_next_index;
  wire [6:0]       write_next_index;
  wire [15:0]      read_sequence;
  wire [15:0]      write_sequence;

  // AR request fields by initiator
  reg [4*71-1:0] ar_requests;
  integer ar_i;

  always @(*) begin
    for (ar_i = 0; ar_i < 4; ar_i = ar_i + 1) begin
      ar_requests[ar_i*71 +: 71] = {sp_ar_id[ar_i*4 +: 4], sp_ar_addr[ar_i*40 +: 40],
        sp_ar_len[ar_i*8 +: 8], sp_ar_size[ar_i*3 +: 3], sp_ar_burst[ar_i*2 +: 2],
        sp_ar_cache[ar_i*4 +: 4], sp_ar_prot[ar_i*3 +: 3], sp_ar_region[ar_i*6 +: 6],
        sp_ar_final[ar_i]};
    end
  end

  // AW request fields by initiator
  reg [4*71-1:0] aw_requests;
  integer aw_i;

  always @(*) begin
    for (aw_i = 0; aw_i < 4; aw_i = aw_i + 1) begin
      aw_requests[aw_i*71 +: 71] = {sp_aw_id[aw_i*4 +: 4], sp_aw_addr[aw_i*40 +: 40],
        sp_aw_len[aw_i*8 +: 8], sp_aw_size[aw_i*3 +: 3], sp_aw_burst[aw_i*2 +: 2],
        sp_aw_cache[aw_i*4 +: 4], sp_aw_prot[aw_i*3 +: 3], sp_aw_region[aw_i*6 +: 6],
        sp_aw_final[aw_i]};
    end
  end

  // read request grant and capture
  wire        ar_capture_valid;
  wire        ar_capture_first;
  wire [1:0]  ar_capture_initiator;
  wire [70:0] ar_capture;
  wire [23:0] ar_capture_side;
  wire        ar_fwd_ready;
  wire        ar_capture_queued = ar_capture_side[23];
  wire        ar_capture_ready = quarantine | ar_capture_queued | ar_fwd_ready;

  // In quarantine a grant needs room in the answer queue instead of a table entry.
  wire        ar_enable = quarantine ? read_queue_room : read_available;

  mir_arb #(.WIDTH(71), .SIDE_WIDTH(24)) u_arb_ar (
    .clk              (clk),
    .rst_n            (rst_n),
    .request_valid    (sp_ar_valid),
    .request_data     (ar_requests),
    .side_data        ({quarantine, read_sequence, read_next_index}),
    .enable           (ar_enable),
    .grant            (sp_ar_grant),
    .capture_valid    (ar_capture_valid),
    .capture_first    (ar_capture_first),
    .capture_initiator(ar_capture_initiator),
    .capture_data     (ar_capture),
    .capture_side     (ar_capture_side),
    .capture_ready    (ar_capture_ready)
  );

  mir_alloc #(.DEPTH(DEPTH)) u_alloc_ar (
    .clk            (clk),
    .rst_n          (rst_n),
    .take           (sp_ar_grant != 4'd0),
    .frozen         (quarantine),
    .release_entries(read_release),
    .available      (read_available),
    .next_index     (read_next_index),
    .next_sequence  (read_sequence),
    .busy           (read_busy)
  );

  // write request grant and capture
  wire        aw_capture_valid;
  wire        aw_capture_first;
  wire [1:0]  aw_capture_initiator;
  wire [70:0] aw_capture;
  wire [26:0] aw_capture_side;
  wire        aw_fwd_ready;
  wire        worder_full;
  wire [2:0]  worder_slot;
  wire        aw_capture_queued = aw_capture_side[26];
  wire        aw_capture_ready = quarantine | aw_capture_queued | aw_fwd_ready;
  wire        aw_enable = (quarantine ? write_queue_room : write_available) & ~worder_full;

  mir_arb #(.WIDTH(71), .SIDE_WIDTH(27)) u_arb_aw (
    .clk              (clk),
    .rst_n            (rst_n),
    .request_valid    (sp_aw_valid),
    .request_data     (aw_requests),
    .side_data        ({quarantine, write_sequence, write_next_index, worder_slot}),
    .enable           (aw_enable),
    .grant            (sp_aw_grant),
    .capture_valid    (aw_capture_valid),
    .capture_first    (aw_capture_first),
    .capture_initiator(aw_capture_initiator),
    .capture_data     (aw_capture),
    .capture_side     (aw_capture_side),
    .capture_ready    (aw_capture_ready)
  );

  wire aw_take = sp_aw_grant != 4'd0;

  mir_alloc #(.DEPTH(DEPTH)) u_alloc_aw (
    .clk            (clk),
    .rst_n          (rst_n),
    .take           (aw_take),
    .frozen         (quarantine),
    .release_entries(write_release),
    .available      (write_available),
    .next_index     (write_next_index),
    .next_sequence  (write_sequence),
    .busy           (write_busy)
  );

  // write order
  wire [1:0] aw_grant_index = {sp_aw_grant[3] | sp_aw_grant[2], sp_aw_grant[3] | sp_aw_grant[1]};
  wire [7:0] aw_grant_length = (sp_aw_len[7:0] & {8{sp_aw_grant[0]}}) | (sp_aw_len[15:8] & {8{sp_aw_grant[1]}})
                             | (sp_aw_len[23:16] & {8{sp_aw_grant[2]}}) | (sp_aw_len[31:24] & {8{sp_aw_grant[3]}});
  wire        aw_enter;
  wire [2:0]  aw_enter_slot;
  wire        w_room;
  wire        w_room_next;
  wire        w_valid;
  wire [79:0] w_data;
  wire        taken;
  wire [6:0]  taken_tag;
  wire        taken_queued;
  wire        owed;

  mir_worder u_worder (
    .clk           (clk),
    .rst_n         (rst_n),
    .quarantine    (quarantine),
    .flush         (flush),
    .push          (aw_take),
    .push_initiator(aw_grant_index),
    .push_length   (aw_grant_length),
    .push_tag      (write_next_index),
    .push_queued   (quarantine),
    .full          (worder_full),
    .push_slot     (worder_slot),
    .present       (aw_enter),
    .present_slot  (aw_enter_slot),
    .sp_w_valid    (sp_w_valid),
    .sp_w_data     (sp_w_data),
    .sp_w_strb     (sp_w_strb),
    .sp_w_last     (sp_w_last),
    .sp_w_ready    (sp_w_ready),
    .w_room        (w_room),
    .w_room_next   (w_room_next),
    .w_valid       (w_valid),
    .w_data        (w_data),
    .taken         (taken),
    .taken_tag     (taken_tag),
    .taken_queued  (taken_queued),
    .owed          (owed)
  );

  // tables
  wire        read_table_valid;
  wire [6:0]  read_table_index;
  // The entry also holds region, size and burst type, which no response reads back.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [56:0] read_table_data;
  wire [56:0] write_table_data;
  /* verilator lint_on UNUSEDSIGNAL */
  wire        read_table_corrected;
  wire        read_table_fatal;
  wire        write_table_valid;
  wire [6:0]  write_table_index;
  wire        write_table_corrected;
  wire        write_table_fatal;

  wire [15:0] ar_sequence = ar_capture_side[22:7];
  wire [15:0] aw_sequence = aw_capture_side[25:10];
  wire [6:0]  ar_index = ar_capture_side[6:0];
  wire [6:0]  aw_index = aw_capture_side[9:3];

  // entry: allocation number, final piece, burst, size, region, length, initiator, ID
  wire [56:0] read_entry = {15'd0, ar_sequence, ar_capture[0], ar_capture[15:14], ar_capture[18:16],
                            ar_capture[6:1], ar_capture[26:19], ar_capture_initiator, ar_capture[70:67]};
  wire [56:0] write_entry = {15'd0, aw_sequence, aw_capture[0], aw_capture[15:14], aw_capture[18:16],
                             aw_capture[6:1], aw_capture[26:19], aw_capture_initiator, aw_capture[70:67]};

  mir_table u_table_rd (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_valid   (ar_capture_valid & ar_capture_first & ~ar_capture_queued),
    .write_index   (ar_index),
    .write_data    (read_entry),
    .inject_valid  (cb_inject_valid & ~cb_inject_table),
    .inject_double (cb_inject_double),
    .read_valid    (read_table_valid),
    .read_index    (read_table_index),
    .read_data     (read_table_data),
    .read_corrected(read_table_corrected),
    .read_fatal    (read_table_fatal)
  );

  mir_table u_table_wr (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_valid   (aw_capture_valid & aw_capture_first & ~aw_capture_queued),
    .write_index   (aw_index),
    .write_data    (write_entry),
    .inject_valid  (cb_inject_valid & cb_inject_table),
    .inject_double (cb_inject_double),
    .read_valid    (write_table_valid),
    .read_index    (write_table_index),
    .read_data     (write_table_data),
    .read_corrected(write_table_corrected),
    .read_fatal    (write_table_fatal)
  );

  // target output registers
  wire       ar_accept;
  wire [6:0] ar_accept_tag;
  wire       ar_presented;
  wire       aw_accept;
  wire [6:0] aw_accept_tag;
  wire       aw_presented;
  wire [6:0] aw_presented_tag;
  wire       w_accept;
  wire       w_last_accept;
  wire [6:0] w_last_tag;
  wire       ar_blocked;
  wire       aw_blocked;
  wire       w_blocked;
  wire       fwd_idle;

  mir_fwd u_fwd (
    .clk             (clk),
    .rst_n           (rst_n),
    .quarantine      (quarantine),
    .flush           (flush),
    .ar_valid        (ar_capture_valid & ~quarantine & ~ar_capture_queued),
    .ar_ready        (ar_fwd_ready),
    .ar_data         ({ar_index, ar_capture[66:27], ar_capture[26:19], ar_capture[18:16],
                       ar_capture[15:14], ar_capture[13:10], ar_capture[9:7]}),
    .aw_valid        (aw_capture_valid & ~quarantine & ~aw_capture_queued),
    .aw_ready        (aw_fwd_ready),
    .aw_data         ({aw_index, aw_capture[66:27], aw_capture[26:19], aw_capture[18:16],
                       aw_capture[15:14], aw_capture[13:10], aw_capture[9:7], aw_capture_side[2:0]}),
    .w_valid         (w_valid),
    .w_data          (w_data),
    .w_room          (w_room),
    .w_room_next     (w_room_next),
    .ar_accept       (ar_accept),
    .ar_accept_tag   (ar_accept_tag),
    .ar_presented    (ar_presented),
    .aw_accept       (aw_accept),
    .aw_accept_tag   (aw_accept_tag),
    .aw_presented    (aw_presented),
    .aw_presented_tag(aw_presented_tag),
    .aw_enter        (aw_enter),
    .aw_enter_slot   (aw_enter_slot),
    .w_accept        (w_accept),
    .w_last_accept   (w_last_accept),
    .w_last_tag      (w_last_tag),
    .ar_blocked      (ar_blocked),
    .aw_blocked      (aw_blocked),
    .w_blocked       (w_blocked),
    .idle            (fwd_idle),
    .tgt_arid        (tgt_arid),
    .tgt_araddr      (tgt_araddr),
    .tgt_arlen       (tgt_arlen),
    .tgt_arsize      (tgt_arsize),
    .tgt_arburst     (tgt_arburst),
    .tgt_arcache     (tgt_arcache),
    .tgt_arprot      (tgt_arprot),
    .tgt_arvalid     (tgt_arvalid),
    .tgt_arready     (tgt_arready),
    .tgt_awid        (tgt_awid),
    .tgt_awaddr      (tgt_awaddr),
    .tgt_awlen       (tgt_awlen),
    .tgt_awsize      (tgt_awsize),
    .tgt_awburst     (tgt_awburst),
    .tgt_awcache     (tgt_awcache),
    .tgt_awprot      (tgt_awprot),
    .tgt_awvalid     (tgt_awvalid),
    .tgt_awready     (tgt_awready),
    .tgt_wdata       (tgt_wdata),
    .tgt_wstrb       (tgt_wstrb),
    .tgt_wlast       (tgt_wlast),
    .tgt_wvalid      (tgt_wvalid),
    .tgt_wready      (tgt_wready)
  );

  // response path
  wire        read_walk_valid;
  wire [6:0]  read_walk_index;
  wire        read_walk_grant;
  wire        write_walk_valid;
  wire [6:0]  write_walk_index;
  wire        write_walk_grant;
  wire        read_answer_valid;
  wire [6:0]  read_answer_index;
  wire [14:0] read_answer_fields;
  wire        read_answer_queued;
  wire        read_answer_ready;
  wire        read_answering;
  wire        write_answer_valid;
  wire [6:0]  write_answer_fields;
  wire        write_answer_ready;
  wire        read_beat;
  wire [6:0]  read_beat_tag;
  wire        read_beat_last;
  wire        read_beat_normal;
  wire        write_done;
  wire [6:0]  write_done_tag;
  wire        write_done_normal;
  wire        read_dropped;
  wire        write_dropped;
  wire        read_corrected;
  wire        read_fatal;
  wire        write_corrected;
  wire        write_fatal;

  mir_resp #(.DEPTH(DEPTH)) u_resp (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .tgt_rid              (tgt_rid),
    .tgt_rdata            (tgt_rdata),
    .tgt_rresp            (tgt_rresp),
    .tgt_rlast            (tgt_rlast),
    .tgt_rvalid           (tgt_rvalid),
    .tgt_rready           (tgt_rready),
    .tgt_bid              (tgt_bid),
    .tgt_bresp            (tgt_bresp),
    .tgt_bvalid           (tgt_bvalid),
    .tgt_bready           (tgt_bready),
    .read_busy            (read_busy),
    .read_doomed          (read_doomed),
    .read_release         (read_release),
    .write_busy           (write_busy),
    .write_doomed         (write_doomed),
    .read_table_valid     (read_table_valid),
    .read_table_index     (read_table_index),
    .read_table_fields    ({read_table_data[25], read_table_data[5:0]}),
    .read_table_corrected (read_table_corrected),
    .read_table_fatal     (read_table_fatal),
    .write_table_valid    (write_table_valid),
    .write_table_index    (write_table_index),
    .write_table_fields   ({write_table_data[25], write_table_data[5:0]}),
    .write_table_corrected(write_table_corrected),
    .write_table_fatal    (write_table_fatal),
    .read_walk_valid      (read_walk_valid),
    .read_walk_index      (read_walk_index),
    .read_walk_grant      (read_walk_grant),
    .write_walk_valid     (write_walk_valid),
    .write_walk_index     (write_walk_index),
    .write_walk_grant     (write_walk_grant),
    .read_answer_valid    (read_answer_valid),
    .read_answer_index    (read_answer_index),
    .read_answer_fields   (read_answer_fields),
    .read_answer_queued   (read_answer_queued),
    .read_answer_ready    (read_answer_ready),
    .read_answering       (read_answering),
    .write_answer_valid   (write_answer_valid),
    .write_answer_fields  (write_answer_fields),
    .write_answer_ready   (write_answer_ready),
    .read_beat            (read_beat),
    .read_beat_tag        (read_beat_tag),
    .read_beat_last       (read_beat_last),
    .read_beat_normal     (read_beat_normal),
    .write_done           (write_done),
    .write_done_tag       (write_done_tag),
    .write_done_normal    (write_done_normal),
    .read_dropped         (read_dropped),
    .write_dropped        (write_dropped),
    .read_corrected       (read_corrected),
    .read_fatal           (read_fatal),
    .write_corrected      (write_corrected),
    .write_fatal          (write_fatal),
    .sp_r_valid           (sp_r_valid),
    .sp_r_ini             (sp_r_ini),
    .sp_r_id              (sp_r_id),
    .sp_r_data            (sp_r_data),
    .sp_r_resp            (sp_r_resp),
    .sp_r_last            (sp_r_last),
    .sp_r_final           (sp_r_final),
    .sp_r_grant           (sp_r_grant),
    .sp_b_valid           (sp_b_valid),
    .sp_b_ini             (sp_b_ini),
    .sp_b_id              (sp_b_id),
    .sp_b_resp            (sp_b_resp),
    .sp_b_final           (sp_b_final),
    .sp_b_grant           (sp_b_grant)
  );

  // entry events
  reg [DEPTH-1:0] read_start;
  reg [DEPTH-1:0] read_restart;
  reg [DEPTH-1:0] read_stop;
  reg [DEPTH-1:0] read_blocked;
  reg [DEPTH-1:0] read_normal_release;
  reg [DEPTH-1:0] write_start;
  reg [DEPTH-1:0] write_restart;
  reg [DEPTH-1:0] write_stop;
  reg [DEPTH-1:0] write_blocked;
  reg [DEPTH-1:0] write_normal_release;
  integer e;

  always @(*) begin
    for (e = 0; e < DEPTH; e = e + 1) begin
      read_start[e] = ar_accept && ar_accept_tag == e[6:0];
      read_restart[e] = read_beat && read_beat_tag == e[6:0];
      read_stop[e] = flush | (read_restart[e] & read_beat_last);
      read_blocked[e] = ar_blocked && tgt_arid == e[6:0];
      read_normal_release[e] = read_restart[e] & read_beat_last & read_beat_normal;
      write_start[e] = w_last_accept && w_last_tag == e[6:0];
      write_restart[e] = w_accept && w_last_tag == e[6:0];
      write_stop[e] = flush | (write_done && write_done_tag == e[6:0]);
      write_blocked[e] = (aw_blocked && tgt_awid == e[6:0]) || (w_blocked && w_last_tag == e[6:0]);
      write_normal_release[e] = write_done && write_done_tag == e[6:0] && write_done_normal;
    end
  end

  // ages
  wire stuck;
  wire [DEPTH-1:0] read_waiting;

  // The limit fans out to every entry's comparator, so it is registered at the pin.
  reg [7:0] age_limit;

  always @(posedge clk) begin
    age_limit <= cb_age_limit;
  end

  // port reset, registered at the pin
  reg port_reset;

  always @(posedge clk) begin
    if (!rst_n) begin
      port_reset <= 1'b0;
    end else begin
      port_reset <= cb_port_reset;
    end
  end

  mir_age #(.DEPTH(DEPTH)) u_age (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .quarantine   (quarantine),
    .tick         (cb_age_tick),
    .limit        (age_limit),
    .read_held    (sp_r_valid & ~sp_r_grant),
    .write_held   (sp_b_valid & ~sp_b_grant),
    .read_busy    (read_busy),
    .write_busy   (write_busy),
    .read_start   (read_start),
    .read_restart (read_restart),
    .read_stop    (read_stop),
    .read_blocked (read_blocked),
    .write_start  (write_start),
    .write_restart(write_restart),
    .write_stop   (write_stop),
    .write_blocked(write_blocked),
    .read_waiting (read_waiting),
    .stuck        (stuck)
  );

  // quarantine
  mir_quarantine #(.DEPTH(DEPTH)) u_quarantine (
    .clk                  (clk),
    .rst_n                (rst_n),
    .stuck                (stuck),
    .cb_release           (cb_release),
    .port_reset           (port_reset),
    .cb_quarantine        (quarantine),
    .cb_releasable        (cb_releasable),
    .flush                (flush),
    .read_busy            (read_busy),
    .write_busy           (write_busy),
    .read_waiting         (read_waiting),
    .read_normal_release  (read_normal_release),
    .write_normal_release (write_normal_release),
    .read_doomed          (read_doomed),
    .write_doomed         (write_doomed),
    .read_release         (read_release),
    .write_release        (write_release),
    .read_queue_push      (ar_capture_valid & ar_capture_first & ar_capture_queued),
    .read_queue_fields    ({ar_capture[0], ar_capture[26:19], ar_capture_initiator,
                            ar_capture[70:67]}),
    .read_queue_room      (read_queue_room),
    .write_queue_push     (aw_capture_valid & aw_capture_first & aw_capture_queued),
    .write_queue_fields   ({aw_capture[0], aw_capture_initiator, aw_capture[70:67]}),
    .write_queue_room     (write_queue_room),
    .ar_presented         (ar_presented),
    .ar_presented_tag     (tgt_arid),
    .aw_presented         (aw_presented),
    .aw_presented_tag     (aw_presented_tag),
    .aw_accept            (aw_accept),
    .aw_accept_tag        (aw_accept_tag),
    .write_done           (write_done),
    .write_done_tag       (write_done_tag),
    .taken                (taken),
    .taken_tag            (taken_tag),
    .taken_queued         (taken_queued),
    .target_idle          (fwd_idle & ~owed),
    .answers_out          (~read_answering & ~sp_r_valid & ~sp_b_valid),
    .read_sequence        (read_sequence),
    .write_sequence       (write_sequence),
    .read_walk_valid      (read_walk_valid),
    .read_walk_index      (read_walk_index),
    .read_walk_grant      (read_walk_grant),
    .read_table_data      ({read_table_data[41:25], read_table_data[13:0]}),
    .read_table_corrected (read_table_corrected),
    .read_table_fatal     (read_table_fatal),
    .write_walk_valid     (write_walk_valid),
    .write_walk_index     (write_walk_index),
    .write_walk_grant     (write_walk_grant),
    .write_table_data     ({write_table_data[41:25], write_table_data[13:0]}),
    .write_table_corrected(write_table_corrected),
    .write_table_fatal    (write_table_fatal),
    .read_answer_valid    (read_answer_valid),
    .read_answer_index    (read_answer_index),
    .read_answer_fields   (read_answer_fields),
    .read_answer_queued   (read_answer_queued),
    .read_answer_ready    (read_answer_ready),
    .write_answer_valid   (write_answer_valid),
    .write_answer_fields  (write_answer_fields),
    .write_answer_ready   (write_answer_ready),
    .read_dropped         (read_dropped),
    .write_dropped        (write_dropped),
    .read_corrected       (read_corrected),
    .write_corrected      (write_corrected),
    .read_fatal           (read_fatal),
    .write_fatal          (write_fatal),
    .cb_ecc_corrected     (cb_ecc_corrected),
    .cb_ecc_fatal         (cb_ecc_fatal),
    .cb_late_drop         (cb_late_drop)
  );

  assign cb_quarantine = quarantine;

endmodule
