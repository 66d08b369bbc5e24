// Control, status and counter registers behind the four-phase register port.
module regs (
  input  logic        clk,
  input  logic        rst,

  // register port
  input  logic        reg_req,
  input  logic        reg_wr,
  input  logic [5:0]  reg_addr,
  input  logic [15:0] reg_wdata,    // no writable field is wider
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // control
  output logic [3:0]  lane_reset,
  output logic [15:0] cfg_age_tick,
  output logic [15:0] cfg_timeout,
  output logic [15:0] cfg_min_age,
  output logic [9:0]  cfg_low_water,
  output logic [7:0]  cfg_high_water,
  output logic [8:0]  cfg_max_chunks,

  // status
  input  logic        init_done,
  input  logic [9:0]  free_chunks,
  input  logic [7:0]  active_contexts,
  input  logic        latency_valid,
  input  logic [15:0] latency_cycles,

  // events
  input  logic [3:0]  lane_packet,
  input  logic [3:0]  lane_error,
  input  logic        ev_bypass,
  input  logic        ev_fragment_accepted,
  input  logic        ev_datagram_done,
  input  logic        ev_datagram_dropped,
  input  logic        ev_fragment_bad,
  input  logic        ev_fragment_no_chunks,
  input  logic        ev_fragment_set_full,
  input  logic        ev_evict_timeout,
  input  logic        ev_evict_pressure,
  input  logic        ev_evict_set
);

  localparam int COUNTERS = 18;
  localparam logic [5:0] COUNTER_BASE = 6'h10;
  localparam logic [8:0] CHUNK_LIMIT = 9'd448;

  // HANDSHAKE
  // The port's address and data are stable long before the request has passed the
  // synchronizer, so they are taken into core flops by the synchronized request alone.
  logic        request;
  logic        access_q;
  logic        ack_q;
  logic        write_q;
  logic [5:0]  addr_q;
  logic [15:0] wdata_q;
  logic [31:0] rdata_q;
  logic [31:0] read_value;

  sync_bits #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (reg_req),
    .q   (request)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      access_q <= 1'b0;
      ack_q <= 1'b0;
      rdata_q <= '0;
    end else if (access_q) begin
      access_q <= 1'b0;
      ack_q <= 1'b1;
      rdata_q <= write_q ? '0 : read_value;
    end else if (ack_q) begin
      if (!request) begin
        ack_q <= 1'b0;
        rdata_q <= '0;
      end
    end else if (request) begin
      access_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (request & ~access_q & ~ack_q) begin
      write_q <= reg_wr;
      addr_q <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;

  // WRITE STROBES
  logic write_strobe;

  assign write_strobe = access_q & write_q;

  // CONTROL REGISTERS
  logic [3:0]  ctrl_q;
  logic [15:0] age_tick_q;
  logic [15:0] timeout_q;
  logic [15:0] min_age_q;
  logic [9:0]  low_water_q;
  logic [7:0]  high_water_q;
  logic [8:0]  max_chunks_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_q <= 4'd0;
      age_tick_q <= 16'd1023;
      timeout_q <= 16'd2000;
      min_age_q <= 16'd16;
      low_water_q <= 10'd32;
      high_water_q <= 8'd120;
      max_chunks_q <= CHUNK_LIMIT;
    end else if (write_strobe) begin
      case (addr_q)
        6'h00: ctrl_q <= wdata_q[3:0];
        6'h02: age_tick_q <= wdata_q[15:0];
        6'h03: timeout_q <= wdata_q[15:0];
        6'h04: min_age_q <= wdata_q[15:0];
        6'h05: low_water_q <= wdata_q[9:0];
        6'h06: high_water_q <= wdata_q[7:0];
        6'h07: max_chunks_q <= (wdata_q[8:0] > CHUNK_LIMIT) ? CHUNK_LIMIT : wdata_q[8:0];
        default: ;
      endcase
    end
  end

  assign lane_reset = ctrl_q;
  assign cfg_age_tick = age_tick_q;
  assign cfg_timeout = timeout_q;
  assign cfg_min_age = min_age_q;
  assign cfg_low_water = low_water_q;
  assign cfg_high_water = high_water_q;
  assign cfg_max_chunks = max_chunks_q;

  // LATENCY
  logic        latency_valid_q;
  logic [15:0] latency_cycles_q;
  logic [15:0] latency_last_q;
  logic [15:0] latency_max_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      latency_valid_q <= 1'b0;
    end else begin
      latency_valid_q <= latency_valid;
    end
  end

  always_ff @(posedge clk) begin
    latency_cycles_q <= latency_cycles;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      latency_last_q <= 16'd0;
      latency_max_q <= 16'd0;
    end else begin
      if (latency_valid_q) begin
        latency_last_q <= latency_cycles_q;
      end
      if (write_strobe & (addr_q == 6'h0B)) begin
        latency_max_q <= 16'd0;
      end else if (latency_valid_q & (latency_cycles_q > latency_max_q)) begin
        latency_max_q <= latency_cycles_q;
      end
    end
  end

  // COUNTERS
  // Events are registered first, so each counter sees its event one cycle late.
  logic [COUNTERS-1:0]       event_q;
  logic [COUNTERS-1:0][31:0] counter_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_q <= '0;
    end else begin
      event_q <= {ev_evict_set, ev_evict_pressure, ev_evict_timeout, ev_fragment_set_full,
                  ev_fragment_no_chunks, ev_fragment_bad, ev_datagram_dropped, ev_datagram_done,
                  ev_fragment_accepted, ev_bypass, lane_error, lane_packet};
    end
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (rst) begin
        counter_q[index] <= '0;
      end else if (write_strobe & (addr_q == COUNTER_BASE + 6'(index))) begin
        counter_q[index] <= '0;
      end else if (event_q[index]) begin
        counter_q[index] <= counter_q[index] + 32'd1;
      end
    end
  end

  // READ MUX
  logic [5:0]  counter_index;
  logic        counter_hit;
  logic [31:0] counter_value;

  assign counter_index = addr_q - COUNTER_BASE;
  assign counter_hit = (addr_q >= COUNTER_BASE) && (counter_index < 6'(COUNTERS));
  assign counter_value = counter_q[counter_index[4:0]];

  always_comb begin
    read_value = '0;
    case (addr_q)
      6'h00: read_value[3:0] = ctrl_q;
      6'h01: read_value[0] = init_done;
      6'h02: read_value[15:0] = age_tick_q;
      6'h03: read_value[15:0] = timeout_q;
      6'h04: read_value[15:0] = min_age_q;
      6'h05: read_value[9:0] = low_water_q;
      6'h06: read_value[7:0] = high_water_q;
      6'h07: read_value[8:0] = max_chunks_q;
      6'h08: read_value[9:0] = free_chunks;
      6'h09: read_value[7:0] = active_contexts;
      6'h0A: read_value[15:0] = latency_last_q;
      6'h0B: read_value[15:0] = latency_max_q;
      default: begin
        if (counter_hit) begin
          read_value = counter_value;
        end
      end
    endcase
  end

endmodule
