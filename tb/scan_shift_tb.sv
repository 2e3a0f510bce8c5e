// Scan shift of the stitched netlist, one pattern bit into every chain each cycle.
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime SHIFT_PERIOD = 10.0;  // 100 MHz on both clocks
  localparam int MAX_CYCLES = 65536;

  // CLOCKS
  // Chains never mix clocks, so clk and hclk shift in phase.
  logic clk;
  logic hclk;

  initial begin
    clk = 1'b0;
    forever #(SHIFT_PERIOD / 2.0) clk = ~clk;
  end

  always_comb hclk = clk;

  // DESIGN
  logic         bs_ready;
  logic         hdr_valid;
  logic [127:0] hdr_data;
  logic         coef_tx_valid;
  logic [95:0]  coef_tx_data;
  logic         coef_rx_ready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         irq;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  avs3_syntax_decoder dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .bs_valid      (1'b0),
    .bs_data       (64'd0),
    .bs_last       (1'b0),
    .bs_ready      (bs_ready),
    .hdr_valid     (hdr_valid),
    .hdr_data      (hdr_data),
    .hdr_ready     (1'b0),
    .coef_tx_valid (coef_tx_valid),
    .coef_tx_data  (coef_tx_data),
    .coef_tx_ready (1'b0),
    .coef_rx_valid (1'b0),
    .coef_rx_data  (96'd0),
    .coef_rx_ready (coef_rx_ready),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .hsel          (1'b0),
    .haddr         (12'd0),
    .htrans        (2'd0),
    .hwrite        (1'b0),
    .hsize         (3'd0),
    .hwdata        (32'd0),
    .hready        (1'b1),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // SHIFT
  // Each line gives the cycle, the bits applied before its rising edge and
  // the scan outputs sampled just before that edge, so a chain of N flops
  // shows bit k of its input in the output of cycle k + N.
  logic [7:0] pattern [MAX_CYCLES];
  string      pattern_file;
  int         cycles;

  initial begin
    scan_in = 8'd0;
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)
        || cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SHIFT ERROR give +patterns=FILE and +cycles=N (1 to %0d)", MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0)
        @(negedge clk);
      scan_in = pattern[cycle];
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("SHIFT DONE %0d", cycles);
    $finish;
  end

endmodule
