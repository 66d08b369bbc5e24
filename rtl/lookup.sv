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

  // lookup result, valid for one cycle
  output logic         found_valid,
  output key_t         found_key,
  output logic [5:0]   found_set,
  output logic [12:0]  found_first,
  output logic [12:0]  found_first_m1,
  output logic [13:0]  found_last,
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
  output logic [15:0]  found_age0,
  output logic [15:0]  found_age1,
  output logic [11:0]  found_allowance
);

  // SRAMS
  logic         key_enable;
  logic [1:0]   key_write;
  logic [5:0]   key_address;
  key_t         key_write_data;
  logic [103:0] key_read0;
  logic [103:0] key_read1;
  logic         context_enable;
  logic         context_write;
  logic [5:0]   context_address;
  logic [255:0] context_write_data;
  logic         hole_enable;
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

  always_comb begin
    write_set = init_set;
    if (commit_write) begin
      write_set = commit_set;
    end else if (evict_write) begin
      write_set = evict_set;
    end
  end

  assign any_write          = commit_write | evict_write | init_clear;
  assign key_enable         = header_issue;
  assign key_write          = commit_write ? commit_key_write : 2'b00;
  assign key_address        = commit_write ? commit_set : read_set;
  assign key_write_data     = commit_key;
  assign context_enable     = header_issue | scan_grant | any_write;
  assign context_write      = any_write;
  assign context_address    = any_write ? write_set : read_set;
  assign hole_enable        = header_issue;
  assign hole_write         = commit_write ? commit_hole_write : 2'b00;
  assign hole_address       = commit_write ? commit_set : read_set;

  always_comb begin
    context_write_data = 256'd0;
    if (commit_write) begin
      context_write_data = commit_context;
    end else if (evict_write) begin
      context_write_data = evict_context;
    end
  end

  sram_key u_keys (
    .clk       (clk),
    .enable    (key_enable),
    .write     (key_write),
    .address   (key_address),
    .write_key (key_write_data),
    .read_key0 (key_read0),
    .read_key1 (key_read1)
  );

  sram_context u_contexts (
    .clk        (clk),
    .enable     (context_enable),
    .write      (context_write),
    .address    (context_address),
    .write_data (context_write_data),
    .read_data  (context_read_data)
  );

  sram_hole u_holes (
    .clk        (clk),
    .enable     (hole_enable),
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
  end

  // COMMIT BYPASS
  // The commit in the cycle after the read is not in the read data, so its whole set word,
  // its way's hole word and an allocated key replace what the macros return.
  logic         bypass;
  logic [255:0] context_word;
  key_t         way_key0;
  key_t         way_key1;
  hole_word_t   way_hole0;
  hole_word_t   way_hole1;

  assign bypass       = commit_write & (commit_set == set_q);
  assign context_word = bypass ? commit_context : context_read_data;
  assign way_key0     = (bypass & commit_key_write[0]) ? commit_key : key_t'(key_read0);
  assign way_key1     = (bypass & commit_key_write[1]) ? commit_key : key_t'(key_read1);
  assign way_hole0    = (bypass & commit_hole_write[0]) ? commit_hole : hole_word_t'(hole_read0);
  assign way_hole1    = (bypass & commit_hole_write[1]) ? commit_hole : hole_word_t'(hole_read1);

  // KEY COMPARE
  logic            hit0;
  logic            hit1;
  hole_word_t      fresh_hole;

  assign hit0 = context_word[0] & (way_key0 == key_q);
  assign hit1 = context_word[128] & (way_key1 == key_q);

  assign fresh_hole = {8'd0, 3'd1, 210'd0, 13'd0, TOP_UNIT, 9'd0};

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
  logic [15:0] payload_m1;
  logic [13:0] last_unit;
  logic        unused_low;

  assign payload_m1 = payload_q - 16'd1;
  assign last_unit  = {1'b0, offset_q} + {1'b0, payload_m1[15:3]};
  assign unused_low = |payload_m1[2:0];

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
    found_last        <= last_unit;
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
    found_hole        <= hit1 ? way_hole1 : (hit0 ? way_hole0 : fresh_hole);
    found_age0        <= bypass ? commit_age0 : read_age0;
    found_age1        <= bypass ? commit_age1 : read_age1;
    found_allowance   <= {3'd0, cfg_max_chunks} - {2'd0, stored_m1_q[15:6]} - 12'd1;
  end

  // CHECKS
  // A single-port macro never sees a read and a write in one cycle.
  always_ff @(posedge clk) begin
    if (~rst) begin
      assert (~((header_issue | scan_grant) & any_write));
    end
  end

endmodule
