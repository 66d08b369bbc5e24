// Header strip, 64-byte chunk staging and chunk and link writes for fragments.
module writer
  import fre_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         even,
  input  logic         emitter_idle,

  // fragment beats leaving the parse register
  input  logic         present,        // a fragment beat leaves if the writer accepts
  input  logic [255:0] beat_data,
  input  logic         beat_sop,
  input  logic         beat_eop,
  input  logic         beat_fault,
  input  logic         header_first,
  input  logic [3:0]   header_words,
  input  logic         strip_beat,
  input  logic [7:0]   strip_leading,
  input  logic [7:0][7:0] strip_select,
  input  logic [3:0]   strip_none,
  input  logic [3:0]   strip_sop,
  input  logic [15:0]  header_length,
  input  logic [15:0]  header_stored_m1,
  output logic         accept,
  output logic         staging_free,

  // verdict of each merged fragment, in order
  input  logic         verdict_valid,
  input  logic         verdict_reserve,

  // free list
  input  logic         pop_ready,
  input  logic [8:0]   pop_chunk,
  input  logic [9:0]   pop_position,
  output logic         pop,
  output logic         rewind,
  output logic [9:0]   rewind_position,

  // chunk write
  output logic         chunk_request,
  output logic [8:0]   chunk_number,
  output logic [511:0] chunk_data,
  input  logic         chunk_grant,
  output logic         staged_valid,     // chunk numbered but not yet written
  output logic [8:0]   staged_chunk,

  // link write of every chunk but the last of a fragment
  output logic         link_request,
  output logic [8:0]   link_entry,
  output link_t        link_data,
  input  logic         link_grant,

  // chunks of each finished fragment, in order
  output logic         chunks_valid,
  output logic         chunks_soon,
  output logic [8:0]   chunks_first,
  output logic [8:0]   chunks_last,
  input  logic         chunks_take
);

  // FRAGMENT STATE
  logic [11:0] halves_q;         // halves to store
  logic [11:0] half_index_q;
  logic        more_q;           // half_index_q is below the count
  logic        two_more_q;       // and so is the half after it
  logic        past_strip_q;     // a beat beyond the header-only beat has been taken
  logic        seen_beat_q;
  logic [10:0] chunks_needed_q;
  logic [10:0] chunks_popped_q;
  logic        current_owed_q;
  logic [1:0]  owed_q;
  logic        ended_q;
  logic [255:0] previous_q;       // last beat, rotated
  logic        split_q;
  logic        split_next;
  logic [11:0] index_next;
  logic        more_next;
  logic        two_more_next;

  logic        past_strip;
  logic        seen_beat;
  logic        unused_low;
  logic        none;

  assign none        = strip_none[0];
  assign unused_low  = |header_stored_m1[4:0];
  assign past_strip  = beat_sop ? 1'b0 : past_strip_q;
  assign seen_beat   = beat_sop ? 1'b0 : seen_beat_q;

  // REALIGN
  // Output half h holds stored bytes 32h to 32h+31. With the header stripped, a half is the
  // tail of one beat and the head of the next, so it leaves one beat late, and the last beat
  // can release two halves. Each beat is kept rotated, and within a fragment the rotation
  // never changes, so the lag half takes its leading words from the kept beat.
  logic [255:0] rotated;
  logic         produce_lag;
  logic         produce_end;
  logic         half_a_valid;
  logic         half_b_valid;
  logic         index_odd;      // next half is a south half
  logic         beat_counts;

  for (genvar i = 0; i < 8; i++) begin : g_rotate
    logic [7:0]       select;
    logic [7:0][31:0] terms;

    assign select = strip_select[i];

    for (genvar s = 0; s < 8; s++) begin : g_term
      assign terms[s] = {32{select[s]}} & beat_data[255 - 32 * ((i + s) % 8) -: 32];
    end

    assign rotated[255 - 32 * i -: 32] = terms[0] | terms[1] | terms[2] | terms[3]
                                       | terms[4] | terms[5] | terms[6] | terms[7];
  end

  // A beat counts for the strip when it is past the header-only first beat.
  assign beat_counts = ~strip_beat | seen_beat;

  always_comb begin
    produce_lag = 1'b0;
    produce_end = 1'b0;
    if (none) begin
      produce_lag = beat_counts;
    end else begin
      produce_lag = past_strip;
      produce_end = beat_eop & beat_counts;
    end
  end

  // The start beat always has a half to store if it has one at all, so only later beats
  // compare their index with the registered count.
  assign half_a_valid = (produce_lag | produce_end) & (beat_sop | more_q);
  assign half_b_valid = produce_lag & produce_end & ~beat_sop & (split_q ? more_q : two_more_q);
  assign index_odd    = ~beat_sop & half_index_q[0];

  // STAGING
  logic [255:0] north_q;
  logic [255:0] south_q;
  logic         north_valid_q;
  logic         pending_q;
  logic [8:0]   number_q;
  logic         number_valid_q;
  logic         take;
  logic         take_sop;
  logic         step;
  logic         double_chunk;
  logic         use_a;
  logic         use_b;
  logic         dead_q;
  logic         dead_now;
  logic         verdict_for_current;

  // A dead fragment failed its last-beat checks or keeps no chunks, so its halves are dropped.
  assign verdict_for_current = verdict_valid & (owed_q == 2'd1) & current_owed_q & ~take_sop;
  assign dead_now = take_sop ? (beat_eop & beat_fault)
                             : (dead_q | (verdict_for_current & ~verdict_reserve)
                                | (take & beat_eop & beat_fault));

  // A new beat may fill the staging registers while the held chunk is written, which is sure
  // in an even cycle, because the writer wins the pair then, and in any cycle in which the
  // emitter reads nothing. Two halves of different chunks on one beat are taken over two
  // cycles.
  logic held_leaves;
  logic written;
  logic blocked;

  assign written      = pending_q & number_valid_q & chunk_grant;
  assign held_leaves  = pending_q & number_valid_q & (even | emitter_idle);
  assign blocked      = pending_q & ~held_leaves;
  assign step         = present & ~blocked;
  assign double_chunk = step & half_a_valid & half_b_valid & index_odd & ~split_q;
  assign accept       = ~blocked & ~double_chunk;
  assign staging_free = ~blocked;
  assign take         = present & accept;
  assign take_sop     = take & beat_sop;
  assign use_a        = step & half_a_valid & ~split_q & ~dead_now;
  assign use_b        = take & half_b_valid & (split_q | ~index_odd) & ~dead_now;
  assign split_next   = double_chunk | (split_q & ~take);

  // CHUNK ASSEMBLY
  logic ends_here;
  logic complete_now;
  logic start_now;
  logic load_south;

  assign ends_here = take & beat_eop;

  always_comb begin
    complete_now = 1'b0;
    start_now    = 1'b0;
    load_south   = 1'b0;
    if (use_a & ~index_odd) begin
      start_now    = 1'b1;
      complete_now = use_b | ends_here;
      load_south   = complete_now;
    end else if (use_a) begin
      complete_now = 1'b1;
      load_south   = 1'b1;
    end else if (use_b) begin
      start_now    = 1'b1;
      complete_now = 1'b1;
      load_south   = 1'b1;
    end else if (ends_here & north_valid_q & ~dead_now) begin
      complete_now = 1'b1;
    end
  end

  // STAGING DATA
  // A staged half is either the end half (the leading words of this beat) or the lag half
  // (the kept beat's leading words and this beat's trailing words). The choice depends only
  // on registered state, because the cases that the write conditions exclude do not load the
  // register, and it is made in each 64-bit group from that group's own copies of the state.
  logic [255:0] write_north;
  logic [255:0] write_south;
  logic [3:0]   end_north;
  logic [3:0]   end_south;

  for (genvar g = 0; g < 4; g++) begin : g_stage_select
    logic past_strip_copy_q;
    logic more_copy_q;
    logic split_copy_q;
    logic odd_copy_q;
    logic lag_first;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        split_copy_q <= 1'b0;
      end else begin
        split_copy_q <= split_next;
      end
      if (take) begin
        past_strip_copy_q <= beat_counts;
      end
      if (take | double_chunk) begin
        more_copy_q <= more_next;
        odd_copy_q  <= index_next[0];
      end
    end

    // a later beat of a stripped fragment whose lag half starts a chunk
    assign lag_first    = ~strip_none[g] & ~strip_sop[g] & past_strip_copy_q & more_copy_q
                        & ~split_copy_q & ~odd_copy_q;
    assign end_north[g] = ~lag_first;
    assign end_south[g] = strip_none[g] | strip_sop[g] | ~past_strip_copy_q | lag_first;
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (strip_leading[7 - i]) begin
        write_north[255 - 32 * i -: 32] = end_north[i / 2] ? rotated[255 - 32 * i -: 32]
                                                           : previous_q[255 - 32 * i -: 32];
        write_south[255 - 32 * i -: 32] = end_south[i / 2] ? rotated[255 - 32 * i -: 32]
                                                           : previous_q[255 - 32 * i -: 32];
      end else begin
        write_north[255 - 32 * i -: 32] = end_north[i / 2] ? 32'd0 : rotated[255 - 32 * i -: 32];
        write_south[255 - 32 * i -: 32] = end_south[i / 2] ? 32'd0 : rotated[255 - 32 * i -: 32];
      end
    end
  end

  // POPS
  // The writer takes chunk numbers before its fragment's verdict, but never before the
  // verdict of the fragment ahead, so a rewind only returns the fragment's own chunks. A pop
  // in the cycle that the verdict ahead arrives is the fragment's first one taken ahead of
  // its own verdict.
  logic       owed_previous;
  logic       need_number;
  logic       number_now;
  logic       link_pending_q;
  logic       spec_valid_q;
  logic [9:0] spec_base_q;
  logic [9:0] fragment_base_q;
  logic       popped_any_q;
  logic [8:0] last_number_q;
  logic [8:0] first_number_q;
  logic       previous_chunk_q;

  // A verdict arriving this cycle already counts.
  logic [1:0] owed_after;

  assign owed_after    = owed_q - {1'b0, verdict_valid};
  assign owed_previous = take_sop ? (owed_after != 2'd0)
                                  : (owed_after > {1'b0, current_owed_q & ~verdict_for_current});
  assign need_number   = ((north_valid_q | pending_q) & ~number_valid_q) | start_now;
  assign pop           = need_number & pop_ready & ~owed_previous & ~dead_now & ~link_pending_q
                       & ~rewind;
  assign number_now    = number_valid_q | pop;

  // CHUNK WRITE
  // A completed chunk is always written from the staging registers in a later cycle, so no
  // path runs from the parse register to the macro pins.
  assign chunk_request = pending_q & number_valid_q;
  assign chunk_number  = number_q;
  assign chunk_data    = {north_q, south_q};
  assign staged_valid  = pending_q & number_valid_q;
  assign staged_chunk  = number_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q      <= 1'b0;
      north_valid_q  <= 1'b0;
      number_valid_q <= 1'b0;
      split_q        <= 1'b0;
    end else begin
      split_q <= split_next;
      if (dead_now & ~take_sop) begin
        pending_q      <= 1'b0;
        north_valid_q  <= 1'b0;
        number_valid_q <= 1'b0;
      end else if (pending_q) begin
        if (written) begin
          pending_q      <= complete_now;
          north_valid_q  <= start_now & ~complete_now;
          number_valid_q <= start_now & pop;
        end else if (pop) begin
          number_valid_q <= 1'b1;
        end
      end else if (complete_now) begin
        pending_q      <= 1'b1;
        north_valid_q  <= 1'b0;
        number_valid_q <= number_now;
      end else if (start_now) begin
        north_valid_q  <= 1'b1;
        number_valid_q <= pop;
      end else if (north_valid_q & pop) begin
        number_valid_q <= 1'b1;
      end
    end
  end

  logic gate_north;
  logic gate_south;
  logic clock_north;
  logic clock_south;

  assign gate_north = start_now;
  assign gate_south = load_south;

  clock_gate u_gate_north (
    .clk         (clk),
    .enable      (gate_north),
    .test_enable (scan_en),
    .clk_gated   (clock_north)
  );

  clock_gate u_gate_south (
    .clk         (clk),
    .enable      (gate_south),
    .test_enable (scan_en),
    .clk_gated   (clock_south)
  );

  always_ff @(posedge clock_north) begin
    north_q <= write_north;
  end

  always_ff @(posedge clock_south) begin
    south_q <= write_south;
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      number_q <= pop_chunk;
    end
  end

  // LINKS INSIDE THE FRAGMENT
  link_t link_data_q;
  logic [8:0] link_entry_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_pending_q <= 1'b0;
    end else if (pop & previous_chunk_q & ~take_sop) begin
      link_pending_q <= 1'b1;
    end else if (link_grant) begin
      link_pending_q <= 1'b0;
    end
  end

  // The entry and its next chunk follow the free list while no link waits, so they hold the
  // values of the pop that raised the request without waiting for the pop itself.
  always_ff @(posedge clk) begin
    if (~link_pending_q) begin
      link_entry_q     <= last_number_q;
      link_data_q.next <= pop_chunk;
      link_data_q.used <= 6'd63;
      link_data_q.last <= 1'b0;
    end
  end

  assign link_request = link_pending_q;
  assign link_entry   = link_entry_q;
  assign link_data    = link_data_q;

  // FRAGMENT BOOKKEEPING
  logic fragment_done;
  logic chunks_push;
  logic done_q;
  logic owed_current_now;

  assign owed_current_now = take_sop | current_owed_q;

  logic        beyond2;
  logic        beyond3;

  // The step is known late, so both increments are made ahead and selected.
  logic [11:0] index_plus1;
  logic [11:0] index_plus2;

  assign index_plus1 = half_index_q + 12'd1;
  assign index_plus2 = half_index_q + 12'd2;
  assign beyond2     = index_plus2 < halves_q;
  assign beyond3     = half_index_q + 12'd3 < halves_q;

  always_comb begin
    if (beat_sop) begin
      index_next = {11'd0, use_a};
    end else if (use_a & use_b) begin
      index_next = index_plus2;
    end else if (use_a | use_b) begin
      index_next = index_plus1;
    end else begin
      index_next = half_index_q;
    end
  end

  // On a start beat the counts follow from the total length alone. A stripped fragment has
  // stored no half yet and an unstripped one has stored its first.
  always_comb begin
    if (beat_sop) begin
      if (header_first) begin
        more_next     = header_length >= 16'd33;
        two_more_next = header_length >= 16'd65;
      end else begin
        more_next     = 1'b1;
        two_more_next = header_length >= {10'd0, header_words, 2'b00} + 16'd33;
      end
    end else if (use_a & use_b) begin
      more_next     = beyond2;
      two_more_next = beyond3;
    end else if (use_a | use_b) begin
      more_next     = two_more_q;
      two_more_next = beyond2;
    end else begin
      more_next     = more_q;
      two_more_next = two_more_q;
    end
  end

  logic clock_previous;

  clock_gate u_gate_previous (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .clk_gated   (clock_previous)
  );

  always_ff @(posedge clock_previous) begin
    previous_q <= rotated;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      if (beat_sop) begin
        halves_q <= {1'b0, header_stored_m1[15:5]} + 12'd1;
      end
      past_strip_q  <= beat_counts;
      seen_beat_q   <= 1'b1;
    end
    if (take | double_chunk) begin
      half_index_q <= index_next;
      more_q       <= more_next;
      two_more_q   <= two_more_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      owed_q           <= 2'd0;
      current_owed_q   <= 1'b0;
      dead_q           <= 1'b0;
      ended_q          <= 1'b1;
      chunks_popped_q  <= 11'd0;
      spec_valid_q     <= 1'b0;
      popped_any_q     <= 1'b0;
      previous_chunk_q <= 1'b0;
    end else begin
      owed_q           <= owed_q + {1'b0, take_sop} - {1'b0, verdict_valid};
      spec_valid_q     <= (spec_valid_q & ~verdict_valid)
                        | (pop & owed_current_now & ~verdict_for_current);
      dead_q           <= dead_now;
      if (take_sop) begin
        current_owed_q   <= 1'b1;
        ended_q          <= beat_eop;
        chunks_popped_q  <= {10'd0, pop};
        popped_any_q     <= pop;
        previous_chunk_q <= pop;
      end else begin
        if (verdict_for_current) begin
          current_owed_q <= 1'b0;
        end
        if (take & beat_eop) begin
          ended_q <= 1'b1;
        end
        if (pop) begin
          chunks_popped_q  <= chunks_popped_q + 11'd1;
          popped_any_q     <= 1'b1;
          previous_chunk_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_sop) begin
      chunks_needed_q <= {1'b0, header_stored_m1[15:6]} + 11'd1;
    end
  end

  // The first position and number of a fragment, and the position of its first number taken
  // ahead of its verdict, follow the free list until that pop, so their loads do not wait
  // for the pop.
  always_ff @(posedge clk) begin
    if (take_sop | ~popped_any_q) begin
      fragment_base_q <= pop_position;
      first_number_q  <= pop_chunk;
    end
    if (~spec_valid_q | verdict_valid) begin
      spec_base_q <= pop_position;
    end
    if (pop) begin
      last_number_q <= pop_chunk;
    end
  end

  // REWIND
  // A fragment that fails at its last beat, or whose verdict keeps no chunks, gives back the
  // numbers it took.
  logic fault_end;

  assign fault_end       = take & ~beat_sop & beat_eop & beat_fault & popped_any_q;
  assign rewind          = fault_end | (verdict_valid & ~verdict_reserve & spec_valid_q);
  assign rewind_position = fault_end ? fragment_base_q : spec_base_q;

  // The fragment is finished when its last beat is in and every chunk has a number.
  assign fragment_done = ended_q & ~done_q & (~pending_q | held_leaves) & ~north_valid_q
                       & (dead_q | (chunks_popped_q == chunks_needed_q));

  always_ff @(posedge clk) begin
    if (rst) begin
      done_q <= 1'b1;
    end else if (take_sop) begin
      done_q <= 1'b0;
    end else if (chunks_push) begin
      done_q <= 1'b1;
    end
  end

  assign chunks_push = fragment_done;

  // CHUNK QUEUE
  logic       queue_valid_q [2];
  logic [8:0] queue_first_q [2];
  logic [8:0] queue_last_q  [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid_q[0] <= 1'b0;
      queue_valid_q[1] <= 1'b0;
    end else if (chunks_take) begin
      queue_valid_q[0] <= queue_valid_q[1] | chunks_push;
      queue_valid_q[1] <= queue_valid_q[1] & chunks_push;
    end else if (chunks_push) begin
      queue_valid_q[0] <= 1'b1;
      queue_valid_q[1] <= queue_valid_q[0];
    end
  end

  always_ff @(posedge clk) begin
    if (chunks_take) begin
      queue_first_q[0] <= queue_valid_q[1] ? queue_first_q[1] : first_number_q;
      queue_last_q[0]  <= queue_valid_q[1] ? queue_last_q[1] : last_number_q;
      queue_first_q[1] <= first_number_q;
      queue_last_q[1]  <= last_number_q;
    end else if (chunks_push) begin
      if (queue_valid_q[0]) begin
        queue_first_q[1] <= first_number_q;
        queue_last_q[1]  <= last_number_q;
      end else begin
        queue_first_q[0] <= first_number_q;
        queue_last_q[0]  <= last_number_q;
      end
    end
  end

  assign chunks_valid = queue_valid_q[0];
  assign chunks_soon  = queue_valid_q[0] | chunks_push;
  assign chunks_first = queue_first_q[0];
  assign chunks_last  = queue_last_q[0];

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
      assert (~(pop & ~pop_ready));
      assert (~(chunks_push & queue_valid_q[1] & ~chunks_take));
      assert (~((complete_now | start_now) & pending_q & ~written));
    end
  end

endmodule
