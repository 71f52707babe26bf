// ============================================================================
// capture_store.sv
// Capture memories, read registers and read selection
// ============================================================================

module capture_store (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,

  // Capture writes
  input  logic         capture_write,
  input  logic [7:0]   capture_address,
  input  logic [543:0] capture_data,

  // Sample reads
  input  logic         sample_read,
  input  logic [7:0]   sample_address,
  input  logic [2:0]   sample_module,
  input  logic         sample_combiner,
  input  logic         sample_first,
  input  logic         sample_last,

  // Module path
  output logic         module_valid,
  output logic         module_first,
  output logic         module_last,
  output logic [31:0]  module_drive,
  output logic [31:0]  module_target,

  // Combiner path
  output logic         combiner_valid,
  output logic         combiner_first,
  output logic         combiner_last,
  output logic [255:0] combiner_outputs,
  output logic [31:0]  combiner_combined,

  // Host reads
  input  logic         host_read,
  input  logic [3:0]   host_select,
  input  logic [7:0]   host_address,
  output logic [63:0]  host_rdata,
  output logic         host_rvalid,

  // BIST
  input  logic [8:0]   bist_enable,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [7:0]   bist_address,
  input  logic [63:0]  bist_wdata,
  output logic [543:0] bist_rdata
);

  localparam int MACROS   = 9;
  localparam int COMBINED = 8;

  // --------------------------------------------------------------------------
  // Memory port requests
  // --------------------------------------------------------------------------
  logic [MACROS-1:0] read_request;
  logic [7:0]        address;

  for (genvar m = 0; m < MACROS; m++) begin : request
    logic sample_hit;
    logic host_hit;

    if (m == COMBINED) begin : combined
      assign sample_hit = sample_combiner;
    end else begin : module_memory
      assign sample_hit = sample_combiner || (sample_module == 3'(m));
    end

    assign host_hit        = host_read && (host_select == 4'(m));
    assign read_request[m] = (sample_read && sample_hit) || host_hit;
  end

  always_comb begin
    if (capture_write)
      address = capture_address;
    else if (sample_read)
      address = sample_address;
    else
      address = host_address;
  end

  // A read register loads only in the cycle after its macro was read, in
  // function or in BIST.
  logic [MACROS-1:0] read_done;

  always_ff @(posedge clk) begin
    if (!reset_n)
      read_done <= '0;
    else
      read_done <= read_request | (bist_enable & {MACROS{bist_men && bist_ren}});
  end

  // --------------------------------------------------------------------------
  // Macros and read registers
  // --------------------------------------------------------------------------
  logic [63:0] module_rdata [COMBINED];
  logic [63:0] read_data    [COMBINED];
  logic [31:0] combined_read_data;

  sram_1p_256x64 cap_module0 (
    .clk          (clk),
    .reset_n      (reset_n),
    .men          (capture_write || read_request[0]),
    .wen          (capture_write),
    .ren          (read_request[0]),
    .address      (address),
    .wdata        (capture_data[63:0]),
    .rdata        (module_rdata[0]),
    .bist_en      (bist_enable[0]),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_address (bist_address),
    .bist_wdata   (bist_wdata)
  );

  sram_1p_256x64 cap_module1 (
    .clk          (clk),
    .reset_n      (reset_n),
    .men          (capture_write || read_request[1]),
    .wen          (capture_write),
    .ren          (read_request[1]),
    .address      (address),
    .wdata        (capture_data[127:64]),
    .rdata        (module_rdata[1]),
    .bist_en      (bist_enable[1]),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_address (bist_address),
    .bist_wdata   (bist_wdata)
  );

  sram_1p_256x64 cap_module2 (
    .clk          (clk),
    .reset_n      (reset_n),
    .men          (capture_write || read_request[2]),
    .wen          (capture_write),
    .ren          (read_request[2]),
    .address      (address),
    .wdata        (capture_data[191:128]),
    .rdata        (module_rdata[2]),
    .bist_en      (bist_enable[2]),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_address (bist_address),
    .bist_wdata   (bist_wdata)
  );

  sram_1p_256x64 cap_module3 (
    .clk          (clk),
    .reset_n      (reset_n),
    .men          (capture_write || read_request[3]),
    .wen          (capture_write),
    .ren          (read_request[3]),
    .address      (address),
    .wdata        (capture_data[255:192]),
    .rdata        (module_rdata[3]),
    .bist_en      (bist_enable[3]),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_address (bist_address),
    .bist_wdata   (bist_wdata)
  );

  sram_1p_256x64 cap_module4 (
    .clk          (clk),
    .reset_n      (reset_n),
    .men          (capture_write || read_request[4]),
    .wen          (capture_write),
    .ren          (read_request[4]),
    .address      (address),
    .wdata        (capture_data[319:256]),
    .rdata        (module_rdata[4]),
    .bist_en      (bist_enable[4]),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_address (bist_address),
    .bist_wdata   (bist_wdata)
  );

  sram_1p_256x64 cap_module5 (
    .clk          (clk),
    .reset_n      (reset_n),
    .men          (capture_write || read_request[5]),
    .wen          (capture_write),
    .ren          (read_request[5]),
    .address      (address),
    .wdata        (capture_data[383:320]),
    .rdata        (module_rdata[5]),
    .bist_en      (bist_enable[5]),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_address (bist_address),
    .bist_wdata   (bist_wdata)
  );

  sram_1p_256x64 cap_module6 (
    .clk          (clk),
    .reset_n      (reset_n),
    .men          (capture_write || read_request[6]),
    .wen          (capture_write),
    .ren          (read_request[6]),
    .address      (address),
    .wdata        (capture_data[447:384]),
    .rdata        (module_rdata[6]),
    .bist_en      (bist_enable[6]),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_address (bist_address),
    .bist_wdata   (bist_wdata)
  );

  sram_1p_256x64 cap_module7 (
    .clk          (clk),
    .reset_n      (reset_n),
    .men          (capture_write || read_request[7]),
    .wen          (capture_write),
    .ren          (read_request[7]),
    .address      (address),
    .wdata        (capture_data[511:448]),
    .rdata        (module_rdata[7]),
    .bist_en      (bist_enable[7]),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_address (bist_address),
    .bist_wdata   (bist_wdata)
  );

  for (genvar m = 0; m < COMBINED; m++) begin : module_read
    logic        read_clock;
    logic [63:0] read_register;

    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_done[m]),
      .test_enable (test_mode),
      .gated_clk   (read_clock)
    );

    // Straight from the macro output: no reset, because a reset term would be
    // logic in the read path. Every consumer is qualified by a reset flag.
    always_ff @(posedge read_clock)
      read_register <= module_rdata[m];

    assign read_data[m]                 = read_register;
    assign combiner_outputs[32*m +: 32] = read_register[63:32];
    assign bist_rdata[64*m +: 64]       = read_register;
  end

  logic [31:0] combined_rdata;
  logic        combined_read_clock;

  sram_1p_256x32 cap_combined (
    .clk          (clk),
    .reset_n      (reset_n),
    .men          (capture_write || read_request[COMBINED]),
    .wen          (capture_write),
    .ren          (read_request[COMBINED]),
    .address      (address),
    .wdata        (capture_data[543:512]),
    .rdata        (combined_rdata),
    .bist_en      (bist_enable[COMBINED]),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_address (bist_address),
    .bist_wdata   (bist_wdata[31:0])
  );

  clock_gate u_combined_read_gate (
    .clk         (clk),
    .enable      (read_done[COMBINED]),
    .test_enable (test_mode),
    .gated_clk   (combined_read_clock)
  );

  always_ff @(posedge combined_read_clock)
    combined_read_data <= combined_rdata;

  assign combiner_combined  = combined_read_data;
  assign bist_rdata[543:512] = combined_read_data;

  // --------------------------------------------------------------------------
  // Flags beside the data
  // --------------------------------------------------------------------------
  logic       sample_read_1;
  logic       first_1;
  logic       last_1;
  logic       combiner_1;
  logic       host_1;
  logic [3:0] select_1;
  logic       sample_read_2;
  logic       first_2;
  logic       last_2;
  logic       combiner_2;
  logic       host_2;
  logic [3:0] select_2;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_read_1 <= 1'b0;
      first_1       <= 1'b0;
      last_1        <= 1'b0;
      combiner_1    <= 1'b0;
      host_1        <= 1'b0;
      select_1      <= 4'd0;
      sample_read_2 <= 1'b0;
      first_2       <= 1'b0;
      last_2        <= 1'b0;
      combiner_2    <= 1'b0;
      host_2        <= 1'b0;
      select_2      <= 4'd0;
    end else begin
      sample_read_1 <= sample_read;
      first_1       <= sample_first;
      last_1        <= sample_last;
      combiner_1    <= sample_combiner;
      host_1        <= host_read && !sample_read;
      select_1      <= sample_read ? {1'b0, sample_module} : host_select;
      sample_read_2 <= sample_read_1;
      first_2       <= first_1;
      last_2        <= last_1;
      combiner_2    <= combiner_1;
      host_2        <= host_1;
      select_2      <= select_1;
    end
  end

  assign combiner_valid = sample_read_2 && combiner_2;
  assign combiner_first = combiner_valid && first_2;
  assign combiner_last  = combiner_valid && last_2;

  // --------------------------------------------------------------------------
  // Module selection, shared with host reads
  // --------------------------------------------------------------------------
  logic        select_load;
  logic        select_clock;
  logic [63:0] selected;
  logic [63:0] select_data;
  logic        module_valid_3;
  logic        first_3;
  logic        last_3;
  logic        host_3;

  assign select_load = (sample_read_2 && !combiner_2) || host_2;

  always_comb begin
    if (select_2 == 4'(COMBINED))
      selected = {32'd0, combined_read_data};
    else
      selected = read_data[select_2[2:0]];
  end

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_load || !reset_n),
    .test_enable (test_mode),
    .gated_clk   (select_clock)
  );

  always_ff @(posedge select_clock) begin
    if (!reset_n)
      select_data <= 64'd0;
    else
      select_data <= selected;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      module_valid_3 <= 1'b0;
      first_3        <= 1'b0;
      last_3         <= 1'b0;
      host_3         <= 1'b0;
    end else begin
      module_valid_3 <= sample_read_2 && !combiner_2;
      first_3        <= first_2;
      last_3         <= last_2;
      host_3         <= host_2;
    end
  end

  assign module_valid  = module_valid_3;
  assign module_first  = module_valid_3 && first_3;
  assign module_last   = module_valid_3 && last_3;
  assign module_drive  = select_data[31:0];
  assign module_target = select_data[63:32];
  assign host_rdata    = select_data;
  assign host_rvalid   = host_3;

endmodule
