// Set read, commit bypass and two-way key compare ahead of the hole merge.
module lookup
  import fre_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         even,           // read phase
  input  logic [15:0]  age_now,
  input  logic [8:0]   cfg_max_chunks,

  // fragment header in the parse register
  input  logic         header_request,
  input  logic         header_permit,
  input  key_t         header_key,
  input  logic [5:0]   header_set,
  input  logic [12:0]  header_offset,
  input  logic         header_final,
  input  logic [3:0]   header_words,
  input  logic [15:0]  header_payload,
  input  logic [15:0]  header_stored_m1,
  output logic         header_issue,

  // scanner reads
  input  logic         scan_request,
  input  logic [5:0]   scan_set,
  output logic         scan_grant,
  output logic [255:0] context_read_data,

  // writes, at most one a cycle
  input  logic         commit_write,
  input  logic [5:0]   commit_set,
  input  logic [255:0] commit_context,
  input  logic [1:0]   commit_hole_write,
  input  hole_word_t   commit_hole,
  input  logic [1:0]   commit_key_write,
  input  key_t         commit_key,
  input  logic         evict_write,
  input  logic [5:0]   evict_set,
  input  logic [255:0] evict_context,
  input  logic         init_clear,
  input  logic [5:0]   init_set,

  // set of the merged fragment that can commit in the cycle after a read
  input  logic [5:0]   pending_set,

  // lookup result, valid for one cycle
  output logic         found_valid,
  output key_t         found_key,
  output logic [5:0]   found_set,
  output logic [12:0]  found_first,
  output logic [12:0]  found_first_m1,
  output logic [13:0]  found_last_p1,
  output logic         found_final,
  output logic         found_whole_units,
  output logic [3:0]   found_words,
  output logic [10:0]  found_chunks,
  output logic [5:0]   found_used_last,
  output logic [16:0]  found_end_bytes,
  output logic [255:0] found_context,
  output logic         found_hit,
  output logic         found_way,
  output hole_word_t   found_hole,
  output logic [6:0]   found_contains,     // slot holds the fragment
  output logic [6:0]   found_first_equal,  // slot starts where the fragment starts
  output logic [6:0]   found_last_equal,   // slot ends where the fragment ends
  output logic [6:0]   found_reaches_top,  // slot is open to the top
  output logic [15:0]  found_age0,
  output logic [15:0]  found_age1,
  output logic [11:0]  found_allowance
);

  // SRAMS
  logic         key_read;
  logic [1:0]   key_write;
  logic [5:0]   key_address;
  key_t         key_write_data;
  logic [103:0] key_read0;
  logic [103:0] key_read1;
  logic         context_read;
  logic         context_write;
  logic [5:0]   context_address;
  logic [255:0] context_write_data;
  logic         hole_read;
  logic [1:0]   hole_write;
  logic [5:0]   hole_address;
  logic [255:0] hole_read0;
  logic [255:0] hole_read1;
  logic [5:0]   read_set;
  logic [5:0]   write_set;
  logic         any_write;

  // READ ARBITRATION
  // Reads are issued in even cycles only, so they never meet a commit on the single-port macros.
  assign header_issue = even & header_request & header_permit;
  assign scan_grant   = even & scan_request & ~header_issue;
  assign read_set     = header_issue ? header_set : scan_set;

  // Writes go out in odd cycles and during initialisation only, so the address select does
  // not wait for an eviction's check of the macro output.
  always_comb begin
    write_set = evict_set;
    if (commit_write) begin
      write_set = commit_set;
    end else if (init_clear) begin
      write_set = init_set;
    end
  end

  assign any_write          = commit_write | evict_write | init_clear;
  assign key_read           = header_issue;
  assign key_write          = commit_write ? commit_key_write : 2'b00;
  assign key_address        = commit_write ? commit_set : read_set;
  assign key_write_data     = commit_key;
  assign context_read       = header_issue | scan_grant;
  assign context_write      = any_write;
  assign context_address    = (init_clear | ~even) ? write_set : read_set;
  assign hole_read          = header_issue;
  assign hole_write         = commit_write ? commit_hole_write : 2'b00;
  assign hole_address       = commit_write ? commit_set : read_set;

  always_comb begin
    context_write_data = evict_context;
    if (commit_write) begin
      context_write_data = commit_context;
    end else if (init_clear) begin
      context_write_data = 256'd0;
    end
  end

  sram_key u_keys (
    .clk       (clk),
    .rst       (rst),
    .read      (key_read),
    .write     (key_write),
    .address   (key_address),
    .write_key (key_write_data),
    .read_key0 (key_read0),
    .read_key1 (key_read1)
  );

  sram_context u_contexts (
    .clk        (clk),
    .rst        (rst),
    .read       (context_read),
    .write      (context_write),
    .address    (context_address),
    .write_data (context_write_data),
    .read_data  (context_read_data)
  );

  sram_hole u_holes (
    .clk        (clk),
    .rst        (rst),
    .read       (hole_read),
    .write      (hole_write),
    .address    (hole_address),
    .write_data (commit_hole),
    .read_data0 (hole_read0),
    .read_data1 (hole_read1)
  );

  // REQUEST REGISTER
  logic        request_q;
  key_t        key_q;
  logic [5:0]  set_q;
  logic [12:0] offset_q;
  logic        final_q;
  logic [3:0]  words_q;
  logic [15:0] payload_q;
  logic [15:0] stored_m1_q;
  logic        set_match_q;      // the fragment ahead, if it commits next, is in this set
  logic [13:0] last_unit_q;      // last 8-byte unit of the fragment
  logic [15:0] header_payload_m1;

  assign header_payload_m1 = header_payload - 16'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_q <= 1'b0;
    end else begin
      request_q <= header_issue;
    end
  end

  logic clock_request;

  clock_gate u_gate_request (
    .clk         (clk),
    .enable      (header_issue),
    .test_enable (scan_en),
    .clk_gated   (clock_request)
  );

  always_ff @(posedge clock_request) begin
    key_q       <= header_key;
    set_q       <= header_set;
    offset_q    <= header_offset;
    final_q     <= header_final;
    words_q     <= header_words;
    payload_q   <= header_payload;
    stored_m1_q <= header_stored_m1;
    set_match_q <= (found_valid ? found_set : pending_set) == header_set;
    last_unit_q <= {1'b0, header_offset} + {1'b0, header_payload_m1[15:3]};
  end

  // COMMIT BYPASS
  // The commit in the cycle after the read is not in the read data, so its whole set word,
  // its way's hole word and an allocated key replace what the macros return.
  logic         bypass;
  logic [255:0] context_word;

  assign bypass       = commit_write & set_match_q;
  assign context_word = bypass ? commit_context : context_read_data;

  // KEY COMPARE
  // The bypassed key is compared ahead, from registers, so the bypass only picks a result.
  logic commit_equal;
  logic read_equal0;
  logic read_equal1;
  logic read_hit0;
  logic read_hit1;
  logic bypass_hit0;
  logic bypass_hit1;
  logic hit0;
  logic hit1;

  assign commit_equal = commit_key == key_q;
  assign read_equal0  = key_t'(key_read0) == key_q;
  assign read_equal1  = key_t'(key_read1) == key_q;
  assign read_hit0    = context_read_data[0] & read_equal0;
  assign read_hit1    = context_read_data[128] & read_equal1;
  assign bypass_hit0  = commit_context[0] & (commit_key_write[0] ? commit_equal : read_equal0);
  assign bypass_hit1  = commit_context[128] & (commit_key_write[1] ? commit_equal : read_equal1);
  assign hit0         = bypass ? bypass_hit0 : read_hit0;
  assign hit1         = bypass ? bypass_hit1 : read_hit1;

  // AGES
  // Both sources are aged ahead of the bypass select, which arrives late.
  logic [15:0] read_age0;
  logic [15:0] read_age1;
  logic [15:0] commit_age0;
  logic [15:0] commit_age1;

  assign read_age0   = age_now - context_read_data[16:1];
  assign read_age1   = age_now - context_read_data[144:129];
  assign commit_age0 = age_now - commit_context[16:1];
  assign commit_age1 = age_now - commit_context[144:129];

  // FRAGMENT EXTENT
  logic [13:0] last_unit;
  logic        unused_low;

  assign last_unit  = last_unit_q;
  assign unused_low = |header_payload_m1[2:0];

  // HOLE WORD SELECT
  // The hole word comes from way 0, way 1, the commit or a fresh datagram. The choice is made
  // one-hot with the bypass folded into each select, so the macro data passes one AND-OR.
  // Every slot is also compared with the fragment here, for each source, and the results are
  // selected with the word, so the merge cycle starts from registered compares.
  hole_word_t      fresh_hole;
  logic [2:0][255:0] source;        // way 0, way 1, commit
  logic [3:0]      pick;            // way 0, way 1, commit, fresh
  logic [3:0][6:0] contains;
  logic [3:0][6:0] first_equal;
  logic [3:0][6:0] last_equal;
  logic [3:0][6:0] reaches_top;

  assign fresh_hole = {8'd0, 3'd1, 210'd0, 13'd0, TOP_UNIT, 9'd0};
  assign source     = {commit_hole, hole_read1, hole_read0};

  always_comb begin
    pick = 4'b1000;
    if (bypass) begin
      if (bypass_hit1) begin
        pick = commit_hole_write[1] ? 4'b0100 : 4'b0010;
      end else if (bypass_hit0) begin
        pick = commit_hole_write[0] ? 4'b0100 : 4'b0001;
      end
    end else if (read_hit1) begin
      pick = 4'b0010;
    end else if (read_hit0) begin
      pick = 4'b0001;
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_source
    for (genvar i = 0; i < 7; i++) begin : g_slot
      logic [12:0] slot_first;
      logic [12:0] slot_last;

      assign slot_first        = source[k][35 * i + 34 -: 13];
      assign slot_last         = source[k][35 * i + 21 -: 13];
      assign contains[k][i]    = (3'(i) < source[k][247:245]) & (slot_first <= offset_q)
                               & ({1'b0, slot_last} >= last_unit);
      assign first_equal[k][i] = slot_first == offset_q;
      assign last_equal[k][i]  = {1'b0, slot_last} == last_unit;
      assign reaches_top[k][i] = slot_last == TOP_UNIT;
    end
  end

  assign contains[3]    = {6'd0, last_unit <= {1'b0, TOP_UNIT}};
  assign first_equal[3] = {6'd0, offset_q == 13'd0};
  assign last_equal[3]  = {6'd0, last_unit == {1'b0, TOP_UNIT}};
  assign reaches_top[3] = 7'd1;

  hole_word_t hole_word;
  logic [6:0] hole_contains;
  logic [6:0] hole_first_equal;
  logic [6:0] hole_last_equal;
  logic [6:0] hole_reaches_top;

  assign hole_word        = ({256{pick[0]}} & source[0]) | ({256{pick[1]}} & source[1])
                          | ({256{pick[2]}} & source[2]) | ({256{pick[3]}} & fresh_hole);
  assign hole_contains    = ({7{pick[0]}} & contains[0]) | ({7{pick[1]}} & contains[1])
                          | ({7{pick[2]}} & contains[2]) | ({7{pick[3]}} & contains[3]);
  assign hole_first_equal = ({7{pick[0]}} & first_equal[0]) | ({7{pick[1]}} & first_equal[1])
                          | ({7{pick[2]}} & first_equal[2]) | ({7{pick[3]}} & first_equal[3]);
  assign hole_last_equal  = ({7{pick[0]}} & last_equal[0]) | ({7{pick[1]}} & last_equal[1])
                          | ({7{pick[2]}} & last_equal[2]) | ({7{pick[3]}} & last_equal[3]);
  assign hole_reaches_top = ({7{pick[0]}} & reaches_top[0]) | ({7{pick[1]}} & reaches_top[1])
                          | ({7{pick[2]}} & reaches_top[2]) | ({7{pick[3]}} & reaches_top[3]);

  // RESULT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      found_valid <= 1'b0;
    end else begin
      found_valid <= request_q;
    end
  end

  logic clock_found;

  clock_gate u_gate_found (
    .clk         (clk),
    .enable      (request_q),
    .test_enable (scan_en),
    .clk_gated   (clock_found)
  );

  always_ff @(posedge clock_found) begin
    found_key         <= key_q;
    found_set         <= set_q;
    found_first       <= offset_q;
    found_first_m1    <= offset_q - 13'd1;
    found_last_p1     <= last_unit + 14'd1;
    found_final       <= final_q;
    found_whole_units <= payload_q[2:0] == 3'd0;
    found_words       <= words_q;
    found_chunks      <= {1'b0, stored_m1_q[15:6]} + 11'd1;
    found_used_last   <= stored_m1_q[5:0];
    found_end_bytes   <= {1'b0, offset_q, 3'b000} + {1'b0, payload_q};
    found_context     <= context_word;
    found_hit         <= hit0 | hit1;
    found_way         <= hit1;
    found_hole        <= hole_word;
    found_contains    <= hole_contains;
    found_first_equal <= hole_first_equal;
    found_last_equal  <= hole_last_equal;
    found_reaches_top <= hole_reaches_top;
    found_age0        <= bypass ? commit_age0 : read_age0;
    found_age1        <= bypass ? commit_age1 : read_age1;
    found_allowance   <= {3'd0, cfg_max_chunks} - {2'd0, stored_m1_q[15:6]} - 12'd1;
  end

endmodule
