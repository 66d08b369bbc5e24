// Cases of the core unit bench.

// DATAGRAMS AND FRAGMENTS
typedef struct {
  int ihl;
  int id;
  int proto;
  logic [31:0] src;
  logic [31:0] dst;
  logic [15:0] sa;
  bytes_t payload;
  int cuts[$];        // fragment starts in 8-byte units, ascending, first is 0
  bit df;
} datagram_t;

function automatic bytes_t fragment_bytes(datagram_t d, int k);
  int from = d.cuts[k] * 8;
  int to = (k + 1 < d.cuts.size()) ? d.cuts[k + 1] * 8 : d.payload.size();
  int ihl = (k == 0) ? d.ihl : 5;
  bit mf = (k + 1 < d.cuts.size());
  return ipv4(ihl, ihl * 4 + (to - from), d.id, mf, d.cuts[k], d.proto, d.src, d.dst, slice(d.payload, from, to - from), d.df);
endfunction

function automatic bytes_t datagram_bytes(datagram_t d);
  return expect_datagram(d.ihl, d.id, d.proto, d.src, d.dst, d.payload, d.df);
endfunction

function automatic datagram_t make_datagram(int ihl, int id, int size, int pieces, int seed, logic [15:0] sa);
  datagram_t d;
  d.ihl = ihl; d.id = id; d.proto = 17; d.src = 32'h0a010000 + seed; d.dst = 32'h0a020000 + 3 * seed;
  d.sa = sa; d.payload = pattern(size, seed); d.df = 0;
  d.cuts = {0};
  for (int k = 1; k < pieces; k++) d.cuts.push_back(k * ((size / 8) / pieces));
  return d;
endfunction

task automatic send_datagram(datagram_t d, int order[$]);
  foreach (order[i]) send(fragment_bytes(d, order[i]), d.sa);
endtask

