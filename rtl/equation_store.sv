// ============================================================================
// equation_store.sv
// Normal-equation memories and result writer
// ============================================================================

module equation_store #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                reset_n,

  // Result tags
  input  logic                tag_push,
  input  logic [3:0]          tag_fit,
  input  logic [5:0]          tag_base_entry,
  input  logic [LANES-1:0]    tag_lane_enable,

  // Lane results
  input  logic [LANES-1:0]    result_valid,
  input  logic [32*LANES-1:0] result_i,
  input  logic [32*LANES-1:0] result_q,
  output logic                results_idle,

  // Host reads
  input  logic                host_read,
  input  logic [1:0]          host_select,
  input  logic [7:0]          host_address,
  output logic [63:0]         host_rdata,
  output logic                host_rvalid,

  // BIST
  input  logic [2:0]          bist_enable,
  input  logic                bist_men,
  input  logic                bist_wen,
  input  logic                bist_ren,
  input  logic [7:0]          bist_address,
  input  logic [63:0]         bist_wdata,
  output logic [191:0]        bist_rdata
);

  localparam int MACROS       = 3;
  localparam int LANE_BITS    = $clog2(LANES);
  localparam int COMBINER_FIT = 8;

  // --------------------------------------------------------------------------
  // Tag queue
  // --------------------------------------------------------------------------
  // A pass's tag waits here from its first read until its results arrive,
  // while the next pass pushes its own, so two places are enough.
  localparam int TAG_BITS = 4 + 6 + LANES;

  logic [TAG_BITS-1:0] tag_slot [2];
  logic [1:0]          tag_count;
  logic                tag_pop;
  logic [TAG_BITS-1:0] tag_head;

  assign tag_head = tag_slot[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_slot[0] <= '0;
      tag_slot[1] <= '0;
      tag_count   <= 2'd0;
    end else if (tag_push) begin
      tag_slot[tag_count[0]] <= {tag_fit, tag_base_entry, tag_lane_enable};
      tag_count              <= tag_count + 2'd1;
    end else if (tag_pop) begin
      tag_slot[0] <= tag_slot[1];
      tag_count   <= tag_count - 2'd1;
    end
  end

  // Tag queue bounds
  // A pass's results arrive at least seven cycles after the next pass's first
  // read, so a push and a pop never meet.
  tag_push_apart_from_pop : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !(tag_push && tag_pop));
  tag_queue_no_overflow : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !(tag_push && tag_count == 2'd2));
  tag_queue_no_underflow : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !(tag_pop && tag_count == 2'd0));

  // --------------------------------------------------------------------------
  // Result writer
  // --------------------------------------------------------------------------
  // The lanes hold their results through the next pass, so the writer walks
  // the enabled lanes one entry per cycle.
  logic                 writing;
  logic [3:0]           write_fit;
  logic [5:0]           write_base;
  logic [LANES-1:0]     write_lanes;
  logic [LANE_BITS-1:0] write_lane;
  logic [7:0]           lane_mask;
  logic [2:0]           next_lane;
  logic                 write_last;

  // Enabled lanes always start at lane 0, so the first disabled one ends it
  assign lane_mask  = 8'(write_lanes);
  assign tag_pop    = !writing && (|result_valid);
  assign next_lane  = 3'(write_lane) + 3'd1;
  assign write_last = !lane_mask[next_lane];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      writing     <= 1'b0;
      write_fit   <= 4'd0;
      write_base  <= 6'd0;
      write_lanes <= '0;
      write_lane  <= '0;
    end else if (tag_pop) begin
      writing                               <= 1'b1;
      {write_fit, write_base, write_lanes}  <= tag_head;
      write_lane                            <= '0;
    end else if (writing) begin
      if (write_last) begin
        writing    <= 1'b0;
        write_lane <= '0;
      end else begin
        write_lane <= write_lane + 1'b1;
      end
    end
  end

  // Registered write port
  logic              memory_write;
  logic [MACROS-1:0] write_macro;
  logic [7:0]        write_address;
  logic [63:0]       write_data;
  logic [5:0]        write_entry;

  assign write_entry = write_base + 6'(write_lane);

  // Results come one pass apart, long after the writer has finished
  results_apart_from_writes : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !(writing && (|result_valid)));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      memory_write  <= 1'b0;
      write_macro   <= '0;
      write_address <= 8'd0;
      write_data    <= 64'd0;
    end else begin
      memory_write  <= writing && lane_mask[3'(write_lane)];
      write_address <= (write_fit == 4'(COMBINER_FIT)) ? {2'd0, write_entry} : {write_fit[1:0], write_entry};
      write_data    <= {result_q[32*write_lane +: 32], result_i[32*write_lane +: 32]};
      write_macro   <= (write_fit == 4'(COMBINER_FIT)) ? 3'b100 : (write_fit[2] ? 3'b010 : 3'b001);
    end
  end

  assign results_idle = (tag_count == 2'd0) && !writing && !memory_write;

  // --------------------------------------------------------------------------
  // Macros and read registers
  // --------------------------------------------------------------------------
  logic [MACROS-1:0] host_hit;
  logic [7:0]        address;
  logic [63:0]       macro_rdata [MACROS];
  logic [63:0]       read_data   [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : request
    assign host_hit[m] = host_read && (host_select == 2'(m));
  end

  assign address = memory_write ? write_address : host_address;

  sram_1p_256x64 equation_module0 (
    .clk          (clk),
    .reset_n      (reset_n),
    .men          ((memory_write && write_macro[0]) || host_hit[0]),
    .wen          (memory_write && write_macro[0]),
    .ren          (host_hit[0]),
    .address      (address),
    .wdata        (write_data),
    .rdata        (macro_rdata[0]),
    .bist_en      (bist_enable[0]),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_address (bist_address),
    .bist_wdata   (bist_wdata)
  );

  sram_1p_256x64 equation_module1 (
    .clk          (clk),
    .reset_n      (reset_n),
    .men          ((memory_write && write_macro[1]) || host_hit[1]),
    .wen          (memory_write && write_macro[1]),
    .ren          (host_hit[1]),
    .address      (address),
    .wdata        (write_data),
    .rdata        (macro_rdata[1]),
    .bist_en      (bist_enable[1]),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_address (bist_address),
    .bist_wdata   (bist_wdata)
  );

  sram_1p_256x64 equation_combiner (
    .clk          (clk),
    .reset_n      (reset_n),
    .men          ((memory_write && write_macro[2]) || host_hit[2]),
    .wen          (memory_write && write_macro[2]),
    .ren          (host_hit[2]),
    .address      (address),
    .wdata        (write_data),
    .rdata        (macro_rdata[2]),
    .bist_en      (bist_enable[2]),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_address (bist_address),
    .bist_wdata   (bist_wdata)
  );

  // Straight from the macro outputs: no reset, because a reset term would be
  // logic in the read path. Every consumer is qualified by a reset flag.
  for (genvar m = 0; m < MACROS; m++) begin : read
    logic [63:0] read_register;

    always_ff @(posedge clk)
      read_register <= macro_rdata[m];

    assign read_data[m]            = read_register;
    assign bist_rdata[64*m +: 64]  = read_register;
  end

  // --------------------------------------------------------------------------
  // Host read response
  // --------------------------------------------------------------------------
  logic       host_1;
  logic       host_2;
  logic [1:0] select_1;
  logic [1:0] select_2;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      host_1   <= 1'b0;
      host_2   <= 1'b0;
      select_1 <= 2'd0;
      select_2 <= 2'd0;
    end else begin
      host_1   <= host_read && !memory_write;
      host_2   <= host_1;
      select_1 <= host_select;
      select_2 <= select_1;
    end
  end

  assign host_rdata  = (select_2 == 2'd2) ? read_data[2] : (select_2 == 2'd1) ? read_data[1] : read_data[0];
  assign host_rvalid = host_2;

endmodule
