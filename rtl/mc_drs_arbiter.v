// Round robin over the four channels' staged DRS lines and the queue of
// poisoned completions from P1. The grant depends on registers only, so the
// DRS pin register just needs its own load enable. The columns zero the data
// of a poisoned line themselves.
module mc_drs_arbiter (
  input  wire          clk,
  input  wire          reset,

  // staged lines of channels 0 to 3
  input  wire [3:0]    stage_offer,
  input  wire [63:0]   stage_tag,
  input  wire [3:0]    stage_poison,
  input  wire [2047:0] stage_data,
  output wire [3:0]    stage_take,

  // poisoned completions from P1
  input  wire          poison_push,
  input  wire [15:0]   poison_tag,
  output wire          poison_ok,

  // DRS pin register
  output wire          offer,
  output reg  [15:0]   offer_tag,
  output wire          offer_poison,
  output reg  [511:0]  offer_data,
  input  wire          load,

  output wire          busy
);

  // poison queue
  reg [15:0] queue_tag [0:7];
  reg [3:0]  queue_write_q;
  reg [3:0]  queue_read_q;

  wire [3:0] queue_count = queue_write_q - queue_read_q;
  wire       queue_offer = queue_count != 4'd0;

  assign poison_ok = queue_count + {3'd0, poison_push} < 4'd8;

  always @(posedge clk) begin
    if (poison_push) begin
      queue_tag[queue_write_q[2:0]] <= poison_tag;
    end
  end

  // round robin, source 4 is the poison queue
  reg  [2:0] pointer_q;
  wire [4:0] request = {queue_offer, stage_offer};
  reg  [4:0] grant;
  reg  [2:0] grant_index;
  reg  [3:0] source;
  integer step;

  always @* begin
    grant = 5'd0;
    grant_index = 3'd0;
    for (step = 4; step >= 0; step = step - 1) begin
      source = {1'b0, pointer_q} + step[3:0];
      if (source >= 4'd5) begin
        source = source - 4'd5;
      end
      if (request[source[2:0]]) begin
        grant = 5'd1 << source[2:0];
        grant_index = source[2:0];
      end
    end
  end

  assign offer = |request;
  assign stage_take = {4{load}} & grant[3:0];

  wire queue_take = load & grant[4];

  always @(posedge clk) begin
    if (reset) begin
      pointer_q <= 3'd0;
      queue_write_q <= 4'd0;
      queue_read_q <= 4'd0;
    end else begin
      if (load & offer) begin
        pointer_q <= (grant_index == 3'd4) ? 3'd0 : grant_index + 3'd1;
      end
      queue_write_q <= queue_write_q + {3'd0, poison_push};
      queue_read_q <= queue_read_q + {3'd0, queue_take};
    end
  end

  // payload
  integer channel;

  always @* begin
    offer_tag = {16{grant[4]}} & queue_tag[queue_read_q[2:0]];
    offer_data = 512'd0;
    for (channel = 0; channel < 4; channel = channel + 1) begin
      offer_tag = offer_tag | ({16{grant[channel]}} & stage_tag[16*channel +: 16]);
      offer_data = offer_data | ({512{grant[channel]}} & stage_data[512*channel +: 512]);
    end
  end

  assign offer_poison = grant[4] | |(grant[3:0] & stage_poison);

  assign busy = queue_offer;

  always @(posedge clk) begin
    if (!reset) begin
      assert (!poison_push || queue_count != 4'd8);
    end
  end

endmodule
