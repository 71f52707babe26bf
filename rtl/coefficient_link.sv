// ============================================================================
// coefficient_link.sv
// Coefficient set stream with credit-based reads
// ============================================================================

module coefficient_link (
  input  logic        clk,
  input  logic        reset_n,

  // Commit
  input  logic        commit,
  input  logic        active_bank,
  output logic        commit_pending,
  output logic        streaming,
  output logic        set_done,

  // Port B reads
  output logic        link_read,
  output logic [7:0]  link_address,
  input  logic [31:0] link_rdata,
  input  logic        link_rvalid,

  // Link pins
  output logic [31:0] coef_data,
  output logic        coef_valid,
  output logic        coef_first,
  output logic        coef_last,
  input  logic        coef_ready
);

  // A credit is taken when a read is issued and returned one cycle after its
  // word leaves the FIFO for the output register. Issue, store registers,
  // macro, read register, transport register, FIFO write, output load and
  // return take eight cycles, so eight entries keep the link at one word per
  // cycle and no word can arrive without a free entry.
  localparam int DEPTH     = 8;
  localparam int LAST_WORD = 79;

  // --------------------------------------------------------------------------
  // Commit and stream state
  // --------------------------------------------------------------------------
  logic       starting;
  logic       issuing;
  logic       bank;
  logic [6:0] issue_word;
  logic [3:0] reserved;
  logic       credit_return;
  logic       issue;
  logic       last_transfer;

  assign issue         = issuing && (reserved < 4'(DEPTH));
  assign last_transfer = coef_valid && coef_ready && coef_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_pending <= 1'b0;
      streaming      <= 1'b0;
      starting       <= 1'b0;
      set_done       <= 1'b0;
    end else begin
      starting <= commit;
      set_done <= last_transfer;

      if (commit)
        commit_pending <= 1'b1;
      else if (last_transfer)
        commit_pending <= 1'b0;

      if (starting)
        streaming <= 1'b1;
      else if (last_transfer)
        streaming <= 1'b0;
    end
  end

  // The bank is latched one cycle after the commit, once the store has
  // flipped its pointer.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank         <= 1'b0;
      issuing      <= 1'b0;
      issue_word   <= 7'd0;
      link_read    <= 1'b0;
    end else begin
      if (starting) begin
        bank       <= active_bank;
        issuing    <= 1'b1;
        issue_word <= 7'd0;
      end else if (issue) begin
        issue_word <= issue_word + 7'd1;
        if (issue_word == 7'(LAST_WORD))
          issuing <= 1'b0;
      end

      link_read <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue)
      link_address <= {bank, issue_word};
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      reserved <= 4'd0;
    else
      reserved <= reserved + 4'(issue) - 4'(credit_return);
  end

  // --------------------------------------------------------------------------
  // Transport register
  // --------------------------------------------------------------------------
  logic        carry_valid;
  logic [31:0] carry_data;

  always_ff @(posedge clk) begin
    if (!reset_n)
      carry_valid <= 1'b0;
    else
      carry_valid <= link_rvalid;
  end

  always_ff @(posedge clk) begin
    if (link_rvalid)
      carry_data <= link_rdata;
  end

  // --------------------------------------------------------------------------
  // FIFO at the pins
  // --------------------------------------------------------------------------
  logic [33:0] entry [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [6:0]  write_word;
  logic        empty;
  logic [33:0] head;
  logic        load;

  assign empty = (write_pointer == read_pointer);
  assign head  = entry[read_pointer[2:0]];

  // Entries carry no reset: they are read only between the pointers, which
  // do reset.
  always_ff @(posedge clk) begin
    if (carry_valid)
      entry[write_pointer[2:0]] <= {write_word == 7'd0, write_word == 7'(LAST_WORD), carry_data};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 4'd0;
      write_word    <= 7'd0;
    end else begin
      if (carry_valid)
        write_pointer <= write_pointer + 4'd1;

      if (starting)
        write_word <= 7'd0;
      else if (carry_valid)
        write_word <= write_word + 7'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------
  // coef_ready only steers the load of the output registers and the read
  // pointer, and the credit goes back one cycle later.
  assign load = !empty && (!coef_valid || coef_ready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      coef_valid    <= 1'b0;
      coef_data     <= 32'd0;
      coef_first    <= 1'b0;
      coef_last     <= 1'b0;
      read_pointer  <= 4'd0;
      credit_return <= 1'b0;
    end else begin
      credit_return <= load;

      if (load) begin
        coef_valid   <= 1'b1;
        coef_first   <= head[33];
        coef_last    <= head[32];
        coef_data    <= head[31:0];
        read_pointer <= read_pointer + 4'd1;
      end else if (coef_ready) begin
        coef_valid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  fifo_never_overflows : assert property (
    @(posedge clk) disable iff (reset_n !== 1'b1)
    carry_valid |-> (write_pointer != {~read_pointer[3], read_pointer[2:0]})
  );

  word_held_until_taken : assert property (
    @(posedge clk) disable iff (reset_n !== 1'b1)
    (coef_valid && !coef_ready) |=> (coef_valid && $stable(coef_data) && $stable(coef_first)
                                     && $stable(coef_last))
  );

endmodule
