// Remap table, 256 sets of 8 ways in eight 256x64 SRAMs. The ways are
// registered beside the SRAMs at P3 and compared locally at P4, so only the
// registered translation travels to the channels at P5. An update rides the
// pipeline as two tokens (read, then write of its way), which keeps its map and
// unmap messages in order with the translations around it. Each message carries
// the lookup result of its key over all eight ways after the write.
`include "trachyte_defs.vh"

module mc_remap (
  input  wire                  clk,
  input  wire                  reset,
  input  wire [3:0]            up,
  input  wire [3:0]            flush,

  // update port
  input  wire                  remap_upd_valid,
  output wire                  remap_upd_ready,
  input  wire [47:0]           remap_upd_data,

  // P1 register
  input  wire                  advance,
  input  wire                  s2_valid,
  input  wire [1:0]            s2_kind,
  input  wire                  s2_flushed,
  input  wire [1:0]            s2_channel,
  input  wire [`SLOT_BITS-1:0] s2_slot,
  input  wire [20:0]           s2_key,
  input  wire [7:0]            s2_set,

  // update tokens
  output wire                  token_valid,
  output wire [1:0]            token_kind,
  output wire [7:0]            token_set,
  input  wire                  token_taken,

  // translation FIFOs of the channels
  output wire                  remap_block,
  output wire [3:0]            xlt_valid,
  input  wire [3:0]            xlt_ready,
  output wire [1:0]            xlt_kind,
  output wire [`SLOT_BITS-1:0] xlt_slot,
  output wire [20:0]           xlt_key,
  output wire [20:0]           xlt_page,

  output wire                  cleared,
  output wire                  busy
);

  localparam KIND_REQUEST = 2'd0;
  localparam KIND_READ    = 2'd1;
  localparam KIND_WRITE   = 2'd2;

  localparam MESSAGE_TRANSLATION = 2'd0;
  localparam MESSAGE_MAP         = 2'd1;
  localparam MESSAGE_UNMAP       = 2'd2;

  // table clear
  reg       clearing_q;
  reg       cleared_q;
  reg [7:0] clear_set_q;

  always @(posedge clk) begin
    if (reset) begin
      clearing_q <= 1'b1;
      cleared_q <= 1'b0;
      clear_set_q <= 8'd0;
    end else if (clearing_q) begin
      clear_set_q <= clear_set_q + 8'd1;
      if (clear_set_q == 8'd255) begin
        clearing_q <= 1'b0;
        cleared_q <= 1'b1;
      end
    end
  end

  assign cleared = cleared_q;

  // update register
  reg        ready_q;
  reg [1:0]  update_state_q;
  reg [20:0] update_spare;
  reg [20:0] update_page;
  reg [1:0]  update_channel;
  reg        update_entry;
  reg [2:0]  update_way;

  wire capture = remap_upd_valid & ready_q;

  reg        s4_valid;
  reg [1:0]  s4_kind;
  wire       update_done = advance & s4_valid & (s4_kind == KIND_WRITE);

  always @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      update_state_q <= 2'd0;
    end else begin
      ready_q <= cleared_q & remap_upd_valid & ~capture & (update_state_q == 2'd0);
      if (capture) begin
        update_state_q <= 2'd1;
      end else if (token_taken) begin
        update_state_q <= update_state_q + 2'd1;
      end else if (update_done) begin
        update_state_q <= 2'd0;
      end
    end
  end

  always @(posedge clk) begin
    if (capture) begin
      update_spare <= remap_upd_data[20:0];
      update_page <= remap_upd_data[41:21];
      update_channel <= remap_upd_data[43:42];
      update_entry <= remap_upd_data[44];
      update_way <= remap_upd_data[47:45];
    end
  end

  assign remap_upd_ready = ready_q;
  assign token_valid = (update_state_q == 2'd1) | (update_state_q == 2'd2);
  assign token_kind = (update_state_q == 2'd1) ? KIND_READ : KIND_WRITE;
  assign token_set = update_page[7:0];

  // SRAMs
  wire        read_now = advance & s2_valid & (s2_kind != KIND_WRITE);
  wire        write_now = advance & s2_valid & (s2_kind == KIND_WRITE);
  wire [7:0]  sram_set = clearing_q ? clear_set_q : s2_set;
  wire [63:0] new_entry = {27'd0, update_spare, update_channel, update_page[20:8], update_entry};
  wire [63:0] sram_wdata = clearing_q ? 64'd0 : new_entry;
  wire [63:0] way_rdata [0:7];

  genvar w;
  generate
    for (w = 0; w < 8; w = w + 1) begin : g_way
      mc_sram_256x64 u_sram (
        .clk    (clk),
        .enable (clearing_q | read_now | (write_now & (update_way == w))),
        .write  (clearing_q | write_now),
        .addr   (sram_set),
        .wdata  (sram_wdata),
        .rdata  (way_rdata[w])
      );
    end
  endgenerate

  // P3
  reg                  s3_valid;
  reg [1:0]            s3_kind;
  reg                  s3_flushed;
  reg [1:0]            s3_channel;
  reg [`SLOT_BITS-1:0] s3_slot;
  reg [20:0]           s3_key;

  always @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
      s3_flushed <= 1'b0;
    end else if (advance) begin
      s3_valid <= s2_valid;
      s3_flushed <= s2_flushed | flush[s2_channel];
    end else begin
      s3_flushed <= s3_flushed | flush[s3_channel];
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      s3_kind <= s2_kind;
      s3_channel <= s2_channel;
      s3_slot <= s2_slot;
      s3_key <= s2_key;
    end
  end

  // P4, ways registered beside the SRAMs
  reg                  s4_flushed;
  reg [1:0]            s4_channel;
  reg [`SLOT_BITS-1:0] s4_slot;
  reg [20:0]           s4_key;
  reg [36:0]           way_q [0:7];
  integer way;
  integer i;

  always @(posedge clk) begin
    if (reset) begin
      s4_valid <= 1'b0;
      s4_flushed <= 1'b0;
    end else if (advance) begin
      s4_valid <= s3_valid;
      s4_flushed <= s3_flushed | flush[s3_channel];
    end else begin
      s4_flushed <= s4_flushed | flush[s4_channel];
    end
  end

  // old contents of the updated way, valid while the read token is at P4
  wire [15:0] old_entry = way_q[update_way][15:0];
  wire [14:0] old_tag = old_entry[15:1];
  wire        old_valid = old_entry[0];
  wire        same_key = old_tag == {update_channel, update_page[20:8]};

  // A token looks up its own key: the read token the new key, the write token
  // the old key. The write token reaches P3 right behind the read token, so
  // way_q still holds the ways that the read token fetched.
  always @(posedge clk) begin
    if (advance) begin
      s4_kind <= s3_kind;
      s4_slot <= s3_slot;
      for (way = 0; way < 8; way = way + 1) begin
        way_q[way] <= way_rdata[way][36:0];
      end
      case (s3_kind)
        KIND_READ: begin
          s4_channel <= update_channel;
          s4_key <= update_page;
        end
        KIND_WRITE: begin
          s4_channel <= old_tag[14:13];
          s4_key <= {old_tag[12:0], update_page[7:0]};
        end
        default: begin
          s4_channel <= s3_channel;
          s4_key <= s3_key;
        end
      endcase
    end
  end

  // lookup: the lowest hitting way gives the spare page
  // For a token the updated way is taken as written. The same key may sit in
  // several ways, so an unmap can leave the key on another way's spare and a
  // map can stay hidden behind a lower way.
  wire        is_request = s4_kind == KIND_REQUEST;
  wire        is_read = s4_kind == KIND_READ;
  wire        is_write = s4_kind == KIND_WRITE;
  wire [14:0] lookup_tag = {s4_channel, s4_key[20:8]};
  reg  [7:0]  way_hit;
  reg  [20:0] spare;
  reg         seen;

  always @* begin
    spare = 21'd0;
    seen = 1'b0;
    for (i = 0; i < 8; i = i + 1) begin
      if (!is_request && update_way == i[2:0]) begin
        way_hit[i] = is_read & update_entry;
        spare = spare | ({21{way_hit[i] & ~seen}} & update_spare);
      end else begin
        way_hit[i] = way_q[i][0] & (way_q[i][15:1] == lookup_tag);
        spare = spare | ({21{way_hit[i] & ~seen}} & way_q[i][36:16]);
      end
      seen = seen | way_hit[i];
    end
  end

  wire [20:0] translated = seen ? spare : s4_key;

  // The map of the new key goes out with the read token and the unmap of the
  // old key with the write token, one cycle later.
  reg unmap_later_q;

  always @(posedge clk) begin
    if (reset) begin
      unmap_later_q <= 1'b0;
    end else if (advance & s4_valid & is_read) begin
      unmap_later_q <= old_valid & ~(update_entry & same_key);
    end
  end

  wire has_message = is_request | (is_read & update_entry) | (is_write & unmap_later_q);

  // P5
  reg                  s5_valid;
  reg                  s5_flushed;
  reg [1:0]            s5_kind;
  reg [1:0]            s5_channel;
  reg [`SLOT_BITS-1:0] s5_slot;
  reg [20:0]           s5_key;
  reg [20:0]           s5_page;

  always @(posedge clk) begin
    if (reset) begin
      s5_valid <= 1'b0;
      s5_flushed <= 1'b0;
    end else if (advance) begin
      s5_valid <= s4_valid & has_message;
      s5_flushed <= is_request & (s4_flushed | flush[s4_channel]);
    end else begin
      s5_flushed <= s5_flushed | flush[s5_channel];
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      s5_slot <= s4_slot;
      s5_kind <= is_request ? MESSAGE_TRANSLATION : is_read ? MESSAGE_MAP : MESSAGE_UNMAP;
      s5_channel <= s4_channel;
      s5_key <= s4_key;
      s5_page <= translated;
    end
  end

  // The translation is sent from the P5 register on the registered ready,
  // like the request at P2. One sent while the pipeline is held is marked sent.
  reg s5_sent;

  wire s5_drop = s5_flushed | ~up[s5_channel];
  wire s5_offer = s5_valid & ~s5_drop & ~s5_sent;

  assign remap_block = s5_offer & ~xlt_ready[s5_channel];

  always @(posedge clk) begin
    if (reset | advance) begin
      s5_sent <= 1'b0;
    end else if (s5_offer & xlt_ready[s5_channel]) begin
      s5_sent <= 1'b1;
    end
  end

  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_translation
      assign xlt_valid[c] = s5_offer & xlt_ready[c] & (s5_channel == c);
    end
  endgenerate

  assign xlt_kind = s5_kind;
  assign xlt_slot = s5_slot;
  assign xlt_key = s5_key;
  assign xlt_page = s5_page;

  assign busy = clearing_q | ready_q | (update_state_q != 2'd0) | s3_valid | s4_valid | s5_valid;

  // The checks start after four edges in a row with the reset held, so that
  // neither the power-up state nor a reset synchroniser that powers up at 0
  // can fire them before the reset has acted. The counter starts at 0 and
  // serves the checks alone; synthesis drops it with the assertions.
  reg [1:0] reset_run = 2'd0;
  reg checks_armed = 1'b0;

  always @(posedge clk) begin
    reset_run <= reset ? reset_run + {1'b0, ~&reset_run} : 2'd0;
    if (&reset_run)
      checks_armed <= 1'b1;
    if (checks_armed && !reset) begin
      assert (!clearing_q || !(s2_valid || s3_valid || s4_valid || s5_valid));
    end
  end

endmodule
