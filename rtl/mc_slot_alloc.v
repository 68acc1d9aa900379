// Tracker slots and read-return lines of one channel. A flush frees every slot
// at once, but a read-return line only comes back after its poisoned DRS has
// gone. MemSpecRd slots are marked, so a flush can count them.
`include "trachyte_defs.vh"

module mc_slot_alloc (
  input  wire                  clk,
  input  wire                  reset,
  input  wire                  flush,

  // allocation made at P1 in the previous cycle
  input  wire                  alloc_slot,
  input  wire                  alloc_line,
  output wire                  slot_available,
  output wire [`SLOT_BITS-1:0] slot_next,
  output wire                  slot_second_available,
  output wire [`SLOT_BITS-1:0] slot_second,
  output wire                  line_available,
  output wire [`LINE_BITS-1:0] line_next,
  output wire                  line_second_available,
  output wire [`LINE_BITS-1:0] line_second,

  // MemSpecRd accepted at P1, one cycle later
  input  wire                  spec_valid,
  input  wire [`SLOT_BITS-1:0] spec_slot,

  // releases
  input  wire                  cpl_valid,
  input  wire [`SLOT_BITS-1:0] cpl_slot,
  input  wire                  line_free_valid,
  input  wire [`LINE_BITS-1:0] line_free,

  output reg  [5:0]            flush_spec_count,
  output wire                  busy
);

  localparam DEPTH = `TRACKER_DEPTH;

  // release masks
  wire [DEPTH-1:0] cpl_mask;
  wire [DEPTH-1:0] spec_mask;
  wire [63:0]      line_free_mask;

  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_slot_mask
      assign cpl_mask[i] = cpl_valid & (cpl_slot == i);
      assign spec_mask[i] = spec_valid & (spec_slot == i);
    end
    for (i = 0; i < 64; i = i + 1) begin : g_line_mask
      assign line_free_mask[i] = line_free_valid & (line_free == i);
    end
  endgenerate

  // pools
  wire [DEPTH-1:0] slot_held;
  wire             slot_pool_busy;
  wire             line_pool_busy;

  mc_free_pool #(
    .SIZE       (DEPTH),
    .INDEX_BITS (`SLOT_BITS)
  ) u_slots (
    .clk              (clk),
    .reset            (reset | flush),
    .alloc            (alloc_slot),
    .free_mask        (cpl_mask),
    .available        (slot_available),
    .next_index       (slot_next),
    .second_available (slot_second_available),
    .second_index     (slot_second),
    .held             (slot_held),
    .busy             (slot_pool_busy)
  );

  mc_free_pool #(
    .SIZE       (64),
    .INDEX_BITS (`LINE_BITS)
  ) u_lines (
    .clk              (clk),
    .reset            (reset),
    .alloc            (alloc_line),
    .free_mask        (line_free_mask),
    .available        (line_available),
    .next_index       (line_next),
    .second_available (line_second_available),
    .second_index     (line_second),
    // verilator lint_off PINCONNECTEMPTY
    .held             (),
    // verilator lint_on PINCONNECTEMPTY
    .busy             (line_pool_busy)
  );

  // MemSpecRd marks
  reg [DEPTH-1:0] spec_q;
  reg [DEPTH-1:0] flushed_spec_q;

  wire [DEPTH-1:0] spec_now = spec_q | spec_mask;

  always @(posedge clk) begin
    if (reset | flush) begin
      spec_q <= {DEPTH{1'b0}};
    end else begin
      spec_q <= spec_now & ~cpl_mask;
    end
  end

  // flush count, one register stage per step
  reg [5:0] spec_total;
  integer slot;

  always @* begin
    spec_total = 6'd0;
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin
      spec_total = spec_total + {5'd0, flushed_spec_q[slot]};
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      flushed_spec_q <= {DEPTH{1'b0}};
      flush_spec_count <= 6'd0;
    end else begin
      flushed_spec_q <= {DEPTH{flush}} & spec_now & slot_held;
      flush_spec_count <= spec_total;
    end
  end

  assign busy = slot_pool_busy | line_pool_busy | (|flushed_spec_q) | (flush_spec_count != 6'd0);

endmodule
