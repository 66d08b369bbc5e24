// Chain walk, 4-byte realign and header rewrite of completed datagrams.
module emitter
  import fre_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // completions, in order
  input  logic         complete,
  input  logic [8:0]   complete_head,
  input  logic [15:0]  complete_length,
  input  logic [15:0]  complete_sa,
  input  logic [15:0]  complete_stamp,
  output logic         complete_room,
  output logic         idle,           // no chunk read this cycle

  // chunk and link reads
  output logic         read_request,
  output logic [8:0]   read_chunk,
  input  logic         read_grant,
  output logic [8:0]   head_chunk,     // candidates for the next read
  output logic [8:0]   walk_chunk,
  input  logic         hold_head,      // candidate's chunk or link entry still to be written
  input  logic         hold_walk,
  input  logic [3:0]   hold_link,      // for the next chunk in each entry of the link word
  input  logic [1:0][511:0] chunk_read_data,
  input  logic [63:0]  link_read_data,

  // freed chunks
  output logic         push,
  output logic [8:0]   push_chunk,

  // beats to the egress
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic         out_sop,
  output logic         out_eop,
  output logic [4:0]   out_empty,
  output logic [15:0]  out_sa,
  output logic [15:0]  out_stamp,
  input  logic         out_take
);

  // COMPLETION QUEUE
  logic [8:0]  queue_head_q   [4];
  logic [15:0] queue_length_q [4];
  logic [15:0] queue_sa_q     [4];
  logic [15:0] queue_stamp_q  [4];
  logic [1:0]  queue_read_q;
  logic [1:0]  queue_write_q;
  logic [2:0]  queue_count_q;
  logic [2:0]  queue_count_next;
  logic        queue_pop;

  assign complete_room    = queue_count_q <= 3'd2;
  assign queue_count_next = queue_count_q + {2'd0, complete} - {2'd0, queue_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_read_q  <= 2'd0;
      queue_write_q <= 2'd0;
      queue_count_q <= 3'd0;
    end else begin
      queue_read_q  <= queue_read_q + {1'b0, queue_pop};
      queue_write_q <= queue_write_q + {1'b0, complete};
      queue_count_q <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      queue_head_q[queue_write_q]   <= complete_head;
      queue_length_q[queue_write_q] <= complete_length;
      queue_sa_q[queue_write_q]     <= complete_sa;
      queue_stamp_q[queue_write_q]  <= complete_stamp;
    end
  end

  // WALK
  typedef struct packed {
    logic        head;
    logic [15:0] length;
    logic [15:0] sa;
    logic [15:0] stamp;
  } tag_t;

  logic        walking_q;
  logic        walking_next;
  logic        idle_q;
  logic [8:0]  chunk_q;
  logic        follow_q;        // next chunk comes from the link just read
  tag_t        walk_tag_q;
  logic        arriving_q;
  logic [1:0]  arriving_lane_q;
  tag_t        arriving_tag_q;
  link_t       arriving_link;
  logic [8:0]  next_chunk;
  logic        start;
  logic        room;
  logic        issue;
  logic        read_hold;

  // The next datagram's head may be read in the cycle in which the last link of the one
  // before arrives.
  logic walk_ending;

  assign idle          = idle_q;
  assign arriving_link = link_read_data[16 * arriving_lane_q +: 16];
  assign walk_ending   = follow_q & arriving_q & arriving_link.last;
  assign start         = (~walking_q | walk_ending) & (queue_count_q != 3'd0);
  assign next_chunk    = start ? queue_head_q[queue_read_q]
                       : (follow_q ? arriving_link.next : chunk_q);
  assign read_hold     = start ? hold_head : (follow_q ? hold_link[arriving_lane_q] : hold_walk);
  assign read_request  = (start | (walking_q & ~walk_ending)) & room & ~read_hold;
  assign head_chunk    = queue_head_q[queue_read_q];
  assign walk_chunk    = chunk_q;
  assign read_chunk    = next_chunk;
  assign issue         = read_request & read_grant;
  assign queue_pop     = start & issue;
  assign push          = issue;
  assign push_chunk    = next_chunk;

  // The idle flag is kept as a register of its own, loaded from the next walk state and
  // queue count, because the writer uses it early in its cycle.
  always_comb begin
    walking_next = walking_q;
    if (issue) begin
      walking_next = 1'b1;
    end else if (follow_q & arriving_q) begin
      walking_next = ~arriving_link.last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walking_q  <= 1'b0;
      follow_q   <= 1'b0;
      arriving_q <= 1'b0;
      idle_q     <= 1'b1;
    end else begin
      arriving_q <= issue;
      walking_q  <= walking_next;
      idle_q     <= ~walking_next & (queue_count_next == 3'd0);
      if (issue) begin
        follow_q <= 1'b1;
      end else if (follow_q & arriving_q) begin
        follow_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (follow_q & arriving_q) begin
      chunk_q <= arriving_link.next;
    end
    // The tag is only used by reads after the head's, so it may load whenever a start is
    // offered, issued or not.
    if (start) begin
      walk_tag_q.head   <= 1'b0;
      walk_tag_q.length <= queue_length_q[queue_read_q];
      walk_tag_q.sa     <= queue_sa_q[queue_read_q];
      walk_tag_q.stamp  <= queue_stamp_q[queue_read_q];
    end
    if (issue) begin
      arriving_lane_q    <= next_chunk[1:0];
      arriving_tag_q     <= start ? {1'b1, queue_length_q[queue_read_q], queue_sa_q[queue_read_q],
                                     queue_stamp_q[queue_read_q]} : walk_tag_q;
    end
  end

  // HALF SELECT
  // A chunk read is issued only when the halves held back are gone by the time its data
  // arrives, so the first half can go on from the macro output and the rest waits here.
  logic [511:0] held_data_q;
  logic [1:0]   held_q;          // halves still held, north first
  logic [3:0]   held_words_q;    // words in the south half
  logic         held_last_q;
  tag_t         held_tag_q;
  logic [511:0] arriving_data;
  logic [4:0]   arriving_words;
  logic         arriving_two;
  logic         stage_valid;
  logic [255:0] stage_half;
  logic [3:0]   stage_words;
  logic         stage_header;
  logic         stage_last;
  tag_t         stage_tag;
  logic         stage_take;
  logic         held_load;
  logic [1:0]   held_next;
  logic         r1_free;

  // The pair of the arriving chunk is copied for each 64-bit group of the pair select.
  logic [7:0] arriving_pair_q;

  for (genvar g = 0; g < 8; g++) begin : g_pair
    (* keep *)
    always_ff @(posedge clk) begin
      if (issue) begin
        arriving_pair_q[g] <= next_chunk[8];
      end
    end

    assign arriving_data[511 - 64 * g -: 64] = arriving_pair_q[g]
                                             ? chunk_read_data[1][511 - 64 * g -: 64]
                                             : chunk_read_data[0][511 - 64 * g -: 64];
  end
  assign arriving_words = {1'b0, arriving_link.used[5:2]} + 5'd1;
  assign arriving_two   = arriving_words > 5'd8;

  always_comb begin
    stage_valid  = 1'b0;
    stage_words  = arriving_two ? 4'd8 : arriving_words[3:0];
    stage_header = arriving_tag_q.head;
    stage_last   = arriving_link.last & ~arriving_two;
    stage_tag    = arriving_tag_q;
    if (held_q[1]) begin
      stage_valid  = 1'b1;
      stage_words  = held_q[0] ? 4'd8 : held_words_q;
      stage_header = held_tag_q.head;
      stage_last   = held_last_q & ~held_q[0];
      stage_tag    = held_tag_q;
    end else if (held_q[0]) begin
      stage_valid  = 1'b1;
      stage_words  = held_words_q;
      stage_header = 1'b0;
      stage_last   = held_last_q;
      stage_tag    = held_tag_q;
    end else if (arriving_q) begin
      stage_valid = 1'b1;
    end
  end

  // The half itself is selected in each 64-bit group by that group's copy of the held flags.
  for (genvar g = 0; g < 4; g++) begin : g_stage
    logic [1:0] held_copy_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        held_copy_q <= 2'b00;
      end else begin
        held_copy_q <= held_next;
      end
    end

    assign stage_half[255 - 64 * g -: 64] = held_copy_q[1] ? held_data_q[511 - 64 * g -: 64]
                                          : held_copy_q[0] ? held_data_q[255 - 64 * g -: 64]
                                          : arriving_data[511 - 64 * g -: 64];
  end

  assign stage_take = stage_valid & r1_free;

  always_comb begin
    held_next = held_q;
    held_load = 1'b0;
    if (arriving_q) begin
      held_load = 1'b1;
      held_next = {~stage_take, arriving_two};
    end else if (stage_take) begin
      if (held_q[1]) begin
        held_next = {1'b0, held_q[0]};
      end else begin
        held_next = 2'b00;
      end
    end
  end

  // The next read may go out only when nothing will be held after this cycle.
  assign room = (held_next == 2'b00) & ~(arriving_q & ~stage_take);

  logic clock_held;

  clock_gate u_gate_held (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (scan_en),
    .clk_gated   (clock_held)
  );

  always_ff @(posedge clock_held) begin
    held_data_q <= arriving_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_q <= 2'b00;
    end else begin
      held_q <= held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (held_load) begin
      held_words_q <= arriving_two ? arriving_words[3:0] - 4'd8 : arriving_words[3:0];
      held_last_q  <= arriving_link.last;
      held_tag_q   <= arriving_tag_q;
    end
  end

  // CHECKSUM SUM
  // RFC 1624 eqn. 3 over the total length and the flags word. The terms of the flags word, its
  // complement and its value with offset and more-fragments cleared, add up to the
  // complement of those 14 bits alone. Two carry-save stages with end-around carry reduce the
  // four terms here, and the next stage adds the two results, to keep the adder away from the
  // macro output.
  logic [15:0] term_checksum;
  logic [15:0] term_length;
  logic [15:0] term_offset;
  logic [15:0] partial_sum;
  logic [15:0] partial_carry;
  logic [15:0] sum_bits;
  logic [15:0] carry_bits;

  assign term_checksum = ~stage_half[175:160];
  assign term_length   = ~stage_half[239:224];
  assign term_offset   = {2'b11, ~stage_half[205:192]};

  always_comb begin
    logic [15:0] majority;
    partial_sum   = term_checksum ^ term_length ^ stage_tag.length;
    majority      = (term_checksum & term_length) | (term_checksum & stage_tag.length)
                  | (term_length & stage_tag.length);
    partial_carry = {majority[14:0], majority[15]};
    sum_bits      = partial_sum ^ partial_carry ^ term_offset;
    majority      = (partial_sum & partial_carry) | (partial_sum & term_offset)
                  | (partial_carry & term_offset);
    carry_bits    = {majority[14:0], majority[15]};
  end

  // REALIGN REGISTER
  logic         r1_valid_q;
  logic [255:0] r1_half_q;
  logic [3:0]   r1_words_q;
  logic         r1_header_q;
  logic         r1_last_q;
  tag_t         r1_tag_q;
  logic [15:0]  r1_sum_q;
  logic [15:0]  r1_carry_q;
  logic         r1_done;
  logic         clock_r1;

  assign r1_free = ~r1_valid_q | r1_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid_q <= 1'b0;
    end else if (r1_free) begin
      r1_valid_q <= stage_take;
    end
  end

  clock_gate u_gate_r1 (
    .clk         (clk),
    .enable      (stage_take),
    .test_enable (scan_en),
    .clk_gated   (clock_r1)
  );

  always_ff @(posedge clock_r1) begin
    r1_half_q <= stage_half;
  end

  always_ff @(posedge clk) begin
    if (stage_take) begin
      r1_words_q  <= stage_words;
      r1_header_q <= stage_header;
      r1_last_q   <= stage_last;
      r1_tag_q    <= stage_tag;
      r1_sum_q    <= sum_bits;
      r1_carry_q  <= carry_bits;
    end
  end

  // HEADER REWRITE
  // The header fields sit at fixed places in a datagram's first output beat, so they are
  // replaced there, after the realign. When the header half waits in the carry for more
  // words, its new fields are kept until that beat leaves.
  logic [16:0]  sum_plain;
  logic [16:0]  sum_plus;
  logic [15:0]  folded;
  logic [15:0]  new_checksum;
  logic [15:0]  new_flags;
  logic [15:0]  kept_checksum_q;
  logic [15:0]  kept_flags_q;
  logic [15:0]  beat_checksum;
  logic [15:0]  beat_flags;
  logic [255:0] half;

  // End-around carry, with the carry chosen rather than added.
  assign sum_plain    = {1'b0, r1_sum_q} + {1'b0, r1_carry_q};
  assign sum_plus     = {1'b0, r1_sum_q} + {1'b0, r1_carry_q} + 17'd1;
  assign folded       = sum_plain[16] ? sum_plus[15:0] : sum_plain[15:0];
  assign new_checksum = ~folded;
  assign new_flags    = r1_half_q[207:192] & 16'hc000;
  assign half         = r1_half_q;
  assign beat_checksum = r1_header_q ? new_checksum : kept_checksum_q;
  assign beat_flags    = r1_header_q ? new_flags : kept_flags_q;

  always_ff @(posedge clk) begin
    if (r1_done & r1_header_q) begin
      kept_checksum_q <= new_checksum;
      kept_flags_q    <= new_flags;
    end
  end

  // REALIGN
  // Every stored run but a datagram's last is a whole number of 4-byte words, so the output
  // is built from the words left over from the previous half and the words of this one.
  logic [255:0] carry_q;
  logic [2:0]   offset_q;
  logic [2:0]   offset_next;
  logic         flush_q;
  logic         started_q;
  tag_t         flush_tag_q;
  logic [255:0] rotated;
  logic [255:0] merged;
  logic [4:0]   total;
  logic         full;
  logic         emit;

  assign total   = {2'd0, offset_q} + {1'b0, r1_words_q};
  assign full    = total >= 5'd8;

  always_comb begin
    offset_next = offset_q;
    if (flush_q) begin
      if (out_take) begin
        offset_next = 3'd0;
      end
    end else if (r1_done) begin
      if (r1_last_q) begin
        offset_next = (total > 5'd8) ? total[2:0] : 3'd0;
      end else begin
        offset_next = total[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      offset_q  <= 3'd0;
      flush_q   <= 1'b0;
      started_q <= 1'b0;
    end else begin
      offset_q <= offset_next;
      if (flush_q) begin
        if (out_take) begin
          flush_q <= 1'b0;
        end
      end else if (r1_done & r1_last_q) begin
        flush_q <= total > 5'd8;
      end
      if (emit & out_take) begin
        started_q <= ~out_eop;
      end
    end
  end

  // Each output word has its own copy of the offset, one-hot for the rotation and as a flag
  // for the carry, so the offset drives no more than one word.
  for (genvar i = 0; i < 8; i++) begin : g_realign
    logic [7:0]       select_q;
    logic             carry_word_q;
    logic [7:0][31:0] terms;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        select_q <= 8'd1;
      end else begin
        select_q <= 8'd1 << offset_next;
      end
    end

    // The last word never comes from the carry.
    if (i < 7) begin : g_carry
      (* keep *)
      always_ff @(posedge clk) begin
        if (rst) begin
          carry_word_q <= 1'b0;
        end else begin
          carry_word_q <= offset_next > 3'(i);
        end
      end
    end else begin : g_no_carry
      assign carry_word_q = 1'b0;
    end

    for (genvar o = 0; o < 8; o++) begin : g_term
      assign terms[o] = {32{select_q[o]}} & half[255 - 32 * ((i + 8 - o) % 8) -: 32];
    end

    assign rotated[255 - 32 * i -: 32] = terms[0] | terms[1] | terms[2] | terms[3]
                                       | terms[4] | terms[5] | terms[6] | terms[7];
    assign merged[255 - 32 * i -: 32]  = carry_word_q ? carry_q[255 - 32 * i -: 32]
                                                      : rotated[255 - 32 * i -: 32];
  end

  assign emit    = flush_q | (r1_valid_q & (full | r1_last_q));
  assign r1_done = r1_valid_q & ~flush_q & (~(full | r1_last_q) | out_take);

  logic clock_carry;

  clock_gate u_gate_carry (
    .clk         (clk),
    .enable      (r1_done),
    .test_enable (scan_en),
    .clk_gated   (clock_carry)
  );

  always_ff @(posedge clock_carry) begin
    carry_q <= full ? rotated : merged;
  end

  always_ff @(posedge clk) begin
    if (r1_done) begin
      flush_tag_q <= r1_tag_q;
    end
  end

  // OUTPUT
  tag_t        out_tag;
  logic [4:0]  end_empty;
  logic [5:0]  end_bytes;
  logic [31:0] keep;
  logic [255:0] beat;

  assign out_tag   = flush_q ? flush_tag_q : r1_tag_q;
  assign out_eop   = flush_q | (r1_last_q & (total <= 5'd8));
  assign end_empty = 5'd0 - out_tag.length[4:0];
  assign end_bytes = 6'd32 - {1'b0, end_empty};
  always_comb begin
    beat = flush_q ? carry_q : merged;
    if (~started_q) begin
      beat[239:224] = out_tag.length;
      beat[207:192] = beat_flags;
      beat[175:160] = beat_checksum;
    end
  end

  // Bytes past the datagram end are cleared so no old buffer contents leave the block.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      keep[31 - i] = ~out_eop | (6'(i) < end_bytes);
    end
    for (int i = 0; i < 32; i++) begin
      out_data[255 - 8 * i -: 8] = keep[31 - i] ? beat[255 - 8 * i -: 8] : 8'd0;
    end
  end

  logic unused_bits;

  assign unused_bits = |{sum_plus[16], out_tag.head};
  assign out_valid   = emit;
  assign out_sop   = ~started_q;
  assign out_empty = out_eop ? end_empty : 5'd0;
  assign out_sa    = out_tag.sa;
  assign out_stamp = out_tag.stamp;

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
      assert (~(arriving_q & (held_q != 2'b00)));
      assert (~(complete & (queue_count_q == 3'd4)));
    end
  end

endmodule
