// Hole merge, free-list reservation and the commit of every context update.
module hole_merge
  import fre_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         even,
  input  logic [15:0]  age_now,
  input  logic [15:0]  cfg_min_age,

  // lookup result
  input  logic         found_valid,
  input  key_t         found_key,
  input  logic [5:0]   found_set,
  input  logic [12:0]  found_first,
  input  logic [12:0]  found_first_m1,
  input  logic [13:0]  found_last_p1,
  input  logic         found_final,
  input  logic         found_whole_units,
  input  logic [3:0]   found_words,
  input  logic [10:0]  found_chunks,
  input  logic [5:0]   found_used_last,
  input  logic [16:0]  found_end_bytes,
  input  logic [255:0] found_context,
  input  logic         found_hit,
  input  logic         found_way,
  input  hole_word_t   found_hole,
  input  logic [6:0]   found_contains,
  input  logic [6:0]   found_first_equal,
  input  logic [6:0]   found_last_equal,
  input  logic [6:0]   found_reaches_top,
  input  logic [15:0]  found_age0,
  input  logic [15:0]  found_age1,
  input  logic [11:0]  found_allowance,   // max chunks less the fragment's own

  // last beat of each fragment, from the parse register
  input  logic         fragment_end,
  input  logic         fragment_fault,
  input  logic [15:0]  fragment_stamp,

  // chunks taken by the writer for the oldest fragment
  input  logic         chunks_valid,
  input  logic         chunks_soon,
  input  logic [8:0]   chunks_first,
  input  logic [8:0]   chunks_last,
  output logic         chunks_take,

  // verdict for the writer
  output logic         verdict_valid,
  output logic         verdict_reserve,

  // free chunks not yet reserved
  input  logic         chunk_freed,
  output logic [9:0]   free_chunks,

  // link register file
  output logic         link_read,
  output logic [6:0]   link_read_word,
  input  logic [63:0]  link_read_data,
  input  logic         link_write_seen,
  input  logic [8:0]   link_write_seen_entry,
  input  link_t        link_write_seen_data,
  output logic         link_write,
  output logic [8:0]   link_write_entry,
  output link_t        link_write_data,
  output logic         link_write_first,          // the commit's own write, and its entry
  output logic [8:0]   link_write_first_entry,
  output logic         link_write_first_partial,  // next and last fields only
  output logic         link_write_second,         // the write one cycle after, and its entry
  output logic [8:0]   link_write_second_entry,

  // context, hole and key writes
  output logic         commit_write,
  output logic [5:0]   commit_set,
  output logic [255:0] commit_context,
  output logic [1:0]   commit_hole_write,
  output hole_word_t   commit_hole,
  output logic [1:0]   commit_key_write,
  output key_t         commit_key,
  output logic         commit_busy,

  // pending merge, for evictions
  output logic         pending_valid,
  output logic [5:0]   pending_set,
  output logic         header_permit,

  // chain freeing and completion
  output logic         release_chain,
  output logic [8:0]   release_head,
  output logic [9:0]   release_count,
  output logic         complete,
  output logic [8:0]   complete_head,
  output logic [15:0]  complete_length,
  output logic [15:0]  complete_sa,
  output logic [15:0]  complete_stamp,

  // scanner evictions
  input  logic         evict_commit,

  output logic [7:0]   active_contexts,
  output logic         ev_fragment_accepted,
  output logic         ev_datagram_dropped,
  output logic         ev_fragment_bad,
  output logic         ev_fragment_no_chunks,
  output logic         ev_fragment_set_full,
  output logic         ev_evict_set
);

  typedef enum logic [1:0] {
    VERDICT_ACCEPT    = 2'd0,
    VERDICT_DROP      = 2'd1,
    VERDICT_NO_CHUNKS = 2'd2,
    VERDICT_SET_FULL  = 2'd3
  } verdict_t;

  // TARGET WAY
  context_record_t record0;
  context_record_t record1;
  context_record_t record;
  context_record_t fresh_record;
  logic            older;
  logic [15:0]     older_age;
  logic            way;
  logic            allocate;
  logic            evict_old;
  logic            set_full;

  assign record0   = found_context[127:0];
  assign record1   = found_context[255:128];
  assign older     = found_age1 > found_age0;
  assign older_age = older ? found_age1 : found_age0;

  always_comb begin
    fresh_record = '0;
    fresh_record.valid = 1'b1;
    fresh_record.stamp = age_now;
  end

  always_comb begin
    way       = found_way;
    allocate  = 1'b0;
    evict_old = 1'b0;
    set_full  = 1'b0;
    if (~found_hit) begin
      allocate = 1'b1;
      if (~record0.valid) begin
        way = 1'b0;
      end else if (~record1.valid) begin
        way = 1'b1;
      end else if (older_age > cfg_min_age) begin
        way       = older;
        evict_old = 1'b1;
      end else begin
        way      = older;
        set_full = 1'b1;
      end
    end
  end

  assign record = found_hit ? (found_way ? record1 : record0) : fresh_record;

  // HOLE SELECT
  // The fragment must lie inside exactly one hole. Holes never overlap, so at most one matches.
  // The lookup compares every slot with the fragment, and the split conditions of the
  // matching slot are picked here.
  logic [6:0]       contains;
  logic [6:0]       first_equal;
  logic [6:0]       last_equal;
  logic [6:0]       reaches_top;
  logic [6:0][34:0] chosen;
  logic [6:0][34:0] counted;
  logic             in_hole;
  hole_t            hole;
  logic [2:0]       hole_index;
  hole_t            last_hole;

  assign contains    = found_contains;
  assign first_equal = found_first_equal;
  assign last_equal  = found_last_equal;
  assign reaches_top = found_reaches_top;

  for (genvar i = 0; i < 7; i++) begin : g_compare
    hole_t slot;

    assign slot       = found_hole.holes[i];
    assign chosen[i]  = contains[i] ? slot : 35'd0;
    assign counted[i] = (3'(i + 1) == found_hole.count) ? slot : 35'd0;
  end

  always_comb begin
    hole       = '0;
    last_hole  = '0;
    hole_index = 3'd0;
    for (int i = 0; i < 7; i++) begin
      hole       = hole | chosen[i];
      last_hole  = last_hole | counted[i];
      hole_index = hole_index | (contains[i] ? 3'(i) : 3'd0);
    end
  end

  assign in_hole = |contains;

  // HOLE SPLIT
  logic       lower;
  logic       upper;
  logic       top;
  logic       too_many;
  logic       done;
  logic [2:0] new_count;
  logic [2:0] upper_slot;
  hole_word_t new_hole;
  hole_t      lower_part;
  hole_t      upper_part;
  hole_t      upper_added;

  assign lower      = ~|(contains & first_equal);
  assign top        = |(contains & reaches_top);
  assign upper      = ~found_final & ~|(contains & last_equal);
  assign too_many   = (found_hole.count == 3'd7) & lower & upper;
  assign done       = (found_hole.count == 3'd1) & ~lower & ~upper;
  assign new_count  = found_hole.count - 3'd1 + {2'd0, lower} + {2'd0, upper};
  assign upper_slot = lower ? found_hole.count : hole_index;

  assign lower_part  = {hole.first, found_first_m1, hole.tail};
  assign upper_part  = {found_last_p1[12:0], hole.last, hole.tail};
  assign upper_added = {found_last_p1[12:0], hole.last, 9'd0};

  // The upper part's tail is the fragment's last chunk, which is filled in at the commit.
  hole_t [6:0] new_holes;

  for (genvar i = 0; i < 7; i++) begin : g_split
    logic appended;

    assign appended     = lower & upper & (3'(i) == found_hole.count);
    assign new_holes[i] = appended ? upper_added
                        : ~contains[i] ? found_hole.holes[i]
                        : lower ? lower_part
                        : upper ? upper_part
                        : last_hole;
  end

  assign new_hole = {8'd0, new_count, new_holes};

  // DATAGRAM RULES
  logic        too_long;
  logic [9:0]  chunks_after;
  logic        too_big;
  logic        misplaced;
  logic        drop;
  logic        no_chunks;
  verdict_t    verdict;

  // A length over 65,535 bytes is found by comparing with 65,535 less the header, which is
  // the inverted header length.
  always_comb begin
    if (found_first == 13'd0) begin
      too_long = (found_end_bytes > {1'b0, ~{10'd0, found_words, 2'b00}})
               | (record.last_seen & (record.end_bytes > ~{10'd0, found_words, 2'b00}));
    end else if (record.first_seen) begin
      too_long = found_end_bytes > {1'b0, ~{10'd0, record.header_words, 2'b00}};
    end else begin
      too_long = found_end_bytes > 17'd65515;
    end
  end

  assign chunks_after = record.chunks + found_chunks[9:0];
  assign too_big      = found_allowance[11] | ({2'b00, record.chunks} > found_allowance);
  assign misplaced    = ~in_hole | (found_final & ~top);
  assign drop         = misplaced | too_many | (~found_final & ~found_whole_units) | too_long
                      | too_big;
  assign no_chunks    = {9'd0, found_chunks} > {10'd0, free_chunks};

  always_comb begin
    if (set_full) begin
      verdict = VERDICT_SET_FULL;
    end else if (drop) begin
      verdict = VERDICT_DROP;
    end else if (no_chunks) begin
      verdict = VERDICT_NO_CHUNKS;
    end else begin
      verdict = VERDICT_ACCEPT;
    end
  end

  // UPDATED RECORD
  context_record_t new_record;
  logic [255:0]    new_context;
  logic [15:0]     datagram_length;

  always_comb begin
    new_record = record;
    new_record.chunks = chunks_after;
    if (found_final) begin
      new_record.end_bytes = found_end_bytes[15:0];
      new_record.last_seen = 1'b1;
    end
    if (found_first == 13'd0) begin
      new_record.first_seen = 1'b1;
      new_record.header_words = found_words;
    end
    if (done | (verdict == VERDICT_DROP)) begin
      new_record.valid = 1'b0;
    end
  end

  always_comb begin
    new_context = found_context;
    if (way) begin
      new_context[255:128] = new_record;
    end else begin
      new_context[127:0] = new_record;
    end
  end

  assign datagram_length = {10'd0, new_record.header_words, 2'b00} + new_record.end_bytes;

  // CHAIN TO FREE
  context_record_t victim;
  logic            victim_chain;

  assign victim       = way ? record1 : record0;
  assign victim_chain = (verdict == VERDICT_DROP) ? found_hit
                      : ((verdict == VERDICT_ACCEPT) & evict_old);

  // MERGE REGISTER
  logic            merged_q;
  logic [5:0]      set_q;
  logic            way_q;
  logic            allocate_q;
  logic            hit_q;
  logic            evict_old_q;
  key_t            key_q;
  logic [255:0]    context_q;
  hole_word_t      hole_q;
  verdict_t        verdict_q;
  logic [9:0]      chunks_q;
  logic [5:0]      used_last_q;
  logic            head_insert_q;
  logic [8:0]      tail_q;
  logic [8:0]      old_head_q;
  logic            upper_q;
  logic [2:0]      upper_slot_q;
  logic            done_q;
  logic [15:0]     length_q;
  logic            victim_q;
  logic [8:0]      victim_head_q;
  logic [9:0]      victim_count_q;
  logic            link_pending_q;
  logic [8:0]      after_next_q;
  logic            after_last_q;
  logic            merge;
  logic            commit;

  assign merge = found_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      merged_q <= 1'b0;
    end else if (merge) begin
      merged_q <= 1'b1;
    end else if (commit) begin
      merged_q <= 1'b0;
    end
  end

  logic clock_merge;

  clock_gate u_gate_merge (
    .clk         (clk),
    .enable      (merge),
    .test_enable (scan_en),
    .clk_gated   (clock_merge)
  );

  always_ff @(posedge clock_merge) begin
    set_q          <= found_set;
    way_q          <= way;
    allocate_q     <= allocate;
    hit_q          <= found_hit;
    evict_old_q    <= evict_old;
    key_q          <= found_key;
    context_q      <= new_context;
    hole_q         <= new_hole;
    verdict_q      <= verdict;
    chunks_q       <= found_chunks[9:0];
    used_last_q    <= found_used_last;
    head_insert_q  <= hole.first == 13'd0;
    tail_q         <= hole.tail;
    old_head_q     <= record.head;
    upper_q        <= upper;
    upper_slot_q   <= upper_slot;
    done_q         <= done;
    length_q       <= datagram_length;
    victim_q       <= victim_chain;
    victim_head_q  <= victim.head;
    victim_count_q <= victim.chunks;
  end

  // LINK AFTER THE TAIL
  // The chunk that follows the hole is read in the merge cycle. A write to that entry in the
  // same cycle is not in the read data, so it is taken from the write port instead.
  logic  forward_q;
  link_t forward_data_q;
  logic  [1:0] tail_lane_q;
  link_t link_after;

  assign link_read       = merge & (hole.first != 13'd0);
  assign link_read_word  = hole.tail[8:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      link_pending_q <= 1'b0;
    end else begin
      link_pending_q <= link_read;
    end
  end

  always_ff @(posedge clk) begin
    if (link_read) begin
      forward_q      <= link_write_seen & (link_write_seen_entry == hole.tail);
      forward_data_q <= link_write_seen_data;
      tail_lane_q    <= hole.tail[1:0];
    end
  end

  always_comb begin
    link_after = link_read_data[16 * tail_lane_q +: 16];
    if (forward_q) begin
      link_after = forward_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (link_pending_q) begin
      after_next_q <= link_after.next;
      after_last_q <= link_after.last;
    end
  end

  // LAST BEAT STATUS
  logic        end_valid_q [2];
  logic        end_fault_q [2];
  logic [15:0] end_stamp_q [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      end_valid_q[0] <= 1'b0;
      end_valid_q[1] <= 1'b0;
    end else begin
      if (commit) begin
        end_valid_q[0] <= end_valid_q[1] | (fragment_end & end_valid_q[0]);
        end_valid_q[1] <= fragment_end & end_valid_q[1];
      end else if (fragment_end) begin
        end_valid_q[0] <= 1'b1;
        end_valid_q[1] <= end_valid_q[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      end_fault_q[0] <= end_valid_q[1] ? end_fault_q[1] : fragment_fault;
      end_stamp_q[0] <= end_valid_q[1] ? end_stamp_q[1] : fragment_stamp;
      end_fault_q[1] <= fragment_fault;
      end_stamp_q[1] <= fragment_stamp;
    end else if (fragment_end) begin
      if (end_valid_q[0]) begin
        end_fault_q[1] <= fragment_fault;
        end_stamp_q[1] <= fragment_stamp;
      end else begin
        end_fault_q[0] <= fragment_fault;
        end_stamp_q[0] <= fragment_stamp;
      end
    end
  end

  // COMMIT
  // A merged fragment commits in the first odd cycle after its last beat has been checked and
  // the writer has taken its chunks. Fragment commits are never held for an eviction.
  logic accept;
  logic fault;
  logic dropped;

  assign commit        = merged_q & ~even & end_valid_q[0] & chunks_valid;
  assign fault         = end_fault_q[0];
  assign accept        = commit & ~fault & (verdict_q == VERDICT_ACCEPT);
  assign dropped       = commit & ~fault & (verdict_q == VERDICT_DROP);
  assign chunks_take   = commit;
  assign commit_busy   = commit;
  assign pending_valid = merged_q;
  assign pending_set   = set_q;
  assign header_permit = ~merged_q | (end_valid_q[0] & chunks_soon);

  context_record_t patched;

  always_comb begin
    patched = way_q ? context_q[255:128] : context_q[127:0];
    if (head_insert_q) begin
      patched.head = chunks_first;
    end
    commit_context = context_q;
    if (way_q) begin
      commit_context[255:128] = patched;
    end else begin
      commit_context[127:0] = patched;
    end
  end

  assign commit_hole.spare = '0;
  assign commit_hole.count = hole_q.count;

  for (genvar i = 0; i < 7; i++) begin : g_patch
    hole_t slot;

    assign slot = hole_q.holes[i];
    assign commit_hole.holes[i] = (upper_q & (upper_slot_q == 3'(i)))
                                ? {slot.first, slot.last, chunks_last}
                                : slot;
  end

  assign commit_write      = accept | (dropped & hit_q);
  assign commit_set        = set_q;
  assign commit_hole_write = {2{accept}} & {way_q, ~way_q};
  assign commit_key_write  = {2{accept & allocate_q}} & {way_q, ~way_q};
  assign commit_key        = key_q;

  // COMMIT LINK WRITES
  // A fragment placed after a tail chunk needs two writes, the tail's next field now and the
  // fragment's last chunk one cycle later.
  logic  second_q;
  logic  [8:0] second_entry_q;
  link_t second_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_q <= 1'b0;
    end else begin
      second_q <= accept & ~head_insert_q;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      second_entry_q     <= chunks_last;
      second_data_q.next <= link_pending_q ? link_after.next : after_next_q;
      second_data_q.last <= link_pending_q ? link_after.last : after_last_q;
      second_data_q.used <= used_last_q;
    end
  end

  assign link_write_first         = accept;
  assign link_write_first_entry   = head_insert_q ? chunks_last : tail_q;
  assign link_write_first_partial = ~head_insert_q;
  assign link_write_second        = second_q;
  assign link_write_second_entry  = second_entry_q;

  always_comb begin
    link_write       = 1'b0;
    link_write_entry = second_entry_q;
    link_write_data  = second_data_q;
    if (accept) begin
      link_write = 1'b1;
      if (head_insert_q) begin
        link_write_entry     = chunks_last;
        link_write_data.next = hit_q ? old_head_q : 9'd0;
        link_write_data.last = ~hit_q;
        link_write_data.used = used_last_q;
      end else begin
        link_write_entry     = tail_q;
        link_write_data.next = chunks_first;
        link_write_data.last = 1'b0;
        link_write_data.used = 6'd0;
      end
    end else if (second_q) begin
      link_write = 1'b1;
    end
  end

  // FREE CHUNKS
  // The fragment's chunks are reserved in its merge cycle and given back when the fragment
  // fails its last-beat checks. The writer takes the numbers themselves from the list.
  logic [9:0] free_q;
  logic [9:0] free_kept;
  logic [9:0] free_less;
  logic [9:0] free_more;
  logic       reserve;
  logic       give_back;

  assign reserve     = merge & ~set_full & ~drop & ~no_chunks;
  assign give_back   = commit & fault & (verdict_q == VERDICT_ACCEPT);
  assign free_chunks = free_q;
  assign free_kept   = free_q + {9'd0, chunk_freed};
  assign free_less   = free_kept - found_chunks[9:0];
  assign free_more   = free_kept + chunks_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_q <= 10'd512;
    end else if (reserve) begin
      free_q <= free_less;
    end else if (give_back) begin
      free_q <= free_more;
    end else begin
      free_q <= free_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= merge;
    end
  end

  always_ff @(posedge clk) begin
    if (merge) begin
      verdict_reserve <= verdict == VERDICT_ACCEPT;
    end
  end

  // RELEASES AND COMPLETIONS
  assign release_chain   = commit & ~fault & victim_q;
  assign release_head    = victim_head_q;
  assign release_count   = victim_count_q;
  assign complete        = accept & done_q;
  assign complete_head   = head_insert_q ? chunks_first : old_head_q;
  assign complete_length = length_q;
  assign complete_sa     = key_q.sa;
  assign complete_stamp  = end_stamp_q[0];

  // ACTIVE CONTEXTS
  // An eviction is counted one cycle after its write, which is an even cycle, so it never
  // meets a commit's count.
  logic opened;
  logic closed;
  logic evicted_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      evicted_q <= 1'b0;
    end else begin
      evicted_q <= evict_commit;
    end
  end

  assign opened = accept & allocate_q & ~evict_old_q & ~done_q;
  assign closed = (accept & done_q & ~allocate_q) | (dropped & hit_q) | evicted_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_contexts <= 8'd0;
    end else if (opened & ~closed) begin
      active_contexts <= active_contexts + 8'd1;
    end else if (closed & ~opened) begin
      active_contexts <= active_contexts - 8'd1;
    end
  end

  // Fields of the victim and of the link entry that the commit does not need
  logic unused_bits;

  assign unused_bits = |{victim, found_last_p1[13], link_after.used, found_hole.spare,
                         hole_q.spare};

  // EVENTS
  assign ev_fragment_accepted  = accept;
  assign ev_datagram_dropped   = dropped;
  assign ev_fragment_bad       = commit & fault;
  assign ev_fragment_no_chunks = commit & ~fault & (verdict_q == VERDICT_NO_CHUNKS);
  assign ev_fragment_set_full  = commit & ~fault & (verdict_q == VERDICT_SET_FULL);
  assign ev_evict_set          = accept & evict_old_q;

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
      assert (~(merge & merged_q & ~commit));
      assert (~(fragment_end & end_valid_q[1] & ~commit));
      assert (~(commit & accept & ~chunks_valid));
    end
  end

endmodule
