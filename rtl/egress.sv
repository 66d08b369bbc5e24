// Bypass queue, round robin with the emitter at packet boundaries, and the output register.
module egress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [15:0]  cycle_count,

  // unfragmented packets from the parse register
  input  logic         bypass_push,
  input  logic [255:0] bypass_data,
  input  logic         bypass_sop,
  input  logic         bypass_eop,
  input  logic [4:0]   bypass_empty,
  input  logic         bypass_error,
  input  logic [15:0]  bypass_sa,
  output logic         bypass_room,

  // reassembled datagrams
  input  logic         emitter_valid,
  input  logic [255:0] emitter_data,
  input  logic         emitter_sop,
  input  logic         emitter_eop,
  input  logic [4:0]   emitter_empty,
  input  logic [15:0]  emitter_sa,
  input  logic [15:0]  emitter_stamp,
  output logic         emitter_take,

  output logic         eg_valid,
  output logic [255:0] eg_data,
  output logic         eg_sop,
  output logic         eg_eop,
  output logic [4:0]   eg_empty,
  output logic         eg_error,
  output logic [15:0]  eg_sa,
  output logic         eg_reassembled,
  input  logic         eg_ready,

  output logic         latency_valid,
  output logic [15:0]  latency_cycles,
  output logic         ev_bypass,
  output logic         ev_datagram_done
);

  typedef struct packed {
    logic [255:0] data;
    logic         sop;
    logic         eop;
    logic [4:0]   empty;
    logic         error;
    logic [15:0]  sa;
    logic         reassembled;
    logic [15:0]  stamp;
  } beat_t;

  // BYPASS QUEUE
  beat_t      queue_q [4];
  logic [1:0] queue_read_q;
  logic [1:0] queue_write_q;
  logic [2:0] queue_count_q;
  logic       bypass_valid;
  beat_t      bypass_beat;
  beat_t      bypass_in;
  logic       bypass_take;

  assign bypass_room  = queue_count_q != 3'd4;
  assign bypass_valid = queue_count_q != 3'd0;
  assign bypass_beat  = queue_q[queue_read_q];

  always_comb begin
    bypass_in             = '0;
    bypass_in.data        = bypass_data;
    bypass_in.sop         = bypass_sop;
    bypass_in.eop         = bypass_eop;
    bypass_in.empty       = bypass_empty;
    bypass_in.error       = bypass_error;
    bypass_in.sa          = bypass_sa;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_read_q  <= 2'd0;
      queue_write_q <= 2'd0;
      queue_count_q <= 3'd0;
    end else begin
      queue_read_q  <= queue_read_q + {1'b0, bypass_take};
      queue_write_q <= queue_write_q + {1'b0, bypass_push};
      queue_count_q <= queue_count_q + {2'd0, bypass_push} - {2'd0, bypass_take};
    end
  end

  // Each entry has its own clock gate.
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic  clock_entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (bypass_push & (queue_write_q == 2'(i))),
      .test_enable (scan_en),
      .clk_gated   (clock_entry)
    );

    beat_t entry_q;

    always_ff @(posedge clock_entry) begin
      entry_q <= bypass_in;
    end

    assign queue_q[i] = entry_q;
  end

  // ARBITRATION
  // Round robin between the two sources, switching only after an end of packet.
  logic  owner_bypass_q;
  logic  owner_emitter_q;
  logic  last_emitter_q;
  logic  space;
  logic  pick_bypass;
  logic  pick_emitter;
  beat_t emitter_beat;
  beat_t chosen;
  logic  load;

  always_comb begin
    emitter_beat             = '0;
    emitter_beat.data        = emitter_data;
    emitter_beat.sop         = emitter_sop;
    emitter_beat.eop         = emitter_eop;
    emitter_beat.empty       = emitter_empty;
    emitter_beat.sa          = emitter_sa;
    emitter_beat.reassembled = 1'b1;
    emitter_beat.stamp       = emitter_stamp;
  end

  always_comb begin
    pick_bypass  = 1'b0;
    pick_emitter = 1'b0;
    if (owner_bypass_q) begin
      pick_bypass = bypass_valid;
    end else if (owner_emitter_q) begin
      pick_emitter = emitter_valid;
    end else if (bypass_valid & emitter_valid) begin
      pick_bypass  = last_emitter_q;
      pick_emitter = ~last_emitter_q;
    end else begin
      pick_bypass  = bypass_valid;
      pick_emitter = emitter_valid;
    end
  end

  assign bypass_take  = space & pick_bypass;
  assign emitter_take = space & pick_emitter;
  assign load         = bypass_take | emitter_take;
  assign chosen       = pick_bypass ? bypass_beat : emitter_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      owner_bypass_q  <= 1'b0;
      owner_emitter_q <= 1'b0;
      last_emitter_q  <= 1'b0;
    end else if (load) begin
      owner_bypass_q  <= bypass_take & ~chosen.eop;
      owner_emitter_q <= emitter_take & ~chosen.eop;
      last_emitter_q  <= emitter_take;
    end
  end

  // OUTPUT REGISTER AND SKID
  // The skid entry takes the beat chosen while the output waits, so no internal path
  // depends on eg_ready.
  beat_t output_q;
  beat_t skid_q;
  logic  output_valid_q;
  logic  skid_valid_q;
  logic  transfer;

  assign space    = ~skid_valid_q;
  assign transfer = output_valid_q & eg_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid_q <= 1'b0;
      skid_valid_q   <= 1'b0;
    end else begin
      if (~output_valid_q | transfer) begin
        output_valid_q <= skid_valid_q | load;
        skid_valid_q   <= 1'b0;
      end else if (load) begin
        skid_valid_q <= 1'b1;
      end
    end
  end

  logic output_load;
  logic skid_load;
  logic clock_output;
  logic clock_skid;

  assign output_load = (~output_valid_q | transfer) & (skid_valid_q | load);
  assign skid_load   = load & output_valid_q & ~transfer;

  // The output's flags are reset so that no egress control output is unknown after reset.
  clock_gate u_gate_output (
    .clk         (clk),
    .enable      (output_load | rst),
    .test_enable (scan_en),
    .clk_gated   (clock_output)
  );

  clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .clk_gated   (clock_skid)
  );

  always_ff @(posedge clock_output) begin
    output_q <= skid_valid_q ? skid_q : chosen;
    if (rst) begin
      output_q.sop         <= 1'b0;
      output_q.eop         <= 1'b0;
      output_q.empty       <= 5'd0;
      output_q.error       <= 1'b0;
      output_q.reassembled <= 1'b0;
    end
  end

  always_ff @(posedge clock_skid) begin
    skid_q <= chosen;
  end

  assign eg_valid       = output_valid_q;
  assign eg_data        = output_q.data;
  assign eg_sop         = output_q.sop;
  assign eg_eop         = output_q.eop;
  assign eg_empty       = output_q.empty;
  assign eg_error       = output_q.error;
  assign eg_sa          = output_q.sa;
  assign eg_reassembled = output_q.reassembled;

  // LATENCY AND EVENTS
  assign latency_valid    = transfer & output_q.reassembled & output_q.sop;
  assign latency_cycles   = cycle_count - output_q.stamp;
  assign ev_bypass        = transfer & ~output_q.reassembled & output_q.eop;
  assign ev_datagram_done = transfer & output_q.reassembled & output_q.eop;

endmodule
