// Core reset: asserted with the reset pin, released two clk edges after it.
module reset_synchronizer (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // Assertion is asynchronous so that the core is in reset from the first edge at which its neighbors are,
  // however short the pulse. Release is synchronous to clk.
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // TEST BYPASS
  // Test takes the pin straight, so that scan patterns control the reset. A kit cell keeps the bypass a plain
  // AND-OR: synthesis of the same choice added a consensus term through which the pin reached the whole core in
  // functional mode.
  logic scan_mode_n;

  assign scan_mode_n = ~scan_mode;

  AOI22x1_ASAP7_75t_L u_bypass (
    .A1 (scan_mode),
    .A2 (reset_n_in),
    .B1 (scan_mode_n),
    .B2 (second_stage),
    .Y  (reset)
  );

endmodule
