`timescale 1ns/1ps

module vrs_tb_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic        hwrite,
  output logic        hready,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORTED = 2;

  typedef struct packed {
    logic        write;
    logic        other;       // addressed to another slave on the bus
    logic        probe;       // hsel with IDLE or BUSY, never taken
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [7:0]  gap;         // idle cycles before the address phase
  } request_t;

  // SETTINGS
  bit armed;
  bit reset_probe;            // present a write to IRQ_MASK while hresetn is low
  int quiet_edges;            // first edge after hresetn rises at which a transfer may start
  int max_waits;
  int errors;

  // REQUESTS AND RESULTS
  request_t    requests[$];
  int          posted;
  int          completed;
  logic [31:0] result_data[int];
  int          result_resp[int];

  // BUS STATE
  request_t address_request;
  request_t data_request;
  bit       address_valid;
  bit       data_valid;
  int       data_waits;
  int       gap_left;
  bit       error_first;
  logic     other_ready;
  logic     other_owns;          // the data phase belongs to the other slave
  int       other_waits;
  int       reset_edges;
  int       release_edges;

  assign hready = other_owns ? other_ready : hreadyout;

  initial begin
    armed = 0;
    reset_probe = 0;
    quiet_edges = 4;
    max_waits = 100;
    errors = 0;
    posted = 0;
    completed = 0;
    address_valid = 0;
    data_valid = 0;
    data_waits = 0;
    gap_left = 0;
    error_first = 0;
    other_ready = 1;
    other_owns = 0;
    other_waits = 0;
    reset_edges = 0;
    release_edges = 0;
    address_request = '0;
    data_request = '0;
    hwdata = '0;
    drive_idle();
  end

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0t ps AHB: %s", $time, message);
  endtask

  function automatic bit is_fabric(input logic [11:0] addr);
    return addr[11:2] <= 10'h003;
  endfunction

  // TEST INTERFACE
  function automatic int post(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input int gap = 0, input bit other = 0, input bit probe = 0);
    request_t request;
    request.write = write;
    request.other = other;
    request.probe = probe;
    request.addr = addr;
    request.wdata = wdata;
    request.gap = 8'(gap);
    requests.push_back(request);
    posted++;
    return posted - 1;
  endfunction

  task automatic collect(input int index, output logic [31:0] data, output int resp);
    while (completed <= index) @(posedge hclk);
    data = result_data[index];
    resp = result_resp[index];
    result_data.delete(index);
    result_resp.delete(index);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output int resp);
    collect(post(0, addr, '0), data, resp);
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] wdata, output int resp);
    logic [31:0] unused;
    collect(post(1, addr, wdata), unused, resp);
  endtask

  // BUS
  task automatic drive_idle();
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'($urandom);
    haddr <= 12'($urandom);
    hsize <= 3'($urandom);
    hburst <= 3'($urandom);
    hprot <= 4'($urandom);
  endtask

  task automatic drive_address(input request_t request);
    hsel <= !request.other;
    htrans <= request.probe ? 2'($urandom_range(1)) : 2'($urandom_range(3, 2));
    hwrite <= request.write;
    haddr <= request.addr;
    hsize <= 3'($urandom);
    hburst <= 3'($urandom);
    hprot <= 4'($urandom);
  endtask

  task automatic finish_transfer(input int resp);
    result_data[completed] = data_request.write ? data_request.wdata : hrdata;
    result_resp[completed] = resp;
    completed++;
  endtask

  task automatic abort(input bit queued);
    int count;
    count = int'(address_valid) + int'(data_valid);
    if (queued) begin
      count += requests.size();
      requests.delete();
    end
    address_valid = 0;
    data_valid = 0;
    for (int i = 0; i < count; i++) begin
      result_data[completed] = '0;
      result_resp[completed] = RESP_ABORTED;
      completed++;
    end
  endtask

  always @(posedge hclk) begin
    logic bus_ready;

    // FABRIC RESET
    if (hresetn !== 1'b1) begin
      // Requests posted during the reset wait for its end.
      if (reset_edges < 1000) reset_edges++;
      release_edges = 0;
      abort(reset_edges == 1);
      error_first = 0;
      other_ready <= 1'b1;
      other_owns <= 1'b0;
      gap_left = 0;
      // The reset is seen through two flops, so the slave may answer for three more edges.
      if (armed && reset_edges > 3 && (hreadyout !== 1'b1 || hresp !== 1'b0))
        fail($sformatf("hreadyout %b hresp %b while hresetn is low", hreadyout, hresp));
      if (reset_probe) begin
        hsel <= 1'b1;
        htrans <= 2'b10;
        hwrite <= 1'b1;
        haddr <= 12'h004;
        hwdata <= 32'h0000_017f;
      end else begin
        drive_idle();
      end
    end else begin
      reset_edges = 0;
      if (release_edges < 1000) release_edges++;
      bus_ready = other_owns ? other_ready : hreadyout;

      // RESPONSE CHECKS
      if (armed && $isunknown({hreadyout, hresp}))
        fail("hreadyout or hresp is unknown");
      if (data_valid && !data_request.other) begin
        if (hresp === 1'b1 && hreadyout === 1'b0) begin
          if (error_first) fail("ERROR first cycle lasts more than one cycle");
          if (is_fabric(data_request.addr)) fail($sformatf("ERROR from fabric register %h", data_request.addr));
          error_first = 1;
        end else if (hresp === 1'b1) begin
          if (!error_first) fail($sformatf("one-cycle ERROR on %h", data_request.addr));
        end else if (error_first) begin
          fail($sformatf("ERROR on %h not followed by its second cycle", data_request.addr));
          error_first = 0;
        end
        if (hreadyout === 1'b0 && hresp === 1'b0 && is_fabric(data_request.addr))
          fail($sformatf("wait state on fabric register %h", data_request.addr));
      end else if (armed && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        fail($sformatf("hreadyout %b hresp %b with no transfer in its data phase", hreadyout, hresp));
      end

      if (bus_ready === 1'b1) begin
        // DATA PHASE ENDS
        if (data_valid) begin
          if (data_request.other) finish_transfer(RESP_OKAY);
          else finish_transfer(hresp === 1'b1 ? RESP_ERROR : RESP_OKAY);
        end
        error_first = 0;
        data_valid = 0;

        // ADDRESS PHASE MOVES ON
        if (address_valid && !address_request.probe) begin
          data_request = address_request;
          data_valid = 1;
          data_waits = 0;
          hwdata <= address_request.write ? address_request.wdata : $urandom;
          other_owns <= address_request.other;
          if (address_request.other) begin
            other_waits = $urandom_range(3);
            other_ready <= other_waits == 0;
          end
        end else begin
          if (address_valid) begin
            data_request = address_request;
            data_waits = 0;
            finish_transfer(RESP_OKAY);
          end
          hwdata <= $urandom;
          other_owns <= 1'b0;
        end
        address_valid = 0;

        // NEXT ADDRESS PHASE
        if (requests.size() > 0 && gap_left == 0 && requests[0].gap != 0) begin
          gap_left = int'(requests[0].gap);
          requests[0].gap = 0;
        end
        if (gap_left > 0) begin
          gap_left--;
          drive_idle();
        end else if (requests.size() > 0 && release_edges >= quiet_edges) begin
          address_request = requests.pop_front();
          address_valid = 1;
          drive_address(address_request);
        end else begin
          drive_idle();
        end
      end else begin
        // WAIT STATE
        if (data_valid && data_request.other) begin
          other_waits--;
          other_ready <= other_waits <= 0;
        end else if (data_valid) begin
          data_waits++;
          if (data_waits == max_waits)
            fail($sformatf("access to %h still waits after %0d cycles", data_request.addr, data_waits));
        end else begin
          fail("hready low with no transfer in its data phase");
        end
      end
    end
  end

endmodule
