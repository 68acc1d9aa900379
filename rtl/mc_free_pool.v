// Free list with the next two entries prefetched, so an allocation only pops a
// register. An allocation is seen here a cycle after P1 made it, so P1 is
// offered both prefetched entries and takes the second while the first is
// still being popped.
module mc_free_pool #(
  parameter SIZE       = 64,
  parameter INDEX_BITS = 6
) (
  input  wire                  clk,
  input  wire                  reset,
  input  wire                  alloc,
  input  wire [SIZE-1:0]       free_mask,
  output wire                  available,
  output wire [INDEX_BITS-1:0] next_index,
  output wire                  second_available,
  output wire [INDEX_BITS-1:0] second_index,
  output wire [SIZE-1:0]       held,
  output wire                  busy
);

  reg [SIZE-1:0]       taken_q;
  reg [INDEX_BITS-1:0] first_q;
  reg [INDEX_BITS-1:0] second_q;
  reg [1:0]            count_q;

  wire                  idle_found;
  wire [INDEX_BITS-1:0] idle_index;

  mc_first_set #(
    .WIDTH      (SIZE),
    .INDEX_BITS (INDEX_BITS)
  ) u_first_idle (
    .bits  (~taken_q),
    .found (idle_found),
    .index (idle_index)
  );

  wire push = idle_found & ((count_q != 2'd2) | alloc);

  // decode
  reg [SIZE-1:0] push_mask;
  reg [SIZE-1:0] first_mask;
  reg [SIZE-1:0] second_mask;
  integer i;

  always @* begin
    for (i = 0; i < SIZE; i = i + 1) begin
      push_mask[i] = push & (idle_index == i[INDEX_BITS-1:0]);
      first_mask[i] = (count_q != 2'd0) & (first_q == i[INDEX_BITS-1:0]);
      second_mask[i] = (count_q == 2'd2) & (second_q == i[INDEX_BITS-1:0]);
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      taken_q <= {SIZE{1'b0}};
      count_q <= 2'd0;
    end else begin
      taken_q <= (taken_q | push_mask) & ~free_mask;
      count_q <= count_q - {1'b0, alloc} + {1'b0, push};
    end
  end

  // prefetch queue
  always @(posedge clk) begin
    if (alloc) begin
      first_q <= (count_q == 2'd2) ? second_q : idle_index;
      second_q <= idle_index;
    end else if (count_q == 2'd0) begin
      first_q <= idle_index;
    end else if (count_q == 2'd1) begin
      second_q <= idle_index;
    end
  end

  assign available = count_q != 2'd0;
  assign next_index = first_q;
  assign second_available = count_q == 2'd2;
  assign second_index = second_q;
  // An entry being popped counts as held. The busy flag leaves it out, which
  // keeps the allocation from P1 off the gate enable paths, and the request
  // valids wake the gate in that cycle anyway.
  assign held = taken_q & ~(({SIZE{~alloc}} & first_mask) | second_mask);
  assign busy = |(taken_q & ~(first_mask | second_mask));

endmodule