task automatic case_in_order_and_reverse();
  datagram_t d;
  d = make_datagram(5, 100, 200, 3, 3, 16'h0011);
  send_datagram(d, {0, 1, 2});
  check_packet("three in order", datagram_bytes(d), d.sa, 1);
  d = make_datagram(5, 101, 200, 3, 4, 16'h0011);
  send_datagram(d, {2, 1, 0});
  check_packet("three reversed", datagram_bytes(d), d.sa, 1);
  d = make_datagram(5, 102, 400, 5, 5, 16'h0012);
  send_datagram(d, {4, 0, 2, 1, 3});
  check_packet("five mixed", datagram_bytes(d), d.sa, 1);
  d = make_datagram(5, 103, 400, 5, 6, 16'h0012);
  send_datagram(d, {1, 3, 0, 4, 2});
  check_packet("five middle last", datagram_bytes(d), d.sa, 1);
endtask

task automatic case_options();
  datagram_t d;
  for (int ihl = 5; ihl <= 15; ihl++) begin
    d = make_datagram(ihl, 200 + ihl, 160 + 8 * ihl, 3, 10 + ihl, 16'h0020);
    send_datagram(d, {1, 2, 0});
    check_packet($sformatf("options ihl %0d", ihl), datagram_bytes(d), d.sa, 1);
  end
endtask

// Non-first fragments that carry options of their own are stripped by their own length.
task automatic case_stripped_options();
  datagram_t d;
  bytes_t f;
  d = make_datagram(5, 230, 96, 2, 31, 16'h0021);
  for (int ihl = 6; ihl <= 15; ihl++) begin
    d.id = 230 + ihl;
    send(fragment_bytes(d, 0), d.sa);
    f = ipv4(ihl, ihl * 4 + 48, d.id, 0, 6, d.proto, d.src, d.dst, slice(d.payload, 48, 48));
    send(f, d.sa);
    check_packet($sformatf("stripped ihl %0d", ihl), datagram_bytes(d), d.sa, 1);
  end
endtask

task automatic case_single_beat_latency();
  datagram_t d;
  int worst = 0;
  for (int gap = 0; gap < 4; gap++) begin
    d = make_datagram(5, 300 + gap, 16, 2, 20 + gap, 16'h0030);
    send(fragment_bytes(d, 1), d.sa);
    idle(20 + gap);
    send(fragment_bytes(d, 0), d.sa);
    check_packet("single beat head", datagram_bytes(d), d.sa, 1);
    if (latency_last > worst) worst = latency_last;
    d = make_datagram(5, 310 + gap, 16, 2, 24 + gap, 16'h0030);
    send(fragment_bytes(d, 0), d.sa);
    idle(20 + gap);
    send(fragment_bytes(d, 1), d.sa);
    check_packet("single beat tail", datagram_bytes(d), d.sa, 1);
    if (latency_last > worst) worst = latency_last;
    d = make_datagram(5, 320 + gap, 24, 3, 28 + gap, 16'h0030);
    send_datagram(d, {0, 2});
    idle(20 + gap);
    send_datagram(d, {1});
    check_packet("single beat middle", datagram_bytes(d), d.sa, 1);
    if (latency_last > worst) worst = latency_last;
  end
  $display("single-beat worst latency %0d", worst);
  if (worst > 11) begin $display("FAIL latency over budget"); errors++; end
endtask

task automatic case_faults();
  datagram_t d;
  bytes_t f;
  int bad0;
  // error flag on the middle fragment, then the good one
  d = make_datagram(5, 400, 240, 3, 40, 16'h0040);
  bad0 = n_bad;
  send_datagram(d, {0, 2});
  send(fragment_bytes(d, 1), d.sa, 1);
  send(fragment_bytes(d, 1), d.sa);
  check_packet("error fragment discarded", datagram_bytes(d), d.sa, 1);
  // short packet: total length says more than arrives
  d = make_datagram(5, 401, 240, 3, 41, 16'h0040);
  send_datagram(d, {0, 2});
  f = fragment_bytes(d, 1);
  f = slice(f, 0, f.size() - 16);
  send(f, d.sa);
  f = fragment_bytes(d, 1);
  f.push_back(8'hee); f.push_back(8'hee); f.push_back(8'hee); f.push_back(8'hee);
  send(f, d.sa);
  send(fragment_bytes(d, 1), d.sa);
  check_packet("short and long fragments discarded", datagram_bytes(d), d.sa, 1);
  // zero payload fragment
  f = ipv4(5, 20, 402, 1, 4, 17, 32'h01010101, 32'h02020202, pattern(0, 0));
  send(f, 16'h0040);
  expect_nothing("zero payload", 30);
  if (n_bad != bad0 + 4) begin $display("FAIL bad count %0d expected %0d", n_bad - bad0, 4); errors++; end
endtask

task automatic case_drops();
  datagram_t d;
  bytes_t f;
  int dropped0 = n_dropped;
  // overlap
  d = make_datagram(5, 500, 240, 3, 50, 16'h0050);
  send_datagram(d, {0});
  f = ipv4(5, 20 + 16, d.id, 1, d.cuts[1] - 1, d.proto, d.src, d.dst, pattern(16, 1));
  send(f, d.sa);
  send_datagram(d, {1, 2});
  expect_nothing("overlap drop", 60);
  // the later fragments started a new context: finish it so it leaves
  send_datagram(d, {0});
  check_packet("after overlap", datagram_bytes(d), d.sa, 1);
  // two final fragments with different ends
  d = make_datagram(5, 501, 160, 4, 51, 16'h0050);
  send_datagram(d, {3});
  f = ipv4(5, 20 + 8 * (d.cuts[3] - d.cuts[2]), d.id, 0, d.cuts[2], d.proto, d.src, d.dst,
           slice(d.payload, 8 * d.cuts[2], 8 * (d.cuts[3] - d.cuts[2])));
  send(f, d.sa);
  expect_nothing("second final", 40);
  // non-final fragment not a multiple of 8
  f = ipv4(5, 20 + 12, 502, 1, 0, 17, 32'h01010101, 32'h02020202, pattern(12, 2));
  send(f, 16'h0050);
  expect_nothing("odd payload", 40);
  if (n_dropped != dropped0 + 3) begin $display("FAIL drop count %0d expected 3", n_dropped - dropped0); errors++; end
  send_datagram(d, {3, 1, 0, 2});
  check_packet("after second final", datagram_bytes(d), d.sa, 1);
endtask

task automatic case_bypass_faults();
  bytes_t a;
  a = ipv4(5, 100, 1, 0, 0, 6, 32'h01020304, 32'h05060708, pattern(80, 3));
  a[0] = 8'h65;
  send(a, 16'h0060);
  check_packet("version 6", a, 16'h0060, 0, 1);
  a = ipv4(5, 100, 1, 0, 0, 6, 32'h01020304, 32'h05060708, pattern(70, 3));
  send(a, 16'h0060);
  check_packet("length mismatch", a, 16'h0060, 0, 1);
  a = ipv4(5, 100, 1, 0, 0, 6, 32'h01020304, 32'h05060708, pattern(80, 4));
  send(a, 16'h0061, 1);
  check_packet("cluster error", a, 16'h0061, 0, 1);
  a = ipv4(15, 100, 1, 1, 0, 6, 32'h01020304, 32'h05060708, pattern(40, 4));
  a = slice(a, 0, 40);
  send(a, 16'h0062);
  check_packet("truncated header", a, 16'h0062, 0, 1);
  a = ipv4(5, 20, 1, 0, 0, 6, 32'h01020304, 32'h05060708, pattern(0, 0));
  send(a, 16'h0063);
  check_packet("header only", a, 16'h0063, 0, 0);
endtask

// RANDOM TRAFFIC
// Interleaved datagrams and bypass packets, each datagram of its own set within a batch.
function automatic int set_of(datagram_t d);
  logic [15:0] id = 16'(d.id);
  return int'(id[5:0] ^ id[11:6] ^ {2'b00, id[15:12]} ^ d.sa[5:0] ^ d.src[5:0] ^ d.dst[5:0] ^ 6'(d.proto));
endfunction

typedef struct { bytes_t data; logic [15:0] sa; } frame_t;

task automatic case_random(int batches, int per_batch, int seed);
  datagram_t ds[$];
  frame_t frames[$];
  bytes_t expected[$];
  logic [15:0] expected_sa[$];
  bit expected_re[$];
  int next_id = 1000 + seed * 97;
  void'($urandom(seed));
  for (int b = 0; b < batches; b++) begin
    bit used[64];
    ds = {}; frames = {};
    foreach (used[i]) used[i] = 0;
    for (int k = 0; k < per_batch; k++) begin
      datagram_t d;
      int size, pieces, units;
      do begin
        size = 8 + 8 * ($urandom % 200) + ($urandom % 8);
        d = make_datagram(5 + ($urandom % 4), next_id++, size, 1, $urandom % 1000, 16'($urandom));
      end while (used[set_of(d)]);
      used[set_of(d)] = 1;
      units = (size + 7) / 8;
      pieces = 2 + $urandom % 5;
      if (pieces > units) pieces = units;
      d.cuts = {0};
      for (int p = 1; p < pieces; p++) begin
        int c = d.cuts[d.cuts.size() - 1] + 1 + $urandom % ((units - d.cuts[d.cuts.size() - 1]) / (pieces - p + 1) + 1);
        if (c < units) d.cuts.push_back(c);
      end
      if (d.cuts.size() < 2) d.cuts.push_back(units - 1 > 0 ? units - 1 : 1);
      if (d.cuts[d.cuts.size() - 1] * 8 >= size) begin
        void'(d.cuts.pop_back());
      end
      if (d.cuts.size() < 2) begin
        k--; next_id++; used[set_of(d)] = 0; continue;
      end
      ds.push_back(d);
      for (int p = 0; p < d.cuts.size(); p++) begin
        frame_t f; f.data = fragment_bytes(d, p); f.sa = d.sa; frames.push_back(f);
      end
      expected.push_back(datagram_bytes(d)); expected_sa.push_back(d.sa); expected_re.push_back(1);
    end
    for (int k = 0; k < per_batch; k++) begin
      frame_t f;
      f.data = ipv4(5, 20 + 10 + $urandom % 300, 7, 0, 0, 6, 32'h01010101, 32'h02020202, pattern(0, 0));
      f.data = ipv4(5, f.data.size() + 0, 7, 0, 0, 6, 32'h01010101, 32'h02020202, pattern(0, 0));
      begin
        int n = 10 + $urandom % 300;
        f.data = ipv4(5, 20 + n, 7, 0, 0, 6, 32'h01010101, 32'h02020202, pattern(n, k + 3 * b));
      end
      f.sa = 16'($urandom);
      frames.push_back(f);
      expected.push_back(f.data); expected_sa.push_back(f.sa); expected_re.push_back(0);
    end
    frames.shuffle();
    foreach (frames[i]) begin
      send(frames[i].data, frames[i].sa);
      if ($urandom % 4 == 0) idle($urandom % 5);
    end
  end
  // match arrivals to expectations in any order
  begin
    int waited = 0;
    while (got.size() < expected.size() && waited < 20000) begin @(negedge clk); waited++; end
  end
  while (got.size() != 0) begin
    packet_t p = got.pop_front();
    int hit = -1;
    foreach (expected[i]) if (hit < 0 && expected[i] == p.data && expected_sa[i] == p.sa && expected_re[i] == p.reassembled) hit = i;
    if (hit < 0 || p.error) begin
      $display("FAIL random: unexpected packet of %0d bytes sa %h reassembled %0d error %0d", p.data.size(), p.sa, p.reassembled, p.error);
      errors++;
    end else begin
      expected.delete(hit); expected_sa.delete(hit); expected_re.delete(hit);
    end
  end
  if (expected.size() != 0) begin $display("FAIL random: %0d packets missing", expected.size()); errors++; end
endtask

// THROUGHPUT AND EVICTION
bit evict_watch = 0;
int evict_seen_at = 0;
always @(negedge clk) begin #0.2; if (evict_watch && ev_evict_timeout && evict_seen_at == 0) evict_seen_at = $time; end

task automatic case_burst(int frag_bytes, int count, int seed);
  frame_t frames[$];
  bytes_t expected[$];
  int start, stop, accepted0;
  for (int k = 0; k < count; k++) begin
    datagram_t d;
    int pay = frag_bytes - 20;
    d = make_datagram(5, 5000 + seed * 1000 + k, 2 * (pay & ~7), 2, seed * 50 + k, 16'(k));
    d.cuts = {0, (pay & ~7) / 8};
    for (int p = 0; p < 2; p++) begin
      frame_t f; f.data = fragment_bytes(d, p); f.sa = d.sa; frames.push_back(f);
    end
    expected.push_back(datagram_bytes(d));
  end
  accepted0 = n_accepted;
  start = $time;
  foreach (frames[i]) send(frames[i].data, frames[i].sa);
  stop = $time;
  $display("burst of %0d-byte fragments: %0d fragments in %0d cycles, %.3f per cycle",
           frag_bytes, frames.size(), stop - start, real'(frames.size()) / real'(stop - start));
  idle(200);
  if (n_accepted - accepted0 != frames.size()) begin $display("FAIL burst: accepted %0d of %0d", n_accepted - accepted0, frames.size()); errors++; end
  foreach (expected[i]) begin
    int hit = -1;
    foreach (got[j]) if (hit < 0 && got[j].data == expected[i]) hit = j;
    if (hit < 0) begin $display("FAIL burst: datagram %0d missing", i); errors++; end else got.delete(hit);
  end
  got = {};
endtask

// Datagrams of many 64-byte fragments.
task automatic case_long_datagrams(int count, int pieces);
  frame_t frames[$];
  bytes_t expected[$];
  int start, stop;
  for (int k = 0; k < count; k++) begin
    datagram_t d = make_datagram(5, 7000 + k, 40 * pieces, pieces, 300 + k, 16'(k));
    for (int p = 0; p < pieces; p++) d.cuts[p] = 5 * p;
    for (int p = 0; p < pieces; p++) begin
      frame_t f; f.data = fragment_bytes(d, p); f.sa = d.sa; frames.push_back(f);
    end
    expected.push_back(datagram_bytes(d));
  end
  start = $time;
  foreach (frames[i]) send(frames[i].data, frames[i].sa);
  stop = $time;
  $display("%0d datagrams of %0d 64-byte fragments: %.3f fragments per cycle", count, pieces,
           real'(frames.size()) / real'(stop - start));
  idle(300);
  foreach (expected[i]) begin
    int hit = -1;
    foreach (got[j]) if (hit < 0 && got[j].data == expected[i]) hit = j;
    if (hit < 0) begin $display("FAIL long datagrams: %0d missing", i); errors++; end else got.delete(hit);
  end
  got = {};
endtask

// The top-level fragment-rate shape: 24-byte header and 40 bytes, then 32-byte header and 32.
task automatic case_rate_shape(int count);
  frame_t frames[$];
  int start, stop;
  for (int k = 0; k < count; k++) begin
    datagram_t d = make_datagram(6, 7500 + k, 72, 2, 700 + k, 16'(k));
    bytes_t f;
    frame_t fr;
    d.cuts = {0, 5};
    fr.data = fragment_bytes(d, 0); fr.sa = d.sa; frames.push_back(fr);
    fr.data = ipv4(8, 32 + 32, d.id, 0, 5, d.proto, d.src, d.dst, slice(d.payload, 40, 32));
    frames.push_back(fr);
  end
  start = $time;
  foreach (frames[i]) send(frames[i].data, frames[i].sa);
  stop = $time;
  $display("rate shape: %0d fragments in %0d cycles, %.1f cycles per 100", frames.size(), stop - start,
           100.0 * real'(stop - start) / real'(frames.size()));
  idle(300);
  got = {};
endtask

// 92-byte fragments of long datagrams, so the emitter is mostly idle while they arrive.
task automatic case_writer_rate(int count, int pieces);
  frame_t frames[$];
  int start, stop;
  for (int k = 0; k < count; k++) begin
    datagram_t d = make_datagram(5, 7800 + k, 72 * pieces, pieces, 800 + k, 16'(k));
    for (int p = 0; p < pieces; p++) d.cuts[p] = 9 * p;
    for (int p = 0; p < pieces; p++) begin
      frame_t f; f.data = fragment_bytes(d, p); f.sa = d.sa; frames.push_back(f);
    end
  end
  start = $time;
  foreach (frames[i]) send(frames[i].data, frames[i].sa);
  stop = $time;
  $display("92-byte fragments in datagrams of %0d: %.3f beats per cycle", pieces,
           3.0 * real'(frames.size()) / real'(stop - start));
  idle(400);
  got = {};
endtask

task automatic case_timeout();
  datagram_t d;
  int t0 = n_ev_timeout;
  cfg_age_tick = 16'd0;
  cfg_timeout = 16'd400;
  d = make_datagram(5, 6000, 400, 3, 60, 16'h0070);
  send_datagram(d, {0, 2});
  if (active_contexts != 1) begin $display("FAIL timeout: active %0d", active_contexts); errors++; end
  idle(1200);
  if (n_ev_timeout != t0 + 1) begin $display("FAIL timeout: evictions %0d", n_ev_timeout - t0); errors++; end
  if (free_chunks != 512 || active_contexts != 0) begin $display("FAIL timeout: free %0d active %0d", free_chunks, active_contexts); errors++; end
  send_datagram(d, {1});
  idle(1000);
  expect_nothing("timed out datagram", 10);
  cfg_age_tick = 16'd1023;
  cfg_timeout = 16'd2000;
  idle(200);
endtask

// Datagrams A and B share a set. B times out while a long, slow fragment of A is between its
// lookup and its commit, and A times out too. Neither eviction may be undone by A's commit.
task automatic case_evict_inflight();
  datagram_t a, b;
  bytes_t f;
  int t0 = n_ev_timeout;
  cfg_age_tick = 16'd0;
  cfg_timeout = 16'd300;
  b = make_datagram(5, 6100, 400, 3, 61, 16'h0071);
  a = b;
  a.id = b.id ^ 16'h0041;   // same set, different key
  a.payload = pattern(3000, 62);
  a.cuts = {0, 185, 370};
  if (set_of(a) != set_of(b)) $display("note: sets differ %0d %0d", set_of(a), set_of(b));
  send_datagram(b, {0});
  idle(100);
  send_datagram(a, {2});
  // slow 1500-byte fragment: one beat every 16 cycles
  f = fragment_bytes(a, 1);
  for (int k = 0; k < (f.size() + 31) / 32; k++) begin
    logic [255:0] dd = '0;
    for (int i = 0; i < 32; i++) if (32*k + i < f.size()) dd[255 - 8*i -: 8] = f[32*k + i];
    in_valid = 1; in_data = dd; in_sop = (k == 0); in_eop = (k == (f.size() + 31) / 32 - 1);
    in_empty = (k == (f.size() + 31) / 32 - 1) ? 5'((32 - f.size() % 32) % 32) : 5'd0; in_sa = a.sa;
    #0.2;
    while (!in_ready) begin @(negedge clk); #0.2; end
    @(negedge clk);
    in_valid = 0;
    idle(15);
  end
  in_sop = 0; in_eop = 0;
  idle(1500);
  if (n_ev_timeout != t0 + 2) begin $display("FAIL inflight: evictions %0d", n_ev_timeout - t0); errors++; end
  if (free_chunks != 512 || active_contexts != 0) begin $display("FAIL inflight: free %0d active %0d", free_chunks, active_contexts); errors++; end
  send_datagram(a, {0});
  send_datagram(b, {1, 2});
  idle(100);
  expect_nothing("evicted datagrams stay evicted", 10);
  idle(1500);
  if (free_chunks != 512 || active_contexts != 0) begin $display("FAIL inflight end: free %0d active %0d", free_chunks, active_contexts); errors++; end
  cfg_age_tick = 16'd1023;
  cfg_timeout = 16'd2000;
endtask

task automatic case_set_full();
  datagram_t d[3];
  int full0 = n_set_full, evs0 = n_ev_set;
  for (int k = 0; k < 3; k++) begin
    d[k] = make_datagram(5, 6200 ^ (16'h0041 << k), 160, 2, 63, 16'h0072);
    send_datagram(d[k], {1});
  end
  idle(20);
  if (n_set_full != full0 + 1) begin $display("FAIL set full: %0d", n_set_full - full0); errors++; end
  cfg_min_age = 16'd0;
  cfg_age_tick = 16'd0;
  idle(10);
  send_datagram(d[2], {1});
  idle(20);
  if (n_ev_set != evs0 + 1) begin $display("FAIL set evict: %0d", n_ev_set - evs0); errors++; end
  send_datagram(d[2], {0});
  check_packet("after set eviction", datagram_bytes(d[2]), d[2].sa, 1);
  send_datagram(d[1], {0});
  check_packet("other way kept", datagram_bytes(d[1]), d[1].sa, 1);
  cfg_min_age = 16'd16;
  cfg_age_tick = 16'd1023;
  idle(50);
  if (free_chunks != 512 || active_contexts != 0) begin $display("FAIL set full end: free %0d active %0d", free_chunks, active_contexts); errors++; end
endtask

task automatic case_max_chunks();
  datagram_t d;
  int dropped0 = n_dropped;
  cfg_max_chunks = 9'd5;
  d = make_datagram(5, 6300, 600, 3, 64, 16'h0073);
  send_datagram(d, {0, 1, 2});
  expect_nothing("max chunks", 50);
  if (n_dropped != dropped0 + 1) begin $display("FAIL max chunks: dropped %0d", n_dropped - dropped0); errors++; end
  // the last fragment opened a new context, which the first one now drops
  send_datagram(d, {0});
  idle(50);
  if (n_dropped != dropped0 + 2) begin $display("FAIL max chunks: dropped %0d", n_dropped - dropped0); errors++; end
  cfg_max_chunks = 9'd448;
  idle(100);
  if (free_chunks != 512 || active_contexts != 0) begin $display("FAIL max chunks end: free %0d active %0d", free_chunks, active_contexts); errors++; end
endtask

// Incomplete datagrams take most of the pool, then low water and a shortage evict the oldest.
task automatic case_pressure();
  datagram_t d[8];
  int p0 = n_ev_pressure, nc0 = n_no_chunks;
  for (int k = 0; k < 8; k++) begin
    d[k] = make_datagram(5, 6400 + k, 7000, 2, 70 + k, 16'h0074 + 16'(k));
    d[k].cuts = {0, 500};
    d[k].payload = pattern(4000 + 8, 70 + k);
    send_datagram(d[k], {0});
  end
  $display("pressure: free %0d active %0d no_chunks %0d evictions %0d", free_chunks, active_contexts, n_no_chunks - nc0, n_ev_pressure - p0);
  idle(3000);
  $display("pressure: free %0d active %0d no_chunks %0d evictions %0d", free_chunks, active_contexts, n_no_chunks - nc0, n_ev_pressure - p0);
  if (n_ev_pressure == p0) begin $display("FAIL pressure: no eviction"); errors++; end
  if (free_chunks < cfg_low_water) begin $display("FAIL pressure: free %0d below low water", free_chunks); errors++; end
  cfg_low_water = 10'd600;
  idle(6000);
  cfg_low_water = 10'd32;
  if (free_chunks != 512 || active_contexts != 0) begin $display("FAIL pressure end: free %0d active %0d", free_chunks, active_contexts); errors++; end
endtask

// Back-to-back one-beat fragments hold every read slot, yet a timed-out datagram is evicted.
task automatic case_starved_scanner();
  datagram_t d;
  frame_t frames[$];
  int t0 = n_ev_timeout;
  cfg_age_tick = 16'd0;
  cfg_timeout = 16'd200;
  d = make_datagram(5, 6500, 400, 3, 80, 16'h0075);
  send_datagram(d, {0});
  for (int k = 0; k < 10000; k++) begin
    datagram_t e = make_datagram(5, 6600 + k, 16, 2, 90 + k, 16'h0076);
    for (int p = 0; p < 2; p++) begin
      frame_t f; f.data = fragment_bytes(e, p); f.sa = e.sa; frames.push_back(f);
    end
  end
  begin
    int start = $time;
    evict_seen_at = 0;
    evict_watch = 1;
    foreach (frames[i]) send(frames[i].data, frames[i].sa);
    evict_watch = 0;
    $display("starved scanner: %0d fragments in %0d cycles, eviction after %0d cycles", frames.size(), $time - start,
             evict_seen_at - start);
  end
  if (n_ev_timeout != t0 + 1 || evict_seen_at == 0) begin $display("FAIL starved scanner: evictions %0d", n_ev_timeout - t0); errors++; end
  idle(500);
  got = {};
  cfg_age_tick = 16'd1023;
  cfg_timeout = 16'd2000;
  if (free_chunks != 512 || active_contexts != 0) begin $display("FAIL starved end: free %0d active %0d", free_chunks, active_contexts); errors++; end
endtask

// ONE SET, POOL LIMITS, STRESS AND RESET
task automatic case_same_set();
  datagram_t x, y;
  x = make_datagram(5, 8000, 64, 4, 400, 16'h0080);
  y = x;
  y.id = x.id ^ 16'h0041;
  y.payload = pattern(64, 401);
  if (set_of(x) != set_of(y)) begin $display("FAIL same set: sets differ"); errors++; end
  // one-beat fragments of the two datagrams alternate back to back
  for (int p = 0; p < 4; p++) begin
    send(fragment_bytes(x, p), x.sa);
    send(fragment_bytes(y, p), y.sa);
  end
  begin
    bytes_t ex = datagram_bytes(x), ey = datagram_bytes(y);
    int seen = 0;
    idle(100);
    while (got.size() != 0) begin
      packet_t p = got.pop_front();
      if (p.data == ex || p.data == ey) seen++;
      else begin $display("FAIL same set: wrong datagram"); errors++; end
    end
    if (seen != 2) begin $display("FAIL same set: %0d of 2", seen); errors++; end
  end
endtask

// A 40,000-byte datagram in 1,480-byte fragments passes MAX_CHUNKS, and a pool held by
// incomplete datagrams turns a fragment away for lack of chunks.
task automatic case_pool_limits();
  datagram_t d;
  int dropped0 = n_dropped, nc0 = n_no_chunks;
  d = make_datagram(5, 8100, 40000, 1, 410, 16'h0081);
  d.cuts = {};
  for (int p = 0; p * 185 < 5000; p++) d.cuts.push_back(185 * p);
  for (int p = 0; p < d.cuts.size(); p++) send(fragment_bytes(d, p), d.sa);
  idle(100);
  if (n_dropped != dropped0 + 1) begin $display("FAIL pool: drops %0d", n_dropped - dropped0); errors++; end
  $display("pool: after the long datagram free %0d active %0d", free_chunks, active_contexts);
  // incomplete datagrams of one 1,480-byte fragment each until the pool runs dry
  cfg_low_water = 10'd0;
  for (int k = 0; k < 24; k++) begin
    datagram_t e = make_datagram(5, 8200 + 3 * k, 2960, 2, 420 + k, 16'h0082 + 16'(k));
    send(fragment_bytes(e, 0), e.sa);
  end
  idle(50);
  $display("pool: free %0d active %0d no_chunks %0d", free_chunks, active_contexts, n_no_chunks - nc0);
  if (n_no_chunks == nc0) begin $display("FAIL pool: no shortage seen"); errors++; end
  cfg_low_water = 10'd32;
  cfg_age_tick = 16'd0;
  cfg_timeout = 16'd100;
  idle(3000);
  cfg_age_tick = 16'd1023;
  cfg_timeout = 16'd2000;
  if (free_chunks != 512 || active_contexts != 0) begin $display("FAIL pool end: free %0d active %0d", free_chunks, active_contexts); errors++; end
endtask

// Random datagrams that share sets, with set eviction and short timeouts. Whatever leaves
// must be a whole, correct datagram and leave once, and the pool must come back whole.
task automatic case_stress(int count, int seed, int min_age);
  frame_t frames[$];
  bytes_t expected[$];
  bit delivered[$];
  void'($urandom(seed));
  cfg_min_age = 16'(min_age);
  cfg_age_tick = 16'd7;
  cfg_timeout = 16'd400;
  for (int k = 0; k < count; k++) begin
    datagram_t d;
    int size = 48 + 8 * ($urandom % 120);
    int pieces = 2 + $urandom % 4;
    d = make_datagram(5 + ($urandom % 3), 9000 + ($urandom % 64) * 64, size, pieces, 500 + k, 16'($urandom % 4));
    d.id = 9000 + k * 64 + ($urandom % 4);
    for (int p = 0; p < d.cuts.size(); p++) begin
      frame_t f; f.data = fragment_bytes(d, p); f.sa = d.sa; frames.push_back(f);
      if ($urandom % 10 == 0) frames.push_back(f);
    end
    expected.push_back(datagram_bytes(d));
    delivered.push_back(0);
  end
  frames.shuffle();
  ready_mode = 1;
  foreach (frames[i]) begin
    send(frames[i].data, frames[i].sa);
    if ($urandom % 8 == 0) idle($urandom % 20);
  end
  idle(3000);
  ready_mode = 0;
  idle(2000);
  begin
    int ok = 0;
    while (got.size() != 0) begin
      packet_t p = got.pop_front();
      int hit = -1;
      foreach (expected[i]) if (hit < 0 && expected[i] == p.data) hit = i;
      if (hit < 0 || !p.reassembled || p.error) begin
        $display("FAIL stress: unexpected packet of %0d bytes", p.data.size()); errors++;
      end else if (delivered[hit]) begin
        $display("FAIL stress: datagram %0d delivered twice", hit); errors++;
      end else begin
        delivered[hit] = 1; ok++;
      end
    end
    $display("stress: %0d of %0d datagrams delivered", ok, count);
  end
  cfg_min_age = 16'd16;
  cfg_age_tick = 16'd1023;
  cfg_timeout = 16'd2000;
  if (free_chunks != 512 || active_contexts != 0) begin $display("FAIL stress end: free %0d active %0d", free_chunks, active_contexts); errors++; end
endtask

// Reset in the middle of traffic, then a clean run.
task automatic case_reset();
  datagram_t d;
  d = make_datagram(5, 9900, 3000, 3, 600, 16'h0090);
  fork
    send_datagram(d, {0, 1});
  join_none
  idle(40);
  disable fork;
  in_valid = 0; in_sop = 0; in_eop = 0;
  rst = 1;
  idle(20);
  rst = 0;
  while (!init_done) @(negedge clk);
  got = {};
  if (free_chunks != 512 || active_contexts != 0) begin $display("FAIL reset: free %0d active %0d", free_chunks, active_contexts); errors++; end
  d.id = 9901;
  send_datagram(d, {2, 0, 1});
  check_packet("after reset", datagram_bytes(d), d.sa, 1);
endtask


task automatic run_cases();
  bytes_t pay, a, b, exp;
  pay = pattern(80, 1);
  a = ipv4(5, 100, 16'h1234, 0, 0, 17, 32'h0a000001, 32'h0a000002, pay);
  send(a, 16'h0042);
  check_packet("bypass", a, 16'h0042, 0);
  pay = pattern(100, 2);
  a = ipv4(5, 20 + 48, 16'h0777, 1, 0, 17, 32'hc0a80001, 32'hc0a80002, slice(pay, 0, 48));
  b = ipv4(5, 20 + 52, 16'h0777, 0, 6, 17, 32'hc0a80001, 32'hc0a80002, slice(pay, 48, 52));
  send(a, 16'h0007);
  send(b, 16'h0007);
  exp = expect_datagram(5, 16'h0777, 17, 32'hc0a80001, 32'hc0a80002, pay);
  check_packet("two fragments", exp, 16'h0007, 1);
  case_in_order_and_reverse();
  case_options();
  case_stripped_options();
  case_single_beat_latency();
  case_faults();
  case_drops();
  case_bypass_faults();
  case_random(4, 8, 1);
  ready_mode = 1;
  case_random(4, 8, 2);
  ready_mode = 0;
  case_burst(64, 100, 1);
  case_burst(28, 100, 2);
  case_burst(92, 100, 3);
  case_burst(64, 4, 4);
  case_burst(64, 8, 5);
  case_long_datagrams(4, 30);
  case_writer_rate(2, 40);
  case_rate_shape(16);
  case_rate_shape(100);
  case_timeout();
  case_evict_inflight();
  case_set_full();
  case_max_chunks();
  case_pressure();
  case_starved_scanner();
  case_same_set();
  case_pool_limits();
  case_stress(300, 7, 2);
  case_stress(60, 8, 300);
  case_stress(100, 9, 40);
  case_reset();
endtask
