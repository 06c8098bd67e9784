`timescale 1ns/1ps

module iqc_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [15:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  // CONTROL, SET BY THE BENCH
  int timeout_cycles = 600;
  bit monitor_on = 1'b0;

  // RESULTS
  int errors = 0;
  longint accesses = 0;
  realtime start_time = 0.0;               // psel of the last access
  realtime last_cycle_time = 0.0;          // rising edge that opened its last cycle
  realtime end_time = 0.0;                 // the negative edge after its completing edge
  int last_cycles = 0;
  int longest = 0;

  bit reset_seen = 1'b0;
  realtime last_rise = 0.0;
  int cycles_since_reset = 0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  // A presetn pulse of any width ends the access in progress, as it would in a reset master.
  always @(negedge presetn) reset_seen = 1'b1;

  always @(posedge pclk) last_rise = $realtime;

  // PRDATA IS ZERO OUTSIDE A READ'S LAST CYCLE
  always @(negedge pclk) begin
    if (presetn !== 1'b1) cycles_since_reset = 0;
    else if (cycles_since_reset < 1000) cycles_since_reset = cycles_since_reset + 1;
    if (monitor_on && cycles_since_reset > 6) begin
      if (!(psel && penable && !pwrite && pready === 1'b1) && prdata !== 32'h0) begin
        errors = errors + 1;
        $display("BENCH ERROR: prdata %h outside a read's last cycle at %0t (psel %b penable %b pwrite %b pready %b)",
                 prdata, $realtime, psel, penable, pwrite, pready);
      end
    end
  end

  task automatic drop();
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  endtask

  // REQUESTS FROM THE BENCH
  // The bench posts one request at a time and the transfer process below carries it out, so that
  // the transfer is written, and compiled, once.
  longint requested = 0;
  longint served = 0;
  bit request_write = 1'b0;
  logic [15:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [31:0] response_data = '0;
  logic response_error = 1'b0;
  bit response_aborted = 1'b0;

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error, output bit aborted);
    request_write = write;
    request_address = address;
    request_data = data;
    requested = requested + 1;
    wait (served == requested);
    read_data = response_data;
    error = response_error;
    aborted = response_aborted;
  endtask

  // ONE APB3 TRANSFER: signals change and are sampled at the falling edge of pclk
  initial begin : transfer
    int waited;
    forever begin
      wait (requested != served);
      response_data = '0;
      response_error = 1'b0;
      response_aborted = 1'b0;
      if ($realtime != end_time || presetn !== 1'b1) @(negedge pclk);
      while (presetn !== 1'b1) @(negedge pclk);
      reset_seen = 1'b0;
      psel = 1'b1;
      penable = 1'b0;
      pwrite = request_write;
      paddr = request_address;
      pwdata = request_write ? request_data : 32'h0;
      start_time = $realtime;
      accesses = accesses + 1;
      @(negedge pclk);
      waited = 1;
      if (!reset_seen) begin
        penable = 1'b1;
        forever begin
          @(negedge pclk);
          waited = waited + 1;
          if (reset_seen) break;
          if (pready === 1'b1) break;
          if (pready !== 1'b0) begin
            errors = errors + 1;
            $display("BENCH ERROR: pready is %b during the access to %h at %0.1f ns", pready, request_address, $realtime);
          end
          if (waited > timeout_cycles) begin
            errors = errors + 1;
            $display("BENCH ERROR: the %s of %h got no pready in %0d pclk cycles", request_write ? "write" : "read",
                     request_address, waited);
            break;
          end
        end
      end
      if (reset_seen || pready !== 1'b1) begin
        drop();
        response_aborted = 1'b1;
        served = served + 1;
        continue;
      end
      last_cycle_time = last_rise;
      response_data = prdata;
      response_error = pslverr;
      if (pslverr !== 1'b0 && pslverr !== 1'b1) begin
        errors = errors + 1;
        $display("BENCH ERROR: pslverr is %b at the end of the access to %h", pslverr, request_address);
      end
      last_cycles = waited + 1;
      if (last_cycles > longest) longest = last_cycles;
      @(negedge pclk);
      end_time = $realtime;
      drop();
      served = served + 1;
    end
  end

endmodule
