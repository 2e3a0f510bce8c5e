// Synchronous core reset from the asynchronous reset pin.
module reset_synchronizer (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= reset_n_in;
    second_stage <= first_stage;
  end

  // Test takes the pin straight, so that scan patterns control the reset
  assign reset = scan_mode ? ~reset_n_in : ~second_stage;

endmodule
