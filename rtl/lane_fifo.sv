// Asynchronous beat FIFO from a lane clock into the core clock, with the lane's pause.
module lane_fifo #(
  parameter int DEPTH = 8
) (
  // write side, lane clock
  input  logic         write_clk,
  input  logic         write_rst,
  input  logic         test_enable,
  input  logic         write_valid,
  input  logic [255:0] write_data,
  input  logic         write_sop,
  input  logic         write_eop,
  input  logic [4:0]   write_empty,
  input  logic         write_error,
  input  logic [15:0]  write_sa,
  output logic         pause,

  // read side, core clock
  input  logic         read_clk,
  input  logic         read_rst,
  input  logic         init_done,
  input  logic         read_pop,
  output logic         read_valid,
  output logic [255:0] read_data,
  output logic         read_sop,
  output logic         read_eop,
  output logic [4:0]   read_empty,
  output logic         read_error,
  output logic [15:0]  read_sa,
  output logic         read_has_last,
  output logic         read_at_level
);

  // POINTER CODE
  // Pointers count modulo twice the depth. The Gray code is the middle run of the reflected code
  // of the next power of two, which stays one bit per step across the wrap for any even length.
  // It is shifted so that pointer zero encodes as zero, the synchronizers' reset value.
  localparam int PAUSE_LEVEL = 4;      // free entries, in beats, at which pause rises
  localparam int SPAN = 2 * DEPTH;
  localparam int PW = $clog2(SPAN);
  localparam int IW = $clog2(DEPTH);
  localparam int OFFSET = ((1 << PW) - SPAN) / 2;
  localparam logic [PW-1:0] BASE = PW'(OFFSET);
  localparam logic [PW-1:0] BASE_CODE = BASE ^ (BASE >> 1);
  localparam logic [PW-1:0] LAST = PW'(SPAN - 1);
  localparam logic [PW-1:0] FULL = PW'(DEPTH);
  localparam logic [PW-1:0] LEVEL = PW'(DEPTH - PAUSE_LEVEL);
  localparam int WIDTH = 280;

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] pointer);
    logic [PW-1:0] shifted;
    shifted = pointer + BASE;
    return shifted ^ (shifted >> 1) ^ BASE_CODE;
  endfunction

  function automatic logic [PW-1:0] from_gray(input logic [PW-1:0] code);
    logic [PW-1:0] plain;
    logic [PW-1:0] binary;
    plain = code ^ BASE_CODE;
    binary[PW-1] = plain[PW-1];
    for (int bit_index = PW - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ plain[bit_index];
    end
    return binary - BASE;
  endfunction

  function automatic logic [PW-1:0] advance(input logic [PW-1:0] pointer);
    return (pointer == LAST) ? '0 : pointer + 1'b1;
  endfunction

  function automatic logic [PW-1:0] distance(input logic [PW-1:0] ahead, input logic [PW-1:0] behind);
    return (ahead >= behind) ? ahead - behind : ahead + PW'(SPAN) - behind;
  endfunction

  function automatic logic [IW-1:0] slot_of(input logic [PW-1:0] pointer);
    return (pointer >= FULL) ? IW'(pointer - FULL) : IW'(pointer);
  endfunction

  // WRITE POINTERS
  logic [PW-1:0] write_pointer_q;
  logic [PW-1:0] write_gray_q;
  logic [PW-1:0] end_count_q;     // end beats written
  logic [PW-1:0] end_gray_q;
  logic [PW-1:0] read_seen_q;     // read pointer as the write side last saw it
  logic [PW-1:0] read_gray_sync;
  logic          open_sync;
  logic          pause_q;
  logic          write_accept;
  logic [PW-1:0] write_pointer_next;
  logic [PW-1:0] end_count_next;

  // A beat that finds the FIFO full is lost; with the stated stop distance this never happens.
  assign write_accept = write_valid & (distance(write_pointer_q, read_seen_q) != FULL);
  assign write_pointer_next = write_accept ? advance(write_pointer_q) : write_pointer_q;
  assign end_count_next = (write_accept & write_eop) ? advance(end_count_q) : end_count_q;

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_pointer_q <= '0;
      write_gray_q <= '0;
      end_count_q <= '0;
      end_gray_q <= '0;
      read_seen_q <= '0;
      pause_q <= 1'b1;
    end else begin
      write_pointer_q <= write_pointer_next;
      write_gray_q <= to_gray(write_pointer_next);
      end_count_q <= end_count_next;
      end_gray_q <= to_gray(end_count_next);
      read_seen_q <= from_gray(read_gray_sync);
      pause_q <= ~open_sync | (distance(write_pointer_next, read_seen_q) >= LEVEL);
    end
  end

  assign pause = pause_q;

  // STORAGE
  logic [WIDTH-1:0]            write_word;
  logic [DEPTH-1:0][WIDTH-1:0] entries;

  assign write_word = {write_data, write_sa, write_empty, write_error, write_eop, write_sop};

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_enable;
    logic             entry_clk;
    logic [WIDTH-1:0] word_q;

    assign entry_enable = write_accept & (slot_of(write_pointer_q) == IW'(entry));

    clock_gate u_clock_gate (
      .clk         (write_clk),
      .enable      (entry_enable),
      .test_enable (test_enable),
      .clk_gated   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= write_word;
    end

    assign entries[entry] = word_q;
  end

  // CROSSINGS
  logic [PW-1:0] read_gray_q;
  logic [PW-1:0] write_gray_sync;
  logic [PW-1:0] end_gray_sync;
  logic          read_open_q;

  sync_bits #(
    .WIDTH (PW)
  ) u_write_pointer_sync (
    .clk (read_clk),
    .rst (read_rst),
    .d   (write_gray_q),
    .q   (write_gray_sync)
  );

  sync_bits #(
    .WIDTH (PW)
  ) u_end_count_sync (
    .clk (read_clk),
    .rst (read_rst),
    .d   (end_gray_q),
    .q   (end_gray_sync)
  );

  sync_bits #(
    .WIDTH (PW)
  ) u_read_pointer_sync (
    .clk (write_clk),
    .rst (write_rst),
    .d   (read_gray_q),
    .q   (read_gray_sync)
  );

  sync_bits #(
    .WIDTH (1)
  ) u_open_sync (
    .clk (write_clk),
    .rst (write_rst),
    .d   (read_open_q),
    .q   (open_sync)
  );

  // READ POINTERS
  // The entry at the read pointer is fetched into a head register as soon as the synchronized
  // write pointer shows it, so the storage select and the merge's lane select sit in separate
  // cycles. The entry is free again once fetched.
  logic [PW-1:0]    read_pointer_q;
  logic [DEPTH-1:0] read_slot_q;    // one-hot copy of the pointer's slot
  logic [PW-1:0]    read_end_q;     // end beats popped
  logic             has_last_q;
  logic             at_level_q;
  logic             stored;
  logic             fetch;
  logic             pop_end;
  logic [PW-1:0]    read_pointer_next;
  logic [PW-1:0]    read_end_next;
  logic [PW-1:0]    fill;
  logic [PW-1:0]    ends;
  logic             head_valid_q;
  logic [WIDTH-1:0] head_word_q;

  assign stored = (write_gray_sync != read_gray_q);
  assign fetch = stored & (~head_valid_q | read_pop);
  assign pop_end = read_pop & head_word_q[1];
  assign read_pointer_next = fetch ? advance(read_pointer_q) : read_pointer_q;
  assign read_end_next = pop_end ? advance(read_end_q) : read_end_q;

  // The end count crosses on its own synchronizer and can lag the pointer, so a count that
  // the read side has passed shows as a distance above the depth and means no last beat.
  // The head register holds one beat beyond the storage, so up to DEPTH + 1 ends are real.
  assign fill = distance(from_gray(write_gray_sync), read_pointer_q);
  assign ends = distance(from_gray(end_gray_sync), read_end_q);

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_pointer_q <= '0;
      read_slot_q <= DEPTH'(1);
      read_gray_q <= '0;
      read_end_q <= '0;
      has_last_q <= 1'b0;
      at_level_q <= 1'b0;
      read_open_q <= 1'b0;
    end else begin
      read_pointer_q <= read_pointer_next;
      if (fetch) begin
        read_slot_q <= {read_slot_q[DEPTH-2:0], read_slot_q[DEPTH-1]};
      end
      read_gray_q <= to_gray(read_pointer_next);
      read_end_q <= read_end_next;
      has_last_q <= pop_end ? (ends >= PW'(2)) && (ends <= FULL + 1'b1) : (ends >= PW'(1)) && (ends <= FULL + 1'b1);
      at_level_q <= fetch ? (fill > LEVEL) : (fill >= LEVEL);
      read_open_q <= init_done;
    end
  end

  // HEAD REGISTER
  logic [WIDTH-1:0] slot_word;
  logic             head_clk;

  always_comb begin
    slot_word = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      slot_word = slot_word | (entries[entry] & {WIDTH{read_slot_q[entry]}});
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      head_valid_q <= 1'b0;
    end else if (fetch | read_pop) begin
      head_valid_q <= fetch;
    end
  end

  clock_gate u_head_clock_gate (
    .clk         (read_clk),
    .enable      (fetch),
    .test_enable (test_enable),
    .clk_gated   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_word_q <= slot_word;
  end

  assign read_valid = head_valid_q;
  assign read_data = head_word_q[279:24];
  assign read_sa = head_word_q[23:8];
  assign read_empty = head_word_q[7:3];
  assign read_error = head_word_q[2];
  assign read_eop = head_word_q[1];
  assign read_sop = head_word_q[0];
  assign read_has_last = has_last_q;
  assign read_at_level = at_level_q;

  // CHECKS
  // With the stated stop distance no beat finds the FIFO full. The flag only keeps the check quiet before the first reset.
  logic write_reset_seen;

  initial write_reset_seen = 1'b0;

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge write_clk) begin
    if (~write_rst & write_reset_seen) begin
      assert (~(write_valid & ~write_accept));
    end
  end

endmodule
