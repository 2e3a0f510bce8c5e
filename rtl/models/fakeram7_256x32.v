// Behavioural model of the kit's 256x32 single-port memory macro.
module fakeram7_256x32 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);

  input         clk;
  input         ce_in;
  input         we_in;
  input  [7:0]  addr_in;
  input  [31:0] wd_in;
  output [31:0] rd_out;

  reg [31:0] memory [0:255];
  reg [31:0] read_register;

  // A write cycle also reads, and returns the entry's old value
  always @(posedge clk) begin
    if (ce_in) begin
      read_register <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

  assign rd_out = read_register;

endmodule
