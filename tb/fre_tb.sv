// Self-checking top-level testbench of the fragment reassembly engine.
module fre_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import fre_model_pkg::*;
  import fre_tb_pkg::*;
  import fre_bench_pkg::*;

  // CLOCKS AND RESET
  real         core_period = 1.0;
  logic        core_clk = 0;
  logic        scan_clk = 0;
  wire         rst_n;
  logic        scan_mode = 0;
  logic        scan_en = 0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // PORTS
  wire         rx_fclk0, rx_fclk1, rx_fclk2, rx_fclk3;
  wire  [71:0] rx_data0, rx_data1, rx_data2, rx_data3;
  wire         rx_pause0, rx_pause1, rx_pause2, rx_pause3;
  wire         eg_valid;
  wire         eg_ready;
  wire [255:0] eg_data;
  wire         eg_sop, eg_eop;
  wire  [4:0]  eg_empty;
  wire         eg_error;
  wire [15:0]  eg_sa;
  wire         eg_reassembled;
  wire         reg_req, reg_wr;
  wire  [5:0]  reg_addr;
  wire [31:0]  reg_wdata;
  wire         reg_ack;
  wire [31:0]  reg_rdata;

  wire  [3:0]  rx_pause = {rx_pause3, rx_pause2, rx_pause1, rx_pause0};
  wire  [3:0]  rx_fclk = {rx_fclk3, rx_fclk2, rx_fclk1, rx_fclk0};

  // Lane periods stay within 0.4% of 1.25 ns and differ, so every phase meets.
  fre_cluster #(.LANE(0), .PERIOD_PS(1250)) u_lane0 (.clk(rx_fclk0), .data(rx_data0), .pause(rx_pause0));
  fre_cluster #(.LANE(1), .PERIOD_PS(1248)) u_lane1 (.clk(rx_fclk1), .data(rx_data1), .pause(rx_pause1));
  fre_cluster #(.LANE(2), .PERIOD_PS(1254)) u_lane2 (.clk(rx_fclk2), .data(rx_data2), .pause(rx_pause2));
  fre_cluster #(.LANE(3), .PERIOD_PS(1246)) u_lane3 (.clk(rx_fclk3), .data(rx_data3), .pause(rx_pause3));

  fre_egress_sink u_sink (
    .clk(core_clk), .eg_valid(eg_valid), .eg_ready(eg_ready), .eg_data(eg_data), .eg_sop(eg_sop),
    .eg_eop(eg_eop), .eg_empty(eg_empty), .eg_error(eg_error), .eg_sa(eg_sa),
    .eg_reassembled(eg_reassembled)
  );

  fre_tb_if tb_if (.core_clk(core_clk));
  assign tb_if.rx_pause = rx_pause;
  // Inputs that the tests set through the interface are copied into module
  // variables by processes, because Verilator does not always carry a write
  // through a virtual interface into the design's combinational logic.
  logic        rst_n_q = 1'b1;
  logic        reg_req_q = 1'b0;
  logic        reg_wr_q = 1'b0;
  logic [5:0]  reg_addr_q = '0;
  logic [31:0] reg_wdata_q = '0;
  initial forever begin
    @(tb_if.rst_n);
    rst_n_q = tb_if.rst_n;
  end
  initial forever begin
    @(tb_if.reg_req or tb_if.reg_wr or tb_if.reg_addr or tb_if.reg_wdata);
    reg_req_q = tb_if.reg_req;
    reg_wr_q = tb_if.reg_wr;
    reg_addr_q = tb_if.reg_addr;
    reg_wdata_q = tb_if.reg_wdata;
  end
  assign rst_n = rst_n_q;
  assign reg_req = reg_req_q;
  assign reg_wr = reg_wr_q;
  assign reg_addr = reg_addr_q;
  assign reg_wdata = reg_wdata_q;
  assign tb_if.reg_ack = reg_ack;
  assign tb_if.reg_rdata = reg_rdata;

  fre dut (
    .rx_fclk0(rx_fclk0), .rx_fclk1(rx_fclk1), .rx_fclk2(rx_fclk2), .rx_fclk3(rx_fclk3),
    .rx_data0(rx_data0), .rx_data1(rx_data1), .rx_data2(rx_data2), .rx_data3(rx_data3),
    .rx_pause0(rx_pause0), .rx_pause1(rx_pause1), .rx_pause2(rx_pause2), .rx_pause3(rx_pause3),
    .core_clk(core_clk), .rst_n(rst_n),
    .eg_valid(eg_valid), .eg_ready(eg_ready), .eg_data(eg_data), .eg_sop(eg_sop),
    .eg_eop(eg_eop), .eg_empty(eg_empty), .eg_error(eg_error), .eg_sa(eg_sa),
    .eg_reassembled(eg_reassembled),
    .reg_req(reg_req), .reg_wr(reg_wr), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .scan_clk(scan_clk), .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    if ($value$plusargs("period_ns=%f", core_period)) begin
      if (core_period < 0.5 || core_period > 20.0) core_period = 1.0;
    end
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial forever #5.0 scan_clk = ~scan_clk;

  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    if (model != null) model.now_cycle = core_cycle;
  end

  // BENCH OBJECTS
  fre_bench      bench = null;
  string         test_name = "random";
  int            seed = 1;
  real           watchdog_ns = 200000.0;

  // RESET RULES
  // After rst_n has been low for a few cycles of every clock, every pause is
  // high, egress is idle and the register port stays silent.
  always @(negedge core_clk) begin
    if (judge && reset_settled) begin
      if (eg_valid !== 1'b0) fail("eg_valid high during reset");
      if (rx_pause !== 4'hf) fail($sformatf("pause %b during reset", rx_pause));
    end
  end

  // After rst_n falls, a lane's pause may take two lane cycles to rise, and
  // it must not fall again while rst_n is low. A few lane cycles after
  // LANE_RESET is written, pause must be high too.
  for (genvar l = 0; l < 4; l++) begin : g_lane_check
    int   edges_in_reset = 0;
    logic pause_before = 1'b0;
    always @(posedge rx_fclk[l]) edges_in_reset <= (rst_n === 1'b0) ? edges_in_reset + 1 : 0;
    always @(negedge rx_fclk[l]) begin
      if (judge && rst_n === 1'b0 && edges_in_reset >= 1) begin
        if (pause_before === 1'b1 && rx_pause[l] !== 1'b1)
          fail($sformatf("lane %0d pause fell during the chip reset", l));
        else if (edges_in_reset >= 3 && rx_pause[l] !== 1'b1)
          fail($sformatf("lane %0d pause low during the chip reset", l));
      end
      if (judge && lane_in_reset[l] && rx_pause[l] !== 1'b1)
        fail($sformatf("lane %0d pause low while the lane is in reset", l));
      pause_before = rx_pause[l];
    end
  end

  // WATCHDOG
  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns in test %s", watchdog_ns, test_name));
    bench.finish_run();
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new();
    bench = new(tb_if);
    bench.test_name = test_name;
    u_sink.scoreboard = bench.scoreboard;
    $display("[%0t] test %s seed %0d core period %0.3f ns", $realtime, test_name, seed, core_period);
    bench.run_test(test_name);
    bench.finish_run();
  end

endmodule
