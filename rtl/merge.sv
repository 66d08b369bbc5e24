// Round-robin merge of the four lane FIFOs at packet boundaries.
module merge (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,

  // lane FIFO heads
  input  logic [3:0]       lane_reset,     // read side of the lane is in reset
  input  logic [3:0]       head_valid,
  input  logic [3:0]       head_has_last,
  input  logic [3:0]       head_at_level,
  input  logic [3:0][255:0] head_data,
  input  logic [3:0]       head_sop,
  input  logic [3:0]       head_eop,
  input  logic [3:0][4:0]  head_empty,
  input  logic [3:0]       head_error,
  input  logic [3:0][15:0] head_sa,
  output logic [3:0]       head_pop,

  // stream into the core
  output logic             in_valid,
  input  logic             in_ready,
  output logic [255:0]     in_data,
  output logic             in_sop,
  output logic             in_eop,
  output logic [4:0]       in_empty,
  output logic             in_error,
  output logic [15:0]      in_sa,
  output logic [1:0]       in_lane,

  // counter events
  output logic [3:0]       lane_packet,
  output logic [3:0]       lane_error
);

  localparam int WIDTH = 282;          // data, SA, empty, error, end, start and lane

  logic        skid_valid_q;
  logic [1:0]  lane_q;      // lane of the last beat taken
  logic        open_q;      // a packet from lane_q has started and not ended
  logic        cut_q;       // that lane was reset before the packet ended
  logic [15:0] sa_q;        // SA of that packet

  // ELIGIBLE LANES
  // A lane is served when it holds a whole packet end or has reached its pause level, so a
  // lane that the cluster has stopped in mid-packet is still drained.
  logic [3:0] eligible;

  assign eligible = head_valid & (head_has_last | head_at_level) & ~lane_reset;

  // ROUND ROBIN
  logic [1:0] pick;
  logic       pick_any;

  always_comb begin
    pick = lane_q;
    pick_any = 1'b0;
    for (int step = 3; step >= 0; step--) begin
      if (eligible[2'(lane_q + 2'(step) + 2'd1)]) begin
        pick = 2'(lane_q + 2'(step) + 2'd1);
        pick_any = 1'b1;
      end
    end
  end

  // TAKE FROM THE LANES
  // Beats are taken whenever the skid register is empty, which is known from registers
  // alone, so nothing on this side waits for the core's ready.
  logic             space;
  logic             abort;
  logic             take;
  logic             arrive;
  logic [1:0]       source;
  logic [WIDTH-1:0] arriving;

  assign space = ~skid_valid_q;
  assign abort = open_q & (cut_q | lane_reset[lane_q]);
  assign source = open_q ? lane_q : pick;
  assign take = space & ~abort & (open_q ? head_valid[lane_q] : pick_any);
  assign arrive = take | (space & abort);

  always_comb begin
    head_pop = 4'b0000;
    head_pop[source] = take;
  end

  // The end beat made for a reset lane carries one zero byte and keeps the packet's SA.
  always_comb begin
    if (abort) begin
      arriving = {256'd0, sa_q, 5'd31, 1'b1, 1'b1, 1'b0, lane_q};
    end else begin
      arriving = {head_data[source], head_sa[source], head_empty[source], head_error[source],
                  head_eop[source], head_sop[source], source};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_q <= 1'b0;
      cut_q <= 1'b0;
      lane_q <= 2'd3;
    end else if (space & abort) begin
      open_q <= 1'b0;
      cut_q <= 1'b0;
    end else if (take) begin
      open_q <= ~head_eop[source];
      lane_q <= source;
    end else if (abort) begin
      cut_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      sa_q <= head_sa[source];
    end
  end

  // OUTPUT AND SKID REGISTERS
  // The core's ready only loads the output register. A beat that arrives while the output
  // is held goes to the skid register, which fills whenever it is empty.
  logic             out_valid_q;
  logic [9:0]       out_flags_q;   // empty, error, end, start and lane
  logic [271:0]     out_word_q;    // data and SA
  logic [WIDTH-1:0] skid_q;
  logic [WIDTH-1:0] next_out;
  logic             out_load;
  logic             out_clk;
  logic             skid_clk;

  assign out_load = in_ready | ~out_valid_q;
  assign next_out = skid_valid_q ? skid_q : arriving;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid_q <= skid_valid_q | arrive;
      end
      skid_valid_q <= ~out_load & (skid_valid_q | arrive);
    end
  end

  // The flags are reset and cleared without a beat, so that the core never sees them unknown.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_flags_q <= '0;
    end else if (out_load) begin
      out_flags_q <= (skid_valid_q | arrive) ? next_out[9:0] : 10'd0;
    end
  end

  clock_gate u_out_clock_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (test_enable),
    .clk_gated   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_word_q <= next_out[281:10];
  end

  clock_gate u_skid_clock_gate (
    .clk         (clk),
    .enable      (space),
    .test_enable (test_enable),
    .clk_gated   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_q <= arriving;
  end

  assign in_valid = out_valid_q;
  assign in_data = out_word_q[271:16];
  assign in_sa = out_word_q[15:0];
  assign in_empty = out_flags_q[9:5];
  assign in_error = out_flags_q[4];
  assign in_eop = out_flags_q[3];
  assign in_sop = out_flags_q[2];
  assign in_lane = out_flags_q[1:0];

  // COUNTER EVENTS
  // Packets are counted as their end beat is taken from the lane, since every beat taken
  // reaches the core.
  logic finish;
  logic finish_error;

  assign finish = (take & head_eop[source]) | (space & abort);
  assign finish_error = abort | head_error[source];

  always_comb begin
    lane_packet = 4'b0000;
    lane_error = 4'b0000;
    lane_packet[source] = finish;
    lane_error[source] = finish & finish_error;
  end

endmodule
