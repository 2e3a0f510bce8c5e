// AHB-Lite register slave with the slice command and status crossings to the core clock.
module ahb_register_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  output logic        command_valid,
  output logic [19:0] command_config0,
  output logic [22:0] command_config1,
  output logic [25:0] command_config2,
  output logic [31:0] command_sequence0,
  output logic [31:0] command_sequence1,
  input  logic        core_busy,
  input  logic        slice_done,
  input  logic [3:0]  slice_error,
  input  logic [31:0] perf0,
  input  logic [31:0] perf1
);

  localparam logic [31:0] ID_VALUE = 32'h4156_5333;

  localparam logic [9:0] INDEX_ID         = 10'd0;
  localparam logic [9:0] INDEX_CTRL       = 10'd1;
  localparam logic [9:0] INDEX_STATUS     = 10'd2;
  localparam logic [9:0] INDEX_IRQ_STATUS = 10'd3;
  localparam logic [9:0] INDEX_IRQ_ENABLE = 10'd4;
  localparam logic [9:0] INDEX_CFG0       = 10'd5;
  localparam logic [9:0] INDEX_CFG1       = 10'd6;
  localparam logic [9:0] INDEX_CFG2       = 10'd7;
  localparam logic [9:0] INDEX_PERF0      = 10'd8;
  localparam logic [9:0] INDEX_PERF1      = 10'd9;
  localparam logic [9:0] INDEX_SEQ0       = 10'd10;
  localparam logic [9:0] INDEX_SEQ1       = 10'd11;

  typedef enum logic [2:0] {
    RESPONSE_IDLE        = 3'd0,
    RESPONSE_WRITE       = 3'd1,
    RESPONSE_READ_WAIT   = 3'd2,
    RESPONSE_READ_LAST   = 3'd3,
    RESPONSE_ERROR_FIRST = 3'd4,
    RESPONSE_ERROR_LAST  = 3'd5
  } response_t;

  // CROSSING SIGNALS
  logic core_reset_flag;                    // clk: set by the core reset, cleared once the AHB side has echoed it
  logic core_reset_view;                    // hclk copy of core_reset_flag
  logic core_reset_echo_view;               // clk copy of core_reset_view
  logic ahb_reset_flag;                     // hclk: set by the AHB reset, cleared once the core side has echoed it
  logic ahb_reset_view;                     // clk copy of ahb_reset_flag
  logic ahb_reset_echo_view;                // hclk copy of ahb_reset_view
  logic command_request;
  logic command_request_view;
  logic command_acknowledge;
  logic command_acknowledge_view;
  logic status_request;
  logic status_request_view;
  logic status_acknowledge;
  logic status_acknowledge_view;
  logic core_active;                        // clk: a captured command whose status has not been delivered or dropped
  logic core_active_view;

  // Status snapshot, held from request to acknowledge
  logic [3:0]  snapshot_error;
  logic [31:0] snapshot_perf0;
  logic [31:0] snapshot_perf1;
  logic        snapshot_orphaned;

  // AHB SIDE

  // SYNCHRONIZERS INTO HCLK
  synchronizer u_core_reset_sync (
    .clk      (hclk),
    .data_in  (core_reset_flag),
    .data_out (core_reset_view)
  );

  synchronizer u_ahb_reset_echo_sync (
    .clk      (hclk),
    .data_in  (ahb_reset_view),
    .data_out (ahb_reset_echo_view)
  );

  synchronizer u_command_acknowledge_sync (
    .clk      (hclk),
    .data_in  (command_acknowledge),
    .data_out (command_acknowledge_view)
  );

  synchronizer u_status_request_sync (
    .clk      (hclk),
    .data_in  (status_request),
    .data_out (status_request_view)
  );

  synchronizer u_core_active_sync (
    .clk      (hclk),
    .data_in  (core_active),
    .data_out (core_active_view)
  );

  // ADDRESS PHASE
  // The address and write data registers take the AHB inputs, so they are port registers and never gated.
  logic [9:0] transfer_index;
  response_t  response_state;
  logic       address_taken;
  logic       address_mapped;
  logic       data_phase_end;

  assign address_taken = hready & hsel & htrans[1];
  assign address_mapped = (haddr[11:2] <= INDEX_SEQ1);
  assign data_phase_end = hready & (response_state != RESPONSE_READ_WAIT) & (response_state != RESPONSE_ERROR_FIRST);

  // WRITE PIPELINE
  // Write data is registered at the end of its data phase and reaches its register at the next edge. busy and the
  // core reset are sampled with the data, so that a START or CFG write is judged before the edge that ends its data
  // phase.
  // CFG and SEQ writes are locked only by a command accepted since the AHB reset: a slice left from before it captured its
  // parameters long ago, and a request cut by the reset is taken or dropped within three clk cycles of it, sooner than
  // any write after the reset can reach CFG.
  logic        write_pending;
  logic [9:0]  write_index;
  logic [31:0] write_data;
  logic        write_busy;
  logic        write_locked;
  logic        write_core_reset;
  logic        write_capture;

  assign write_capture = (response_state == RESPONSE_WRITE) & hready;

  // STATUS STATE
  logic        busy;
  logic        command_pending;
  logic        orphan;                      // after an AHB reset, a slice of an earlier command may still be in flight
  logic        status_done;
  logic        status_error;
  logic        status_aborted;
  logic        status_refused;
  logic [3:0]  status_code;
  logic [15:0] slices;
  logic [31:0] perf0_register;
  logic [31:0] perf1_register;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [15:0] config0;                     // CFG0 without the retired bits 14:11
  logic [5:0]  config1_first_x;
  logic [5:0]  config1_first_y;
  logic [6:0]  config1_width;
  logic [25:0] config2;
  logic [19:0] sequence0;                   // SEQ0 fields, packed
  logic [18:0] sequence1;                   // SEQ1 fields, packed
  logic        busy_reported;

  assign busy_reported = busy | (orphan & core_active_view);

  // COMMITTED WRITES
  logic commit_start;
  logic start_accept;
  logic start_refuse;
  logic commit_config;
  logic commit_irq_status;
  logic commit_irq_enable;

  assign commit_start = write_pending & (write_index == INDEX_CTRL) & write_data[0];
  assign start_accept = commit_start & ~write_busy & ~write_core_reset;
  assign start_refuse = commit_start & (write_busy | write_core_reset);
  assign commit_config = write_pending & ~write_locked;
  assign commit_irq_status = write_pending & (write_index == INDEX_IRQ_STATUS);
  assign commit_irq_enable = write_pending & (write_index == INDEX_IRQ_ENABLE);

  // COMMAND AND STATUS EVENTS
  logic abort;
  logic request_raise;
  logic request_done;
  logic status_capture;
  logic status_write;
  logic status_failed;

  assign abort = core_reset_view & (busy_reported | command_pending);
  assign request_raise = command_pending & ~command_request & ~command_acknowledge_view & ~ahb_reset_flag
                       & ~core_reset_view;
  assign request_done = command_request & command_acknowledge_view;
  assign status_capture = status_request_view & ~status_acknowledge & ~ahb_reset_flag & ~core_reset_view;

  // A status of a command captured before an AHB reset is dropped when a newer command is already waiting
  assign status_write = status_capture & (~snapshot_orphaned | ~busy);
  assign status_failed = (snapshot_error != 4'd0);

  // NEXT REGISTER VALUES
  // Reads return the value that a register takes at the edge that ends the read's first data-phase cycle, so the read
  // multiplexer takes these rather than the register outputs.
  logic        busy_next;
  logic        orphan_next;
  logic        status_done_next;
  logic        status_error_next;
  logic        status_aborted_next;
  logic        status_refused_next;
  logic [3:0]  status_code_next;
  logic [15:0] slices_next;
  logic [31:0] perf0_next;
  logic [31:0] perf1_next;
  logic [2:0]  irq_status_next;
  logic [2:0]  irq_enable_next;
  logic [15:0] config0_next;
  logic [5:0]  config1_first_x_next;
  logic [5:0]  config1_first_y_next;
  logic [6:0]  config1_width_next;
  logic [25:0] config2_next;
  logic [19:0] sequence0_next;
  logic [18:0] sequence1_next;
  logic        config0_write;
  logic        config1_write;
  logic        config2_write;
  logic        sequence0_write;
  logic        sequence1_write;

  assign config0_write = commit_config & (write_index == INDEX_CFG0);
  assign config1_write = commit_config & (write_index == INDEX_CFG1);
  assign config2_write = commit_config & (write_index == INDEX_CFG2);
  assign sequence0_write = commit_config & (write_index == INDEX_SEQ0);
  assign sequence1_write = commit_config & (write_index == INDEX_SEQ1);

  // REGISTER WORDS
  function automatic logic [31:0] sequence0_word(input logic [19:0] fields);
    return {8'd0, fields[19:16], 2'd0, fields[15:14], fields[13:10], 2'd0, fields[9:0]};
  endfunction

  function automatic logic [31:0] sequence1_word(input logic [18:0] fields);
    return {8'd0, fields[18:15], 1'b0, fields[14:12], 1'b0, fields[11:9], 1'b0, fields[8:6], 1'b0, fields[5:3], 1'b0,
            fields[2:0]};
  endfunction

  always_comb begin
    busy_next = busy;
    orphan_next = orphan;
    status_done_next = status_done;
    status_error_next = status_error;
    status_aborted_next = status_aborted;
    status_refused_next = status_refused;
    status_code_next = status_code;
    slices_next = slices;
    perf0_next = perf0_register;
    perf1_next = perf1_register;
    irq_status_next = irq_status;

    // software clear
    if (commit_irq_status) begin
      irq_status_next = irq_status & ~write_data[2:0];
    end

    // slice status
    if (status_capture) begin
      orphan_next = 1'b0;
    end
    if (status_write) begin
      busy_next = 1'b0;
      status_done_next = 1'b1;
      status_error_next = status_failed;
      status_code_next = snapshot_error;
      slices_next = slices + 16'd1;
      perf0_next = snapshot_perf0;
      perf1_next = snapshot_perf1;
      irq_status_next[0] = 1'b1;
      if (status_failed) begin
        irq_status_next[1] = 1'b1;
      end
    end

    // command
    if (start_accept) begin
      busy_next = 1'b1;
      status_done_next = 1'b0;
      status_error_next = 1'b0;
      status_aborted_next = 1'b0;
      status_refused_next = 1'b0;
      status_code_next = 4'd0;
    end
    if (start_refuse) begin
      status_refused_next = 1'b1;
      irq_status_next[2] = 1'b1;
    end
    if (abort) begin
      busy_next = 1'b0;
      orphan_next = 1'b0;
      status_aborted_next = 1'b1;
      irq_status_next[2] = 1'b1;
    end

    // Once the core side has seen the AHB reset, an idle core means that no earlier slice is left
    if (!ahb_reset_flag && !core_active_view) begin
      orphan_next = 1'b0;
    end
  end

  assign irq_enable_next = commit_irq_enable ? write_data[2:0] : irq_enable;
  assign config0_next = config0_write ? {write_data[19:15], write_data[10:0]} : config0;
  assign config1_first_x_next = config1_write ? write_data[5:0] : config1_first_x;
  assign config1_first_y_next = config1_write ? write_data[13:8] : config1_first_y;
  assign config1_width_next = config1_write ? write_data[22:16] : config1_width;
  assign config2_next = config2_write ? write_data[25:0] : config2;
  assign sequence0_next = sequence0_write ? {write_data[23:20], write_data[17:16], write_data[15:12], write_data[9:0]}
                                          : sequence0;
  assign sequence1_next = sequence1_write ? {write_data[23:20], write_data[18:16], write_data[14:12], write_data[10:8],
                                             write_data[6:4], write_data[2:0]}
                                          : sequence1;

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (transfer_index)
      INDEX_ID:         read_value = ID_VALUE;
      INDEX_STATUS:     read_value = {slices_next, 4'd0, status_code_next, 3'd0, status_refused_next,
                                      status_aborted_next, status_error_next, status_done_next,
                                      busy_next | (orphan_next & core_active_view)};
      INDEX_IRQ_STATUS: read_value = {29'd0, irq_status_next};
      INDEX_IRQ_ENABLE: read_value = {29'd0, irq_enable_next};
      INDEX_CFG0:       read_value = {12'd0, config0_next[15:11], 4'd0, config0_next[10:0]};
      INDEX_CFG1:       read_value = {9'd0, config1_width_next, 2'd0, config1_first_y_next, 2'd0, config1_first_x_next};
      INDEX_CFG2:       read_value = {6'd0, config2_next};
      INDEX_PERF0:      read_value = perf0_next;
      INDEX_PERF1:      read_value = perf1_next;
      INDEX_SEQ0:       read_value = sequence0_word(sequence0_next);
      INDEX_SEQ1:       read_value = sequence1_word(sequence1_next);
      default:          read_value = 32'd0;
    endcase
  end

  // TRANSFER REGISTERS
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      transfer_index <= 10'd0;
      response_state <= RESPONSE_IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= 32'd0;
      write_pending <= 1'b0;
      write_index <= 10'd0;
      write_data <= 32'd0;
      write_busy <= 1'b0;
      write_locked <= 1'b0;
      write_core_reset <= 1'b0;
    end else begin
      // hsize and haddr[1:0] are not decoded, so a sub-word access acts on the whole word
      if (data_phase_end) begin
        transfer_index <= haddr[11:2];
      end

      case (response_state)
        RESPONSE_READ_WAIT: begin
          response_state <= RESPONSE_READ_LAST;
          hreadyout <= 1'b1;
          hrdata <= read_value;
        end
        RESPONSE_ERROR_FIRST: begin
          response_state <= RESPONSE_ERROR_LAST;
          hreadyout <= 1'b1;
        end
        default: begin
          if (hready) begin
            if (address_taken && !address_mapped) begin
              response_state <= RESPONSE_ERROR_FIRST;
              hreadyout <= 1'b0;
              hresp <= 1'b1;
            end else if (address_taken && !hwrite) begin
              response_state <= RESPONSE_READ_WAIT;
              hreadyout <= 1'b0;
              hresp <= 1'b0;
            end else if (address_taken) begin
              response_state <= RESPONSE_WRITE;
              hreadyout <= 1'b1;
              hresp <= 1'b0;
            end else begin
              response_state <= RESPONSE_IDLE;
              hreadyout <= 1'b1;
              hresp <= 1'b0;
            end
          end
        end
      endcase

      write_pending <= write_capture;
      if (write_capture) begin
        write_index <= transfer_index;
        write_data <= hwdata;
        // A START committed in this cycle counts already, so a write right behind it cannot change its command
        write_busy <= busy_reported | start_accept;
        write_locked <= busy | start_accept;
        write_core_reset <= core_reset_view;
      end
    end
  end

  // STATUS AND COMMAND REGISTERS
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      busy <= 1'b0;
      command_pending <= 1'b0;
      command_request <= 1'b0;
      status_acknowledge <= 1'b0;
      ahb_reset_flag <= 1'b1;
      orphan <= 1'b1;
      status_done <= 1'b0;
      status_error <= 1'b0;
      status_aborted <= 1'b0;
      status_refused <= 1'b0;
      status_code <= 4'd0;
      slices <= 16'd0;
      irq_status <= 3'd0;
      irq_enable <= 3'd0;
      irq <= 1'b0;
    end else begin
      busy <= busy_next;
      orphan <= orphan_next;
      status_done <= status_done_next;
      status_error <= status_error_next;
      status_aborted <= status_aborted_next;
      status_refused <= status_refused_next;
      status_code <= status_code_next;
      slices <= slices_next;
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status & irq_enable);

      if (abort) begin
        command_pending <= 1'b0;
        command_request <= 1'b0;
      end else if (start_accept) begin
        command_pending <= 1'b1;
      end else if (request_done) begin
        command_pending <= 1'b0;
        command_request <= 1'b0;
      end else if (request_raise) begin
        command_request <= 1'b1;
      end

      if (status_capture) begin
        status_acknowledge <= 1'b1;
      end else if (!status_request_view) begin
        status_acknowledge <= 1'b0;
      end

      if (ahb_reset_echo_view && !status_request_view) begin
        ahb_reset_flag <= 1'b0;
      end
    end
  end

  // GATED AHB REGISTERS
  // CFG0 to CFG2, SEQ0 and SEQ1 have no reset, so that an AHB reset cannot change parameters that the core is
  // capturing. Their gate enables therefore leave the reset out.
  logic config0_clock;
  logic config1_clock;
  logic config2_clock;
  logic sequence0_clock;
  logic sequence1_clock;
  logic perf_clock;

  clock_gate u_config0_gate (
    .clk         (hclk),
    .enable      (config0_write),
    .scan_enable (scan_enable),
    .gated_clock (config0_clock)
  );

  clock_gate u_config1_gate (
    .clk         (hclk),
    .enable      (config1_write),
    .scan_enable (scan_enable),
    .gated_clock (config1_clock)
  );

  clock_gate u_config2_gate (
    .clk         (hclk),
    .enable      (config2_write),
    .scan_enable (scan_enable),
    .gated_clock (config2_clock)
  );

  clock_gate u_sequence0_gate (
    .clk         (hclk),
    .enable      (sequence0_write),
    .scan_enable (scan_enable),
    .gated_clock (sequence0_clock)
  );

  clock_gate u_sequence1_gate (
    .clk         (hclk),
    .enable      (sequence1_write),
    .scan_enable (scan_enable),
    .gated_clock (sequence1_clock)
  );

  clock_gate u_perf_gate (
    .clk         (hclk),
    .enable      (status_write | ~hresetn),
    .scan_enable (scan_enable),
    .gated_clock (perf_clock)
  );

  always_ff @(posedge config0_clock) begin
    config0 <= config0_next;
  end

  always_ff @(posedge config1_clock) begin
    config1_first_x <= config1_first_x_next;
    config1_first_y <= config1_first_y_next;
    config1_width <= config1_width_next;
  end

  always_ff @(posedge config2_clock) begin
    config2 <= config2_next;
  end

  always_ff @(posedge sequence0_clock) begin
    sequence0 <= sequence0_next;
  end

  always_ff @(posedge sequence1_clock) begin
    sequence1 <= sequence1_next;
  end

  always_ff @(posedge perf_clock) begin
    if (!hresetn) begin
      perf0_register <= 32'd0;
      perf1_register <= 32'd0;
    end else begin
      perf0_register <= perf0_next;
      perf1_register <= perf1_next;
    end
  end

  // CORE SIDE

  // SYNCHRONIZERS INTO CLK
  synchronizer u_ahb_reset_sync (
    .clk      (clk),
    .data_in  (ahb_reset_flag),
    .data_out (ahb_reset_view)
  );

  synchronizer u_core_reset_echo_sync (
    .clk      (clk),
    .data_in  (core_reset_view),
    .data_out (core_reset_echo_view)
  );

  synchronizer u_command_request_sync (
    .clk      (clk),
    .data_in  (command_request),
    .data_out (command_request_view)
  );

  synchronizer u_status_acknowledge_sync (
    .clk      (clk),
    .data_in  (status_acknowledge),
    .data_out (status_acknowledge_view)
  );

  // COMMAND CAPTURE
  // CFG0 to CFG2, SEQ0 and SEQ1 are stable from request to acknowledge, so the synchronized request qualifies their
  // capture here. Only the defined fields are held, and the unused bits of the command words are constant 0.
  // No command is taken while either reset is still being exchanged or a slice is still reporting.
  logic capture;
  logic orphaned;
  logic status_pending;
  logic status_start;
  logic command_clock;
  logic snapshot_clock;

  assign capture = command_request_view & ~command_acknowledge & ~core_reset_flag & ~ahb_reset_view & ~core_active
                 & ~core_busy;

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (capture | reset),
    .scan_enable (scan_enable),
    .gated_clock (command_clock)
  );

  logic [15:0] command_fields0;
  logic [19:0] command_sequence_fields0;
  logic [18:0] command_sequence_fields1;

  always_ff @(posedge command_clock) begin
    if (reset) begin
      command_fields0 <= 16'd0;
      command_config1 <= 23'd0;
      command_config2 <= 26'd0;
      command_sequence_fields0 <= 20'd0;
      command_sequence_fields1 <= 19'd0;
    end else begin
      command_fields0 <= config0;
      command_config1 <= {config1_width, 2'd0, config1_first_y, 2'd0, config1_first_x};
      command_config2 <= config2;
      command_sequence_fields0 <= sequence0;
      command_sequence_fields1 <= sequence1;
    end
  end

  assign command_config0 = {command_fields0[15:11], 4'd0, command_fields0[10:0]};
  assign command_sequence0 = sequence0_word(command_sequence_fields0);
  assign command_sequence1 = sequence1_word(command_sequence_fields1);

  // STATUS SNAPSHOT
  // The snapshot has no reset: a core reset that meets its request must not change a status that the AHB side may
  // already be taking.
  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (slice_done),
    .scan_enable (scan_enable),
    .gated_clock (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot_error <= slice_error;
    snapshot_perf0 <= perf0;
    snapshot_perf1 <= perf1;
    snapshot_orphaned <= orphaned;
  end

  // CORE HANDSHAKES
  assign status_start = (slice_done | status_pending) & ~status_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      core_reset_flag <= 1'b1;
      command_acknowledge <= 1'b0;
      command_valid <= 1'b0;
      core_active <= 1'b0;
      orphaned <= 1'b0;
      status_request <= 1'b0;
      status_pending <= 1'b0;
    end else begin
      command_valid <= capture;

      if (core_reset_echo_view && !command_request_view) begin
        core_reset_flag <= 1'b0;
      end

      if (capture) begin
        command_acknowledge <= 1'b1;
      end else if (!command_request_view) begin
        command_acknowledge <= 1'b0;
      end

      // A slice that runs across an AHB reset reports as orphaned
      if (capture) begin
        orphaned <= 1'b0;
      end else if (ahb_reset_view && core_active) begin
        orphaned <= 1'b1;
      end

      // The status of a slice is dropped while the AHB side is in reset, and the core does not wait for it
      if (ahb_reset_view) begin
        status_request <= 1'b0;
        status_pending <= 1'b0;
        if (status_request || status_start) begin
          core_active <= 1'b0;
        end
      end else if (status_request && status_acknowledge_view) begin
        status_request <= 1'b0;
        core_active <= 1'b0;
      end else if (status_start && !status_acknowledge_view) begin
        status_request <= 1'b1;
        status_pending <= 1'b0;
      end else if (status_start) begin
        status_pending <= 1'b1;
      end

      if (capture) begin
        core_active <= 1'b1;
      end
    end
  end

endmodule
