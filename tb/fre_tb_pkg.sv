// Packet generator, scoreboard and shared bench state for fre_tb.
package fre_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import fre_model_pkg::*;

  // SHARED STATE
  longint    core_cycle = 0;
  int        errors = 0;
  int        error_limit = 20;
  fre_model  model = null;
  bit        judge = 0;             // outputs are checked only after a reset has acted
  bit        chip_reset_active = 0;
  bit        reset_settled = 0;     // rst_n has been low for a few cycles of every clock
  bit        lane_in_reset[4] = '{0, 0, 0, 0};
  bit [3:0]  lane_reset_bits = 0;

  // clusters
  fre_packet lane_queue[4][$];
  int        stop_policy[4] = '{1, 1, 1, 1};   // 0 none, 1 four words, 2 random, 3 finish or stop
  bit        hold_allowance[4] = '{0, 0, 0, 0};
  bit        ignore_pause[4] = '{0, 0, 0, 0};      // the cluster keeps sending into a reset
  bit        uncertain_window[4] = '{0, 0, 0, 0};
  int        idle_percent[4] = '{0, 0, 0, 0};
  bit        lane_busy[4] = '{0, 0, 0, 0};
  bit        lane_seen_pause[4] = '{0, 0, 0, 0};
  longint    lane_words_sent[4] = '{0, 0, 0, 0};
  longint    lane_edges[4] = '{0, 0, 0, 0};        // rising edges of each lane clock
  longint    lane_pause_edges[4] = '{0, 0, 0, 0};  // of them, edges with pause high
  bit        lane_stop_at_boundary[4] = '{0, 0, 0, 0};
  int        slow_after_words[4] = '{0, 0, 0, 0};  // idle words between words after this many
  int        slow_gap[4] = '{0, 0, 0, 0};

  // egress sink
  int        ready_mode = 0;        // 0 always, 1 random, 2 long stalls, 3 held low, 4 held high
  int        ready_percent = 70;
  int        stall_min = 50;
  int        stall_max = 400;
  longint    egress_beats = 0;
  longint    egress_bytes = 0;
  longint    egress_packets = 0;
  longint    last_egress_cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit) $display("[%0t] BENCH ERROR %s", $realtime, message);
  endfunction

  function automatic int urange(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  // WORDS
  function automatic bit [71:0] with_parity(bit [71:0] w);
    w[71] = ~^w[70:0];
    return w;
  endfunction

  function automatic bit [71:0] idle_word();
    bit [71:0] w;
    w = {$urandom, $urandom, $urandom};
    w[64] = 0;
    return w;
  endfunction

  // DATAGRAM PLAN
  class fre_datagram;
    int        number;
    bit [15:0] sa;
    bit [31:0] source;
    bit [31:0] destination;
    bit [15:0] ip_id;
    bit [7:0]  protocol;
    int        ihl;
    bit        dont_fragment;
    byte_q_t   data;
    fre_packet fragments[$];
    int        chunks;
    int        set;
    int        tag;
  endclass

  // GENERATOR
  class fre_generator;
    int        next_id;
    int        next_datagram;
    int        rotation;
    bit [15:0] next_ip_id;
    // reservations that keep random traffic clear of evictions and full sets
    int        set_users[64];
    int        reserved_chunks;
    int        chunk_budget;
    int        live_datagrams;
    int        datagram_budget;
    int        reservation_set[int];
    int        reservation_chunks[int];

    function new();
      next_id = 1;
      next_datagram = 1;
      rotation = 0;
      next_ip_id = 16'(urange(0, 65535));
      reserved_chunks = 0;
      chunk_budget = 360;
      live_datagrams = 0;
      datagram_budget = 64;
      foreach (set_users[i]) set_users[i] = 0;
    endfunction

    // Reserves a set and chunks for a datagram of random traffic.
    function bit reserve(fre_datagram d);
      if (live_datagrams >= datagram_budget) return 0;
      if (reserved_chunks + d.chunks > chunk_budget) return 0;
      if (set_users[d.set] >= 2) return 0;
      set_users[d.set]++;
      live_datagrams++;
      reserved_chunks += d.chunks;
      reservation_set[d.number] = d.set;
      reservation_chunks[d.number] = d.chunks;
      return 1;
    endfunction

    function void release_reservation(int datagram);
      if (!reservation_set.exists(datagram)) return;
      set_users[reservation_set[datagram]]--;
      live_datagrams--;
      reserved_chunks -= reservation_chunks[datagram];
      reservation_set.delete(datagram);
      reservation_chunks.delete(datagram);
    endfunction

    // A set with room for one more datagram, or -1.
    function int free_set();
      for (int i = 0; i < 16; i++) begin
        int s;
        s = urange(0, 63);
        if (set_users[s] < 2) return s;
      end
      return -1;
    endfunction

    function void clear_reservations();
      foreach (set_users[i]) set_users[i] = 0;
      reservation_set.delete();
      reservation_chunks.delete();
      reserved_chunks = 0;
      live_datagrams = 0;
    endfunction

    // IPv4 header of ihl words with its checksum.
    function byte_q_t header(int ihl, int total, bit [15:0] ip_id, bit dont_fragment, bit more,
                             int offset, bit [7:0] protocol, bit [31:0] source,
                             bit [31:0] destination, bit good_checksum = 1);
      byte_q_t   h;
      bit [15:0] flags;
      bit [15:0] checksum;
      flags = {1'b0, dont_fragment, more, 13'(offset)};
      h.push_back({4'd4, 4'(ihl)});
      h.push_back(8'(urange(0, 255)));
      h.push_back(total[15:8]);
      h.push_back(total[7:0]);
      h.push_back(ip_id[15:8]);
      h.push_back(ip_id[7:0]);
      h.push_back(flags[15:8]);
      h.push_back(flags[7:0]);
      h.push_back(8'(urange(1, 255)));
      h.push_back(protocol);
      h.push_back(8'h00);
      h.push_back(8'h00);
      for (int i = 24; i >= 0; i -= 8) h.push_back(source[i +: 8]);
      for (int i = 24; i >= 0; i -= 8) h.push_back(destination[i +: 8]);
      for (int i = 20; i < ihl * 4; i++) h.push_back((i == ihl * 4 - 1) ? 8'h00 : 8'h01);
      checksum = header_checksum(h, ihl * 4);
      if (!good_checksum) checksum = checksum ^ 16'(urange(1, 65535));
      h[10] = checksum[15:8];
      h[11] = checksum[7:0];
      return h;
    endfunction

    function void random_payload(ref byte_q_t b, input int length);
      for (int i = 0; i < length; i++) b.push_back(8'($urandom));
    endfunction

    function fre_packet new_packet(int lane, bit [15:0] sa);
      fre_packet p;
      p = new();
      p.id = next_id++;
      p.lane = lane;
      p.sa = sa;
      return p;
    endfunction

    // Unfragmented packet of size bytes; the header is trimmed when size is short.
    function fre_packet unfragmented(int lane, bit [15:0] sa, int size, int ihl = 5,
                                     int tag = 0, bit good_checksum = 1);
      fre_packet p;
      byte_q_t   h;
      int        total;
      if (size < ihl * 4) ihl = 5;
      total = (size < 20) ? 20 : size;
      p = new_packet(lane, sa);
      h = header(ihl, total, next_ip_id++, chance(30), 0, 0, 8'(urange(0, 255)), $urandom,
                 $urandom, good_checksum);
      for (int i = 0; i < size && i < h.size(); i++) p.bytes.push_back(h[i]);
      random_payload(p.bytes, size - p.bytes.size());
      p.tag = tag;
      build_words(p);
      return p;
    endfunction

    // Raw packet from given bytes.
    function fre_packet raw(int lane, bit [15:0] sa, byte_q_t bytes, int tag = 0);
      fre_packet p;
      p = new_packet(lane, sa);
      p.bytes = bytes;
      p.tag = tag;
      build_words(p);
      return p;
    endfunction

    // A datagram whose key falls in the given set (-1 for any).
    function fre_datagram datagram(bit [15:0] sa, int data_length, int ihl, int set = -1,
                                   int tag = 0);
      fre_datagram d;
      bit [5:0]    low;
      d = new();
      d.number = next_datagram++;
      d.sa = sa;
      d.source = $urandom;
      d.destination = $urandom;
      d.protocol = 8'(urange(0, 255));
      d.ip_id = next_ip_id++;
      if (set < 0) set = rotation++ % 64;
      low = 6'(set) ^ d.ip_id[11:6] ^ {2'b00, d.ip_id[15:12]} ^ d.sa[5:0] ^ d.source[5:0] ^
            d.destination[5:0] ^ d.protocol[5:0];
      d.ip_id[5:0] = low;
      d.set = key_set({d.sa, d.source, d.destination, d.ip_id, d.protocol});
      d.ihl = ihl;
      d.dont_fragment = 0;
      d.tag = tag;
      random_payload(d.data, data_length);
      d.chunks = 0;
      return d;
    endfunction

    // Fragment of d covering data bytes [start, start + length).
    function fre_packet fragment(fre_datagram d, int lane, int start, int length, int more = -1,
                                 int ihl = -1, bit good_checksum = 1);
      fre_packet p;
      byte_q_t   h;
      bit        more_bit;
      more_bit = (more < 0) ? (start + length < d.data.size()) : more[0];
      if (ihl < 0) ihl = (start == 0) ? d.ihl : urange(5, 6);
      p = new_packet(lane, d.sa);
      h = header(ihl, ihl * 4 + length, d.ip_id, d.dont_fragment, more_bit, start / 8, d.protocol,
                 d.source, d.destination, good_checksum);
      p.bytes = h;
      for (int i = start; i < start + length; i++) p.bytes.push_back(d.data[i]);
      p.datagram = d.number;
      p.tag = d.tag;
      d.chunks += (length + ((start == 0) ? ihl * 4 : 0) + 63) / 64;
      build_words(p);
      d.fragments.push_back(p);
      return p;
    endfunction

    // Splits the data of d into fragments of at most max_length payload bytes.
    function void split(fre_datagram d, int lane, int min_length, int max_length);
      int start;
      start = 0;
      while (start < d.data.size()) begin
        int length;
        length = urange(min_length, max_length) & ~7;
        if (length < 8) length = 8;
        if (start + length > d.data.size()) length = d.data.size() - start;
        void'(fragment(d, lane, start, length));
        start += length;
      end
    endfunction

    // WORDS OF A PACKET
    function void build_words(fre_packet p, int idle_percent = 0);
      bit [71:0] w;
      int        n;
      p.words.delete();
      w = {$urandom, $urandom, $urandom};
      w[63:48] = p.sa;
      w[64] = 1;
      w[65] = 1;
      w[66] = chance(20);
      w[70] = 0;
      p.words.push_back(with_parity(w));
      n = (p.bytes.size() + 7) / 8;
      for (int k = 0; k < n; k++) begin
        int count;
        if (idle_percent > 0) begin
          while (chance(idle_percent)) p.words.push_back(idle_word());
        end
        count = (k == n - 1) ? p.bytes.size() - 8 * k : 8;
        w = {$urandom, $urandom, $urandom};
        for (int i = 0; i < 8; i++) begin
          if (i < count) w[63 - 8 * i -: 8] = p.bytes[8 * k + i];
        end
        w[64] = 1;
        w[65] = 0;
        w[66] = (k == n - 1);
        if (k == n - 1) w[69:67] = 3'(count - 1);
        w[70] = 0;
        p.words.push_back(with_parity(w));
      end
    endfunction

    // Index in p.words of valid word number k (0 is the descriptor).
    function int word_index(fre_packet p, int k);
      int seen;
      seen = 0;
      foreach (p.words[i]) begin
        if (p.words[i][64]) begin
          if (seen == k) return i;
          seen++;
        end
      end
      return -1;
    endfunction

    function void set_error_flag(fre_packet p, int k);
      int i;
      i = word_index(p, k);
      p.words[i][70] = 1;
      p.words[i] = with_parity(p.words[i]);
    endfunction

    function void break_parity(fre_packet p, int k);
      int i;
      i = word_index(p, k);
      p.words[i][71] = ~p.words[i][71];
    endfunction

    // Removes the end flag, so the next start of packet ends this one.
    function void remove_end(fre_packet p);
      int i;
      i = word_index(p, (p.bytes.size() + 7) / 8);
      p.words[i][66] = 0;
      p.words[i] = with_parity(p.words[i]);
    endfunction

    function void add_idle(fre_packet p, int percent);
      build_words(p, percent);
    endfunction

    // Words before a descriptor that the receiver must drop.
    function void prefix_junk(fre_packet p, int count, bit bad_parity);
      for (int k = 0; k < count; k++) begin
        bit [71:0] w;
        w = {$urandom, $urandom, $urandom};
        w[64] = 1;
        w[65] = 0;
        w = with_parity(w);
        if (bad_parity) w[71] = ~w[71];
        p.words.push_front(w);
      end
    endfunction
  endclass

  // SCOREBOARD
  class fre_record;
    fre_expect expect_item;
    longint    first_cycle;
    longint    last_cycle;
    int        beats;
    longint    first_time;
  endclass

  class fre_scoreboard;
    fre_generator generator;
    fre_record    records[$];
    int           matched_packets;
    int           matched_datagrams;
    int           lost_optional;
    bit           keep_records;

    function new(fre_generator g);
      generator = g;
      matched_packets = 0;
      matched_datagrams = 0;
      lost_optional = 0;
      keep_records = 0;
    endfunction

    function bit prefix_equal(const ref byte_q_t a, const ref byte_q_t b, input int n);
      if (a.size() < n || b.size() < n) return 0;
      for (int i = 0; i < n; i++) if (a[i] != b[i]) return 0;
      return 1;
    endfunction

    function bit exact(fre_expect e, bit error, const ref byte_q_t data);
      if (error != e.error) return 0;
      if (data.size() != e.data.size()) return 0;
      return prefix_equal(data, e.data, data.size());
    endfunction

    // A packet that a reset may have cut leaves as sent, or as whole beats of
    // it followed by a one-byte beat of zero with the error flag.
    function bit fits(fre_expect e, bit [15:0] sa, bit reassembled, bit error,
                      const ref byte_q_t data);
      int n;
      if (e.sa != sa || e.reassembled != reassembled) return 0;
      if (exact(e, error, data)) return 1;
      if (!e.uncertain) return 0;
      if (data.size() == e.full.size() && prefix_equal(data, e.full, data.size())) return 1;
      n = data.size() - 1;
      if (!error || n % 32 != 0 || data[n] != 8'h00 || n > e.full.size()) return 0;
      return prefix_equal(data, e.full, n);
    endfunction

    // Finds the expectation in a queue, skipping optional ones ahead of it.
    function int find_in_queue(ref fre_expect q[$], input bit [15:0] sa, input bit reassembled,
                               input bit error, const ref byte_q_t data, output bit in_order);
      in_order = 1;
      foreach (q[i]) begin
        if (fits(q[i], sa, reassembled, error, data)) return i;
        if (!q[i].optional) in_order = 0;
      end
      return -1;
    endfunction

    function void packet_out(bit [15:0] sa, bit reassembled, bit error, byte_q_t data,
                             byte_q_t tail, longint first_cycle, longint last_cycle, int beats,
                             longint first_time);
      fre_expect e;
      bit        in_order;
      int        at;
      int        lane;
      fre_record r;
      e = null;
      lane = -1;
      for (int l = 0; l < 4 && e == null; l++) begin
        if (reassembled) at = find_in_queue(model.datagram_queue[l], sa, 1, error, data, in_order);
        else at = find_in_queue(model.bypass_queue[l], sa, 0, error, data, in_order);
        if (at >= 0) begin
          lane = l;
          if (reassembled) e = model.datagram_queue[l][at];
          else e = model.bypass_queue[l][at];
          if (!in_order) fail($sformatf("%s left ahead of lane %0d order", e.describe(), l));
          for (int i = 0; i <= at; i++) begin
            fre_expect skipped;
            if (reassembled) skipped = model.datagram_queue[l].pop_front();
            else skipped = model.bypass_queue[l].pop_front();
            if (skipped != e) begin
              lost_optional++;
              if (skipped.reassembled) release_expect(skipped);
            end
          end
        end
      end
      if (e == null) begin
        foreach (model.pool[i]) begin
          if (e == null && fits(model.pool[i], sa, reassembled, error, data)) begin
            e = model.pool[i];
            model.pool.delete(i);
          end
        end
      end
      if (e == null) begin
        fail($sformatf("unexpected egress %s sa %04x %0d bytes%s, first bytes %s",
                       reassembled ? "datagram" : "packet", sa, data.size(), error ? " error" : "",
                       show(data)));
        explain(sa, reassembled, error, data);
        return;
      end
      matched_packets++;
      if (exact(e, error, data)) check_tail(e, tail);
      if (reassembled) begin
        matched_datagrams++;
        release_expect(e);
      end
      if (keep_records || e.tag != 0) begin
        r = new();
        r.expect_item = e;
        r.first_cycle = first_cycle;
        r.last_cycle = last_cycle;
        r.beats = beats;
        r.first_time = first_time;
        records.push_back(r);
      end
    endfunction

    // Bytes after the end of the last beat: zero in a datagram, as received
    // in the last lane word of an unfragmented packet.
    function void check_tail(fre_expect e, const ref byte_q_t tail);
      if (e.reassembled) begin
        foreach (tail[i]) begin
          if (tail[i] != 8'h00) begin
            fail($sformatf("%s has %02x past its end", e.describe(), tail[i]));
            return;
          end
        end
      end
      else begin
        for (int i = 0; i < e.pad.size() && i < tail.size(); i++) begin
          if (tail[i] != e.pad[i]) begin
            fail($sformatf("%s has %02x past its end where %02x was received", e.describe(),
                           tail[i], e.pad[i]));
            return;
          end
        end
      end
    endfunction

    function void release_expect(fre_expect e);
      model.datagram_sent(e);
      if (generator != null) generator.release_reservation(e.datagram);
    endfunction

    // Names the nearest expectation and where it differs.
    function void explain(bit [15:0] sa, bit reassembled, bit error, const ref byte_q_t data);
      fre_expect candidates[$];
      for (int l = 0; l < 4; l++) begin
        foreach (model.bypass_queue[l][i]) candidates.push_back(model.bypass_queue[l][i]);
        foreach (model.datagram_queue[l][i]) candidates.push_back(model.datagram_queue[l][i]);
      end
      foreach (model.pool[i]) candidates.push_back(model.pool[i]);
      foreach (candidates[i]) begin
        fre_expect c;
        int        at;
        c = candidates[i];
        if (c.sa != sa) continue;
        at = -1;
        for (int k = 0; k < data.size() && k < c.data.size(); k++) begin
          if (data[k] != c.data[k]) begin
            at = k;
            break;
          end
        end
        $display("    nearest: %s, first difference at byte %0d (%02x, expected %02x), error %0d",
                 c.describe(), at, (at >= 0) ? data[at] : 0, (at >= 0) ? c.data[at] : 0, c.error);
        if (at >= 0) begin
          int last_diff;
          int diffs;
          diffs = 0;
          last_diff = at;
          for (int k = at; k < data.size() && k < c.data.size(); k++) begin
            if (data[k] != c.data[k]) begin
              diffs++;
              last_diff = k;
            end
          end
          $display("    %0d bytes differ, from %0d to %0d; seen from the first difference: %s", diffs, at,
                   last_diff, show_from(data, at));
          $display("    expected from the first difference: %s", show_from(c.data, at));
        end
        return;
      end
    endfunction

    function string show_from(const ref byte_q_t data, input int at);
      string s;
      s = "";
      for (int i = at; i < data.size() && i < at + 24; i++) s = {s, $sformatf("%02x", data[i])};
      return s;
    endfunction

    function string show(const ref byte_q_t data);
      string s;
      s = "";
      for (int i = 0; i < data.size() && i < 24; i++) s = {s, $sformatf("%02x", data[i])};
      return s;
    endfunction

    // Drops every expectation, as a chip reset does.
    function void flush();
      model.chip_reset();
      records.delete();
    endfunction

    // Reports what the block still owes; optional ones are dropped.
    function int missing(bit report);
      int n;
      n = 0;
      for (int l = 0; l < 4; l++) begin
        foreach (model.bypass_queue[l][i]) begin
          if (!model.bypass_queue[l][i].optional) begin
            n++;
            if (report) fail($sformatf("missing %s", model.bypass_queue[l][i].describe()));
          end
        end
        foreach (model.datagram_queue[l][i]) begin
          if (!model.datagram_queue[l][i].optional) begin
            n++;
            if (report) fail($sformatf("missing %s", model.datagram_queue[l][i].describe()));
          end
        end
      end
      foreach (model.pool[i]) begin
        if (!model.pool[i].optional) begin
          n++;
          if (report) fail($sformatf("missing %s", model.pool[i].describe()));
        end
      end
      return n;
    endfunction

    function void drop_optional();
      for (int l = 0; l < 4; l++) begin
        for (int i = model.bypass_queue[l].size() - 1; i >= 0; i--) begin
          if (model.bypass_queue[l][i].optional) begin
            model.bypass_queue[l].delete(i);
            lost_optional++;
          end
        end
        for (int i = model.datagram_queue[l].size() - 1; i >= 0; i--) begin
          if (model.datagram_queue[l][i].optional) begin
            release_expect(model.datagram_queue[l][i]);
            model.datagram_queue[l].delete(i);
            lost_optional++;
          end
        end
      end
      for (int i = model.pool.size() - 1; i >= 0; i--) begin
        if (model.pool[i].optional) begin
          release_expect(model.pool[i]);
          model.pool.delete(i);
          lost_optional++;
        end
      end
    endfunction
  endclass

endpackage
