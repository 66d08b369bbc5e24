// Timeout scan, evictions and the freeing of released chains.
module scanner
  import fre_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,
  input  logic         even,
  input  logic [15:0]  age_now,
  input  logic [15:0]  cfg_timeout,
  input  logic [9:0]   cfg_low_water,
  input  logic [7:0]   cfg_high_water,
  input  logic [9:0]   free_chunks,
  input  logic [7:0]   active_contexts,
  input  logic         shortage,          // a fragment found too few free chunks

  // context reads in even cycles that no header uses
  output logic         scan_request,
  output logic [5:0]   scan_set,
  input  logic         scan_grant,
  input  logic [255:0] context_read_data,
  output logic         priority_request,  // holds headers back for one read or eviction

  // eviction commit
  input  logic         commit_busy,
  input  logic         pending_valid,
  input  logic [5:0]   pending_set,
  output logic         evict_write,
  output logic [5:0]   evict_set,
  output logic [255:0] evict_context,
  output logic         ev_evict_timeout,
  output logic         ev_evict_pressure,

  // chains released by commits
  input  logic         release_chain,
  input  logic [8:0]   release_head,
  input  logic [9:0]   release_count,
  output logic         release_room,

  // chain walk
  output logic         link_request,
  output logic [8:0]   link_entry,
  input  logic         link_grant,
  input  logic         link_hold,
  input  logic [63:0]  link_read_data,
  output logic         push,
  output logic [8:0]   push_chunk
);

  // PASS STATE
  logic [5:0]  set_q;
  logic        oldest_valid_q;
  logic [5:0]  oldest_set_q;
  logic        oldest_way_q;
  logic [15:0] oldest_stamp_q;
  logic        choose_q;
  logic [15:0] oldest_age_q;      // kept current by counting ticks
  logic [15:0] age_last_q;
  logic        shortage_q;
  logic        pressure;

  // EVICTION STATE
  logic        evicting_q;
  logic [5:0]  victim_set_q;
  logic        victim_way_q;
  logic [15:0] victim_stamp_q;
  logic        victim_timeout_q;
  logic        read_q;
  logic        read_evict_q;
  logic [7:0]  refused_q;

  assign pressure = (free_chunks < cfg_low_water) | (active_contexts > cfg_high_water) | shortage_q;

  assign scan_set         = evicting_q ? victim_set_q : set_q;
  assign priority_request = refused_q[7];

  // READ RESULT
  // A scanned word is registered and judged in the next cycle. An eviction read is judged
  // straight from the macro, because its write follows in that cycle.
  context_record_t record0;
  context_record_t record1;
  logic            seen_q;
  logic [15:0]     seen_age0_q;
  logic [15:0]     seen_age1_q;
  logic            seen_valid0_q;
  logic            seen_valid1_q;
  logic [15:0]     seen_stamp0_q;
  logic [15:0]     seen_stamp1_q;
  logic [15:0]     age0;           // ages when the word was read
  logic [15:0]     age1;
  logic            expired0;
  logic            expired1;
  logic            scan_done;
  logic            pass_end;

  assign record0   = context_read_data[127:0];
  assign record1   = context_read_data[255:128];
  assign age0      = seen_age0_q;
  assign age1      = seen_age1_q;
  assign expired0  = seen_valid0_q & (cfg_timeout != 16'd0) & (age0 > cfg_timeout);
  assign expired1  = seen_valid1_q & (cfg_timeout != 16'd0) & (age1 > cfg_timeout);
  assign scan_done = seen_q;
  assign scan_request = enable & ~read_q & ~seen_q;
  assign pass_end  = scan_done & ~expired0 & ~expired1 & (set_q == 6'd63);

  // OLDEST CANDIDATE
  logic        candidate_valid;
  logic        candidate_way;
  logic [15:0] candidate_age;

  assign candidate_way   = ~seen_valid0_q | (seen_valid1_q & (age1 > age0));
  assign candidate_valid = seen_valid0_q | seen_valid1_q;
  assign candidate_age   = candidate_way ? age1 : age0;

  always_ff @(posedge clk) begin
    if (rst) begin
      seen_q <= 1'b0;
    end else begin
      seen_q <= read_q & ~read_evict_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_q & ~read_evict_q) begin
      seen_valid0_q <= record0.valid;
      seen_valid1_q <= record1.valid;
      seen_stamp0_q <= record0.stamp;
      seen_stamp1_q <= record1.stamp;
      seen_age0_q   <= age_now - record0.stamp;
      seen_age1_q   <= age_now - record1.stamp;
    end
  end

  // EVICTION CHECK
  // The victim is evicted only if its record is unchanged, no merged fragment of its set is
  // waiting to commit and the commit slot is free. Otherwise it is read again later.
  context_record_t victim;
  logic            victim_same;
  logic            evict_check;
  logic            evict_blocked;
  logic            release_room_evict;

  // Both ways are compared with the stamp at once, and the victim's way picks the result.
  logic same0;
  logic same1;

  assign victim        = victim_way_q ? record1 : record0;
  assign same0         = record0.valid & (record0.stamp == victim_stamp_q);
  assign same1         = record1.valid & (record1.stamp == victim_stamp_q);
  assign victim_same   = victim_way_q ? same1 : same0;
  assign evict_check   = read_q & read_evict_q;
  assign evict_blocked = commit_busy | (pending_valid & (pending_set == victim_set_q))
                       | ~release_room_evict;
  assign evict_write   = evict_check & victim_same & ~evict_blocked;
  assign evict_set     = victim_set_q;

  always_comb begin
    evict_context = context_read_data;
    if (victim_way_q) begin
      evict_context[128] = 1'b0;
    end else begin
      evict_context[0] = 1'b0;
    end
  end

  assign ev_evict_timeout  = evict_write & victim_timeout_q;
  assign ev_evict_pressure = evict_write & ~victim_timeout_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q       <= 1'b0;
      read_evict_q <= 1'b0;
    end else begin
      read_q       <= scan_grant;
      read_evict_q <= evicting_q;
    end
  end

  // SCAN AND VICTIM SELECTION
  always_ff @(posedge clk) begin
    if (rst) begin
      set_q            <= 6'd0;
      evicting_q       <= 1'b0;
      oldest_valid_q   <= 1'b0;
      shortage_q       <= 1'b0;
      victim_timeout_q <= 1'b0;
      refused_q        <= 8'd0;
      choose_q         <= 1'b0;
    end else begin
      if (shortage) begin
        shortage_q <= 1'b1;
      end else if (evict_write & ~victim_timeout_q) begin
        shortage_q <= 1'b0;
      end

      // The oldest valid context of a pass is chosen once the pass is over.
      if (scan_done) begin
        if (expired0 | expired1) begin
          evicting_q       <= 1'b1;
          victim_set_q     <= set_q;
          victim_way_q     <= ~expired0;
          victim_stamp_q   <= expired0 ? seen_stamp0_q : seen_stamp1_q;
          victim_timeout_q <= 1'b1;
        end else begin
          set_q <= set_q + 6'd1;
          if (candidate_valid & (~oldest_valid_q | (candidate_age > oldest_age_q))) begin
            oldest_valid_q <= 1'b1;
            oldest_set_q   <= set_q;
            oldest_way_q   <= candidate_way;
            oldest_stamp_q <= candidate_way ? seen_stamp1_q : seen_stamp0_q;
            oldest_age_q   <= candidate_age;
          end
        end
      end
      choose_q   <= pass_end;
      age_last_q <= age_now;
      if ((age_now != age_last_q)
          & ~(scan_done & candidate_valid & (~oldest_valid_q | (candidate_age > oldest_age_q)))) begin
        oldest_age_q <= oldest_age_q + 16'd1;
      end
      if (choose_q) begin
        oldest_valid_q <= 1'b0;
        if (pressure & oldest_valid_q & ~evicting_q) begin
          evicting_q       <= 1'b1;
          victim_timeout_q <= 1'b0;
          victim_set_q     <= oldest_set_q;
          victim_way_q     <= oldest_way_q;
          victim_stamp_q   <= oldest_stamp_q;
        end
      end

      if (evict_check & (evict_write | ~victim_same)) begin
        evicting_q <= 1'b0;
      end

      // BOUNDED WAIT
      // Each even cycle in which a header takes the read slot, and each eviction held back,
      // counts as refused. After 128 refusals headers wait until the scanner has had its turn.
      if ((evict_check & victim_same & evict_blocked) | (even & scan_request & ~scan_grant)) begin
        if (~refused_q[7]) begin
          refused_q <= refused_q + 8'd1;
        end
      end else if (scan_done | (evict_check & ~evict_blocked) | (evict_check & ~victim_same)) begin
        refused_q <= 8'd0;
      end
    end
  end

  // CHAIN WALK
  logic [8:0] walk_head_q [4];
  logic [9:0] walk_count_q [4];
  logic [1:0] walk_read_q;
  logic [1:0] walk_write_q;
  logic [2:0] walk_entries_q;
  logic       walking_q;
  logic [8:0] chunk_q;
  logic [9:0] left_q;
  logic       waiting_q;
  logic [1:0] lane_q;
  logic       queue_push;
  logic [8:0] queue_head;
  logic [9:0] queue_count;
  logic       step;
  logic       walk_pop;
  link_t      link;

  assign release_room       = walk_entries_q <= 3'd2;
  assign release_room_evict = walk_entries_q <= 3'd1;
  assign queue_push         = release_chain | evict_write;
  assign queue_head         = release_chain ? release_head : victim.head;
  assign queue_count        = release_chain ? release_count : victim.chunks;
  assign walk_pop           = ~walking_q & (walk_entries_q != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_read_q    <= 2'd0;
      walk_write_q   <= 2'd0;
      walk_entries_q <= 3'd0;
    end else begin
      walk_read_q    <= walk_read_q + {1'b0, walk_pop};
      walk_write_q   <= walk_write_q + {1'b0, queue_push};
      walk_entries_q <= walk_entries_q + {2'd0, queue_push} - {2'd0, walk_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      walk_head_q[walk_write_q]  <= queue_head;
      walk_count_q[walk_write_q] <= queue_count;
    end
  end

  // One chunk every two cycles: read its link and return it, then follow the link.
  // The chunk goes back to the free list only in a cycle in which its link is read.
  assign link_request = walking_q & ~waiting_q & ~link_hold;
  assign link_entry   = chunk_q;
  assign push         = link_request & link_grant;
  assign push_chunk   = chunk_q;
  assign step         = push;
  assign link         = link_read_data[16 * lane_q +: 16];

  logic unused_bits;

  assign unused_bits = |{victim, link.used, link.last};

  always_ff @(posedge clk) begin
    if (rst) begin
      walking_q <= 1'b0;
      waiting_q <= 1'b0;
    end else begin
      if (walk_pop) begin
        walking_q <= walk_count_q[walk_read_q] != 10'd0;
        waiting_q <= 1'b0;
      end else if (step) begin
        waiting_q <= 1'b1;
        if (left_q == 10'd1) begin
          walking_q <= 1'b0;
        end
      end else if (waiting_q) begin
        waiting_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_pop) begin
      chunk_q <= walk_head_q[walk_read_q];
      left_q  <= walk_count_q[walk_read_q];
    end else if (step) begin
      left_q <= left_q - 10'd1;
      lane_q <= chunk_q[1:0];
    end else if (waiting_q) begin
      chunk_q <= link.next;
    end
  end

  // CHECKS
  // The checks start once the core has been reset, because every register is unknown
  // before that. The flag is read by the checks alone.
  logic checking_q;

  initial begin
    checking_q = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      checking_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking_q & ~rst) begin
      assert (~(queue_push & (walk_entries_q == 3'd4)));
    end
  end

endmodule
