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

  // Test takes the pin straight, so that scan patterns control the reset
  assign reset = scan_mode ? ~reset_n_in : ~second_stage;

endmodule
