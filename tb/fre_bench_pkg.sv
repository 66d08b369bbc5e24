// Directed and random tests of fre_tb, run through its interface.
package fre_bench_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import fre_model_pkg::*;
  import fre_tb_pkg::*;

  // REGISTER PORT
  // Four-phase requester. Address and data are set 2 ns before the request
  // and held until the acknowledge has fallen.
  class fre_reg_port;
    virtual fre_tb_if vif;
    real              setup_ns;
    real              timeout_ns;
    longint           accesses;
    bit               ack_seen;
    real              request_time;
    real              ack_time;

    function new(virtual fre_tb_if v);
      vif = v;
      setup_ns = 2.0;
      timeout_ns = 3000.0;
      accesses = 0;
    endfunction

    // Raises the request and waits for the acknowledge. With hold set the
    // request is left high, so that a reset can fall in any phase of it.
    task automatic access(input bit write, input int addr, input bit [31:0] wdata,
                          output bit [31:0] rdata, input bit quiet = 0);
      real start;
      while (vif.busy) @(posedge vif.core_clk);
      vif.busy = 1;
      vif.reg_wr = write;
      vif.reg_addr = 6'(addr);
      vif.reg_wdata = write ? wdata : $urandom;
      #(setup_ns);
      vif.reg_req = 1;
      request_time = $realtime;
      start = $realtime;
      ack_seen = 0;
      // An acknowledge seen while rst_n is low may be one that the reset
      // is about to clear, so the request stays up and is served again.
      while (vif.reg_ack !== 1'b1 || chip_reset_active) begin
        @(posedge vif.core_clk or negedge vif.core_clk);
        if ($realtime - start > timeout_ns) begin
          fail($sformatf("no reg_ack for %s of 0x%02x", write ? "write" : "read", addr));
          break;
        end
      end
      ack_seen = 1;
      ack_time = $realtime;
      rdata = vif.reg_rdata;
      if (write && rdata != 0) fail($sformatf("reg_rdata %h during the acknowledge of a write", rdata));
      if (write && model != null && !quiet) model.write_register(addr, wdata);
      #(0.3);
      if (vif.reg_ack === 1'b1 && vif.reg_rdata !== rdata) fail("reg_rdata changed while reg_ack was high");
      vif.reg_req = 0;
      start = $realtime;
      while (vif.reg_ack !== 1'b0) begin
        @(posedge vif.core_clk or negedge vif.core_clk);
        if ($realtime - start > timeout_ns) begin
          fail($sformatf("reg_ack stuck high after 0x%02x", addr));
          break;
        end
      end
      vif.reg_addr = $urandom;
      vif.reg_wdata = $urandom;
      vif.reg_wr = $urandom;
      accesses++;
      vif.busy = 0;
    endtask

    task automatic write(input int addr, input bit [31:0] wdata);
      bit [31:0] unused;
      access(1, addr, wdata, unused);
    endtask

    task automatic read(input int addr, output bit [31:0] rdata);
      access(0, addr, 0, rdata);
    endtask

    // Reads a register and compares it with a value, or with the model's range for a counter.
    task automatic expect_value(input int addr, input longint value, input string what = "");
      bit [31:0] got;
      read(addr, got);
      if (value >= 0 && longint'(got) != value)
        fail($sformatf("%s 0x%02x reads %0d, expected %0d %s", counter_name(addr), addr, got, value,
                       what));
    endtask

    task automatic check_counters(input string what = "");
      bit [31:0] got;
      for (int a = COUNTER_FIRST; a <= COUNTER_LAST; a++) begin
        read(a, got);
        if (longint'(got) < model.count_low[a] || longint'(got) > model.count_high[a])
          fail($sformatf("%s reads %0d, expected %0d to %0d %s", counter_name(a), got,
                         model.count_low[a], model.count_high[a], what));
      end
    endtask

    // Chains of evicted contexts are freed in spare cycles, so the free count
    // is given some microseconds to settle.
    task automatic check_state(input string what = "");
      bit [31:0] free;
      bit [31:0] active;
      for (int i = 0; i < 40; i++) begin
        read(REG_FREE_CHUNKS, free);
        read(REG_ACTIVE_CONTEXTS, active);
        if (longint'(free) == model.register_value(REG_FREE_CHUNKS) &&
            longint'(active) == model.register_value(REG_ACTIVE_CONTEXTS)) return;
        repeat (100) @(posedge vif.core_clk);
      end
      fail($sformatf("FREE_CHUNKS %0d and ACTIVE_CONTEXTS %0d, expected %0d and %0d %s", free,
                     active, model.register_value(REG_FREE_CHUNKS),
                     model.register_value(REG_ACTIVE_CONTEXTS), what));
    endtask

  endclass

  class fre_bench;
    virtual fre_tb_if vif;
    fre_reg_port      regs;
    fre_generator     generator;
    fre_scoreboard    scoreboard;
    string            test_name;
    real              lane_period_max;
    real              reset_min_ns;

    function new(virtual fre_tb_if v);
      vif = v;
      regs = new(v);
      generator = new();
      scoreboard = new(generator);
      test_name = "random";
      lane_period_max = 1.254;
      reset_min_ns = 16.0 * 1.254 + 0.05;
    endfunction

    // COMMON STEPS
    function automatic void finish_run();
      if (model != null) errors += model.errors;
      $display("[%0t] %0d egress packets, %0d beats, %0d lost optional, %0d errors", $realtime,
               egress_packets, egress_beats, (scoreboard != null) ? scoreboard.lost_optional : 0,
               errors);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %0d errors", errors);
      $finish;
    endfunction

    task automatic cycles(int n);
      repeat (n) @(posedge vif.core_clk);
    endtask

    task automatic abort_if_failing();
      if (errors + ((model != null) ? model.errors : 0) > error_limit) begin
        $display("[%0t] too many errors, stopping", $realtime);
        finish_run();
      end
    endtask

    // Chip reset of the given length. Queued packets are dropped, while a
    // packet in flight is finished by its cluster, as a real cluster would.
    task automatic chip_reset(real length_ns = -1.0, bit hold_words = 0);
      if (length_ns < 0) length_ns = reset_min_ns;
      for (int l = 0; l < 4; l++) begin
        lane_queue[l].delete();
        uncertain_window[l] = 1;
        hold_allowance[l] = hold_words;
      end
      vif.rst_n = 0;
      chip_reset_active = 1;
      scoreboard.flush();
      generator.clear_reservations();
      lane_reset_bits = 0;
      fork
        begin
          #(4.0 * lane_period_max);
          if (!vif.rst_n) begin
            reset_settled = 1;
            judge = 1;
            vif.in_reset = 1;
          end
        end
      join_none
      #(length_ns);
      reset_settled = 0;
      vif.in_reset = 0;
      vif.rst_n = 1;
      chip_reset_active = 0;
      if (hold_words) for (int l = 0; l < 4; l++) hold_allowance[l] = 0;
      for (int l = 0; l < 4; l++) lane_in_reset[l] = 0;
      fork
        begin
          #(40.0);
          for (int l = 0; l < 4; l++) uncertain_window[l] = 0;
        end
      join_none
    endtask

    // Waits for the end of initialisation and checks its outcome.
    task automatic wait_init(string what = "");
      real start;
      bit [31:0] status;
      start = $realtime;
      while (vif.rx_pause !== 4'h0) begin
        cycles(10);
        if ($realtime - start > 2000.0) begin
          fail($sformatf("pause still %b %0.0f ns after reset %s", vif.rx_pause, $realtime - start, what));
          break;
        end
      end
      regs.read(REG_STATUS, status);
      if (status != 1) fail($sformatf("STATUS reads %0h after initialisation %s", status, what));
      regs.expect_value(REG_FREE_CHUNKS, 512, what);
      for (int l = 0; l < 4; l++) hold_allowance[l] = 0;
    endtask

    task automatic send(fre_packet p);
      lane_queue[p.lane].push_back(p);
    endtask

    task automatic wait_lanes_idle(real limit_ns = 50000.0);
      real start;
      start = $realtime;
      while (lane_busy[0] || lane_busy[1] || lane_busy[2] || lane_busy[3] ||
             lane_queue[0].size() || lane_queue[1].size() || lane_queue[2].size() ||
             lane_queue[3].size()) begin
        cycles(8);
        if ($realtime - start > limit_ns) begin
          fail("lanes did not finish sending");
          break;
        end
      end
    endtask

    // Waits until every required packet has left and egress has been quiet.
    task automatic settle(int quiet_cycles = 200, real limit_ns = 60000.0);
      real    start;
      longint last_beats;
      int     quiet;
      wait_lanes_idle(limit_ns);
      start = $realtime;
      quiet = 0;
      last_beats = egress_beats;
      while (1) begin
        cycles(10);
        if (egress_beats != last_beats) begin
          quiet = 0;
          last_beats = egress_beats;
        end
        else quiet += 10;
        if (quiet >= quiet_cycles && scoreboard.missing(0) == 0) break;
        if (quiet >= 20 * quiet_cycles + 3000) break;
        if ($realtime - start > limit_ns) break;
      end
    endtask

    task automatic check_all(string what);
      void'(scoreboard.missing(1));
      scoreboard.drop_optional();
      regs.check_counters(what);
      regs.check_state(what);
      abort_if_failing();
    endtask

    task automatic write_config(int addr, bit [31:0] value);
      regs.write(addr, value);
    endtask

    // Evicts every context left by faulty datagrams with a short timeout and
    // puts the eviction settings back.
    task automatic clear_contexts();
      int n;
      int old_tick;
      int old_timeout;
      old_tick = model.age_tick;
      old_timeout = model.timeout;
      write_config(REG_AGE_TICK, 3);
      write_config(REG_TIMEOUT, 1);
      cycles(1500);
      n = model.evict_all(REG_EVICTIONS_TIMEOUT);
      write_config(REG_TIMEOUT, old_timeout);
      write_config(REG_AGE_TICK, old_tick);
    endtask

    task automatic set_lane_reset(bit [3:0] bits);
      for (int l = 0; l < 4; l++) begin
        if (bits[l] && !lane_reset_bits[l]) begin
          uncertain_window[l] = 1;
          model.lane_window_begin(l);
        end
        if (!bits[l] && lane_reset_bits[l]) lane_in_reset[l] = 0;
      end
      lane_reset_bits = bits;
      regs.write(REG_CTRL, bits);
      for (int l = 0; l < 4; l++) begin
        if (bits[l]) begin
          fork
            automatic int lane = l;
            begin
              // pause is judged once the set has crossed into the lane
              #(6.0 * lane_period_max);
              if (lane_reset_bits[lane]) lane_in_reset[lane] = 1;
            end
          join_none
        end
        else begin
          fork
            automatic int lane = l;
            begin
              #(60.0);
              if (!lane_reset_bits[lane]) uncertain_window[lane] = 0;
            end
          join_none
        end
      end
    endtask

    // TESTS

    // RANDOM TRAFFIC
    int        mix_datagram_percent = 30;
    int        mix_fault_percent = 6;
    int        mix_multi_percent = 8;
    int        mix_max_size = 1500;
    int        mix_idle_percent = 10;
    int        mix_small_fragments = 30;  // percent of datagrams cut in pieces of 8 to 64 bytes
    bit        mix_fragment_lane[4] = '{1, 1, 1, 1};
    bit        mix_faults_lane[4] = '{1, 1, 1, 1};
    fre_packet lane_stream[4][2][$];

    function automatic int random_size();
      int r;
      r = urange(0, 99);
      if (r < 30) return urange(20, 64);
      if (r < 60) return urange(65, 256);
      if (r < 85) return urange(257, 1000);
      return urange(1001, mix_max_size);
    endfunction

    function automatic void rebuild(fre_packet p);
      generator.build_words(p);
    endfunction

    // Unfragmented packet with one fault of the interface's receiver and header lists.
    function automatic void fault_unfragmented(fre_packet p);
      int words;
      words = (p.bytes.size() + 7) / 8;
      case (urange(0, 9))
        0: generator.set_error_flag(p, urange(0, words));
        1: generator.break_parity(p, urange(1, words));
        2: generator.break_parity(p, 0);
        3: begin
          int total;
          total = ip_total_length(p.bytes) + (chance(50) ? urange(1, 40) : -urange(1, 8));
          p.bytes[2] = 8'(total >> 8);
          p.bytes[3] = 8'(total);
          rebuild(p);
        end
        4: begin
          p.bytes[0] = {4'd6, p.bytes[0][3:0]};
          rebuild(p);
        end
        5: begin
          p.bytes[0] = {4'd4, 4'(urange(0, 4))};
          rebuild(p);
        end
        6: begin
          p.bytes[2] = 0;
          p.bytes[3] = 8'(urange(0, 19));
          rebuild(p);
        end
        7: begin
          int keep;
          keep = urange(1, 19);
          while (p.bytes.size() > keep) void'(p.bytes.pop_back());
          rebuild(p);
        end
        8: generator.remove_end(p);
        default: generator.prefix_junk(p, urange(1, 3), chance(50));
      endcase
      p.note = "fault";
    endfunction

    function automatic fre_packet random_unfragmented(int lane, bit faults = 1);
      fre_packet p;
      int        size;
      int        ihl;
      size = random_size();
      ihl = chance(20) ? urange(6, 15) : 5;
      p = generator.unfragmented(lane, 16'($urandom), size, ihl, 0, !chance(5));
      if (chance(mix_idle_percent)) generator.add_idle(p, 20);
      if (faults && mix_faults_lane[lane] && chance(mix_fault_percent)) fault_unfragmented(p);
      return p;
    endfunction

    function automatic fre_packet copy_packet(fre_packet p, int lane);
      fre_packet c;
      c = generator.raw(lane, p.sa, p.bytes, p.tag);
      c.datagram = p.datagram;
      return c;
    endfunction

    // Shuffles q in place.
    function automatic void shuffle(ref fre_packet q[$]);
      for (int i = q.size() - 1; i > 0; i--) begin
        int        j;
        fre_packet t;
        j = urange(0, i);
        t = q[i];
        q[i] = q[j];
        q[j] = t;
      end
    endfunction

    // A datagram of random shape for lane, or for several lanes when multi is set.
    // Faults are only put on single-lane datagrams, whose order the model knows.
    function automatic bit random_datagram(int lane, bit multi, output fre_packet out[$]);
      fre_datagram d;
      int          s;
      int          length;
      int          piece;
      fre_packet   q[$];
      out.delete();
      s = generator.free_set();
      if (s < 0) return 0;
      length = multi ? urange(40, 3000) : urange(16, 5000);
      d = generator.datagram(16'($urandom), length, chance(25) ? urange(6, 15) : 5, s);
      d.dont_fragment = chance(20);
      if (chance(mix_small_fragments)) piece = urange(8, 64);
      else piece = urange(64, 1480);
      if (multi && (length + piece - 1) / piece > 6) piece = (length + 5) / 6 + 8;
      if (!multi && (length + piece - 1) / piece > 40) piece = length / 40 + 8;
      generator.split(d, lane, (piece / 2 < 8) ? 8 : piece / 2, piece);
      q = d.fragments;
      case (urange(0, 9))
        0, 1, 2, 3, 4: ;
        5, 6: q.reverse();
        default: shuffle(q);
      endcase
      if (!multi && mix_faults_lane[lane] && chance(mix_fault_percent * 2) && q.size() > 1) begin
        int        at;
        fre_packet f;
        at = urange(0, q.size() - 2);
        f = q[urange(0, q.size() - 1)];
        case (urange(0, 4))
          0: q.insert(at, copy_packet(f, lane));
          1: begin
            fre_packet c;
            c = copy_packet(f, lane);
            generator.set_error_flag(c, urange(0, (c.bytes.size() + 7) / 8));
            q.insert(at, c);
          end
          2: begin
            fre_packet c;
            c = generator.raw(lane, d.sa,
                              generator.header(5, 20, d.ip_id, 0, 1, urange(0, 100), d.protocol,
                                               d.source, d.destination));
            c.datagram = d.number;
            q.insert(at, c);
          end
          3: begin
            fre_packet c;
            int        total;
            c = copy_packet(f, lane);
            total = ip_total_length(c.bytes) + 8 * urange(1, 4);
            c.bytes[2] = 8'(total >> 8);
            c.bytes[3] = 8'(total);
            rebuild(c);
            q.insert(at, c);
          end
          default: begin
            int start;
            start = (ip_offset(f.bytes) * 8 + 8 < d.data.size()) ? ip_offset(f.bytes) * 8 + 8 : 0;
            if (start + 16 <= d.data.size()) begin
              q.insert(at, generator.fragment(d, lane, start, 16, 1));
              void'(d.fragments.pop_back());
            end
          end
        endcase
        q[at].note = "fault";
      end
      if (!generator.reserve(d)) return 0;
      foreach (q[i]) begin
        q[i].lane = multi ? urange(0, 3) : lane;
        out.push_back(q[i]);
      end
      return 1;
    endfunction

    // Keeps one lane busy with random traffic stop_at the given time.
    task automatic feed_random(int lane, real until_ns);
      while ($realtime < until_ns) begin
        fre_packet q[$];
        int        r;
        if (lane_queue[lane].size() >= 2) begin
          cycles(urange(2, 6));
          continue;
        end
        r = urange(0, 99);
        if (mix_fragment_lane[lane] && r < mix_datagram_percent &&
            (lane_stream[lane][0].size() == 0 || lane_stream[lane][1].size() == 0)) begin
          bit multi;
          multi = chance(mix_multi_percent);
          if (random_datagram(lane, multi, q)) begin
            if (multi) foreach (q[i]) send(q[i]);
            else begin
              int k;
              k = (lane_stream[lane][0].size() == 0) ? 0 : 1;
              lane_stream[lane][k] = q;
            end
          end
        end
        else if ((lane_stream[lane][0].size() || lane_stream[lane][1].size()) && chance(65)) begin
          int k;
          k = urange(0, 1);
          if (lane_stream[lane][k].size() == 0) k = 1 - k;
          send(lane_stream[lane][k].pop_front());
        end
        else begin
          fre_packet p;
          p = random_unfragmented(lane);
          send(p);
          if (p.note == "fault") send(generator.unfragmented(lane, 16'($urandom), urange(20, 100)));
        end
      end
      for (int k = 0; k < 2; k++) begin
        while (lane_stream[lane][k].size()) send(lane_stream[lane][k].pop_front());
      end
    endtask

    // Reads registers now and then while traffic runs, checking the static ones.
    task automatic poll_registers(real until_ns);
      while ($realtime < until_ns) begin
        bit [31:0] value;
        int        addr;
        cycles(urange(50, 400));
        addr = urange(0, 'h21);
        regs.read(addr, value);
        if (addr == REG_STATUS && value != 1) fail($sformatf("STATUS reads %0h in traffic", value));
        if (model.register_value(addr) >= 0 && addr != REG_FREE_CHUNKS && addr != REG_ACTIVE_CONTEXTS &&
            longint'(value) != model.register_value(addr))
          fail($sformatf("register 0x%02x reads %0d in traffic", addr, value));
        if (addr == REG_FREE_CHUNKS && (value > 512 || value < 512 - generator.chunk_budget - 100))
          fail($sformatf("FREE_CHUNKS reads %0d in traffic", value));
      end
    endtask

    task automatic random_traffic(real duration_ns);
      real stop_at;
      stop_at = $realtime + duration_ns;
      fork
        feed_random(0, stop_at);
        feed_random(1, stop_at);
        feed_random(2, stop_at);
        feed_random(3, stop_at);
        poll_registers(stop_at);
      join
    endtask

    // Brings the block out of a first reset from whatever state it starts in.
    task automatic start_block();
      #(real'(urange(1000, 4000)) / 1000.0);
      chip_reset(reset_min_ns);
      wait_init("at start");
    endtask

    task automatic read_plusargs_mix();
      string stalls;
      int    policy;
      stalls = "random";
      policy = 1;
      void'($value$plusargs("stalls=%s", stalls));
      void'($value$plusargs("policy=%d", policy));
      case (stalls)
        "none": ready_mode = 0;
        "long": begin
          ready_mode = 2;
          stall_min = 100;
          stall_max = 900;
        end
        default: begin
          ready_mode = 1;
          ready_percent = 60;
        end
      endcase
      for (int l = 0; l < 4; l++) stop_policy[l] = policy;
    endtask

    task automatic test_random();
      real duration;
      duration = 15000.0;
      void'($value$plusargs("duration_ns=%f", duration));
      read_plusargs_mix();
      start_block();
      random_traffic(duration);
      settle();
      ready_mode = 0;
      settle();
      clear_contexts();
      settle();
      check_all("after random traffic");
    endtask

    // BACKLOG
    // Holds egress low behind a long unfragmented packet on lane 0, fills the
    // lanes with the trains and returns at the release, with release_cycle the
    // first edge at which a beat can be taken.
    fre_packet train[4][$];
    bit        held[int];        // packets wholly sent at the release, by id

    task automatic build_backlog(int long_bytes, int policy, output longint release_cycle);
      fre_packet long_packet;
      longint    last_sent[4];
      int        stable;
      ready_mode = 3;
      cycles(4);
      for (int l = 0; l < 4; l++) stop_policy[l] = policy;
      held.delete();
      long_packet = null;
      if (long_bytes > 0) begin
        long_packet = generator.unfragmented(0, 16'h0100, long_bytes, 5, 1);
        send(long_packet);
        while (!long_packet.sent) cycles(4);
      end
      for (int l = 0; l < 4; l++) begin
        foreach (train[l][i]) send(train[l][i]);
        lane_seen_pause[l] = 0;
      end
      stable = 0;
      while (stable < 4) begin
        for (int l = 0; l < 4; l++) last_sent[l] = lane_words_sent[l];
        cycles(40);
        stable++;
        for (int l = 0; l < 4; l++) if (lane_words_sent[l] != last_sent[l]) stable = 0;
      end
      for (int l = 0; l < 4; l++) begin
        lane_queue[l].delete();
        foreach (train[l][i]) if (train[l][i].sent) held[train[l][i].id] = 1;
      end
      if (long_packet != null) held[long_packet.id] = 1;
      @(posedge vif.core_clk);
      #(0.1);
      ready_mode = 4;
      @(negedge vif.core_clk);
      #(0.01);
      release_cycle = core_cycle + 1;
    endtask

    // Packets of a train that the cluster has not finished are not inside the block.
    function automatic int trains_inside(int lane);
      int n;
      n = 0;
      foreach (train[lane][i]) if (train[lane][i].sent) n++;
      return n;
    endfunction

    // WORKLOAD
    int calibrated[4];

    function automatic bit datagram_inside(int number);
      int n;
      n = 0;
      for (int l = 0; l < 4; l++)
        foreach (train[l][i]) if (train[l][i].datagram == number && held.exists(train[l][i].id)) n++;
      return n == 2;
    endfunction

    task automatic measure_beats();
      longint release_cycle;
      longint last_cycle;
      int     beats;
      int     packets;
      int     figure;
      settle();
      scoreboard.records.delete();
      for (int l = 0; l < 4; l++) begin
        train[l].delete();
        for (int i = 0; i < 24; i++)
          train[l].push_back(generator.unfragmented(l, 16'(16'h0200 + l), urange(20, 32),
                                                    chance(30) ? urange(6, 8) : 5, 1));
      end
      build_backlog(256, 3, release_cycle);
      settle();
      beats = 0;
      packets = 0;
      last_cycle = release_cycle;
      foreach (scoreboard.records[i]) begin
        fre_record r;
        r = scoreboard.records[i];
        if (r.expect_item.tag == 1 && held.exists(r.expect_item.id)) begin
          beats += r.beats;
          packets++;
          if (r.last_cycle > last_cycle) last_cycle = r.last_cycle;
        end
      end
      for (int l = 0; l < 4; l++) calibrated[l] = trains_inside(l);
      if (beats == 0) begin
        fail("beat measurement saw no beats");
        return;
      end
      figure = int'((100 * (last_cycle - release_cycle + 1) + beats - 1) / beats);
      $display("[%0t] beat backlog: %0d packets, %0d beats, %0d cycles, lanes held %0d %0d %0d %0d",
               $realtime, packets, beats, last_cycle - release_cycle + 1, calibrated[0],
               calibrated[1], calibrated[2], calibrated[3]);
      $display("FIGURE cycles_per_100_beats %0d", figure);
      if (figure > 100) fail($sformatf("%0d cycles per 100 beats, above one beat a cycle", figure));
    endtask

    // Two-fragment datagrams of 64-byte fragments, dealt to the lanes in the
    // order in which the round robin after lane 0 will take them. Returns the
    // cycles between the first beats of the first and the last datagram, and
    // the fragments that came after the first datagram.
    task automatic fragment_backlog(int round, output longint span, output int counted,
                                    output longint literal_cycles);
      longint      release_cycle;
      int          cap[4];
      int          given[4];
      int          order[4] = '{1, 2, 3, 0};
      int          total;
      int          assigned;
      fre_datagram d;
      longint      departures[$];
      longint      last_end;
      string       list;
      settle();
      scoreboard.records.delete();
      total = 0;
      for (int l = 0; l < 4; l++) begin
        cap[l] = calibrated[l] / 2;
        if (cap[l] < 1) cap[l] = 1;
        total += cap[l];
        given[l] = 0;
        train[l].delete();
      end
      if (total % 2) begin
        if (cap[0] > 0) cap[0]--;
        else cap[1]--;
        total--;
      end
      assigned = 0;
      while (assigned < total) begin
        foreach (order[k]) begin
          int l;
          l = order[k];
          if (given[l] < cap[l] && assigned < total) begin
            if (assigned % 2 == 0) begin
              d = generator.datagram(16'(16'h0300 + assigned + 64 * round), 72, 6, -1, 2);
              train[l].push_back(generator.fragment(d, l, 0, 40, 1, 6));
            end
            else train[l].push_back(generator.fragment(d, l, 40, 32, 0, 8));
            given[l]++;
            assigned++;
          end
        end
      end
      build_backlog(256, 3, release_cycle);
      settle();
      last_end = release_cycle;
      foreach (scoreboard.records[i]) begin
        fre_record r;
        r = scoreboard.records[i];
        if (r.expect_item.tag == 2 && r.expect_item.reassembled &&
            datagram_inside(r.expect_item.datagram)) begin
          departures.push_back(r.first_cycle - release_cycle);
          if (r.last_cycle > last_end) last_end = r.last_cycle;
        end
      end
      departures.sort();
      list = "";
      foreach (departures[i]) list = {list, $sformatf(" %0d", departures[i])};
      $display("[%0t] fragment backlog %0d: %0d datagrams leave at%s cycles after the release",
               $realtime, round, departures.size(), list);
      counted = 0;
      span = 0;
      literal_cycles = last_end - release_cycle + 1;
      if (departures.size() < 2) begin
        fail($sformatf("fragment measurement saw %0d datagrams", departures.size()));
        return;
      end
      span = departures[departures.size() - 1] - departures[0];
      counted = 2 * departures.size() - 2;
    endtask

    task automatic measure_fragments();
      longint span;
      longint span_sum;
      int     counted;
      int     counted_sum;
      longint literal_cycles;
      longint literal_sum;
      int     figure;
      span_sum = 0;
      counted_sum = 0;
      literal_sum = 0;
      for (int round = 0; round < 4; round++) begin
        fragment_backlog(round, span, counted, literal_cycles);
        span_sum += span;
        counted_sum += counted;
        literal_sum += literal_cycles;
      end
      if (counted_sum == 0) return;
      figure = int'((100 * span_sum + counted_sum - 1) / counted_sum);
      $display("[%0t] fragment backlogs counted from the release to the last beat: %0d cycles per 100 fragments",
               $realtime, int'(100 * literal_sum / (counted_sum + 8)));
      $display("FIGURE cycles_per_100_fragments %0d", figure);
      if (figure > 200)
        fail($sformatf("%0d cycles per 100 fragments, below one fragment every two cycles", figure));
    endtask

    // Latency of single datagrams in an idle block, by register and at the ports.
    task automatic measure_latency();
      bit [31:0]   value;
      int          worst;
      fre_datagram d;
      int          shapes;
      worst = 0;
      settle();
      ready_mode = 0;
      regs.write(REG_LATENCY_MAX, 0);
      shapes = 10;
      for (int k = 0; k < shapes; k++) begin
        int        lane;
        fre_packet q[$];
        fre_record r;
        int        port;
        lane = k % 4;
        scoreboard.records.delete();
        case (k)
          0: begin
            d = generator.datagram(16'h0400, 72, 6, -1, 3);
            q.push_back(generator.fragment(d, lane, 0, 40, 1, 6));
            q.push_back(generator.fragment(d, lane, 40, 32, 0, 8));
          end
          1: begin
            d = generator.datagram(16'h0401, 16, 5, -1, 3);
            q.push_back(generator.fragment(d, lane, 0, 8));
            q.push_back(generator.fragment(d, lane, 8, 8));
          end
          2: begin
            d = generator.datagram(16'h0402, 3000, 5, -1, 3);
            q.push_back(generator.fragment(d, lane, 1480, 1520));
            q.push_back(generator.fragment(d, lane, 0, 1480));
          end
          3: begin
            d = generator.datagram(16'h0403, 144, 5, -1, 3);
            q.push_back(generator.fragment(d, lane, 0, 72));
            q.push_back(generator.fragment(d, lane, 72, 72));
          end
          4: begin
            d = generator.datagram(16'h0404, 200, 15, -1, 3);
            q.push_back(generator.fragment(d, lane, 96, 104));
            q.push_back(generator.fragment(d, lane, 0, 96));
          end
          5: begin
            d = generator.datagram(16'h0405, 600, 5, -1, 3);
            q.push_back(generator.fragment(d, lane, 0, 200));
            q.push_back(generator.fragment(d, lane, 400, 200));
            q.push_back(generator.fragment(d, lane, 200, 200));
          end
          6: begin
            d = generator.datagram(16'h0406, 64, 5, -1, 3);
            q.push_back(generator.fragment(d, lane, 32, 32));
            q.push_back(generator.fragment(d, lane, 0, 32));
          end
          7: begin
            d = generator.datagram(16'h0407, 1480 * 2, 7, -1, 3);
            q.push_back(generator.fragment(d, lane, 0, 1480));
            q.push_back(generator.fragment(d, lane, 1480, 1480));
          end
          8: begin
            d = generator.datagram(16'h0408, 45, 5, -1, 3);
            q.push_back(generator.fragment(d, lane, 0, 40));
            q.push_back(generator.fragment(d, lane, 40, 5));
          end
          default: begin
            d = generator.datagram(16'h0409, 256, 5, -1, 3);
            q.push_back(generator.fragment(d, lane, 0, 128));
            q.push_back(generator.fragment(d, lane, 128, 128));
          end
        endcase
        foreach (q[i]) send(q[i]);
        settle(100);
        if (scoreboard.records.size() != 1) begin
          fail($sformatf("latency shape %0d: %0d datagrams left", k, scoreboard.records.size()));
          continue;
        end
        r = scoreboard.records[0];
        port = int'(r.first_cycle - r.expect_item.complete_cycle);
        regs.read(REG_LATENCY_LAST, value);
        $display("[%0t] latency shape %0d: LATENCY_LAST %0d, %0d cycles from the last lane word to the first beat",
                 $realtime, k, value, port);
        if (value == 0 || int'(value) > port - 2 || int'(value) < port - 40)
          fail($sformatf("LATENCY_LAST %0d does not fit the %0d cycles seen at the ports", value, port));
        if (int'(value) > worst) worst = value;
      end
      regs.read(REG_LATENCY_MAX, value);
      if (int'(value) != worst) fail($sformatf("LATENCY_MAX reads %0d, largest LATENCY_LAST %0d", value, worst));
      $display("FIGURE reassembly_latency_cycles %0d", value);
      if (value > 11) fail($sformatf("reassembly latency %0d cycles, above 11", value));
    endtask

    // Back-to-back 1,500-byte unfragmented packets on the given lanes, which the
    // merge takes whole, with eg_ready high. Rates are taken after the first
    // microsecond. A lane at its full rate sends a valid word on every edge of
    // its clock, so percent is the share of the lanes' edges that carried one.
    task automatic long_packets(bit [3:0] lanes, int policy, real duration_ns, output real rate,
                                output real percent, output real paused);
      real    stop_at;
      real    start;
      longint bytes_start;
      longint words_start[4];
      longint edges_start[4];
      longint pause_start[4];
      longint words;
      longint edges;
      longint pause_edges;
      ready_mode = 0;
      settle();
      for (int l = 0; l < 4; l++) stop_policy[l] = policy;
      stop_at = $realtime + duration_ns;
      fork
        for (int l = 0; l < 4; l++) begin
          if (lanes[l]) begin
            fork
              automatic int lane = l;
              while ($realtime < stop_at) begin
                if (lane_queue[lane].size() < 2) send(generator.unfragmented(lane, 16'(16'h0500 + lane), 1500));
                cycles(20);
              end
            join_none
          end
        end
      join
      #(1000.0);
      start = $realtime;
      bytes_start = egress_bytes;
      for (int l = 0; l < 4; l++) begin
        words_start[l] = lane_words_sent[l];
        edges_start[l] = lane_edges[l];
        pause_start[l] = lane_pause_edges[l];
      end
      #(stop_at - $realtime);
      rate = real'(egress_bytes - bytes_start) * 8.0 / ($realtime - start);
      words = 0;
      edges = 0;
      pause_edges = 0;
      for (int l = 0; l < 4; l++) begin
        if (lanes[l]) begin
          words += lane_words_sent[l] - words_start[l];
          edges += lane_edges[l] - edges_start[l];
          pause_edges += lane_pause_edges[l] - pause_start[l];
        end
      end
      percent = 100.0 * real'(words) / real'(edges);
      paused = 100.0 * real'(pause_edges) / real'(edges);
      settle();
    endtask

    // Long packets on all four lanes and on lane 1 alone. The clusters first
    // stop at the first edge of pause unless at most four words of the packet
    // are left, and then send their whole stop distance. Lane 1 drifts against
    // the core clock, so its interval passes through every phase.
    task automatic measure_long_packets();
      real rate;
      real percent;
      real paused;
      long_packets(4'hf, 3, 4000.0, rate, percent, paused);
      $display("[%0t] long-packet rate %0d Gb/s with 1500-byte packets on all four lanes, words on %0.1f%% of their edges",
               $realtime, int'(rate), percent);
      $display("FIGURE long_packet_gbps %0d", int'(rate));
      long_packets(4'hf, 1, 3000.0, rate, percent, paused);
      $display("[%0t] long-packet rate %0d Gb/s on all four lanes, words on %0.1f%% of their edges, clusters sending four words after pause",
               $realtime, int'(rate), percent);
      $display("FIGURE long_packet_gbps_stop_distance %0d", int'(rate));
      long_packets(4'h2, 3, 3000.0, rate, percent, paused);
      $display("[%0t] lone-lane rate %0.1f Gb/s on lane 1, words on %0.1f%% of its edges, pause high on %0.1f%%",
               $realtime, rate, percent, paused);
      $display("FIGURE lone_lane_percent %0.1f", percent);
      long_packets(4'h2, 1, 3000.0, rate, percent, paused);
      $display("[%0t] lone-lane rate %0.1f Gb/s on lane 1, words on %0.1f%% of its edges, pause high on %0.1f%%, cluster sending four words after pause",
               $realtime, rate, percent, paused);
      $display("FIGURE lone_lane_percent_stop_distance %0.1f", percent);
    endtask

    // Backlog of 92-byte fragments, three beats and two chunks each.
    task automatic backlog_92();
      longint release_cycle;
      longint last_cycle;
      int     beats;
      settle();
      scoreboard.records.delete();
      for (int l = 0; l < 4; l++) begin
        fre_datagram d;
        train[l].delete();
        for (int i = 0; i < 3; i++) begin
          d = generator.datagram(16'(16'h0600 + 4 * i + l), 144, 5, -1, 4);
          train[l].push_back(generator.fragment(d, l, 0, 72));
          train[l].push_back(generator.fragment(d, l, 72, 72));
        end
      end
      build_backlog(256, 1, release_cycle);
      settle();
      beats = 0;
      last_cycle = release_cycle;
      foreach (scoreboard.records[i]) begin
        if (scoreboard.records[i].expect_item.tag == 4 && datagram_inside(scoreboard.records[i].expect_item.datagram)) begin
          beats += 6;
          if (scoreboard.records[i].last_cycle > last_cycle) last_cycle = scoreboard.records[i].last_cycle;
        end
      end
      if (beats > 0)
        $display("[%0t] 92-byte fragment backlog: %0d lane beats of fragments drained in %0d cycles",
                 $realtime, beats, last_cycle - release_cycle + 1);
    endtask

    task automatic test_workload();
      real duration;
      duration = 12000.0;
      void'($value$plusargs("duration_ns=%f", duration));
      start_block();
      ready_mode = 1;
      ready_percent = 90;
      mix_fault_percent = 2;
      mix_datagram_percent = 40;
      for (int l = 0; l < 4; l++) begin
        stop_policy[l] = 1;
        idle_percent[l] = 0;
      end
      begin
        real    start;
        longint bytes;
        longint packets;
        start = $realtime;
        bytes = egress_bytes;
        packets = egress_packets;
        random_traffic(duration);
        $display("[%0t] sustained mix from %0.0f ns: %0d packets, %0d bytes, %0d Gb/s at egress",
                 $realtime, start, egress_packets - packets, egress_bytes - bytes,
                 int'(real'(egress_bytes - bytes) * 8.0 / ($realtime - start)));
      end
      ready_mode = 0;
      settle();
      clear_contexts();
      check_all("after the sustained mix");
      measure_beats();
      backlog_92();
      measure_fragments();
      measure_latency();
      measure_long_packets();
      ready_mode = 0;
      settle();
      clear_contexts();
      settle();
      check_all("after the workload");
    endtask

    // DIRECTED TESTS

    task automatic send_all(fre_packet q[$]);
      foreach (q[i]) send(q[i]);
    endtask

    task automatic wait_ticks(int ticks);
      cycles(ticks * (int'(model.age_tick) + 1));
    endtask

    // Expected datagram of two fragments that the model does not see.
    function automatic fre_expect expected_pair(fre_packet first, byte_q_t data);
      fre_expect e;
      byte_q_t   d;
      bit [15:0] length;
      bit [15:0] flags;
      bit [15:0] checksum;
      int        ihl;
      ihl = ip_ihl(first.bytes);
      for (int i = 0; i < ihl * 4; i++) d.push_back(first.bytes[i]);
      length = ihl * 4 + data.size();
      flags = {d[6], d[7]} & 16'hc000;
      checksum = checksum_update({d[10], d[11]}, {d[2], d[3]}, length, {d[6], d[7]}, flags);
      d[2] = length[15:8];
      d[3] = length[7:0];
      d[6] = flags[15:8];
      d[7] = flags[7:0];
      d[10] = checksum[15:8];
      d[11] = checksum[7:0];
      foreach (data[i]) d.push_back(data[i]);
      e = new();
      e.id = first.id;
      e.sa = first.sa;
      e.reassembled = 1;
      e.data = d;
      e.optional = 1;
      e.note = "storm";
      return e;
    endfunction

    // LANES
    task automatic test_lanes();
      start_block();

      // one long packet on one lane alone, then on all four
      ready_mode = 0;
      for (int l = 0; l < 4; l++) begin
        send(generator.unfragmented(l, 16'(16'h1000 + l), 1500));
        send(generator.unfragmented(l, 16'(16'h1010 + l), 2900, 6));
        settle();
        abort_if_failing();
      end
      ready_mode = 1;
      ready_percent = 50;
      for (int l = 0; l < 4; l++) begin
        for (int i = 0; i < 3; i++) send(generator.unfragmented(l, 16'(16'h1020 + l), 1500));
        send(generator.unfragmented(l, 16'(16'h1030 + l), 4000));
      end
      settle();
      check_all("after long packets");

      // A packet that trickles in on one lane does not hold the merge while it
      // has neither its last beat nor the pause level, so short packets on the
      // other lanes leave first. A long packet ahead of it on the same lane,
      // held by a stalled egress, makes the merge leave that lane just as the
      // trickling packet's first beats are in.
      for (int slow_lane = 0; slow_lane < 4; slow_lane++) begin
        fre_packet slow;
        fre_packet lead;
        longint    slow_first;
        ready_mode = 3;
        lead = generator.unfragmented(slow_lane, 16'(16'h1048 + slow_lane), 320);
        send(lead);
        slow = generator.unfragmented(slow_lane, 16'(16'h1040 + slow_lane), 600);
        slow.tag = 5;
        send(slow);
        while (!lead.sent) cycles(2);
        slow_after_words[slow_lane] = 9;
        slow_gap[slow_lane] = 30;
        cycles(40);
        ready_mode = 0;
        cycles(40);
        scoreboard.records.delete();
        for (int l = 0; l < 4; l++) begin
          if (l != slow_lane) begin
            for (int i = 0; i < 3; i++)
              send(generator.unfragmented(l, 16'(16'h1050 + l), urange(20, 32), 5, 5));
          end
        end
        while (!slow.sent) cycles(8);
        slow_after_words[slow_lane] = 0;
        settle();
        slow_first = -1;
        foreach (scoreboard.records[i])
          if (scoreboard.records[i].expect_item.id == slow.id) slow_first = scoreboard.records[i].first_cycle;
        foreach (scoreboard.records[i]) begin
          fre_record r;
          r = scoreboard.records[i];
          if (r.expect_item.id != slow.id && r.expect_item.tag == 5 && slow_first >= 0 &&
              r.first_cycle > slow_first)
            fail($sformatf("a short packet of lane %0d waited behind the packet trickling in on lane %0d",
                           r.expect_item.lane, slow_lane));
        end
      end
      check_all("after packets trickling in");

      // back-to-back 20 and 40-byte packets against pause, behind long stalls
      ready_mode = 2;
      stall_min = 100;
      stall_max = 600;
      for (int l = 0; l < 4; l++) begin
        stop_policy[l] = 1;
        for (int i = 0; i < 120; i++) begin
          int size;
          if (l < 2) size = (i % 2) ? 40 : 20;
          else size = urange(33, 40);
          send(generator.unfragmented(l, 16'(16'h1100 + l), size));
        end
      end
      settle();
      ready_mode = 0;
      settle();
      check_all("after short packets with four words after pause");

      // the same with random stop distances and idle words
      ready_mode = 2;
      stall_min = 20;
      stall_max = 200;
      for (int l = 0; l < 4; l++) begin
        stop_policy[l] = 2;
        idle_percent[l] = 10;
        for (int i = 0; i < 60; i++) send(generator.unfragmented(l, 16'(16'h1200 + l), urange(20, 72)));
      end
      settle();
      ready_mode = 0;
      settle();
      for (int l = 0; l < 4; l++) begin
        idle_percent[l] = 0;
        stop_policy[l] = 1;
      end
      check_all("after short packets with random stops");

      // receiver cases on lane 1 while the other lanes carry traffic
      ready_mode = 1;
      ready_percent = 70;
      for (int l = 0; l < 4; l++) begin
        if (l != 1) for (int i = 0; i < 25; i++) send(random_unfragmented(l, 0));
      end
      begin
        fre_packet   p;
        fre_datagram d;
        fre_packet   f;
        p = generator.unfragmented(1, 16'h1301, 1500);
        generator.break_parity(p, 30);
        send(p);
        send(generator.unfragmented(1, 16'h1302, 100));
        p = generator.unfragmented(1, 16'h1303, 200);
        generator.break_parity(p, 6);
        send(p);
        p = generator.unfragmented(1, 16'h1304, 64);
        generator.break_parity(p, 0);
        send(p);
        p = generator.unfragmented(1, 16'h1305, 64);
        generator.prefix_junk(p, 2, 1);
        send(p);
        p = generator.unfragmented(1, 16'h1306, 64);
        generator.prefix_junk(p, 3, 0);
        send(p);
        p = generator.unfragmented(1, 16'h1307, 100);
        generator.remove_end(p);
        send(p);
        send(generator.unfragmented(1, 16'h1308, 80));
        p = generator.unfragmented(1, 16'h1309, 96);
        generator.set_error_flag(p, 0);
        send(p);
        p = generator.unfragmented(1, 16'h130a, 96);
        generator.set_error_flag(p, 5);
        send(p);
        p = generator.unfragmented(1, 16'h130b, 96);
        generator.set_error_flag(p, 12);
        send(p);
        p = generator.unfragmented(1, 16'h130c, 300);
        generator.add_idle(p, 50);
        send(p);
        p = generator.unfragmented(1, 16'h130d, 300);
        generator.break_parity(p, 1);
        send(p);
        p = generator.unfragmented(1, 16'h130e, 300);
        generator.break_parity(p, 2);
        send(p);
        // a fragment cut by parity or flagged is discarded and its datagram still completes
        d = generator.datagram(16'h130f, 400, 5);
        f = generator.fragment(d, 1, 0, 200);
        p = copy_packet(f, 1);
        generator.break_parity(p, 20);
        send(p);
        p = copy_packet(f, 1);
        generator.set_error_flag(p, 3);
        send(p);
        send(f);
        send(generator.fragment(d, 1, 200, 200));
        send(generator.unfragmented(1, 16'h1310, 64));
      end
      settle();
      ready_mode = 0;
      settle();
      check_all("after receiver faults");

      // parity errors near the end of short packets while egress stalls, so the
      // receiver's closing beat must find room in a full FIFO
      ready_mode = 2;
      stall_min = 50;
      stall_max = 300;
      for (int l = 0; l < 4; l++) begin
        for (int i = 0; i < 60; i++) begin
          fre_packet p;
          p = generator.unfragmented(l, 16'(16'h1400 + l), urange(33, 48));
          if (i % 3 == 1) generator.break_parity(p, urange(4, 5));
          send(p);
        end
      end
      settle();
      ready_mode = 0;
      settle();
      check_all("after parity errors against pause");
    endtask

    // PIPELINE
    task automatic test_pipeline();
      longint release_cycle;
      int     tails[5] = '{2, 8, 9, 16, 24};
      start_block();
      ready_mode = 0;

      // two 60-byte fragments, in both orders, on one lane and across lanes
      for (int i = 0; i < 16; i++) begin
        fre_datagram d;
        fre_packet   a;
        fre_packet   b;
        d = generator.datagram(16'(16'h2000 + i), 80, 5);
        a = generator.fragment(d, i % 4, 0, 40);
        b = generator.fragment(d, (i < 8) ? i % 4 : (i + 1) % 4, 40, 40);
        if (i % 2) begin
          send(a);
          send(b);
        end
        else begin
          send(b);
          send(a);
        end
      end
      settle();
      check_all("after two-fragment datagrams");

      // the same back to back out of a backlog
      for (int l = 0; l < 4; l++) begin
        train[l].delete();
        for (int i = 0; i < 5; i++) begin
          fre_datagram d;
          d = generator.datagram(16'(16'h2100 + 8 * l + i), 80, 5);
          if ((i + l) % 2) begin
            train[l].push_back(generator.fragment(d, l, 0, 40));
            train[l].push_back(generator.fragment(d, l, 40, 40));
          end
          else begin
            train[l].push_back(generator.fragment(d, l, 40, 40));
            train[l].push_back(generator.fragment(d, l, 0, 40));
          end
        end
      end
      build_backlog(256, 1, release_cycle);
      ready_mode = 0;
      settle();
      check_all("after a backlog of two-fragment datagrams");

      // two datagrams of one set, fragments interleaved on one lane and across lanes
      for (int l = 0; l < 4; l++) train[l].delete();
      for (int k = 0; k < 8; k++) begin
        fre_datagram x;
        fre_datagram y;
        int          lx;
        int          ly;
        x = generator.datagram(16'(16'h2200 + k), 192, 5, 8 * k);
        y = generator.datagram(16'(16'h2280 + k), 160, 6, 8 * k);
        lx = k % 4;
        ly = (k < 4) ? lx : (lx + 1) % 4;
        for (int i = 0; i < 3; i++) begin
          train[lx].push_back(generator.fragment(x, lx, 64 * i, 64));
          if (i < 2) train[ly].push_back(generator.fragment(y, ly, 64 * i, 64 + 16 * i));
          else train[ly].push_back(generator.fragment(y, ly, 64 * i + 16, 16));
        end
      end
      build_backlog(256, 1, release_cycle);
      ready_mode = 0;
      settle();
      check_all("after datagrams sharing a set");

      // back-to-back 64 and 84-byte fragments
      for (int l = 0; l < 4; l++) begin
        train[l].delete();
        for (int i = 0; i < 3; i++) begin
          fre_datagram d;
          d = generator.datagram(16'(16'h2300 + 4 * l + i), 40 + 64 + 40 + 64, 6);
          train[l].push_back(generator.fragment(d, l, 0, 40, 1, 6));
          train[l].push_back(generator.fragment(d, l, 40, 64, 1, 5));
          train[l].push_back(generator.fragment(d, l, 104, 40, 1, 6));
          train[l].push_back(generator.fragment(d, l, 144, 64, 0, 5));
        end
      end
      build_backlog(256, 1, release_cycle);
      ready_mode = 0;
      settle();
      check_all("after a burst of 64 and 84-byte fragments");
      for (int i = 0; i < 24; i++) begin
        fre_datagram d;
        int          l;
        l = i % 4;
        d = generator.datagram(16'(16'h2400 + i), 40 + 64, 6);
        send(generator.fragment(d, l, 0, 40, 1, 6));
        send(generator.fragment(d, l, 40, 64, 0, 5));
      end
      settle();
      check_all("after 64 and 84-byte fragments at lane rate");

      // fragments whose last chunk holds a few bytes, written while a long datagram leaves
      foreach (tails[t]) begin
        fre_datagram x;
        x = generator.datagram(16'(16'h2600 + t), 4200, 5);
        send(generator.fragment(x, 0, 0, 1400));
        send(generator.fragment(x, 0, 1400, 1400));
        wait_lanes_idle();
        send(generator.fragment(x, 0, 2800, 1400));
        for (int l = 1; l < 4; l++) begin
          for (int i = 0; i < 2; i++) begin
            fre_datagram d;
            d = generator.datagram(16'(16'h2700 + 16 * t + 4 * l + i), 64 + 256 + tails[t] + 40, 5);
            send(generator.fragment(d, l, 0, 64));
            send(generator.fragment(d, l, 64, 256 + tails[t]));
            send(generator.fragment(d, l, 64 + 256 + tails[t], 40));
          end
        end
        settle();
      end
      check_all("after fragments with short last chunks");

      // Long unfragmented packets on three lanes and an egress slower than
      // them must leave the emitter its turn, so datagrams wait about one
      // packet and not until the packets stop.
      begin
        real       stop_at;
        bit [31:0] worst;
        ready_mode = 1;
        ready_percent = 15;
        regs.write(REG_LATENCY_MAX, 0);
        stop_at = $realtime + 4000.0;
        while ($realtime < stop_at) begin
          for (int l = 0; l < 3; l++)
            if (lane_queue[l].size() < 2) send(generator.unfragmented(l, 16'(16'h2800 + l), 1500));
          if (lane_queue[3].size() < 2) begin
            fre_datagram d;
            d = generator.datagram(16'h2803, 160, 5);
            send(generator.fragment(d, 3, 0, 80));
            send(generator.fragment(d, 3, 80, 80));
          end
          cycles(20);
        end
        settle();
        ready_mode = 0;
        regs.read(REG_LATENCY_MAX, worst);
        $display("[%0t] largest reassembly latency behind long packets at 15%% egress rate: %0d cycles",
                 $realtime, worst);
        if (worst > 1500) fail($sformatf("datagrams waited %0d cycles behind unfragmented packets", worst));
        check_all("after datagrams among long packets");
      end

      // 92-byte fragments out of a backlog
      for (int l = 0; l < 4; l++) begin
        train[l].delete();
        for (int i = 0; i < 4; i++) begin
          fre_datagram d;
          d = generator.datagram(16'(16'h2500 + 4 * l + i), 144, 5);
          train[l].push_back(generator.fragment(d, l, 0, 72));
          train[l].push_back(generator.fragment(d, l, 72, 72));
        end
      end
      build_backlog(256, 1, release_cycle);
      ready_mode = 1;
      ready_percent = 80;
      settle();
      ready_mode = 0;
      settle();
      check_all("after a backlog of 92-byte fragments");
    endtask

    // EVICTION
    task automatic slow_fragment(fre_packet p, int lane, int fast_words, int gap);
      slow_after_words[lane] = fast_words;
      slow_gap[lane] = gap;
      send(p);
    endtask

    task automatic test_evict();
      fre_datagram a;
      fre_datagram b;
      fre_datagram x;
      fre_datagram y;
      fre_datagram z;
      fre_datagram pressure[5];
      fre_packet   slow;
      longint      age;
      start_block();
      ready_mode = 0;
      write_config(REG_AGE_TICK, 31);
      write_config(REG_TIMEOUT, 20);
      write_config(REG_MIN_AGE, 10);

      // timeout of an incomplete datagram, and of the context its rest starts
      a = generator.datagram(16'h3000, 200, 5);
      send(generator.fragment(a, 0, 0, 80));
      wait_lanes_idle();
      wait_ticks(8);
      check_all("before the timeout");
      wait_ticks(24);
      model.evict_timeouts();
      check_all("after the timeout");
      send(generator.fragment(a, 0, 80, 120));
      wait_lanes_idle();
      wait_ticks(32);
      model.evict_timeouts();
      settle();
      check_all("after the timeout of a datagram's rest");

      // a full set, then an eviction of its older way after MIN_AGE
      write_config(REG_TIMEOUT, 0);
      x = generator.datagram(16'h3100, 300, 5, 5);
      y = generator.datagram(16'h3101, 300, 5, 5);
      z = generator.datagram(16'h3102, 300, 5, 5);
      send(generator.fragment(x, 1, 0, 104));
      wait_lanes_idle();
      wait_ticks(3);
      send(generator.fragment(y, 1, 0, 104));
      wait_lanes_idle();
      wait_ticks(2);
      send(generator.fragment(z, 1, 0, 104));
      settle();
      check_all("after a fragment for a full set");
      wait_ticks(10);
      send(generator.fragment(z, 1, 0, 104));
      settle();
      check_all("after a set eviction");
      send(generator.fragment(y, 1, 104, 196));
      send(generator.fragment(z, 2, 104, 196));
      settle();
      send(generator.fragment(x, 3, 104, 196));
      settle();
      check_all("after completing the set");
      clear_contexts();
      check_all("after clearing the set");

      // low water and high water take the oldest contexts first
      write_config(REG_MIN_AGE, 16);
      for (int i = 0; i < 5; i++) begin
        pressure[i] = generator.datagram(16'(16'h3200 + i), 4000, 5);
        send(generator.fragment(pressure[i], i % 4, 0, 1280));
        send(generator.fragment(pressure[i], i % 4, 1280, 1280));
        wait_lanes_idle();
        wait_ticks(3);
      end
      settle();
      check_all("with five contexts");
      write_config(REG_LOW_WATER, 512 - 5 * 40 + 50);
      cycles(600);
      model.evict_pressure();
      check_all("after low water");
      write_config(REG_LOW_WATER, 32);
      write_config(REG_HIGH_WATER, 1);
      cycles(600);
      model.evict_pressure();
      check_all("after high water");
      write_config(REG_HIGH_WATER, 120);
      send(generator.fragment(pressure[4], 2, 2560, 1440));
      settle();
      check_all("after completing the youngest");

      // the oldest context can sit in way 1, behind a younger one in way 0
      begin
        fre_datagram first;
        fre_datagram older;
        fre_datagram younger;
        fre_datagram other;
        first = generator.datagram(16'h3250, 300, 5, 12);
        older = generator.datagram(16'h3251, 300, 5, 12);
        send(generator.fragment(first, 0, 0, 104));
        wait_lanes_idle();
        wait_ticks(3);
        send(generator.fragment(older, 1, 0, 104));
        wait_lanes_idle();
        wait_ticks(3);
        send(generator.fragment(first, 0, 104, 196));
        settle();
        younger = generator.datagram(16'h3252, 300, 5, 12);
        send(generator.fragment(younger, 2, 0, 104));
        wait_lanes_idle();
        wait_ticks(3);
        other = generator.datagram(16'h3253, 300, 5, 13);
        send(generator.fragment(other, 3, 0, 104));
        settle();
        write_config(REG_HIGH_WATER, 2);
        cycles(600);
        model.evict_pressure();
        check_all("after high water with the oldest in way 1");
        write_config(REG_HIGH_WATER, 120);
        send(generator.fragment(younger, 2, 104, 196));
        send(generator.fragment(other, 3, 104, 196));
        settle();
        check_all("after completing the younger contexts");
        clear_contexts();
      end

      // a timeout in the set of a fragment in flight stands after its commit
      b = generator.datagram(16'h3300, 3000, 5, 9);
      send(generator.fragment(b, 0, 0, 1480));
      wait_lanes_idle();
      wait_ticks(40);
      a = generator.datagram(16'h3301, 4000, 5, 9);
      send(generator.fragment(a, 2, 0, 400));
      settle();
      slow = generator.fragment(a, 2, 400, 2000);
      slow_fragment(slow, 2, 60, 3);
      while (slow.first_word_time == 0) cycles(4);
      cycles(150);
      age = model.datagram_age(b.number);
      write_config(REG_TIMEOUT, int'(age) + 5);
      while (!slow.sent) cycles(4);
      write_config(REG_TIMEOUT, 0);
      slow_after_words[2] = 0;
      settle();
      void'(model.evict_datagram(b.number, REG_EVICTIONS_TIMEOUT));
      check_all("after a timeout behind a long fragment");
      send(generator.fragment(b, 0, 1480, 1520));
      send(generator.fragment(a, 2, 2400, 1600));
      settle();
      check_all("after the rest of both datagrams");

      // a datagram that times out during its own fragment stays evicted
    clear_contexts();
      a = generator.datagram(16'h3400, 4000, 5, 17);
      send(generator.fragment(a, 3, 0, 400));
      wait_lanes_idle();
      wait_ticks(40);
      y = generator.datagram(16'h3401, 1000, 5, 17);
      send(generator.fragment(y, 1, 0, 200));
      settle();
      slow = generator.fragment(a, 3, 400, 2000);
      slow_fragment(slow, 3, 60, 3);
      while (slow.first_word_time == 0) cycles(4);
      cycles(150);
      age = model.datagram_age(a.number);
      write_config(REG_TIMEOUT, int'(age) + 5);
      while (!slow.sent) cycles(4);
      write_config(REG_TIMEOUT, 0);
      slow_after_words[3] = 0;
      settle();
      void'(model.evict_datagram(a.number, REG_EVICTIONS_TIMEOUT));
      check_all("after a timeout during the datagram's own fragment");
      send(generator.fragment(a, 3, 2400, 1600));
      send(generator.fragment(y, 1, 200, 800));
      settle();
      check_all("after the rest of the evicted datagram");
      clear_contexts();
      settle();
      check_all("at the end");
    endtask

    // CHUNKS
    // Each lane gets datagrams of one-beat fragments at odd offsets in sets of
    // its own, all queued at once so that the core takes a header every two
    // cycles. The fragment at offset 13 would leave an eighth hole and drops
    // its datagram, the later ones open a new context, and a second copy of
    // offset 1 joins it.
    task automatic odd_offset_round(int round, int per_lane, output bit served,
                                    output longint last_word_cycle);
      longint words;
      longint last_words;
      real    last_word_time;
      for (int l = 0; l < 4; l++) begin
        lane_seen_pause[l] = 0;
        for (int i = 0; i < per_lane; i++) begin
          fre_datagram d;
          int set;
          set = 4 * ((round * per_lane + i) % 16) + l;
          d = generator.datagram(16'(16'h4200 + l), 24 * 8, 5, set);
          for (int unit = 1; unit < 24; unit += 2) send(generator.fragment(d, l, 8 * unit, 8, 1, 5));
          send(generator.fragment(d, l, 8, 8, 1, 5));
        end
      end

      // a block that has lost its free list pauses every lane for good
      served = 1;
      last_words = -1;
      last_word_time = $realtime;
      last_word_cycle = core_cycle;
      while (lane_busy[0] || lane_busy[1] || lane_busy[2] || lane_busy[3] ||
             lane_queue[0].size() || lane_queue[1].size() || lane_queue[2].size() ||
             lane_queue[3].size()) begin
        cycles(8);
        words = lane_words_sent[0] + lane_words_sent[1] + lane_words_sent[2] + lane_words_sent[3];
        if (words != last_words) begin
          last_words = words;
          last_word_time = $realtime;
          last_word_cycle = core_cycle;
        end
        else if ($realtime - last_word_time > 5000.0) begin
          served = 0;
          return;
        end
      end
      cycles(100);
    endtask

    task automatic test_chunks();
      fre_datagram d;
      fre_datagram x;
      fre_datagram y;
      fre_packet   storm[$];
      bit [31:0]   value;
      int          pairs;
      int          sent_before;
      start_block();
      ready_mode = 0;
      write_config(REG_TIMEOUT, 0);

      // a 40,000-byte datagram in 1,480-byte fragments needs 649 chunks
      d = generator.datagram(16'h4000, 40000 - 20, 5);
      for (int i = 0; i * 1480 < d.data.size(); i++) begin
        int length;
        length = (d.data.size() - i * 1480 < 1480) ? d.data.size() - i * 1480 : 1480;
        send(generator.fragment(d, i % 4, i * 1480, length));
      end
      settle();
      clear_contexts();
      check_all("after the 40,000-byte datagram");

      // 523 eight-byte fragments need 523 chunks
      d = generator.datagram(16'h4001, 523 * 8, 5);
      for (int i = 0; i < 523; i++) send(generator.fragment(d, 1, 8 * i, 8));
      settle();
      clear_contexts();
      check_all("after 523 eight-byte fragments");

      // the largest datagram holds MAX_CHUNKS chunks
      d = generator.datagram(16'h4002, 1000 + 27 * 1024, 6);
      send(generator.fragment(d, 0, 0, 1000));
      for (int i = 0; i < 27; i++) send(generator.fragment(d, (i + 1) % 2, 1000 + 1024 * i, 1024));
      settle();
      check_all("after the largest datagram");
      write_config(REG_MAX_CHUNKS, 447);
      d = generator.datagram(16'h4003, 1000 + 27 * 1024, 6);
      send(generator.fragment(d, 0, 0, 1000));
      for (int i = 0; i < 27; i++) send(generator.fragment(d, (i + 1) % 2, 1000 + 1024 * i, 1024));
      settle();
      write_config(REG_MAX_CHUNKS, 448);
      clear_contexts();
      check_all("after the largest datagram with one chunk fewer");

      // a fragment finding too few chunks is discarded and evicts the oldest
      write_config(REG_LOW_WATER, 0);
      x = generator.datagram(16'h4004, 1000 + 27 * 1024, 6);
      send(generator.fragment(x, 0, 0, 1000));
      for (int i = 0; i < 26; i++) send(generator.fragment(x, 0, 1000 + 1024 * i, 1024));
      settle();
      y = generator.datagram(16'h4005, 6400, 5);
      send(generator.fragment(y, 1, 0, 6000));
      settle();
      cycles(500);
      model.evict_pressure();
      check_all("after a fragment without chunks");
      send(generator.fragment(y, 1, 0, 6000));
      send(generator.fragment(y, 1, 6000, 400));
      settle();
      check_all("after completing the datagram that was short of chunks");

      // small fragments at 0.64 a cycle while two datagrams hold every chunk
      x = generator.datagram(16'h4006, 32 * 1024, 5);
      y = generator.datagram(16'h4007, 32 * 1024, 5);
      for (int i = 0; i < 16; i++) begin
        send(generator.fragment(x, i % 2, 1024 * (i + 1), 1024, 1));
        send(generator.fragment(y, 2 + i % 2, 1024 * (i + 1), 1024, 1));
      end
      settle();
      check_all("with every chunk held");
      pairs = 400;
      for (int l = 0; l < 4; l++) begin
        for (int i = 0; i < pairs; i++) begin
          fre_datagram s;
          fre_packet   first;
          fre_packet   second;
          s = generator.datagram(16'(16'h4100 + l), 16, 5);
          first = generator.fragment(s, l, 0, 8);
          second = generator.fragment(s, l, 8, 8);
          first.unmodeled = 1;
          second.unmodeled = 1;
          send(first);
          send(second);
          model.pool.push_back(expected_pair(first, s.data));
        end
        model.count_low[REG_LANE_PACKETS + l] += 2 * pairs;
        model.count_high[REG_LANE_PACKETS + l] += 2 * pairs;
      end
      model.count_high[REG_FRAGMENTS_ACCEPTED] += 8 * pairs;
      model.count_high[REG_FRAGMENTS_NO_CHUNKS] += 8 * pairs;
      model.count_high[REG_DATAGRAMS_DONE] += 4 * pairs;
      model.count_high[REG_EVICTIONS_TIMEOUT] += 8 * pairs + 2;
      model.count_high[REG_EVICTIONS_PRESSURE] += 8 * pairs + 2;
      model.count_high[REG_FRAGMENTS_SET_FULL] += 8 * pairs;
      model.count_high[REG_EVICTIONS_SET] += 8 * pairs;
      cycles(400);
      write_config(REG_LOW_WATER, 32);
      value = 0;
      while ((lane_busy[0] || lane_busy[1] || lane_busy[2] || lane_busy[3]) && value == 0) begin
        regs.read(REG_EVICTIONS_PRESSURE, value);
        cycles(50);
      end
      if (value == 0) fail("no eviction while small fragments took every header slot");
      if (!(lane_busy[0] || lane_busy[1] || lane_busy[2] || lane_busy[3]))
        fail("the eviction came only after the small fragments had ended");
      settle();
      if (scoreboard.matched_datagrams == 0) fail("no small-fragment datagram left the block");
      if (model.has_datagram(x.number)) void'(model.evict_datagram(x.number, REG_EVICTIONS_PRESSURE));
      if (model.has_datagram(y.number)) begin
        void'(model.evict_datagram(y.number, REG_EVICTIONS_TIMEOUT));
        model.count_low[REG_EVICTIONS_TIMEOUT] = model.count_low[REG_EVICTIONS_TIMEOUT] - 1;
      end
      scoreboard.drop_optional();
      clear_contexts();
      settle();
      check_all("after the small-fragment storm");

      // drops at the full header rate return every chunk
      // The storm leaves the counters predicted as ranges, so they are cleared
      // to check the drops exactly.
      for (int a = COUNTER_FIRST; a <= COUNTER_LAST; a++) write_config(a, 0);
      for (int round = 1; round <= 8; round++) begin
        bit     served;
        longint last_word_cycle;
        odd_offset_round(round, 10, served, last_word_cycle);
        if (!served) begin
          int waiting;
          waiting = 0;
          for (int l = 0; l < 4; l++) waiting += lane_queue[l].size();
          regs.read(REG_FREE_CHUNKS, value);
          fail($sformatf("lanes stopped in round %0d of 8 of drops, no word sent since core cycle %0d, pause %b with %0d packets waiting, FREE_CHUNKS %0d after %0d dropped datagrams",
                         round, last_word_cycle, vif.rx_pause, waiting, value,
                         model.count_low[REG_DATAGRAMS_DROPPED]));
          return;
        end
        for (int l = 0; l < 4; l++)
          if (!lane_seen_pause[l])
            fail($sformatf("lane %0d was never paused in round %0d of drops", l, round));
        if (vif.rx_pause !== 4'h0) fail($sformatf("pause %b after round %0d of drops", vif.rx_pause, round));
        regs.check_state($sformatf("after round %0d of drops", round));
        clear_contexts();
        check_all($sformatf("after round %0d of drops and its timeouts", round));
      end
      $display("[%0t] %0d datagrams dropped at the full header rate", $realtime,
               model.count_low[REG_DATAGRAMS_DROPPED]);
      regs.expect_value(REG_FREE_CHUNKS, 512, "after the drops at the full header rate");

      // the largest datagram after the drops
      sent_before = scoreboard.matched_datagrams;
      d = generator.datagram(16'h4300, 1000 + 27 * 1024, 6);
      send(generator.fragment(d, 0, 0, 1000));
      for (int i = 0; i < 27; i++) send(generator.fragment(d, (i + 1) % 2, 1000 + 1024 * i, 1024));
      settle();
      if (scoreboard.matched_datagrams != sent_before + 1)
        fail("the datagram of MAX_CHUNKS chunks did not leave after the drops at the full header rate");
      check_all("after the largest datagram behind the drops");
    endtask

    // RULES
    task automatic test_rules();
      fre_datagram d;
      fre_packet   p;
      fre_packet   q[$];
      start_block();
      ready_mode = 0;
      write_config(REG_TIMEOUT, 0);

      // a fragment without payload is discarded before lookup
      d = generator.datagram(16'h5000, 96, 5);
      send(generator.raw(0, d.sa, generator.header(5, 20, d.ip_id, 0, 1, 4, d.protocol, d.source,
                                                    d.destination)));
      settle();
      check_all("after a fragment without payload");
      send(generator.fragment(d, 0, 48, 48));
      send(generator.raw(0, d.sa, generator.header(5, 20, d.ip_id, 0, 1, 4, d.protocol, d.source,
                                                    d.destination)));
      send(generator.fragment(d, 0, 0, 48));
      settle();
      check_all("after a datagram with an empty fragment inside");

      // a fragment shorter or longer than its total length is discarded
      d = generator.datagram(16'h5001, 2960, 5);
      p = generator.fragment(d, 1, 0, 1480);
      q.delete();
      begin
        fre_packet short_one;
        fre_packet long_one;
        short_one = copy_packet(p, 1);
        while (short_one.bytes.size() > 92) void'(short_one.bytes.pop_back());
        rebuild(short_one);
        long_one = copy_packet(p, 1);
        for (int i = 0; i < 40; i++) long_one.bytes.push_back(8'($urandom));
        rebuild(long_one);
        send(short_one);
        send(long_one);
      end
      settle();
      check_all("after fragments that disagree with their length");
      send(p);
      send(generator.fragment(d, 1, 1480, 1480));
      settle();
      check_all("after completing that datagram");

      // two last fragments with different ends
      d = generator.datagram(16'h5002, 160, 5);
      send(generator.fragment(d, 2, 80, 80, 0));
      send(generator.fragment(d, 2, 40, 40, 0));
      send(generator.fragment(d, 2, 0, 40, 1));
      settle();
      check_all("after two last fragments");
      clear_contexts();

      // a last fragment outside the open hole, then a proper one
      d = generator.datagram(16'h5003, 240, 5);
      send(generator.fragment(d, 3, 160, 80, 1));
      send(generator.fragment(d, 3, 40, 40, 0));
      settle();
      check_all("after a last fragment below received data");
      clear_contexts();

      // overlaps, a duplicate and a fragment across two holes
      d = generator.datagram(16'h5004, 400, 5);
      send(generator.fragment(d, 0, 0, 104));
      send(generator.fragment(d, 0, 96, 104));
      settle();
      check_all("after an overlap");
      clear_contexts();
      d = generator.datagram(16'h5005, 400, 5);
      p = generator.fragment(d, 0, 200, 200);
      send(p);
      send(copy_packet(p, 0));
      settle();
      clear_contexts();
      d = generator.datagram(16'h5006, 400, 5);
      send(generator.fragment(d, 0, 0, 80));
      send(generator.fragment(d, 0, 160, 80));
      send(generator.fragment(d, 0, 64, 120));
      settle();
      clear_contexts();
      check_all("after a duplicate and a fragment across two holes");

      // the seventh hole is accepted and the eighth drops the datagram
      d = generator.datagram(16'h5007, 256, 5);
      for (int i = 0; i < 6; i++) send(generator.fragment(d, 1, 16 * i + 8, 8));
      settle();
      check_all("with seven holes");
      send(generator.fragment(d, 1, 6 * 16 + 8, 8));
      settle();
      check_all("after an eighth hole");
      clear_contexts();
      d = generator.datagram(16'h5008, 256, 5);
      for (int i = 0; i < 6; i++) send(generator.fragment(d, 1, 16 * i + 8, 8));
      for (int i = 0; i < 6; i++) send(generator.fragment(d, 1, 16 * i, 8));
      send(generator.fragment(d, 1, 96, 160));
      settle();
      check_all("after filling seven holes");

      // a payload that is not a multiple of 8 before the end
      d = generator.datagram(16'h5009, 300, 5);
      send(generator.fragment(d, 2, 0, 100, 1));
      send(generator.fragment(d, 2, 100, 200));
      settle();
      clear_contexts();
      check_all("after a short middle payload");

      // a datagram longer than 65,535 bytes
      d = generator.datagram(16'h500a, 66000, 5);
      send(generator.fragment(d, 3, 0, 8, 1));
      send(generator.fragment(d, 3, 8100 * 8, 1000, 0));
      settle();
      clear_contexts();
      check_all("after a datagram over 65,535 bytes");

      // headers that fail the checks leave as unfragmented packets with errors
      d = generator.datagram(16'h500b, 200, 5);
      p = generator.fragment(d, 0, 0, 96);
      p.bytes[0] = 8'h65;
      rebuild(p);
      send(p);
      p = generator.fragment(d, 0, 0, 96);
      p.bytes[0] = 8'h44;
      rebuild(p);
      send(p);
      p = generator.fragment(d, 0, 96, 104);
      p.bytes[2] = 0;
      p.bytes[3] = 16;
      rebuild(p);
      send(p);
      p = generator.fragment(d, 0, 96, 104, 0, 15);
      while (p.bytes.size() > 40) void'(p.bytes.pop_back());
      rebuild(p);
      send(p);
      settle();
      check_all("after fragments with bad headers");

      // A one-beat packet whose header length points past its beat fails the
      // checks, and it must leave with nothing behind it on the merge stream.
      for (int k = 0; k < 4; k++) begin
        byte_q_t   h;
        fre_packet lone;
        longint    packets_before;
        int        waited;
        d = generator.datagram(16'(16'h50c0 + k), 200, 5);
        h = generator.header(9 + 2 * k, 100, d.ip_id, 0, k % 2, 8 * k, d.protocol, d.source,
                             d.destination);
        while (h.size() > 20 + 4 * k) void'(h.pop_back());
        lone = generator.raw(k, d.sa, h);
        packets_before = egress_packets;
        send(lone);
        wait_lanes_idle();
        waited = 0;
        while (egress_packets == packets_before && waited < 400) begin
          cycles(4);
          waited += 4;
        end
        if (egress_packets == packets_before)
          fail($sformatf("a one-beat packet of IHL %0d on lane %0d did not leave alone", 9 + 2 * k, k));
        settle();
      end
      check_all("after one-beat packets with long header lengths");

      // Offset-zero fragments with a header longer than a beat that end in
      // their third beat, first and last in their datagrams.
      begin
        int shapes[6][2] = '{'{9, 32}, '{12, 24}, '{12, 32}, '{15, 8}, '{15, 16}, '{15, 32}};
        foreach (shapes[k]) begin
          int ihl;
          int head;
          ihl = shapes[k][0];
          head = shapes[k][1];
          d = generator.datagram(16'(16'h50d0 + k), head + 48, ihl);
          if (k % 2) begin
            send(generator.fragment(d, k % 4, head, 48));
            send(generator.fragment(d, k % 4, 0, head));
          end
          else begin
            send(generator.fragment(d, k % 4, 0, head));
            send(generator.fragment(d, k % 4, head, 48));
          end
        end
        settle();
        check_all("after long-header offset-zero fragments of three beats");
      end

      // Seven holes, then a fragment that shrinks a lower hole and so leaves the
      // seventh slot to the commit as it was read, then the top hole filled from
      // that slot's tail, then the rest.
      for (int k = 0; k < 2; k++) begin
        d = generator.datagram(16'(16'h50e0 + k), 256, 5);
        for (int i = 0; i < 6; i++) send(generator.fragment(d, 2, 16 * i + 16, 8));
        send(generator.fragment(d, 2, 8 * k, 8));
        send(generator.fragment(d, 2, 104, 152));
        send(generator.fragment(d, 2, 8 - 8 * k, 8));
        for (int i = 0; i < 5; i++) send(generator.fragment(d, 2, 16 * i + 24, 8));
        settle();
      end
      check_all("after filling the seventh hole slot");

      // arrival orders, options and the header of the first fragment
      for (int k = 0; k < 12; k++) begin
        fre_packet order[$];
        d = generator.datagram(16'(16'h5100 + k), urange(100, 3000), (k % 3 == 0) ? 15 : urange(5, 8));
        d.dont_fragment = k % 2;
        generator.split(d, k % 4, 8, 600);
        order = d.fragments;
        case (k % 3)
          0: order.reverse();
          1: shuffle(order);
          default: ;
        endcase
        foreach (order[i]) begin
          if (ip_offset(order[i].bytes) == 0 && k % 4 == 1) begin
            order[i].bytes[10] = ~order[i].bytes[10];
            rebuild(order[i]);
          end
          send(order[i]);
        end
      end
      settle();
      check_all("after datagrams in several orders");

      // datagrams past 8 KB, whose holes use the upper offset bits
      for (int k = 0; k < 3; k++) begin
        fre_packet order[$];
        d = generator.datagram(16'(16'h5180 + k), urange(9000, 16000), 5);
        generator.split(d, k, 800, 1480);
        order = d.fragments;
        shuffle(order);
        foreach (order[i]) send(order[i]);
        settle();
      end
      check_all("after datagrams past 8 KB");
      d = generator.datagram(16'h5190, 20000, 5);
      send(generator.fragment(d, 1, 16000, 1480, 1));
      send(generator.fragment(d, 1, 12000, 1480, 0));
      send(generator.fragment(d, 1, 8200, 800, 1));
      settle();
      clear_contexts();
      d = generator.datagram(16'h5191, 20000, 5);
      send(generator.fragment(d, 2, 18520, 1480, 0));
      send(generator.fragment(d, 2, 9000, 1480, 1));
      send(generator.fragment(d, 2, 17040, 1480, 0));
      settle();
      clear_contexts();
      check_all("after last fragments past 8 KB");

      // a fragment for a dropped datagram starts a new one, which can complete
      d = generator.datagram(16'h5200, 240, 5);
      p = generator.fragment(d, 2, 0, 80);
      send(p);
      send(copy_packet(p, 2));
      send(copy_packet(p, 2));
      send(generator.fragment(d, 2, 80, 160));
      settle();
      check_all("after a datagram that restarts");
    endtask

    // REGISTERS
    task automatic test_registers();
      bit [31:0] value;
      int        config_addr[6] = '{REG_AGE_TICK, REG_TIMEOUT, REG_MIN_AGE, REG_LOW_WATER,
                                    REG_HIGH_WATER, REG_MAX_CHUNKS};
      int        config_reset[6] = '{1023, 2000, 16, 32, 120, 448};
      bit [31:0] config_mask[6] = '{32'hffff, 32'hffff, 32'hffff, 32'h3ff, 32'hff, 32'h1ff};
      start_block();
      ready_mode = 0;

      // reset values
      regs.expect_value(REG_CTRL, 0);
      regs.expect_value(REG_STATUS, 1);
      foreach (config_addr[i]) regs.expect_value(config_addr[i], config_reset[i], "after reset");
      regs.expect_value(REG_FREE_CHUNKS, 512);
      regs.expect_value(REG_ACTIVE_CONTEXTS, 0);
      regs.expect_value(REG_LATENCY_LAST, 0);
      regs.expect_value(REG_LATENCY_MAX, 0);
      for (int a = COUNTER_FIRST; a <= COUNTER_LAST; a++) regs.expect_value(a, 0, "after reset");
      for (int a = 'h0c; a < 'h10; a++) regs.expect_value(a, 0, "unlisted");
      for (int a = 'h22; a < 'h40; a++) regs.expect_value(a, 0, "unlisted");

      // writable fields and the bits outside them
      foreach (config_addr[i]) begin
        write_config(config_addr[i], 32'hffffffff);
        regs.expect_value(config_addr[i], model.register_value(config_addr[i]), "after all ones");
        write_config(config_addr[i], 32'h5a5a5a5a & config_mask[i] & ~(config_addr[i] == REG_MAX_CHUNKS ? 32'h100 : 0));
        regs.expect_value(config_addr[i], model.register_value(config_addr[i]), "after a pattern");
      end
      write_config(REG_MAX_CHUNKS, 449);
      regs.expect_value(REG_MAX_CHUNKS, 448, "after writing 449");
      write_config(REG_MAX_CHUNKS, 448);
      regs.expect_value(REG_MAX_CHUNKS, 448, "after writing 448");
      write_config(REG_MAX_CHUNKS, 447);
      regs.expect_value(REG_MAX_CHUNKS, 447, "after writing 447");
      write_config(REG_MAX_CHUNKS, 32'h200);
      regs.expect_value(REG_MAX_CHUNKS, 0, "after writing a field value of 0");
      write_config(REG_TIMEOUT, 32767);
      regs.expect_value(REG_TIMEOUT, 32767);
      foreach (config_addr[i]) write_config(config_addr[i], config_reset[i]);
      regs.write(REG_CTRL, 32'hfffffff0);
      regs.expect_value(REG_CTRL, 0, "after writing outside LANE_RESET");
      regs.write(REG_STATUS, 32'hffffffff);
      regs.expect_value(REG_STATUS, 1, "after a write to a read-only register");
      regs.write(REG_FREE_CHUNKS, 0);
      regs.write(REG_ACTIVE_CONTEXTS, 5);
      regs.write(REG_LATENCY_LAST, 9);
      regs.expect_value(REG_FREE_CHUNKS, 512);
      regs.expect_value(REG_ACTIVE_CONTEXTS, 0);
      regs.expect_value(REG_LATENCY_LAST, 0);
      for (int a = 'h0c; a < 'h10; a++) regs.write(a, 32'hffffffff);
      for (int a = 'h22; a < 'h40; a++) regs.write(a, 32'hffffffff);
      for (int a = 'h0c; a < 'h10; a++) regs.expect_value(a, 0, "unlisted after a write");
      for (int a = 'h22; a < 'h40; a++) regs.expect_value(a, 0, "unlisted after a write");
      foreach (config_addr[i]) regs.expect_value(config_addr[i], config_reset[i], "after unlisted writes");
      regs.write(REG_CTRL, 5);
      regs.expect_value(REG_CTRL, 5);
      cycles(40);
      if (vif.rx_pause[0] !== 1'b1 || vif.rx_pause[2] !== 1'b1) fail("pause low while LANE_RESET is set");
      regs.write(REG_CTRL, 0);
      cycles(60);
      if (vif.rx_pause !== 4'h0) fail($sformatf("pause %b after LANE_RESET was cleared", vif.rx_pause));

      // every counter counts and clears alone
      write_config(REG_TIMEOUT, 0);
      begin
        fre_datagram d;
        fre_packet   p;
        for (int l = 0; l < 4; l++) begin
          p = generator.unfragmented(l, 16'(16'h6000 + l), 100);
          generator.set_error_flag(p, 2);
          send(p);
          send(generator.unfragmented(l, 16'(16'h6010 + l), 60));
        end
        d = generator.datagram(16'h6020, 200, 5);
        send(generator.fragment(d, 0, 0, 96));
        send(generator.fragment(d, 0, 96, 104));
        d = generator.datagram(16'h6021, 200, 5);
        send(generator.fragment(d, 1, 0, 96));
        send(generator.fragment(d, 1, 0, 96));
        d = generator.datagram(16'h6022, 200, 5);
        send(generator.raw(2, d.sa, generator.header(5, 20, d.ip_id, 0, 1, 3, d.protocol, d.source,
                                                      d.destination)));
        settle();
        write_config(REG_LOW_WATER, 0);
        d = generator.datagram(16'h6023, 1000 + 27 * 1024, 6);
        send(generator.fragment(d, 0, 0, 1000));
        for (int i = 0; i < 26; i++) send(generator.fragment(d, 0, 1000 + 1024 * i, 1024));
        settle();
        d = generator.datagram(16'h6024, 6400, 5);
        send(generator.fragment(d, 1, 0, 6000));
        settle();
        cycles(500);
        model.evict_pressure();
        write_config(REG_LOW_WATER, 32);
        write_config(REG_AGE_TICK, 7);
        write_config(REG_MIN_AGE, 1000);
        begin
          fre_datagram s[3];
          for (int i = 0; i < 3; i++) begin
            s[i] = generator.datagram(16'(16'h6030 + i), 200, 5, 40);
            send(generator.fragment(s[i], 2, 0, 96));
            wait_lanes_idle();
            cycles(100);
          end
          settle();
          write_config(REG_MIN_AGE, 2);
          send(generator.fragment(s[2], 2, 0, 96));
        end
        settle();
        write_config(REG_TIMEOUT, 2);
        cycles(400);
        model.evict_timeouts();
        write_config(REG_TIMEOUT, 0);
        write_config(REG_AGE_TICK, 1023);
        write_config(REG_MIN_AGE, 16);
        check_all("with every counter counting");
      end
      for (int a = COUNTER_FIRST; a <= COUNTER_LAST; a++) begin
        regs.read(a, value);
        if (value == 0) fail($sformatf("%s did not count", counter_name(a)));
        write_config(a, $urandom);
        check_all($sformatf("after clearing %s", counter_name(a)));
      end
      regs.read(REG_LATENCY_MAX, value);
      if (value == 0) fail("LATENCY_MAX is zero after a datagram");
      regs.write(REG_LATENCY_MAX, 1);
      regs.expect_value(REG_LATENCY_MAX, 0, "after its clearing write");
    endtask

    // RESETS
    // Traffic of unfragmented packets on the lanes named in lanes, and of
    // fragments on the others.
    task automatic mixed_burst(int count, bit [3:0] unfragmented_only);
      for (int l = 0; l < 4; l++) begin
        for (int i = 0; i < count; i++) begin
          if (unfragmented_only[l] || chance(60)) send(random_unfragmented(l, 0));
          else begin
            fre_packet q[$];
            fre_datagram d;
            d = generator.datagram(16'(16'h7000 + l), urange(40, 800), 5);
            generator.split(d, l, 40, 400);
            send_all(d.fragments);
          end
        end
      end
    endtask

    // A register access and a lane word in the first cycles after a chip reset.
    task automatic reset_and_access(real release_offset, bit write_pending);
      bit [31:0] value;
      fork
        chip_reset(reset_min_ns + release_offset, 1);
        begin
          #(2.0);
          for (int l = 0; l < 4; l++) send(generator.unfragmented(l, 16'(16'h7100 + l), 20));
        end
        begin
          // the request rises during the reset, with its data set 2 ns before
          #(reset_min_ns - 3.0);
          if (write_pending) regs.write(REG_MIN_AGE, 77);
          else regs.read(REG_AGE_TICK, value);
        end
      join
      if (!write_pending && value != 1023) fail($sformatf("AGE_TICK read across reset gives %0d", value));
      if (write_pending) regs.expect_value(REG_MIN_AGE, 77, "after a write served at the end of reset");
      wait_init("after a reset");
    endtask

    task automatic test_reset_chip();
      bit [31:0] value;
      // a request already high before the first reset is served after it
      fork
        begin
          #(1.5);
          chip_reset(reset_min_ns);
        end
        begin
          #(3.0);
          regs.write(REG_HIGH_WATER, 99);
        end
      join
      regs.expect_value(REG_HIGH_WATER, 99, "after a request held through the first reset");
      wait_init("after the first reset");
      ready_mode = 1;
      ready_percent = 70;

      // accesses in the first cycles after a reset, and lane words right after it
      reset_and_access(0.0, 0);
      reset_and_access(0.37, 1);

      // mid-traffic resets at the minimum length, releases swept across the clock phases
      for (int k = 0; k < 12; k++) begin
        mixed_burst(4, 4'h0);
        cycles(urange(100, 600));
        fork
          regs.write(REG_LOW_WATER, 40 + k);
          begin
            #(0.3 + 0.7 * k);
            chip_reset(reset_min_ns + 0.1 * k, k % 2);
          end
        join
        wait_init($sformatf("after reset %0d", k));
        regs.expect_value(REG_LOW_WATER, model.low_water, "after a write that met a reset");
        write_config(REG_LOW_WATER, 32);
        mixed_burst(3, 4'h0);
        settle();
        check_all($sformatf("after reset %0d", k));
      end

      // a reset while every lane is in its own reset clears both
      set_lane_reset(4'hf);
      mixed_burst(2, 4'hf);
      cycles(30);
      chip_reset(reset_min_ns);
      wait_init("after a chip reset during lane resets");
      regs.expect_value(REG_CTRL, 0, "after a chip reset during lane resets");
      mixed_burst(3, 4'h0);
      settle();
      check_all("after a chip reset during lane resets");

      // a reset while completed datagrams wait behind a stalled egress
      ready_mode = 3;
      for (int l = 0; l < 4; l++) begin
        for (int i = 0; i < 3; i++) begin
          fre_datagram d;
          d = generator.datagram(16'(16'h7300 + 4 * i + l), 200, 5);
          send(generator.fragment(d, l, 0, 96));
          send(generator.fragment(d, l, 96, 104));
        end
        send(generator.unfragmented(l, 16'(16'h7310 + l), 300));
      end
      cycles(600);
      chip_reset(reset_min_ns);
      ready_mode = 1;
      wait_init("after a reset behind a stalled egress");
      mixed_burst(3, 4'h0);
      settle();
      check_all("after a reset behind a stalled egress");

      // clusters that keep sending through a chip reset leave nothing behind
      fork
        chip_reset(300.0);
        begin
          #(10.0);
          for (int l = 0; l < 4; l++) begin
            ignore_pause[l] = 1;
            for (int i = 0; i < 10; i++) send(generator.unfragmented(l, 16'(16'h7200 + l), urange(20, 80)));
          end
          #(250.0);
          for (int l = 0; l < 4; l++) begin
            ignore_pause[l] = 0;
            lane_queue[l].delete();
          end
        end
      join
      wait_init("after a reset with words sent into it");
      mixed_burst(3, 4'h0);
      settle();
      check_all("after a reset with words sent into it");

      // a long reset in heavy traffic
      mixed_burst(8, 4'h0);
      cycles(800);
      chip_reset(300.0);
      wait_init("after a long reset");
      mixed_burst(4, 4'h0);
      settle();
      ready_mode = 0;
      settle();
      check_all("at the end");
    endtask

    // A lane reset at the minimum length while the other lanes carry on. The
    // cluster keeps its four words for the first lane cycles after the reset.
    task automatic lane_reset_once(bit [3:0] bits, real extra_ns);
      real start;
      real left;
      for (int l = 0; l < 4; l++) if (bits[l]) hold_allowance[l] = 1;
      start = $realtime;
      set_lane_reset(bits);
      left = reset_min_ns + extra_ns - ($realtime - start);
      if (left > 0.0) #(left);
      set_lane_reset(4'h0);
      for (int l = 0; l < 4; l++) hold_allowance[l] = 0;
    endtask

    task automatic test_reset_lane();
      fre_packet long_packet;
      start_block();
      ready_mode = 1;
      ready_percent = 70;

      // each lane alone, in mid-traffic, with a word and an access right after
      for (int l = 0; l < 4; l++) begin
        mixed_burst(6, 4'(1 << l));
        cycles(urange(200, 500));
        lane_reset_once(4'(1 << l), 0.0);
        regs.expect_value(REG_CTRL, 0, "right after a lane reset");
        send(generator.unfragmented(l, 16'(16'h8000 + l), 24));
        mixed_burst(3, 4'(1 << l));
        settle();
        check_all($sformatf("after a reset of lane %0d", l));
      end

      // a long packet cut by its lane's reset, with the cluster still sending
      for (int l = 0; l < 4; l++) begin
        long_packet = generator.unfragmented(l, 16'(16'h8100 + l), 1500);
        send(long_packet);
        send(generator.unfragmented(l, 16'(16'h8110 + l), 200));
        mixed_burst(3, 4'(1 << l));
        while (long_packet.first_word_time == 0) cycles(4);
        cycles(40);
        cycles(urange(10, 80));
        lane_reset_once(4'(1 << l), real'(urange(0, 40)));
        settle();
        check_all($sformatf("after a reset of lane %0d in a long packet", l));
      end

      // a cluster that keeps sending while its lane is in reset leaves nothing behind
      for (int l = 0; l < 4; l++) begin
        mixed_burst(2, 4'hf);
        cycles(100);
        set_lane_reset(4'(1 << l));
        cycles(20);
        ignore_pause[l] = 1;
        for (int i = 0; i < 12; i++) send(generator.unfragmented(l, 16'(16'h8300 + l), urange(20, 60)));
        cycles(300);
        ignore_pause[l] = 0;
        lane_queue[l].delete();
        set_lane_reset(4'h0);
        cycles(80);
        mixed_burst(2, 4'h0);
        settle();
        check_all($sformatf("after words sent into a reset of lane %0d", l));
      end

      // a lane reset cuts a fragment that the merge is taking, which is then
      // discarded, and its datagram completes when it is sent again
      begin
        fre_datagram d;
        fre_packet   slow;
        d = generator.datagram(16'h8400, 3000, 5);
        send(generator.fragment(d, 1, 0, 400));
        settle();
        slow = generator.fragment(d, 1, 400, 2000);
        slow_after_words[1] = 60;
        slow_gap[1] = 3;
        send(slow);
        while (slow.first_word_time == 0) cycles(4);
        cycles(150);
        lane_reset_once(4'h2, 0.0);
        while (!slow.sent) cycles(4);
        slow_after_words[1] = 0;
        cycles(80);
        send(copy_packet(slow, 1));
        send(generator.fragment(d, 1, 2400, 600));
        settle();
        check_all("after a lane reset inside a fragment");
      end

      // all lanes together, and the release swept across the lane clock phase
      mixed_burst(4, 4'hf);
      cycles(300);
      lane_reset_once(4'hf, 0.0);
      cycles(80);
      mixed_burst(3, 4'h0);
      settle();
      check_all("after a reset of all lanes");
      for (int k = 0; k < 13; k++) begin
        int l;
        l = k % 4;
        mixed_burst(2, 4'hf);
        cycles(urange(50, 200));
        lane_reset_once(4'(1 << l), 0.1 * k);
        send(generator.unfragmented(l, 16'(16'h8200 + k), 20));
        cycles(100);
      end
      cycles(80);
      mixed_burst(2, 4'h0);
      settle();
      check_all("after swept lane resets");

      // lane resets with a chip reset inside and after them
      set_lane_reset(4'h6);
      mixed_burst(2, 4'hf);
      cycles(20);
      chip_reset(reset_min_ns);
      wait_init("after a chip reset inside lane resets");
      mixed_burst(3, 4'h0);
      ready_mode = 0;
      settle();
      check_all("at the end");
    endtask

    task automatic run_test(string name);
      case (name)
        "random":     test_random();
        "workload":   test_workload();
        "lanes":      test_lanes();
        "pipeline":   test_pipeline();
        "evict":      test_evict();
        "chunks":     test_chunks();
        "rules":      test_rules();
        "registers":  test_registers();
        "reset_chip": test_reset_chip();
        "reset_lane": test_reset_lane();
        default:      fail($sformatf("no test named %s", name));
      endcase
    endtask

  endclass

endpackage
