// CU header FIFO in gated flops, ahead of the registered header output port.
module header_fifo #(
  parameter int DEPTH = 12
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_enable,
  input  logic [1:0]         push_count,  // records of the offered item, 0 for none
  input  logic [2:0][127:0]  push_data,   // first record in element 0
  output logic               push_ready,  // room for push_count records
  output logic               hdr_valid,
  output logic [127:0]       hdr_data,
  input  logic               hdr_ready
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  // STORAGE STATE
  logic [127:0]            entry_data [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   entry_count;
  logic [3:1]              room;          // room for at least 1, 2 and 3 records

  // TRANSFERS
  logic                  push;
  logic                  output_free;
  logic                  bypass;
  logic                  unload;
  logic [1:0]            store_count;
  logic [POINTER_BITS:0] entry_count_next;

  always_comb begin
    case (push_count)
      2'd1:    push_ready = room[1];
      2'd2:    push_ready = room[2];
      2'd3:    push_ready = room[3];
      default: push_ready = 1'b1;
    endcase
  end

  assign push = (push_count != 2'd0) & push_ready;
  assign output_free = ~hdr_valid | hdr_ready;
  assign unload = output_free & (entry_count != '0);
  assign bypass = push & output_free & (entry_count == '0);
  assign store_count = push ? push_count - {1'b0, bypass} : 2'd0;
  assign entry_count_next = entry_count + {{(POINTER_BITS - 1){1'b0}}, store_count}
                          - {{POINTER_BITS{1'b0}}, unload};

  // ENTRIES
  // An item's records are written at the write pointer and the entries after it, the bypassed first record
  // included, so that neither the entry data nor the entry clock enables depend on hdr_ready. The read
  // pointer then steps past a bypassed record.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         entry_clock;
    logic         entry_write;
    logic [2:0]   entry_hit;      // the write pointer is this entry, one or two before it
    logic [127:0] entry_input;
    logic [127:0] entry_register;

    for (genvar k = 0; k < 3; k++) begin : g_hit
      assign entry_hit[k] = write_pointer == POINTER_BITS'((e - k + DEPTH) % DEPTH);
    end

    assign entry_write = push & (entry_hit[0] | (entry_hit[1] & push_count[1])
                                 | (entry_hit[2] & (push_count == 2'd3)));
    assign entry_input = entry_hit[0] ? push_data[0] : entry_hit[1] ? push_data[1] : push_data[2];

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
        entry_register <= entry_input;
      end
    end

    assign entry_data[e] = entry_register;
  end

  // POINTERS
  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer,
                                                      input logic [1:0] step);
    logic [POINTER_BITS:0] sum;
    sum = {1'b0, pointer} + {{(POINTER_BITS - 1){1'b0}}, step};
    return (sum >= (POINTER_BITS + 1)'(DEPTH)) ? POINTER_BITS'(sum - (POINTER_BITS + 1)'(DEPTH))
                                                : POINTER_BITS'(sum);
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      entry_count <= '0;
      room <= '0;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer, push_count);
      end
      if (unload | bypass) begin
        read_pointer <= advance(read_pointer, 2'd1);
      end
      entry_count <= entry_count_next;
      for (int k = 1; k < 4; k++) begin
        room[k] <= entry_count_next <= (POINTER_BITS + 1)'(DEPTH - k);
      end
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
        hdr_data <= push_data[0];
      end
    end
  end

endmodule
