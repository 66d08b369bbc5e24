`timescale 1ns / 1ps

module xprop_tb;
  // PORTS
  logic         core_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rx_fclk0 = 1'b0, rx_fclk1 = 1'b0, rx_fclk2 = 1'b0, rx_fclk3 = 1'b0;
  logic [71:0]  rx_data0 = '0, rx_data1 = '0, rx_data2 = '0, rx_data3 = '0;
  wire          rx_pause0, rx_pause1, rx_pause2, rx_pause3;
  wire          eg_valid, eg_sop, eg_eop, eg_error, eg_reassembled;
  wire  [255:0] eg_data;
  wire  [4:0]   eg_empty;
  wire  [15:0]  eg_sa;
  logic         eg_ready = 1'b1;
  logic         reg_req = 1'b0, reg_wr = 1'b0;
  logic [5:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_clk = 1'b0, scan_mode = 1'b0, scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  // Implicit connections fail to build when the top gains or loses a port, so no output is missed here.
  fre dut (.*);

  // CLOCKS
  always #0.5 core_clk = ~core_clk;
  initial begin #0.11 forever #0.625 rx_fclk0 = ~rx_fclk0; end
  initial begin #0.37 forever #0.625 rx_fclk1 = ~rx_fclk1; end
  initial begin #0.23 forever #0.625 rx_fclk2 = ~rx_fclk2; end
  initial begin #0.49 forever #0.625 rx_fclk3 = ~rx_fclk3; end
  always #5 scan_clk = ~scan_clk;

  // CONTROL OUTPUTS
  localparam int CONTROLS = 10;
  wire [CONTROLS-1:0] control = {rx_pause3, rx_pause2, rx_pause1, rx_pause0,
                                 reg_ack, eg_reassembled, eg_error, eg_eop, eg_sop, eg_valid};
  string name [CONTROLS] = '{"eg_valid", "eg_sop", "eg_eop", "eg_error", "eg_reassembled",
                             "reg_ack", "rx_pause0", "rx_pause1", "rx_pause2", "rx_pause3"};
  int unknown [CONTROLS];
  real first [CONTROLS];
  int samples = 0;
  bit watching = 1'b0;
  int bus_unknown = 0;
  int egress_beats = 0;

  always @(negedge core_clk) begin
    if (watching) begin
      samples++;
      for (int index = 0; index < CONTROLS; index++)
        if ($isunknown(control[index])) begin
          if (unknown[index] == 0)
            first[index] = $realtime;
          unknown[index]++;
        end
      if (eg_valid === 1'b1 && eg_ready === 1'b1)
        egress_beats++;
      if (eg_valid === 1'b1 && $isunknown({eg_empty, eg_sa}))
        bus_unknown++;
    end
  end

  // LANE WORDS
  function automatic logic [71:0] lane_word(logic [63:0] data, bit start, bit stop, int bytes);
    logic [70:0] word;
    word = {1'b0, 3'(bytes - 1), stop, start, 1'b1, data};
    return {~^word, word};
  endfunction

  task automatic send_word(logic [71:0] word);
    @(negedge rx_fclk0);
    rx_data0 = word;
  endtask

  // SEQUENCE
  initial begin
    // Reset for 32 cycles of the slowest functional clock.
    #40;
    rst_n = 1'b1;
    watching = 1'b1;

    // Idle through initialisation.
    #600;
    if (rx_pause0 !== 1'b0)
      $display("note: rx_pause0 is %b 600 ns after reset, so the packet below meets a paused lane", rx_pause0);

    // One unfragmented 28-byte packet on lane 0: descriptor, then header and payload.
    send_word(lane_word(64'h0007_0000_0000_0000, 1'b1, 1'b0, 8));
    send_word(lane_word(64'h4500_001c_1234_0000, 1'b0, 1'b0, 8));
    send_word(lane_word(64'h4011_0000_0a00_0001, 1'b0, 1'b0, 8));
    send_word(lane_word(64'h0a00_0002_0102_0304, 1'b0, 1'b0, 8));
    send_word(lane_word(64'h0506_0708_0000_0000, 1'b0, 1'b1, 4));
    send_word('0);

    // One register read of STATUS.
    #20;
    reg_addr = 6'h01;
    #3;
    reg_req = 1'b1;
    fork
      wait (reg_ack === 1'b1);
      #200;
    join_any
    disable fork;
    if (reg_ack !== 1'b1)
      $display("note: reg_ack did not rise within 200 ns of the request");
    reg_req = 1'b0;
    #300;

    // RESULT
    watching = 1'b0;
    begin
      int failed;
      failed = 0;
      for (int index = 0; index < CONTROLS; index++)
        if (unknown[index] > 0) begin
          $display("FAIL %s unknown in %0d of %0d samples, first at %0.1f ns", name[index], unknown[index], samples, first[index]);
          failed++;
        end else
          $display("pass %s known in all %0d samples", name[index], samples);
      $display("note: %0d egress beats left during the run (the lane packet is one)", egress_beats);
      if (bus_unknown > 0)
        $display("note: eg_empty or eg_sa held unknown bits in %0d cycles with eg_valid high (not judged)", bus_unknown);
      $display("XPROP %0d %0d", CONTROLS - failed, failed);
    end
    $finish;
  end
endmodule
