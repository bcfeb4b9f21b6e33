// Reference model and scoreboard of the router's behaviour at its ports
package mir_ref_model_pkg;

  import mir_tb_pkg::*;

  typedef class mir_transaction;

  class mir_piece;
    mir_transaction transaction;
    int index;
    logic [39:0] addr;
    logic [7:0] len;
    int first_beat;
    bit final_piece;

    // Bit d is set when destination d may take the piece (8 is the error responder).
    int destinations;

    bit seen;
    int channel;
    int tag;
    longint issue_cycle;
    int target_beats;
    longint target_beat_cycle[$];
    bit target_b_sent;
    logic [1:0] target_b_resp;
    longint target_b_cycle;
    int target_w_beats;
    bit error_answer;
    bit justified;
  endclass

  class mir_transaction;
    int serial;
    int initiator;
    bit write;
    logic [3:0] id;
    logic [39:0] addr;
    logic [7:0] len;
    logic [2:0] size;
    logic [1:0] burst;
    logic [3:0] cache;
    logic [2:0] prot;
    logic lock;
    logic [63:0] wdata[$];
    logic [7:0] wstrb[$];

    // Driver timing. w_delay counts cycles from the AW handshake to the first W beat, and when
    // negative, the cycles by which the first W beat leads the AW.
    int issue_gap;
    int w_delay;
    int w_gap;

    mir_piece pieces[$];
    bit accepted;
    longint accept_cycle;
    int beats_done;
    int w_taken;
    bit done;
    longint done_cycle;
    bit may_be_lost;
    logic [1:0] response;
    bit measure;

    function int beats();
      return int'(len) + 1;
    endfunction

    function string describe();
      return $sformatf("%s #%0d ini%0d id %0h addr %h len %0d size %0d burst %0d accepted in cycle %0d",
                       write ? "write" : "read", serial, initiator, id, addr, len, size, burst, accept_cycle);
    endfunction
  endclass

  class mir_ref_model;

    // Steering state
    logic [2:0] remap_a[64];
    logic [2:0] remap_b[64];
    int alternatives[64];
    longint alternatives_until[64];

    // Lookup outcomes after each steering change, for the later pieces of a split burst, which the
    // specification lets the splitter steer when it issues them
    longint history_cycle[$];
    int history_outcome[$][64];
    logic [7:0] quarantine;
    longint quarantine_end[8];
    logic [7:0] inorder;
    bit in_reset;

    // Outstanding state
    mir_transaction groups[int][$];
    mir_piece pending_read[logic [39:0]][$];
    mir_piece pending_write[logic [39:0]][$];
    mir_piece read_tags[int];
    mir_piece write_tags[int];
    mir_piece unjustified[$];
    longint unjustified_deadline[$];
    int serial_next;
    int outstanding;

    // Figures
    int expected_request_latency;
    int expected_response_latency;
    int max_request_latency;
    int max_response_latency;
    int request_samples;
    int response_samples;

    // Statistics
    int reads_done;
    int writes_done;
    int error_answers;
    int target_requests;

    function new();
      serial_next = 1;
      expected_request_latency = 5;
      expected_response_latency = 4;
      max_request_latency = 0;
      max_response_latency = 0;
      request_samples = 0;
      response_samples = 0;
      reads_done = 0;
      writes_done = 0;
      error_answers = 0;
      target_requests = 0;
      reset();
    endfunction

    // Core reset: every transaction in flight is abandoned
    function void reset();
      for (int r = 0; r < 64; r++) begin
        remap_a[r] = 3'(r % 8);
        remap_b[r] = 3'(r % 8);
        alternatives[r] = 0;
        alternatives_until[r] = 0;
      end
      quarantine = 8'h00;
      inorder = 8'h00;
      for (int c = 0; c < 8; c++) quarantine_end[c] = -1;
      history_cycle.delete();
      history_outcome.delete();
      groups.delete();
      pending_read.delete();
      pending_write.delete();
      read_tags.delete();
      write_tags.delete();
      unjustified.delete();
      unjustified_deadline.delete();
      outstanding = 0;
    endfunction

    function int group_key(int initiator, bit write, logic [3:0] id);
      return initiator * 32 + (write ? 16 : 0) + int'(id);
    endfunction

    function int tag_key(int channel, int tag);
      return channel * 128 + tag;
    endfunction

    // Transactions
    function mir_transaction make(int initiator, bit write, logic [3:0] id, logic [39:0] addr,
                                  logic [7:0] len, logic [2:0] size = 3, logic [1:0] burst = BURST_INCR);
      mir_transaction t = new();
      t.serial = serial_next;
      serial_next++;
      t.initiator = initiator;
      t.write = write;
      t.id = id;
      t.addr = addr;
      t.len = len;
      t.size = size;
      t.burst = burst;
      t.cache = 4'(t.serial);
      t.prot = 3'(t.serial >> 4);
      t.lock = 1'b0;
      t.issue_gap = 0;
      t.w_delay = 0;
      t.w_gap = 0;
      t.accepted = 1'b0;
      t.beats_done = 0;
      t.w_taken = 0;
      t.done = 1'b0;
      t.may_be_lost = 1'b0;
      t.measure = 1'b0;
      if (write) begin
        for (int b = 0; b <= int'(len); b++) begin
          logic [39:0] beat_addr;
          logic [7:0] strobe;
          beat_addr = beat_address(addr, size, len, burst, b);
          t.wdata.push_back(write_pattern(beat_addr, t.serial));
          strobe = beat_lanes(beat_addr, size);
          t.wstrb.push_back(strobe);
        end
      end
      return t;
    endfunction

    // Thin out the strobes of a write, never to zero, since a zero strobe marks a discarded beat
    function void sparse_strobes(mir_transaction t);
      foreach (t.wstrb[b]) begin
        logic [7:0] thinned;
        thinned = t.wstrb[b] & 8'($urandom);
        if (thinned != 8'h00) t.wstrb[b] = thinned;
      end
    endfunction

    // Piece rule of the specification, section Burst pieces
    function void split(mir_transaction t);
      int bytes;
      int total;
      int beat;
      logic [39:0] aligned;
      bytes = 1 << t.size;
      total = t.beats();
      t.pieces.delete();
      if (t.burst != BURST_INCR) begin
        add_piece(t, t.addr, total, 0);
        return;
      end
      aligned = t.addr & ~40'(bytes - 1);
      beat = 0;
      while (beat < total) begin
        int room;
        int count;
        logic [39:0] start;
        start = (beat == 0) ? t.addr : aligned + 40'(beat * bytes);
        room = (256 - int'(start[7:0] & ~8'(bytes - 1))) / bytes;
        count = (total - beat < room) ? total - beat : room;
        add_piece(t, start, count, beat);
        beat += count;
      end
      t.pieces[t.pieces.size() - 1].final_piece = 1'b1;
    endfunction

    function void add_piece(mir_transaction t, logic [39:0] addr, int count, int first_beat);
      mir_piece p = new();
      p.transaction = t;
      p.index = t.pieces.size();
      p.addr = addr;
      p.len = 8'(count - 1);
      p.first_beat = first_beat;
      p.final_piece = (t.burst != BURST_INCR);
      p.destinations = 0;
      p.seen = 1'b0;
      p.channel = -1;
      p.tag = -1;
      p.target_beats = 0;
      p.target_b_sent = 1'b0;
      p.target_w_beats = 0;
      p.error_answer = 1'b0;
      p.justified = 1'b0;
      t.pieces.push_back(p);
    endfunction

    // Destinations of a lookup with the steering state as the model knows it
    function int lookup(logic [5:0] region);
      int result;
      if (remap_a[region] != remap_b[region]) result = 1 << ERROR_RESPONDER;
      else if (quarantine == 8'hFF || quarantine[remap_a[region]]) result = 1 << ERROR_RESPONDER;
      else result = 1 << remap_a[region];
      if (alternatives_until[region] >= cycle_count) result |= alternatives[region];
      return result;
    endfunction

    // A configuration change takes effect somewhere inside a window, and lookups in it may see the
    // state from either side, so the outcomes before and after the change are both kept.
    function void remember_lookups(longint end_cycle);
      for (int r = 0; r < 64; r++) begin
        if (alternatives_until[r] < cycle_count) alternatives[r] = 0;
        alternatives[r] |= lookup(6'(r));
        if (alternatives_until[r] < end_cycle) alternatives_until[r] = end_cycle;
      end
      record_history();
    endfunction

    function void record_history();
      int snapshot[64];
      for (int r = 0; r < 64; r++) snapshot[r] = lookup(6'(r));
      history_cycle.push_back(cycle_count);
      history_outcome.push_back(snapshot);
    endfunction

    function int outcomes_since(logic [5:0] region, longint since);
      int result;
      result = lookup(region);
      foreach (history_cycle[n]) begin
        if (history_cycle[n] + 16 >= since) result |= history_outcome[n][region];
      end
      return result;
    endfunction

    // A piece is steered when it enters the steering register, which can be any time between its
    // acceptance and its issue when other requests of its initiator wait ahead of it.
    function void widen_later_piece(mir_piece p);
      p.destinations |= outcomes_since(region_of(p.addr), p.transaction.accept_cycle);
    endfunction

    function void write_remap(int word, logic [31:0] value, logic [3:0] strobe, longint end_cycle);
      remember_lookups(end_cycle);
      for (int n = 0; n < 8; n++) begin
        if (strobe[n / 2]) begin
          remap_a[word * 8 + n] = value[4 * n +: 3];
          remap_b[word * 8 + n] = value[4 * n +: 3];
        end
      end
      remember_lookups(end_cycle);
    endfunction

    function void write_steer_diag(int entry, int channel, longint end_cycle);
      remember_lookups(end_cycle);
      remap_b[entry] = 3'(channel);
      remember_lookups(end_cycle);
    endfunction

    function logic [31:0] remap_word(int word);
      logic [31:0] value = 32'd0;
      for (int n = 0; n < 8; n++) value[4 * n +: 3] = remap_a[word * 8 + n];
      return value;
    endfunction

    // Quarantine as seen on flt_quarantine
    function void observe_quarantine(logic [7:0] vector);
      for (int c = 0; c < 8; c++) begin
        if (vector[c] && !quarantine[c]) begin
          quarantine[c] = 1'b1;
          rehash(c);
        end else if (!vector[c] && quarantine[c]) begin
          quarantine[c] = 1'b0;
          quarantine_end[c] = cycle_count;
          record_history();
        end
      end
    endfunction

    // The drain controller moves every entry of the channel to the next healthy channel above it.
    // The rewrite and the quarantine output are not in a known cycle relation, so lookups beat_in_piece
    // a window on either side may see the old entry, the error responder or the new entry.
    function void rehash(int channel);
      int target;
      target = -1;
      for (int step = 1; step < 8; step++) begin
        if (!quarantine[(channel + step) % 8]) begin
          target = (channel + step) % 8;
          break;
        end
      end
      for (int r = 0; r < 64; r++) begin
        if (remap_a[r] == 3'(channel) || remap_b[r] == 3'(channel)) begin
          alternatives[r] |= (1 << channel) | (1 << ERROR_RESPONDER);
          if (alternatives_until[r] < cycle_count + 200) alternatives_until[r] = cycle_count + 200;
          if (target >= 0) begin
            if (remap_a[r] == 3'(channel)) remap_a[r] = 3'(target);
            if (remap_b[r] == 3'(channel)) remap_b[r] = 3'(target);
            alternatives[r] |= 1 << target;
          end
        end
      end

      record_history();

      // Pieces steered shortly before the output rose may already see the new entry.
      foreach (pending_read[a]) widen(pending_read[a], channel, target);
      foreach (pending_write[a]) widen(pending_write[a], channel, target);
    endfunction

    function void widen(mir_piece pieces[$], int channel, int target);
      foreach (pieces[n]) begin
        if ((pieces[n].destinations & (1 << channel)) != 0 &&
            pieces[n].transaction.accept_cycle + 16 >= cycle_count) begin
          pieces[n].destinations |= 1 << ERROR_RESPONDER;
          if (target >= 0) pieces[n].destinations |= 1 << target;
        end
      end
    endfunction

    function bit quarantined_since(int channel, longint since);
      if (channel < 0 || channel > 7) return 1'b0;
      return quarantine[channel] || quarantine_end[channel] >= since;
    endfunction

    // An error answer is justified by the error responder or by a quarantine of a channel that
    // the piece may have gone to.
    function bit error_justified(mir_piece p);
      if (p.seen) return quarantined_since(p.channel, p.transaction.accept_cycle);
      widen_later_piece(p);
      if ((p.destinations & (1 << ERROR_RESPONDER)) != 0) return 1'b1;
      for (int c = 0; c < 8; c++) begin
        if ((p.destinations & (1 << c)) != 0 && quarantined_since(c, p.transaction.accept_cycle)) return 1'b1;
      end
      return 1'b0;
    endfunction

    // The quarantine output may rise a few cycles after the first error answer, so the check waits.
    function void justify(mir_piece p);
      if (p.justified) return;
      if (error_justified(p)) begin
        p.justified = 1'b1;
        return;
      end
      unjustified.push_back(p);
      unjustified_deadline.push_back(cycle_count + 16);
    endfunction

    function void tick();
      for (int n = unjustified.size() - 1; n >= 0; n--) begin
        if (error_justified(unjustified[n])) begin
          unjustified[n].justified = 1'b1;
          unjustified.delete(n);
          unjustified_deadline.delete(n);
        end else if (unjustified_deadline[n] < cycle_count) begin
          fail($sformatf("error answer or discarded write data for piece %0d of %s (destinations %b) with no quarantine and no error route",
                         unjustified[n].index, unjustified[n].transaction.describe(), unjustified[n].destinations));
          unjustified.delete(n);
          unjustified_deadline.delete(n);
        end
      end
    endfunction

    // Initiator handshakes
    function void accept(mir_transaction t);
      int key;
      if (in_reset) return;
      t.accepted = 1'b1;
      t.accept_cycle = cycle_count;
      split(t);
      foreach (t.pieces[n]) begin
        t.pieces[n].destinations = lookup(region_of(t.pieces[n].addr));
        if (t.write) pending_write[t.pieces[n].addr].push_back(t.pieces[n]);
        else pending_read[t.pieces[n].addr].push_back(t.pieces[n]);
      end
      key = group_key(t.initiator, t.write, t.id);
      groups[key].push_back(t);
      outstanding++;
    endfunction

    function void write_beat_taken(mir_transaction t);
      if (in_reset) return;
      t.w_taken++;
    endfunction

    function mir_piece piece_of_beat(mir_transaction t, int beat);
      foreach (t.pieces[n]) begin
        if (beat >= t.pieces[n].first_beat && beat <= t.pieces[n].first_beat + int'(t.pieces[n].len)) return t.pieces[n];
      end
      return null;
    endfunction

    function void complete(mir_transaction t, int key);
      t.done = 1'b1;
      t.done_cycle = cycle_count;
      void'(groups[key].pop_front());
      outstanding--;
      if (t.write) writes_done++;
      else reads_done++;
    endfunction

    function void initiator_r(int initiator, logic [3:0] id, logic [63:0] data, logic [1:0] resp,
                              logic last, longint first_valid);
      int key;
      int beat;
      int beat_in_piece;
      logic [39:0] addr;
      mir_transaction t;
      mir_piece p;
      if (in_reset) return;
      key = group_key(initiator, 1'b0, id);
      if (!groups.exists(key) || groups[key].size() == 0) begin
        fail($sformatf("ini%0d R beat for ID %0h with no read outstanding in that group", initiator, id));
        return;
      end
      t = groups[key][0];
      beat = t.beats_done;
      p = piece_of_beat(t, beat);
      beat_in_piece = beat - p.first_beat;
      addr = beat_address(t.addr, t.size, t.len, t.burst, beat);
      if (last != (beat == int'(t.len))) begin
        fail($sformatf("ini%0d RLAST %0d on beat %0d of %s", initiator, last, beat, t.describe()));
      end
      if (!p.error_answer) begin
        if (p.seen && p.target_beats > beat_in_piece && data == read_pattern(addr, p.channel) &&
            resp == target_response(addr)) begin
          if (t.measure) response_latency(first_valid - p.target_beat_cycle[beat_in_piece], t);
        end else if (resp == RESP_SLVERR && data == 64'd0) begin
          p.error_answer = 1'b1;
          error_answers++;
          justify(p);
        end else begin
          fail($sformatf("ini%0d beat %0d of %s: data %h resp %0d, expected %h resp %0d from target %0d (piece %0d seen %0d, target beats %0d)",
                         initiator, beat, t.describe(), data, resp, read_pattern(addr, p.channel),
                         target_response(addr), p.channel, p.index, p.seen, p.target_beats));
        end
      end else if (resp != RESP_SLVERR || data != 64'd0) begin
        fail($sformatf("ini%0d beat %0d of %s: data %h resp %0d after an error answer, expected zero and SLVERR",
                       initiator, beat, t.describe(), data, resp));
      end
      t.beats_done++;
      if (last || t.beats_done > int'(t.len)) complete(t, key);
    endfunction

    function void initiator_b(int initiator, logic [3:0] id, logic [1:0] resp, longint first_valid);
      int key;
      int options;
      int reachable;
      logic [1:0] target_worst;
      bit all_answered;
      mir_transaction t;
      if (in_reset) return;
      key = group_key(initiator, 1'b1, id);
      if (!groups.exists(key) || groups[key].size() == 0) begin
        fail($sformatf("ini%0d B for ID %0h with no write outstanding in that group", initiator, id));
        return;
      end
      t = groups[key][0];
      if (t.w_taken != t.beats()) begin
        fail($sformatf("ini%0d B for %s after %0d of its %0d write beats", initiator, t.describe(),
                       t.w_taken, t.beats()));
      end

      // Responses reachable with each piece answered by its target or by an error answer
      reachable = 1 << RESP_OKAY;
      foreach (t.pieces[n]) begin
        int next;
        options = 1 << RESP_SLVERR;
        if (t.pieces[n].seen && t.pieces[n].target_b_sent) options |= 1 << t.pieces[n].target_b_resp;
        next = 0;
        for (int a = 0; a < 4; a++) begin
          for (int b = 0; b < 4; b++) begin
            if (reachable[a] && options[b]) next |= 1 << worse_response(2'(a), 2'(b));
          end
        end
        reachable = next;
      end
      if (!reachable[resp]) begin
        fail($sformatf("ini%0d BRESP %0d for %s, reachable set %b", initiator, resp, t.describe(), reachable[3:0]));
      end

      // Pieces without a B from their target must have had an error answer, and so must one piece
      // when the targets' own responses do not give the merged one.
      target_worst = RESP_OKAY;
      all_answered = 1'b1;
      foreach (t.pieces[n]) begin
        if (t.pieces[n].seen && t.pieces[n].target_b_sent) begin
          target_worst = worse_response(target_worst, t.pieces[n].target_b_resp);
        end else begin
          all_answered = 1'b0;
          t.pieces[n].error_answer = 1'b1;
          error_answers++;
          justify(t.pieces[n]);
        end
      end
      if (all_answered && target_worst != resp) begin
        t.pieces[0].error_answer = 1'b1;
        justify(t.pieces[0]);
      end
      if (t.measure && t.pieces.size() == 1 && t.pieces[0].target_b_sent) begin
        response_latency(first_valid - t.pieces[0].target_b_cycle, t);
      end
      t.response = resp;
      complete(t, key);
    endfunction

    // Target handshakes
    function void target_request(bit write, int channel, int tag, logic [39:0] addr, logic [7:0] len,
                                 logic [2:0] size, logic [1:0] burst, logic [3:0] cache,
                                 logic [2:0] prot, logic lock, longint first_valid);
      mir_piece p;
      mir_transaction t;
      int found;
      string kind;
      if (in_reset) return;
      target_requests++;
      kind = write ? "AW" : "AR";
      if (lock !== 1'b0) fail($sformatf("tgt%0d %s with lock %b", channel, kind, lock));
      found = -1;
      if (write ? pending_write.exists(addr) : pending_read.exists(addr)) begin
        mir_piece candidates[$];
        candidates = write ? pending_write[addr] : pending_read[addr];
        foreach (candidates[n]) begin
          if (candidates[n].len == len && candidates[n].transaction.size == size &&
              candidates[n].transaction.burst == burst && candidates[n].transaction.cache == cache &&
              candidates[n].transaction.prot == prot) begin
            found = n;
            break;
          end
        end
        if (found >= 0) begin
          p = candidates[found];
          if (write) pending_write[addr].delete(found);
          else pending_read[addr].delete(found);
        end
      end
      if (found < 0) begin
        fail($sformatf("tgt%0d %s tag %0d addr %h len %0d size %0d burst %0d cache %h prot %h matches no request of an initiator",
                       channel, kind, tag, addr, len, size, burst, cache, prot));
        return;
      end
      t = p.transaction;
      widen_later_piece(p);
      if ((p.destinations & (1 << channel)) == 0) begin
        fail($sformatf("tgt%0d %s for piece %0d of %s, which the steering sends to %b", channel, kind,
                       p.index, t.describe(), p.destinations));
      end
      p.seen = 1'b1;
      p.channel = channel;
      p.tag = tag;
      p.issue_cycle = first_valid;
      if (write) begin
        if (write_tags.exists(tag_key(channel, tag))) begin
          fail($sformatf("tgt%0d AW tag %0d reused while the target still owes its B", channel, tag));
        end
        write_tags[tag_key(channel, tag)] = p;
      end else begin
        if (read_tags.exists(tag_key(channel, tag))) begin
          fail($sformatf("tgt%0d AR tag %0d reused while the target still owes its data", channel, tag));
        end
        read_tags[tag_key(channel, tag)] = p;
      end
      if (t.done || p.error_answer) justify(p);
      check_issue_order(p, channel);
      if (t.measure && p.index == 0) request_latency(int'(first_valid - t.accept_cycle), t);
    endfunction

    // Issue rule of the specification, section Ordering: an earlier piece of the group that its
    // target still owes must be on the same channel, and that channel must be in order.
    function void check_issue_order(mir_piece p, int channel);
      mir_transaction t;
      int key;
      t = p.transaction;
      key = group_key(t.initiator, t.write, t.id);
      if (!groups.exists(key)) return;
      foreach (groups[key][n]) begin
        mir_transaction e;
        e = groups[key][n];
        foreach (e.pieces[m]) begin
          mir_piece q;
          bit owed;
          q = e.pieces[m];
          if (e == t && m >= p.index) break;
          if (!q.seen || q.error_answer) continue;
          owed = t.write ? !q.target_b_sent : (q.target_beats <= int'(q.len));
          if (owed && !(q.channel == channel && inorder[channel])) begin
            fail($sformatf("tgt%0d %s piece %0d of %s issued while tgt%0d still owes piece %0d of %s of the same group",
                           channel, t.write ? "AW" : "AR", p.index, t.describe(), q.channel, q.index, e.describe()));
          end
        end
        if (e == t) break;
      end
    endfunction

    function void target_w(int channel, int tag, int beat, logic [63:0] data, logic [7:0] strobe);
      mir_piece p;
      mir_transaction t;
      int index;
      logic [39:0] addr;
      if (in_reset) return;
      if (!write_tags.exists(tag_key(channel, tag))) begin
        fail($sformatf("tgt%0d W beat for tag %0d, which has no AW at the target", channel, tag));
        return;
      end
      p = write_tags[tag_key(channel, tag)];
      t = p.transaction;
      index = p.first_beat + beat;
      p.target_w_beats++;
      if (beat > int'(p.len)) begin
        fail($sformatf("tgt%0d W beat %0d of tag %0d beyond its length %0d", channel, beat, tag, p.len));
        return;
      end
      addr = beat_address(t.addr, t.size, t.len, t.burst, index);
      if (strobe == 8'h00) begin
        // a burst completed by the slice after a quarantine
        justify(p);
      end else if (data[39:0] != addr) begin
        fail($sformatf("tgt%0d W beat %0d of tag %0d carries data for address %h, expected address %h (%s)",
                       channel, beat, tag, data[39:0], addr, t.describe()));
      end else if (data != t.wdata[index] || strobe != t.wstrb[index]) begin
        fail($sformatf("tgt%0d W beat %0d of tag %0d: data %h strobe %h, expected %h %h (%s)", channel,
                       beat, tag, data, strobe, t.wdata[index], t.wstrb[index], t.describe()));
      end
    endfunction

    function void target_r(int channel, int tag, logic last);
      mir_piece p;
      if (in_reset) return;
      if (!read_tags.exists(tag_key(channel, tag))) return;
      p = read_tags[tag_key(channel, tag)];
      p.target_beats++;
      p.target_beat_cycle.push_back(cycle_count);
      if (last) read_tags.delete(tag_key(channel, tag));
    endfunction

    function void target_b(int channel, int tag, logic [1:0] resp);
      mir_piece p;
      if (in_reset) return;
      if (!write_tags.exists(tag_key(channel, tag))) return;
      p = write_tags[tag_key(channel, tag)];
      p.target_b_sent = 1'b1;
      p.target_b_resp = resp;
      p.target_b_cycle = cycle_count;
      write_tags.delete(tag_key(channel, tag));
    endfunction

    // A target reset on its own drops what the target owed.
    function void target_reset(int channel);
      int keys[$];
      foreach (read_tags[k]) if (k / 128 == channel) keys.push_back(k);
      foreach (keys[n]) read_tags.delete(keys[n]);
      keys.delete();
      foreach (write_tags[k]) if (k / 128 == channel) keys.push_back(k);
      foreach (keys[n]) write_tags.delete(keys[n]);
    endfunction

    function bit target_owes(int channel);
      foreach (read_tags[k]) if (k / 128 == channel) return 1'b1;
      foreach (write_tags[k]) if (k / 128 == channel) return 1'b1;
      return 1'b0;
    endfunction

    // Latency figures
    function void request_latency(int cycles, mir_transaction t);
      request_samples++;
      if (cycles > max_request_latency) max_request_latency = cycles;
      if (cycles != expected_request_latency) begin
        fail($sformatf("request latency %0d cycles for %s without contention, specified %0d",
                       cycles, t.describe(), expected_request_latency));
      end
    endfunction

    function void response_latency(longint cycles, mir_transaction t);
      response_samples++;
      if (int'(cycles) > max_response_latency) max_response_latency = int'(cycles);
      if (cycles != expected_response_latency) begin
        fail($sformatf("response latency %0d cycles for %s without contention, specified %0d",
                       cycles, t.describe(), expected_response_latency));
      end
    endfunction

    // Transactions that may never be answered (an uncorrectable table entry)
    function int unanswered();
      int count = 0;
      foreach (groups[k]) begin
        foreach (groups[k][n]) if (!groups[k][n].may_be_lost) count++;
      end
      return count;
    endfunction

    function void report_outstanding(int limit = 8);
      int shown = 0;
      foreach (groups[k]) begin
        foreach (groups[k][n]) begin
          if (shown < limit) begin
            $display("  outstanding: %s, %0d beats done, %0d W beats taken", groups[k][n].describe(),
                     groups[k][n].beats_done, groups[k][n].w_taken);
            foreach (groups[k][n].pieces[m]) begin
              $display("    piece %0d addr %h len %0d destinations %b seen %0d channel %0d tag %0d target beats %0d",
                       m, groups[k][n].pieces[m].addr, groups[k][n].pieces[m].len,
                       groups[k][n].pieces[m].destinations, groups[k][n].pieces[m].seen,
                       groups[k][n].pieces[m].channel, groups[k][n].pieces[m].tag,
                       groups[k][n].pieces[m].target_beats);
            end
          end
          shown++;
        end
      end
    endfunction

  endclass

  mir_ref_model model;

  // Stimulus queues, filled by the tests and emptied by the initiator drivers
  mir_transaction read_queue[INITIATORS][$];
  mir_transaction write_queue[INITIATORS][$];

endpackage
