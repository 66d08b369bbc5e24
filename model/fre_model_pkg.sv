// Transaction-level reference model of the fragment reassembly engine.
package fre_model_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  typedef byte unsigned byte_q_t[$];

  // REGISTER MAP
  localparam int REG_CTRL                = 'h00;
  localparam int REG_STATUS              = 'h01;
  localparam int REG_AGE_TICK            = 'h02;
  localparam int REG_TIMEOUT             = 'h03;
  localparam int REG_MIN_AGE             = 'h04;
  localparam int REG_LOW_WATER           = 'h05;
  localparam int REG_HIGH_WATER          = 'h06;
  localparam int REG_MAX_CHUNKS          = 'h07;
  localparam int REG_FREE_CHUNKS         = 'h08;
  localparam int REG_ACTIVE_CONTEXTS     = 'h09;
  localparam int REG_LATENCY_LAST        = 'h0A;
  localparam int REG_LATENCY_MAX         = 'h0B;
  localparam int REG_LANE_PACKETS        = 'h10;
  localparam int REG_LANE_ERRORS         = 'h14;
  localparam int REG_BYPASS_PACKETS      = 'h18;
  localparam int REG_FRAGMENTS_ACCEPTED  = 'h19;
  localparam int REG_DATAGRAMS_DONE      = 'h1A;
  localparam int REG_DATAGRAMS_DROPPED   = 'h1B;
  localparam int REG_FRAGMENTS_BAD       = 'h1C;
  localparam int REG_FRAGMENTS_NO_CHUNKS = 'h1D;
  localparam int REG_FRAGMENTS_SET_FULL  = 'h1E;
  localparam int REG_EVICTIONS_TIMEOUT   = 'h1F;
  localparam int REG_EVICTIONS_PRESSURE  = 'h20;
  localparam int REG_EVICTIONS_SET       = 'h21;
  localparam int COUNTER_FIRST           = 'h10;
  localparam int COUNTER_LAST            = 'h21;

  localparam int CHUNK_COUNT     = 512;
  localparam int MAX_CHUNKS_CAP  = 448;
  localparam int TOP_UNIT        = 8191;
  localparam int MAX_HOLES       = 7;

  function automatic string counter_name(int addr);
    case (addr)
      'h10, 'h11, 'h12, 'h13: return $sformatf("LANE_PACKETS%0d", addr - 'h10);
      'h14, 'h15, 'h16, 'h17: return $sformatf("LANE_ERRORS%0d", addr - 'h14);
      'h18: return "BYPASS_PACKETS";
      'h19: return "FRAGMENTS_ACCEPTED";
      'h1A: return "DATAGRAMS_DONE";
      'h1B: return "DATAGRAMS_DROPPED";
      'h1C: return "FRAGMENTS_BAD";
      'h1D: return "FRAGMENTS_NO_CHUNKS";
      'h1E: return "FRAGMENTS_SET_FULL";
      'h1F: return "EVICTIONS_TIMEOUT";
      'h20: return "EVICTIONS_PRESSURE";
      'h21: return "EVICTIONS_SET";
      default: return $sformatf("REG_%02x", addr);
    endcase
  endfunction

  // IPV4 HEADER FIELDS
  function automatic int field16(const ref byte_q_t b, input int at);
    return (int'(b[at]) << 8) | int'(b[at + 1]);
  endfunction

  function automatic int ip_ihl(const ref byte_q_t b);
    return int'(b[0]) & 15;
  endfunction

  function automatic int ip_total_length(const ref byte_q_t b);
    return field16(b, 2);
  endfunction

  function automatic bit ip_more_fragments(const ref byte_q_t b);
    return b[6][5];
  endfunction

  function automatic int ip_offset(const ref byte_q_t b);
    return field16(b, 6) & 'h1fff;
  endfunction

  function automatic bit [103:0] ip_key(const ref byte_q_t b, input bit [15:0] sa);
    bit [31:0] source;
    bit [31:0] destination;
    source      = {b[12], b[13], b[14], b[15]};
    destination = {b[16], b[17], b[18], b[19]};
    return {sa, source, destination, b[4], b[5], b[9]};
  endfunction

  // Set index of a key, as the interface defines it.
  function automatic int key_set(bit [103:0] key);
    bit [15:0] sa;
    bit [31:0] source;
    bit [31:0] destination;
    bit [15:0] id;
    bit [7:0]  protocol;
    {sa, source, destination, id, protocol} = key;
    return int'(id[5:0] ^ id[11:6] ^ {2'b00, id[15:12]} ^ sa[5:0] ^ source[5:0] ^
                destination[5:0] ^ protocol[5:0]);
  endfunction

  // A packet passes when the version, header length and total length agree.
  function automatic bit header_ok(const ref byte_q_t b);
    int ihl;
    if (b.size() < 20) return 0;
    if (b[0][7:4] != 4) return 0;
    ihl = ip_ihl(b);
    if (ihl < 5) return 0;
    if (ip_total_length(b) < ihl * 4) return 0;
    if (b.size() < ihl * 4) return 0;
    return 1;
  endfunction

  function automatic bit [15:0] ones_add(bit [15:0] a, bit [15:0] b);
    bit [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + {15'd0, sum[16]};
  endfunction

  function automatic bit [15:0] header_checksum(const ref byte_q_t b, input int length);
    bit [15:0] sum;
    sum = 0;
    for (int i = 0; i < length; i += 2) begin
      if (i != 10) sum = ones_add(sum, {b[i], b[i + 1]});
    end
    return ~sum;
  endfunction

  // RFC 1624 eqn. 3, applied to the total length and the flags word.
  function automatic bit [15:0] checksum_update(bit [15:0] checksum, bit [15:0] old_length,
                                                bit [15:0] new_length, bit [15:0] old_flags,
                                                bit [15:0] new_flags);
    bit [15:0] sum;
    sum = ~checksum;
    sum = ones_add(sum, ~old_length);
    sum = ones_add(sum, new_length);
    sum = ones_add(sum, ~old_flags);
    sum = ones_add(sum, new_flags);
    return ~sum;
  endfunction

  // PACKET AS OFFERED ON A LANE
  class fre_packet;
    int        id;
    int        lane;
    bit [15:0] sa;
    byte_q_t   bytes;
    bit [71:0] words[$];       // words as the cluster sends them, idle ones included
    int        tag;            // measurement group, 0 for none
    bit        uncertain;      // may be cut or lost by a reset
    int        datagram;       // datagram number, -1 for an unfragmented packet
    int        set;            // set reserved by the generator, -1 for none
    int        chunks;         // chunks reserved by the generator
    longint    first_word_time;
    longint    last_word_time;
    longint    last_word_cycle;
    bit        sent;
    bit        unmodeled;      // left out of the model, its outcome is set by the test
    string     note;

    function new();
      id = 0;
      lane = 0;
      sa = 0;
      tag = 0;
      uncertain = 0;
      datagram = -1;
      set = -1;
      chunks = 0;
      first_word_time = 0;
      last_word_time = 0;
      last_word_cycle = 0;
      sent = 0;
      unmodeled = 0;
      note = "";
    endfunction
  endclass

  // EXPECTED EGRESS PACKET
  class fre_expect;
    int        id;
    int        lane;           // lane whose order it keeps, -1 for none
    bit [15:0] sa;
    bit        reassembled;
    bit        error;
    byte_q_t   data;
    byte_q_t   full;           // the packet as sent, for one that a reset may cut
    byte_q_t   pad;            // bytes after the end in its last lane word, as received
    bit        optional;       // may be missing
    bit        uncertain;      // as sent, or cut by a lane reset
    int        chunks;         // chunks held until it leaves
    int        set;
    int        tag;
    int        fragments;
    int        datagram;       // generator's datagram number
    longint    complete_cycle; // core cycle of the completing fragment's last word
    longint    complete_time;
    string     note;

    function new();
      id = 0;
      lane = -1;
      sa = 0;
      reassembled = 0;
      error = 0;
      optional = 0;
      uncertain = 0;
      chunks = 0;
      set = -1;
      tag = 0;
      fragments = 0;
      datagram = -1;
      complete_cycle = 0;
      complete_time = 0;
      note = "";
    endfunction

    function string describe();
      return $sformatf("%s id %0d sa %04x lane %0d %0d bytes%s%s%s", reassembled ? "datagram" : "packet",
                       id, sa, lane, data.size(), error ? " error" : "", optional ? " optional" : "",
                       note != "" ? {" (", note, ")"} : "");
    endfunction
  endclass

  // DATAGRAM CONTEXT
  class fre_context;
    bit [103:0] key;
    longint     born;          // core cycle of the first fragment
    int         hole_first[$];
    int         hole_last[$];
    int         chunks;
    bit         have_header;
    byte_q_t    header;
    byte_q_t    piece[int];    // payload by offset unit
    int         data_end;      // datagram data bytes, known with the last fragment
    int         lanes;         // lanes that sent its fragments, one bit each
    int         fragments;
    int         first_id;
    int         tag;
    int         datagram;

    function new(bit [103:0] k, longint cycle);
      key = k;
      born = cycle;
      hole_first.push_back(0);
      hole_last.push_back(TOP_UNIT);
      chunks = 0;
      have_header = 0;
      data_end = -1;
      lanes = 0;
      fragments = 0;
      first_id = -1;
      tag = 0;
      datagram = -1;
    endfunction
  endclass

  // RECEIVER STATE OF ONE LANE
  class fre_receiver;
    bit        in_packet;
    bit [15:0] sa;
    byte_q_t   bytes;
    byte_q_t   pad;
    bit        error;
    fre_packet meta;
    bit        uncertain;

    function new();
      in_packet = 0;
      sa = 0;
      error = 0;
      meta = null;
      uncertain = 0;
    endfunction
  endclass

  // MODEL
  class fre_model;
    // configuration
    int unsigned age_tick;
    int unsigned timeout;
    int unsigned min_age;
    int unsigned low_water;
    int unsigned high_water;
    int unsigned max_chunks;

    // counters as a range, for events that a reset may or may not have let through
    longint unsigned count_low[int];
    longint unsigned count_high[int];

    // state
    fre_context  way[64][2];
    int          free_chunks;
    int          held_chunks;   // chunks of completed datagrams not yet sent
    fre_receiver receiver[4];
    bit          pressure_request;

    // expectations
    fre_expect   bypass_queue[4][$];
    fre_expect   datagram_queue[4][$];
    fre_expect   pool[$];

    longint      now_cycle;
    longint      now_time;
    int          errors;
    bit          verbose;

    function new();
      verbose = 0;
      errors = 0;
      now_cycle = 0;
      now_time = 0;
      for (int l = 0; l < 4; l++) receiver[l] = new();
      chip_reset();
    endfunction

    function void chip_reset();
      age_tick = 1023;
      timeout = 2000;
      min_age = 16;
      low_water = 32;
      high_water = 120;
      max_chunks = 448;
      for (int a = COUNTER_FIRST; a <= COUNTER_LAST; a++) begin
        count_low[a] = 0;
        count_high[a] = 0;
      end
      for (int s = 0; s < 64; s++) begin
        way[s][0] = null;
        way[s][1] = null;
      end
      free_chunks = CHUNK_COUNT;
      held_chunks = 0;
      pressure_request = 0;
      for (int l = 0; l < 4; l++) begin
        receiver[l].in_packet = 0;
        receiver[l].uncertain = 0;
        receiver[l].meta = null;
        bypass_queue[l].delete();
        datagram_queue[l].delete();
      end
      pool.delete();
    endfunction

    // A lane reset can cut or lose every packet of the lane that has not left,
    // so from here those packets are optional.
    function void lane_window_begin(int lane);
      fre_receiver rx;
      rx = receiver[lane];
      if (rx.in_packet) begin
        rx.in_packet = 0;
        rx.uncertain = 1;
        deliver(lane, rx, 1);
      end
      foreach (bypass_queue[lane][i]) begin
        fre_expect e;
        e = bypass_queue[lane][i];
        if (!e.optional) begin
          e.optional = 1;
          e.uncertain = 1;
          count_low[REG_LANE_PACKETS + lane] = count_low[REG_LANE_PACKETS + lane] - 1;
          count_low[REG_BYPASS_PACKETS] = count_low[REG_BYPASS_PACKETS] - 1;
          if (e.error) count_low[REG_LANE_ERRORS + lane] = count_low[REG_LANE_ERRORS + lane] - 1;
          else count_high[REG_LANE_ERRORS + lane] = count_high[REG_LANE_ERRORS + lane] + 1;
        end
      end
    endfunction

    // REGISTER WRITES
    function void write_register(int addr, bit [31:0] data);
      case (addr)
        REG_AGE_TICK:   age_tick = data[15:0];
        REG_TIMEOUT:    timeout = data[15:0];
        REG_MIN_AGE:    min_age = data[15:0];
        REG_LOW_WATER:  low_water = data[9:0];
        REG_HIGH_WATER: high_water = data[7:0];
        REG_MAX_CHUNKS: max_chunks = (data[8:0] > MAX_CHUNKS_CAP) ? MAX_CHUNKS_CAP : data[8:0];
        default: begin
          if (addr >= COUNTER_FIRST && addr <= COUNTER_LAST) begin
            count_low[addr] = 0;
            count_high[addr] = 0;
          end
        end
      endcase
    endfunction

    // Value a register must read in a quiet block, or -1 where it is not predicted.
    function longint register_value(int addr);
      case (addr)
        REG_AGE_TICK:        return age_tick;
        REG_TIMEOUT:         return timeout;
        REG_MIN_AGE:         return min_age;
        REG_LOW_WATER:       return low_water;
        REG_HIGH_WATER:      return high_water;
        REG_MAX_CHUNKS:      return max_chunks;
        REG_FREE_CHUNKS:     return free_chunks - held_chunks;
        REG_ACTIVE_CONTEXTS: return active_contexts();
        default:             return -1;
      endcase
    endfunction

    function void count(int addr, bit certain = 1);
      if (certain) count_low[addr] = count_low[addr] + 1;
      count_high[addr] = count_high[addr] + 1;
    endfunction

    function int active_contexts();
      int n;
      n = 0;
      for (int s = 0; s < 64; s++) begin
        if (way[s][0] != null) n++;
        if (way[s][1] != null) n++;
      end
      return n;
    endfunction

    function int set_users(int s);
      return (way[s][0] != null) + (way[s][1] != null);
    endfunction

    function void report_error(string message);
      errors++;
      $display("[%0t] MODEL ERROR %s", $realtime, message);
    endfunction

    // LANE WORDS
    // Called for every valid or idle word that a cluster drives, in lane order.
    function void lane_word(int lane, bit [71:0] word, fre_packet meta, bit ignored);
      fre_receiver rx;
      int count;
      rx = receiver[lane];
      if (ignored) return;
      if (!word[64]) return;
      if (^word == 1'b0) begin
        if (rx.in_packet) begin
          rx.in_packet = 0;
          deliver(lane, rx, 1);
        end
        return;
      end
      if (word[65]) begin
        if (rx.in_packet) begin
          rx.in_packet = 0;
          rx.error = 1;
          deliver(lane, rx, 1);
        end
        rx.in_packet = 1;
        rx.sa = word[63:48];
        rx.bytes.delete();
        rx.error = word[70];
        rx.meta = meta;
        rx.uncertain = (meta != null) ? meta.uncertain : 1;
        return;
      end
      if (!rx.in_packet) return;
      count = word[66] ? int'(word[69:67]) + 1 : 8;
      for (int i = 0; i < count; i++) rx.bytes.push_back(word[63 - 8 * i -: 8]);
      rx.pad.delete();
      for (int i = count; i < 8; i++) rx.pad.push_back(word[63 - 8 * i -: 8]);
      if (word[70]) rx.error = 1;
      if (rx.meta != null && rx.meta.uncertain) rx.uncertain = 1;
      if (word[66]) begin
        rx.in_packet = 0;
        deliver(lane, rx, 0);
      end
    endfunction

    // The receiver hands a packet to the core. A packet that the receiver ends
    // early keeps the whole words received before the fault, with a single
    // zero byte when they fill their last beat, and one that has no data word
    // yet is dropped without being counted.
    function void deliver(int lane, fre_receiver rx, bit cut);
      bit        error;
      bit        uncertain;
      byte_q_t   bytes;
      fre_packet meta;
      meta = rx.meta;
      error = rx.error | cut;
      uncertain = rx.uncertain;
      bytes = rx.bytes;
      if (cut) begin
        if (bytes.size() == 0) return;
        if (bytes.size() % 32 == 0) bytes.push_back(8'h00);
      end
      count(REG_LANE_PACKETS + lane, !uncertain);
      if (error) count(REG_LANE_ERRORS + lane, !uncertain);
      else if (uncertain) count(REG_LANE_ERRORS + lane, 0);
      if (!header_ok(bytes)) begin
        bypass(lane, rx.sa, bytes, 1, uncertain, meta);
        if (!cut) bypass_queue[lane][$].pad = rx.pad;
        return;
      end
      if (ip_more_fragments(bytes) || ip_offset(bytes) != 0) begin
        if (uncertain) begin
          error_uncertain_fragment(meta);
          return;
        end
        fragment(lane, rx.sa, bytes, error, meta);
        return;
      end
      bypass(lane, rx.sa, bytes, error || bytes.size() != ip_total_length(bytes), uncertain, meta);
      if (!cut) bypass_queue[lane][$].pad = rx.pad;
    endfunction

    // A fragment that a reset may or may not have let through leaves its
    // datagram unknown; the bench keeps such fragments away from resets,
    // unless pause told the cluster otherwise.
    function void error_uncertain_fragment(fre_packet meta);
      count(REG_FRAGMENTS_BAD, 0);
      count(REG_FRAGMENTS_ACCEPTED, 0);
      if (meta != null)
        $display("[%0t] model: fragment %0d sent across a reset (words %0d to %0d ps) is left out",
                 $realtime, meta.id, meta.first_word_time, meta.last_word_time);
    endfunction

    function void bypass(int lane, bit [15:0] sa, const ref byte_q_t bytes, input bit error,
                         input bit uncertain, input fre_packet meta);
      fre_expect e;
      e = new();
      e.id = (meta != null) ? meta.id : -1;
      e.lane = lane;
      e.sa = sa;
      e.reassembled = 0;
      e.error = error;
      e.data = bytes;
      e.full = (meta != null) ? meta.bytes : bytes;
      e.tag = (meta != null) ? meta.tag : 0;
      e.note = (meta != null) ? meta.note : "";
      if (uncertain) begin
        e.optional = 1;
        e.uncertain = 1;
      end
      if (meta != null) begin
        e.complete_cycle = meta.last_word_cycle;
        e.complete_time = meta.last_word_time;
      end
      count(REG_BYPASS_PACKETS, !uncertain);
      bypass_queue[lane].push_back(e);
    endfunction

    // FRAGMENTS
    function void fragment(int lane, bit [15:0] sa, const ref byte_q_t bytes, input bit error,
                           input fre_packet meta);
      int         ihl;
      int         total;
      int         payload;
      int         offset;
      bit         more;
      bit [103:0] key;
      int         s;
      int         w;
      int         need;
      int         first;
      int         last;
      int         h;
      int         new_first[$];
      int         new_last[$];
      fre_context c;
      bit         created;

      ihl = ip_ihl(bytes);
      total = ip_total_length(bytes);
      offset = ip_offset(bytes);
      more = ip_more_fragments(bytes);

      // discarded before lookup
      if (error || bytes.size() != total) begin
        count(REG_FRAGMENTS_BAD);
        return;
      end
      payload = total - ihl * 4;
      if (payload == 0) begin
        count(REG_FRAGMENTS_BAD);
        return;
      end

      // lookup
      key = ip_key(bytes, sa);
      s = key_set(key);
      w = -1;
      for (int i = 0; i < 2; i++) begin
        if (way[s][i] != null && way[s][i].key == key) w = i;
      end
      created = 0;
      if (w < 0) begin
        if (way[s][0] == null) w = 0;
        else if (way[s][1] == null) w = 1;
        else begin
          int older;
          older = (way[s][1].born < way[s][0].born) ? 1 : 0;
          if (way[s][0].born == way[s][1].born)
            report_error($sformatf("set %0d holds two contexts of one age", s));
          if (age_of(way[s][older]) > longint'(min_age)) begin
            evict(s, older, REG_EVICTIONS_SET);
            w = older;
          end
          else begin
            count(REG_FRAGMENTS_SET_FULL);
            return;
          end
        end
        created = 1;
      end

      // a new datagram stays aside until its first fragment commits
      if (created) begin
        c = new(key, now_cycle);
        c.first_id = (meta != null) ? meta.id : -1;
        c.tag = (meta != null) ? meta.tag : 0;
        c.datagram = (meta != null) ? meta.datagram : -1;
      end
      else c = way[s][w];

      // datagram rules
      need = (payload + ((offset == 0) ? ihl * 4 : 0) + 63) / 64;
      first = offset;
      last = offset + (payload + 7) / 8 - 1;
      if (more && payload % 8 != 0) begin
        reject(s, w, created, "payload not a multiple of 8");
        return;
      end
      if (((offset * 8 + payload > c.data_end) ? offset * 8 + payload : c.data_end) +
          ((offset == 0) ? ihl * 4 : (c.have_header ? c.header.size() : 20)) > 65535) begin
        reject(s, w, created, "longer than 65535");
        return;
      end
      h = -1;
      for (int i = 0; i < c.hole_first.size(); i++) begin
        if (c.hole_first[i] <= first && last <= c.hole_last[i]) h = i;
      end
      if (h < 0) begin
        reject(s, w, created, "overlap");
        return;
      end
      if (!more && c.hole_last[h] != TOP_UNIT) begin
        reject(s, w, created, "last fragment outside the open hole");
        return;
      end
      for (int i = 0; i < c.hole_first.size(); i++) begin
        if (i != h) begin
          new_first.push_back(c.hole_first[i]);
          new_last.push_back(c.hole_last[i]);
        end
        else begin
          if (first > c.hole_first[i]) begin
            new_first.push_back(c.hole_first[i]);
            new_last.push_back(first - 1);
          end
          if (more && last < c.hole_last[i]) begin
            new_first.push_back(last + 1);
            new_last.push_back(c.hole_last[i]);
          end
        end
      end
      if (new_first.size() > MAX_HOLES) begin
        reject(s, w, created, "eighth hole");
        return;
      end
      if (c.chunks + need > int'(max_chunks)) begin
        reject(s, w, created, "more chunks than MAX_CHUNKS");
        return;
      end

      // chunks
      if (need > free_chunks - held_chunks) begin
        count(REG_FRAGMENTS_NO_CHUNKS);
        pressure_request = 1;
        return;
      end

      // commit
      if (created) way[s][w] = c;
      c.hole_first = new_first;
      c.hole_last = new_last;
      c.chunks += need;
      free_chunks -= need;
      c.fragments++;
      c.lanes |= 1 << lane;
      count(REG_FRAGMENTS_ACCEPTED);
      begin
        byte_q_t p;
        for (int i = ihl * 4; i < total; i++) p.push_back(bytes[i]);
        c.piece[offset] = p;
      end
      if (offset == 0) begin
        c.have_header = 1;
        c.header.delete();
        for (int i = 0; i < ihl * 4; i++) c.header.push_back(bytes[i]);
      end
      if (!more) c.data_end = offset * 8 + payload;
      if (c.hole_first.size() == 0) complete(s, w, lane, meta);
    endfunction

    function longint age_of(fre_context c);
      return (now_cycle - c.born) / (longint'(age_tick) + 1);
    endfunction

    function void complete(int s, int w, int lane, fre_packet meta);
      fre_context c;
      fre_expect  e;
      byte_q_t    d;
      bit [15:0]  old_length;
      bit [15:0]  new_length;
      bit [15:0]  old_flags;
      bit [15:0]  new_flags;
      bit [15:0]  checksum;
      int         at;
      c = way[s][w];
      d = c.header;
      old_length = {d[2], d[3]};
      old_flags = {d[6], d[7]};
      new_length = c.header.size() + c.data_end;
      new_flags = old_flags & 16'hc000;
      checksum = checksum_update({d[10], d[11]}, old_length, new_length, old_flags, new_flags);
      d[2] = new_length[15:8];
      d[3] = new_length[7:0];
      d[6] = new_flags[15:8];
      d[7] = new_flags[7:0];
      d[10] = checksum[15:8];
      d[11] = checksum[7:0];
      at = 0;
      while (at * 8 < c.data_end) begin
        byte_q_t p;
        if (!c.piece.exists(at)) begin
          report_error($sformatf("datagram of set %0d has no piece at unit %0d", s, at));
          break;
        end
        p = c.piece[at];
        foreach (p[i]) d.push_back(p[i]);
        at += (p.size() + 7) / 8;
      end
      e = new();
      e.id = c.first_id;
      e.sa = c.key[103:88];
      e.reassembled = 1;
      e.error = 0;
      e.data = d;
      e.chunks = c.chunks;
      e.set = s;
      e.tag = c.tag;
      e.fragments = c.fragments;
      e.datagram = c.datagram;
      e.lane = ($countones(c.lanes) == 1) ? lane : -1;
      if (meta != null) begin
        e.complete_cycle = meta.last_word_cycle;
        e.complete_time = meta.last_word_time;
      end
      held_chunks += c.chunks;
      free_chunks += c.chunks;
      way[s][w] = null;
      count(REG_DATAGRAMS_DONE);
      if (e.lane >= 0) datagram_queue[lane].push_back(e);
      else pool.push_back(e);
    endfunction

    // The scoreboard reports a reassembled datagram leaving.
    function void datagram_sent(fre_expect e);
      held_chunks -= e.chunks;
      if (held_chunks < 0) report_error("more chunks sent than held");
    endfunction

    // A rule drops the datagram; one that the fragment would have opened is
    // counted as dropped too.
    function void reject(int s, int w, bit created, string why);
      if (!created) begin
        drop(s, w, why);
        return;
      end
      if (verbose) $display("[%0t] model drops a new datagram in set %0d: %s", $realtime, s, why);
      count(REG_DATAGRAMS_DROPPED);
    endfunction

    function void drop(int s, int w, string why);
      if (verbose) $display("[%0t] model drops set %0d way %0d: %s", $realtime, s, w, why);
      free_chunks += way[s][w].chunks;
      way[s][w] = null;
      count(REG_DATAGRAMS_DROPPED);
    endfunction

    function void evict(int s, int w, int counter);
      if (verbose) $display("[%0t] model evicts set %0d way %0d (%s)", $realtime, s, w,
                            counter_name(counter));
      free_chunks += way[s][w].chunks;
      way[s][w] = null;
      count(counter);
    endfunction

    // EVICTION SCAN
    // Called by the bench only in settled states, at least one whole tick and
    // scan pass away from every boundary it decides.
    function void evict_timeouts();
      if (timeout == 0) return;
      for (int s = 0; s < 64; s++) begin
        for (int w = 0; w < 2; w++) begin
          if (way[s][w] != null && age_of(way[s][w]) > longint'(timeout))
            evict(s, w, REG_EVICTIONS_TIMEOUT);
        end
      end
    endfunction

    function void evict_pressure();
      while ((free_chunks - held_chunks < int'(low_water) || active_contexts() > int'(high_water)) ||
             pressure_request) begin
        int bs;
        int bw;
        bs = -1;
        bw = -1;
        for (int s = 0; s < 64; s++) begin
          for (int w = 0; w < 2; w++) begin
            if (way[s][w] != null && (bs < 0 || way[s][w].born < way[bs][bw].born)) begin
              bs = s;
              bw = w;
            end
          end
        end
        pressure_request = 0;
        if (bs < 0) break;
        evict(bs, bw, REG_EVICTIONS_PRESSURE);
      end
      pressure_request = 0;
    endfunction

    // Evicts the context of a generator datagram, when the bench knows it is gone.
    function int evict_datagram(int number, int counter);
      for (int s = 0; s < 64; s++) begin
        for (int w = 0; w < 2; w++) begin
          if (way[s][w] != null && way[s][w].datagram == number) begin
            evict(s, w, counter);
            return 1;
          end
        end
      end
      report_error($sformatf("no context of datagram %0d to evict", number));
      return 0;
    endfunction

    function bit has_datagram(int number);
      for (int s = 0; s < 64; s++)
        for (int w = 0; w < 2; w++)
          if (way[s][w] != null && way[s][w].datagram == number) return 1;
      return 0;
    endfunction

    function longint datagram_age(int number);
      for (int s = 0; s < 64; s++)
        for (int w = 0; w < 2; w++)
          if (way[s][w] != null && way[s][w].datagram == number) return age_of(way[s][w]);
      return -1;
    endfunction

    // Evicts every context, as a short timeout does at the end of a run.
    function int evict_all(int counter);
      int n;
      n = 0;
      for (int s = 0; s < 64; s++) begin
        for (int w = 0; w < 2; w++) begin
          if (way[s][w] != null) begin
            evict(s, w, counter);
            n++;
          end
        end
      end
      return n;
    endfunction

    function int outstanding(bit required_only);
      int n;
      n = 0;
      for (int l = 0; l < 4; l++) begin
        foreach (bypass_queue[l][i]) if (!required_only || !bypass_queue[l][i].optional) n++;
        foreach (datagram_queue[l][i]) if (!required_only || !datagram_queue[l][i].optional) n++;
      end
      foreach (pool[i]) if (!required_only || !pool[i].optional) n++;
      return n;
    endfunction
  endclass

endpackage
