// ============================================================================
// apb_registers.sv
// APB3 slave, pclk registers and shadow writes
// ============================================================================

module apb_registers #(
  parameter int LANES = 4
) (
  input  logic        pclk,
  input  logic        preset_n,

  // APB
  input  logic [15:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Bridge
  output logic        request,
  output logic        request_write,
  output logic [15:2] request_address,
  output logic [13:0] request_command,
  input  logic        response,
  input  logic        response_error,
  input  logic [31:0] response_rdata,
  input  logic        clk_in_reset,
  input  logic        commit_pending_pclk,
  input  logic        port_a_block_pclk,

  // Shadow writes
  output logic        shadow_write,
  output logic [6:0]  shadow_word,
  output logic [31:0] shadow_wdata
);

  localparam logic [7:0] REVISION = 8'd1;

  // --------------------------------------------------------------------------
  // Address decoding
  // --------------------------------------------------------------------------
  logic       aligned;
  logic       in_registers;
  logic [2:0] register_index;
  logic       in_shadow;
  logic       in_active;
  logic       in_captures;
  logic       in_combined;
  logic       in_equations;
  logic       in_combiner_fit;

  assign aligned         = (paddr[1:0] == 2'b00);
  assign in_registers    = (paddr[15:5] == 11'd0);
  assign register_index  = paddr[4:2];
  assign in_shadow       = (paddr[15:9] == 7'b0000010) && (paddr[8:2] < 7'd80);
  assign in_active       = (paddr[15:9] == 7'b0000011) && (paddr[8:2] < 7'd80);
  assign in_captures     = (paddr[15:14] == 2'b01);
  assign in_combined     = (paddr[15:10] == 6'b100000);
  assign in_equations    = (paddr[15:12] == 4'hA);
  assign in_combiner_fit = (paddr[15:11] == 5'b10110);

  // Register offsets
  logic is_info;
  logic is_command;
  logic is_pstatus;
  logic is_reserved;
  logic is_clk_register;

  assign is_info         = in_registers && (register_index == 3'd0);
  assign is_command      = in_registers && (register_index == 3'd1);
  assign is_pstatus      = in_registers && (register_index == 3'd2);
  assign is_reserved     = in_registers && (register_index == 3'd7);
  assign is_clk_register = in_registers && !is_info && !is_pstatus && !is_reserved;

  // --------------------------------------------------------------------------
  // Refusals decided in pclk
  // --------------------------------------------------------------------------
  logic coef_stale;
  logic commit_view;
  logic commit_pending_status;
  logic clk_address;
  logic mapped;
  logic read_only;
  logic shadow_refused;
  logic commit_refused;
  logic refuse;
  logic local_access;

  assign commit_pending_status = commit_view || commit_pending_pclk;

  assign clk_address = is_clk_register || in_active || in_captures || in_combined
                    || in_equations || in_combiner_fit || (in_shadow && !pwrite);

  assign mapped = in_registers || in_shadow || in_active || in_captures || in_combined
               || in_equations || in_combiner_fit;

  assign read_only = (in_registers && !is_command && !is_pstatus && !is_reserved)
                  || in_active || in_captures || in_combined || in_equations || in_combiner_fit;

  assign shadow_refused = in_shadow && pwrite
                       && (clk_in_reset || commit_pending_status || port_a_block_pclk);

  assign commit_refused = is_command && pwrite && (pwdata[4:0] == 5'b01000)
                       && (coef_stale || commit_pending_status);

  assign refuse = !aligned || !mapped || (pwrite && read_only) || (clk_address && clk_in_reset)
               || shadow_refused || commit_refused;

  assign local_access = refuse || !clk_address;

  // --------------------------------------------------------------------------
  // Transfer control
  // --------------------------------------------------------------------------
  // A transfer starts in any selected cycle while the slave is idle, which is
  // the setup phase normally and the access phase when a reset ended inside
  // the transfer.
  logic        done;
  logic        waiting;
  logic        start;
  logic        finish;
  logic        error;
  logic [31:0] read_data;
  logic        shadow_accepted;
  logic        pstatus_accepted;
  logic        commit_requested;
  logic [31:0] local_rdata;

  assign start  = psel && !done && !waiting;
  assign finish = psel && penable && done;

  always_comb begin
    local_rdata = 32'd0;
    if (!pwrite && is_info)
      local_rdata = {16'd0, REVISION, 4'd0, 4'(LANES)};
    else if (!pwrite && is_pstatus)
      local_rdata = {29'd0, commit_pending_status, coef_stale, clk_in_reset};
  end

  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      done             <= 1'b0;
      waiting          <= 1'b0;
      error            <= 1'b0;
      read_data        <= 32'd0;
      shadow_accepted  <= 1'b0;
      pstatus_accepted <= 1'b0;
      commit_requested <= 1'b0;
    end else if (start) begin
      done             <= local_access;
      waiting          <= !local_access;
      error            <= refuse;
      read_data        <= refuse ? 32'd0 : local_rdata;
      shadow_accepted  <= !refuse && in_shadow && pwrite;
      pstatus_accepted <= !refuse && is_pstatus && pwrite;
      commit_requested <= is_command && pwrite && (pwdata[4:0] == 5'b01000);
    end else if (waiting && response) begin
      done      <= 1'b1;
      waiting   <= 1'b0;
      error     <= response_error;
      read_data <= response_error ? 32'd0 : response_rdata;
    end else if (finish) begin
      done             <= 1'b0;
      error            <= 1'b0;
      read_data        <= 32'd0;
      shadow_accepted  <= 1'b0;
      pstatus_accepted <= 1'b0;
    end
  end

  assign pready  = done;
  assign pslverr = done && error;
  assign prdata  = read_data;

  // Bridge request
  assign request         = waiting || (start && !local_access);
  assign request_write   = pwrite;
  assign request_address = paddr[15:2];
  assign request_command = {pwdata[24:16], pwdata[4:0]};

  // Shadow write at the end of the access phase
  assign shadow_write = finish && shadow_accepted;
  assign shadow_word  = paddr[8:2];
  assign shadow_wdata = pwdata;

  // --------------------------------------------------------------------------
  // PSTATUS
  // --------------------------------------------------------------------------
  // A notice from the clk side wins over a clearing write.
  always_ff @(posedge pclk) begin
    if (!preset_n)
      coef_stale <= 1'b1;
    else if (clk_in_reset)
      coef_stale <= 1'b1;
    else if (finish && pstatus_accepted && pwdata[1])
      coef_stale <= 1'b0;
  end

  // The pclk view of a commit lasts from its completion until the clk flag
  // has been seen high and then low, so that a shadow write just after the
  // COMMIT cannot slip in before the synchronized flag rises.
  logic commit_seen_high;

  always_ff @(posedge pclk) begin
    if (!preset_n || clk_in_reset) begin
      commit_view      <= 1'b0;
      commit_seen_high <= 1'b0;
    end else begin
      if (waiting && response && commit_requested && !response_error)
        commit_view <= 1'b1;
      else if (commit_view && commit_seen_high && !commit_pending_pclk)
        commit_view <= 1'b0;

      commit_seen_high <= commit_pending_pclk || (commit_seen_high && commit_view);
    end
  end

endmodule
