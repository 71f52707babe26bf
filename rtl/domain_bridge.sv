// ============================================================================
// domain_bridge.sv
// Request handshake and reset notices between clk and pclk
// ============================================================================

module domain_bridge (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        pclk,
  input  logic        preset_n,

  // Requests from the APB side (pclk)
  input  logic        request,
  input  logic        request_write,
  input  logic [15:2] request_address,
  input  logic [13:0] request_command,
  output logic        response,
  output logic        response_error,
  output logic [31:0] response_rdata,

  // Status in pclk
  output logic        clk_in_reset,
  output logic        commit_pending_pclk,
  output logic        port_a_block_pclk,

  // Requests to the engine side (clk)
  output logic        host_request,
  output logic        host_write,
  output logic [15:2] host_address,
  output logic [13:0] host_command,
  input  logic        host_response,
  input  logic        host_error,
  input  logic [31:0] host_rdata,

  // Status in clk
  input  logic        commit_pending,
  input  logic        port_a_block,
  output logic        port_a_blocked
);

  // ==========================================================================
  // Crossing signals
  // ==========================================================================
  // pclk to clk
  logic        request_line;
  logic        field_write;
  logic [15:2] field_address;
  logic [13:0] field_command;
  logic        pclk_notice;
  logic        pclk_notice_waiting;
  logic        clk_notice_ack;
  logic        blocked_stage;
  logic        blocked;

  // clk to pclk
  logic        ack_line;
  logic        ack_error;
  logic [31:0] ack_rdata;
  logic        clk_notice;
  logic        clk_notice_waiting;
  logic        pclk_notice_ack;

  // Synchronized copies
  logic        request_sync;
  logic        pclk_notice_sync;
  logic        clk_notice_ack_sync;
  logic        ack_sync;
  logic        clk_notice_sync;
  logic        pclk_notice_ack_sync;

  bit_synchronizer u_request_sync (
    .clk (clk),
    .d   (request_line),
    .q   (request_sync)
  );

  bit_synchronizer u_pclk_notice_sync (
    .clk (clk),
    .d   (pclk_notice),
    .q   (pclk_notice_sync)
  );

  bit_synchronizer u_clk_notice_ack_sync (
    .clk (clk),
    .d   (clk_notice_ack),
    .q   (clk_notice_ack_sync)
  );

  bit_synchronizer u_blocked_sync (
    .clk (clk),
    .d   (blocked),
    .q   (port_a_blocked)
  );

  bit_synchronizer u_ack_sync (
    .clk (pclk),
    .d   (ack_line),
    .q   (ack_sync)
  );

  bit_synchronizer u_clk_notice_sync (
    .clk (pclk),
    .d   (clk_notice),
    .q   (clk_notice_sync)
  );

  bit_synchronizer u_pclk_notice_ack_sync (
    .clk (pclk),
    .d   (pclk_notice_ack),
    .q   (pclk_notice_ack_sync)
  );

  bit_synchronizer u_commit_pending_sync (
    .clk (pclk),
    .d   (commit_pending),
    .q   (commit_pending_pclk)
  );

  bit_synchronizer u_port_a_block_sync (
    .clk (pclk),
    .d   (port_a_block),
    .q   (port_a_block_pclk)
  );

  assign clk_in_reset  = clk_notice_sync;

  // ==========================================================================
  // pclk side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Reset notice of pclk
  // --------------------------------------------------------------------------
  // A notice rises only while the acknowledgement of the previous one is low,
  // so that clk sees every reset as a fresh rise and never takes an old
  // acknowledgement for a new one. A reset that meets a high acknowledgement
  // waits in pclk_notice_waiting until it falls.
  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      pclk_notice         <= pclk_notice || !pclk_notice_ack_sync;
      pclk_notice_waiting <= 1'b1;
    end else begin
      if (pclk_notice_waiting && !pclk_notice_ack_sync)
        pclk_notice <= 1'b1;
      else if (pclk_notice && !pclk_notice_waiting && pclk_notice_ack_sync)
        pclk_notice <= 1'b0;

      if (pclk_notice)
        pclk_notice_waiting <= 1'b0;
    end
  end

  // Acknowledgement of the clk notice
  always_ff @(posedge pclk) begin
    if (!preset_n)
      clk_notice_ack <= 1'b0;
    else
      clk_notice_ack <= clk_notice_sync;
  end

  // --------------------------------------------------------------------------
  // Request line and fields
  // --------------------------------------------------------------------------
  logic raise;

  assign raise = request && !request_line && !ack_sync && !clk_notice_sync
              && !pclk_notice && !pclk_notice_waiting;

  assign response       = request && (clk_notice_sync || (request_line && ack_sync));
  assign response_error = clk_notice_sync || ack_error;
  assign response_rdata = ack_rdata;

  always_ff @(posedge pclk) begin
    if (!preset_n)
      request_line <= 1'b0;
    else if (response)
      request_line <= 1'b0;
    else if (raise)
      request_line <= 1'b1;
  end

  // The fields carry no reset and change only when a request is raised, so
  // clk, which can still see the line high through its synchronizer for up
  // to three of its own cycles after a reset, always captures whole fields.
  always_ff @(posedge pclk) begin
    if (raise) begin
      field_write   <= request_write;
      field_address <= request_address;
      field_command <= request_command;
    end
  end

  // --------------------------------------------------------------------------
  // Port A block acknowledgement
  // --------------------------------------------------------------------------
  // Two stages, so that a shadow write accepted just before the block was
  // seen has left the port A registers before clk is told.
  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      blocked_stage <= 1'b0;
      blocked       <= 1'b0;
    end else begin
      blocked_stage <= port_a_block_pclk;
      blocked       <= blocked_stage;
    end
  end

  // ==========================================================================
  // clk side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Reset notice of clk
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clk_notice         <= clk_notice || !clk_notice_ack_sync;
      clk_notice_waiting <= 1'b1;
    end else begin
      if (clk_notice_waiting && !clk_notice_ack_sync)
        clk_notice <= 1'b1;
      else if (clk_notice && !clk_notice_waiting && clk_notice_ack_sync)
        clk_notice <= 1'b0;

      if (clk_notice)
        clk_notice_waiting <= 1'b0;
    end
  end

  // Acknowledgement of the pclk notice
  always_ff @(posedge clk) begin
    if (!reset_n)
      pclk_notice_ack <= 1'b0;
    else
      pclk_notice_ack <= pclk_notice_sync;
  end

  // --------------------------------------------------------------------------
  // Accept, execute, acknowledge
  // --------------------------------------------------------------------------
  // A request is accepted only after the line was seen low since the last
  // accept or reset, so that a line still high from before a reset is never
  // replayed.
  logic line_low_seen;
  logic busy;
  logic abandoned;
  logic accept;

  assign accept = request_sync && line_low_seen && !busy && !ack_line
               && !pclk_notice_sync && !clk_notice && !clk_notice_waiting;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_low_seen <= 1'b0;
      busy          <= 1'b0;
      abandoned     <= 1'b0;
      host_request  <= 1'b0;
    end else begin
      host_request <= accept;

      if (accept)
        line_low_seen <= 1'b0;
      else if (!request_sync)
        line_low_seen <= 1'b1;

      if (accept)
        busy <= 1'b1;
      else if (host_response)
        busy <= 1'b0;

      if (accept)
        abandoned <= 1'b0;
      else if (busy && pclk_notice_sync)
        abandoned <= 1'b1;
    end
  end

  // Fields taken with the request
  always_ff @(posedge clk) begin
    if (accept) begin
      host_write   <= field_write;
      host_address <= field_address;
      host_command <= field_command;
    end
  end

  // The answer carries no reset and changes only with a new answer, so pclk,
  // which can still see the acknowledgement high after a reset, always takes
  // a whole one.
  logic answer;

  assign answer = busy && host_response && !abandoned && !pclk_notice_sync && request_sync;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ack_line <= 1'b0;
    end else begin
      if (answer)
        ack_line <= 1'b1;
      else if (!request_sync || pclk_notice_sync)
        ack_line <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (answer) begin
      ack_error <= host_error;
      ack_rdata <= host_rdata;
    end
  end

endmodule
