// CU header FIFO in gated flops, ahead of the registered header output port.
module header_fifo #(
  parameter int DEPTH = 12
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         push_valid,
  input  logic [127:0] push_data,
  output logic         push_ready,
  output logic         hdr_valid,
  output logic [127:0] hdr_data,
  input  logic         hdr_ready
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  // STORAGE STATE
  logic [127:0]            entry_data [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   entry_count;

  // TRANSFERS
  logic push;
  logic output_free;
  logic bypass;
  logic store;
  logic unload;
  logic [POINTER_BITS:0] entry_count_next;

  assign push = push_valid & push_ready;
  assign output_free = ~hdr_valid | hdr_ready;
  assign unload = output_free & (entry_count != '0);
  assign bypass = push & output_free & (entry_count == '0);
  assign store = push & ~bypass;
  assign entry_count_next = entry_count + {{POINTER_BITS{1'b0}}, store} - {{POINTER_BITS{1'b0}}, unload};

  // ENTRIES
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         entry_clock;
    logic         entry_write;
    logic [127:0] entry_register;

    assign entry_write = store & (write_pointer == POINTER_BITS'(e));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write | reset),
      .scan_enable (scan_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (reset) begin
        entry_register <= '0;
      end else begin
        entry_register <= push_data;
      end
    end

    assign entry_data[e] = entry_register;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      entry_count <= '0;
      push_ready <= 1'b0;
    end else begin
      if (store) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (unload) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      entry_count <= entry_count_next;
      push_ready <= entry_count_next < (POINTER_BITS + 1)'(DEPTH);
    end
  end

  // HEAD ENTRY
  logic [127:0] head_data;

  always_comb begin
    head_data = entry_data[0];
    for (int e = 1; e < DEPTH; e++) begin
      if (read_pointer == POINTER_BITS'(e)) begin
        head_data = entry_data[e];
      end
    end
  end

  // OUTPUT PORT REGISTER
  // The port register is never clock gated, so that it stays inside the port skew window.
  always_ff @(posedge clk) begin
    if (reset) begin
      hdr_valid <= 1'b0;
      hdr_data <= '0;
    end else if (output_free) begin
      hdr_valid <= unload | bypass;
      if (unload) begin
        hdr_data <= head_data;
      end else if (bypass) begin
        hdr_data <= push_data;
      end
    end
  end

endmodule
