// Rules engine model taking the egress stream and checking its handshake.
module fre_egress_sink (
  input  logic         clk,
  input  logic         eg_valid,
  output logic         eg_ready,
  input  logic [255:0] eg_data,
  input  logic         eg_sop,
  input  logic         eg_eop,
  input  logic [4:0]   eg_empty,
  input  logic         eg_error,
  input  logic [15:0]  eg_sa,
  input  logic         eg_reassembled
);
  timeunit 1ns;
  timeprecision 1ps;
  import fre_model_pkg::*;
  import fre_tb_pkg::*;

  fre_scoreboard scoreboard = null;

  bit          in_packet = 0;
  bit          waiting = 0;       // a beat was offered and not taken
  logic [279:0] offered = '0;
  byte_q_t     bytes;
  byte_q_t     tail;             // bytes of the last beat after the end
  bit [15:0]   packet_sa = 0;
  bit          packet_reassembled = 0;
  longint      packet_first_cycle = 0;
  longint      packet_first_time = 0;
  int          packet_beats = 0;
  int          stall_left = 0;
  int          run_left = 0;

  initial eg_ready = 0;

  // Clears the packet in progress, as a chip reset does.
  function void restart();
    in_packet = 0;
    waiting = 0;
    bytes.delete();
    packet_beats = 0;
  endfunction

  // DRIVE
  // Ready changes 0.2 ns after the rising edge, within the port's input delay
  // and away from both clock edges, and holds for the next rising edge.
  always @(posedge clk) begin
    bit ready;
    #(0.2);
    case (ready_mode)
      0, 4: ready = 1;
      1: ready = chance(ready_percent);
      2: begin
        if (stall_left > 0) begin
          stall_left--;
          ready = 0;
        end
        else if (run_left > 0) begin
          run_left--;
          ready = 1;
        end
        else begin
          run_left = urange(stall_min, stall_max) * 2;
          stall_left = urange(stall_min, stall_max);
          ready = 0;
        end
      end
      default: ready = 0;
    endcase
    eg_ready = ready;
  end

  // SAMPLE
  // Outputs are sampled on the falling edge and hold until the next rising
  // edge, so a transfer seen here happens on that edge.
  always @(negedge clk) begin
    logic [279:0] beat;
    bit           take;
    beat = {eg_data, eg_sop, eg_eop, eg_empty, eg_error, eg_sa, eg_reassembled};
    if (!judge || chip_reset_active) begin
      restart();
    end
    else begin
      if (waiting) begin
        if (eg_valid !== 1'b1) fail("eg_valid fell before its beat was taken");
        else if (beat !== offered) fail("egress beat changed before it was taken");
      end
      if (eg_valid === 1'b1) begin
        if ((^beat) === 1'bx) fail("egress beat has unknown bits");
        if (!eg_eop && eg_empty != 0) fail("eg_empty is not zero on a beat without eop");
      end
      else if (eg_valid !== 1'b0) begin
        fail("eg_valid is unknown");
      end
      take = (eg_valid === 1'b1) && (eg_ready === 1'b1);
      waiting = (eg_valid === 1'b1) && !take;
      offered = beat;
      if (take) beat_taken();
    end
  end

  function void beat_taken();
    int count;
    egress_beats++;
    last_egress_cycle = core_cycle + 1;
    if (!in_packet) begin
      if (!eg_sop) begin
        fail("egress beat outside a packet without eg_sop");
        return;
      end
      in_packet = 1;
      bytes.delete();
      packet_sa = eg_sa;
      packet_reassembled = eg_reassembled;
      packet_first_cycle = core_cycle + 1;
      packet_first_time = longint'($realtime * 1000.0);
      packet_beats = 0;
    end
    else begin
      if (eg_sop) fail("eg_sop inside a packet");
      if (eg_sa != packet_sa) fail("eg_sa changed inside a packet");
      if (eg_reassembled != packet_reassembled) fail("eg_reassembled changed inside a packet");
    end
    packet_beats++;
    count = eg_eop ? 32 - int'(eg_empty) : 32;
    for (int i = 0; i < count; i++) bytes.push_back(eg_data[255 - 8 * i -: 8]);
    tail.delete();
    for (int i = count; i < 32; i++) tail.push_back(eg_data[255 - 8 * i -: 8]);
    egress_bytes += count;
    if (eg_eop) begin
      in_packet = 0;
      egress_packets++;
      if (scoreboard != null)
        scoreboard.packet_out(packet_sa, packet_reassembled, eg_error, bytes, tail, packet_first_cycle,
                              core_cycle + 1, packet_beats, packet_first_time);
    end
  endfunction

endmodule
