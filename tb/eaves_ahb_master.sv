// AHB-Lite master model with a pipelined request queue
`timescale 1ns / 1ps

module eaves_ahb_master
  import eaves_dhr_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;

  typedef struct {
    int          id;
    logic [15:0] address;
    logic        write;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [2:0]  burst;
    logic        select;
    logic [31:0] wdata;
  } request_t;

  request_t    pending[$];
  int          next_id = 0;
  int          result_resp[int];
  logic [31:0] result_data[int];
  int          result_waits[int];
  realtime     result_time[int];
  realtime     taken_time[int];
  int          errors = 0;
  int          taken_count = 0;
  logic        hrdata_checking = 1'b0;
  event        completed;

  // Bus-facing state changes only by nonblocking assignment, so the slave
  // never sees a value that was set in the same time step.
  logic        data_phase_to_slave = 1'b0;
  logic        scramble_active = 1'b0;
  logic        scramble_ready = 1'b1;

  assign hready = scramble_active ? scramble_ready : (data_phase_to_slave ? hreadyout : 1'b1);

  logic        address_valid = 1'b0;
  logic        data_valid = 1'b0;
  request_t    address_request;
  request_t    data_request;
  int          data_waits = 0;
  logic        error_cycle_seen = 1'b0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
  end

  function automatic void report(string message);
    errors++;
    $display("ERROR %0.1f ns ahb: %s", $realtime, message);
  endfunction

  function automatic void complete(request_t request, int resp, logic [31:0] rdata, int waits);
    result_resp[request.id] = resp;
    result_data[request.id] = rdata;
    result_waits[request.id] = waits;
    result_time[request.id] = $realtime;
    ->completed;
  endfunction

  // Request interface
  function automatic int post(logic [15:0] address, logic write, logic [31:0] wdata,
                              logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10,
                              logic select = 1'b1, logic [2:0] burst = 3'd0);
    request_t request;
    request.id = next_id++;
    request.address = address;
    request.write = write;
    request.size = size;
    request.trans = trans;
    request.burst = burst;
    request.select = select;
    request.wdata = wdata;
    pending.push_back(request);
    return request.id;
  endfunction

  task automatic wait_done(input int id, output int resp, output logic [31:0] rdata);
    while (!result_resp.exists(id))
      @(completed);
    resp = result_resp[id];
    rdata = result_data[id];
  endtask

  task automatic transfer(input logic [15:0] address, input logic write, input logic [31:0] wdata,
                          output int resp, output logic [31:0] rdata,
                          input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'b10,
                          input logic select = 1'b1);
    int id;
    id = post(address, write, wdata, size, trans, select);
    wait_done(id, resp, rdata);
  endtask

  task automatic wait_taken(input int id);
    while (!taken_time.exists(id) && !result_resp.exists(id))
      @(posedge hclk);
  endtask

  // Called by the bench at the moment ahb_hresetn is asserted
  function automatic void drop_in_flight();
    if (data_valid)
      complete(data_request, RESP_DROPPED, '0, data_waits);
    if (address_valid)
      complete(address_request, RESP_DROPPED, '0, 0);
    data_valid = 1'b0;
    address_valid = 1'b0;
    hsel <= 1'b0;
    htrans <= TRANS_IDLE;
    data_phase_to_slave <= 1'b0;
  endfunction

  task automatic scramble(input int cycles);
    scramble_active = 1'b1;
    repeat (cycles) @(posedge hclk);
    scramble_active = 1'b0;
  endtask

  function automatic void finish_data_phase(logic resp_now, logic [31:0] rdata_now);
    int resp;
    if (!data_request.select) begin
      complete(data_request, RESP_OKAY, '0, 0);
      return;
    end
    resp = resp_now ? RESP_ERROR : RESP_OKAY;
    if (resp_now && !error_cycle_seen)
      report($sformatf("ERROR response at %h without its first cycle", data_request.address));
    if (!resp_now && error_cycle_seen)
      report($sformatf("OKAY after an ERROR cycle at %h", data_request.address));
    if ((data_request.trans == TRANS_IDLE || data_request.trans == TRANS_BUSY) && (resp_now || data_waits != 0))
      report($sformatf("IDLE or BUSY transfer at %h answered with %0d waits, hresp %b",
                       data_request.address, data_waits, resp_now));
    complete(data_request, resp, rdata_now, data_waits);
  endfunction

  // Bus engine. It runs as an always block, because Verilator lets the
  // nonblocking writes of a suspended initial process reach the slave at the
  // same edge.
  logic        ready_now;
  logic        resp_now;
  logic [31:0] rdata_now;
  logic        reset_n_now;

  always @(posedge hclk) begin
    ready_now = hready;
    resp_now = hresp;
    rdata_now = hrdata;
    reset_n_now = hresetn;

    if (scramble_active) begin
      hsel <= 1'($urandom);
      haddr <= 16'($urandom);
      htrans <= 2'($urandom);
      hwrite <= 1'($urandom);
      hsize <= 3'($urandom);
      hburst <= 3'($urandom);
      hprot <= 4'($urandom);
      hwdata <= $urandom;
      scramble_ready <= 1'($urandom);
      data_phase_to_slave <= 1'b0;
      data_valid = 1'b0;
      address_valid = 1'b0;
    end else begin
      // Read data is zero except in the cycle that completes an OKAY read
      if (hrdata_checking && reset_n_now && rdata_now != 32'h0
          && !(data_valid && ready_now && !resp_now && data_request.select && !data_request.write
               && (data_request.trans == 2'b10 || data_request.trans == 2'b11)))
        report($sformatf("hrdata %08h outside the last cycle of an OKAY read%s", rdata_now,
                         data_valid ? $sformatf(" (data phase of %h)", data_request.address) : ""));

      if (reset_n_now) begin
        if (ready_now) begin
          if (data_valid)
            finish_data_phase(resp_now, rdata_now);
          data_valid = address_valid;
          data_request = address_request;
          address_valid = 1'b0;
          data_waits = 0;
          error_cycle_seen = 1'b0;
          if (data_valid) begin
            taken_time[data_request.id] = $realtime;
            taken_count++;
          end
        end else begin
          data_waits++;
          if (resp_now) begin
            if (error_cycle_seen)
              report($sformatf("ERROR response at %h held low on hreadyout for more than one cycle",
                               data_request.address));
            error_cycle_seen = 1'b1;
          end else if (error_cycle_seen) begin
            report($sformatf("ERROR response at %h dropped hresp before hreadyout rose", data_request.address));
            error_cycle_seen = 1'b0;
          end
          if (data_waits > 400) begin
            report($sformatf("no response at %h after %0d wait states", data_request.address, data_waits));
            complete(data_request, RESP_TIMEOUT, '0, data_waits);
            data_valid = 1'b0;
          end
        end
      end

      if (!address_valid && pending.size() > 0) begin
        address_request = pending.pop_front();
        address_valid = 1'b1;
      end

      hsel <= address_valid ? address_request.select : 1'b0;
      haddr <= address_valid ? address_request.address : 16'h0000;
      htrans <= address_valid ? address_request.trans : TRANS_IDLE;
      hwrite <= address_valid ? address_request.write : 1'b0;
      hsize <= address_valid ? address_request.size : 3'd2;
      hburst <= address_valid ? address_request.burst : 3'd0;
      hwdata <= data_valid ? data_request.wdata : 32'h0000_0000;
      data_phase_to_slave <= data_valid && data_request.select;
    end
  end

endmodule
