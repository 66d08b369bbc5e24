// Free chunk queue in a register file, with the initial fill and the writer's pop buffer.
module free_list (
  input  logic       clk,
  input  logic       rst,

  output logic       init_done,
  output logic       init_clear,
  output logic [5:0] init_set,
  output logic       pushed,

  // pops by the writer
  output logic       pop_ready,
  output logic [8:0] pop_chunk,
  output logic [9:0] pop_position,
  input  logic       pop,
  input  logic       rewind,
  input  logic [9:0] rewind_position,

  // pushes, never two in one cycle
  input  logic       push_emitter,
  input  logic [8:0] push_emitter_chunk,
  input  logic       push_scanner,
  input  logic [8:0] push_scanner_chunk
);

  // INITIAL FILL
  // Position p gets chunk {p[0], p[8:1]}, so chunks taken in a row alternate between the two
  // pairs. The first 64 cycles also clear the context words.
  logic [7:0] init_count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_count_q <= 8'd0;
    end else if (~init_count_q[7]) begin
      init_count_q <= init_count_q + 8'd1;
    end
  end

  assign init_done  = init_count_q[7];
  assign init_clear = ~init_count_q[7] & ~init_count_q[6];
  assign init_set   = init_count_q[5:0];

  // PUSHES
  logic        push;
  logic [8:0]  push_chunk;
  logic [9:0]  tail_q;
  logic        write;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  // Returns are written one cycle late, from registers, because they are decided late in the
  // cycle. The emitter and the scanner return a chunk only in a cycle in which they read its
  // link, and they never read the link port in the same cycle, so one write port serves both.
  logic       emitter_push_q;
  logic       scanner_push_q;
  logic [8:0] emitter_chunk_q;
  logic [8:0] scanner_chunk_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      emitter_push_q <= 1'b0;
      scanner_push_q <= 1'b0;
    end else begin
      emitter_push_q <= init_done & push_emitter;
      scanner_push_q <= init_done & push_scanner;
    end
  end

  always_ff @(posedge clk) begin
    if (push_emitter) begin
      emitter_chunk_q <= push_emitter_chunk;
    end
    if (push_scanner) begin
      scanner_chunk_q <= push_scanner_chunk;
    end
  end

  assign push       = emitter_push_q | scanner_push_q;
  assign push_chunk = emitter_push_q ? emitter_chunk_q : scanner_chunk_q;

  // The free count follows one cycle behind, which only delays a chunk's reuse.
  always_ff @(posedge clk) begin
    if (rst) begin
      pushed <= 1'b0;
    end else begin
      pushed <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_q <= 10'd512;
    end else if (push) begin
      tail_q <= tail_q + 10'd1;
    end
  end

  always_comb begin
    if (~init_done) begin
      write         = 1'b1;
      write_address = init_count_q[6:0];
      write_mask    = {64{1'b1}};
      for (int i = 0; i < 4; i++) begin
        write_data[16 * i +: 16] = {7'd0, i[0], init_count_q[6:0], i[1]};
      end
    end else begin
      write         = push;
      write_address = tail_q[8:2];
      write_mask    = 64'h0000_0000_0000_ffff << (16 * tail_q[1:0]);
      write_data    = {4{7'd0, push_chunk}};
    end
  end

  // POP BUFFER
  // Two words are held, the one at the pop position and the next, so a pop never waits for a
  // read at a word boundary. A word is trusted only below the tail at the time it was read, so
  // a push to the same word in the read cycle is never taken from stale data. Fetches are
  // decided from registers alone, because pops and rewinds arrive late in the cycle.
  logic        near_valid_q;
  logic [6:0]  near_word_q;
  logic [63:0] near_data_q;
  logic [9:0]  near_limit_q;
  logic        far_valid_q;
  logic [6:0]  far_word_q;
  logic [63:0] far_data_q;
  logic [9:0]  far_limit_q;
  logic        fetch_q;
  logic        fetch_far_q;
  logic [6:0]  fetch_word_q;
  logic [9:0]  fetch_limit_q;
  logic [63:0] read_data;
  logic [9:0]  position_q;
  logic [9:0]  position_next;
  logic        in_near;
  logic        in_far;
  logic        promote;
  logic [6:0]  next_word;
  logic [9:0]  next_word_start;
  logic        fetch;
  logic        fetch_far;
  logic [6:0]  fetch_word;

  function automatic logic ahead(input logic [9:0] position, input logic [9:0] limit);
    logic [9:0] distance;
    distance = limit - position;
    return (distance != 10'd0) & (distance <= 10'd512);
  endfunction

  assign in_near   = near_valid_q & (near_word_q == position_q[8:2])
                   & ahead(position_q, near_limit_q);
  assign in_far    = far_valid_q & (far_word_q == position_q[8:2])
                   & ahead(position_q, far_limit_q);
  assign pop_ready = in_near | in_far;
  assign pop_chunk = in_near ? near_data_q[16 * position_q[1:0] +: 9]
                             : far_data_q[16 * position_q[1:0] +: 9];
  assign pop_position = position_q;

  always_comb begin
    position_next = position_q;
    if (rewind) begin
      position_next = rewind_position;
    end else if (pop) begin
      position_next = position_q + 10'd1;
    end
  end

  // The far word becomes the near one once the position has moved into it.
  assign promote         = in_far & ~in_near;
  assign next_word       = position_q[8:2] + 7'd1;
  assign next_word_start = {position_q[9:2] + 8'd1, 2'b00};

  always_comb begin
    fetch      = 1'b0;
    fetch_far  = 1'b0;
    fetch_word = position_q[8:2];
    if (~init_done | fetch_q) begin
      fetch = 1'b0;
    end else if (~pop_ready & ahead(position_q, tail_q)) begin
      fetch = 1'b1;
    end else if (pop_ready & ~(far_valid_q & (far_word_q == next_word) & ~promote)
                 & ahead(next_word_start, tail_q)) begin
      fetch      = 1'b1;
      fetch_far  = 1'b1;
      fetch_word = next_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      position_q   <= 10'd0;
      near_valid_q <= 1'b0;
      far_valid_q  <= 1'b0;
      fetch_q      <= 1'b0;
    end else begin
      position_q <= position_next;
      fetch_q    <= fetch;
      if (fetch_q & ~fetch_far_q) begin
        near_valid_q <= 1'b1;
      end else if (promote) begin
        near_valid_q <= 1'b1;
      end
      if (fetch_q & fetch_far_q) begin
        far_valid_q <= 1'b1;
      end else if (promote) begin
        far_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      fetch_far_q   <= fetch_far;
      fetch_word_q  <= fetch_word;
      fetch_limit_q <= tail_q;
    end
    if (fetch_q & ~fetch_far_q) begin
      near_word_q  <= fetch_word_q;
      near_data_q  <= read_data;
      near_limit_q <= fetch_limit_q;
    end else if (promote) begin
      near_word_q  <= far_word_q;
      near_data_q  <= far_data_q;
      near_limit_q <= far_limit_q;
    end
    if (fetch_q & fetch_far_q) begin
      far_word_q  <= fetch_word_q;
      far_data_q  <= read_data;
      far_limit_q <= fetch_limit_q;
    end
  end

  sram_free u_free_list (
    .clk           (clk),
    .read          (fetch),
    .read_address  (fetch_word),
    .read_data     (read_data),
    .write         (write),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // CHECKS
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
      assert (~(emitter_push_q & scanner_push_q));
    end
  end

endmodule
