// ============================================================================
// engine_registers.sv
// Command checks, clk registers and host read routing
// ============================================================================

module engine_registers (
  input  logic        clk,
  input  logic        reset_n,

  // Requests from the bridge
  input  logic        host_request,
  input  logic        host_write,
  input  logic [15:2] host_address,
  input  logic [13:0] host_command,
  output logic        host_response,
  output logic        host_error,
  output logic [31:0] host_rdata,

  // Capture
  output logic        arm,
  output logic        disarm,
  output logic        capture_clear,
  input  logic        armed,
  input  logic        capturing,
  input  logic        capture_valid,

  // Update
  output logic        update,
  output logic [8:0]  fit_mask,
  output logic        update_clear,
  input  logic        update_busy,
  input  logic        update_done,
  input  logic [31:0] update_cycles,

  // Coefficients and link
  output logic        commit,
  input  logic        active_bank,
  input  logic        commit_pending,
  input  logic        streaming,
  input  logic        set_done,

  // BIST
  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [12:0] bist_fail,

  // Capture store reads
  output logic        capture_host_read,
  output logic [3:0]  capture_host_select,
  output logic [7:0]  capture_host_address,
  input  logic [63:0] capture_host_rdata,
  input  logic        capture_host_rvalid,

  // Equation store reads
  output logic        equation_host_read,
  output logic [1:0]  equation_host_select,
  output logic [7:0]  equation_host_address,
  input  logic [63:0] equation_host_rdata,
  input  logic        equation_host_rvalid,

  // Coefficient store reads
  output logic        coefficient_host_read,
  output logic        coefficient_host_select,
  output logic [6:0]  coefficient_host_address,
  input  logic [31:0] coefficient_host_rdata,
  input  logic        coefficient_host_rvalid
);

  // --------------------------------------------------------------------------
  // Address decoding
  // --------------------------------------------------------------------------
  logic [2:0] register_index;
  logic       in_registers;
  logic       in_shadow;
  logic       in_active;
  logic       in_captures;
  logic       in_combined;
  logic       in_equations;
  logic       in_combiner_fit;

  assign register_index  = host_address[4:2];
  assign in_registers    = (host_address[15:5] == 11'd0);
  assign in_shadow       = (host_address[15:9] == 7'b0000010);
  assign in_active       = (host_address[15:9] == 7'b0000011);
  assign in_captures     = (host_address[15:14] == 2'b01);
  assign in_combined     = (host_address[15:10] == 6'b100000);
  assign in_equations    = (host_address[15:12] == 4'hA);
  assign in_combiner_fit = (host_address[15:11] == 5'b10110);

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  logic        contents_lost;
  logic [15:0] sets_sent;
  logic [31:0] status;

  assign status = {21'd0, contents_lost, bist_done, bist_busy, active_bank, streaming,
                   commit_pending, update_done, update_busy, capture_valid, capturing, armed};

  logic [31:0] register_rdata;

  always_comb begin
    case (register_index)
      3'd3:    register_rdata = status;
      3'd4:    register_rdata = {19'd0, bist_fail};
      3'd5:    register_rdata = update_cycles;
      3'd6:    register_rdata = {16'd0, sets_sent};
      default: register_rdata = 32'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Command checks
  // --------------------------------------------------------------------------
  logic [4:0] command;
  logic       one_command;
  logic       arm_allowed;
  logic       disarm_allowed;
  logic       update_allowed;
  logic       commit_allowed;
  logic       bist_allowed;
  logic       command_allowed;

  assign command     = host_command[4:0];
  assign one_command = (command != 5'd0) && ((command & (command - 5'd1)) == 5'd0);

  assign arm_allowed    = !capturing && !update_busy && !bist_busy;
  assign disarm_allowed = !bist_busy;
  assign update_allowed = capture_valid && !armed && !capturing && !update_busy && !bist_busy;
  assign commit_allowed = !commit_pending && !streaming && !bist_busy;
  assign bist_allowed   = !armed && !capturing && !update_busy && !commit_pending && !streaming
                       && !bist_busy;

  always_comb begin
    case (command)
      5'b00001: command_allowed = arm_allowed;
      5'b00010: command_allowed = disarm_allowed;
      5'b00100: command_allowed = update_allowed;
      5'b01000: command_allowed = commit_allowed;
      5'b10000: command_allowed = bist_allowed;
      default:  command_allowed = 1'b0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Host read checks
  // --------------------------------------------------------------------------
  logic coefficients_busy;
  logic captures_busy;
  logic equations_busy;
  logic read_capture;
  logic read_equation;
  logic read_coefficient;
  logic read_refused;

  assign coefficients_busy = streaming || commit_pending || bist_busy;
  assign captures_busy     = armed || capturing || update_busy || bist_busy;
  assign equations_busy    = update_busy || bist_busy;

  assign read_capture     = in_captures || in_combined;
  assign read_equation    = in_equations || in_combiner_fit;
  assign read_coefficient = in_shadow || in_active;

  assign read_refused = (read_capture && captures_busy) || (read_equation && equations_busy)
                     || (read_coefficient && coefficients_busy);

  // --------------------------------------------------------------------------
  // Request handling
  // --------------------------------------------------------------------------
  // Register reads and commands answer in the cycle after the request. Memory
  // reads wait for the store's read valid, and the word half is kept.
  logic       waiting;
  logic       upper_half;
  logic [1:0] read_source;
  logic       memory_read;
  logic       accepted_command;

  assign memory_read      = !host_write && !read_refused && (read_capture || read_equation || read_coefficient);
  assign accepted_command = host_write && in_registers && (register_index == 3'd1) && one_command
                         && command_allowed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      host_response            <= 1'b0;
      host_error               <= 1'b0;
      host_rdata               <= 32'd0;
      waiting                  <= 1'b0;
      upper_half               <= 1'b0;
      read_source              <= 2'd0;
      capture_host_read        <= 1'b0;
      capture_host_select      <= 4'd0;
      capture_host_address     <= 8'd0;
      equation_host_read       <= 1'b0;
      equation_host_select     <= 2'd0;
      equation_host_address    <= 8'd0;
      coefficient_host_read    <= 1'b0;
      coefficient_host_select  <= 1'b0;
      coefficient_host_address <= 7'd0;
    end else begin
      host_response         <= 1'b0;
      capture_host_read     <= 1'b0;
      equation_host_read    <= 1'b0;
      coefficient_host_read <= 1'b0;

      if (host_request && !memory_read) begin
        host_response <= 1'b1;
        host_error    <= host_write ? !accepted_command : read_refused;
        host_rdata    <= (host_write || read_refused || !in_registers) ? 32'd0 : register_rdata;
      end else if (host_request) begin
        waiting    <= 1'b1;
        upper_half <= host_address[2] && !in_combined;

        if (read_capture) begin
          read_source          <= 2'd0;
          capture_host_read    <= 1'b1;
          capture_host_select  <= in_combined ? 4'd8 : {1'b0, host_address[13:11]};
          capture_host_address <= in_combined ? host_address[9:2] : host_address[10:3];
        end else if (read_equation) begin
          read_source           <= 2'd1;
          equation_host_read    <= 1'b1;
          equation_host_select  <= in_combiner_fit ? 2'd2 : {1'b0, host_address[11]};
          equation_host_address <= host_address[10:3];
        end else begin
          read_source              <= 2'd2;
          coefficient_host_read    <= 1'b1;
          coefficient_host_select  <= in_shadow;
          coefficient_host_address <= host_address[8:2];
        end
      end

      if (waiting) begin
        case (read_source)
          2'd0: begin
            if (capture_host_rvalid) begin
              waiting       <= 1'b0;
              host_response <= 1'b1;
              host_error    <= 1'b0;
              host_rdata    <= upper_half ? capture_host_rdata[63:32] : capture_host_rdata[31:0];
            end
          end
          2'd1: begin
            if (equation_host_rvalid) begin
              waiting       <= 1'b0;
              host_response <= 1'b1;
              host_error    <= 1'b0;
              host_rdata    <= upper_half ? equation_host_rdata[63:32] : equation_host_rdata[31:0];
            end
          end
          default: begin
            if (coefficient_host_rvalid) begin
              waiting       <= 1'b0;
              host_response <= 1'b1;
              host_error    <= 1'b0;
              host_rdata    <= coefficient_host_rdata;
            end
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Command pulses
  // --------------------------------------------------------------------------
  logic accept_arm;
  logic accept_disarm;
  logic accept_update;
  logic accept_commit;
  logic accept_bist;

  assign accept_arm    = host_request && accepted_command && command[0];
  assign accept_disarm = host_request && accepted_command && command[1];
  assign accept_update = host_request && accepted_command && command[2];
  assign accept_commit = host_request && accepted_command && command[3];
  assign accept_bist   = host_request && accepted_command && command[4];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arm           <= 1'b0;
      disarm        <= 1'b0;
      update        <= 1'b0;
      fit_mask      <= 9'd0;
      commit        <= 1'b0;
      bist_start    <= 1'b0;
      capture_clear <= 1'b0;
      update_clear  <= 1'b0;
    end else begin
      arm           <= accept_arm;
      disarm        <= accept_disarm;
      update        <= accept_update;
      commit        <= accept_commit;
      bist_start    <= accept_bist;
      capture_clear <= accept_bist;
      update_clear  <= accept_bist;
      if (accept_update)
        fit_mask <= host_command[13:5];
    end
  end

  // --------------------------------------------------------------------------
  // Sticky status and set count
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n)
      contents_lost <= 1'b0;
    else if (bist_start)
      contents_lost <= 1'b1;
    else if (commit)
      contents_lost <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      sets_sent <= 16'd0;
    else if (set_done)
      sets_sent <= sets_sent + 16'd1;
  end

endmodule
