// Round-robin merge of the four lane FIFOs at packet boundaries.
module merge (
  input  logic             clk,
  input  logic             rst,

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

  logic         valid_q;
  logic [255:0] data_q;
  logic         sop_q;
  logic         eop_q;
  logic [4:0]   empty_q;
  logic         error_q;
  logic [15:0]  sa_q;
  logic [1:0]   lane_q;
  logic         open_q;       // a packet from lane_q has started and not ended
  logic         cut_q;        // that lane was reset before the packet ended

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

  // TRANSFER
  logic       load;
  logic       abort;
  logic       take;
  logic [1:0] source;

  assign load = ~valid_q | in_ready;
  assign abort = open_q & (cut_q | lane_reset[lane_q]);
  assign source = open_q ? lane_q : pick;
  assign take = load & ~abort & (open_q ? head_valid[lane_q] : pick_any);

  always_comb begin
    head_pop = 4'b0000;
    head_pop[source] = take;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      open_q <= 1'b0;
      cut_q <= 1'b0;
      lane_q <= 2'd3;
    end else begin
      if (load) begin
        valid_q <= take | abort;
      end
      if (load & abort) begin
        open_q <= 1'b0;
        cut_q <= 1'b0;
      end else if (take) begin
        open_q <= ~head_eop[source];
        lane_q <= source;
      end else if (abort) begin
        cut_q <= 1'b1;
      end
    end
  end

  // The end beat made for a reset lane carries one zero byte and keeps the packet's SA.
  always_ff @(posedge clk) begin
    if (rst) begin
      sop_q <= 1'b0;
      eop_q <= 1'b0;
      empty_q <= 5'd0;
      error_q <= 1'b0;
    end else if (load & abort) begin
      sop_q <= 1'b0;
      eop_q <= 1'b1;
      empty_q <= 5'd31;
      error_q <= 1'b1;
    end else if (take) begin
      sop_q <= head_sop[source];
      eop_q <= head_eop[source];
      empty_q <= head_empty[source];
      error_q <= head_error[source];
    end
  end

  always_ff @(posedge clk) begin
    if (load & abort) begin
      data_q <= '0;
    end else if (take) begin
      data_q <= head_data[source];
      sa_q <= head_sa[source];
    end
  end

  assign in_valid = valid_q;
  assign in_data = data_q;
  assign in_sop = sop_q;
  assign in_eop = eop_q;
  assign in_empty = empty_q;
  assign in_error = error_q;
  assign in_sa = sa_q;
  assign in_lane = lane_q;

  // COUNTER EVENTS
  logic finish;

  assign finish = valid_q & in_ready & eop_q;

  always_comb begin
    lane_packet = 4'b0000;
    lane_error = 4'b0000;
    lane_packet[lane_q] = finish;
    lane_error[lane_q] = finish & error_q;
  end

endmodule
