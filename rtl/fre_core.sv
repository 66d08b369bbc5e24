// Reassembly core between the lane merge and the egress stream.
module fre_core
  import fre_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [4:0]   in_empty,
  input  logic         in_error,
  input  logic [15:0]  in_sa,
  input  logic [1:0]   in_lane,

  output logic         eg_valid,
  output logic [255:0] eg_data,
  output logic         eg_sop,
  output logic         eg_eop,
  output logic [4:0]   eg_empty,
  output logic         eg_error,
  output logic [15:0]  eg_sa,
  output logic         eg_reassembled,
  input  logic         eg_ready,

  input  logic [15:0]  cfg_age_tick,
  input  logic [15:0]  cfg_timeout,
  input  logic [15:0]  cfg_min_age,
  input  logic [9:0]   cfg_low_water,
  input  logic [7:0]   cfg_high_water,
  input  logic [8:0]   cfg_max_chunks,

  output logic         init_done,
  output logic [9:0]   free_chunks,
  output logic [7:0]   active_contexts,
  output logic         latency_valid,
  output logic [15:0]  latency_cycles,

  output logic         ev_bypass,
  output logic         ev_fragment_accepted,
  output logic         ev_datagram_done,
  output logic         ev_datagram_dropped,
  output logic         ev_fragment_bad,
  output logic         ev_fragment_no_chunks,
  output logic         ev_fragment_set_full,
  output logic         ev_evict_timeout,
  output logic         ev_evict_pressure,
  output logic         ev_evict_set
);

  // The lane number is not needed past the merge.
  logic unused_lane;

  assign unused_lane = |in_lane;

  // PHASE, CYCLE AND AGE COUNTERS
  logic        even_q;
  logic [15:0] cycle_q;
  logic [15:0] tick_q;
  logic [15:0] age_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      even_q  <= 1'b1;
      cycle_q <= 16'd0;
      tick_q  <= 16'd0;
      age_q   <= 16'd0;
    end else begin
      even_q  <= ~even_q;
      cycle_q <= cycle_q + 16'd1;
      if (tick_q >= cfg_age_tick) begin
        tick_q <= 16'd0;
        age_q  <= age_q + 16'd1;
      end else begin
        tick_q <= tick_q + 16'd1;
      end
    end
  end

  // Every unit has its own copy of the phase flop, loaded from the same next value, so that
  // no single phase net reaches the whole core.
  logic [4:0] phase_q;           // lookup, hole merge, writer, scanner, arbitration here
  logic       even_lookup;
  logic       even_merge;
  logic       even_writer;
  logic       even_scanner;
  logic       even;

  for (genvar k = 0; k < 5; k++) begin : g_phase
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        phase_q[k] <= 1'b1;
      end else begin
        phase_q[k] <= ~even_q;
      end
    end
  end

  assign even_lookup  = phase_q[0];
  assign even_merge   = phase_q[1];
  assign even_writer  = phase_q[2];
  assign even_scanner = phase_q[3];
  assign even         = phase_q[4];

  // PARSE
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_sop;
  logic         beat_eop;
  logic [4:0]   beat_empty;
  logic [15:0]  beat_sa;
  kind_t        beat_kind;
  logic         beat_ready;
  logic         beat_fault;
  logic         beat_bad_header;
  logic [15:0]  beat_stamp;
  logic         advance;
  key_t         header_key;
  logic [5:0]   header_set;
  logic [12:0]  header_offset;
  logic         header_final;
  logic [3:0]   header_words;
  logic [15:0]  header_payload;
  logic [15:0]  header_length;
  logic [15:0]  header_stored_m1;
  logic         header_first;
  logic         strip_beat;
  logic [7:0]   strip_leading;
  logic [7:0][7:0] strip_select;
  logic [3:0]   strip_none;
  logic [3:0]   strip_sop;

  parse u_parse (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .enable           (init_done),
    .cycle_count      (cycle_q),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .in_sop           (in_sop),
    .in_eop           (in_eop),
    .in_empty         (in_empty),
    .in_error         (in_error),
    .in_sa            (in_sa),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_sop         (beat_sop),
    .beat_eop         (beat_eop),
    .beat_empty       (beat_empty),
    .beat_sa          (beat_sa),
    .beat_kind        (beat_kind),
    .beat_ready       (beat_ready),
    .beat_fault       (beat_fault),
    .beat_bad_header  (beat_bad_header),
    .beat_stamp       (beat_stamp),
    .advance          (advance),
    .header_key       (header_key),
    .header_set       (header_set),
    .header_offset    (header_offset),
    .header_final     (header_final),
    .header_words     (header_words),
    .header_length    (header_length),
    .header_payload   (header_payload),
    .header_stored_m1 (header_stored_m1),
    .header_first     (header_first),
    .strip_beat       (strip_beat),
    .strip_leading    (strip_leading),
    .strip_select     (strip_select),
    .strip_none       (strip_none),
    .strip_sop        (strip_sop)
  );

  // BEAT ROUTING
  // A fragment header leaves the parse register only together with its set read, and a
  // payload-free fragment is dropped in an even cycle so its count never meets a commit's.
  logic header_request;
  logic header_permit;
  logic header_issue;
  logic merge_permit;
  logic complete_room;
  logic release_room;
  logic scanner_priority;
  logic staging_free;
  logic writer_present;
  logic writer_accept;
  logic bypass_room;
  logic bypass_advance;
  logic drop_advance;
  logic fragment_advance;
  logic is_fragment;

  assign is_fragment      = beat_kind == KIND_FRAGMENT;
  assign header_request   = beat_valid & beat_sop & is_fragment & beat_ready & staging_free;
  assign header_permit    = merge_permit & complete_room & release_room & ~scanner_priority;
  assign writer_present   = beat_valid & is_fragment & (beat_sop ? header_issue : 1'b1);
  assign fragment_advance = writer_present & writer_accept;
  assign bypass_advance   = beat_valid & (beat_kind == KIND_BYPASS) & bypass_room
                          & (~beat_sop | beat_ready);
  assign drop_advance     = beat_valid & (beat_kind == KIND_DROP)
                          & (~beat_sop | (beat_ready & even));
  assign advance          = fragment_advance | bypass_advance | drop_advance;

  // LOOKUP
  logic         scan_request;
  logic [5:0]   scan_set;
  logic         scan_grant;
  logic [255:0] context_read_data;
  logic         commit_write;
  logic [5:0]   commit_set;
  logic [255:0] commit_context;
  logic [1:0]   commit_hole_write;
  hole_word_t   commit_hole;
  logic [1:0]   commit_key_write;
  key_t         commit_key;
  logic         pending_valid;
  logic [5:0]   pending_set;
  logic         evict_write;
  logic [5:0]   evict_set;
  logic [255:0] evict_context;
  logic         init_clear;
  logic [5:0]   init_set;
  logic         found_valid;
  key_t         found_key;
  logic [5:0]   found_set;
  logic [12:0]  found_first;
  logic [12:0]  found_first_m1;
  logic [13:0]  found_last_p1;
  logic         found_final;
  logic         found_whole_units;
  logic [3:0]   found_words;
  logic [10:0]  found_chunks;
  logic [5:0]   found_used_last;
  logic [16:0]  found_end_bytes;
  logic [255:0] found_context;
  logic         found_hit;
  logic         found_way;
  hole_word_t   found_hole;
  logic [6:0]   found_contains;
  logic [6:0]   found_first_equal;
  logic [6:0]   found_last_equal;
  logic [6:0]   found_reaches_top;
  logic [15:0]  found_age0;
  logic [15:0]  found_age1;
  logic [11:0]  found_allowance;

  lookup u_lookup (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .even              (even_lookup),
    .age_now           (age_q),
    .cfg_max_chunks    (cfg_max_chunks),
    .header_request    (header_request),
    .header_permit     (header_permit),
    .header_key        (header_key),
    .header_set        (header_set),
    .header_offset     (header_offset),
    .header_final      (header_final),
    .header_words      (header_words),
    .header_payload    (header_payload),
    .header_stored_m1  (header_stored_m1),
    .header_issue      (header_issue),
    .scan_request      (scan_request),
    .scan_set          (scan_set),
    .scan_grant        (scan_grant),
    .context_read_data (context_read_data),
    .commit_write      (commit_write),
    .commit_set        (commit_set),
    .commit_context    (commit_context),
    .commit_hole_write (commit_hole_write),
    .commit_hole       (commit_hole),
    .commit_key_write  (commit_key_write),
    .commit_key        (commit_key),
    .evict_write       (evict_write),
    .evict_set         (evict_set),
    .evict_context     (evict_context),
    .init_clear        (init_clear),
    .init_set          (init_set),
    .pending_set       (pending_set),
    .found_valid       (found_valid),
    .found_key         (found_key),
    .found_set         (found_set),
    .found_first       (found_first),
    .found_first_m1    (found_first_m1),
    .found_last_p1     (found_last_p1),
    .found_final       (found_final),
    .found_whole_units (found_whole_units),
    .found_words       (found_words),
    .found_chunks      (found_chunks),
    .found_used_last   (found_used_last),
    .found_end_bytes   (found_end_bytes),
    .found_context     (found_context),
    .found_hit         (found_hit),
    .found_way         (found_way),
    .found_hole        (found_hole),
    .found_contains    (found_contains),
    .found_first_equal (found_first_equal),
    .found_last_equal  (found_last_equal),
    .found_reaches_top (found_reaches_top),
    .found_age0        (found_age0),
    .found_age1        (found_age1),
    .found_allowance   (found_allowance)
  );

  // HOLE MERGE AND COMMIT
  logic         chunks_valid;
  logic         chunks_soon;
  logic [8:0]   chunks_first;
  logic [8:0]   chunks_last;
  logic         chunks_take;
  logic         verdict_valid;
  logic         verdict_reserve;
  logic         chunk_freed;
  logic         merge_link_read;
  logic [6:0]   merge_link_word;
  logic [63:0]  link_read_data;
  logic         link_write;
  logic [8:0]   link_write_entry;
  link_t        link_write_data;
  logic         merge_link_write;
  logic [8:0]   merge_link_write_entry;
  link_t        merge_link_write_data;
  logic         merge_link_first;
  logic         merge_link_first_partial;
  logic [8:0]   merge_link_first_entry;
  logic         merge_link_second;
  logic [8:0]   merge_link_second_entry;
  logic         commit_busy;
  logic         release_chain;
  logic [8:0]   release_head;
  logic [9:0]   release_count;
  logic         complete;
  logic [8:0]   complete_head;
  logic [15:0]  complete_length;
  logic [15:0]  complete_sa;
  logic [15:0]  complete_stamp;
  logic         evict_commit;
  logic         fragment_end;
  logic         merge_fragment_bad;

  assign fragment_end = fragment_advance & beat_eop;
  assign evict_commit = evict_write;

  hole_merge u_hole_merge (
    .clk                      (clk),
    .rst                      (rst),
    .scan_en                  (scan_en),
    .even                     (even_merge),
    .age_now                  (age_q),
    .cfg_min_age              (cfg_min_age),
    .found_valid              (found_valid),
    .found_key                (found_key),
    .found_set                (found_set),
    .found_first              (found_first),
    .found_first_m1           (found_first_m1),
    .found_last_p1            (found_last_p1),
    .found_final              (found_final),
    .found_whole_units        (found_whole_units),
    .found_words              (found_words),
    .found_chunks             (found_chunks),
    .found_used_last          (found_used_last),
    .found_end_bytes          (found_end_bytes),
    .found_context            (found_context),
    .found_hit                (found_hit),
    .found_way                (found_way),
    .found_hole               (found_hole),
    .found_contains           (found_contains),
    .found_first_equal        (found_first_equal),
    .found_last_equal         (found_last_equal),
    .found_reaches_top        (found_reaches_top),
    .found_age0               (found_age0),
    .found_age1               (found_age1),
    .found_allowance          (found_allowance),
    .fragment_end             (fragment_end),
    .fragment_fault           (beat_fault),
    .fragment_stamp           (beat_stamp),
    .chunks_valid             (chunks_valid),
    .chunks_soon              (chunks_soon),
    .chunks_first             (chunks_first),
    .chunks_last              (chunks_last),
    .chunks_take              (chunks_take),
    .verdict_valid            (verdict_valid),
    .verdict_reserve          (verdict_reserve),
    .chunk_freed              (chunk_freed),
    .free_chunks              (free_chunks),
    .link_read                (merge_link_read),
    .link_read_word           (merge_link_word),
    .link_read_data           (link_read_data),
    .link_write_seen          (link_write),
    .link_write_seen_entry    (link_write_entry),
    .link_write_seen_data     (link_write_data),
    .link_write               (merge_link_write),
    .link_write_entry         (merge_link_write_entry),
    .link_write_data          (merge_link_write_data),
    .link_write_first         (merge_link_first),
    .link_write_first_entry   (merge_link_first_entry),
    .link_write_first_partial (merge_link_first_partial),
    .link_write_second        (merge_link_second),
    .link_write_second_entry  (merge_link_second_entry),
    .commit_write             (commit_write),
    .commit_set               (commit_set),
    .commit_context           (commit_context),
    .commit_hole_write        (commit_hole_write),
    .commit_hole              (commit_hole),
    .commit_key_write         (commit_key_write),
    .commit_key               (commit_key),
    .commit_busy              (commit_busy),
    .pending_valid            (pending_valid),
    .pending_set              (pending_set),
    .header_permit            (merge_permit),
    .release_chain            (release_chain),
    .release_head             (release_head),
    .release_count            (release_count),
    .complete                 (complete),
    .complete_head            (complete_head),
    .complete_length          (complete_length),
    .complete_sa              (complete_sa),
    .complete_stamp           (complete_stamp),
    .evict_commit             (evict_commit),
    .active_contexts          (active_contexts),
    .ev_fragment_accepted     (ev_fragment_accepted),
    .ev_datagram_dropped      (ev_datagram_dropped),
    .ev_fragment_bad          (merge_fragment_bad),
    .ev_fragment_no_chunks    (ev_fragment_no_chunks),
    .ev_fragment_set_full     (ev_fragment_set_full),
    .ev_evict_set             (ev_evict_set)
  );

  assign ev_fragment_bad = merge_fragment_bad | (drop_advance & beat_sop);

  // FREE LIST
  logic       pop_ready;
  logic [8:0] pop_chunk;
  logic [9:0] pop_position;
  logic       pop;
  logic       rewind;
  logic [9:0] rewind_position;
  logic       emitter_push;
  logic [8:0] emitter_push_chunk;
  logic       scanner_push;
  logic [8:0] scanner_push_chunk;

  free_list u_free_list (
    .clk                (clk),
    .rst                (rst),
    .init_done          (init_done),
    .init_clear         (init_clear),
    .init_set           (init_set),
    .pushed             (chunk_freed),
    .pop_ready          (pop_ready),
    .pop_chunk          (pop_chunk),
    .pop_position       (pop_position),
    .pop                (pop),
    .rewind             (rewind),
    .rewind_position    (rewind_position),
    .push_emitter       (emitter_push),
    .push_emitter_chunk (emitter_push_chunk),
    .push_scanner       (scanner_push),
    .push_scanner_chunk (scanner_push_chunk)
  );

  // WRITER
  logic         chunk_request;
  logic [8:0]   chunk_number;
  logic [511:0] chunk_data;
  logic         chunk_grant;
  logic         staged_valid;
  logic [8:0]   staged_chunk;
  logic         writer_link_request;
  logic [8:0]   writer_link_entry;
  link_t        writer_link_data;
  logic         writer_link_grant;
  logic         emitter_idle;

  writer u_writer (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .even             (even_writer),
    .emitter_idle     (emitter_idle),
    .present          (writer_present),
    .beat_data        (beat_data),
    .beat_sop         (beat_sop),
    .beat_eop         (beat_eop),
    .beat_fault       (beat_fault),
    .header_first     (header_first),
    .header_words     (header_words),
    .strip_beat       (strip_beat),
    .strip_leading    (strip_leading),
    .strip_select     (strip_select),
    .strip_none       (strip_none),
    .strip_sop        (strip_sop),
    .header_length    (header_length),
    .header_stored_m1 (header_stored_m1),
    .accept           (writer_accept),
    .staging_free     (staging_free),
    .verdict_valid    (verdict_valid),
    .verdict_reserve  (verdict_reserve),
    .pop_ready        (pop_ready),
    .pop_chunk        (pop_chunk),
    .pop_position     (pop_position),
    .pop              (pop),
    .rewind           (rewind),
    .rewind_position  (rewind_position),
    .chunk_request    (chunk_request),
    .chunk_number     (chunk_number),
    .chunk_data       (chunk_data),
    .chunk_grant      (chunk_grant),
    .staged_valid     (staged_valid),
    .staged_chunk     (staged_chunk),
    .link_request     (writer_link_request),
    .link_entry       (writer_link_entry),
    .link_data        (writer_link_data),
    .link_grant       (writer_link_grant),
    .chunks_valid     (chunks_valid),
    .chunks_soon      (chunks_soon),
    .chunks_first     (chunks_first),
    .chunks_last      (chunks_last),
    .chunks_take      (chunks_take)
  );

  // EMITTER
  logic              emitter_read_request;
  logic [8:0]        emitter_read_chunk;
  logic              emitter_read_grant;
  logic [8:0]        emitter_head_chunk;
  logic [8:0]        emitter_walk_chunk;
  logic              emitter_hold_head;
  logic              emitter_hold_walk;
  logic [3:0]        emitter_hold_link;
  logic [1:0][511:0] chunk_read_data;
  logic              emitter_valid;
  logic [255:0]      emitter_data;
  logic              emitter_sop;
  logic              emitter_eop;
  logic [4:0]        emitter_empty;
  logic [15:0]       emitter_sa;
  logic [15:0]       emitter_stamp;
  logic              emitter_take;

  emitter u_emitter (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .complete        (complete),
    .complete_head   (complete_head),
    .complete_length (complete_length),
    .complete_sa     (complete_sa),
    .complete_stamp  (complete_stamp),
    .complete_room   (complete_room),
    .idle            (emitter_idle),
    .read_request    (emitter_read_request),
    .read_chunk      (emitter_read_chunk),
    .read_grant      (emitter_read_grant),
    .head_chunk      (emitter_head_chunk),
    .walk_chunk      (emitter_walk_chunk),
    .hold_head       (emitter_hold_head),
    .hold_walk       (emitter_hold_walk),
    .hold_link       (emitter_hold_link),
    .chunk_read_data (chunk_read_data),
    .link_read_data  (link_read_data),
    .push            (emitter_push),
    .push_chunk      (emitter_push_chunk),
    .out_valid       (emitter_valid),
    .out_data        (emitter_data),
    .out_sop         (emitter_sop),
    .out_eop         (emitter_eop),
    .out_empty       (emitter_empty),
    .out_sa          (emitter_sa),
    .out_stamp       (emitter_stamp),
    .out_take        (emitter_take)
  );

  // SCANNER
  logic       scanner_link_request;
  logic [8:0] scanner_link_entry;
  logic       scanner_link_grant;
  logic       scanner_link_hold;

  scanner u_scanner (
    .clk               (clk),
    .rst               (rst),
    .enable            (init_done),
    .even              (even_scanner),
    .age_now           (age_q),
    .cfg_timeout       (cfg_timeout),
    .cfg_low_water     (cfg_low_water),
    .cfg_high_water    (cfg_high_water),
    .free_chunks       (free_chunks),
    .active_contexts   (active_contexts),
    .shortage          (ev_fragment_no_chunks),
    .scan_request      (scan_request),
    .scan_set          (scan_set),
    .scan_grant        (scan_grant),
    .context_read_data (context_read_data),
    .priority_request  (scanner_priority),
    .commit_busy       (commit_busy),
    .pending_valid     (pending_valid),
    .pending_set       (pending_set),
    .evict_write       (evict_write),
    .evict_set         (evict_set),
    .evict_context     (evict_context),
    .ev_evict_timeout  (ev_evict_timeout),
    .ev_evict_pressure (ev_evict_pressure),
    .release_chain     (release_chain),
    .release_head      (release_head),
    .release_count     (release_count),
    .release_room      (release_room),
    .link_request      (scanner_link_request),
    .link_entry        (scanner_link_entry),
    .link_grant        (scanner_link_grant),
    .link_hold         (scanner_link_hold),
    .link_read_data    (link_read_data),
    .push              (scanner_push),
    .push_chunk        (scanner_push_chunk)
  );

  // CHUNK BUFFER
  // On one pair the writer wins in even cycles and the emitter in odd cycles. The merge's
  // tail read is decided late in its cycle, so a merge keeps the link read port from the
  // emitter unless the fragment starts at offset zero and so needs no tail.
  logic            merge_link_hold;
  logic            emitter_link_free;
  logic            emitter_pair_request;
  logic            writer_pair;
  logic            emitter_pair;
  logic            clash;
  logic            emitter_issue;
  logic [1:0]      pair_enable;
  logic [1:0]      pair_write;
  logic [1:0][7:0] pair_row;

  assign merge_link_hold      = found_valid & (found_first != 13'd0);
  assign writer_pair          = chunk_number[8];
  assign emitter_pair         = emitter_read_chunk[8];
  assign emitter_link_free    = ~merge_link_hold;
  assign emitter_pair_request = emitter_read_request & emitter_link_free;
  assign clash                = chunk_request & emitter_pair_request
                              & (writer_pair == emitter_pair);
  assign chunk_grant          = chunk_request & ~(clash & ~even);
  assign emitter_read_grant   = emitter_link_free & ~(clash & even);
  assign emitter_issue        = emitter_read_request & emitter_read_grant;

  always_comb begin
    pair_enable = 2'b00;
    pair_write  = 2'b00;
    pair_row[0] = 8'd0;
    pair_row[1] = 8'd0;
    if (emitter_issue) begin
      pair_enable[emitter_pair] = 1'b1;
      pair_row[emitter_pair]    = emitter_read_chunk[7:0];
    end
    if (chunk_grant) begin
      pair_enable[writer_pair] = 1'b1;
      pair_write[writer_pair]  = 1'b1;
      pair_row[writer_pair]    = chunk_number[7:0];
    end
  end

  sram_chunk u_chunks (
    .clk         (clk),
    .pair_enable (pair_enable),
    .pair_write  (pair_write),
    .pair_row    (pair_row),
    .write_data  (chunk_data),
    .read_data   (chunk_read_data)
  );

  // LINK REGISTER FILE
  // Reads go to the merge's tail lookup first, then the emitter, then the chain walk. Writes
  // go to the commit first, then the writer.
  logic        link_read;
  logic [6:0]  link_read_word;
  logic [15:0] first_field;         // next and last only, or the whole entry
  logic [63:0] first_mask;
  logic [63:0] second_mask;
  logic [63:0] writer_mask;
  logic [63:0] link_write_mask;

  assign scanner_link_grant = scanner_link_request & ~merge_link_hold & ~emitter_issue;
  assign link_read          = merge_link_read | emitter_issue | scanner_link_grant;

  always_comb begin
    if (merge_link_read) begin
      link_read_word = merge_link_word;
    end else if (emitter_issue) begin
      link_read_word = emitter_read_chunk[8:2];
    end else begin
      link_read_word = scanner_link_entry[8:2];
    end
  end

  assign writer_link_grant = writer_link_request & ~merge_link_write;
  assign link_write        = merge_link_write | writer_link_request;
  assign link_write_entry  = merge_link_write ? merge_link_write_entry : writer_link_entry;
  assign link_write_data   = merge_link_write ? merge_link_write_data : writer_link_data;

  // Each writer's mask is formed from its own entry, so the late commit only picks one.
  assign first_field     = merge_link_first_partial ? 16'h81ff : 16'hffff;
  assign first_mask      = {48'd0, first_field} << (16 * merge_link_first_entry[1:0]);
  assign second_mask     = {48'd0, 16'hffff} << (16 * merge_link_second_entry[1:0]);
  assign writer_mask     = {48'd0, 16'hffff} << (16 * writer_link_entry[1:0]);
  assign link_write_mask = merge_link_first ? first_mask
                         : merge_link_second ? second_mask
                         : writer_mask;

  // A read of an entry that is being written or waits to be written is held back. The hold
  // is found for every chunk that the emitter may read next, each entry of the arriving link
  // word included, and each writer is compared on its own, so the emitter only picks a result.
  logic [5:0][8:0] hold_candidate;
  logic [5:0]      hold_found;

  assign hold_candidate = {emitter_walk_chunk, emitter_head_chunk, link_read_data[56:48],
                           link_read_data[40:32], link_read_data[24:16], link_read_data[8:0]};

  for (genvar k = 0; k < 6; k++) begin : g_hold
    assign hold_found[k] = (staged_valid & (staged_chunk == hold_candidate[k]))
                         | (merge_link_first & (merge_link_first_entry == hold_candidate[k]))
                         | (merge_link_second & (merge_link_second_entry == hold_candidate[k]))
                         | (writer_link_request & (writer_link_entry == hold_candidate[k]));
  end

  assign emitter_hold_link = hold_found[3:0];
  assign emitter_hold_head = hold_found[4];
  assign emitter_hold_walk = hold_found[5];
  assign scanner_link_hold = (merge_link_first & (merge_link_first_entry == scanner_link_entry))
                           | (merge_link_second & (merge_link_second_entry == scanner_link_entry))
                           | (writer_link_request & (writer_link_entry == scanner_link_entry));

  sram_link u_links (
    .clk           (clk),
    .read          (link_read),
    .read_address  (link_read_word),
    .read_data     (link_read_data),
    .write         (link_write),
    .write_address (link_write_entry[8:2]),
    .write_data    ({4{link_write_data}}),
    .write_mask    (link_write_mask)
  );

  // EGRESS
  egress u_egress (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .cycle_count      (cycle_q),
    .bypass_push      (bypass_advance),
    .bypass_data      (beat_data),
    .bypass_sop       (beat_sop),
    .bypass_eop       (beat_eop),
    .bypass_empty     (beat_empty),
    .bypass_error     (beat_eop & (beat_fault | beat_bad_header)),
    .bypass_sa        (beat_sa),
    .bypass_room      (bypass_room),
    .emitter_valid    (emitter_valid),
    .emitter_data     (emitter_data),
    .emitter_sop      (emitter_sop),
    .emitter_eop      (emitter_eop),
    .emitter_empty    (emitter_empty),
    .emitter_sa       (emitter_sa),
    .emitter_stamp    (emitter_stamp),
    .emitter_take     (emitter_take),
    .eg_valid         (eg_valid),
    .eg_data          (eg_data),
    .eg_sop           (eg_sop),
    .eg_eop           (eg_eop),
    .eg_empty         (eg_empty),
    .eg_error         (eg_error),
    .eg_sa            (eg_sa),
    .eg_reassembled   (eg_reassembled),
    .eg_ready         (eg_ready),
    .latency_valid    (latency_valid),
    .latency_cycles   (latency_cycles),
    .ev_bypass        (ev_bypass),
    .ev_datagram_done (ev_datagram_done)
  );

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

  // Every issued set read must take its header beat, and the chunk pool never overflows.
  always_ff @(posedge clk) begin
    if (checking_q & ~rst) begin
      assert (~(header_issue & ~writer_accept));
      assert (free_chunks <= 10'd512);
      assert (~(commit_write & evict_write));
      assert (~(merge_link_read & ~merge_link_hold));
      assert (~(emitter_issue & chunk_grant & (writer_pair == emitter_pair)));
    end
  end

endmodule
