module header_consumer
  import avs3_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         armed,
  input  logic         hdr_valid,
  input  logic [127:0] hdr_data,
  output logic         hdr_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  int          ready_one_in;      // hdr_ready is offered in one cycle of this many, at random
  bit          ready_hold;        // hold hdr_ready low
  bit          stall_after [int]; // records of the case after whose transfer hdr_ready is held low
  int          stall_cycles;      // for this many cycles
  int          stall_left;
  int unsigned random_state;

  bit           slice_open;
  int           slice_index;
  bit           error_slice;
  int           forced_error;     // slice end code in place of the case's, 0 for none
  int           record_next;
  int           record_end;
  logic [7:0]   slice_count;      // expected count in the slice end record
  int           records_taken;    // records of the open slice
  int           ends_seen;
  int           slices_since_reset;
  longint       cycle;
  longint       last_end_cycle;            // clk cycle of the last slice end record
  bit           was_waiting;
  logic [127:0] waiting_data;

  initial begin
    ready_one_in = 1;
    ready_hold = 0;
    stall_cycles = 0;
    stall_left = 0;
    random_state = 32'h0b5e_0002;
    slice_open = 0;
    slice_index = 0;
    error_slice = 0;
    forced_error = 0;
    record_next = 0;
    record_end = 0;
    slice_count = '0;
    records_taken = 0;
    ends_seen = 0;
    slices_since_reset = 0;
    cycle = 0;
    last_end_cycle = 0;
    was_waiting = 0;
    waiting_data = '0;
  end

  task automatic seed(input int unsigned value);
    random_state = value ^ 32'h0b5e_0002;
  endtask

  task automatic begin_slice(input int index);
    slice_open = 1;
    slice_index = index;
    error_slice = slice_error[index] != 0 || forced_error != 0;
    record_next = slice_record_base[index];
    record_end = slice_record_base[index] + slice_record_count[index];
    slice_count = 8'(slices_since_reset);
    records_taken = 0;
  endtask

  // A core reset kills the open slice, which is run again under a new command.
  task automatic abandon_slice();
    slice_open = 0;
  endtask

  function automatic logic [127:0] expected_record(input int index);
    logic [127:0] record;
    record = record_file[index];
    if (record[127:124] == 4'd4)
      record[119:112] = slice_count;
    return record;
  endfunction

  task automatic take(input logic [127:0] actual);
    logic [127:0] expected;
    if (!slice_open) begin
      $display("  record %032h (%s)", actual, record_kind_name(actual[127:124]));
      bench_fail("header record with no slice in flight");
    end
    records_taken++;
    if (error_slice && actual[127:124] != 4'd4) begin
      if (forced_error == 0 && slice_error[slice_index] == ERROR_REFUSED) begin
        $display("  record %032h (%s)", actual, record_kind_name(actual[127:124]));
        bench_fail($sformatf("refused slice %0d writes a record before its slice end record", slice_index));
      end
      return;
    end
    expected = forced_error != 0 ? {4'd4, 4'(forced_error), slice_count, 112'd0} : expected_record(record_next);
    if (actual !== expected) begin
      $display("record %0d of slice %0d differs:", records_taken - 1, slice_index);
      show_record_mismatch(expected, actual);
      bench_fail($sformatf("header record mismatch in slice %0d", slice_index));
    end
    if (stall_after.exists(record_next))
      stall_left = stall_cycles;
    record_next++;
    if (actual[127:124] == 4'd4) begin
      if (forced_error == 0 && record_next != record_end)
        bench_fail($sformatf("slice %0d ended after %0d of its %0d records", slice_index,
                             record_next - slice_record_base[slice_index], slice_record_count[slice_index]));
      slice_open = 0;
      last_end_cycle = cycle;
      ends_seen++;
      slices_since_reset++;
    end
  endtask

  // ACCEPT AND CHECK
  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_ready <= 1'b0;
      was_waiting <= 1'b0;
      slices_since_reset = 0;
    end else if (armed) begin
      if (was_waiting && (!hdr_valid || hdr_data !== waiting_data))
        bench_fail("hdr_valid dropped or hdr_data changed before hdr_ready");
      if (hdr_valid && hdr_ready)
        take(hdr_data);
      was_waiting <= hdr_valid && !hdr_ready;
      waiting_data <= hdr_data;
      hdr_ready <= !ready_hold && stall_left == 0 && random_range(random_state, 1, ready_one_in) == 1;
      if (stall_left > 0)
        stall_left--;
    end
  end

endmodule
