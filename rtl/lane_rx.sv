// Lane receiver that checks lane words and packs them into beats.
module lane_rx (
  input  logic         clk,
  input  logic         rst,
  input  logic [71:0]  rx_data,
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic         beat_sop,
  output logic         beat_eop,
  output logic [4:0]   beat_empty,
  output logic         beat_error,
  output logic [15:0]  beat_sa
);

  // CAPTURE
  // The capture register has no reset and no logic in front, so it can sit at the pins.
  logic [71:0] capture_q;

  always_ff @(posedge clk) begin
    capture_q <= rx_data;
  end

  // DECODE
  logic        word_valid_q;
  logic        word_parity_q;   // odd parity holds
  logic        word_sop_q;
  logic        word_eop_q;
  logic [2:0]  word_bytes_q;    // bytes in the last word minus one
  logic        word_flag_q;     // cluster error flag
  logic [63:0] word_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid_q <= 1'b0;
    end else begin
      word_valid_q <= capture_q[64];
    end
  end

  always_ff @(posedge clk) begin
    word_parity_q <= ^capture_q;
    word_sop_q <= capture_q[65];
    word_eop_q <= capture_q[66];
    word_bytes_q <= capture_q[69:67];
    word_flag_q <= capture_q[70];
    word_data_q <= capture_q[63:0];
  end

  // PACKET STATE
  logic             in_packet_q;
  logic             has_data_q;     // a data word of this packet has been taken
  logic             first_beat_q;
  logic             packet_flag_q;  // error flag seen in this packet
  logic [1:0]       count_q;        // words in the beat being filled
  logic [15:0]      packet_sa_q;
  logic [3:0][63:0] slot_q;         // slot 3 holds the first word of the beat

  logic start;
  logic bad;
  logic data;
  logic close_error;
  logic close_data;
  logic packet_flag;

  assign bad = word_valid_q & ~word_parity_q;
  assign start = word_valid_q & word_parity_q & word_sop_q;
  assign data = word_valid_q & word_parity_q & ~word_sop_q & in_packet_q;
  assign packet_flag = packet_flag_q | word_flag_q;

  // A packet that is cut after some of its data has gone out still gets an end beat.
  // One that holds only its descriptor is dropped here, because nothing of it has left.
  assign close_error = in_packet_q & has_data_q & (bad | start);
  assign close_data = data & (word_eop_q | (count_q == 2'd3));

  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet_q <= 1'b0;
      has_data_q <= 1'b0;
      first_beat_q <= 1'b0;
      packet_flag_q <= 1'b0;
      count_q <= 2'd0;
    end else if (start) begin
      in_packet_q <= 1'b1;
      has_data_q <= 1'b0;
      first_beat_q <= 1'b1;
      packet_flag_q <= word_flag_q;
      count_q <= 2'd0;
    end else if (bad) begin
      in_packet_q <= 1'b0;
      has_data_q <= 1'b0;
      count_q <= 2'd0;
    end else if (data) begin
      in_packet_q <= ~word_eop_q;
      has_data_q <= 1'b1;
      packet_flag_q <= packet_flag;
      count_q <= count_q + 2'd1;
      if (close_data) begin
        first_beat_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      packet_sa_q <= word_data_q[63:48];
    end
  end

  // BEAT SLOTS
  // Starting a beat clears the later slots, so the unused bytes of a short end beat are zero.
  always_ff @(posedge clk) begin
    if (close_error & (count_q == 2'd0)) begin
      slot_q <= '0;
    end else if (data) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (count_q == 2'(3 - slot)) begin
          slot_q[slot] <= word_data_q;
        end else if (count_q == 2'd0) begin
          slot_q[slot] <= '0;
        end
      end
    end
  end

  // BEAT SIDEBAND
  logic        beat_valid_q;
  logic        beat_sop_q;
  logic        beat_eop_q;
  logic [4:0]  beat_empty_q;
  logic        beat_error_q;
  logic [15:0] beat_sa_q;
  logic [4:0]  error_empty;

  // An error end beat keeps the whole words already packed; with none it carries one zero byte.
  always_comb begin
    case (count_q)
      2'd0: error_empty = 5'd31;
      2'd1: error_empty = 5'd24;
      2'd2: error_empty = 5'd16;
      default: error_empty = 5'd8;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= close_error | close_data;
    end
  end

  always_ff @(posedge clk) begin
    if (close_error) begin
      beat_sop_q <= first_beat_q;
      beat_eop_q <= 1'b1;
      beat_empty_q <= error_empty;
      beat_error_q <= 1'b1;
      beat_sa_q <= packet_sa_q;
    end else if (close_data) begin
      beat_sop_q <= first_beat_q;
      beat_eop_q <= word_eop_q;
      beat_empty_q <= word_eop_q ? {~count_q, ~word_bytes_q} : 5'd0;
      beat_error_q <= packet_flag;
      beat_sa_q <= packet_sa_q;
    end
  end

  assign beat_valid = beat_valid_q;
  assign beat_data = slot_q;
  assign beat_sop = beat_sop_q;
  assign beat_eop = beat_eop_q;
  assign beat_empty = beat_empty_q;
  assign beat_error = beat_error_q;
  assign beat_sa = beat_sa_q;

endmodule
