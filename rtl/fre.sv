// Fragment reassembly engine slice with four receive lanes.
module fre #(
  parameter int LANE_FIFO_DEPTH = 6
) (
  // lanes
  input  logic         rx_fclk0,
  input  logic [71:0]  rx_data0,
  output logic         rx_pause0,
  input  logic         rx_fclk1,
  input  logic [71:0]  rx_data1,
  output logic         rx_pause1,
  input  logic         rx_fclk2,
  input  logic [71:0]  rx_data2,
  output logic         rx_pause2,
  input  logic         rx_fclk3,
  input  logic [71:0]  rx_data3,
  output logic         rx_pause3,

  // core clock and reset
  input  logic         core_clk,
  input  logic         rst_n,

  // egress
  output logic         eg_valid,
  input  logic         eg_ready,
  output logic [255:0] eg_data,
  output logic         eg_sop,
  output logic         eg_eop,
  output logic [4:0]   eg_empty,
  output logic         eg_error,
  output logic [15:0]  eg_sa,
  output logic         eg_reassembled,

  // register port
  input  logic         reg_req,
  input  logic         reg_wr,
  input  logic [5:0]   reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // test
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Scan chains are stitched by the flow after synthesis.
  assign scan_out = 16'd0;

  // CORE CLOCK AND RESET
  logic core_clock;
  logic core_reset;

  clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clock)
  );

  reset_sync u_core_reset_sync (
    .clk         (core_clock),
    .rst_n_async (rst_n),
    .scan_mode   (scan_mode),
    .rst         (core_reset)
  );

  // LANE FIFO HEADS
  logic [3:0]        head_valid;
  logic [3:0]        head_has_last;
  logic [3:0]        head_at_level;
  logic [3:0][255:0] head_data;
  logic [3:0]        head_sop;
  logic [3:0]        head_eop;
  logic [3:0][4:0]   head_empty;
  logic [3:0]        head_error;
  logic [3:0][15:0]  head_sa;
  logic [3:0]        head_pop;

  // LANE RESETS IN THE CORE CLOCK
  // The core side of a lane is reset at once by its control bit and stays in reset until
  // the lane clock has been through its own reset and come out, so both FIFO sides clear.
  logic [3:0] lane_request;       // control bit, core clock
  logic [3:0] lane_active;        // lane out of reset, seen in the core clock
  logic [3:0] lane_waiting_q;     // request not yet seen by the lane
  logic [3:0] core_lane_reset_q;
  logic       init_done;

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      lane_waiting_q <= 4'b0000;
    end else begin
      lane_waiting_q <= (lane_waiting_q | lane_request) & lane_active;
    end
  end

  always_ff @(posedge core_clock) begin
    core_lane_reset_q <= {4{core_reset}} | lane_request | lane_waiting_q | ~lane_active;
  end

  // LANE 0
  logic         lane0_clock;
  logic         lane0_chip_reset;
  logic         lane0_request;
  logic         lane0_reset_q;
  logic         lane0_active_q;
  logic         lane0_beat_valid;
  logic [255:0] lane0_beat_data;
  logic         lane0_beat_sop;
  logic         lane0_beat_eop;
  logic [4:0]   lane0_beat_empty;
  logic         lane0_beat_error;
  logic [15:0]  lane0_beat_sa;

  clock_mux u_lane0_clock_mux (
    .clk_func  (rx_fclk0),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane0_clock)
  );

  reset_sync u_lane0_reset_sync (
    .clk         (lane0_clock),
    .rst_n_async (rst_n),
    .scan_mode   (scan_mode),
    .rst         (lane0_chip_reset)
  );

  sync_bits #(
    .WIDTH (1)
  ) u_lane0_request_sync (
    .clk (lane0_clock),
    .rst (lane0_chip_reset),
    .d   (lane_request[0]),
    .q   (lane0_request)
  );

  always_ff @(posedge lane0_clock) begin
    lane0_reset_q <= lane0_chip_reset | lane0_request;
    lane0_active_q <= ~(lane0_chip_reset | lane0_request);
  end

  sync_bits #(
    .WIDTH (1)
  ) u_lane0_active_sync (
    .clk (core_clock),
    .rst (core_reset),
    .d   (lane0_active_q),
    .q   (lane_active[0])
  );

  lane_rx u_lane0_rx (
    .clk        (lane0_clock),
    .rst        (lane0_reset_q),
    .rx_data    (rx_data0),
    .beat_valid (lane0_beat_valid),
    .beat_data  (lane0_beat_data),
    .beat_sop   (lane0_beat_sop),
    .beat_eop   (lane0_beat_eop),
    .beat_empty (lane0_beat_empty),
    .beat_error (lane0_beat_error),
    .beat_sa    (lane0_beat_sa)
  );

  // The write side also takes the unregistered chip reset, so pause is high from the first lane edge of a reset.
  lane_fifo #(
    .DEPTH (LANE_FIFO_DEPTH)
  ) u_lane0_fifo (
    .write_clk     (lane0_clock),
    .write_rst     (lane0_chip_reset | lane0_reset_q),
    .test_enable   (scan_en),
    .write_valid   (lane0_beat_valid),
    .write_data    (lane0_beat_data),
    .write_sop     (lane0_beat_sop),
    .write_eop     (lane0_beat_eop),
    .write_empty   (lane0_beat_empty),
    .write_error   (lane0_beat_error),
    .write_sa      (lane0_beat_sa),
    .pause         (rx_pause0),
    .read_clk      (core_clock),
    .read_rst      (core_lane_reset_q[0]),
    .init_done     (init_done),
    .read_pop      (head_pop[0]),
    .read_valid    (head_valid[0]),
    .read_data     (head_data[0]),
    .read_sop      (head_sop[0]),
    .read_eop      (head_eop[0]),
    .read_empty    (head_empty[0]),
    .read_error    (head_error[0]),
    .read_sa       (head_sa[0]),
    .read_has_last (head_has_last[0]),
    .read_at_level (head_at_level[0])
  );
  // LANE 1
  logic         lane1_clock;
  logic         lane1_chip_reset;
  logic         lane1_request;
  logic         lane1_reset_q;
  logic         lane1_active_q;
  logic         lane1_beat_valid;
  logic [255:0] lane1_beat_data;
  logic         lane1_beat_sop;
  logic         lane1_beat_eop;
  logic [4:0]   lane1_beat_empty;
  logic         lane1_beat_error;
  logic [15:0]  lane1_beat_sa;

  clock_mux u_lane1_clock_mux (
    .clk_func  (rx_fclk1),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane1_clock)
  );

  reset_sync u_lane1_reset_sync (
    .clk         (lane1_clock),
    .rst_n_async (rst_n),
    .scan_mode   (scan_mode),
    .rst         (lane1_chip_reset)
  );

  sync_bits #(
    .WIDTH (1)
  ) u_lane1_request_sync (
    .clk (lane1_clock),
    .rst (lane1_chip_reset),
    .d   (lane_request[1]),
    .q   (lane1_request)
  );

  always_ff @(posedge lane1_clock) begin
    lane1_reset_q <= lane1_chip_reset | lane1_request;
    lane1_active_q <= ~(lane1_chip_reset | lane1_request);
  end

  sync_bits #(
    .WIDTH (1)
  ) u_lane1_active_sync (
    .clk (core_clock),
    .rst (core_reset),
    .d   (lane1_active_q),
    .q   (lane_active[1])
  );

  lane_rx u_lane1_rx (
    .clk        (lane1_clock),
    .rst        (lane1_reset_q),
    .rx_data    (rx_data1),
    .beat_valid (lane1_beat_valid),
    .beat_data  (lane1_beat_data),
    .beat_sop   (lane1_beat_sop),
    .beat_eop   (lane1_beat_eop),
    .beat_empty (lane1_beat_empty),
    .beat_error (lane1_beat_error),
    .beat_sa    (lane1_beat_sa)
  );

  lane_fifo #(
    .DEPTH (LANE_FIFO_DEPTH)
  ) u_lane1_fifo (
    .write_clk     (lane1_clock),
    .write_rst     (lane1_chip_reset | lane1_reset_q),
    .test_enable   (scan_en),
    .write_valid   (lane1_beat_valid),
    .write_data    (lane1_beat_data),
    .write_sop     (lane1_beat_sop),
    .write_eop     (lane1_beat_eop),
    .write_empty   (lane1_beat_empty),
    .write_error   (lane1_beat_error),
    .write_sa      (lane1_beat_sa),
    .pause         (rx_pause1),
    .read_clk      (core_clock),
    .read_rst      (core_lane_reset_q[1]),
    .init_done     (init_done),
    .read_pop      (head_pop[1]),
    .read_valid    (head_valid[1]),
    .read_data     (head_data[1]),
    .read_sop      (head_sop[1]),
    .read_eop      (head_eop[1]),
    .read_empty    (head_empty[1]),
    .read_error    (head_error[1]),
    .read_sa       (head_sa[1]),
    .read_has_last (head_has_last[1]),
    .read_at_level (head_at_level[1])
  );
  // LANE 2
  logic         lane2_clock;
  logic         lane2_chip_reset;
  logic         lane2_request;
  logic         lane2_reset_q;
  logic         lane2_active_q;
  logic         lane2_beat_valid;
  logic [255:0] lane2_beat_data;
  logic         lane2_beat_sop;
  logic         lane2_beat_eop;
  logic [4:0]   lane2_beat_empty;
  logic         lane2_beat_error;
  logic [15:0]  lane2_beat_sa;

  clock_mux u_lane2_clock_mux (
    .clk_func  (rx_fclk2),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane2_clock)
  );

  reset_sync u_lane2_reset_sync (
    .clk         (lane2_clock),
    .rst_n_async (rst_n),
    .scan_mode   (scan_mode),
    .rst         (lane2_chip_reset)
  );

  sync_bits #(
    .WIDTH (1)
  ) u_lane2_request_sync (
    .clk (lane2_clock),
    .rst (lane2_chip_reset),
    .d   (lane_request[2]),
    .q   (lane2_request)
  );

  always_ff @(posedge lane2_clock) begin
    lane2_reset_q <= lane2_chip_reset | lane2_request;
    lane2_active_q <= ~(lane2_chip_reset | lane2_request);
  end

  sync_bits #(
    .WIDTH (1)
  ) u_lane2_active_sync (
    .clk (core_clock),
    .rst (core_reset),
    .d   (lane2_active_q),
    .q   (lane_active[2])
  );

  lane_rx u_lane2_rx (
    .clk        (lane2_clock),
    .rst        (lane2_reset_q),
    .rx_data    (rx_data2),
    .beat_valid (lane2_beat_valid),
    .beat_data  (lane2_beat_data),
    .beat_sop   (lane2_beat_sop),
    .beat_eop   (lane2_beat_eop),
    .beat_empty (lane2_beat_empty),
    .beat_error (lane2_beat_error),
    .beat_sa    (lane2_beat_sa)
  );

  lane_fifo #(
    .DEPTH (LANE_FIFO_DEPTH)
  ) u_lane2_fifo (
    .write_clk     (lane2_clock),
    .write_rst     (lane2_chip_reset | lane2_reset_q),
    .test_enable   (scan_en),
    .write_valid   (lane2_beat_valid),
    .write_data    (lane2_beat_data),
    .write_sop     (lane2_beat_sop),
    .write_eop     (lane2_beat_eop),
    .write_empty   (lane2_beat_empty),
    .write_error   (lane2_beat_error),
    .write_sa      (lane2_beat_sa),
    .pause         (rx_pause2),
    .read_clk      (core_clock),
    .read_rst      (core_lane_reset_q[2]),
    .init_done     (init_done),
    .read_pop      (head_pop[2]),
    .read_valid    (head_valid[2]),
    .read_data     (head_data[2]),
    .read_sop      (head_sop[2]),
    .read_eop      (head_eop[2]),
    .read_empty    (head_empty[2]),
    .read_error    (head_error[2]),
    .read_sa       (head_sa[2]),
    .read_has_last (head_has_last[2]),
    .read_at_level (head_at_level[2])
  );
  // LANE 3
  logic         lane3_clock;
  logic         lane3_chip_reset;
  logic         lane3_request;
  logic         lane3_reset_q;
  logic         lane3_active_q;
  logic         lane3_beat_valid;
  logic [255:0] lane3_beat_data;
  logic         lane3_beat_sop;
  logic         lane3_beat_eop;
  logic [4:0]   lane3_beat_empty;
  logic         lane3_beat_error;
  logic [15:0]  lane3_beat_sa;

  clock_mux u_lane3_clock_mux (
    .clk_func  (rx_fclk3),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane3_clock)
  );

  reset_sync u_lane3_reset_sync (
    .clk         (lane3_clock),
    .rst_n_async (rst_n),
    .scan_mode   (scan_mode),
    .rst         (lane3_chip_reset)
  );

  sync_bits #(
    .WIDTH (1)
  ) u_lane3_request_sync (
    .clk (lane3_clock),
    .rst (lane3_chip_reset),
    .d   (lane_request[3]),
    .q   (lane3_request)
  );

  always_ff @(posedge lane3_clock) begin
    lane3_reset_q <= lane3_chip_reset | lane3_request;
    lane3_active_q <= ~(lane3_chip_reset | lane3_request);
  end

  sync_bits #(
    .WIDTH (1)
  ) u_lane3_active_sync (
    .clk (core_clock),
    .rst (core_reset),
    .d   (lane3_active_q),
    .q   (lane_active[3])
  );

  lane_rx u_lane3_rx (
    .clk        (lane3_clock),
    .rst        (lane3_reset_q),
    .rx_data    (rx_data3),
    .beat_valid (lane3_beat_valid),
    .beat_data  (lane3_beat_data),
    .beat_sop   (lane3_beat_sop),
    .beat_eop   (lane3_beat_eop),
    .beat_empty (lane3_beat_empty),
    .beat_error (lane3_beat_error),
    .beat_sa    (lane3_beat_sa)
  );

  lane_fifo #(
    .DEPTH (LANE_FIFO_DEPTH)
  ) u_lane3_fifo (
    .write_clk     (lane3_clock),
    .write_rst     (lane3_chip_reset | lane3_reset_q),
    .test_enable   (scan_en),
    .write_valid   (lane3_beat_valid),
    .write_data    (lane3_beat_data),
    .write_sop     (lane3_beat_sop),
    .write_eop     (lane3_beat_eop),
    .write_empty   (lane3_beat_empty),
    .write_error   (lane3_beat_error),
    .write_sa      (lane3_beat_sa),
    .pause         (rx_pause3),
    .read_clk      (core_clock),
    .read_rst      (core_lane_reset_q[3]),
    .init_done     (init_done),
    .read_pop      (head_pop[3]),
    .read_valid    (head_valid[3]),
    .read_data     (head_data[3]),
    .read_sop      (head_sop[3]),
    .read_eop      (head_eop[3]),
    .read_empty    (head_empty[3]),
    .read_error    (head_error[3]),
    .read_sa       (head_sa[3]),
    .read_has_last (head_has_last[3]),
    .read_at_level (head_at_level[3])
  );

  // MERGE
  logic         in_valid;
  logic         in_ready;
  logic [255:0] in_data;
  logic         in_sop;
  logic         in_eop;
  logic [4:0]   in_empty;
  logic         in_error;
  logic [15:0]  in_sa;
  logic [1:0]   in_lane;
  logic [3:0]   lane_packet;
  logic [3:0]   lane_error;

  merge u_merge (
    .clk           (core_clock),
    .rst           (core_reset),
    .test_enable   (scan_en),
    .lane_reset    (core_lane_reset_q),
    .head_valid    (head_valid),
    .head_has_last (head_has_last),
    .head_at_level (head_at_level),
    .head_data     (head_data),
    .head_sop      (head_sop),
    .head_eop      (head_eop),
    .head_empty    (head_empty),
    .head_error    (head_error),
    .head_sa       (head_sa),
    .head_pop      (head_pop),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_sop        (in_sop),
    .in_eop        (in_eop),
    .in_empty      (in_empty),
    .in_error      (in_error),
    .in_sa         (in_sa),
    .in_lane       (in_lane),
    .lane_packet   (lane_packet),
    .lane_error    (lane_error)
  );

  // REGISTERS
  logic [15:0] cfg_age_tick;
  logic [15:0] cfg_timeout;
  logic [15:0] cfg_min_age;
  logic [9:0]  cfg_low_water;
  logic [7:0]  cfg_high_water;
  logic [8:0]  cfg_max_chunks;
  logic [9:0]  free_chunks;
  logic [7:0]  active_contexts;
  logic        latency_valid;
  logic [15:0] latency_cycles;
  logic        ev_bypass;
  logic        ev_fragment_accepted;
  logic        ev_datagram_done;
  logic        ev_datagram_dropped;
  logic        ev_fragment_bad;
  logic        ev_fragment_no_chunks;
  logic        ev_fragment_set_full;
  logic        ev_evict_timeout;
  logic        ev_evict_pressure;
  logic        ev_evict_set;

  regs u_regs (
    .clk                   (core_clock),
    .rst                   (core_reset),
    .reg_req               (reg_req),
    .reg_wr                (reg_wr),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata[15:0]),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata),
    .lane_reset            (lane_request),
    .cfg_age_tick          (cfg_age_tick),
    .cfg_timeout           (cfg_timeout),
    .cfg_min_age           (cfg_min_age),
    .cfg_low_water         (cfg_low_water),
    .cfg_high_water        (cfg_high_water),
    .cfg_max_chunks        (cfg_max_chunks),
    .init_done             (init_done),
    .free_chunks           (free_chunks),
    .active_contexts       (active_contexts),
    .latency_valid         (latency_valid),
    .latency_cycles        (latency_cycles),
    .lane_packet           (lane_packet),
    .lane_error            (lane_error),
    .ev_bypass             (ev_bypass),
    .ev_fragment_accepted  (ev_fragment_accepted),
    .ev_datagram_done      (ev_datagram_done),
    .ev_datagram_dropped   (ev_datagram_dropped),
    .ev_fragment_bad       (ev_fragment_bad),
    .ev_fragment_no_chunks (ev_fragment_no_chunks),
    .ev_fragment_set_full  (ev_fragment_set_full),
    .ev_evict_timeout      (ev_evict_timeout),
    .ev_evict_pressure     (ev_evict_pressure),
    .ev_evict_set          (ev_evict_set)
  );

  // CORE
  fre_core u_core (
    .clk                   (core_clock),
    .rst                   (core_reset),
    .scan_en               (scan_en),
    .in_valid              (in_valid),
    .in_ready              (in_ready),
    .in_data               (in_data),
    .in_sop                (in_sop),
    .in_eop                (in_eop),
    .in_empty              (in_empty),
    .in_error              (in_error),
    .in_sa                 (in_sa),
    .in_lane               (in_lane),
    .eg_valid              (eg_valid),
    .eg_data               (eg_data),
    .eg_sop                (eg_sop),
    .eg_eop                (eg_eop),
    .eg_empty              (eg_empty),
    .eg_error              (eg_error),
    .eg_sa                 (eg_sa),
    .eg_reassembled        (eg_reassembled),
    .eg_ready              (eg_ready),
    .cfg_age_tick          (cfg_age_tick),
    .cfg_timeout           (cfg_timeout),
    .cfg_min_age           (cfg_min_age),
    .cfg_low_water         (cfg_low_water),
    .cfg_high_water        (cfg_high_water),
    .cfg_max_chunks        (cfg_max_chunks),
    .init_done             (init_done),
    .free_chunks           (free_chunks),
    .active_contexts       (active_contexts),
    .latency_valid         (latency_valid),
    .latency_cycles        (latency_cycles),
    .ev_bypass             (ev_bypass),
    .ev_fragment_accepted  (ev_fragment_accepted),
    .ev_datagram_done      (ev_datagram_done),
    .ev_datagram_dropped   (ev_datagram_dropped),
    .ev_fragment_bad       (ev_fragment_bad),
    .ev_fragment_no_chunks (ev_fragment_no_chunks),
    .ev_fragment_set_full  (ev_fragment_set_full),
    .ev_evict_timeout      (ev_evict_timeout),
    .ev_evict_pressure     (ev_evict_pressure),
    .ev_evict_set          (ev_evict_set)
  );

endmodule
