`timescale 1ns/1ps

module ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready_low,   // another slave's wait state
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORT = 2;
  localparam int TIMEOUT = 3;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  int errors = 0;
  bit busy;
  int idle_cycles;
  realtime reset_fall = 0;
  event address_taken;

  task automatic note(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.3f ns: bus: %s", $realtime, text);
  endtask

  function automatic string response_name(input int response);
    case (response)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      ABORT: return "aborted by hresetn";
      default: return "no response";
    endcase
  endfunction

  task automatic idle();
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'b010;
  endtask

  initial begin
    busy = 1'b0;
    idle_cycles = 0;
    hwdata = '0;
    hready_low = 1'b0;
    idle();
  end

  // IDLE SLAVE
  // Every signal is sampled at the falling edge, where the slave's flops are settled.
  always @(negedge hresetn) reset_fall = $realtime;

  always @(negedge hclk) begin
    if (!hresetn) begin
      if ($realtime > reset_fall && (hreadyout !== 1'b1 || hresp !== 1'b0))
        note("hreadyout low or hresp high during hresetn");
    end else if (busy) begin
      idle_cycles = 0;
    end else begin
      idle_cycles++;
      if (idle_cycles >= 2 && (hreadyout !== 1'b1 || hresp !== 1'b0))
        note("slave not idle with no transfer in progress");
    end
  end

  // DATA PHASE
  // Waits from the first data-phase cycle to the one that ends the transfer.
  task automatic data_phase(input int timeout, output logic [31:0] rdata, output int response,
                            output int waits);
    rdata = '0;
    response = TIMEOUT;
    waits = 0;
    forever begin
      if (!hresetn) begin
        response = ABORT;
        break;
      end
      if (hresp === 1'b1) begin
        if (hreadyout === 1'b1) begin
          note("ERROR response without its first cycle");
        end else begin
          @(negedge hclk);
          if (!hresetn) begin
            response = ABORT;
            break;
          end
          if (hresp !== 1'b1 || hreadyout !== 1'b1)
            note("ERROR response not completed in its second cycle");
        end
        response = ERROR;
        break;
      end
      if (hreadyout === 1'b1) begin
        rdata = hrdata;
        response = OKAY;
        break;
      end
      waits++;
      if (waits > timeout)
        break;
      @(negedge hclk);
    end
  endtask

  // SINGLE TRANSFER
  // With immediate set the call is made at a falling edge of hclk, and the address goes out
  // at once (the first cycle after hresetn rises).
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                          input logic [2:0] size, input bit immediate, input int timeout,
                          output logic [31:0] rdata, output int response, output int waits);
    rdata = '0;
    waits = 0;
    if (!immediate)
      @(negedge hclk);
    while (!hresetn)
      @(negedge hclk);
    busy = 1'b1;
    hsel = 1'b1;
    haddr = addr;
    htrans = NONSEQ;
    hwrite = write;
    hsize = size;
    @(posedge hclk);
    if (!hresetn) begin
      idle();
      busy = 1'b0;
      response = ABORT;
      return;
    end
    ->address_taken;
    @(negedge hclk);
    idle();
    if (write)
      hwdata = data;
    data_phase(timeout, rdata, response, waits);
    idle();
    busy = 1'b0;
  endtask

  // PIPELINED WRITE AND READ
  // The read's address phase overlaps the write's data phase.
  task automatic write_then_read(input logic [11:0] write_addr, input logic [31:0] data,
                                 input logic [11:0] read_addr, output logic [31:0] rdata,
                                 output int write_response, output int read_response);
    int waits;
    logic [31:0] unused;
    @(negedge hclk);
    busy = 1'b1;
    hsel = 1'b1;
    haddr = write_addr;
    htrans = NONSEQ;
    hwrite = 1'b1;
    hsize = 3'b010;
    @(posedge hclk);
    ->address_taken;
    @(negedge hclk);
    hwdata = data;
    haddr = read_addr;
    hwrite = 1'b0;
    data_phase(400, unused, write_response, waits);
    if (write_response == ERROR) begin
      idle();
      busy = 1'b0;
      read_response = ABORT;
      return;
    end
    @(negedge hclk);
    idle();
    data_phase(400, rdata, read_response, waits);
    busy = 1'b0;
  endtask

  // CYCLES THAT CARRY NO TRANSFER
  // Kind 0 is IDLE and kind 1 BUSY with hsel high, kind 2 a write with hsel low, each of
  // which must take nothing. Kind 3 holds a write's address phase with hready low for three
  // cycles, after which the write is taken once.
  task automatic protocol(input int kind, input logic [11:0] addr, input logic [31:0] data,
                          output int response);
    int waits;
    logic [31:0] unused;
    response = OKAY;
    @(negedge hclk);
    busy = 1'b1;
    haddr = addr;
    hwrite = 1'b1;
    hsize = 3'b010;
    case (kind)
      0: begin
        hsel = 1'b1;
        htrans = IDLE;
      end
      1: begin
        hsel = 1'b1;
        htrans = BUSY;
      end
      2: begin
        hsel = 1'b0;
        htrans = NONSEQ;
      end
      default: begin
        hsel = 1'b1;
        htrans = NONSEQ;
        hready_low = 1'b1;
        repeat (3) begin
          @(negedge hclk);
          if (hreadyout !== 1'b1 || hresp !== 1'b0)
            note("slave answered a transfer that hready held back");
        end
        hready_low = 1'b0;
      end
    endcase
    @(posedge hclk);
    @(negedge hclk);
    hwdata = data;
    if (kind == 3) begin
      idle();
      data_phase(400, unused, response, waits);
    end else begin
      idle();
      repeat (2) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          note($sformatf("slave answered a cycle of protocol kind %0d", kind));
        @(negedge hclk);
      end
    end
    busy = 1'b0;
  endtask

endmodule
