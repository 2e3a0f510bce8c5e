// Arithmetic decoding engine with the residual state handoff to the coefficient decoder.
module arithmetic_decoder (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,

  // bit window of the front end
  input  logic [15:0] window_bits,
  input  logic        window_valid,
  input  logic [31:0] window_position,
  input  logic [4:0]  window_bits_left,
  output logic [3:0]  consume,
  output logic        realign_valid,
  output logic [31:0] realign_position,
  output logic        skip_valid,
  output logic [31:0] skip_position,
  input  logic        bad_position,

  // control from the syntax sequencer
  input  logic        engine_start,          // load the first nine bits of the slice
  input  logic        engine_hold,           // no bin may be decoded this cycle
  input  logic        engine_abort,          // the slice ends, drop the pending bin
  input  logic [2:0]  next_kind0,            // kind of the next bin when this bin is 0, or after a step without a bin
  input  logic [2:0]  next_kind1,
  input  logic [6:0]  next_index0,
  input  logic [6:0]  next_index1,
  input  logic [2:0]  pair_zero_kind0,       // kind of the next bin after a kept pair whose second bin is 0
  input  logic [2:0]  pair_zero_kind1,
  input  logic [2:0]  pair_one_kind0,        // and whose second bin is 1
  input  logic [2:0]  pair_one_kind1,
  input  logic        pair_keep0,            // a pair takes its second bin when its first bin is 0
  input  logic        pair_keep1,
  input  logic        next_handoff0,         // this bin ends a CU with a residual
  input  logic        next_handoff1,
  input  logic [30:0] handoff_unit,          // coef_tx_data[95:88], [83:78] and [66:50]
  input  logic [10:0] handoff_residual0,     // coef_tx_data[77:67] when this bin is 0
  input  logic [10:0] handoff_residual1,
  input  logic [3:0]  seq_bit_depth,         // 8 or 10

  // next-context candidates of the context modeler
  input  logic [31:0] candidate0,
  input  logic [31:0] candidate1,
  input  logic        candidate_ready0,
  input  logic        candidate_ready1,

  // decision and engine status
  output logic        bin_go,
  output logic        bin_first,
  output logic        bin_second,
  output logic        engine_started,
  output logic [2:0]  current_kind,
  output logic [6:0]  current_index,
  output logic        current_refetch,
  output logic        writeback_valid,
  output logic [6:0]  writeback_index,
  output logic [31:0] writeback_value,
  output logic        handoff_wait,          // state sent and not yet returned
  output logic        residual_cycle,        // a cycle of residual decoding, for the counters
  output logic        overrun,
  output logic        bad_return,

  // coefficient decoder ports
  output logic        coef_tx_valid,
  output logic [95:0] coef_tx_data,
  input  logic        coef_tx_ready,
  input  logic        coef_rx_valid,
  input  logic [95:0] coef_rx_data,
  output logic        coef_rx_ready
);

  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_CONTEXT = 3'd1;
  localparam logic [2:0] KIND_BYPASS = 3'd2;
  localparam logic [2:0] KIND_PAIR = 3'd3;
  localparam logic [2:0] KIND_TERMINATE = 3'd4;

  // ENGINE STATE
  logic [8:0]  range_q;
  logic [8:0]  offset_q;
  logic [31:0] context_q;
  logic [2:0]  kind_q;
  logic [6:0]  index_q;
  logic        context_valid_q;

  logic [31:0] update0;
  logic [31:0] update1;
  logic        go;
  logic        decide;

  // CONTEXT UPDATE
  // Both outcomes are computed from the registered context, in parallel with the decision.
  function automatic logic [31:0] adapt(input logic [31:0] value, input logic bin);
    logic [1:0]  rate;
    logic [14:0] fast;
    logic [14:0] slow;
    logic [2:0]  fast_shift;
    logic [3:0]  slow_shift;
    logic [15:0] fast_gap;
    logic [15:0] slow_gap;
    rate = value[31:30];
    fast = value[29:15];
    slow = value[14:0];
    fast_shift = 3'd4 + {2'b00, rate[1]};
    slow_shift = 4'd7 + {3'b000, rate[0]};
    if (bin) begin
      fast_gap = (16'd32768 - {1'b0, fast}) >> fast_shift;
      slow_gap = (16'd32768 - {1'b0, slow}) >> slow_shift;
      fast = fast + fast_gap[14:0];
      slow = slow + slow_gap[14:0];
    end else begin
      fast = fast - (fast >> fast_shift);
      slow = slow - (slow >> slow_shift);
    end
    return {rate, fast, slow};
  endfunction

  assign update0 = adapt(context_q, 1'b0);
  assign update1 = adapt(context_q, 1'b1);

  // RANGE SUBDIVISION
  logic [15:0] probability_sum;
  logic [14:0] probability;
  logic        mps;
  logic [4:0]  quantized;
  logic [8:0]  product;
  logic [7:0]  lps_range;
  logic [9:0]  lps_margin;
  logic        lps;
  logic [8:0]  mps_range;
  logic [2:0]  lps_shift;

  assign probability_sum = {1'b0, context_q[29:15]} + {1'b0, context_q[14:0]};
  assign probability = probability_sum[15:1];
  assign mps = probability[14];
  assign quantized = mps ? ~probability[13:9] : probability[13:9];
  assign product = {5'b00000, range_q[8:5]} * {4'b0000, quantized};
  assign lps_range = product[8:1] + 8'd4;

  // The offset lies in the LPS interval when V - R + rLPS >= 0, which avoids waiting for rMPS.
  assign lps_margin = {1'b0, offset_q} - {1'b0, range_q} + {2'b00, lps_range};
  assign lps = ~lps_margin[9];
  assign mps_range = range_q - {1'b0, lps_range};

  always_comb begin
    if (lps_range[7]) begin
      lps_shift = 3'd1;
    end else if (lps_range[6]) begin
      lps_shift = 3'd2;
    end else if (lps_range[5]) begin
      lps_shift = 3'd3;
    end else if (lps_range[4]) begin
      lps_shift = 3'd4;
    end else if (lps_range[3]) begin
      lps_shift = 3'd5;
    end else begin
      lps_shift = 3'd6;
    end
  end

  // NEXT RANGE AND OFFSET PER BIN KIND
  logic [8:0]  context_range;
  logic [8:0]  context_offset;
  logic [3:0]  context_consume;
  logic [8:0]  lps_offset_shifted;
  logic [14:0] lps_offset_window;
  logic [8:0]  lps_range_shifted;
  logic        context_bin;

  assign lps_range_shifted = {1'b0, lps_range} << lps_shift;
  assign lps_offset_window = {lps_margin[8:0], window_bits[15:10]} >> (3'd6 - lps_shift);
  assign lps_offset_shifted = lps_offset_window[8:0];
  assign context_bin = lps ^ mps;

  always_comb begin
    if (lps) begin
      context_range = lps_range_shifted;
      context_offset = lps_offset_shifted;
      context_consume = {1'b0, lps_shift};
    end else if (mps_range[8]) begin
      context_range = mps_range;
      context_offset = offset_q;
      context_consume = 4'd0;
    end else begin
      context_range = {mps_range[7:0], 1'b0};
      context_offset = {offset_q[7:0], window_bits[15]};
      context_consume = 4'd1;
    end
  end

  // Two bypass bins, the second from the first's offset
  logic [9:0] bypass_first_shifted;
  logic [9:0] bypass_first_reduced;
  logic       bypass_first_bin;
  logic [8:0] bypass_first_offset;
  logic [9:0] bypass_second_shifted;
  logic [9:0] bypass_second_reduced;
  logic       bypass_second_bin;
  logic [8:0] bypass_second_offset;

  assign bypass_first_shifted = {offset_q, window_bits[15]};
  assign bypass_first_reduced = bypass_first_shifted - {1'b0, range_q};
  assign bypass_first_bin = bypass_first_shifted >= {1'b0, range_q};
  assign bypass_first_offset = bypass_first_bin ? bypass_first_reduced[8:0] : bypass_first_shifted[8:0];
  assign bypass_second_shifted = {bypass_first_offset, window_bits[14]};
  assign bypass_second_reduced = bypass_second_shifted - {1'b0, range_q};
  assign bypass_second_bin = bypass_second_shifted >= {1'b0, range_q};
  assign bypass_second_offset = bypass_second_bin ? bypass_second_reduced[8:0] : bypass_second_shifted[8:0];

  // Terminating bin
  logic [8:0] terminate_range;
  logic       terminate_bin;

  assign terminate_range = range_q - 9'd2;
  assign terminate_bin = offset_q >= terminate_range;

  // A pair whose first bin ends the bypass run drops its second bin
  logic pair_keep;

  assign pair_keep = bypass_first_bin ? pair_keep1 : pair_keep0;

  // Selection by the kind of the bin in decode
  logic [8:0] next_range;
  logic [8:0] next_offset;
  logic [3:0] bin_consume;

  always_comb begin
    decide = 1'b0;
    bin_second = 1'b0;
    next_range = range_q;
    next_offset = offset_q;
    bin_consume = 4'd0;
    case (kind_q)
      KIND_CONTEXT: begin
        decide = context_bin;
        next_range = context_range;
        next_offset = context_offset;
        bin_consume = context_consume;
      end
      KIND_BYPASS: begin
        decide = bypass_first_bin;
        next_offset = bypass_first_offset;
        bin_consume = 4'd1;
      end
      KIND_PAIR: begin
        decide = bypass_first_bin;
        if (pair_keep) begin
          bin_second = bypass_second_bin;
          next_offset = bypass_second_offset;
          bin_consume = 4'd2;
        end else begin
          next_offset = bypass_first_offset;
          bin_consume = 4'd1;
        end
      end
      KIND_TERMINATE: begin
        decide = terminate_bin;
        if (!terminate_bin) begin
          if (terminate_range[8]) begin
            next_range = terminate_range;
          end else begin
            next_range = {terminate_range[7:0], 1'b0};
            next_offset = {offset_q[7:0], window_bits[15]};
            bin_consume = 4'd1;
          end
        end
      end
      default: begin
        decide = 1'b0;
      end
    endcase
  end

  assign bin_first = decide;

  // BIN ISSUE
  logic handoff_busy;
  logic starting;
  logic overrun_now;

  assign go = (kind_q != KIND_NONE) & context_valid_q & window_valid & ~engine_hold & ~engine_abort & ~handoff_busy
            & ~overrun & ~bad_position;
  assign bin_go = go;
  assign starting = engine_start & window_valid & ~engine_abort & ~overrun;
  assign engine_started = starting & (window_bits_left >= 5'd9);
  assign overrun_now = (go & ({1'b0, bin_consume} > window_bits_left)) | (starting & (window_bits_left < 5'd9));

  // The overrun is reported a cycle later and no bin decodes in between. This keeps the slice end off the decision.
  // A bad position from the front end arrives a cycle after the import, which frees the engine, so it holds the bin
  // of that cycle as well.
  always_ff @(posedge clk) begin
    if (reset | engine_abort) begin
      overrun <= 1'b0;
    end else if (overrun_now) begin
      overrun <= 1'b1;
    end
  end

  always_comb begin
    consume = 4'd0;
    if (go) begin
      consume = bin_consume;
    end else if (starting) begin
      consume = 4'd9;
    end
  end

  // NEXT CONTEXT SELECTION
  logic same0;
  logic same1;
  logic idle_step;
  logic refetch;

  assign same0 = (kind_q == KIND_CONTEXT) & (next_kind0 == KIND_CONTEXT) & (next_index0 == index_q);
  assign same1 = (kind_q == KIND_CONTEXT) & (next_kind1 == KIND_CONTEXT) & (next_index1 == index_q);
  assign idle_step = (kind_q == KIND_NONE);
  assign refetch = (kind_q != KIND_NONE) & ~context_valid_q;

  assign current_kind = kind_q;
  assign current_index = index_q;
  assign current_refetch = refetch;

  // The kind after a kept pair also depends on its second bin. That bin comes from the bypass compare, which settles
  // well before a context decision, so it selects ahead of the final select.
  logic [2:0] kind_after0;
  logic [2:0] kind_after1;

  assign kind_after0 = ~((kind_q == KIND_PAIR) & pair_keep0) ? next_kind0
                     : bypass_second_bin ? pair_one_kind0 : pair_zero_kind0;
  assign kind_after1 = ~((kind_q == KIND_PAIR) & pair_keep1) ? next_kind1
                     : bypass_second_bin ? pair_one_kind1 : pair_zero_kind1;

  always_ff @(posedge clk) begin
    if (reset | engine_abort) begin
      kind_q <= KIND_NONE;
      context_valid_q <= 1'b0;
      index_q <= 7'd0;
    end else if (go) begin
      if (decide) begin
        kind_q <= kind_after1;
        index_q <= next_index1;
        context_q <= same1 ? update1 : candidate1;
        context_valid_q <= same1 | candidate_ready1;
      end else begin
        kind_q <= kind_after0;
        index_q <= next_index0;
        context_q <= same0 ? update0 : candidate0;
        context_valid_q <= same0 | candidate_ready0;
      end
    end else if (idle_step) begin
      kind_q <= next_kind0;
      index_q <= next_index0;
      context_q <= candidate0;
      context_valid_q <= candidate_ready0;
    end else if (refetch) begin
      context_q <= candidate0;
      context_valid_q <= candidate_ready0;
    end
  end

  // RANGE AND OFFSET
  logic [8:0]  rx_range_q;
  logic [8:0]  rx_offset_q;
  logic [31:0] rx_position_q;
  logic [7:0]  rx_tag_q;
  logic        import_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      range_q <= 9'd510;
      offset_q <= 9'd0;
    end else if (import_q) begin
      range_q <= rx_range_q;
      offset_q <= rx_offset_q;
    end else if (go) begin
      range_q <= next_range;
      offset_q <= next_offset;
    end else if (starting) begin
      range_q <= 9'd510;
      offset_q <= window_bits[15:7];
    end
  end

  // WRITE-BACK
  // Both updated values are registered and the bin selects between them in the next cycle, which keeps the 32-bit
  // select off the decision. The bin is held in two copies of sixteen loads each.
  logic        writeback_load;
  logic        writeback_clock;
  logic [1:0]  writeback_bin_q;
  logic [31:0] writeback_zero_q;
  logic [31:0] writeback_one_q;

  assign writeback_load = go & (kind_q == KIND_CONTEXT);

  always_ff @(posedge clk) begin
    if (reset) begin
      writeback_valid <= 1'b0;
    end else begin
      writeback_valid <= writeback_load;
    end
  end

  clock_gate u_writeback_gate (
    .clk         (clk),
    .enable      (writeback_load | reset),
    .scan_enable (scan_enable),
    .gated_clock (writeback_clock)
  );

  always_ff @(posedge writeback_clock) begin
    writeback_index <= index_q;
    writeback_bin_q <= {2{decide}};
    writeback_zero_q <= update0;
    writeback_one_q <= update1;
  end

  assign writeback_value[31:16] = writeback_bin_q[1] ? writeback_one_q[31:16] : writeback_zero_q[31:16];
  assign writeback_value[15:0] = writeback_bin_q[0] ? writeback_one_q[15:0] : writeback_zero_q[15:0];

  // STATE EXPORT
  // The exported position is the window position after this bin's consume. Only the low six bits wait for the
  // decision, and the high part takes a precomputed increment.
  logic [6:0]  position_low;
  logic [25:0] position_high_next;
  logic [31:0] export_position;
  logic        export_load;
  logic        export_valid;
  logic [10:0] export_residual;
  logic [92:0] tx_data_q;
  logic        rx_ready_q;

  assign position_low = {1'b0, window_position[5:0]} + {3'b000, bin_consume};
  assign position_high_next = window_position[31:6] + 26'd1;
  assign export_position = {position_low[6] ? position_high_next : window_position[31:6], position_low[5:0]};
  // The data register loads at every bin that may end a CU with a residual, and only valid waits for the decision.
  assign export_load = go & (next_handoff0 | next_handoff1);
  assign export_valid = go & (decide ? next_handoff1 : next_handoff0) & ~overrun_now;
  assign export_residual = decide ? handoff_residual1 : handoff_residual0;
  assign handoff_busy = coef_tx_valid | rx_ready_q | import_q;
  assign handoff_wait = coef_tx_valid | rx_ready_q;

  always_ff @(posedge clk) begin
    if (reset | engine_abort) begin
      coef_tx_valid <= 1'b0;
    end else if (export_valid) begin
      coef_tx_valid <= 1'b1;
    end else if (coef_tx_ready) begin
      coef_tx_valid <= 1'b0;
    end
    if (export_load) begin
      tx_data_q <= {handoff_unit[30:23], seq_bit_depth == 4'd10, handoff_unit[22:17], export_residual, handoff_unit[16:0],
                    export_position, next_offset, next_range};
    end
  end

  assign coef_tx_data = {tx_data_q[92:85], 3'd0, tx_data_q[84:0]};

  // RAW SAMPLES
  // An IPCM handoff is followed by raw samples that the coefficient decoder reads after a terminating bin and byte
  // alignment, so its return lies at least their length beyond the sent position. The window drops the words before
  // that point while the handoff is outstanding. The length comes from the sent state a cycle after the export.
  logic        export_done;
  logic [3:0]  raw_log2_area;
  logic [14:0] raw_samples;
  logic [17:0] raw_bits;

  assign raw_log2_area = {1'b0, tx_data_q[62:60]} + {1'b0, tx_data_q[65:63]};
  assign raw_samples = (tx_data_q[76] ? 15'(15'd1 << raw_log2_area) : 15'd0)
                     + (tx_data_q[77] ? 15'(15'd1 << (raw_log2_area - 4'd1)) : 15'd0);
  assign raw_bits = (seq_bit_depth == 4'd10) ? ({raw_samples, 3'd0} + {2'd0, raw_samples, 1'b0})
                                             : {raw_samples, 3'd0};

  always_ff @(posedge clk) begin
    if (reset | engine_abort) begin
      export_done <= 1'b0;
      skip_valid <= 1'b0;
    end else begin
      export_done <= export_valid;
      skip_valid <= export_done & (tx_data_q[77:76] != 2'd0);
    end
    skip_position <= tx_data_q[49:18] + {14'd0, raw_bits};
  end

  // STATE IMPORT
  always_ff @(posedge clk) begin
    if (reset | engine_abort) begin
      rx_ready_q <= 1'b0;
      import_q <= 1'b0;
    end else begin
      if (coef_tx_valid & coef_tx_ready) begin
        rx_ready_q <= 1'b1;
      end else if (coef_rx_valid) begin
        rx_ready_q <= 1'b0;
      end
      import_q <= rx_ready_q & coef_rx_valid;
    end
    // Reserved bits of the returned state are not stored
    if (rx_ready_q & coef_rx_valid) begin
      rx_range_q <= coef_rx_data[8:0];
      rx_offset_q <= coef_rx_data[17:9];
      rx_position_q <= coef_rx_data[49:18];
      rx_tag_q <= coef_rx_data[95:88];
    end
  end

  assign coef_rx_ready = rx_ready_q;
  assign residual_cycle = (coef_tx_valid & coef_tx_ready) | rx_ready_q;
  assign realign_valid = import_q;
  assign realign_position = rx_position_q;
  assign bad_return = (import_q & ((rx_tag_q != coef_tx_data[95:88]) | (rx_position_q < coef_tx_data[49:18])))
                    | bad_position;

endmodule
