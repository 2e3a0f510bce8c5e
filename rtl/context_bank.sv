// Context bank of 64 words of two contexts, with same-cycle write forwarding.
module context_bank (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [1:0]  write_mask,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  logic [63:0] macro_read_data;
  logic [63:0] macro_write_mask;
  logic        collision;
  logic [1:0]  forward_select;
  logic [63:0] forward_data;

  // MACRO
  assign macro_write_mask = {{32{write_mask[1]}}, {32{write_mask[0]}}};

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (macro_write_mask)
  );

  // WRITE FORWARDING
  // A read and a write of one word in the same cycle leave the macro's read data undefined, so the written slots are
  // taken from flops instead.
  assign collision = read_enable & write_enable & (read_address == write_address);

  always_ff @(posedge clk) begin
    if (read_enable) begin
      forward_select <= collision ? write_mask : 2'b00;
    end
    if (collision) begin
      forward_data <= write_data;
    end
  end

  assign read_data[31:0] = forward_select[0] ? forward_data[31:0] : macro_read_data[31:0];
  assign read_data[63:32] = forward_select[1] ? forward_data[63:32] : macro_read_data[63:32];

endmodule
