// ============================================================================
// dpd_adapt.sv
// Predistortion adaptation engine top
// ============================================================================

module dpd_adapt #(
  parameter int LANES = 3
) (
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Capture
  input  logic [543:0] cap_data,
  input  logic         cap_valid,
  input  logic         cap_trigger,

  // Coefficient link
  output logic [31:0]  coef_data,
  output logic         coef_valid,
  output logic         coef_first,
  output logic         coef_last,
  input  logic         coef_ready,

  // APB
  input  logic [15:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // Test
  input  logic         test_mode,
  // The scan chains are stitched into the netlist after placement, so these
  // ports have no function in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  assign scan_out = 8'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic reset_n;
  logic preset_n;

  reset_synchronizer u_reset_synchronizer_clk (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (reset_n)
  );

  reset_synchronizer u_reset_synchronizer_pclk (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (preset_n)
  );

  // ==========================================================================
  // APB side and bridge
  // ==========================================================================
  logic        request;
  logic        request_write;
  logic [15:2] request_address;
  logic [13:0] request_command;
  logic        response;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        clk_in_reset;
  logic        commit_pending_pclk;
  logic        port_a_block_pclk;
  logic        shadow_write;
  logic [6:0]  shadow_word;
  logic [31:0] shadow_wdata;

  apb_registers #(
    .LANES (LANES)
  ) u_apb_registers (
    .pclk                (pclk),
    .preset_n            (preset_n),
    .paddr               (paddr),
    .psel                (psel),
    .penable             (penable),
    .pwrite              (pwrite),
    .pwdata              (pwdata),
    .prdata              (prdata),
    .pready              (pready),
    .pslverr             (pslverr),
    .request             (request),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_command     (request_command),
    .response            (response),
    .response_error      (response_error),
    .response_rdata      (response_rdata),
    .clk_in_reset        (clk_in_reset),
    .commit_pending_pclk (commit_pending_pclk),
    .port_a_block_pclk   (port_a_block_pclk),
    .shadow_write        (shadow_write),
    .shadow_word         (shadow_word),
    .shadow_wdata        (shadow_wdata)
  );

  logic        host_request;
  logic        host_write;
  logic [15:2] host_address;
  logic [13:0] host_command;
  logic        host_response;
  logic        host_error;
  logic [31:0] host_rdata;
  logic        commit_pending;
  logic        port_a_block;
  logic        port_a_blocked;

  domain_bridge u_domain_bridge (
    .clk                 (clk),
    .reset_n             (reset_n),
    .pclk                (pclk),
    .preset_n            (preset_n),
    .request             (request),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_command     (request_command),
    .response            (response),
    .response_error      (response_error),
    .response_rdata      (response_rdata),
    .clk_in_reset        (clk_in_reset),
    .commit_pending_pclk (commit_pending_pclk),
    .port_a_block_pclk   (port_a_block_pclk),
    .host_request        (host_request),
    .host_write          (host_write),
    .host_address        (host_address),
    .host_command        (host_command),
    .host_response       (host_response),
    .host_error          (host_error),
    .host_rdata          (host_rdata),
    .commit_pending      (commit_pending),
    .port_a_block        (port_a_block),
    .port_a_blocked      (port_a_blocked)
  );

  // ==========================================================================
  // Engine registers
  // ==========================================================================
  logic        arm;
  logic        disarm;
  logic        capture_clear;
  logic        armed;
  logic        capturing;
  logic        capture_valid;
  logic        update;
  logic [8:0]  fit_mask;
  logic        update_clear;
  logic        update_busy;
  logic        update_done;
  logic [31:0] update_cycles;
  logic        commit;
  logic        active_bank;
  logic        streaming;
  logic        set_done;
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic [12:0] bist_fail;

  logic        capture_host_read;
  logic [3:0]  capture_host_select;
  logic [7:0]  capture_host_address;
  logic [63:0] capture_host_rdata;
  logic        capture_host_rvalid;
  logic        equation_host_read;
  logic [1:0]  equation_host_select;
  logic [7:0]  equation_host_address;
  logic [63:0] equation_host_rdata;
  logic        equation_host_rvalid;
  logic        coefficient_host_read;
  logic        coefficient_host_select;
  logic [6:0]  coefficient_host_address;
  logic [31:0] coefficient_host_rdata;
  logic        coefficient_host_rvalid;

  engine_registers u_engine_registers (
    .clk                      (clk),
    .reset_n                  (reset_n),
    .host_request             (host_request),
    .host_write               (host_write),
    .host_address             (host_address),
    .host_command             (host_command),
    .host_response            (host_response),
    .host_error               (host_error),
    .host_rdata               (host_rdata),
    .arm                      (arm),
    .disarm                   (disarm),
    .capture_clear            (capture_clear),
    .armed                    (armed),
    .capturing                (capturing),
    .capture_valid            (capture_valid),
    .update                   (update),
    .fit_mask                 (fit_mask),
    .update_clear             (update_clear),
    .update_busy              (update_busy),
    .update_done              (update_done),
    .update_cycles            (update_cycles),
    .commit                   (commit),
    .active_bank              (active_bank),
    .commit_pending           (commit_pending),
    .streaming                (streaming),
    .set_done                 (set_done),
    .bist_start               (bist_start),
    .bist_busy                (bist_busy),
    .bist_done                (bist_done),
    .bist_fail                (bist_fail),
    .capture_host_read        (capture_host_read),
    .capture_host_select      (capture_host_select),
    .capture_host_address     (capture_host_address),
    .capture_host_rdata       (capture_host_rdata),
    .capture_host_rvalid      (capture_host_rvalid),
    .equation_host_read       (equation_host_read),
    .equation_host_select     (equation_host_select),
    .equation_host_address    (equation_host_address),
    .equation_host_rdata      (equation_host_rdata),
    .equation_host_rvalid     (equation_host_rvalid),
    .coefficient_host_read    (coefficient_host_read),
    .coefficient_host_select  (coefficient_host_select),
    .coefficient_host_address (coefficient_host_address),
    .coefficient_host_rdata   (coefficient_host_rdata),
    .coefficient_host_rvalid  (coefficient_host_rvalid)
  );

  // ==========================================================================
  // Capture
  // ==========================================================================
  logic         capture_write;
  logic [7:0]   capture_address;
  logic [543:0] capture_data;

  capture_port u_capture_port (
    .clk             (clk),
    .reset_n         (reset_n),
    .test_mode       (test_mode),
    .cap_data        (cap_data),
    .cap_valid       (cap_valid),
    .cap_trigger     (cap_trigger),
    .arm             (arm),
    .disarm          (disarm),
    .capture_clear   (capture_clear),
    .capture_write   (capture_write),
    .capture_address (capture_address),
    .capture_data    (capture_data),
    .armed           (armed),
    .capturing       (capturing),
    .capture_valid   (capture_valid)
  );

  logic         sample_read;
  logic [7:0]   sample_address;
  logic [2:0]   sample_module;
  logic         sample_combiner;
  logic         sample_first;
  logic         sample_last;
  logic         module_valid;
  logic         module_first;
  logic         module_last;
  logic [31:0]  module_drive;
  logic [31:0]  module_target;
  logic         combiner_valid;
  logic         combiner_first;
  logic         combiner_last;
  logic [255:0] combiner_outputs;
  logic [31:0]  combiner_combined;

  logic [8:0]   capture_bist_enable;
  logic         capture_bist_men;
  logic         capture_bist_wen;
  logic         capture_bist_ren;
  logic [7:0]   capture_bist_address;
  logic [63:0]  capture_bist_wdata;
  logic [543:0] capture_bist_rdata;

  capture_store u_capture_store (
    .clk               (clk),
    .reset_n           (reset_n),
    .test_mode         (test_mode),
    .capture_write     (capture_write),
    .capture_address   (capture_address),
    .capture_data      (capture_data),
    .sample_read       (sample_read),
    .sample_address    (sample_address),
    .sample_module     (sample_module),
    .sample_combiner   (sample_combiner),
    .sample_first      (sample_first),
    .sample_last       (sample_last),
    .module_valid      (module_valid),
    .module_first      (module_first),
    .module_last       (module_last),
    .module_drive      (module_drive),
    .module_target     (module_target),
    .combiner_valid    (combiner_valid),
    .combiner_first    (combiner_first),
    .combiner_last     (combiner_last),
    .combiner_outputs  (combiner_outputs),
    .combiner_combined (combiner_combined),
    .host_read         (capture_host_read),
    .host_select       (capture_host_select),
    .host_address      (capture_host_address),
    .host_rdata        (capture_host_rdata),
    .host_rvalid       (capture_host_rvalid),
    .bist_enable       (capture_bist_enable),
    .bist_men          (capture_bist_men),
    .bist_wen          (capture_bist_wen),
    .bist_ren          (capture_bist_ren),
    .bist_address      (capture_bist_address),
    .bist_wdata        (capture_bist_wdata),
    .bist_rdata        (capture_bist_rdata)
  );

  // ==========================================================================
  // Arithmetic
  // ==========================================================================
  logic [239:0] terms;
  logic         term_valid;
  logic         term_first;
  logic         term_last;

  basis_generator u_basis_generator (
    .clk           (clk),
    .reset_n       (reset_n),
    .module_valid  (module_valid),
    .module_first  (module_first),
    .module_last   (module_last),
    .module_drive  (module_drive),
    .module_target (module_target),
    .terms         (terms),
    .term_valid    (term_valid),
    .term_first    (term_first),
    .term_last     (term_last)
  );

  logic [4*LANES-1:0]  next_select_a;
  logic [4*LANES-1:0]  next_select_b;
  logic [LANES-1:0]    next_lane_enable;
  logic [24*LANES-1:0] operand_a;
  logic [24*LANES-1:0] operand_b;
  logic                operand_valid;
  logic                operand_first;
  logic                operand_last;
  logic [LANES-1:0]    lane_enable;

  operand_crossbar #(
    .LANES (LANES)
  ) u_operand_crossbar (
    .clk               (clk),
    .reset_n           (reset_n),
    .terms             (terms),
    .term_valid        (term_valid),
    .term_first        (term_first),
    .term_last         (term_last),
    .combiner_outputs  (combiner_outputs),
    .combiner_combined (combiner_combined),
    .combiner_valid    (combiner_valid),
    .combiner_first    (combiner_first),
    .combiner_last     (combiner_last),
    .next_select_a     (next_select_a),
    .next_select_b     (next_select_b),
    .next_lane_enable  (next_lane_enable),
    .operand_a         (operand_a),
    .operand_b         (operand_b),
    .operand_valid     (operand_valid),
    .operand_first     (operand_first),
    .operand_last      (operand_last),
    .lane_enable       (lane_enable)
  );

  logic [LANES-1:0]    result_valid;
  logic [32*LANES-1:0] result_i;
  logic [32*LANES-1:0] result_q;

  for (genvar l = 0; l < LANES; l++) begin : lane
    mac_lane u_mac_lane (
      .clk           (clk),
      .reset_n       (reset_n),
      .test_mode     (test_mode),
      .operand_a     (operand_a[24*l +: 24]),
      .operand_b     (operand_b[24*l +: 24]),
      .operand_valid (operand_valid),
      .operand_first (operand_first),
      .operand_last  (operand_last),
      .lane_enable   (lane_enable[l]),
      .result_valid  (result_valid[l]),
      .result_i      (result_i[32*l +: 32]),
      .result_q      (result_q[32*l +: 32])
    );
  end

  // ==========================================================================
  // Update schedule and equations
  // ==========================================================================
  logic               tag_push;
  logic [3:0]         tag_fit;
  logic [5:0]         tag_base_entry;
  logic [LANES-1:0]   tag_lane_enable;
  logic               results_idle;

  pass_sequencer #(
    .LANES (LANES)
  ) u_pass_sequencer (
    .clk              (clk),
    .reset_n          (reset_n),
    .update           (update),
    .fit_mask         (fit_mask),
    .update_clear     (update_clear),
    .busy             (update_busy),
    .done             (update_done),
    .update_cycles    (update_cycles),
    .sample_read      (sample_read),
    .sample_address   (sample_address),
    .sample_module    (sample_module),
    .sample_combiner  (sample_combiner),
    .sample_first     (sample_first),
    .sample_last      (sample_last),
    .next_select_a    (next_select_a),
    .next_select_b    (next_select_b),
    .next_lane_enable (next_lane_enable),
    .tag_push         (tag_push),
    .tag_fit          (tag_fit),
    .tag_base_entry   (tag_base_entry),
    .tag_lane_enable  (tag_lane_enable),
    .results_idle     (results_idle)
  );

  logic [2:0]   equation_bist_enable;
  logic         equation_bist_men;
  logic         equation_bist_wen;
  logic         equation_bist_ren;
  logic [7:0]   equation_bist_address;
  logic [63:0]  equation_bist_wdata;
  logic [191:0] equation_bist_rdata;

  equation_store #(
    .LANES (LANES)
  ) u_equation_store (
    .clk             (clk),
    .reset_n         (reset_n),
    .tag_push        (tag_push),
    .tag_fit         (tag_fit),
    .tag_base_entry  (tag_base_entry),
    .tag_lane_enable (tag_lane_enable),
    .result_valid    (result_valid),
    .result_i        (result_i),
    .result_q        (result_q),
    .results_idle    (results_idle),
    .host_read       (equation_host_read),
    .host_select     (equation_host_select),
    .host_address    (equation_host_address),
    .host_rdata      (equation_host_rdata),
    .host_rvalid     (equation_host_rvalid),
    .bist_enable     (equation_bist_enable),
    .bist_men        (equation_bist_men),
    .bist_wen        (equation_bist_wen),
    .bist_ren        (equation_bist_ren),
    .bist_address    (equation_bist_address),
    .bist_wdata      (equation_bist_wdata),
    .bist_rdata      (equation_bist_rdata)
  );

  // ==========================================================================
  // Coefficients and link
  // ==========================================================================
  logic        link_read;
  logic [7:0]  link_address;
  logic [31:0] link_rdata;
  logic        link_rvalid;
  logic        coefficient_bist_enable;
  logic        coefficient_bist_write;
  logic        coefficient_bist_read;
  logic [7:0]  coefficient_bist_address;
  logic [31:0] coefficient_bist_wdata;
  logic [31:0] coefficient_bist_rdata;

  coefficient_store u_coefficient_store (
    .clk          (clk),
    .reset_n      (reset_n),
    .pclk         (pclk),
    .preset_n     (preset_n),
    .commit       (commit),
    .active_bank  (active_bank),
    .shadow_write (shadow_write),
    .shadow_word  (shadow_word),
    .shadow_wdata (shadow_wdata),
    .link_read    (link_read),
    .link_address (link_address),
    .link_rdata   (link_rdata),
    .link_rvalid  (link_rvalid),
    .host_read    (coefficient_host_read),
    .host_select  (coefficient_host_select),
    .host_address (coefficient_host_address),
    .host_rdata   (coefficient_host_rdata),
    .host_rvalid  (coefficient_host_rvalid),
    .bist_enable  (coefficient_bist_enable),
    .bist_write   (coefficient_bist_write),
    .bist_read    (coefficient_bist_read),
    .bist_address (coefficient_bist_address),
    .bist_wdata   (coefficient_bist_wdata),
    .bist_rdata   (coefficient_bist_rdata)
  );

  coefficient_link u_coefficient_link (
    .clk            (clk),
    .reset_n        (reset_n),
    .commit         (commit),
    .active_bank    (active_bank),
    .commit_pending (commit_pending),
    .streaming      (streaming),
    .set_done       (set_done),
    .link_read      (link_read),
    .link_address   (link_address),
    .link_rdata     (link_rdata),
    .link_rvalid    (link_rvalid),
    .coef_data      (coef_data),
    .coef_valid     (coef_valid),
    .coef_first     (coef_first),
    .coef_last      (coef_last),
    .coef_ready     (coef_ready)
  );

  // ==========================================================================
  // BIST
  // ==========================================================================
  march_bist u_march_bist (
    .clk                      (clk),
    .reset_n                  (reset_n),
    .start                    (bist_start),
    .busy                     (bist_busy),
    .done                     (bist_done),
    .fail                     (bist_fail),
    // bist_active is read only by the bist mode's case analysis
    /* verilator lint_off PINCONNECTEMPTY */
    .bist_active              (),
    /* verilator lint_on PINCONNECTEMPTY */
    .port_a_block             (port_a_block),
    .port_a_blocked           (port_a_blocked),
    .capture_bist_enable      (capture_bist_enable),
    .capture_bist_men         (capture_bist_men),
    .capture_bist_wen         (capture_bist_wen),
    .capture_bist_ren         (capture_bist_ren),
    .capture_bist_address     (capture_bist_address),
    .capture_bist_wdata       (capture_bist_wdata),
    .capture_bist_rdata       (capture_bist_rdata),
    .equation_bist_enable     (equation_bist_enable),
    .equation_bist_men        (equation_bist_men),
    .equation_bist_wen        (equation_bist_wen),
    .equation_bist_ren        (equation_bist_ren),
    .equation_bist_address    (equation_bist_address),
    .equation_bist_wdata      (equation_bist_wdata),
    .equation_bist_rdata      (equation_bist_rdata),
    .coefficient_bist_enable  (coefficient_bist_enable),
    .coefficient_bist_write   (coefficient_bist_write),
    .coefficient_bist_read    (coefficient_bist_read),
    .coefficient_bist_address (coefficient_bist_address),
    .coefficient_bist_wdata   (coefficient_bist_wdata),
    .coefficient_bist_rdata   (coefficient_bist_rdata)
  );

endmodule
