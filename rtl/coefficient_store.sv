// ============================================================================
// coefficient_store.sv
// Coefficient banks, bank pointer and port arbitration
// ============================================================================

module coefficient_store (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        pclk,
  input  logic        preset_n,

  // Bank pointer
  input  logic        commit,
  output logic        active_bank,

  // Shadow writes (pclk)
  input  logic        shadow_write,
  input  logic [6:0]  shadow_word,
  input  logic [31:0] shadow_wdata,

  // Link reads
  input  logic        link_read,
  input  logic [7:0]  link_address,
  output logic [31:0] link_rdata,
  output logic        link_rvalid,

  // Host reads
  input  logic        host_read,
  input  logic        host_select,
  input  logic [6:0]  host_address,
  output logic [31:0] host_rdata,
  output logic        host_rvalid,

  // BIST
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_address,
  input  logic [31:0] bist_wdata,
  output logic [31:0] bist_rdata
);

  // --------------------------------------------------------------------------
  // Bank pointer
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n)
      active_bank <= 1'b0;
    else if (commit)
      active_bank <= !active_bank;
  end

  // --------------------------------------------------------------------------
  // Port A write registers (pclk)
  // --------------------------------------------------------------------------
  // The shadow bank is taken from a synchronized copy of the pointer. It only
  // changes on a commit, and shadow writes are refused until the commit has
  // been delivered, long after the copy has settled.
  logic       active_bank_pclk;
  logic       a_write;
  logic [7:0] a_address;
  logic [31:0] a_wdata;

  bit_synchronizer u_active_bank_sync (
    .clk (pclk),
    .d   (active_bank),
    .q   (active_bank_pclk)
  );

  always_ff @(posedge pclk) begin
    if (!preset_n)
      a_write <= 1'b0;
    else
      a_write <= shadow_write;
  end

  // Address and data carry no reset, because the macro takes them only under
  // a_write, which does reset.
  always_ff @(posedge pclk) begin
    if (shadow_write) begin
      a_address <= {!active_bank_pclk, shadow_word};
      a_wdata   <= shadow_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Port B read registers
  // --------------------------------------------------------------------------
  // The link and the host share port B. The host is refused while the link
  // owns the set, so the two never request in one cycle.
  logic       b_read;
  logic [7:0] b_address;
  logic       host_bank;

  assign host_bank = host_select ? !active_bank : active_bank;

  always_ff @(posedge clk) begin
    if (!reset_n)
      b_read <= 1'b0;
    else
      b_read <= link_read || host_read;
  end

  always_ff @(posedge clk) begin
    if (link_read)
      b_address <= link_address;
    else if (host_read)
      b_address <= {host_bank, host_address};
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------
  logic [31:0] b_rdata;

  sram_2p_256x32 coefficients (
    .a_clk          (pclk),
    .a_men          (a_write),
    .a_wen          (a_write),
    .a_address      (a_address),
    .a_wdata        (a_wdata),
    .b_clk          (clk),
    .b_men          (b_read),
    .b_ren          (b_read),
    .b_address      (b_address),
    .b_rdata        (b_rdata),
    .bist_clk       (clk),
    .bist_en        (bist_enable),
    .bist_a_men     (bist_write),
    .bist_a_wen     (bist_write),
    .bist_a_address (bist_address),
    .bist_a_wdata   (bist_wdata),
    .bist_b_men     (bist_read),
    .bist_b_ren     (bist_read),
    .bist_b_address (bist_address)
  );

  // --------------------------------------------------------------------------
  // Read register
  // --------------------------------------------------------------------------
  // Straight from the macro output, on the macro's own leaf clock, with no
  // reset, because a reset term would be logic in a 5.85 ns read path. Every
  // consumer is qualified by a valid flag that is reset.
  logic [31:0] read_register;

  always_ff @(posedge clk)
    read_register <= b_rdata;

  assign link_rdata = read_register;
  assign host_rdata = read_register;
  assign bist_rdata = read_register;

  // Valid flags beside the read
  logic link_read_1;
  logic link_read_2;
  logic host_read_1;
  logic host_read_2;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_read_1 <= 1'b0;
      link_read_2 <= 1'b0;
      link_rvalid <= 1'b0;
      host_read_1 <= 1'b0;
      host_read_2 <= 1'b0;
      host_rvalid <= 1'b0;
    end else begin
      link_read_1 <= link_read;
      link_read_2 <= link_read_1;
      link_rvalid <= link_read_2;
      host_read_1 <= host_read && !link_read;
      host_read_2 <= host_read_1;
      host_rvalid <= host_read_2;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // BIST_EN switches the macro's internal clock, so no memory enable may be
  // high in the cycle before, of or after a change.
  logic any_enable;

  assign any_enable = a_write || b_read || bist_write || bist_read;

  bist_enable_quiet_at_change : assert property (
    @(posedge clk) disable iff (reset_n !== 1'b1)
    ($past(reset_n) && $past(reset_n, 2) && (bist_enable != $past(bist_enable)))
      |-> (!any_enable && !$past(any_enable))
  );

  bist_enable_quiet_after_change : assert property (
    @(posedge clk) disable iff (reset_n !== 1'b1)
    ($past(reset_n) && $past(reset_n, 2) && $past(reset_n, 3)
      && ($past(bist_enable) != $past(bist_enable, 2)))
      |-> !any_enable
  );

  link_and_host_apart : assert property (
    @(posedge clk) disable iff (reset_n !== 1'b1)
    !(link_read && host_read)
  );

endmodule
