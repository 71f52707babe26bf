// ============================================================================
// march_bist.sv
// March C- over the 13 macros in three groups
// ============================================================================

module march_bist (
  input  logic         clk,
  input  logic         reset_n,

  // Control and result
  input  logic         start,
  output logic         busy,
  output logic         done,
  output logic [12:0]  fail,
  output logic         bist_active,

  // Port A block handshake
  output logic         port_a_block,
  input  logic         port_a_blocked,

  // Capture store
  output logic [8:0]   capture_bist_enable,
  output logic         capture_bist_men,
  output logic         capture_bist_wen,
  output logic         capture_bist_ren,
  output logic [7:0]   capture_bist_address,
  output logic [63:0]  capture_bist_wdata,
  input  logic [543:0] capture_bist_rdata,

  // Equation store
  output logic [2:0]   equation_bist_enable,
  output logic         equation_bist_men,
  output logic         equation_bist_wen,
  output logic         equation_bist_ren,
  output logic [7:0]   equation_bist_address,
  output logic [63:0]  equation_bist_wdata,
  input  logic [191:0] equation_bist_rdata,

  // Coefficient store
  output logic         coefficient_bist_enable,
  output logic         coefficient_bist_write,
  output logic         coefficient_bist_read,
  output logic [7:0]   coefficient_bist_address,
  output logic [31:0]  coefficient_bist_wdata,
  input  logic [31:0]  coefficient_bist_rdata
);

  localparam int QUIET = 2;

  // Groups by macro index (BIST_FAIL order)
  localparam logic [12:0] GROUP_WEST = 13'b0_0000_0000_1111;
  localparam logic [12:0] GROUP_EAST = 13'b0_0001_1111_0000;
  localparam logic [12:0] GROUP_REST = 13'b1_1110_0000_0000;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE,
    BLOCK,
    QUIET_BEFORE,
    SETTLE,
    MARCH,
    DRAIN,
    QUIET_AFTER,
    UNBLOCK
  } state_t;

  state_t      state;
  logic [1:0]  group;
  logic [2:0]  wait_count;
  logic [12:0] group_enable;
  logic        last_group;

  // March position: background, element, address, operation
  logic        background;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        second;
  logic        step_read;
  logic        step_value;
  logic        step_last;
  logic        element_down;
  logic        element_two_ops;
  logic        element_end;
  logic        march_end;

  assign last_group = (group == 2'd2);

  // Elements: 0 w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 down r0
  assign element_down    = (element >= 3'd3);
  assign element_two_ops = (element != 3'd0) && (element != 3'd5);
  assign step_read       = (element != 3'd0) && !second;
  assign step_value      = (element == 3'd0) ? 1'b0 : (second ? element[0] : !element[0]);
  assign step_last       = element_two_ops ? second : 1'b1;
  assign element_end     = step_last && (element_down ? (address == 8'd0) : (address == 8'd255));
  assign march_end       = element_end && (element == 3'd5) && background;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state        <= IDLE;
      busy         <= 1'b0;
      done         <= 1'b0;
      port_a_block <= 1'b0;
      bist_active  <= 1'b0;
      group        <= 2'd0;
      group_enable <= 13'd0;
      wait_count   <= 3'd0;
      background   <= 1'b0;
      element      <= 3'd0;
      address      <= 8'd0;
      second       <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state        <= BLOCK;
            busy         <= 1'b1;
            done         <= 1'b0;
            port_a_block <= 1'b1;
            group        <= 2'd0;
          end
        end

        BLOCK: begin
          if (port_a_blocked) begin
            state      <= QUIET_BEFORE;
            wait_count <= 3'(QUIET - 1);
          end
        end

        QUIET_BEFORE: begin
          if (wait_count == 3'd0) begin
            state        <= SETTLE;
            wait_count   <= 3'(QUIET - 1);
            bist_active  <= 1'b1;
            group_enable <= (group == 2'd0) ? GROUP_WEST : (group == 2'd1) ? GROUP_EAST : GROUP_REST;
          end else begin
            wait_count <= wait_count - 3'd1;
          end
        end

        SETTLE: begin
          if (wait_count == 3'd0) begin
            state      <= MARCH;
            background <= 1'b0;
            element    <= 3'd0;
            address    <= 8'd0;
            second     <= 1'b0;
          end else begin
            wait_count <= wait_count - 3'd1;
          end
        end

        MARCH: begin
          if (march_end) begin
            state      <= DRAIN;
            wait_count <= 3'(QUIET + 1);
          end else if (element_end) begin
            second <= 1'b0;
            if (element == 3'd5) begin
              background <= 1'b1;
              element    <= 3'd0;
              address    <= 8'd0;
            end else begin
              element <= element + 3'd1;
              address <= (element + 3'd1 >= 3'd3) ? 8'd255 : 8'd0;
            end
          end else if (step_last) begin
            second  <= 1'b0;
            address <= element_down ? address - 8'd1 : address + 8'd1;
          end else begin
            second <= 1'b1;
          end
        end

        // The last read is compared two cycles after it was issued, and the
        // enables stay low two more cycles before BIST_EN falls.
        DRAIN: begin
          if (wait_count == 3'd0) begin
            state        <= QUIET_AFTER;
            wait_count   <= 3'(QUIET - 1);
            group_enable <= 13'd0;
            if (last_group)
              bist_active <= 1'b0;
          end else begin
            wait_count <= wait_count - 3'd1;
          end
        end

        QUIET_AFTER: begin
          if (wait_count != 3'd0) begin
            wait_count <= wait_count - 3'd1;
          end else if (last_group) begin
            state        <= UNBLOCK;
            port_a_block <= 1'b0;
          end else begin
            state      <= QUIET_BEFORE;
            wait_count <= 3'(QUIET - 1);
            group      <= group + 2'd1;
          end
        end

        UNBLOCK: begin
          if (!port_a_blocked) begin
            state <= IDLE;
            busy  <= 1'b0;
            done  <= 1'b1;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // BIST port registers
  // --------------------------------------------------------------------------
  // One register stage per store before the fan-out to its macros.
  logic        operate;
  logic [63:0] pattern;
  logic [63:0] step_data;

  assign operate   = (state == MARCH);
  assign pattern   = background ? (address[0] ? {32{2'b10}} : {32{2'b01}}) : 64'd0;
  assign step_data = pattern ^ {64{step_value}};

  logic capture_group;
  logic equation_group;

  assign capture_group  = (group != 2'd2);
  assign equation_group = (group == 2'd2);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capture_bist_men       <= 1'b0;
      capture_bist_wen       <= 1'b0;
      capture_bist_ren       <= 1'b0;
      equation_bist_men      <= 1'b0;
      equation_bist_wen      <= 1'b0;
      equation_bist_ren      <= 1'b0;
      coefficient_bist_write <= 1'b0;
      coefficient_bist_read  <= 1'b0;
    end else begin
      capture_bist_men       <= operate && capture_group;
      capture_bist_wen       <= operate && capture_group && !step_read;
      capture_bist_ren       <= operate && capture_group && step_read;
      equation_bist_men      <= operate && equation_group;
      equation_bist_wen      <= operate && equation_group && !step_read;
      equation_bist_ren      <= operate && equation_group && step_read;
      coefficient_bist_write <= operate && equation_group && !step_read;
      coefficient_bist_read  <= operate && equation_group && step_read;
    end
  end

  // Address and data carry no reset, because the macros take them only under
  // the enables above, which do reset.
  always_ff @(posedge clk) begin
    if (operate && capture_group) begin
      capture_bist_address <= address;
      capture_bist_wdata   <= step_data;
    end

    if (operate && equation_group) begin
      equation_bist_address    <= address;
      equation_bist_wdata      <= step_data;
      coefficient_bist_address <= address;
      coefficient_bist_wdata   <= step_data[31:0];
    end
  end

  // BIST_EN of each macro, high only while bist_active
  assign capture_bist_enable     = group_enable[8:0] & {9{bist_active}};
  assign equation_bist_enable    = group_enable[11:9] & {3{bist_active}};
  assign coefficient_bist_enable = group_enable[12] && bist_active;

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------
  // The read register of a macro holds the word two cycles after the BIST
  // port registers issued the read, and the fail flags take it one later.
  // The expected word follows as the values of its odd and even bits, with a
  // copy for each macro, so that no register fans out to all 704 compared
  // bits.
  localparam int MACROS = 13;

  logic       read_issued;
  logic       read_sampled;
  logic       compare;
  logic [1:0] code_issued;
  logic [1:0] code_sampled;
  logic [1:0] code [MACROS];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_issued  <= 1'b0;
      read_sampled <= 1'b0;
      compare      <= 1'b0;
      code_issued  <= 2'd0;
      code_sampled <= 2'd0;
      for (int m = 0; m < MACROS; m++)
        code[m] <= 2'd0;
    end else begin
      read_issued  <= operate && step_read;
      read_sampled <= read_issued;
      compare      <= read_sampled;
      if (operate && step_read)
        code_issued <= step_data[1:0];
      if (read_issued)
        code_sampled <= code_issued;
      if (read_sampled) begin
        for (int m = 0; m < MACROS; m++)
          code[m] <= code_sampled;
      end
    end
  end

  logic [MACROS-1:0] mismatch;

  for (genvar m = 0; m < 8; m++) begin : capture_compare
    assign mismatch[m] = (capture_bist_rdata[64*m +: 64] != {32{code[m]}});
  end

  assign mismatch[8] = (capture_bist_rdata[543:512] != {16{code[8]}});

  for (genvar m = 0; m < 3; m++) begin : equation_compare
    assign mismatch[9+m] = (equation_bist_rdata[64*m +: 64] != {32{code[9+m]}});
  end

  assign mismatch[12] = (coefficient_bist_rdata != {16{code[12]}});

  always_ff @(posedge clk) begin
    if (!reset_n)
      fail <= 13'd0;
    else if (start && (state == IDLE))
      fail <= 13'd0;
    else if (compare)
      fail <= fail | (mismatch & group_enable);
  end

endmodule
