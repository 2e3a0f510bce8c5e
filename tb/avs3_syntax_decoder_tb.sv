module avs3_syntax_decoder_tb;
  import avs3_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime HCLK_PERIOD = 2.5;
  localparam realtime HCLK_PHASE = 0.37;
  localparam int RESET_GRACE = 4;           // clk edges the core may take to enter reset
  localparam longint STALL_LIMIT = 20000;   // clk cycles without a transfer while a slice runs
  localparam int LCU_CYCLES_LIMIT = 3400;
  localparam int CU_GAP_LIMIT = 3;
  localparam realtime DRIVE_SKEW = 0.1;     // as in the AHB master

  // CLOCKS AND RESETS
  logic    clk;
  logic    hclk;
  logic    rst_n;
  logic    hresetn;
  realtime clk_period;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.176;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // hclk keeps a fixed offset from clk, and its period is not a multiple of the clk period.
  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // DESIGN
  logic         bs_valid;
  logic [63:0]  bs_data;
  logic         bs_last;
  logic         bs_ready;
  logic         hdr_valid;
  logic [127:0] hdr_data;
  logic         hdr_ready;
  logic         coef_tx_valid;
  logic [95:0]  coef_tx_data;
  logic         coef_tx_ready;
  logic         coef_rx_valid;
  logic [95:0]  coef_rx_data;
  logic         coef_rx_ready;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         irq;
  logic         scan_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  assign scan_mode = 1'b0;
  assign scan_en = 1'b0;
  assign scan_in = '0;

  avs3_syntax_decoder dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .bs_valid      (bs_valid),
    .bs_data       (bs_data),
    .bs_last       (bs_last),
    .bs_ready      (bs_ready),
    .hdr_valid     (hdr_valid),
    .hdr_data      (hdr_data),
    .hdr_ready     (hdr_ready),
    .coef_tx_valid (coef_tx_valid),
    .coef_tx_data  (coef_tx_data),
    .coef_tx_ready (coef_tx_ready),
    .coef_rx_valid (coef_rx_valid),
    .coef_rx_data  (coef_rx_data),
    .coef_rx_ready (coef_rx_ready),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // NEIGHBORS
  // The bench agents share rst_n with the design, as the whole core clock domain does.
  bit armed;

  bitstream_source u_source (
    .clk      (clk),
    .rst_n    (rst_n),
    .armed    (armed),
    .bs_valid (bs_valid),
    .bs_data  (bs_data),
    .bs_last  (bs_last),
    .bs_ready (bs_ready)
  );

  header_consumer u_consumer (
    .clk       (clk),
    .rst_n     (rst_n),
    .armed     (armed),
    .hdr_valid (hdr_valid),
    .hdr_data  (hdr_data),
    .hdr_ready (hdr_ready)
  );

  coefficient_decoder_model u_coef (
    .clk           (clk),
    .rst_n         (rst_n),
    .armed         (armed),
    .coef_tx_valid (coef_tx_valid),
    .coef_tx_data  (coef_tx_data),
    .coef_tx_ready (coef_tx_ready),
    .coef_rx_valid (coef_rx_valid),
    .coef_rx_data  (coef_rx_data),
    .coef_rx_ready (coef_rx_ready)
  );

  ahb_master u_ahb (
    .hclk      (hclk),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  // BENCH STATE
  string       test_name;
  longint      clk_cycles;
  longint      cycle_limit;
  int          ahb_slices;          // slices finished since the AHB reset
  logic [2:0]  irq_enable;          // last value written to IRQ_ENABLE
  int          next_slice;
  int          only_slice;        // +slice: the one slice that test_sequence runs
  bit          traffic_expected;
  longint      idle_cycles;
  int          core_reset_edges;
  bit          ahb_reset_sampled;
  longint      slice_start_cycle;
  longint      slice_start_residual;
  logic [31:0] last_perf0;
  logic [31:0] last_perf1;
  longint      perf1_preset;        // start value of the slice counter that make bench's core checks place, or -1
  bit          release_2_0;         // +release_2_0: release 2.0's register map
  longint      stall_limit;
  longint      lasts_taken;         // bs_last words taken at the input since power-up
  longint      done_needs_lasts;    // bs_last words that STATUS done must follow, 0 for no check
  longint      last_return_cycle;   // clk cycle of the last coef_rx transfer

  initial begin
    armed = 0;
    clk_cycles = 0;
    cycle_limit = 1_000_000;
    ahb_slices = 0;
    irq_enable = '0;
    next_slice = 0;
    traffic_expected = 0;
    idle_cycles = 0;
    core_reset_edges = 0;
    ahb_reset_sampled = 0;
    slice_start_cycle = 0;
    slice_start_residual = 0;
    last_perf0 = '0;
    last_perf1 = '0;
    perf1_preset = -1;
    release_2_0 = $test$plusargs("release_2_0");
    stall_limit = STALL_LIMIT;
    lasts_taken = 0;
    done_needs_lasts = 0;
    last_return_cycle = 0;
  end

  // MONITORS
  always @(posedge clk) begin
    clk_cycles <= clk_cycles + 1;
    if (clk_cycles > cycle_limit)
      bench_fail($sformatf("watchdog: %0d clk cycles", clk_cycles));
  end

  // No port takes a transfer while the core is in reset. A reset that spans
  // a clk edge must also hold the ports idle at the first edge after rst_n
  // rises, when the core is still coming out of reset.
  always @(posedge clk) begin
    if (!rst_n) begin
      if (core_reset_edges >= RESET_GRACE && (bs_ready || hdr_valid || coef_tx_valid || coef_rx_ready))
        bench_fail($sformatf("core in reset with bs_ready %b hdr_valid %b coef_tx_valid %b coef_rx_ready %b",
                             bs_ready, hdr_valid, coef_tx_valid, coef_rx_ready));
      core_reset_edges <= core_reset_edges + 1;
    end else begin
      if (core_reset_edges > 0 && (bs_ready || hdr_valid || coef_tx_valid || coef_rx_ready))
        bench_fail($sformatf("rst_n low for %0d edges, then bs_ready %b hdr_valid %b coef_tx_valid %b coef_rx_ready %b at the next edge",
                             core_reset_edges, bs_ready, hdr_valid, coef_tx_valid, coef_rx_ready));
      core_reset_edges <= 0;
    end
  end

  always @(posedge hclk) begin
    if (ahb_reset_sampled && (!hreadyout || hresp || irq))
      bench_fail($sformatf("AHB slave in reset with hreadyout %b hresp %b irq %b", hreadyout, hresp, irq));
    ahb_reset_sampled <= !hresetn;
  end

  always @(posedge clk) begin
    if (!armed || !rst_n || !traffic_expected
        || (bs_valid && bs_ready) || (hdr_valid && hdr_ready)
        || (coef_tx_valid && coef_tx_ready) || (coef_rx_valid && coef_rx_ready))
      idle_cycles <= 0;
    else
      idle_cycles <= idle_cycles + 1;
    if (idle_cycles > stall_limit)
      bench_fail($sformatf("no transfer on any core port for %0d cycles during slice %0d", stall_limit,
                           u_consumer.slice_index));
  end

  always @(posedge clk)
    if (rst_n && bs_valid && bs_ready && bs_last)
      lasts_taken <= lasts_taken + 1;

  always @(posedge clk)
    if (rst_n && coef_rx_valid && coef_rx_ready)
      last_return_cycle <= clk_cycles;

  // REGISTER ACCESS
  task automatic ahb_wait();
    while (!u_ahb.idle())
      @(posedge hclk);
  endtask

  task automatic ahb_batch(input ahb_request_t requests[$], output ahb_response_t responses[$]);
    u_ahb.post(requests);
    ahb_wait();
    responses = u_ahb.batch_responses;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    u_ahb.post_single(1'b1, address, data, '0, "");
    ahb_wait();
    if (address == REG_IRQ_ENABLE)
      irq_enable = data[2:0];
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    u_ahb.post_single(1'b0, address, '0, '0, "");
    ahb_wait();
    data = u_ahb.batch_responses[0].rdata;
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    u_ahb.post_single(1'b0, address, expected, mask, what);
    ahb_wait();
  endtask

  function automatic string status_text(input logic [31:0] status);
    return $sformatf("busy %b done %b error %b aborted %b refused %b code %0d finished %0d",
                     status[0], status[1], status[2], status[3], status[4], status[11:8], status[31:16]);
  endfunction

  function automatic logic [31:0] status_value(input bit busy, input bit done, input bit aborted, input bit refused,
                                               input int code, input int finished);
    return {16'(finished), 4'd0, 4'(code), 3'd0, refused, aborted, code != 0, done, busy};
  endfunction

  task automatic status_expect(input logic [31:0] status, input logic [31:0] expected, input string what);
    if (status !== expected)
      bench_fail($sformatf("%s: %s, expected %s", what, status_text(status), status_text(expected)));
  endtask

  task automatic irq_expect(input string what);
    logic [31:0] pending;
    reg_read(REG_IRQ_STATUS, pending);
    repeat (3) @(posedge hclk);
    if (irq !== |(pending[2:0] & irq_enable))
      bench_fail($sformatf("%s: irq is %b with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h", what, irq, pending[2:0],
                           irq_enable));
  endtask

  task automatic irq_clear();
    reg_write(REG_IRQ_STATUS, 32'h7);
    reg_expect(REG_IRQ_STATUS, 32'h7, 32'h0, "IRQ_STATUS after clearing");
  endtask

  // RESETS
  // rst_n is asynchronous: it is asserted and released at any phase of clk.
  task automatic core_reset_assert(input int restart_slice);
    u_source.restart_word = slice_stream_base[restart_slice];
    rst_n = 1'b0;
    u_consumer.abandon_slice();
    traffic_expected = 0;
  endtask

  task automatic core_reset_pulse(input int restart_slice, input realtime width);
    core_reset_assert(restart_slice);
    #(width);
    rst_n = 1'b1;
  endtask

  // Call just after a rising edge of hclk. hresetn is low for this many edges.
  // Transfers given here start in the first cycle in which the slave is out
  // of reset; the batch is posted between edges to keep clear of the server.
  task automatic ahb_reset_pulse(input int edges, input ahb_request_t requests[$], output ahb_response_t responses[$]);
    hresetn <= #(DRIVE_SKEW) 1'b0;
    repeat (edges - 1) @(posedge hclk);
    ahb_reset_release(requests, responses);
  endtask

  // Call just after a rising edge of hclk with hresetn low. The next edge is
  // the last one in reset.
  task automatic ahb_reset_release(input ahb_request_t requests[$], output ahb_response_t responses[$]);
    #(HCLK_PERIOD / 2.0);
    if (requests.size() > 0)
      u_ahb.post(requests);
    @(posedge hclk);
    hresetn <= #(DRIVE_SKEW) 1'b1;
    ahb_slices = 0;
    irq_enable = '0;
    ahb_wait();
    responses = u_ahb.batch_responses;
  endtask

  task automatic power_up(input int unsigned seed);
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (20) @(posedge clk);
    u_source.seed(seed);
    u_consumer.seed(seed);
    u_coef.seed(seed);
    armed = 1;
    @(posedge hclk);
    hresetn <= #(DRIVE_SKEW) 1'b1;
    #(clk_period * 1.3);
    rst_n = 1'b1;
    repeat (40) @(posedge hclk);

    // reset values
    reg_expect(REG_ID, '1, ID_VALUE, "ID");
    reg_expect(REG_STATUS, '1, '0, "STATUS after reset");
    reg_expect(REG_IRQ_STATUS, 32'h7, '0, "IRQ_STATUS after reset");
    reg_expect(REG_IRQ_ENABLE, 32'h7, '0, "IRQ_ENABLE after reset");
    reg_expect(REG_CTRL, '1, '0, "CTRL");
    if (irq !== 1'b0)
      bench_fail("irq set after reset");
    reg_write(REG_IRQ_ENABLE, 32'h7);
  endtask

  // SLICES
  function automatic int following_slice(input int index);
    return (index + 1) % slice_total;
  endfunction

  // Release 2.0 has no sequence registers and takes four tool enables from CFG0 bits 11 to 14. With +release_2_0
  // the bench writes them there, so that the cases of this release can be run on release 2.0's RTL.
  function automatic logic [31:0] command_cfg0(input int index);
    logic [31:0] value;
    value = slice_cfg0[index];
    if (release_2_0) begin
      value[11] = slice_seq0[index][0];
      value[12] = slice_seq0[index][1];
      value[13] = slice_seq0[index][8];
      value[14] = slice_seq0[index][2];
      value[19] = 1'b0;
    end
    return value;
  endfunction

  task automatic push_configuration(inout ahb_request_t requests[$], input int index);
    requests.push_back(ahb_access(1'b1, REG_CFG0, command_cfg0(index)));
    requests.push_back(ahb_access(1'b1, REG_CFG1, slice_cfg1[index]));
    requests.push_back(ahb_access(1'b1, REG_CFG2, slice_cfg2[index]));
    if (!release_2_0) begin
      requests.push_back(ahb_access(1'b1, REG_SEQ0, slice_seq0[index]));
      requests.push_back(ahb_access(1'b1, REG_SEQ1, slice_seq1[index]));
    end
  endtask

  task automatic write_configuration(input int index);
    reg_write(REG_CFG0, command_cfg0(index));
    reg_write(REG_CFG1, slice_cfg1[index]);
    reg_write(REG_CFG2, slice_cfg2[index]);
    if (!release_2_0) begin
      reg_write(REG_SEQ0, slice_seq0[index]);
      reg_write(REG_SEQ1, slice_seq1[index]);
    end
  endtask

  // The five parameter registers read back a slice's values
  task automatic expect_configuration(input int index, input string what);
    reg_expect(REG_CFG0, CFG0_MASK, command_cfg0(index), {"CFG0 ", what});
    reg_expect(REG_CFG1, CFG1_MASK, slice_cfg1[index], {"CFG1 ", what});
    reg_expect(REG_CFG2, CFG2_MASK, slice_cfg2[index], {"CFG2 ", what});
    if (!release_2_0) begin
      reg_expect(REG_SEQ0, SEQ0_MASK, slice_seq0[index], {"SEQ0 ", what});
      reg_expect(REG_SEQ1, SEQ1_MASK, slice_seq1[index], {"SEQ1 ", what});
    end
  endtask

  task automatic issue_command(input int index, input bit configure = 1'b1);
    u_consumer.begin_slice(index);
    u_coef.begin_slice(index);
    if (configure)
      write_configuration(index);
    reg_write(REG_CTRL, 32'h1);
    slice_start_cycle = clk_cycles;
    slice_start_residual = u_coef.residual_cycles;
    traffic_expected = 1;
  endtask

  task automatic expect_busy(input int index);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (!status[0])
      bench_fail($sformatf("STATUS not busy after START of slice %0d (%s)", index, status_text(status)));
  endtask

  task automatic wait_slice_end(input int ends_before);
    while (u_consumer.ends_seen == ends_before)
      @(posedge clk);
    traffic_expected = 0;
  endtask

  // Error code of a slice as run: the case's, or trailing data where the bench sends extra words
  function automatic int expected_code(input int index);
    return u_consumer.forced_error != 0 ? u_consumer.forced_error : slice_error[index];
  endfunction

  // Waits for STATUS to count the slice, checks status, interrupt and counters.
  // command_irq is the expected IRQ_STATUS bit 2, or -1 where either is allowed.
  task automatic collect_status(input int index, input int command_irq);
    logic [31:0] status;
    logic [31:0] pending;
    longint      window;
    longint      residual;
    int          polls;
    int          expected_count;

    window = u_consumer.last_end_cycle - slice_start_cycle;
    residual = u_coef.residual_cycles - slice_start_residual;
    u_coef.end_slice();
    expected_count = (ahb_slices + 1) % 65536;
    polls = 0;
    forever begin
      reg_read(REG_STATUS, status);
      if (int'(status[31:16]) == expected_count && !status[0])
        break;
      polls++;
      if (polls > 200)
        bench_fail($sformatf("STATUS does not show the end of slice %0d: %s, expected %0d finished",
                             index, status_text(status), expected_count));
    end
    ahb_slices = expected_count;
    if (lasts_taken < done_needs_lasts)
      bench_fail($sformatf("STATUS shows slice %0d done after %0d bs_last words, before its own, the %0dth", index,
                           lasts_taken, done_needs_lasts));
    if (!status[1])
      bench_fail($sformatf("done clear after slice %0d: %s", index, status_text(status)));
    if (int'(status[11:8]) != expected_code(index))
      bench_fail($sformatf("STATUS error code %0d after slice %0d, expected %0d", status[11:8], index,
                           expected_code(index)));
    if (expected_code(index) != 0 && !status[2])
      bench_fail($sformatf("error bit clear after error slice %0d: %s", index, status_text(status)));

    polls = 0;
    forever begin
      reg_read(REG_IRQ_STATUS, pending);
      if (expected_code(index) != 0 ? pending[1] : pending[0])
        break;
      polls++;
      if (polls > 8)
        bench_fail($sformatf("IRQ_STATUS 0x%0h after slice %0d", pending[2:0], index));
    end
    if (expected_code(index) == 0 && pending[1])
      bench_fail($sformatf("slice error interrupt after good slice %0d", index));
    if (command_irq >= 0 && pending[2] != command_irq[0])
      bench_fail($sformatf("command interrupt is %b after slice %0d, expected %0d", pending[2], index, command_irq));
    irq_expect($sformatf("after slice %0d", index));
    irq_clear();
    repeat (3) @(posedge hclk);
    if (irq !== 1'b0)
      bench_fail("irq still set after IRQ_STATUS was cleared");

    reg_read(REG_PERF0, last_perf0);
    reg_read(REG_PERF1, last_perf1);
    if (expected_code(index) == 0) begin
      if (last_perf0[15:0] == 0)
        bench_fail($sformatf("PERF0 lcu_cycles_max is 0 after slice %0d", index));
      if (last_perf0[31:24] < last_perf0[23:16])
        bench_fail($sformatf("PERF0 cu_gap_raw_max %0d below cu_gap_max %0d after slice %0d",
                             last_perf0[31:24], last_perf0[23:16], index));
      if (last_perf0[15:0] != 16'hFFFF && longint'(last_perf1) < longint'(last_perf0[15:0]))
        bench_fail($sformatf("PERF1 %0d below lcu_cycles_max %0d after slice %0d", last_perf1,
                             last_perf0[15:0], index));
      // the slice lies between the START write and its end record, less residual decoding
      if (perf1_preset < 0 && longint'(last_perf1) + residual > window)
        bench_fail($sformatf("PERF1 %0d with %0d residual cycles exceeds the %0d cycles from START to the slice end record",
                             last_perf1, residual, window));
    end
  endtask

  // SLICE SERVER
  // Like the AHB batches, whole slices run in a process of their own, so that
  // their long check sequence exists once in the simulator's code.
  bit slice_issue;              // issue the command, else it is already in flight
  int slice_index;
  int slice_ends_before;
  int slice_command_irq;
  int slices_posted;
  int slices_served;

  initial begin
    slice_issue = 0;
    slice_index = 0;
    slice_ends_before = 0;
    slice_command_irq = 0;
    slices_posted = 0;
    slices_served = 0;
    forever begin
      @(posedge hclk);
      if (slices_posted != slices_served) begin
        if (slice_issue) begin
          slice_ends_before = u_consumer.ends_seen;
          issue_command(slice_index);
          expect_busy(slice_index);
        end
        wait_slice_end(slice_ends_before);
        collect_status(slice_index, slice_command_irq);
        slices_served = slices_posted;
      end
    end
  end

  task automatic slice_wait();
    while (slices_served != slices_posted)
      @(posedge hclk);
  endtask

  task automatic run_slice(input int index);
    slice_issue = 1;
    slice_index = index;
    slice_command_irq = 0;
    slices_posted++;
    slice_wait();
    next_slice = following_slice(index);
  endtask

  // Completes a slice whose command is already in flight.
  task automatic finish_slice(input int index, input int ends_before, input int command_irq);
    slice_issue = 0;
    slice_index = index;
    slice_ends_before = ends_before;
    slice_command_irq = command_irq;
    slices_posted++;
    slice_wait();
    next_slice = following_slice(index);
  endtask

  // A START shortly after a core reset may be refused; it is then written again.
  task automatic start_retrying(input int index, input bit configure = 1'b1);
    logic [31:0] status;
    logic [31:0] pending;
    for (int attempt = 0; attempt < 8; attempt++) begin
      issue_command(index, configure && attempt == 0);
      reg_read(REG_STATUS, status);
      if (status[0] || u_consumer.records_taken > 0)
        return;
      if (!status[3] && !status[4])
        bench_fail($sformatf("START of slice %0d neither taken nor refused: %s", index, status_text(status)));
      reg_read(REG_IRQ_STATUS, pending);
      if (!pending[2])
        bench_fail($sformatf("START of slice %0d refused without the command interrupt", index));
      irq_clear();
      repeat (10) @(posedge hclk);
    end
    bench_fail($sformatf("START of slice %0d refused 8 times", index));
  endtask

  // Waits for a quiet AHB side after a reset: busy clear, and a stable finished count.
  task automatic settle_status(output logic [31:0] status);
    int polls;
    repeat (60) @(posedge hclk);
    polls = 0;
    forever begin
      reg_read(REG_STATUS, status);
      if (!status[0])
        break;
      polls++;
      if (polls > 400)
        bench_fail($sformatf("busy stuck after a reset: %s", status_text(status)));
    end
    ahb_slices = int'(status[31:16]);
  endtask

  task automatic check_figures(input int index, inout int lcu_max, inout int gap_max, inout int raw_max);
    $display("slice %0d: lcu_cycles_max %0d cu_gap_max %0d cu_gap_raw_max %0d cycles %0d", index,
             last_perf0[15:0], last_perf0[23:16], last_perf0[31:24], last_perf1);
    if (int'(last_perf0[15:0]) > lcu_max)
      lcu_max = int'(last_perf0[15:0]);
    if (int'(last_perf0[23:16]) > gap_max)
      gap_max = int'(last_perf0[23:16]);
    if (int'(last_perf0[31:24]) > raw_max)
      raw_max = int'(last_perf0[31:24]);
  endtask

  // TESTS
  task automatic test_workload();
    int lcu_max;
    int gap_max;
    int raw_max;
    longint start_ns;
    lcu_max = 0;
    gap_max = 0;
    raw_max = 0;
    // The coefficient decoder meets the integration requirement: coef_tx_ready is 1 whenever no handoff is
    // outstanding. The throughput limits hold only under it, and coef_stall shows the block correct without it.
    u_consumer.ready_one_in = 8;
    u_coef.ready_when_idle = 1;
    u_coef.immediate_percent = 25;
    u_coef.latency_max = 40;
    start_ns = longint'($realtime);
    for (int s = 0; s < slice_total; s++) begin
      run_slice(s);
      check_figures(s, lcu_max, gap_max, raw_max);
    end
    all_handoffs_made();
    $display("FIGURE lcu_cycles_max %0d", lcu_max);
    $display("FIGURE cu_gap_max %0d", gap_max);
    $display("FIGURE cu_gap_raw_max %0d", raw_max);
    $display("FIGURE cycles %0d", clk_cycles);
    $display("FIGURE workload_start_ns %0d", start_ns);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    $display("FIGURE coef_tx_wait_cycles %0d", u_coef.tx_held_cycles);
    if (u_coef.tx_held_cycles != 0)
      bench_fail($sformatf("coef_tx_valid waited %0d cycles for a coefficient decoder that is always ready",
                           u_coef.tx_held_cycles));
    if (lcu_max > LCU_CYCLES_LIMIT)
      bench_fail($sformatf("lcu_cycles_max %0d is over %0d", lcu_max, LCU_CYCLES_LIMIT));
    if (gap_max > CU_GAP_LIMIT)
      bench_fail($sformatf("cu_gap_max %0d is over %0d", gap_max, CU_GAP_LIMIT));
  endtask

  // BYPASS RUNS
  // Each group of the bypass case varies one bypass run and keeps every other bin, with a consumer and a coefficient
  // decoder that never stall, so a slice's LCU time over its group's first slice is the bypass cycles alone. The
  // expected figures count ceil(k/2) cycles for a run of k bypass bins (the generator prints them): MVD magnitudes
  // 2, 3, 4, 5, 6, 17, 100, 1000 and 32767 in eight components, umve_step_idx 0 to 4 in four CUs, and edge and band
  // offsets in three components.
  localparam int BYPASS_GROUP_FIRST [4] = '{0, 9, 14, 19};
  localparam int BYPASS_EXTRA [23] = '{0, 8, 8, 16, 16, 32, 48, 72, 112,
                                       0, 4, 4, 8, 8,
                                       0, 18, 6, 0, 15,
                                       0, 36, 18, 12};

  task automatic test_bypass();
    int lcu_cycles [23];
    int first;
    int extra;
    int misses;
    if (slice_total != 23)
      bench_fail($sformatf("the bypass case has %0d slices, the run expects 23", slice_total));
    u_consumer.ready_one_in = 1;
    u_coef.ready_when_idle = 1;
    for (int s = 0; s < slice_total; s++) begin
      run_slice(s);
      lcu_cycles[s] = int'(last_perf0[15:0]);
    end
    misses = 0;
    for (int s = 0; s < slice_total; s++) begin
      first = 0;
      for (int g = 0; g < 4; g++)
        if (s >= BYPASS_GROUP_FIRST[g])
          first = BYPASS_GROUP_FIRST[g];
      extra = lcu_cycles[s] - lcu_cycles[first];
      $display("slice %0d: lcu_cycles %0d, %0d over slice %0d, expected %0d", s, lcu_cycles[s], extra, first,
               BYPASS_EXTRA[s]);
      if (extra != BYPASS_EXTRA[s])
        misses++;
      if (lcu_cycles[s] > LCU_CYCLES_LIMIT)
        bench_fail($sformatf("lcu_cycles %0d in slice %0d is over %0d", lcu_cycles[s], s, LCU_CYCLES_LIMIT));
    end
    if (misses != 0)
      bench_fail($sformatf("%0d slices take other bypass cycles than ceil(k/2) a run", misses));
    all_handoffs_made();
  endtask

  // LCU CHANGES
  // The lcu_change case has no residual, no DT, IPCM or lower edge, no two-bin CU and only 64x64 CUs, so none of the
  // listed bubbles of the specification (Where the engine waits) can apply in it. With a consumer and a source that
  // never stall, back-to-back CUs then have a gap of one cycle, also across an LCU change, which costs no cycle. Each
  // slice's PERF0 must read cu_gap_max 1 and cu_gap_raw_max 1. The slices differ in the first element of each LCU
  // after the terminating bin: the QP delta, an SAO merge or mode bin, an ALF flag, or a split flag.
  task automatic test_lcu_change();
    int misses;
    if (slice_total != 7)
      bench_fail($sformatf("the lcu_change case has %0d slices, the run expects 7", slice_total));
    u_consumer.ready_one_in = 1;
    u_coef.ready_when_idle = 1;
    misses = 0;
    for (int s = 0; s < slice_total; s++) begin
      run_slice(s);
      $display("slice %0d: lcu_cycles_max %0d cu_gap_max %0d cu_gap_raw_max %0d cycles %0d, expected gaps 1 and 1", s,
               last_perf0[15:0], last_perf0[23:16], last_perf0[31:24], last_perf1);
      if (last_perf0[23:16] != 8'd1 || last_perf0[31:24] != 8'd1)
        misses++;
    end
    if (u_coef.handoffs_total != 0)
      bench_fail($sformatf("the lcu_change case made %0d handoffs, the run expects none", u_coef.handoffs_total));
    if (misses != 0)
      bench_fail($sformatf("%0d slices have a CU gap other than one cycle where no listed bubble applies", misses));
  endtask

  // SATURATED GAP
  // The consumer holds hdr_ready low for 600 cycles from a record 40 before the end of the workload's third slice,
  // whose second LCU holds only skip CUs. The decoder then waits at a CU's first bin with a full FIFO, so that CU's
  // gap counts more than 255 cycles raw and few without the FIFO-full cycles.
  task automatic test_gap_saturation();
    int stall_point;
    u_consumer.ready_one_in = 8;
    u_consumer.stall_cycles = 600;
    u_coef.ready_when_idle = 1;
    stall_point = slice_record_base[2] + slice_record_count[2] - 40;
    u_consumer.stall_after[stall_point] = 1;
    for (int s = 0; s < slice_total; s++) begin
      run_slice(s);
      if (s == 2) begin
        $display("slice 2: cu_gap_max %0d cu_gap_raw_max %0d", last_perf0[23:16], last_perf0[31:24]);
        if (last_perf0[31:24] != 8'd255)
          bench_fail($sformatf("cu_gap_raw_max %0d after a 600-cycle stall, not saturated at 255",
                               last_perf0[31:24]));
        if (int'(last_perf0[23:16]) > CU_GAP_LIMIT)
          bench_fail($sformatf("cu_gap_max %0d behind the stall is over %0d", last_perf0[23:16], CU_GAP_LIMIT));
      end
    end
    all_handoffs_made();
  endtask

  task automatic all_handoffs_made();
    if (u_coef.handoff_next != handoff_total)
      bench_fail($sformatf("%0d of the case's %0d residual handoffs were made", u_coef.handoff_next, handoff_total));
  endtask

  // Runs every slice of the case in order, or only the one that +slice names; gap_check holds cu_gap_max to its
  // limit.
  task automatic test_sequence(input bit gap_check);
    int lcu_max;
    int gap_max;
    int raw_max;
    lcu_max = 0;
    gap_max = 0;
    raw_max = 0;
    for (int s = 0; s < slice_total; s++) begin
      if (only_slice >= 0 && s != only_slice)
        continue;
      run_slice(s);
      if (slice_error[s] == 0) begin
        check_figures(s, lcu_max, gap_max, raw_max);
        if (gap_check && int'(last_perf0[23:16]) > CU_GAP_LIMIT)
          bench_fail($sformatf("cu_gap_max %0d in slice %0d is over %0d", last_perf0[23:16], s, CU_GAP_LIMIT));
      end
    end
    if (only_slice < 0)
      all_handoffs_made();
  endtask

  // CU GAPS BEHIND A FULL HEADER FIFO
  // For each bi-predicted AMVP CU of the case (a header and two MVD records), the consumer holds hdr_ready low from
  // the record that leaves exactly enough room for the records before it in the FIFO and the port register. The CU's
  // records then wait while the next CU decodes, and the CU after that one waits for them at its first bin. Stalls
  // closer than STALL_SPACING records run in different passes over the case.
  localparam int STALL_SPACING = 32;
  localparam int STALL_CYCLES = 400;

  task automatic test_fifo_full();
    int depth;
    int targets;
    int skipped;
    int pass_last [$];
    int target_pass [int];
    int lcu_max;
    int gap_max;
    int raw_max;

    // FIFO depth of the build, which the bench script passes
    if (!$value$plusargs("hdr_fifo_depth=%d", depth))
      bench_fail("test=fifo_full needs +hdr_fifo_depth=N");

    // stall points, spread over passes
    targets = 0;
    skipped = 0;
    for (int s = 0; s < slice_total; s++) begin
      int first;
      int last;
      first = slice_record_base[s];
      last = first + slice_record_count[s] - 1;
      for (int index = first; index + 2 <= last; index++) begin
        int stall_point;
        int pass;
        if (record_file[index][127:124] != 4'd2 || record_file[index + 1][127:124] != 4'd3
            || record_file[index + 2][127:124] != 4'd3)
          continue;
        stall_point = index - depth - 2;
        if (stall_point < first) begin
          skipped++;
          continue;
        end
        pass = 0;
        while (pass < pass_last.size() && stall_point - pass_last[pass] < STALL_SPACING)
          pass++;
        if (pass == pass_last.size())
          pass_last.push_back(stall_point);
        else
          pass_last[pass] = stall_point;
        target_pass[stall_point] = pass;
        targets++;
      end
    end
    $display("fifo_full: depth %0d, %0d bi-predicted CUs in %0d passes, %0d too close to their slice start", depth,
             targets, pass_last.size(), skipped);

    lcu_max = 0;
    gap_max = 0;
    raw_max = 0;
    u_consumer.ready_one_in = 8;
    u_consumer.stall_cycles = STALL_CYCLES;
    u_coef.ready_when_idle = 1;
    for (int pass = 0; pass < pass_last.size(); pass++) begin
      int pass_gap_max;
      pass_gap_max = 0;
      u_consumer.stall_after.delete();
      foreach (target_pass[point])
        if (target_pass[point] == pass)
          u_consumer.stall_after[point] = 1;
      for (int s = 0; s < slice_total; s++) begin
        run_slice(s);
        check_figures(s, lcu_max, pass_gap_max, raw_max);
      end
      $display("pass %0d: %0d stalls, cu_gap_max %0d", pass, u_consumer.stall_after.num(), pass_gap_max);
      if (pass_gap_max > gap_max)
        gap_max = pass_gap_max;
    end
    $display("FIGURE fifo_full_stalls %0d", targets);
    $display("FIGURE cu_gap_max %0d", gap_max);
    $display("FIGURE cu_gap_raw_max %0d", raw_max);
    if (gap_max > CU_GAP_LIMIT)
      bench_fail($sformatf("cu_gap_max %0d behind a full header FIFO is over %0d", gap_max, CU_GAP_LIMIT));
  endtask

  // SOURCE HOLD AFTER AN ERROR SLICE
  // Once the armed slice's end record is taken, the source offers no word for 400 cycles.
  bit hold_armed;
  bit hold_running;
  int hold_ends;
  int hold_last_word;
  int drops_open;                 // holds that began before the slice's bs_last word was sent

  initial begin
    hold_armed = 0;
    hold_running = 0;
    drops_open = 0;
    forever begin
      @(posedge clk);
      if (hold_armed && u_consumer.ends_seen != hold_ends) begin
        int valid_percent;
        hold_armed = 0;
        hold_running = 1;
        valid_percent = u_source.valid_percent;
        u_source.valid_percent = 0;
        if (u_source.next_word <= hold_last_word)
          drops_open++;
        repeat (400) @(posedge clk);
        u_source.valid_percent = valid_percent;
        hold_running = 0;
      end
    end
  end

  // A second pass over the case. Each good slice is sent with 1 to 4 extra words after its last word, which then
  // loses bs_last, so it ends with trailing data and the block drops words through the new bs_last word. After each
  // other error slice the source stops for a while, so that the next START can meet a drop that is not done.
  task automatic test_error_recovery();
    int padding;
    int padded;
    padding = 0;
    padded = 0;
    for (int s = 0; s < slice_total; s++) begin
      int last_word;
      last_word = (s + 1 < slice_total ? slice_stream_base[s + 1] : stream_total) - 1;
      if (slice_error[s] == 0 && u_source.next_word < last_word) begin
        padding = padding % 4 + 1;
        u_source.pad_after = last_word;
        u_source.pad_words = padding;
        u_consumer.forced_error = 4;
        run_slice(s);
        u_consumer.forced_error = 0;
        padded++;
      end else if (slice_error[s] != 0 && slice_error[s] != 1) begin
        hold_ends = u_consumer.ends_seen;
        hold_last_word = last_word;
        hold_armed = 1;
        run_slice(s);
      end else begin
        run_slice(s);
      end
    end
    while (hold_armed || hold_running)
      @(posedge clk);
    $display("error recovery: %0d slices with trailing words, %0d error slices left with words to drop", padded,
             drops_open);
    if (padded < 4 || drops_open == 0)
      bench_fail("the second pass over the error case sent too few padded slices or open drops");
  endtask

  // REFUSED COMMANDS
  // A command with a field that the block does not take ends at once with code 5 and drops its words through
  // bs_last, which the first pass sees done before the next START. A second pass stops the source after each refused
  // slice's end record, and after an error slice that a refused command follows, so that the drop is not done when
  // the end record is taken. STATUS may then show the slice done only once its bs_last word has been taken.
  task automatic test_refused();
    int refused;
    int followed;
    refused = 0;
    followed = 0;
    for (int s = 0; s < slice_total; s++)
      if (slice_error[s] == ERROR_REFUSED) begin
        refused++;
        if (s + 1 < slice_total && slice_error[s + 1] == 0)
          followed++;
      end
    if (refused == 0 || followed == 0)
      bench_fail($sformatf("the case has %0d refused commands, %0d of them followed by a good slice", refused,
                           followed));

    // First pass: each slice in error drops its words through bs_last with no further START.
    for (int s = 0; s < slice_total; s++) begin
      run_slice(s);
      if (slice_error[s] != 0 && s + 1 < slice_total) begin
        int waited;
        waited = 0;
        while (u_source.next_word < slice_stream_base[s + 1] && waited < 2000) begin
          @(posedge clk);
          waited++;
        end
        if (u_source.next_word < slice_stream_base[s + 1])
          bench_fail($sformatf("slice %0d in error took words only up to %0d of %0d before the next START", s,
                               u_source.next_word, slice_stream_base[s + 1]));
      end
    end
    all_handoffs_made();

    for (int s = 0; s < slice_total; s++) begin
      bit refused_next;
      refused_next = s + 1 < slice_total && slice_error[s + 1] == ERROR_REFUSED;
      if (slice_error[s] == ERROR_REFUSED || (slice_error[s] != 0 && refused_next)) begin
        hold_ends = u_consumer.ends_seen;
        hold_last_word = (s + 1 < slice_total ? slice_stream_base[s + 1] : stream_total) - 1;
        hold_armed = 1;
      end
      done_needs_lasts = slice_total + s + 1;
      run_slice(s);
    end
    done_needs_lasts = 0;
    while (hold_armed || hold_running)
      @(posedge clk);
    all_handoffs_made();
    $display("refused: %0d refused commands, %0d slices left words to drop when the source stopped", refused,
             drops_open);
    if (drops_open == 0)
      bench_fail("no slice of the second pass had words left to drop when the source stopped");
  endtask

  // ERROR SLICES WAITING FOR THEIR BS_LAST WORD
  // A first pass over the case keeps each slice's PERF1. Two more passes end every other slice, the odd ones and then
  // the even ones, while words through its bs_last word are still to come. A good slice, or one with a missing end or
  // trailing data, is sent with 40 extra words, the last of them with bs_last, and the source stops after the second,
  // so the slice ends with its own code or trailing data. Any other error slice stops the source when its end record
  // is taken, if its bs_last word is still to come. The source then waits DROP_WAIT cycles, and STATUS must read
  // busy until the bs_last word has been taken. The slices in between run as in the first pass and must show the same
  // PERF1, so that none of a drop is counted in the slice after it.
  localparam int DROP_WAIT = 3000;
  localparam int DROP_PAD_WORDS = 40;
  localparam int DROP_PAD_SENT = 2;

  task automatic test_error_drop();
    logic [31:0] reference [SLICE_MAX];
    int          issued;
    int          held;
    int          early;
    int          compared;
    int          differed;
    bit          released;

    u_source.valid_percent = 100;
    u_consumer.ready_one_in = 1;
    u_coef.immediate_percent = 100;
    for (int s = 0; s < slice_total; s++) begin
      run_slice(s);
      reference[s] = last_perf1;
    end
    issued = slice_total;

    held = 0;
    early = 0;
    compared = 0;
    differed = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int s = 0; s < slice_total; s++) begin
        int          ends_before;
        int          last_word;
        int          polls;
        bit          padded;
        logic [31:0] status;

        // slice between held ones
        if (s % 2 == pass) begin
          run_slice(s);
          issued++;
          compared++;
          if (last_perf1 != reference[s]) begin
            differed++;
            $display("slice %0d: PERF1 %0d, %0d in the first pass", s, last_perf1, reference[s]);
          end
          continue;
        end

        // held slice
        last_word = (s + 1 < slice_total ? slice_stream_base[s + 1] : stream_total) - 1;
        padded = slice_error[s] == 0 || slice_error[s] == 3 || slice_error[s] == 4;
        if (padded) begin
          u_source.pad_after = last_word;
          u_source.pad_words = DROP_PAD_WORDS;
          u_source.pad_hold = DROP_PAD_SENT;
          u_consumer.forced_error = slice_error[s] == 0 ? 4 : 0;
        end
        ends_before = u_consumer.ends_seen;
        issue_command(s);
        issued++;
        expect_busy(s);
        wait_slice_end(ends_before);
        released = 1;
        if (lasts_taken < issued) begin
          held++;
          u_source.valid_percent = 0;
          released = 0;
          fork
            begin
              repeat (DROP_WAIT) @(posedge clk);
              u_source.pad_hold = -1;
              u_source.valid_percent = 100;
              released = 1;
            end
          join_none
        end

        polls = 0;
        forever begin
          reg_read(REG_STATUS, status);
          if (!status[0])
            break;
          if (released)
            polls++;
          if (polls > 200)
            bench_fail($sformatf("STATUS still busy after slice %0d took its bs_last word", s));
        end
        if (lasts_taken < issued) begin
          early++;
          $display("slice %0d: STATUS %s with %0d of its words still to come", s, status_text(status),
                   padded ? DROP_PAD_WORDS - DROP_PAD_SENT : last_word + 1 - u_source.next_word);
        end
        collect_status(s, 0);
        u_consumer.forced_error = 0;
        u_source.pad_hold = -1;

        // The next slice may start while the source still waits, on a block that shows done too early.
        if (s + 1 < slice_total) begin
          run_slice(s + 1);
          issued++;
          compared++;
          if (last_perf1 != reference[s + 1]) begin
            differed++;
            $display("slice %0d: PERF1 %0d after a held slice, %0d in the first pass", s + 1, last_perf1,
                     reference[s + 1]);
          end
          s++;
        end
        while (!released)
          @(posedge clk);
      end
    end

    $display("error_drop: %0d slices held with words to drop, %0d showed done early, %0d of %0d PERF1 values differed",
             held, early, differed, compared);
    if (early != 0)
      bench_fail($sformatf("%0d slices showed done in STATUS before their bs_last word was taken", early));
    if (differed != 0)
      bench_fail($sformatf("%0d slices counted other cycles in PERF1 than in the first pass", differed));
    if (held < slice_total / 2 + 2)
      bench_fail($sformatf("only %0d slices were held with words to drop", held));
  endtask

  // SATURATED PERFORMANCE FIGURES
  // The slice is the good one with the longest run of records without residual in its last LCU, whose time ends at the
  // terminating bin. The consumer stops for 70,000 cycles after the second record of that run, which holds the LCU
  // time past 65,535 and the CU gap with cycles without room past 255. The slice then runs again with the source
  // leaving 1,200 cycles after each word, which holds a CU gap past 255. Each maximum must read its top value.
  localparam int PERF_CONSUMER_STALL = 70000;
  localparam int PERF_WORD_GAP = 1200;

  task automatic test_perf_saturation();
    int chosen_slice;
    int stall_point;
    int longest;

    chosen_slice = -1;
    stall_point = 0;
    longest = 0;
    for (int s = 0; s < slice_total; s++) begin
      int end_record;
      int last_lcu;
      int run;
      if (slice_error[s] != 0)
        continue;
      end_record = slice_record_base[s] + slice_record_count[s] - 1;
      last_lcu = slice_record_base[s];
      for (int r = slice_record_base[s]; r < end_record; r++)
        if (record_file[r][127:124] == 4'd1)
          last_lcu = r;
      run = 0;
      for (int r = last_lcu + 1; r < end_record; r++) begin
        if (record_hands_off(record_file[r]))
          run = 0;
        else
          run++;
        if (run > longest) begin
          chosen_slice = s;
          longest = run;
          stall_point = r - run + 2;
        end
      end
    end
    if (longest < 40)
      bench_fail("the case has no good slice with 40 records without residual in a row in its last LCU");

    // consumer stall
    while (next_slice != chosen_slice)
      run_slice(next_slice);
    stall_limit = PERF_CONSUMER_STALL + 1000;
    u_consumer.stall_cycles = PERF_CONSUMER_STALL;
    u_consumer.stall_after[stall_point] = 1;
    run_slice(chosen_slice);
    u_consumer.stall_after.delete();
    stall_limit = STALL_LIMIT;
    $display("consumer stall of %0d cycles in slice %0d: lcu_cycles_max %0d cu_gap_max %0d cu_gap_raw_max %0d",
             PERF_CONSUMER_STALL, chosen_slice, last_perf0[15:0], last_perf0[23:16], last_perf0[31:24]);
    if (last_perf0[15:0] != 16'hFFFF)
      bench_fail($sformatf("lcu_cycles_max %0d after a stall of %0d cycles", last_perf0[15:0], PERF_CONSUMER_STALL));
    if (last_perf0[31:24] != 8'hFF)
      bench_fail($sformatf("cu_gap_raw_max %0d after a stall of %0d cycles", last_perf0[31:24], PERF_CONSUMER_STALL));

    // source stall
    while (next_slice != chosen_slice)
      run_slice(next_slice);
    u_source.word_gap = PERF_WORD_GAP;
    run_slice(chosen_slice);
    u_source.word_gap = 0;
    $display("source gap of %0d cycles in slice %0d: lcu_cycles_max %0d cu_gap_max %0d cu_gap_raw_max %0d",
             PERF_WORD_GAP, chosen_slice, last_perf0[15:0], last_perf0[23:16], last_perf0[31:24]);
    if (last_perf0[23:16] != 8'hFF)
      bench_fail($sformatf("cu_gap_max %0d with %0d cycles after each word", last_perf0[23:16], PERF_WORD_GAP));
  endtask

  // SATURATED SLICE COUNT
  // No run lasts 2^32 cycles, so in this run the core checks of make bench place the slice counter at the start value
  // that perf1_preset names, in the cycle after the slice start. Sign-off's bench has no core checks and does not take
  // this run. Every slice of the case runs four times: as it is, then from 2^32 - 256, 2^32 - 1 - N and 2^32 - 2 - N,
  // where N is the slice's PERF1 in the first pass. PERF1 must read 2^32 - 1 when the count passes the top, exactly
  // 2^32 - 1 when it ends on it and exactly 2^32 - 2 one below it.
  task automatic test_perf1_saturation();
    logic [31:0] reference [SLICE_MAX];
    longint      preset;
    longint      expected;
    int          passed_top;

    for (int s = 0; s < slice_total; s++) begin
      run_slice(s);
      reference[s] = last_perf1;
    end

    passed_top = 0;
    for (int pass = 1; pass <= 3; pass++) begin
      for (int s = 0; s < slice_total; s++) begin
        case (pass)
          1: preset = 64'hFFFF_FF00;
          2: preset = 64'hFFFF_FFFF - longint'(reference[s]);
          default: preset = 64'hFFFF_FFFE - longint'(reference[s]);
        endcase
        expected = preset + longint'(reference[s]);
        if (expected > 64'hFFFF_FFFF) begin
          expected = 64'hFFFF_FFFF;
          passed_top++;
        end
        perf1_preset = slice_error[s] == 0 ? preset : -1;
        run_slice(s);
        perf1_preset = -1;
        if (slice_error[s] != 0)
          continue;
        $display("slice %0d pass %0d: PERF1 %0d from 0x%08h after %0d cycles, expected %0d", s, pass, last_perf1,
                 preset, reference[s], expected);
        if (longint'(last_perf1) != expected)
          bench_fail($sformatf("PERF1 %0d in slice %0d from a start of 0x%08h, expected %0d", last_perf1, s, preset,
                               expected));
      end
    end
    if (passed_top == 0)
      bench_fail("no slice of the case counts past 255 cycles, so the count never passes the top");
  endtask

  // RETURN SHORT OF THE RAW SAMPLES
  // The coefficient decoder returns P one bit short of the raw samples of a handoff, after 0, 40 and 200 cycles. The
  // block must decode no further bin and make no further handoff, and end the slice with code 2. The handoff taken is
  // a raw luma one that the next handoff follows with raw chroma, where a late check shows at once.
  task automatic test_short_return();
    int chosen_slice;
    int chosen_handoff;
    int latencies [3] = '{0, 40, 200};

    chosen_slice = -1;
    chosen_handoff = -1;
    for (int s = 0; s < slice_total && chosen_handoff < 0; s++) begin
      if (slice_error[s] != 0)
        continue;
      for (int h = slice_handoff_base[s]; h + 1 < slice_handoff_base[s] + slice_handoff_count[s]; h++)
        if (handoff_file[h][172] && handoff_file[h + 1][173:172] == 2'b10) begin
          chosen_slice = s;
          chosen_handoff = h;
          break;
        end
    end
    if (chosen_handoff < 0)
      bench_fail("the case has no raw luma handoff followed by a raw chroma one");
    $display("short return on handoff %0d of slice %0d", chosen_handoff - slice_handoff_base[chosen_slice],
             chosen_slice);

    u_coef.ready_when_idle = 1;
    foreach (latencies[i]) begin
      int handoff_count;
      while (next_slice != chosen_slice)
        run_slice(next_slice);
      handoff_count = slice_handoff_count[chosen_slice];
      slice_handoff_count[chosen_slice] = -1;
      u_coef.short_return = chosen_handoff;
      u_coef.short_latency = latencies[i];
      u_coef.short_returned = 0;
      u_consumer.forced_error = 2;
      run_slice(chosen_slice);
      u_consumer.forced_error = 0;
      slice_handoff_count[chosen_slice] = handoff_count;
      u_coef.short_return = -1;
      if (!u_coef.short_returned)
        bench_fail($sformatf("the short return after %0d cycles was not taken", latencies[i]));
      u_coef.short_returned = 0;
      if (u_coef.slice_handoffs != chosen_handoff - slice_handoff_base[chosen_slice] + 1)
        bench_fail($sformatf("%0d handoffs in the slice, expected %0d", u_coef.slice_handoffs,
                             chosen_handoff - slice_handoff_base[chosen_slice] + 1));
    end
    run_slice(next_slice);
  endtask

  // RETURN PAST THE SLICE END
  // Each error slice of the case ends inside the raw samples of a handoff, so its return lies past the slice's last
  // word. Raw handoffs return after 0, 40 and 200 cycles, the later ones after the window has skipped onto that word.
  // The block must keep coef_rx_ready at 1 until the return, end the slice with code 2 only after it, and decode the
  // good slice behind it.
  task automatic test_raw_past_end();
    int latencies [3] = '{0, 40, 200};
    int error_slices;

    error_slices = 0;
    for (int s = 0; s < slice_total; s++)
      if (slice_error[s] == ERROR_BAD_POSITION)
        error_slices++;
    if (error_slices == 0)
      bench_fail("the case has no slice that ends inside raw samples");

    u_coef.ready_when_idle = 1;
    foreach (latencies[i]) begin
      u_coef.raw_latency = latencies[i];
      for (int s = 0; s < slice_total; s++) begin
        longint returns_before;
        returns_before = last_return_cycle;
        run_slice(s);
        if (slice_error[s] != ERROR_BAD_POSITION)
          continue;
        if (last_return_cycle == returns_before)
          bench_fail($sformatf("slice %0d ended without the return of its last handoff (raw returns after %0d cycles)",
                               s, latencies[i]));
        if (u_consumer.last_end_cycle <= last_return_cycle)
          bench_fail($sformatf("slice end record of slice %0d in cycle %0d, not after the return in cycle %0d",
                               s, u_consumer.last_end_cycle, last_return_cycle));
      end
    end
    u_coef.raw_latency = -1;
    $display("%0d slices ended inside raw samples at each of 3 return delays, %0d handoffs with raw planes",
             error_slices, u_coef.raw_handoffs);
  endtask

  // SEQUENCE REGISTERS WRITTEN WHILE A SLICE RUNS
  // SEQ0 and SEQ1 are written with other values right behind an even slice's START and while an odd slice decodes.
  // The writes complete with OKAY and are dropped, so each slice decodes on the values written before its START, and
  // a slice whose sequence fields equal those of the slice before starts without writing them again.
  task automatic test_sequence_write();
    ahb_request_t  requests[$];
    ahb_response_t responses[$];
    int            ends_before;
    int            kept;
    kept = 0;
    for (int s = 0; s < slice_total; s++) begin
      bit rewrite;
      rewrite = s == 0 || slice_seq0[s] != slice_seq0[s - 1] || slice_seq1[s] != slice_seq1[s - 1];
      ends_before = u_consumer.ends_seen;
      u_consumer.begin_slice(s);
      u_coef.begin_slice(s);
      if (rewrite) begin
        write_configuration(s);
      end else begin
        reg_write(REG_CFG0, command_cfg0(s));
        reg_write(REG_CFG1, slice_cfg1[s]);
        reg_write(REG_CFG2, slice_cfg2[s]);
        kept++;
      end

      requests = {};
      if (s % 2 == 0) begin
        requests.push_back(ahb_access(1'b1, REG_CTRL, 32'h1));
        requests.push_back(ahb_access(1'b1, REG_SEQ0, ~slice_seq0[s]));
        requests.push_back(ahb_access(1'b1, REG_SEQ1, ~slice_seq1[s]));
        slice_start_cycle = clk_cycles;
        slice_start_residual = u_coef.residual_cycles;
        ahb_batch(requests, responses);
        traffic_expected = 1;
      end else begin
        u_consumer.ready_hold = 1;
        reg_write(REG_CTRL, 32'h1);
        slice_start_cycle = clk_cycles;
        slice_start_residual = u_coef.residual_cycles;
        traffic_expected = 1;
        while (!hdr_valid)
          @(posedge clk);
        requests.push_back(ahb_access(1'b1, REG_SEQ1, ~slice_seq1[s]));
        requests.push_back(ahb_access(1'b1, REG_SEQ0, ~slice_seq0[s]));
        requests.push_back(ahb_access(1'b0, REG_STATUS));
        ahb_batch(requests, responses);
        if (!responses[2].rdata[0])
          bench_fail($sformatf("slice %0d not busy while SEQ0 and SEQ1 were written: %s", s,
                               status_text(responses[2].rdata)));
        u_consumer.ready_hold = 0;
      end
      foreach (responses[k])
        if (responses[k].error || (responses[k].waits != 0 && requests[k].write))
          bench_fail($sformatf("transfer %0d to 0x%03h while slice %0d was pending or in flight: error %b after %0d waits",
                               k, requests[k].address, s, responses[k].error, responses[k].waits));
      reg_expect(REG_SEQ0, SEQ0_MASK, slice_seq0[s], "SEQ0 after a write while busy");
      reg_expect(REG_SEQ1, SEQ1_MASK, slice_seq1[s], "SEQ1 after a write while busy");
      finish_slice(s, ends_before, 0);
      expect_configuration(s, "after the slice");
    end
    all_handoffs_made();
    $display("sequence_write: %0d slices, %0d of them started on the sequence registers of the slice before",
             slice_total, kept);
    if (kept == 0)
      bench_fail("no slice of the case starts on the sequence registers of the slice before");
  endtask

  task automatic test_coef_stall();
    for (int s = 0; s < slice_total; s++) begin
      if (s % 2 == 0) begin
        u_coef.stall_percent = 3;
        u_coef.stall_max = 300;
        u_coef.immediate_percent = 10;
        u_coef.latency_max = 200;
      end else begin
        u_coef.stall_percent = 0;
        u_coef.immediate_percent = 100;
      end
      run_slice(s);
    end
    $display("coefficient decoder: %0d handoffs, %0d immediate returns, coef_tx held %0d cycles, coef_rx held %0d cycles",
             u_coef.handoffs_total, u_coef.immediate_returns, u_coef.tx_held_cycles, u_coef.rx_held_cycles);
    if (u_coef.handoffs_total == 0 || u_coef.immediate_returns == 0 || u_coef.tx_held_cycles == 0)
      bench_fail("the case gave the coefficient decoder model too few handoffs to stall");
  endtask

  task automatic test_registers();
    ahb_request_t  no_requests[$];
    ahb_request_t  requests[$];
    ahb_response_t responses[$];
    ahb_request_t  request;
    logic [31:0]   status;
    logic [11:0]   unmapped [6] = '{12'h030, 12'h034, 12'h03C, 12'h100, 12'h800, 12'hFFC};
    int            ends_before;

    // read and write masks; CFG0 bits 11 to 14 are retired
    reg_write(REG_CFG0, 32'hFFFF_FFFF);
    reg_expect(REG_CFG0, '1, CFG0_MASK, "CFG0 ones");
    reg_write(REG_CFG0, 32'h0008_7A55);
    reg_expect(REG_CFG0, '1, 32'h0008_0255, "CFG0 pattern");
    reg_write(REG_CFG0, 32'h0000_2A55);
    reg_expect(REG_CFG0, '1, 32'h0000_0255, "CFG0 pattern");
    reg_write(REG_SEQ0, 32'hFFFF_FFFF);
    reg_expect(REG_SEQ0, '1, SEQ0_MASK, "SEQ0 ones");
    reg_write(REG_SEQ0, 32'h5A5A_A5A5);
    reg_expect(REG_SEQ0, '1, 32'h5A5A_A5A5 & SEQ0_MASK, "SEQ0 pattern");
    reg_write(REG_SEQ1, 32'hFFFF_FFFF);
    reg_expect(REG_SEQ1, '1, SEQ1_MASK, "SEQ1 ones");
    reg_write(REG_SEQ1, 32'hA5A5_5A5A);
    reg_expect(REG_SEQ1, '1, 32'hA5A5_5A5A & SEQ1_MASK, "SEQ1 pattern");
    reg_expect(REG_SEQ0, '1, 32'h5A5A_A5A5 & SEQ0_MASK, "SEQ0 after a SEQ1 write");
    reg_write(REG_CFG1, 32'hFFFF_FFFF);
    reg_expect(REG_CFG1, '1, 32'h007F_3F3F, "CFG1 ones");
    reg_write(REG_CFG1, 32'h0015_2A15);
    reg_expect(REG_CFG1, '1, 32'h0015_2A15, "CFG1 pattern");
    reg_write(REG_CFG2, 32'hFFFF_FFFF);
    reg_expect(REG_CFG2, 32'h03FF_FFFF, 32'h03FF_FFFF, "CFG2 ones");
    reg_write(REG_CFG2, 32'h0155_AA55);
    reg_expect(REG_CFG2, 32'h03FF_FFFF, 32'h0155_AA55, "CFG2 pattern");
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_ENABLE, 32'h7, 32'h7, "IRQ_ENABLE ones");
    reg_write(REG_IRQ_ENABLE, 32'h2);
    reg_expect(REG_IRQ_ENABLE, 32'h7, 32'h2, "IRQ_ENABLE pattern");

    // read-only registers ignore writes, CTRL reads 0
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, '1, ID_VALUE, "ID after a write");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, '1, '0, "STATUS after a write");
    reg_write(REG_PERF0, 32'hFFFF_FFFF);
    reg_write(REG_PERF1, 32'hFFFF_FFFF);
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    reg_expect(REG_CTRL, '1, '0, "CTRL");
    reg_expect(REG_STATUS, '1, '0, "STATUS after CTRL without START");

    // unmapped addresses: two-cycle ERROR, reads and writes, then a mapped read
    foreach (unmapped[i]) begin
      requests = {};
      requests.push_back(ahb_access(1'b1, unmapped[i], 32'h1234_5678));
      requests.push_back(ahb_access(1'b0, unmapped[i]));
      requests.push_back(ahb_access(1'b0, REG_ID));
      ahb_batch(requests, responses);
      for (int k = 0; k < 2; k++)
        if (!responses[k].error || responses[k].waits != 1)
          bench_fail($sformatf("%s of unmapped 0x%03h: error %b after %0d wait cycles, expected ERROR after 1",
                               k == 0 ? "write" : "read", unmapped[i], responses[k].error, responses[k].waits));
      if (responses[2].error || responses[2].rdata !== ID_VALUE)
        bench_fail($sformatf("ID read after an ERROR response gave 0x%08h", responses[2].rdata));
    end

    // IDLE and BUSY get zero-wait OKAY, also at unmapped addresses
    requests = {};
    request = ahb_access(1'b1, REG_CFG0, 32'h0000_0001);
    request.trans = HTRANS_IDLE;
    requests.push_back(request);
    request.trans = HTRANS_BUSY;
    requests.push_back(request);
    request = ahb_access(1'b0, 12'h100);
    request.trans = HTRANS_IDLE;
    requests.push_back(request);
    request.trans = HTRANS_BUSY;
    requests.push_back(request);
    ahb_batch(requests, responses);
    foreach (responses[k])
      if (responses[k].error || responses[k].waits != 0)
        bench_fail($sformatf("IDLE or BUSY transfer %0d: error %b after %0d waits", k, responses[k].error,
                             responses[k].waits));
    reg_expect(REG_CFG0, CFG0_MASK, 32'h0000_0255, "CFG0 after IDLE and BUSY writes");

    // back to back, with a read right after a write to the same register
    requests = {};
    requests.push_back(ahb_access(1'b1, REG_CFG0, 32'h0000_1234));
    requests.push_back(ahb_access(1'b1, REG_CFG1, 32'h0021_0304));
    requests.push_back(ahb_access(1'b1, REG_CFG2, 32'h0010_0002));
    requests.push_back(ahb_access(1'b0, REG_CFG0));
    requests.push_back(ahb_access(1'b0, REG_CFG1));
    requests.push_back(ahb_access(1'b0, REG_CFG2));
    requests.push_back(ahb_access(1'b1, REG_IRQ_ENABLE, 32'h5));
    requests.push_back(ahb_access(1'b0, REG_IRQ_ENABLE));
    requests.push_back(ahb_access(1'b1, REG_IRQ_ENABLE, 32'h3));
    requests.push_back(ahb_access(1'b0, REG_IRQ_ENABLE));
    requests.push_back(ahb_access(1'b0, REG_ID));
    requests.push_back(ahb_access(1'b1, REG_SEQ0, 32'h0083_1125));
    requests.push_back(ahb_access(1'b0, REG_SEQ0));
    requests.push_back(ahb_access(1'b1, REG_SEQ1, 32'h0061_5347));
    requests.push_back(ahb_access(1'b0, REG_SEQ1));
    requests.push_back(ahb_access(1'b0, REG_SEQ0));
    ahb_batch(requests, responses);
    irq_enable = 3'h3;
    foreach (responses[k])
      if (responses[k].error)
        bench_fail($sformatf("back-to-back transfer %0d got ERROR", k));
    if (responses[3].rdata != 32'h0000_0234 || responses[4].rdata != 32'h0021_0304
        || (responses[5].rdata & 32'h03FF_FFFF) != 32'h0010_0002)
      bench_fail($sformatf("back-to-back CFG reads gave 0x%08h 0x%08h 0x%08h", responses[3].rdata,
                           responses[4].rdata, responses[5].rdata));
    if (responses[7].rdata[2:0] != 3'h5 || responses[9].rdata[2:0] != 3'h3)
      bench_fail($sformatf("IRQ_ENABLE read right after its write gave %0d and %0d, expected 5 and 3",
                           responses[7].rdata[2:0], responses[9].rdata[2:0]));
    if (responses[10].rdata !== ID_VALUE)
      bench_fail("back-to-back ID read");
    if (responses[12].rdata !== 32'h0083_1125 || responses[14].rdata !== 32'h0061_5347
        || responses[15].rdata !== 32'h0083_1125)
      bench_fail($sformatf("SEQ0 and SEQ1 read right after their writes gave 0x%08h 0x%08h 0x%08h", responses[12].rdata,
                           responses[14].rdata, responses[15].rdata));

    // SEQ transfers, and sub-word sizes acting on the whole word
    requests = {};
    request = ahb_access(1'b1, REG_CFG0, 32'h0000_0765);
    requests.push_back(request);
    request = ahb_access(1'b1, REG_CFG1, 32'h0003_0201);
    request.trans = HTRANS_SEQ;
    requests.push_back(request);
    request = ahb_access(1'b1, REG_CFG2, 32'h0020_0005);
    request.trans = HTRANS_SEQ;
    requests.push_back(request);
    request = ahb_access(1'b1, REG_IRQ_ENABLE, 32'h0000_0006);
    request.size = 3'd0;
    requests.push_back(request);
    request = ahb_access(1'b0, REG_ID);
    request.size = 3'd1;
    requests.push_back(request);
    ahb_batch(requests, responses);
    irq_enable = 3'h6;
    if (responses[4].rdata !== ID_VALUE)
      bench_fail($sformatf("halfword read of ID gave 0x%08h", responses[4].rdata));
    reg_expect(REG_CFG0, CFG0_MASK, 32'h0000_0765, "CFG0 by NONSEQ");
    reg_expect(REG_CFG1, '1, 32'h0003_0201, "CFG1 by SEQ");
    reg_expect(REG_CFG2, CFG2_MASK, 32'h0020_0005, "CFG2 by SEQ");
    reg_expect(REG_IRQ_ENABLE, 32'h7, 32'h6, "IRQ_ENABLE by byte write");

    // Transfers to another slave, whose data phases hold hready low, must not
    // reach this slave, and an address phase held by hready low is taken once,
    // with the write data of its own data phase.
    requests = {};
    request = ahb_access(1'b1, REG_CFG0, 32'h0000_0111);
    request.select = 1'b0;
    request.other_waits = 8'd3;
    requests.push_back(request);
    requests.push_back(ahb_access(1'b1, REG_CFG1, 32'h0004_0506));
    request = ahb_access(1'b0, REG_CFG1);
    request.select = 1'b0;
    request.other_waits = 8'd2;
    requests.push_back(request);
    requests.push_back(ahb_access(1'b0, REG_CFG1));
    request = ahb_access(1'b1, REG_CFG1, 32'h0000_0707);
    request.select = 1'b0;
    request.other_waits = 8'd4;
    requests.push_back(request);
    requests.push_back(ahb_access(1'b0, REG_CFG0));
    ahb_batch(requests, responses);
    if (responses[3].rdata !== 32'h0004_0506)
      bench_fail($sformatf("CFG1 read behind wait states gave 0x%08h, expected 0x00040506", responses[3].rdata));
    if ((responses[5].rdata & CFG0_MASK) != 32'h0765)
      bench_fail($sformatf("CFG0 changed by a transfer to another slave: 0x%08h", responses[5].rdata));
    reg_expect(REG_CFG1, '1, 32'h0004_0506, "CFG1 after a write to another slave");

    // interrupt enable and RW1C on a real slice end
    reg_write(REG_IRQ_ENABLE, 32'h0);
    ends_before = u_consumer.ends_seen;
    issue_command(0);
    expect_busy(0);

    // START while busy is refused, and the slice in flight goes on
    reg_write(REG_CTRL, 32'h1);
    reg_read(REG_STATUS, status);
    if (!status[0] || !status[4])
      bench_fail($sformatf("START while busy not refused: %s", status_text(status)));
    reg_expect(REG_IRQ_STATUS, 32'h4, 32'h4, "command interrupt after a refused START");
    if (irq !== 1'b0)
      bench_fail("irq set with IRQ_ENABLE 0");

    // parameter writes while busy complete with OKAY and leave the registers as they were
    requests = {};
    requests.push_back(ahb_access(1'b1, REG_CFG0, ~slice_cfg0[0]));
    requests.push_back(ahb_access(1'b1, REG_CFG1, ~slice_cfg1[0]));
    requests.push_back(ahb_access(1'b1, REG_CFG2, ~slice_cfg2[0]));
    requests.push_back(ahb_access(1'b1, REG_SEQ0, ~slice_seq0[0]));
    requests.push_back(ahb_access(1'b1, REG_SEQ1, ~slice_seq1[0]));
    ahb_batch(requests, responses);
    foreach (responses[k])
      if (responses[k].error || responses[k].waits != 0)
        bench_fail($sformatf("parameter write %0d while busy: error %b after %0d waits", k, responses[k].error,
                             responses[k].waits));
    reg_read(REG_STATUS, status);
    if (!status[0])
      bench_fail($sformatf("slice 0 ended before the locked writes were checked: %s", status_text(status)));
    expect_configuration(0, "after a write while busy");
    wait_slice_end(ends_before);

    begin
      int polls;
      logic [31:0] pending;
      polls = 0;
      forever begin
        reg_read(REG_STATUS, status);
        if (status[31:16] == 16'd1 && !status[0])
          break;
        polls++;
        if (polls > 200)
          bench_fail($sformatf("STATUS does not show the end of slice 0: %s", status_text(status)));
      end
      ahb_slices = 1;
      reg_expect(REG_IRQ_STATUS, 32'h7, 32'h5, "IRQ_STATUS after a slice with a refused START");
      repeat (3) @(posedge hclk);
      if (irq !== 1'b0)
        bench_fail("irq set with IRQ_ENABLE 0");
      reg_write(REG_IRQ_ENABLE, 32'h1);
      repeat (3) @(posedge hclk);
      if (irq !== 1'b1)
        bench_fail("irq clear with slice done pending and enabled");
      reg_write(REG_IRQ_ENABLE, 32'h4);
      repeat (3) @(posedge hclk);
      if (irq !== 1'b1)
        bench_fail("irq clear with command interrupt pending and enabled");
      reg_write(REG_IRQ_STATUS, 32'h0);
      reg_expect(REG_IRQ_STATUS, 32'h7, 32'h5, "IRQ_STATUS after writing 0");
      reg_write(REG_IRQ_STATUS, 32'h4);
      reg_expect(REG_IRQ_STATUS, 32'h7, 32'h1, "IRQ_STATUS after clearing bit 2");
      repeat (3) @(posedge hclk);
      if (irq !== 1'b0)
        bench_fail("irq set after its only enabled source was cleared");
      reg_write(REG_IRQ_STATUS, 32'h2);
      reg_expect(REG_IRQ_STATUS, 32'h7, 32'h1, "IRQ_STATUS after clearing bit 1");
      reg_write(REG_IRQ_STATUS, 32'h1);
      reg_expect(REG_IRQ_STATUS, 32'h7, 32'h0, "IRQ_STATUS after clearing bit 0");
      reg_read(REG_PERF0, pending);
      if (pending[15:0] == 0)
        bench_fail("PERF0 is 0 after a slice");
      reg_read(REG_PERF1, pending);
      if (pending == 0)
        bench_fail("PERF1 is 0 after a slice");
      u_coef.end_slice();
    end

    // parameter writes right behind an accepted START leave its command and the registers unchanged
    reg_write(REG_IRQ_ENABLE, 32'h7);
    ends_before = u_consumer.ends_seen;
    u_consumer.begin_slice(1);
    u_coef.begin_slice(1);
    write_configuration(1);
    requests = {};
    requests.push_back(ahb_access(1'b1, REG_CTRL, 32'h1));
    requests.push_back(ahb_access(1'b1, REG_SEQ0, ~slice_seq0[1]));
    requests.push_back(ahb_access(1'b1, REG_SEQ1, ~slice_seq1[1]));
    requests.push_back(ahb_access(1'b1, REG_CFG0, ~slice_cfg0[1]));
    requests.push_back(ahb_access(1'b1, REG_CFG1, ~slice_cfg1[1]));
    requests.push_back(ahb_access(1'b1, REG_CFG2, ~slice_cfg2[1]));
    // START is the first transfer of the batch, so the slice's window opens before the batch, not after the
    // writes behind it, which can end after the core has captured the command.
    slice_start_cycle = clk_cycles;
    slice_start_residual = u_coef.residual_cycles;
    ahb_batch(requests, responses);
    traffic_expected = 1;
    finish_slice(1, ends_before, 0);
    expect_configuration(1, "after writes right behind START");

    // the following slices with every interrupt enabled
    for (int s = 2; s < slice_total; s++)
      run_slice(s);

    // The parameter registers have no reset and keep their values through an AHB reset.
    @(posedge hclk);
    ahb_reset_pulse(2, no_requests, responses);
    expect_configuration(slice_total - 1, "after an AHB reset");
  endtask

  task automatic test_core_reset();
    logic [31:0] status;
    int          index;
    int          ends_before;

    run_slice(0);

    // a core reset with a residual handoff outstanding
    index = 1;
    while (slice_handoff_count[index] <= 0) begin
      index = following_slice(index);
      if (index == 0)
        bench_fail("the case has no slice with a residual");
    end
    for (int s = 1; s < index; s++)
      run_slice(s);
    u_coef.hold_returns = 1;
    issue_command(index);
    expect_busy(index);
    while (!u_coef.outstanding)
      @(posedge clk);
    repeat (7) @(posedge clk);
    #(clk_period * 0.37);
    core_reset_assert(index);
    u_coef.hold_returns = 0;

    // Registers work while the core is in reset, and START is refused. CFG0
    // is written once the killed slice no longer counts as busy.
    reg_expect(REG_ID, '1, ID_VALUE, "ID during core reset");
    reg_write(REG_IRQ_ENABLE, 32'h3);
    reg_expect(REG_IRQ_ENABLE, 32'h7, 32'h3, "IRQ_ENABLE during core reset");
    reg_write(REG_IRQ_ENABLE, 32'h7);
    repeat (20) @(posedge hclk);
    reg_expect(REG_STATUS, 32'h1, 32'h0, "busy during core reset");
    reg_write(REG_CFG0, 32'h0000_1555);
    reg_expect(REG_CFG0, CFG0_MASK, 32'h0000_1555, "CFG0 during core reset");
    if (!release_2_0) begin
      reg_write(REG_SEQ1, ~slice_seq1[index]);
      reg_expect(REG_SEQ1, SEQ1_MASK, ~slice_seq1[index], "SEQ1 during core reset");
    end
    irq_clear();
    reg_write(REG_CFG0, command_cfg0(index));
    reg_write(REG_CTRL, 32'h1);
    reg_read(REG_STATUS, status);
    if (!status[4] || status[0])
      bench_fail($sformatf("START during core reset not refused: %s", status_text(status)));
    reg_expect(REG_IRQ_STATUS, 32'h4, 32'h4, "command interrupt after START during core reset");
    irq_expect("after START during core reset");
    irq_clear();
    repeat (30) @(posedge clk);

    // release at a phase unrelated to either clock, and START in the first hclk cycle after
    write_configuration(index);
    @(posedge hclk);
    #(HCLK_PERIOD * 0.45);
    rst_n = 1'b1;
    ends_before = u_consumer.ends_seen;
    start_retrying(index, 1'b0);
    finish_slice(index, ends_before, -1);

    // a short reset while a header waits for hdr_ready and words wait on bs_ready
    index = next_slice;
    u_consumer.ready_hold = 1;
    issue_command(index);
    while (!hdr_valid)
      @(posedge clk);
    repeat (20) @(posedge clk);
    #(clk_period * 0.81);
    core_reset_pulse(index, clk_period * 1.5);
    u_consumer.ready_hold = 0;
    settle_status(status);
    ends_before = u_consumer.ends_seen;
    start_retrying(index);
    finish_slice(index, ends_before, -1);

    // a reset while idle, then the remaining slices
    @(posedge clk);
    #(clk_period * 0.5);
    core_reset_pulse(next_slice, clk_period * 3.2);
    settle_status(status);
    for (int s = next_slice; s < slice_total; s++)
      run_slice(s);
  endtask

  task automatic test_ahb_reset();
    ahb_request_t  requests[$];
    ahb_response_t responses[$];
    int            index;
    int            ends_before;
    realtime       offsets [4] = '{0.15, 0.8, 1.45, 2.2};

    run_slice(0);

    // An AHB reset while a slice is decoded. Holding hdr_ready low keeps the
    // slice in flight until well after the reset.
    index = 1;
    ends_before = u_consumer.ends_seen;
    u_consumer.ready_hold = 1;
    issue_command(index);
    expect_busy(index);
    while (!hdr_valid)
      @(posedge clk);
    // A write and a read in the first cycle after the reset, then other
    // parameters. Whether CFG writes are taken while busy is left open.
    requests = {};
    requests.push_back(ahb_access(1'b1, REG_IRQ_ENABLE, 32'h7));
    requests.push_back(ahb_access(1'b0, REG_IRQ_ENABLE));
    requests.push_back(ahb_access(1'b1, REG_CFG0, ~slice_cfg0[index]));
    requests.push_back(ahb_access(1'b0, REG_STATUS));
    if (!release_2_0)
      requests.push_back(ahb_access(1'b1, REG_SEQ0, ~slice_seq0[index]));
    @(posedge hclk);
    ahb_reset_pulse(3, requests, responses);
    foreach (responses[k])
      if (responses[k].error)
        bench_fail($sformatf("transfer %0d after the AHB reset got ERROR", k));
    if (responses[1].rdata[2:0] != 3'h7)
      bench_fail($sformatf("IRQ_ENABLE written in the first cycle after the AHB reset reads %0d", responses[1].rdata[2:0]));
    irq_enable = 3'h7;
    if (responses[3].rdata[31:16] != 0)
      bench_fail($sformatf("STATUS after the AHB reset: %s", status_text(responses[3].rdata)));
    reg_write(REG_CFG1, ~slice_cfg1[index]);
    reg_write(REG_CFG2, ~slice_cfg2[index]);
    if (!release_2_0)
      reg_write(REG_SEQ1, ~slice_seq1[index]);
    repeat (50) @(posedge hclk);
    u_consumer.ready_hold = 0;

    // the slice completes on the parameters it captured
    finish_slice(index, ends_before, -1);
    run_slice(next_slice);

    // an AHB reset while idle, with a command in the first cycles after it
    index = next_slice;
    ends_before = u_consumer.ends_seen;
    u_consumer.begin_slice(index);
    u_coef.begin_slice(index);
    requests = {};
    push_configuration(requests, index);
    requests.push_back(ahb_access(1'b1, REG_IRQ_ENABLE, 32'h7));
    requests.push_back(ahb_access(1'b1, REG_CTRL, 32'h1));
    @(posedge hclk);
    ahb_reset_pulse(1, requests, responses);
    irq_enable = 3'h7;
    slice_start_cycle = clk_cycles;
    slice_start_residual = u_coef.residual_cycles;
    traffic_expected = 1;
    foreach (responses[k])
      if (responses[k].error)
        bench_fail($sformatf("transfer %0d after the AHB reset got ERROR", k));
    expect_busy(index);
    finish_slice(index, ends_before, 0);
    for (int s = next_slice; s < slice_total && s != 0; s++)
      run_slice(s);

    // CFG held through an AHB reset right after START, with noise on the bus
    for (int reset_edge = 1; reset_edge <= 6; reset_edge++)
      foreach (offsets[k])
        crossing_parameters(reset_edge, offsets[k], 1 + (reset_edge + k) % 3);

    // START behind an AHB reset while an older slice runs or has ended in it
    restart_in_flight(0);
    restart_in_flight(3);
    restart_in_flight(20);
    restart_status_lost();
  endtask

  // One reset of either domain at a given hclk edge after the START write, or
  // after the slice end record. Each is followed by a slice that must decode.
  task automatic crossing_command(input bit core, input int delay, input bit short_pulse);
    ahb_request_t  no_requests[$];
    ahb_response_t responses[$];
    logic [31:0] status;
    logic [31:0] pending;
    int          index;
    int          ends_before;
    bit          ran;

    index = next_slice;
    ends_before = u_consumer.ends_seen;
    if (core && delay == 0) begin
      // the core enters reset during the data phase of the START write
      u_consumer.begin_slice(index);
      u_coef.begin_slice(index);
      write_configuration(index);
      u_ahb.post_single(1'b1, REG_CTRL, 32'h1, '0, "");
      do
        @(posedge hclk);
      while (!(hsel && htrans[1] && haddr == REG_CTRL && hready));
      #(HCLK_PERIOD * 0.3);
      core_reset_assert(index);
      ahb_wait();
    end else begin
      issue_command(index);
      repeat (delay) @(posedge hclk);
      if (core) begin
        #(clk_period * (0.1 + 0.13 * delay));
        core_reset_assert(index);
      end
    end
    if (core) begin
      #(short_pulse ? clk_period * 1.5 : clk_period * 30.0);
      rst_n = 1'b1;
      settle_status(status);
      reg_read(REG_IRQ_STATUS, pending);
      $display("core reset %s, %s: %s, IRQ_STATUS 0x%0h",
               delay == 0 ? "in the START data phase" : $sformatf("%0d hclk after START", delay),
               short_pulse ? "short" : "long", status_text(status), pending[2:0]);
      if (delay == 0 && (!pending[2] || !(status[3] || status[4])))
        bench_fail("START written while the core enters reset is neither aborted nor refused");
      if (u_consumer.ends_seen != ends_before)
        bench_fail("a slice ended across a core reset");
      irq_clear();
      if (irq_enable != 3'h7)
        reg_write(REG_IRQ_ENABLE, 32'h7);
      ends_before = u_consumer.ends_seen;
      start_retrying(index);
      finish_slice(index, ends_before, -1);
    end else begin
      ahb_reset_pulse(short_pulse ? 1 : 6, no_requests, responses);
      reg_write(REG_IRQ_ENABLE, 32'h7);
      repeat (1000) @(posedge clk);
      ran = u_consumer.records_taken > 0;
      $display("AHB reset %0d hclk after START, %s: slice %s", delay, short_pulse ? "short" : "long",
               ran ? "decoded" : "dropped");
      if (ran) begin
        finish_slice(index, ends_before, -1);
      end else begin
        settle_status(status);
        reg_read(REG_IRQ_STATUS, pending);
        $display("  dropped command: %s, IRQ_STATUS 0x%0h", status_text(status), pending[2:0]);
        irq_clear();
        run_slice(index);
      end
    end
    next_slice = following_slice(index);

    // a repeated command would show as records with no slice in flight
    repeat (300) @(posedge clk);
    run_slice(next_slice);
  endtask

  task automatic crossing_status(input bit core, input int delay, input bit short_pulse);
    ahb_request_t  no_requests[$];
    ahb_response_t responses[$];
    logic [31:0] status;
    int          index;
    int          ends_before;

    index = next_slice;
    ends_before = u_consumer.ends_seen;
    issue_command(index);
    wait_slice_end(ends_before);
    u_coef.end_slice();
    @(posedge hclk);
    repeat (delay) @(posedge hclk);
    index = following_slice(index);
    if (core) begin
      #(clk_period * (0.2 + 0.11 * delay));
      core_reset_pulse(index, short_pulse ? clk_period * 1.5 : clk_period * 30.0);
    end else begin
      ahb_reset_pulse(short_pulse ? 1 : 6, no_requests, responses);
    end
    settle_status(status);
    $display("%s reset %0d hclk after a slice end record, %s: %s", core ? "core" : "AHB", delay,
             short_pulse ? "short" : "long", status_text(status));
    irq_clear();
    if (irq_enable != 3'h7)
      reg_write(REG_IRQ_ENABLE, 32'h7);
    run_slice(index);
  endtask

  // An AHB reset from the given hclk edge after the START's address phase,
  // with hresetn falling offset ns after the edge before it and writes of
  // other data on the bus while it lasts. CFG0 to CFG2 keep their values, and
  // the slice runs once on them or not at all.
  task automatic crossing_parameters(input int reset_edge, input realtime offset, input int edges);
    logic [31:0] status;
    logic [11:0] address;
    logic [31:0] noise;
    int unsigned noise_state;
    int          index;
    int          ends_before;
    bit          ran;

    index = next_slice;
    ends_before = u_consumer.ends_seen;
    noise_state = 32'h5a5a_0000 + 32'(reset_edge * 16 + edges);
    u_consumer.begin_slice(index);
    u_coef.begin_slice(index);
    write_configuration(index);
    u_ahb.post_single(1'b1, REG_CTRL, 32'h1, '0, "");
    do
      @(posedge hclk);
    while (!(hsel && htrans[1] && haddr == REG_CTRL && hready));
    slice_start_cycle = clk_cycles;
    slice_start_residual = u_coef.residual_cycles;
    traffic_expected = 1;

    repeat (reset_edge - 1) @(posedge hclk);
    #(offset);
    hresetn = 1'b0;

    // bus noise, driven after the master's own outputs
    for (int e = 0; e < edges; e++) begin
      if (e > 0)
        #(2 * DRIVE_SKEW);
      case ((e + reset_edge) % 6)
        0:       begin address = REG_CFG0; noise = ~slice_cfg0[index]; end
        1:       begin address = REG_CFG1; noise = next_random(noise_state); end
        2:       begin address = REG_SEQ0; noise = ~slice_seq0[index]; end
        3:       begin address = REG_CFG2; noise = ~slice_cfg2[index]; end
        4:       begin address = REG_SEQ1; noise = next_random(noise_state); end
        default: begin address = REG_CTRL; noise = next_random(noise_state); end
      endcase
      u_ahb.hsel = 1'b1;
      u_ahb.htrans = e % 2 == 0 ? HTRANS_NONSEQ : HTRANS_SEQ;
      u_ahb.hwrite = 1'b1;
      u_ahb.haddr = address;
      u_ahb.hwdata = noise;
      @(posedge hclk);
    end
    hresetn <= #(DRIVE_SKEW) 1'b1;
    u_ahb.drive_idle();
    ahb_slices = 0;
    irq_enable = '0;

    // the START batch may end at the first reset edge
    ahb_wait();
    expect_configuration(index, "after an AHB reset with bus noise");
    reg_write(REG_IRQ_ENABLE, 32'h7);
    repeat (1000) @(posedge clk);
    ran = u_consumer.records_taken > 0;
    $display("AHB reset from hclk edge %0d after START, hresetn falling %0.2f ns before it, %0d edges: slice %s",
             reset_edge, HCLK_PERIOD - offset, edges, ran ? "decoded" : "dropped");
    if (ran) begin
      finish_slice(index, ends_before, 0);
    end else begin
      settle_status(status);
      status_expect(status, '0, "STATUS after a command dropped by an AHB reset");
      run_slice(index);
    end
    next_slice = following_slice(index);

    // a repeated command would show as records with no slice in flight
    repeat (300) @(posedge clk);
  endtask

  // Slice A is held in flight across an AHB reset, and B is configured and
  // started from the given cycle after it. Each START is refused while A runs,
  // A's status is then written as usual, and B runs on the CFG written after
  // the reset.
  task automatic restart_in_flight(input int delay);
    ahb_request_t  requests[$];
    ahb_response_t responses[$];
    ahb_request_t  filler;
    logic [31:0]   status;
    int            first;
    int            second;
    int            ends_before;
    int            polls;
    int            first_status;
    int            second_status;

    first = next_slice;
    second = following_slice(first);
    ends_before = u_consumer.ends_seen;
    u_consumer.ready_hold = 1;
    issue_command(first);
    expect_busy(first);
    while (!hdr_valid)
      @(posedge clk);

    requests = {};
    filler = ahb_access(1'b0, REG_ID);
    filler.trans = HTRANS_IDLE;
    repeat (delay) requests.push_back(filler);
    requests.push_back(ahb_access(1'b1, REG_CTRL, 32'h1));
    first_status = requests.size();
    requests.push_back(ahb_access(1'b0, REG_STATUS));
    push_configuration(requests, second);
    requests.push_back(ahb_access(1'b1, REG_CTRL, 32'h1));
    second_status = requests.size();
    requests.push_back(ahb_access(1'b0, REG_STATUS));
    requests.push_back(ahb_access(1'b0, REG_IRQ_STATUS));
    requests.push_back(ahb_access(1'b1, REG_IRQ_ENABLE, 32'h7));
    @(posedge hclk);
    ahb_reset_pulse(2, requests, responses);
    irq_enable = 3'h7;

    // START refused while the old slice runs, CFG and SEQ not locked by it
    foreach (responses[k])
      if (responses[k].error)
        bench_fail($sformatf("transfer %0d after the AHB reset got ERROR", k));
    status_expect(responses[first_status].rdata, status_value(1, 0, 0, 1, 0, 0),
                  $sformatf("STATUS after a START %0d cycles after the AHB reset, old slice in flight", delay));
    status_expect(responses[second_status].rdata, status_value(1, 0, 0, 1, 0, 0),
                  "STATUS after CFG and START behind the AHB reset, old slice in flight");
    if (responses[second_status + 1].rdata !== 32'h4)
      bench_fail($sformatf("IRQ_STATUS 0x%08h after a refused START, expected 0x4", responses[second_status + 1].rdata));
    expect_configuration(second, "written behind the AHB reset");
    repeat (3) @(posedge hclk);
    if (irq !== 1'b1)
      bench_fail("irq clear with a refused START pending and enabled");
    $display("AHB reset with slice %0d in flight, START %0d cycles after it: %s, IRQ_STATUS 0x%0h", first, delay,
             status_text(responses[first_status].rdata), responses[second_status + 1].rdata[2:0]);

    irq_clear();

    // the old slice reports as usual
    u_consumer.ready_hold = 0;
    wait_slice_end(ends_before);
    polls = 0;
    forever begin
      reg_read(REG_STATUS, status);
      if (!status[0])
        break;
      polls++;
      if (polls > 200)
        bench_fail($sformatf("busy stuck after the old slice ended: %s", status_text(status)));
    end
    status_expect(status, status_value(0, 1, 0, 1, slice_error[first], 1), "STATUS after the old slice");
    $display("  slice %0d ended: %s", first, status_text(status));
    reg_expect(REG_IRQ_STATUS, '1, slice_error[first] != 0 ? 32'h3 : 32'h1, "IRQ_STATUS after the old slice");
    finish_slice(first, ends_before, 0);

    // B on the CFG written while the old slice ran
    ends_before = u_consumer.ends_seen;
    issue_command(second, 1'b0);
    reg_read(REG_STATUS, status);
    status_expect(status, status_value(1, 0, 0, 0, 0, 1), "STATUS after START of the new slice");
    finish_slice(second, ends_before, 0);
    $display("  slice %0d ended, %0d finished since the AHB reset", second, ahb_slices);
    repeat (300) @(posedge clk);
  endtask

  // Slice A ends while hresetn is low. Its status is lost, the core does not
  // wait for it, and B starts in the first cycles after the reset. A START
  // refused before the reset leaves STATUS.refused and IRQ_STATUS bit 2 set.
  task automatic restart_status_lost();
    ahb_request_t  requests[$];
    ahb_response_t responses[$];
    logic [31:0]   status;
    int            first;
    int            second;
    int            ends_before;
    int            second_status;

    first = next_slice;
    second = following_slice(first);
    ends_before = u_consumer.ends_seen;
    u_consumer.ready_hold = 1;
    issue_command(first);
    expect_busy(first);
    while (!hdr_valid)
      @(posedge clk);
    reg_write(REG_CTRL, 32'h1);

    @(posedge hclk);
    hresetn <= #(DRIVE_SKEW) 1'b0;
    repeat (4) @(posedge hclk);
    u_consumer.ready_hold = 0;
    wait_slice_end(ends_before);
    u_coef.end_slice();
    repeat (100) @(posedge clk);
    @(posedge hclk);

    ends_before = u_consumer.ends_seen;
    u_consumer.begin_slice(second);
    u_coef.begin_slice(second);
    requests = {};
    requests.push_back(ahb_access(1'b0, REG_STATUS));
    push_configuration(requests, second);
    requests.push_back(ahb_access(1'b1, REG_CTRL, 32'h1));
    second_status = requests.size();
    requests.push_back(ahb_access(1'b0, REG_STATUS));
    requests.push_back(ahb_access(1'b1, REG_IRQ_ENABLE, 32'h7));
    slice_start_cycle = clk_cycles;
    slice_start_residual = u_coef.residual_cycles;
    ahb_reset_release(requests, responses);
    irq_enable = 3'h7;
    traffic_expected = 1;

    foreach (responses[k])
      if (responses[k].error)
        bench_fail($sformatf("transfer %0d after the AHB reset got ERROR", k));
    status_expect(responses[0].rdata, '0, "STATUS after a slice that ended in AHB reset");
    status_expect(responses[second_status].rdata, status_value(1, 0, 0, 0, 0, 0), "STATUS after START behind the AHB reset");
    repeat (3) @(posedge hclk);
    if (irq !== 1'b0)
      bench_fail("irq set after START behind the AHB reset");
    reg_expect(REG_IRQ_STATUS, '1, 32'h0, "IRQ_STATUS after START behind the AHB reset");
    $display("slice %0d ended in AHB reset: %s, then START of slice %0d: %s", first, status_text(responses[0].rdata),
             second, status_text(responses[second_status].rdata));
    finish_slice(second, ends_before, 0);
    $display("  slice %0d ended, %0d finished since the AHB reset", second, ahb_slices);
    repeat (300) @(posedge clk);
  endtask

  task automatic test_crossing();
    run_slice(0);
    for (int delay = 0; delay < 10; delay++) begin
      crossing_command(1'b1, delay, delay % 2 == 0);
      crossing_command(1'b0, delay, delay % 2 == 1);
    end
    for (int delay = 0; delay < 10; delay++) begin
      crossing_status(1'b1, delay, delay % 2 == 1);
      crossing_status(1'b0, delay, delay % 2 == 0);
    end
  endtask

  // MAIN
  initial begin
    int unsigned seed;
    string case_name;

    rst_n = 1'b0;
    hresetn = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("slice=%d", only_slice))
      only_slice = -1;
    case (test_name)
      "workload", "flags", "repeat", "edge", "errors", "small", "lower_edge", "chroma_tree", "syntax", "refused",
      "split_params", "dt", "ipf_tscpm", "ipcm", "inter_tools", "hmvp", "tools", "forced_split", "bypass",
      "lcu_change":
        case_name = test_name;
      "error_drop": case_name = "errors";
      "perf_saturation": case_name = "edge";
      "short_return": case_name = "ipcm";
      "raw_past_end": case_name = "raw_past_end";
      "sequence_write": case_name = "short";
      "queue_order": case_name = "small";
      "fifo_full", "gap_saturation": case_name = "workload";
      "coef_stall", "registers", "core_reset", "ahb_reset", "crossing", "perf1_saturation": case_name = "short";
      default: bench_fail({"unknown test ", test_name});
    endcase
    $display("test %s, case %s, seed %0d, clk period %0.3f ns", test_name, case_name, seed, clk_period);
    load_case(case_name);
    if (only_slice >= slice_total)
      bench_fail($sformatf("slice %0d is beyond the case's %0d slices", only_slice, slice_total));
    if (only_slice >= 0)
      u_source.restart_word = slice_stream_base[only_slice];
    cycle_limit = test_name inside {"workload", "fifo_full"} ? 3_000_000 : 1_500_000;

    power_up(seed);
    case (test_name)
      "workload": test_workload();
      "flags": begin
        u_consumer.ready_one_in = 2;
        u_coef.latency_max = 8;
        test_sequence(1'b1);
      end
      "repeat": begin
        u_consumer.ready_one_in = 3;
        u_coef.latency_max = 20;
        test_sequence(1'b1);
      end
      "edge": begin
        u_source.valid_percent = 70;
        u_consumer.ready_one_in = 2;
        test_sequence(1'b0);
      end
      "errors": begin
        u_source.valid_percent = 80;
        u_consumer.ready_one_in = 2;
        u_coef.latency_max = 12;
        test_sequence(1'b0);
        test_error_recovery();
      end
      "small": test_sequence(1'b0);
      // Implicit splits at the lower edge cost no cycles, so the CU gap limit holds here.
      "lower_edge": begin
        u_consumer.ready_one_in = 2;
        u_coef.latency_max = 8;
        test_sequence(1'b1);
      end
      // Chroma units follow their node's last luma CU with no split bin between, so the CU gap limit holds here.
      "chroma_tree": begin
        u_consumer.ready_one_in = 2;
        u_coef.latency_max = 8;
        test_sequence(1'b1);
      end
      // One slice for each difference from the reference decoder's parsing that release 2.0 fixed
      "syntax": begin
        u_consumer.ready_one_in = 2;
        u_coef.latency_max = 8;
        test_sequence(1'b0);
      end
      "refused": begin
        u_source.valid_percent = 80;
        u_consumer.ready_one_in = 2;
        test_refused();
      end
      // One case for each group of coding tools and for the split parameters, and tools with all six
      "split_params", "dt", "ipf_tscpm", "ipcm", "inter_tools", "hmvp", "tools": begin
        u_consumer.ready_one_in = 2;
        u_coef.latency_max = 8;
        test_sequence(1'b1);
        $display("%0d handoffs with raw IPCM planes", u_coef.raw_handoffs);
        if (test_name inside {"ipcm", "tools"} && u_coef.raw_handoffs == 0)
          bench_fail("the ipcm case made no handoff with raw planes");
      end
      // Two-bin skip CUs, each followed by a 128x8 node that splits twice without a bin. Neither the consumer nor the
      // coefficient decoder stalls, so PERF0's cu_gap_max is the gap of the splits and of bubble B2 alone.
      "forced_split": begin
        u_coef.ready_when_idle = 1;
        u_coef.latency_max = 1;
        test_sequence(1'b1);
      end
      "sequence_write": test_sequence_write();
      "error_drop": test_error_drop();
      "perf_saturation": test_perf_saturation();
      "perf1_saturation": test_perf1_saturation();
      "short_return": test_short_return();
      "raw_past_end": test_raw_past_end();
      // The core checks hold line-buffer writes in this run, so its cycle counts are not checked.
      "queue_order": test_sequence(1'b0);
      "fifo_full": test_fifo_full();
      "bypass": test_bypass();
      "lcu_change": test_lcu_change();
      "gap_saturation": test_gap_saturation();
      "coef_stall": test_coef_stall();
      "registers": test_registers();
      "core_reset": begin
        u_source.valid_percent = 85;
        test_core_reset();
      end
      "ahb_reset": test_ahb_reset();
      "crossing": test_crossing();
      default: ;
    endcase

    repeat (20) @(posedge clk);
    if (u_consumer.slice_open)
      bench_fail("a slice is still open at the end of the test");
    $display("test %s: %0d slice end records, %0d residual handoffs, %0d clk cycles", test_name,
             u_consumer.ends_seen, u_coef.handoffs_total, clk_cycles);
    $display("BENCH PASS");
    $finish;
  end

endmodule
