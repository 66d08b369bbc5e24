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
  logic [3:0] entry_eop;
  beat_t      bypass_in;
  logic       bypass_take;

  assign bypass_room  = queue_count_q != 3'd4;
  assign bypass_valid = queue_count_q != 3'd0;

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

    assign queue_q[i]   = entry_q;
    assign entry_eop[i] = entry_q.eop;
  end

  // ARBITRATION
  // Round robin between the two sources, switching only after an end of packet.
  logic  owner_bypass_q;
  logic  owner_emitter_q;
  logic  last_emitter_q;
  logic  owner_bypass_next;
  logic  owner_emitter_next;
  logic  last_emitter_next;
  logic  space;
  logic  pick_bypass;
  logic  pick_emitter;
  logic  chosen_eop;
  beat_t emitter_beat;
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
  assign chosen_eop   = pick_bypass ? entry_eop[queue_read_q] : emitter_eop;

  always_comb begin
    owner_bypass_next  = owner_bypass_q;
    owner_emitter_next = owner_emitter_q;
    last_emitter_next  = last_emitter_q;
    if (load) begin
      owner_bypass_next  = bypass_take & ~chosen_eop;
      owner_emitter_next = emitter_take & ~chosen_eop;
      last_emitter_next  = emitter_take;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      owner_bypass_q  <= 1'b0;
      owner_emitter_q <= 1'b0;
      last_emitter_q  <= 1'b0;
    end else begin
      owner_bypass_q  <= owner_bypass_next;
      owner_emitter_q <= owner_emitter_next;
      last_emitter_q  <= last_emitter_next;
    end
  end

  // OUTPUT REGISTER AND SKID
  // The skid entry takes the beat chosen while the output waits, so no internal path
  // depends on eg_ready.
  beat_t output_q;
  beat_t skid_q;
  logic  output_valid_q;
  logic  skid_valid_q;
  logic  skid_valid_next;
  logic  transfer;

  assign space    = ~skid_valid_q;
  assign transfer = output_valid_q & eg_ready;

  always_comb begin
    skid_valid_next = skid_valid_q;
    if (~output_valid_q | transfer) begin
      skid_valid_next = 1'b0;
    end else if (load) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid_q <= 1'b0;
      skid_valid_q   <= 1'b0;
    end else begin
      if (~output_valid_q | transfer) begin
        output_valid_q <= skid_valid_q | load;
      end
      skid_valid_q <= skid_valid_next;
    end
  end

  // DATA SELECT
  // Each group of beat bits selects its data with its own copies of the arbitration state
  // and of the queue's read position, one-hot, so no select drives the whole beat, and the
  // emitter's beat passes a single select on its way to the output. The skid flag is not
  // copied, because its next value waits for eg_ready.
  localparam int BEAT_BITS  = $bits(beat_t);
  localparam int GROUP_BITS = 75;

  logic [1:0]           queue_read_next;
  logic [2:0]           queue_count_next;
  logic [BEAT_BITS-1:0] emitter_bits;
  logic [BEAT_BITS-1:0] skid_bits;
  logic [BEAT_BITS-1:0] output_bits;
  logic [BEAT_BITS-1:0] chosen_bits;
  logic [3:0][BEAT_BITS-1:0] entry_bits;

  assign queue_read_next  = queue_read_q + {1'b0, bypass_take};
  assign queue_count_next = queue_count_q + {2'd0, bypass_push} - {2'd0, bypass_take};
  assign emitter_bits     = emitter_beat;
  assign skid_bits        = skid_q;

  for (genvar k = 0; k < 4; k++) begin : g_entry_bits
    assign entry_bits[k] = queue_q[k];
  end

  for (genvar g = 0; g < 4; g++) begin : g_select
    localparam int LOW   = GROUP_BITS * g;
    localparam int WIDTH = (g == 3) ? BEAT_BITS - 3 * GROUP_BITS : GROUP_BITS;

    logic       owner_bypass_copy_q;
    logic       owner_emitter_copy_q;
    logic       last_emitter_copy_q;
    logic       queued_copy_q;
    logic [3:0] read_copy_q;
    logic       from_bypass;
    logic       from_emitter;
    logic [WIDTH-1:0] head;
    logic [WIDTH-1:0] held;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        owner_bypass_copy_q  <= 1'b0;
        owner_emitter_copy_q <= 1'b0;
        last_emitter_copy_q  <= 1'b0;
        queued_copy_q        <= 1'b0;
        read_copy_q          <= 4'b0001;
      end else begin
        owner_bypass_copy_q  <= owner_bypass_next;
        owner_emitter_copy_q <= owner_emitter_next;
        last_emitter_copy_q  <= last_emitter_next;
        queued_copy_q        <= queue_count_next != 3'd0;
        read_copy_q          <= 4'b0001 << queue_read_next;
      end
    end

    // the pick of the arbitration above wherever a beat is loaded
    assign from_bypass  = owner_bypass_copy_q
                        | (~owner_emitter_copy_q & queued_copy_q
                           & (last_emitter_copy_q | ~emitter_valid));
    assign from_emitter = ~skid_valid_q & ~from_bypass;

    assign head = ({WIDTH{read_copy_q[0]}} & entry_bits[0][LOW +: WIDTH])
                | ({WIDTH{read_copy_q[1]}} & entry_bits[1][LOW +: WIDTH])
                | ({WIDTH{read_copy_q[2]}} & entry_bits[2][LOW +: WIDTH])
                | ({WIDTH{read_copy_q[3]}} & entry_bits[3][LOW +: WIDTH]);
    assign held = skid_valid_q ? skid_bits[LOW +: WIDTH] : head;

    assign output_bits[LOW +: WIDTH] = from_emitter ? emitter_bits[LOW +: WIDTH] : held;
    assign chosen_bits[LOW +: WIDTH] = from_bypass ? head : emitter_bits[LOW +: WIDTH];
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
    output_q <= output_bits;
    if (rst) begin
      output_q.sop         <= 1'b0;
      output_q.eop         <= 1'b0;
      output_q.empty       <= 5'd0;
      output_q.error       <= 1'b0;
      output_q.reassembled <= 1'b0;
    end
  end

  always_ff @(posedge clock_skid) begin
    skid_q <= chosen_bits;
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
