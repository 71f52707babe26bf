// ============================================================================
// apb_master.sv
// APB3 master of the testbench with response checks
// ============================================================================

module apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic [15:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  timeunit 1ns;
  timeprecision 1ps;

  // Outcomes a request can expect
  localparam int EXPECT_OK      = 0;
  localparam int EXPECT_REFUSED = 1;
  localparam int EXPECT_ANY     = 2;
  localparam int EXPECT_ABORT   = 3;

  // A transfer that waits this long is counted as hung
  localparam int HANG_CYCLES    = 200;
  // Wait states of a transfer served by the clk domain
  localparam int WAIT_LIMIT     = 32;

  localparam logic [15:0] INFO       = 16'h0000;
  localparam logic [15:0] PSTATUS    = 16'h0008;
  localparam logic [15:0] SHADOW_SET = 16'h0400;

  // Request, set by the test through transfer()
  logic        request_pending;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_wdata;
  int          request_expect;
  logic [31:0] request_mask;
  logic [31:0] request_value;
  string       request_what;

  // Response
  logic [31:0] response_rdata;
  logic        response_error;
  int          response_waits;
  logic        response_completed;

  // Statistics and errors
  logic        relaxed_waits;
  int          longest_wait;
  int          transfers;
  int          errors;
  realtime     last_end;

  initial begin
    paddr           = '0;
    psel            = 1'b0;
    penable         = 1'b0;
    pwrite          = 1'b0;
    pwdata          = '0;
    request_pending = 1'b0;
    relaxed_waits   = 1'b0;
    longest_wait    = 0;
    transfers       = 0;
    errors          = 0;
    last_end        = -1.0;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.1f ns: %s", $realtime, message);
  endtask

  // INFO, PSTATUS and shadow writes are served in pclk without wait states
  function automatic logic zero_wait(input logic write, input logic [15:0] address);
    if (address[1:0] != 2'b00)
      return 1'b0;
    if (address == INFO || address == PSTATUS)
      return 1'b1;
    return write && address >= SHADOW_SET && address < SHADOW_SET + 16'd320;
  endfunction

  // Request from the test
  task automatic transfer(input  logic        write,
                          input  logic [15:0] address,
                          input  logic [31:0] wdata,
                          input  int          expect_outcome,
                          input  logic [31:0] mask,
                          input  logic [31:0] value,
                          input  string       what,
                          output logic [31:0] rdata,
                          output logic        error);
    request_write   = write;
    request_address = address;
    request_wdata   = wdata;
    request_expect  = expect_outcome;
    request_mask    = mask;
    request_value   = value;
    request_what    = what;
    request_pending = 1'b1;
    wait (!request_pending);
    rdata = response_rdata;
    error = response_error;
  endtask

  // Transfer process
  // A request made at the edge where the previous transfer completed starts
  // its setup phase there, so back-to-back transfers have no idle cycle. A
  // presetn seen low while waiting abandons the transfer, as a master reset
  // with the slave would.
  initial begin
    string kind;
    forever begin
      wait (request_pending);
      if ($realtime != last_end)
        @(posedge pclk);
      paddr   <= request_address;
      pwrite  <= request_write;
      pwdata  <= request_write ? request_wdata : $urandom;
      psel    <= 1'b1;
      penable <= 1'b0;
      @(posedge pclk);
      penable            <= 1'b1;
      response_waits     = 0;
      response_completed = 1'b0;
      response_rdata     = '0;
      response_error     = 1'b1;
      forever begin
        @(posedge pclk);
        if (pready === 1'b1) begin
          response_completed = 1'b1;
          response_rdata     = prdata;
          response_error     = pslverr;
          break;
        end
        if (!presetn)
          break;
        response_waits++;
        if (response_waits >= HANG_CYCLES)
          break;
      end
      psel     <= 1'b0;
      penable  <= 1'b0;
      transfers++;
      last_end = $realtime;

      // Checks
      kind = $sformatf("%s of 0x%04h (%s)", request_write ? "write" : "read", request_address, request_what);
      if (!response_completed) begin
        if (request_expect != EXPECT_ABORT)
          fail({kind, presetn ? " did not complete" : " abandoned by presetn"});
      end else begin
        // Memory windows may hold undefined data, which is judged only where
        // the test expects a value
        if ($isunknown(response_error) ||
            (!request_write && !response_error && request_address < 16'h0020 && $isunknown(response_rdata)))
          fail({kind, ": unknown response"});
        if (!relaxed_waits && zero_wait(request_write, request_address) && response_waits != 0)
          fail($sformatf("%s: %0d wait states, none expected", kind, response_waits));
        if (!relaxed_waits && response_waits > WAIT_LIMIT)
          fail($sformatf("%s: %0d wait states", kind, response_waits));
        if (!relaxed_waits && response_waits > longest_wait)
          longest_wait = response_waits;
        if (request_expect == EXPECT_OK && response_error)
          fail({kind, ": refused"});
        if (request_expect == EXPECT_REFUSED && !response_error)
          fail({kind, ": accepted"});
        if (!request_write && !response_error && (response_rdata & request_mask) !== (request_value & request_mask))
          fail($sformatf("%s: read 0x%08h, expected 0x%08h under mask 0x%08h", kind, response_rdata, request_value,
                         request_mask));
      end
      request_pending = 1'b0;
    end
  end

endmodule
