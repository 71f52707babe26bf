// ============================================================================
// capture_port.sv
// Capture pin registers, trigger logic and write stages
// ============================================================================

module capture_port (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,

  // Pins
  input  logic [543:0] cap_data,
  input  logic         cap_valid,
  input  logic         cap_trigger,

  // Commands
  input  logic         arm,
  input  logic         disarm,
  input  logic         capture_clear,

  // Write side of the capture memories
  output logic         capture_write,
  output logic [7:0]   capture_address,
  output logic [543:0] capture_data,

  // Status
  output logic         armed,
  output logic         capturing,
  output logic         capture_valid
);

  localparam int STREAM_GROUPS = 9;

  // --------------------------------------------------------------------------
  // Stage 1: pin registers
  // --------------------------------------------------------------------------
  logic         valid_pin;
  logic         trigger_pin;
  logic [543:0] data_stage3;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_pin   <= 1'b0;
      trigger_pin <= 1'b0;
    end else begin
      valid_pin   <= cap_valid;
      trigger_pin <= cap_trigger;
    end
  end

  // Trigger and sample acceptance
  // The pin data registers load only while armed or capturing, so a trigger
  // counts only when the data beside it was loaded too. A trigger in the cycle
  // in which ARM takes effect is therefore ignored.
  logic       accepting;
  logic       pin_loaded;
  logic [7:0] sample_count;
  logic       start;
  logic       accept;

  assign start  = armed && pin_loaded && trigger_pin;
  assign accept = (accepting || start) && valid_pin;

  // The capture bus toggles in every cycle while a capture is rarely armed, so
  // the data registers of all three stages are clocked only while they load.
  // They carry no reset: they reach the SRAM inputs only under the write
  // strobe, which does reset, and they change only on clock edges.
  logic data_pin_enable;
  logic data_stage2_enable;
  logic data_stage3_enable;

  logic       store_stage2;
  logic [7:0] address_stage2;

  assign data_pin_enable    = armed || accepting;
  assign data_stage2_enable = accept;
  assign data_stage3_enable = store_stage2;

  always_ff @(posedge clk) begin
    if (!reset_n)
      pin_loaded <= 1'b0;
    else
      pin_loaded <= armed || accepting;
  end

  // One gate per stream group, placed under that group's pins
  logic [STREAM_GROUPS-1:0] pin_clock;
  logic [STREAM_GROUPS-1:0] stage2_clock;
  logic [STREAM_GROUPS-1:0] stage3_clock;

  for (genvar g = 0; g < STREAM_GROUPS; g++) begin : group
    localparam int LOW   = 64 * g;
    localparam int WIDTH = (g == STREAM_GROUPS - 1) ? 32 : 64;

    clock_gate u_pin_gate (
      .clk         (clk),
      .enable      (data_pin_enable),
      .test_enable (test_mode),
      .gated_clk   (pin_clock[g])
    );

    clock_gate u_stage2_gate (
      .clk         (clk),
      .enable      (data_stage2_enable),
      .test_enable (test_mode),
      .gated_clk   (stage2_clock[g])
    );

    clock_gate u_stage3_gate (
      .clk         (clk),
      .enable      (data_stage3_enable),
      .test_enable (test_mode),
      .gated_clk   (stage3_clock[g])
    );

    logic [WIDTH-1:0] pin_data;
    logic [WIDTH-1:0] stage2_data;
    logic [WIDTH-1:0] stage3_data;

    always_ff @(posedge pin_clock[g])
      pin_data <= cap_data[LOW +: WIDTH];

    always_ff @(posedge stage2_clock[g])
      stage2_data <= pin_data;

    always_ff @(posedge stage3_clock[g])
      stage3_data <= stage2_data;

    assign data_stage3[LOW +: WIDTH] = stage3_data;
  end

  // --------------------------------------------------------------------------
  // Arm, trigger and write addressing
  // --------------------------------------------------------------------------
  logic last_write;

  assign last_write = capture_write && (capture_address == 8'd255);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      armed        <= 1'b0;
      accepting    <= 1'b0;
      sample_count <= 8'd0;
    end else if (disarm || capture_clear) begin
      armed        <= 1'b0;
      accepting    <= 1'b0;
      sample_count <= 8'd0;
    end else if (arm) begin
      armed        <= 1'b1;
      accepting    <= 1'b0;
      sample_count <= 8'd0;
    end else begin
      if (start)
        armed <= 1'b0;

      if (start)
        accepting <= 1'b1;
      else if (accept && (sample_count == 8'd255))
        accepting <= 1'b0;

      if (accept)
        sample_count <= sample_count + 8'd1;
    end
  end

  // Stages 2 and 3: write strobe and address
  // An abandoned capture also drops the writes still in the stages, so that a
  // last write in flight cannot mark the capture valid.
  always_ff @(posedge clk) begin
    if (!reset_n || disarm || capture_clear) begin
      store_stage2    <= 1'b0;
      address_stage2  <= 8'd0;
      capture_write   <= 1'b0;
      capture_address <= 8'd0;
    end else begin
      store_stage2    <= accept;
      address_stage2  <= sample_count;
      capture_write   <= store_stage2;
      capture_address <= address_stage2;
    end
  end

  assign capture_data = data_stage3;

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capturing     <= 1'b0;
      capture_valid <= 1'b0;
    end else if (capture_clear) begin
      capturing     <= 1'b0;
      capture_valid <= 1'b0;
    end else if (disarm) begin
      capturing     <= 1'b0;
    end else if (arm) begin
      capturing     <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      if (start)
        capturing <= 1'b1;
      else if (last_write)
        capturing <= 1'b0;

      if (last_write)
        capture_valid <= 1'b1;
    end
  end

endmodule
