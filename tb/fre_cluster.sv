// Decrypt cluster model driving one lane from its own forwarded clock.
module fre_cluster #(
  parameter int LANE      = 0,
  parameter int PERIOD_PS = 1250
) (
  output logic        clk,
  output logic [71:0] data,
  input  logic        pause
);
  timeunit 1ns;
  timeprecision 1ps;
  import fre_model_pkg::*;
  import fre_tb_pkg::*;

  fre_packet current = null;
  int        position = 0;
  int        allowance = 0;
  bit        paused = 0;
  int        gap = 0;
  int        slow_count = 0;

  // CLOCK
  // Each lane starts at its own phase, so the lane clocks drift against the
  // core clock and against each other.
  initial begin
    clk = 0;
    data = '0;
    #(real'(urange(0, PERIOD_PS - 1)) / 1000.0);
    forever begin
      #(real'(PERIOD_PS / 2) / 1000.0) clk = 1;
      #(real'(PERIOD_PS - PERIOD_PS / 2) / 1000.0) clk = 0;
    end
  end

  always @(posedge clk) begin
    lane_edges[LANE] = lane_edges[LANE] + 1;
    if (pause === 1'b1) lane_pause_edges[LANE] = lane_pause_edges[LANE] + 1;
  end

  // WORDS
  // Data changes on the falling edge, centred between the rising edges that
  // capture it. Pause is sampled on the same falling edge, which gives the
  // value of the next rising edge.
  always @(negedge clk) begin
    bit [71:0] word;
    bit        valid;
    word = idle_word();
    valid = 0;

    if (current == null && lane_queue[LANE].size() > 0 && !(paused && stop_policy[LANE] == 3)) begin
      current = lane_queue[LANE].pop_front();
      position = 0;
      current.first_word_time = 0;
    end

    if (current != null) begin
      bit [71:0] next;
      bit        may_send;
      next = current.words[position];
      may_send = !next[64] || !paused || (allowance > 0 && !hold_allowance[LANE]) ||
                 ignore_pause[LANE];
      if (slow_after_words[LANE] > 0 && position >= slow_after_words[LANE] && next[64]) begin
        if (slow_count < slow_gap[LANE]) begin
          may_send = 0;
          slow_count++;
        end
      end
      if (may_send && idle_percent[LANE] > 0 && chance(idle_percent[LANE])) may_send = 0;
      if (may_send) begin
        slow_count = 0;
        word = next;
        if (uncertain_window[LANE]) current.uncertain = 1;
        if (position == 0) current.first_word_time = longint'($realtime * 1000.0);
        position++;
        if (position >= current.words.size()) begin
          current.last_word_time = longint'($realtime * 1000.0);
          current.last_word_cycle = core_cycle;
        end
        if (word[64]) begin
          valid = 1;
          if (paused && allowance > 0) allowance--;
        end
      end
    end

    data <= word;
    if (valid) lane_words_sent[LANE] = lane_words_sent[LANE] + 1;
    // words sent while the lane is surely in reset must leave no trace
    if (model != null && !(current != null && current.unmodeled))
      model.lane_word(LANE, word, current, lane_in_reset[LANE] || reset_settled);

    if (current != null && position >= current.words.size()) begin
      current.sent = 1;
      current = null;
    end
    lane_busy[LANE] = (current != null) || (lane_queue[LANE].size() > 0);

    // pause as the next rising edge will see it
    if (judge && pause === 1'b1) begin
      if (!paused) begin
        paused = 1;
        lane_seen_pause[LANE] = 1;
        case (stop_policy[LANE])
          0: allowance = 0;
          2: allowance = urange(0, 4);
          3: begin
            int remaining;
            remaining = 0;
            if (current != null) begin
              for (int i = position; i < current.words.size(); i++)
                if (current.words[i][64]) remaining++;
            end
            allowance = (remaining <= 4) ? remaining : 0;
          end
          default: allowance = 4;
        endcase
      end
    end
    else if (judge && pause === 1'b0) begin
      paused = 0;
    end
    else begin
      paused = 1;
      allowance = 0;
    end
  end

endmodule
