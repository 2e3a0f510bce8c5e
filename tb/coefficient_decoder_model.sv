module coefficient_decoder_model
  import avs3_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        armed,
  input  logic        coef_tx_valid,
  input  logic [95:0] coef_tx_data,
  output logic        coef_tx_ready,
  output logic        coef_rx_valid,
  output logic [95:0] coef_rx_data,
  input  logic        coef_rx_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  // KNOBS
  int          stall_percent;     // chance that a free cycle starts a coef_tx_ready stall
  int          stall_max;         // longest stall in cycles
  int          immediate_percent; // chance of returning in the cycle after coef_tx
  int          latency_max;       // otherwise the return waits 1 to this many cycles
  bit          hold_returns;      // keep every return until a reset
  bit          ready_when_idle;   // coef_tx_ready is 1 in every cycle with no handoff outstanding
  int          short_return;      // handoff of the case that returns one bit short of its raw samples, -1 for none
  int          short_latency;     // its return waits this many cycles, 0 for the cycle after coef_tx
  int          raw_latency;       // every handoff with raw planes returns after this many cycles, -1 for at random
  bit          short_returned;    // the short return has been taken
  int unsigned random_state;

  // CASE POSITION
  int          handoff_next;
  int          slice_index;
  int          slice_handoffs;

  // COUNTS
  bit          outstanding;
  longint      residual_cycles;   // coef_tx transfer cycle to coef_rx transfer cycle, both included
  longint      handoffs_total;
  longint      rx_held_cycles;    // coef_rx_valid high while coef_rx_ready is low
  longint      tx_held_cycles;    // coef_tx_valid high while coef_tx_ready is low
  longint      immediate_returns;
  longint      raw_handoffs;      // handoffs with raw IPCM planes

  longint      cycle;
  longint      tx_cycle;
  int          countdown;
  int          stall_left;
  bit          tx_waiting;
  logic [95:0] tx_waiting_data;

  initial begin
    stall_percent = 0;
    stall_max = 1;
    immediate_percent = 50;
    latency_max = 4;
    hold_returns = 0;
    ready_when_idle = 0;
    short_return = -1;
    short_latency = 0;
    raw_latency = -1;
    short_returned = 0;
    random_state = 32'h0b5e_0003;
    handoff_next = 0;
    slice_index = 0;
    slice_handoffs = 0;
    outstanding = 0;
    residual_cycles = 0;
    handoffs_total = 0;
    rx_held_cycles = 0;
    tx_held_cycles = 0;
    immediate_returns = 0;
    raw_handoffs = 0;
    cycle = 0;
    tx_cycle = 0;
    countdown = 0;
    stall_left = 0;
    tx_waiting = 0;
    tx_waiting_data = '0;
  end

  task automatic seed(input int unsigned value);
    random_state = value ^ 32'h0b5e_0003;
  endtask

  // An unknown base (after an error slice) continues from the last handoff.
  task automatic begin_slice(input int index);
    slice_index = index;
    slice_handoffs = 0;
    if (slice_handoff_base[index] >= 0)
      handoff_next = slice_handoff_base[index];
  endtask

  task automatic end_slice();
    if (outstanding)
      bench_fail($sformatf("slice %0d ended with a residual handoff outstanding", slice_index));
    if (slice_handoff_count[slice_index] >= 0 && slice_handoffs != slice_handoff_count[slice_index])
      bench_fail($sformatf("slice %0d made %0d residual handoffs, expected %0d", slice_index,
                           slice_handoffs, slice_handoff_count[slice_index]));
  endtask

  // Raw IPCM samples after a handoff, in bits
  function automatic logic [31:0] raw_length(input logic [95:0] state);
    logic [31:0] samples;
    int          log2_area;
    log2_area = int'(state[62:60]) + int'(state[65:63]);
    samples = 0;
    if (state[76])
      samples += 32'd1 << log2_area;
    if (state[77])
      samples += 32'd1 << (log2_area - 1);
    return state[84] ? samples * 10 : samples * 8;
  endfunction

  task automatic accept(input logic [95:0] actual);
    logic [95:0] expected;
    if (handoff_next >= handoff_total)
      bench_fail($sformatf("residual handoff %0d of slice %0d is beyond the case's list", slice_handoffs, slice_index));
    expected = handoff_file[handoff_next][191:96];
    // A chroma block is half the unit's size, so a unit with a chroma cbf or raw chroma must be 8 pixels or more a side.
    if ((actual[72] || actual[71] || actual[77]) && (actual[62:60] < 3'd3 || actual[65:63] < 3'd3))
      bench_fail($sformatf("residual handoff %0d of slice %0d hands over a chroma block under 4 pixels",
                           slice_handoffs, slice_index));
    if (actual !== expected) begin
      $display("residual handoff %0d of slice %0d differs:", slice_handoffs, slice_index);
      show_handoff_mismatch(expected, actual);
      bench_fail($sformatf("coef_tx_data mismatch in slice %0d", slice_index));
    end
    if (expected[77:76] != 2'b00)
      raw_handoffs++;
    coef_rx_data <= handoff_file[handoff_next][95:0];
    if (handoff_next == short_return)
      coef_rx_data[49:18] <= actual[49:18] + raw_length(actual) - 32'd1;
    handoff_next++;
    slice_handoffs++;
    handoffs_total++;
  endtask

  // HANDSHAKES
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_tx_ready <= 1'b0;
      coef_rx_valid <= 1'b0;
      coef_rx_data <= '0;
      outstanding <= 1'b0;
      countdown <= 0;
      stall_left <= 0;
      tx_waiting <= 1'b0;
    end else if (armed) begin
      cycle <= cycle + 1;

      // state to the coefficient decoder
      if (tx_waiting && (!coef_tx_valid || coef_tx_data !== tx_waiting_data))
        bench_fail("coef_tx_valid dropped or coef_tx_data changed before coef_tx_ready");
      if (coef_tx_valid && outstanding)
        bench_fail("coef_tx_valid raised while a residual handoff is outstanding");
      tx_waiting <= coef_tx_valid && !coef_tx_ready;
      tx_waiting_data <= coef_tx_data;
      if (coef_tx_valid && !coef_tx_ready)
        tx_held_cycles <= tx_held_cycles + 1;

      if (coef_tx_valid && short_returned)
        bench_fail($sformatf("coef_tx_valid raised in slice %0d after a return short of the raw samples", slice_index));

      if (coef_tx_valid && coef_tx_ready) begin
        outstanding <= 1'b1;
        tx_cycle <= cycle;
        coef_tx_ready <= 1'b0;
        if (handoff_next == short_return) begin
          if (short_latency == 0)
            coef_rx_valid <= 1'b1;
          else
            countdown <= short_latency;
        end else if (raw_latency >= 0 && coef_tx_data[77:76] != 2'b00) begin
          if (raw_latency == 0)
            coef_rx_valid <= 1'b1;
          else
            countdown <= raw_latency;
        end else if (!hold_returns && random_percent(random_state, immediate_percent)) begin
          coef_rx_valid <= 1'b1;
          immediate_returns <= immediate_returns + 1;
        end else begin
          countdown <= hold_returns ? -1 : random_range(random_state, 1, latency_max);
        end
        accept(coef_tx_data);
      end else if (outstanding) begin
        coef_tx_ready <= 1'b0;
        if (countdown > 0)
          countdown <= countdown - 1;
        if (countdown == 1)
          coef_rx_valid <= 1'b1;
      end else if (ready_when_idle) begin
        coef_tx_ready <= 1'b1;
      end else if (stall_left > 0) begin
        coef_tx_ready <= 1'b0;
        stall_left <= stall_left - 1;
      end else if (random_percent(random_state, stall_percent)) begin
        coef_tx_ready <= 1'b0;
        stall_left <= random_range(random_state, 1, stall_max);
      end else begin
        coef_tx_ready <= 1'b1;
      end

      // state back from the coefficient decoder
      if (outstanding && !coef_rx_ready)
        bench_fail($sformatf("coef_rx_ready low in slice %0d while a residual handoff is outstanding", slice_index));
      if (coef_rx_valid && !coef_rx_ready)
        rx_held_cycles <= rx_held_cycles + 1;
      if (coef_rx_valid && coef_rx_ready) begin
        if (handoff_next - 1 == short_return)
          short_returned <= 1'b1;
        coef_rx_valid <= 1'b0;
        outstanding <= 1'b0;
        if (ready_when_idle)
          coef_tx_ready <= 1'b1;
        residual_cycles <= residual_cycles + (cycle - tx_cycle + 1);
      end
    end
  end

endmodule
