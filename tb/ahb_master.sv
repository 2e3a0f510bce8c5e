module ahb_master
  import avs3_tb_pkg::*;
(
  input  logic        hclk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WAIT_LIMIT = 32;
  localparam logic [31:0] FILLER = 32'hDEAD_BEEF;

  // Outputs change a little after the rising edge. An assignment at the edge
  // itself can reach the slave's registers in that same edge in this simulator.
  localparam realtime DRIVE_SKEW = 0.1;

  // Bus multiplexer: hready follows the slave that owns the data phase.
  logic other_phase;
  logic other_ready;
  assign hready = other_phase ? other_ready : hreadyout;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    other_phase = 1'b0;
    other_ready = 1'b1;
  end

  task automatic drive_idle();
    hsel <= #(DRIVE_SKEW) 1'b0;
    haddr <= #(DRIVE_SKEW) '0;
    htrans <= #(DRIVE_SKEW) HTRANS_IDLE;
    hwrite <= #(DRIVE_SKEW) 1'b0;
    hsize <= #(DRIVE_SKEW) 3'd2;
  endtask

  task automatic drive_address(input ahb_request_t request);
    hsel <= #(DRIVE_SKEW) request.select;
    haddr <= #(DRIVE_SKEW) request.address;
    htrans <= #(DRIVE_SKEW) request.trans;
    hwrite <= #(DRIVE_SKEW) request.write;
    hsize <= #(DRIVE_SKEW) request.size;
  endtask

  // Runs transfers back to back, each address phase beside the previous data
  // phase. Call it just after a rising edge of hclk; it returns just after one.
  task automatic run_now(input ahb_request_t requests[$], output ahb_response_t responses[$]);
    int address_index;
    int data_index;
    int waits;
    int other_left;
    bit error_seen;
    ahb_response_t response;

    responses = {};
    address_index = 0;
    data_index = -1;
    waits = 0;
    other_left = 0;
    error_seen = 0;
    while (address_index < requests.size() || data_index >= 0) begin
      if (address_index < requests.size())
        drive_address(requests[address_index]);
      else
        drive_idle();
      @(posedge hclk);

      if (hready) begin
        if (data_index >= 0) begin
          if (requests[data_index].select) begin
            if (hresp && !error_seen)
              bench_fail($sformatf("AHB ERROR response at 0x%03h without its first cycle", requests[data_index].address));
            if (!hresp && error_seen)
              bench_fail($sformatf("AHB ERROR response at 0x%03h ended with OKAY", requests[data_index].address));
          end
          response.rdata = hrdata;
          response.error = requests[data_index].select ? hresp : 1'b0;
          response.waits = 8'(waits);
          responses.push_back(response);
        end
        waits = 0;
        error_seen = 0;
        if (address_index < requests.size()) begin
          data_index = address_index;
          address_index++;
          hwdata <= #(DRIVE_SKEW) requests[data_index].write && requests[data_index].select ? requests[data_index].wdata : FILLER;
          other_phase <= #(DRIVE_SKEW) !requests[data_index].select && requests[data_index].trans[1];
          other_ready <= #(DRIVE_SKEW) requests[data_index].other_waits == 0;
          other_left = int'(requests[data_index].other_waits);
        end else begin
          data_index = -1;
          hwdata <= #(DRIVE_SKEW) FILLER;
          other_phase <= #(DRIVE_SKEW) 1'b0;
          other_ready <= #(DRIVE_SKEW) 1'b1;
        end
      end else begin
        waits++;
        if (data_index < 0)
          bench_fail("hreadyout low with no AHB data phase");
        if (other_phase) begin
          other_left--;
          other_ready <= #(DRIVE_SKEW) (other_left == 0);
        end else begin
          if (hresp)
            error_seen = 1;
          if (waits > WAIT_LIMIT)
            bench_fail($sformatf("hreadyout low for %0d cycles at 0x%03h", waits, requests[data_index].address));
        end
      end
    end
    drive_idle();
  endtask

  // BATCH SERVER
  // One process runs every batch, because the simulator copies a task into
  // every place that calls it. A single access posted with post_single() is
  // checked here: it must get OKAY, and a read must match the expected value.
  ahb_request_t  batch_requests[$];
  ahb_response_t batch_responses[$];
  int            batches_posted;
  int            batches_served;
  bit            single_check;
  logic [31:0]   expected_mask;
  logic [31:0]   expected_value;
  string         expected_what;

  initial begin
    batches_posted = 0;
    batches_served = 0;
    single_check = 0;
    expected_mask = '0;
    expected_value = '0;
    expected_what = "";
    forever begin
      @(posedge hclk);
      if (batches_posted != batches_served) begin
        run_now(batch_requests, batch_responses);
        if (single_check) begin
          if (batch_responses[0].error)
            bench_fail($sformatf("AHB %s of 0x%03h got ERROR", batch_requests[0].write ? "write" : "read",
                                 batch_requests[0].address));
          if ((batch_responses[0].rdata & expected_mask) !== (expected_value & expected_mask))
            bench_fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", expected_what,
                                 batch_requests[0].address, batch_responses[0].rdata, expected_value, expected_mask));
        end
        batches_served = batches_posted;
      end
    end
  end

  // The batch starts its first address phase just after the next rising edge.
  function automatic void post(input ahb_request_t requests[$]);
    batch_requests = requests;
    single_check = 0;
    batches_posted++;
  endfunction

  function automatic void post_single(input logic write, input logic [11:0] address, input logic [31:0] data,
                                      input logic [31:0] mask, input string what);
    batch_requests = {ahb_access(write, address, data)};
    single_check = 1;
    expected_mask = write ? '0 : mask;
    expected_value = data;
    expected_what = what;
    batches_posted++;
  endfunction

  function automatic bit idle();
    return batches_served == batches_posted;
  endfunction

endmodule
