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
  input  logic         read_hold,      // chunk or link entry still to be written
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
  logic        queue_pop;

  assign complete_room = queue_count_q <= 3'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_read_q  <= 2'd0;
      queue_write_q <= 2'd0;
      queue_count_q <= 3'd0;
    end else begin
      queue_read_q  <= queue_read_q + {1'b0, queue_pop};
      queue_write_q <= queue_write_q + {1'b0, complete};
      queue_count_q <= queue_count_q + {2'd0, complete} - {2'd0, queue_pop};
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
  logic [8:0]  chunk_q;
  logic        follow_q;        // next chunk comes from the link just read
  tag_t        walk_tag_q;
  logic        arriving_q;
  logic        arriving_pair_q;
  logic [1:0]  arriving_lane_q;
  tag_t        arriving_tag_q;
  link_t       arriving_link;
  logic [8:0]  next_chunk;
  logic        start;
  logic        room;
  logic        issue;

  // The next datagram's head may be read in the cycle in which the last link of the one
  // before arrives.
  logic walk_ending;

  assign idle          = ~walking_q & (queue_count_q == 3'd0);
  assign arriving_link = link_read_data[16 * arriving_lane_q +: 16];
  assign walk_ending   = follow_q & arriving_q & arriving_link.last;
  assign start         = (~walking_q | walk_ending) & (queue_count_q != 3'd0);
  assign next_chunk    = start ? queue_head_q[queue_read_q]
                       : (follow_q ? arriving_link.next : chunk_q);
  assign read_request  = (start | (walking_q & ~walk_ending)) & room & ~read_hold;
  assign read_chunk    = next_chunk;
  assign issue         = read_request & read_grant;
  assign queue_pop     = start & issue;
  assign push          = issue;
  assign push_chunk    = next_chunk;

  always_ff @(posedge clk) begin
    if (rst) begin
      walking_q  <= 1'b0;
      follow_q   <= 1'b0;
      arriving_q <= 1'b0;
    end else begin
      arriving_q <= issue;
      if (issue) begin
        walking_q <= 1'b1;
        follow_q  <= 1'b1;
      end else if (follow_q & arriving_q) begin
        follow_q  <= 1'b0;
        walking_q <= ~arriving_link.last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (follow_q & arriving_q) begin
      chunk_q <= arriving_link.next;
    end
    if (queue_pop) begin
      walk_tag_q.head   <= 1'b0;
      walk_tag_q.length <= queue_length_q[queue_read_q];
      walk_tag_q.sa     <= queue_sa_q[queue_read_q];
      walk_tag_q.stamp  <= queue_stamp_q[queue_read_q];
    end
    if (issue) begin
      arriving_pair_q    <= next_chunk[8];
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

  assign arriving_data  = chunk_read_data[arriving_pair_q];
  assign arriving_words = {1'b0, arriving_link.used[5:2]} + 5'd1;
  assign arriving_two   = arriving_words > 5'd8;

  always_comb begin
    stage_valid  = 1'b0;
    stage_half   = arriving_data[511:256];
    stage_words  = arriving_two ? 4'd8 : arriving_words[3:0];
    stage_header = arriving_tag_q.head;
    stage_last   = arriving_link.last & ~arriving_two;
    stage_tag    = arriving_tag_q;
    if (held_q[1]) begin
      stage_valid  = 1'b1;
      stage_half   = held_data_q[511:256];
      stage_words  = held_q[0] ? 4'd8 : held_words_q;
      stage_header = held_tag_q.head;
      stage_last   = held_last_q & ~held_q[0];
      stage_tag    = held_tag_q;
    end else if (held_q[0]) begin
      stage_valid  = 1'b1;
      stage_half   = held_data_q[255:0];
      stage_words  = held_words_q;
      stage_header = 1'b0;
      stage_last   = held_last_q;
      stage_tag    = held_tag_q;
    end else if (arriving_q) begin
      stage_valid = 1'b1;
    end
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
  logic         flush_q;
  logic         started_q;
  tag_t         flush_tag_q;
  logic [255:0] rotated;
  logic [255:0] merged;
  logic [4:0]   total;
  logic         full;
  logic         emit;

  assign rotated = 256'({half, half} >> (32 * offset_q));
  assign total   = {2'd0, offset_q} + {1'b0, r1_words_q};
  assign full    = total >= 5'd8;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      merged[255 - 32 * i -: 32] = (3'(i) < offset_q) ? carry_q[255 - 32 * i -: 32]
                                                    : rotated[255 - 32 * i -: 32];
    end
  end

  assign emit    = flush_q | (r1_valid_q & (full | r1_last_q));
  assign r1_done = r1_valid_q & ~flush_q & (~(full | r1_last_q) | out_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      offset_q  <= 3'd0;
      flush_q   <= 1'b0;
      started_q <= 1'b0;
    end else begin
      if (flush_q) begin
        if (out_take) begin
          flush_q  <= 1'b0;
          offset_q <= 3'd0;
        end
      end else if (r1_done) begin
        if (r1_last_q) begin
          flush_q  <= total > 5'd8;
          offset_q <= (total > 5'd8) ? total[2:0] : 3'd0;
        end else begin
          offset_q <= total[2:0];
        end
      end
      if (emit & out_take) begin
        started_q <= ~out_eop;
      end
    end
  end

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
  always_ff @(posedge clk) begin
    if (~rst) begin
      assert (~(arriving_q & (held_q != 2'b00)));
      assert (~(complete & (queue_count_q == 3'd4)));
    end
  end

endmodule
