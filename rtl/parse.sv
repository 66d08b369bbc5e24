// Input beat register, IPv4 header checks and fragment classification.
module parse
  import fre_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [15:0]  cycle_count,

  // stream from the merge
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [4:0]   in_empty,
  input  logic         in_error,
  input  logic [15:0]  in_sa,

  // beat held in the parse register
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic         beat_sop,
  output logic         beat_eop,
  output logic [4:0]   beat_empty,
  output logic [15:0]  beat_sa,
  output kind_t        beat_kind,
  output logic         beat_ready,     // header complete, the beat may leave
  output logic         beat_fault,     // on the last beat: cluster error or length mismatch
  output logic         beat_bad_header,
  output logic [15:0]  beat_stamp,     // cycle of the merge transfer
  input  logic         advance,

  // header fields, valid with a start beat of a fragment
  output key_t         header_key,
  output logic [5:0]   header_set,
  output logic [12:0]  header_offset,
  output logic         header_final,
  output logic [3:0]   header_words,
  output logic [15:0]  header_length,
  output logic [15:0]  header_payload,
  output logic [15:0]  header_stored_m1, // stored bytes minus one
  output logic         header_first,

  // header strip of the packet in the parse register, copied for the writer's data path
  output logic         strip_beat,
  output logic [7:0]   strip_leading,
  output logic [7:0][7:0] strip_select,
  output logic [3:0]   strip_none,
  output logic [3:0]   strip_sop
);

  // PARSE REGISTER
  logic         valid_q;
  logic [255:0] data_q;
  logic         sop_q;
  logic         eop_q;
  logic [4:0]   empty_q;
  logic         error_q;
  logic [15:0]  sa_q;
  logic [15:0]  stamp_q;

  assign in_ready = enable & (~valid_q | advance);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else if (in_ready) begin
      valid_q <= in_valid;
    end
  end

  // The parse register and its decoded fields load only on a transfer.
  logic clock_entry;

  clock_gate u_gate_entry (
    .clk         (clk),
    .enable      (in_ready & in_valid),
    .test_enable (scan_en),
    .clk_gated   (clock_entry)
  );

  // FIELDS DECODED ON ENTRY
  // The header checks and sums are made from the merge output register, so the parse cycle
  // starts from registered results.
  logic [3:0]  in_words;
  logic [15:0] in_length;
  logic [5:0]  in_header_bytes;
  logic [15:0] in_payload;
  logic        form_ok_q;        // version, header length and total length are sane
  logic        fragment_q;
  logic        zero_payload_q;
  logic        fits_q;           // a one-beat packet holds its header
  logic [5:0]  set_q;
  logic [15:0] payload_q;
  logic [15:0] stored_m1_q;

  assign in_words        = in_data[251:248];
  assign in_length       = in_data[239:224];
  assign in_header_bytes = {in_words, 2'b00};
  assign in_payload      = in_length - {10'd0, in_header_bytes};

  always_ff @(posedge clock_entry) begin
    form_ok_q      <= (in_data[255:252] == 4'd4) & (in_words >= 4'd5)
                    & (in_length >= {10'd0, in_header_bytes});
    fragment_q     <= in_data[205] | (in_data[204:192] != 13'd0);
    zero_payload_q <= in_length == {10'd0, in_header_bytes};
    fits_q         <= (7'd32 - {2'b00, in_empty}) >= {1'b0, in_header_bytes};
    set_q          <= in_data[213:208] ^ in_data[219:214] ^ {2'b00, in_data[223:220]} ^ in_sa[5:0]
                    ^ in_data[133:128] ^ in_data[101:96] ^ in_data[181:176];
    payload_q      <= in_payload;
    stored_m1_q    <= (in_data[204:192] == 13'd0) ? in_length - 16'd1 : in_payload - 16'd1;
  end

  // STRIP OF NON-FIRST HEADERS
  // The writer's rotation is decoded on entry and kept for the whole packet. Its one-hot
  // select and the flags that steer the writer's data path are copied for each group of
  // words, so that no select net drives the whole beat.
  logic       in_first;
  logic [2:0] in_strip;
  logic       first_q;
  logic       strip_beat_q;
  logic [7:0] leading_q;

  assign in_first = in_data[204:192] == 13'd0;
  assign in_strip = in_first ? 3'd0 : in_words[2:0];

  always_ff @(posedge clock_entry) begin
    if (in_sop) begin
      first_q       <= in_first;
      strip_beat_q  <= ~in_first & in_words[3];
      for (int i = 0; i < 8; i++) begin
        leading_q[7 - i] <= 4'(i) + {1'b0, in_strip} < 4'd8;
      end
    end
  end

  for (genvar w = 0; w < 8; w++) begin : g_strip_select
    logic [7:0] select_q;

    (* keep *)
    always_ff @(posedge clock_entry) begin
      if (in_sop) begin
        select_q <= 8'b1 << in_strip;
      end
    end

    assign strip_select[w] = select_q;
  end

  for (genvar g = 0; g < 4; g++) begin : g_strip_flags
    logic none_q;
    logic sop_copy_q;

    (* keep *)
    always_ff @(posedge clock_entry) begin
      sop_copy_q <= in_sop;
      if (in_sop) begin
        none_q <= in_strip == 3'd0;
      end
    end

    assign strip_none[g] = none_q;
    assign strip_sop[g]  = sop_copy_q;
  end

  assign header_first  = first_q;
  assign strip_beat    = strip_beat_q;
  assign strip_leading = leading_q;

  always_ff @(posedge clock_entry) begin
    data_q  <= in_data;
    sop_q   <= in_sop;
    eop_q   <= in_eop;
    empty_q <= in_empty;
    error_q <= in_error;
    sa_q    <= in_sa;
    stamp_q <= cycle_count;
  end

  // HEADER FIELDS
  logic [3:0]  words;
  logic [15:0] total_length;
  logic        more_fragments;
  logic [12:0] offset;
  logic [5:0]  header_bytes;

  assign words          = data_q[251:248];
  assign total_length   = data_q[239:224];
  assign more_fragments = data_q[205];
  assign offset         = data_q[204:192];
  assign header_bytes   = {words, 2'b00};

  assign header_key.sa          = sa_q;
  assign header_key.source      = data_q[159:128];
  assign header_key.destination = data_q[127:96];
  assign header_key.id          = data_q[223:208];
  assign header_key.protocol    = data_q[183:176];

  assign header_set = set_q;

  // HEADER CHECKS
  // A header longer than one beat is only known to be present once the next beat is seen,
  // so the start beat waits for it at the merge output.
  logic        long_header;
  logic [6:0]  second_beat_bytes;
  logic        holds_header;
  logic        header_ok;
  logic        is_fragment;
  logic        zero_payload;

  assign long_header       = words > 4'd8;
  assign second_beat_bytes = 7'd64 - {2'b00, in_empty};

  always_comb begin
    if (eop_q) begin
      holds_header = fits_q;
    end else if (long_header & in_eop) begin
      holds_header = second_beat_bytes >= {1'b0, header_bytes};
    end else begin
      holds_header = 1'b1;
    end
  end

  assign header_ok    = form_ok_q & holds_header;
  assign is_fragment  = fragment_q;
  assign zero_payload = zero_payload_q;
  assign beat_ready   = ~(sop_q & long_header & ~eop_q & ~in_valid);

  // PACKET STATE
  kind_t       kind_q;
  logic [15:0] remaining_q;      // bytes of the total length not yet seen
  logic        fault_q;
  logic        bad_header_q;
  kind_t       kind;
  logic [15:0] remaining;
  logic        length_fault;
  logic        fault_through;
  logic        bad_header;

  always_comb begin
    if (sop_q) begin
      bad_header = ~header_ok;
      if (~header_ok | ~is_fragment) begin
        kind = KIND_BYPASS;
      end else if (zero_payload) begin
        kind = KIND_DROP;
      end else begin
        kind = KIND_FRAGMENT;
      end
    end else begin
      kind       = kind_q;
      bad_header = bad_header_q;
    end
  end

  // The count is kept as the bytes still to come, so the last beat compares six bits. The
  // compare is made as a beat enters, from the count that it will see, because a beat enters
  // only when the parse register is empty or its beat leaves.
  logic [15:0] entry_remaining;
  logic        length_fault_q;

  assign remaining       = sop_q ? total_length : remaining_q;
  assign entry_remaining = in_sop ? in_length : (valid_q ? remaining - 16'd32 : remaining_q);

  always_ff @(posedge clock_entry) begin
    length_fault_q <= (entry_remaining[15:6] != 10'd0)
                    | (entry_remaining[5:0] != 6'd32 - {1'b0, in_empty});
  end

  assign length_fault  = length_fault_q;
  assign fault_through = (~sop_q & fault_q) | error_q;

  always_ff @(posedge clk) begin
    if (valid_q & advance) begin
      kind_q       <= kind;
      remaining_q  <= remaining - 16'd32;
      fault_q      <= fault_through | (remaining <= 16'd32);
      bad_header_q <= bad_header;
    end
  end

  // OUTPUTS
  assign beat_valid      = valid_q;
  assign beat_data       = data_q;
  assign beat_sop        = sop_q;
  assign beat_eop        = eop_q;
  assign beat_empty      = empty_q;
  assign beat_sa         = sa_q;
  assign beat_kind       = kind;
  assign beat_fault      = fault_through | length_fault;
  assign beat_bad_header = bad_header;
  assign beat_stamp      = stamp_q;

  assign header_offset    = offset;
  assign header_final     = ~more_fragments;
  assign header_words     = words;
  assign header_length    = total_length;
  assign header_payload   = payload_q;
  assign header_stored_m1 = stored_m1_q;

endmodule
