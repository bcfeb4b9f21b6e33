// AXI4 target model: memory-like data, reordering, interleaving, stalls and stops on command
module mir_tb_target #(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [6:0]  awid,
  input  logic [39:0] awaddr,
  input  logic [7:0]  awlen,
  input  logic [2:0]  awsize,
  input  logic [1:0]  awburst,
  input  logic        awlock,
  input  logic [3:0]  awcache,
  input  logic [2:0]  awprot,
  input  logic        awvalid,
  output logic        awready,
  input  logic [63:0] wdata,
  input  logic [7:0]  wstrb,
  input  logic        wlast,
  input  logic        wvalid,
  output logic        wready,
  output logic [6:0]  bid,
  output logic [1:0]  bresp,
  output logic        bvalid,
  input  logic        bready,
  input  logic [6:0]  arid,
  input  logic [39:0] araddr,
  input  logic [7:0]  arlen,
  input  logic [2:0]  arsize,
  input  logic [1:0]  arburst,
  input  logic        arlock,
  input  logic [3:0]  arcache,
  input  logic [2:0]  arprot,
  input  logic        arvalid,
  output logic        arready,
  output logic [6:0]  rid,
  output logic [63:0] rdata,
  output logic [1:0]  rresp,
  output logic        rlast,
  output logic        rvalid,
  input  logic        rready
);

  import mir_tb_pkg::*;
  import mir_ref_model_pkg::*;

  typedef struct {
    logic [6:0]  tag;
    logic [39:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
    int          beat;
    longint      due;
  } read_entry_t;

  typedef struct {
    logic [6:0]  tag;
    logic [39:0] addr;
    logic [7:0]  len;
    int          beats;
  } write_entry_t;

  typedef struct {
    logic [63:0] data;
    logic [7:0]  strobe;
    logic        last;
  } w_beat_t;

  typedef struct {
    logic [6:0]  tag;
    logic [39:0] addr;
    logic [1:0]  resp;
    longint      due;
  } b_entry_t;

  read_entry_t reads[$];
  write_entry_t writes[$];
  w_beat_t early_w[$];
  b_entry_t responses[$];
  int eligible[$];
  int r_tag;
  int r_last_tag;
  bit r_burst_open;
  longint ar_first;
  bit ar_waiting;
  longint aw_first;
  bit aw_waiting;

  initial begin
    r_tag = -1;
    r_last_tag = -1;
    r_burst_open = 1'b0;
    ar_first = 0;
    ar_waiting = 1'b0;
    aw_first = 0;
    aw_waiting = 1'b0;
    awready = 1'b0;
    wready = 1'b0;
    arready = 1'b0;
    bvalid = 1'b0;
    rvalid = 1'b0;
    {bid, bresp} = '0;
    {rid, rdata, rresp, rlast} = '0;
  end

  function automatic int find_read(int tag);
    foreach (reads[n]) if (int'(reads[n].tag) == tag) return n;
    return -1;
  endfunction

  // A read may send its next beat once it is due, below the per-burst cap and not held stuck.
  function automatic bit read_ready(int n);
    return reads[n].due <= cycle_count &&
           (target_r_beat_cap[CHANNEL] < 0 || reads[n].beat < target_r_beat_cap[CHANNEL]) &&
           int'(reads[n].tag) != target_stuck_read_tag[CHANNEL] && !stuck_read_address.exists(reads[n].addr);
  endfunction

  function automatic bit b_ready(int n);
    return responses[n].due <= cycle_count && int'(responses[n].tag) != target_stuck_b_tag[CHANNEL] &&
           !stuck_b_address.exists(responses[n].addr);
  endfunction

  function automatic bit data_owed();
    foreach (writes[k]) if (writes[k].beats <= int'(writes[k].len)) return 1'b1;
    return 1'b0;
  endfunction

  // One W beat against the oldest AW still short of data
  function automatic void take_w(w_beat_t beat);
    int n;
    n = -1;
    foreach (writes[k]) begin
      if (writes[k].beats <= int'(writes[k].len)) begin
        n = k;
        break;
      end
    end
    if (n < 0) begin
      early_w.push_back(beat);
      return;
    end
    if (beat.last != (writes[n].beats == int'(writes[n].len))) begin
      fail($sformatf("tgt%0d WLAST %0d on beat %0d of tag %0d with AWLEN %0d", CHANNEL, beat.last,
                     writes[n].beats, writes[n].tag, writes[n].len));
    end
    model.target_w(CHANNEL, int'(writes[n].tag), writes[n].beats, beat.data, beat.strobe);
    writes[n].beats++;
    if (writes[n].beats > int'(writes[n].len)) begin
      b_entry_t b;
      b.tag = writes[n].tag;
      b.addr = writes[n].addr;
      b.resp = target_response(writes[n].addr);
      b.due = cycle_count + target_latency[CHANNEL];
      responses.push_back(b);
      writes.delete(n);
    end
  endfunction

  always @(posedge clk) begin
    if (reset) begin
      model.target_reset(CHANNEL);
      reads.delete();
      writes.delete();
      early_w.delete();
      responses.delete();
      r_tag = -1;
      r_burst_open = 1'b0;
      ar_waiting = 1'b0;
      aw_waiting = 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
    end else begin

      // Requests
      if (arvalid && !ar_waiting) ar_first = cycle_count;
      ar_waiting = arvalid && !arready;
      if (arvalid && arready) begin
        read_entry_t e;
        if (find_read(int'(arid)) >= 0) begin
          fail($sformatf("tgt%0d AR tag %0d while a read with that tag is outstanding", CHANNEL, arid));
        end
        model.target_request(1'b0, CHANNEL, int'(arid), araddr, arlen, arsize, arburst, arcache, arprot,
                             arlock, ar_first);
        e.tag = arid;
        e.addr = araddr;
        e.len = arlen;
        e.size = arsize;
        e.burst = arburst;
        e.beat = 0;
        e.due = cycle_count + target_latency[CHANNEL];
        reads.push_back(e);
      end
      if (awvalid && !aw_waiting) aw_first = cycle_count;
      aw_waiting = awvalid && !awready;
      if (awvalid && awready) begin
        write_entry_t e;
        foreach (writes[n]) begin
          if (writes[n].tag == awid) fail($sformatf("tgt%0d AW tag %0d while a write with that tag is open", CHANNEL, awid));
        end
        model.target_request(1'b1, CHANNEL, int'(awid), awaddr, awlen, awsize, awburst, awcache, awprot,
                             awlock, aw_first);
        e.tag = awid;
        e.addr = awaddr;
        e.len = awlen;
        e.beats = 0;
        writes.push_back(e);
        while (early_w.size() > 0 && data_owed()) take_w(early_w.pop_front());
      end
      if (wvalid && wready) begin
        w_beat_t beat;
        if (target_w_beats_left[CHANNEL] > 0) target_w_beats_left[CHANNEL]--;
        beat.data = wdata;
        beat.strobe = wstrb;
        beat.last = wlast;
        if (early_w.size() > 0) early_w.push_back(beat);
        else take_w(beat);
      end
      arready <= !target_hold_ar[CHANNEL] && !chance(target_ar_stall[CHANNEL]) && reads.size() < 200;
      awready <= !target_hold_aw[CHANNEL] && !chance(target_aw_stall[CHANNEL]);
      wready <= !target_hold_w[CHANNEL] && target_w_beats_left[CHANNEL] != 0 &&
                !chance(target_w_stall[CHANNEL]);

      // Read data
      if (rvalid && rready) begin
        int n;
        n = find_read(r_tag);
        model.target_r(CHANNEL, r_tag, rlast);
        if (target_r_beats_left[CHANNEL] > 0) target_r_beats_left[CHANNEL]--;
        if (n >= 0) begin
          reads[n].beat++;
          reads[n].due = cycle_count + target_r_spacing[CHANNEL];
          r_burst_open = 1'b1;
          if (reads[n].beat > int'(reads[n].len)) begin
            reads.delete(n);
            r_burst_open = 1'b0;
          end
        end else begin
          r_burst_open = 1'b0;
        end
        r_last_tag = r_tag;
        rvalid <= 1'b0;
      end
      if (!(rvalid && !rready)) begin
        int pick;
        pick = -1;
        if (target_stray_r[CHANNEL] > 0 && !r_burst_open) begin
          // a response for a tag that the router does not have outstanding
          target_stray_r[CHANNEL]--;
          r_tag = 127;
          rid <= 7'd127;
          rdata <= 64'd0;
          rresp <= RESP_OKAY;
          rlast <= 1'b1;
          rvalid <= 1'b1;
        end else if (!target_hold_responses[CHANNEL] && target_r_beats_left[CHANNEL] != 0 &&
                     !chance(target_r_gap[CHANNEL])) begin
          case (target_mode[CHANNEL])
            TARGET_INORDER: begin
              if (reads.size() > 0 && read_ready(0)) pick = 0;
            end
            TARGET_REORDER: begin
              if (r_burst_open && find_read(r_tag) >= 0 &&
                  (target_r_beat_cap[CHANNEL] < 0 || reads[find_read(r_tag)].beat < target_r_beat_cap[CHANNEL])) begin
                if (read_ready(find_read(r_tag))) pick = find_read(r_tag);
              end else begin
                eligible.delete();
                foreach (reads[n]) if (read_ready(n)) eligible.push_back(n);
                if (eligible.size() > 0) pick = eligible[$urandom % eligible.size()];
              end
            end
            default: begin
              // interleave: a different tag from the last beat whenever one is ready
              eligible.delete();
              foreach (reads[n]) if (read_ready(n) && int'(reads[n].tag) != r_last_tag) eligible.push_back(n);
              if (eligible.size() == 0) begin
                foreach (reads[n]) if (read_ready(n)) eligible.push_back(n);
              end
              if (eligible.size() > 0) pick = eligible[$urandom % eligible.size()];
            end
          endcase
          if (pick >= 0) begin
            logic [39:0] addr;
            addr = beat_address(reads[pick].addr, reads[pick].size, reads[pick].len, reads[pick].burst,
                                reads[pick].beat);
            r_tag = int'(reads[pick].tag);
            rid <= reads[pick].tag;
            rdata <= read_pattern(addr, CHANNEL);
            rresp <= target_response(addr);
            rlast <= (reads[pick].beat == int'(reads[pick].len));
            rvalid <= 1'b1;
          end
        end
      end

      // Write responses
      if (bvalid && bready) begin
        model.target_b(CHANNEL, int'(bid), bresp);
        bvalid <= 1'b0;
      end
      if (!(bvalid && !bready)) begin
        int pick;
        pick = -1;
        if (target_stray_b[CHANNEL] > 0) begin
          target_stray_b[CHANNEL]--;
          bid <= 7'd127;
          bresp <= RESP_OKAY;
          bvalid <= 1'b1;
        end else if (!target_hold_responses[CHANNEL] && !target_hold_b[CHANNEL] && !chance(target_b_gap[CHANNEL])) begin
          if (target_mode[CHANNEL] == TARGET_INORDER) begin
            if (responses.size() > 0 && b_ready(0)) pick = 0;
          end else begin
            eligible.delete();
            foreach (responses[n]) if (b_ready(n)) eligible.push_back(n);
            if (eligible.size() > 0) pick = eligible[$urandom % eligible.size()];
          end
          if (pick >= 0) begin
            bid <= responses[pick].tag;
            bresp <= responses[pick].resp;
            bvalid <= 1'b1;
            responses.delete(pick);
          end
        end
      end
    end
  end

  function automatic bit idle();
    return reads.size() == 0 && writes.size() == 0 && responses.size() == 0 && early_w.size() == 0 &&
           !rvalid && !bvalid;
  endfunction

endmodule
