// Unit bench of the reassembly core, from the merge stream to the egress stream.
`timescale 1ns/1ps
module core_tb;

  logic clk = 0;
  logic rst = 1;
  always #0.5 clk = ~clk;

  logic         in_valid = 0;
  logic         in_ready;
  logic [255:0] in_data = 0;
  logic         in_sop = 0, in_eop = 0;
  logic [4:0]   in_empty = 0;
  logic         in_error = 0;
  logic [15:0]  in_sa = 0;
  logic [1:0]   in_lane = 0;
  logic         eg_valid;
  logic [255:0] eg_data;
  logic         eg_sop, eg_eop, eg_error, eg_reassembled;
  logic [4:0]   eg_empty;
  logic [15:0]  eg_sa;
  logic         eg_ready = 1;
  logic [15:0]  cfg_age_tick = 16'd1023;
  logic [15:0]  cfg_timeout = 16'd2000;
  logic [15:0]  cfg_min_age = 16'd16;
  logic [9:0]   cfg_low_water = 10'd32;
  logic [7:0]   cfg_high_water = 8'd120;
  logic [8:0]   cfg_max_chunks = 9'd448;
  logic         init_done;
  logic [9:0]   free_chunks;
  logic [7:0]   active_contexts;
  logic         latency_valid;
  logic [15:0]  latency_cycles;
  logic ev_bypass, ev_fragment_accepted, ev_datagram_done, ev_datagram_dropped, ev_fragment_bad;
  logic ev_fragment_no_chunks, ev_fragment_set_full, ev_evict_timeout, ev_evict_pressure, ev_evict_set;

  fre_core dut (.*, .scan_en(1'b0));

  typedef byte unsigned bytes_t[$];

  // COUNTERS
  int n_bypass, n_accepted, n_done, n_dropped, n_bad, n_no_chunks, n_set_full, n_ev_timeout, n_ev_pressure, n_ev_set;
  int latency_max, latency_last, latency_count;
  // The bench drives at the falling edge and samples just after it, so it never races the
  // gated clocks inside the core.
  always @(negedge clk) if (!rst) begin
    #0.2;
    n_bypass += ev_bypass; n_accepted += ev_fragment_accepted; n_done += ev_datagram_done;
    n_dropped += ev_datagram_dropped; n_bad += ev_fragment_bad; n_no_chunks += ev_fragment_no_chunks;
    n_set_full += ev_fragment_set_full; n_ev_timeout += ev_evict_timeout; n_ev_pressure += ev_evict_pressure;
    n_ev_set += ev_evict_set;
    if (latency_valid) begin
      latency_last = latency_cycles; latency_count++;
      if (latency_cycles > latency_max) latency_max = latency_cycles;
    end
  end

  // EGRESS MONITOR
  typedef struct { bytes_t data; logic [15:0] sa; bit reassembled; bit error; } packet_t;
  packet_t got[$];
  bytes_t cur;
  bit in_packet = 0;
  int ready_mode = 0;   // 0 always, 1 random
  always @(negedge clk) begin
    if (ready_mode == 1) eg_ready = ($urandom % 4) != 0;
    else eg_ready = 1;
  end
  always @(negedge clk) if (!rst) begin
    int n;
    #0.2;
    if (eg_valid && eg_ready) begin
    if (eg_sop) begin
      if (in_packet) $error("sop inside packet");
      cur = {}; in_packet = 1;
    end else if (!in_packet) $error("beat outside packet");
    n = eg_eop ? 32 - eg_empty : 32;
    if (!eg_eop && eg_empty != 0) $error("empty on non-eop");
    for (int i = 0; i < n; i++) cur.push_back(eg_data[255 - 8*i -: 8]);
    if (eg_eop) begin
      packet_t p; p.data = cur; p.sa = eg_sa; p.reassembled = eg_reassembled; p.error = eg_error;
      got.push_back(p); in_packet = 0;
    end
    end
  end

  // STIMULUS
  task automatic send(bytes_t pkt, logic [15:0] sa, bit err = 0);
    int beats = (pkt.size() + 31) / 32;
    for (int b = 0; b < beats; b++) begin
      logic [255:0] d = '0;
      for (int i = 0; i < 32; i++) if (32*b + i < pkt.size()) d[255 - 8*i -: 8] = pkt[32*b + i];
      in_valid = 1; in_data = d; in_sop = (b == 0); in_eop = (b == beats - 1);
      in_empty = (b == beats - 1) ? 5'((32 - pkt.size() % 32) % 32) : 5'd0;
      in_error = err && (b == beats - 1); in_sa = sa;
      #0.2;
      while (!in_ready) begin @(negedge clk); #0.2; end
      @(negedge clk);
    end
    in_valid = 0; in_sop = 0; in_eop = 0; in_error = 0;
  endtask

  function automatic logic [15:0] checksum(bytes_t h, int n);
    logic [31:0] s = 0;
    for (int i = 0; i < n; i += 2) if (i != 10) s += {h[i], h[i+1]};
    while (s[31:16] != 0) s = s[15:0] + s[31:16];
    return ~s[15:0];
  endfunction

  function automatic bytes_t ipv4(int ihl, int total, int id, bit mf, int offset, int proto,
                                  logic [31:0] src, logic [31:0] dst, bytes_t payload, bit df = 0);
    bytes_t h;
    logic [15:0] c;
    h.push_back(8'h40 | 8'(ihl)); h.push_back(8'h00);
    h.push_back(8'(total >> 8)); h.push_back(8'(total));
    h.push_back(8'(id >> 8)); h.push_back(8'(id));
    h.push_back(8'((offset >> 8) & 8'h1f) | (mf ? 8'h20 : 8'h00) | (df ? 8'h40 : 8'h00)); h.push_back(8'(offset));
    h.push_back(8'd64); h.push_back(8'(proto)); h.push_back(0); h.push_back(0);
    for (int i = 3; i >= 0; i--) h.push_back(src[8*i +: 8]);
    for (int i = 3; i >= 0; i--) h.push_back(dst[8*i +: 8]);
    for (int i = 20; i < ihl * 4; i++) h.push_back(8'(i * 7));
    c = checksum(h, ihl * 4);
    h[10] = c[15:8]; h[11] = c[7:0];
    foreach (payload[i]) h.push_back(payload[i]);
    return h;
  endfunction

  function automatic bytes_t pattern(int n, int seed);
    bytes_t p;
    for (int i = 0; i < n; i++) p.push_back(8'((i * 13 + seed * 71 + (i >> 8)) ^ seed));
    return p;
  endfunction

  // expected reassembled datagram from the offset-zero fragment header and the whole payload
  function automatic bytes_t expect_datagram(int ihl, int id, int proto, logic [31:0] src, logic [31:0] dst,
                                             bytes_t payload, bit df = 0);
    return ipv4(ihl, ihl * 4 + payload.size(), id, 0, 0, proto, src, dst, payload, df);
  endfunction

  function automatic bytes_t slice(bytes_t p, int from, int n);
    bytes_t s;
    for (int i = from; i < from + n; i++) s.push_back(p[i]);
    return s;
  endfunction

  int errors = 0;
  task automatic check_packet(string name, bytes_t exp, logic [15:0] sa, bit reassembled, bit err = 0);
    packet_t p;
    int wait_cycles = 0;
    while (got.size() == 0 && wait_cycles < 5000) begin @(negedge clk); wait_cycles++; end
    if (got.size() == 0) begin $display("FAIL %s: no packet", name); errors++; return; end
    p = got.pop_front();
    if (p.data.size() != exp.size()) begin
      $display("FAIL %s: length %0d expected %0d", name, p.data.size(), exp.size()); errors++;
    end else begin
      for (int i = 0; i < exp.size(); i++) if (p.data[i] != exp[i]) begin
        $display("FAIL %s: byte %0d is %02x expected %02x", name, i, p.data[i], exp[i]); errors++;
        for (int j = 0; j < exp.size(); j++) $write("%02x%s", p.data[j], (j % 32 == 31) ? "\n" : " ");
        $display("");
        for (int j = 0; j < exp.size(); j++) $write("%02x%s", exp[j], (j % 32 == 31) ? "\n" : " ");
        $display("");
        break;
      end
    end
    if (p.sa != sa || p.reassembled != reassembled || p.error != err) begin
      $display("FAIL %s: sa %h/%h reassembled %0d/%0d error %0d/%0d", name, p.sa, sa, p.reassembled, reassembled, p.error, err);
      errors++;
    end
  endtask

  task automatic expect_nothing(string name, int cycles);
    repeat (cycles) @(negedge clk);
    if (got.size() != 0) begin $display("FAIL %s: unexpected packet of %0d bytes", name, got[0].data.size()); errors++; got = {}; end
  endtask

  task automatic idle(int n); repeat (n) @(negedge clk); endtask

  `include "core_cases.svh"

  initial begin
    repeat (5) @(negedge clk);
    rst = 0;
    while (!init_done) @(negedge clk);
    if (free_chunks != 512) begin $display("FAIL init: free chunks %0d", free_chunks); errors++; end
    run_cases();
    idle(200);
    if (free_chunks != 512) begin $display("FAIL end: free chunks %0d", free_chunks); errors++; end
    if (active_contexts != 0) begin $display("FAIL end: active contexts %0d", active_contexts); errors++; end
    $display("counters: bypass %0d accepted %0d done %0d dropped %0d bad %0d no_chunks %0d set_full %0d ev_t %0d ev_p %0d ev_s %0d lat_max %0d",
             n_bypass, n_accepted, n_done, n_dropped, n_bad, n_no_chunks, n_set_full, n_ev_timeout, n_ev_pressure, n_ev_set, latency_max);
    if (errors == 0) $display("PASS"); else $display("FAILED with %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL timeout");
    $finish;
  end

endmodule
