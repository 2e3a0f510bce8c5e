// Four-state check that no control output is unknown once both clock domains have been reset.
module reset_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_PERIOD = 1.176;
  localparam realtime HCLK_PERIOD = 2.5;
  localparam realtime HCLK_PHASE = 0.37;
  localparam int RESET_CYCLES = 16;         // hclk cycles with both resets low
  localparam int SETTLE_CYCLES = 8;         // cycles into reset before outputs are judged
  localparam int AFTER_CYCLES = 64;         // cycles judged after both resets end
  localparam realtime CORE_RELEASE_LAG = 3.3;

  // CLOCKS AND RESETS
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // DESIGN
  // Control inputs are idle. Data inputs, and bs_last, which bs_valid
  // qualifies, stay unknown, so that no control output may depend on them.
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
  logic [7:0]   scan_out;

  avs3_syntax_decoder dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .bs_valid      (1'b0),
    .bs_data       (64'bx),
    .bs_last       (1'bx),
    .bs_ready      (bs_ready),
    .hdr_valid     (hdr_valid),
    .hdr_data      (hdr_data),
    .hdr_ready     (1'b0),
    .coef_tx_valid (coef_tx_valid),
    .coef_tx_data  (coef_tx_data),
    .coef_tx_ready (1'b0),
    .coef_rx_valid (1'b0),
    .coef_rx_data  (96'bx),
    .coef_rx_ready (coef_rx_ready),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (1'b0),
    .haddr         (12'bx),
    .htrans        (2'b00),
    .hwrite        (1'bx),
    .hsize         (3'bx),
    .hwdata        (32'bx),
    .hready        (1'b1),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // JUDGING
  // Each output is sampled at the falling edge of its own clock, from a few
  // cycles into reset until the end of the run.
  logic core_judged;
  logic ahb_judged;
  int   unknown_count;

  initial begin
    core_judged = 1'b0;
    ahb_judged = 1'b0;
    unknown_count = 0;
  end

  task automatic judge(input string port, input logic value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 20)
        $display("XCHECK UNKNOWN %s is %b at %0t ps", port, value, $time);
    end
  endtask

  always @(negedge clk) begin
    if (core_judged) begin
      judge("bs_ready", bs_ready);
      judge("hdr_valid", hdr_valid);
      judge("coef_tx_valid", coef_tx_valid);
      judge("coef_rx_ready", coef_rx_ready);
    end
  end

  always @(negedge hclk) begin
    if (ahb_judged) begin
      judge("hreadyout", hreadyout);
      judge("hresp", hresp);
      judge("irq", irq);
    end
  end

  // SEQUENCE
  // Both resets start together from the unknown state. hresetn ends just
  // after a rising edge of hclk, as the AHB convention has it, and rst_n
  // ends later at no particular phase of clk.
  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;

    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge clk);
        core_judged = 1'b1;
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge hclk);
        ahb_judged = 1'b1;
      end
    join

    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge hclk);
    #0.1 hresetn = 1'b1;
    #(CORE_RELEASE_LAG) rst_n = 1'b1;

    repeat (AFTER_CYCLES) @(posedge hclk);
    repeat (AFTER_CYCLES) @(posedge clk);

    $display("XCHECK OUTPUTS bs_ready %b hdr_valid %b coef_tx_valid %b coef_rx_ready %b hreadyout %b hresp %b irq %b",
             bs_ready, hdr_valid, coef_tx_valid, coef_rx_ready, hreadyout, hresp, irq);
    if (unknown_count == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d unknown samples", unknown_count);
    $finish;
  end

endmodule
