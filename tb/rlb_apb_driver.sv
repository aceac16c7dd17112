// ----------------------------------------------------------------------
// rlb_apb_driver.sv   APB4 requester for the register map
// ----------------------------------------------------------------------

module rlb_apb_driver (
  input  logic        pclk,
  input  logic        presetn,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    ACCESS
  } phase_t;

  int          errors;
  int          wait_limit;
  int          last_wait;

  // request from the tasks, served by the clocked process below
  bit          request;
  bit          request_write;
  bit          request_hold;
  bit          request_abandon;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  bit          done;
  logic [31:0] done_rdata;
  logic        done_slverr;

  phase_t      phase;
  int          waits;

  initial begin
    errors          = 0;
    wait_limit      = 2000;
    request         = 0;
    request_write   = 0;
    request_hold    = 0;
    request_addr    = '0;
    request_wdata   = '0;
    request_abandon = 0;
    done_rdata      = '0;
    done_slverr     = 0;
    last_wait       = 0;
    waits           = 0;
    done            = 0;
    phase           = IDLE;
    apb_psel        = 1'b0;
    apb_penable     = 1'b0;
    apb_pwrite      = 1'b0;
    apb_paddr       = '0;
    apb_pwdata      = '0;
  end

  // Transfers are sequenced here so that pready is sampled on the edge,
  // like every other monitor, and not after the block's update.
  always @(posedge pclk) begin
    if (request_abandon) begin
      request_abandon = 0;
      request         = 0;
      phase           = IDLE;
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
    end else begin
      case (phase)
        IDLE:
          if (request) begin
            apb_psel    <= 1'b1;
            apb_penable <= 1'b0;
            apb_pwrite  <= request_write;
            apb_paddr   <= request_addr;
            apb_pwdata  <= request_wdata;
            waits = 0;
            phase = SETUP;
          end
        SETUP: begin
          apb_penable <= 1'b1;
          phase = ACCESS;
        end
        ACCESS: begin
          waits++;
          if (apb_pready && presetn && !request_hold) begin
            done_rdata  = apb_prdata;
            done_slverr = apb_pslverr;
            last_wait   = waits;
            apb_psel    <= 1'b0;
            apb_penable <= 1'b0;
            request = 0;
            done    = 1;
            phase   = IDLE;
          end else if (waits > wait_limit && !request_hold) begin
            errors++;
            $display("CHECK FAIL  APB access to %h waited %0d pclk cycles", request_addr, waits);
            apb_psel    <= 1'b0;
            apb_penable <= 1'b0;
            request = 0;
            done    = 1;
            phase   = IDLE;
          end
        end
        default:
          phase = IDLE;
      endcase
    end
  end

  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic slverr);
    while (request)
      @(posedge pclk);
    request_write = write;
    request_addr  = addr;
    request_wdata = wdata;
    request_hold  = 0;
    done          = 0;
    request       = 1;
    while (!done)
      @(posedge pclk);
    rdata  = done_rdata;
    slverr = done_slverr;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        slverr;
    transfer(1'b1, addr, wdata, rdata, slverr);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] rdata);
    logic slverr;
    transfer(1'b0, addr, 32'h0, rdata, slverr);
  endtask

  // A read held in its access phase until abandoned, used across presetn.
  task automatic start_read(input logic [11:0] addr);
    while (request)
      @(posedge pclk);
    request_write = 0;
    request_addr  = addr;
    request_wdata = 0;
    request_hold  = 1;
    done          = 0;
    request       = 1;
    while (phase != ACCESS)
      @(posedge pclk);
  endtask

  task automatic abandon();
    request_abandon = 1;
    while (request_abandon)
      @(posedge pclk);
  endtask

endmodule
