`include "trachyte_defs.vh"

// Channel partition: crossings, tracker, bank state, picker, refresh and DFI port
module mc_channel (
  // clocks, resets, scan
  // Each raw reset also passes a plain synchroniser into the other clock.
  // verilator lint_off SYNCASYNCNET
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         ch_clk,
  input  wire         ch_rst_n,
  // verilator lint_on SYNCASYNCNET
  input  wire         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [1:0]   scan_out,

  // core side
  input  wire         req_valid,
  output wire         req_ready,
  input  wire [1:0]   req_op,
  input  wire [5:0]   req_slot,
  input  wire [5:0]   req_line,
  input  wire [26:0]  req_addr,
  input  wire         xlt_valid,
  output wire         xlt_ready,
  input  wire [1:0]   xlt_kind,
  input  wire [5:0]   xlt_slot,
  input  wire [20:0]  xlt_key,
  input  wire [20:0]  xlt_page,
  input  wire         wd_valid,
  output wire         wd_ready,
  input  wire [255:0] wd_data,
  output wire         rd_valid,
  input  wire         rd_ready,
  output wire [5:0]   rd_line,
  output wire         rd_half,
  output wire [255:0] rd_data,
  output wire         cpl_valid,
  input  wire         cpl_ready,
  output wire [5:0]   cpl_slot,
  output wire         ch_up,

  // configuration
  // verilator lint_off UNUSEDSIGNAL
  input  wire [127:0] cfg_timing,
  // verilator lint_on UNUSEDSIGNAL
  input  wire [16:0]  cfg_refresh,
  input  wire [15:0]  cfg_ref_phase,
  input  wire         cfg_load,
  output wire         cfg_ack,
  output wire         cfg_want,

  // DFI
  output wire         dfi_cmd_valid,
  output wire [2:0]   dfi_cmd,
  output wire [2:0]   dfi_bg,
  output wire [1:0]   dfi_ba,
  output wire [15:0]  dfi_row,
  output wire [5:0]   dfi_col,
  output wire         dfi_wrdata_en,
  output wire [255:0] dfi_wrdata,
  output wire [31:0]  dfi_wrdata_mask,
  input  wire         dfi_rddata_valid,
  input  wire [255:0] dfi_rddata
);

  localparam DEPTH = `TRACKER_DEPTH;

  // chains are stitched after synthesis
  assign scan_out = 2'b00;

  // resets
  wire core_reset;
  wire ch_reset;
  wire core_rst_n_seen;
  wire ch_rst_n_seen;

  mc_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst_out  (core_reset)
  );

  mc_reset_sync u_ch_reset_sync (
    .clk      (ch_clk),
    .rst_n_in (ch_rst_n),
    .rst_out  (ch_reset)
  );

  mc_sync u_core_rst_sync (
    .clk (ch_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_seen)
  );

  mc_sync u_ch_rst_sync (
    .clk (core_clk),
    .d   (ch_rst_n),
    .q   (ch_rst_n_seen)
  );

  // regional clock gates
  // The core enable also steers the request and translation holding registers.
  // verilator lint_off SYNCASYNCNET
  wire core_gate_enable;
  // verilator lint_on SYNCASYNCNET
  wire tracker_gate_enable;
  wire scheduler_gate_enable;
  wire dfi_gate_enable;
  wire core_gated_clk;
  wire tracker_clk;
  wire scheduler_clk;
  wire dfi_clk;

  mc_clock_gate u_core_gate (
    .clk         (core_clk),
    .enable      (core_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (core_gated_clk)
  );

  mc_clock_gate u_tracker_gate (
    .clk         (ch_clk),
    .enable      (tracker_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (tracker_clk)
  );

  mc_clock_gate u_scheduler_gate (
    .clk         (ch_clk),
    .enable      (scheduler_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (scheduler_clk)
  );

  mc_clock_gate u_dfi_gate (
    .clk         (ch_clk),
    .enable      (dfi_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (dfi_clk)
  );

  // control
  wire up_next;
  wire run;
  wire hold;
  wire drain_done;
  wire cfg_capture;
  wire cfg_first_loaded;
  wire cfg_ack_ch;
  wire cfg_loaded;
  wire core_links_active;
  wire ch_links_active;
  wire core_busy;
  wire tracker_busy;
  wire picker_busy;
  wire bank_busy;
  wire refresh_busy;
  wire dfi_busy;

  mc_channel_reset u_reset (
    .core_clk              (core_clk),
    .core_reset            (core_reset),
    .ch_reset_seen         (~ch_rst_n_seen),
    .core_links_active     (core_links_active),
    .core_busy             (core_busy),
    .ch_clk                (ch_clk),
    .ch_reset              (ch_reset),
    .core_reset_seen       (~core_rst_n_seen),
    .ch_links_active       (ch_links_active),
    .drain_done            (drain_done),
    .cfg_capture           (cfg_capture),
    .cfg_ack_ch            (cfg_ack_ch),
    .tracker_busy          (tracker_busy),
    .scheduler_busy        (tracker_busy | picker_busy | bank_busy | refresh_busy),
    .dfi_busy              (dfi_busy | tracker_busy),
    .run                   (run),
    .hold                  (hold),
    .up_next               (up_next),
    .ch_up                 (ch_up),
    .cfg_want              (cfg_want),
    .cfg_ack               (cfg_ack),
    .core_gate_enable      (core_gate_enable),
    .tracker_gate_enable   (tracker_gate_enable),
    .scheduler_gate_enable (scheduler_gate_enable),
    .dfi_gate_enable       (dfi_gate_enable)
  );

  // configuration
  wire [7:0]  bank_rcd;
  wire [7:0]  bank_rp;
  wire [7:0]  bank_ras;
  wire [7:0]  bank_rtp;
  wire [7:0]  bank_wr;
  wire [7:0]  bank_rfc;
  wire [7:0]  ccd_s;
  wire [7:0]  ccd_l;
  wire [7:0]  read_after_write_s;
  wire [7:0]  read_after_write_l;
  wire [7:0]  write_after_read_s;
  wire [7:0]  write_after_read_l;
  wire [7:0]  rrd_s;
  wire [7:0]  rrd_l;
  wire [7:0]  faw;
  wire [7:0]  write_latency;
  wire [15:0] refresh_interval;
  wire        refresh_enable;
  wire [15:0] ref_phase;

  mc_cfg_receive u_cfg (
    .clk                (ch_clk),
    .reset              (ch_reset),
    .cfg_load           (cfg_load),
    .cfg_timing         (cfg_timing[119:0]),
    .cfg_refresh        (cfg_refresh),
    .cfg_ref_phase      (cfg_ref_phase),
    .ack                (cfg_ack_ch),
    .loaded             (cfg_loaded),
    .capture            (cfg_capture),
    .first_loaded       (cfg_first_loaded),
    .bank_rcd           (bank_rcd),
    .bank_rp            (bank_rp),
    .bank_ras           (bank_ras),
    .bank_rtp           (bank_rtp),
    .bank_wr            (bank_wr),
    .bank_rfc           (bank_rfc),
    .ccd_s              (ccd_s),
    .ccd_l              (ccd_l),
    .read_after_write_s (read_after_write_s),
    .read_after_write_l (read_after_write_l),
    .write_after_read_s (write_after_read_s),
    .write_after_read_l (write_after_read_l),
    .rrd_s              (rrd_s),
    .rrd_l              (rrd_l),
    .faw                (faw),
    .write_latency      (write_latency),
    .refresh_interval   (refresh_interval),
    .refresh_enable     (refresh_enable),
    .ref_phase          (ref_phase)
  );

  // core side
  wire                     req_push;
  wire                     req_room;
  wire [`REQ_MSG_BITS-1:0] req_fifo_in;
  wire                     xlt_push;
  wire                     xlt_room;
  wire [`XLT_MSG_BITS-1:0] xlt_fifo_in;
  wire                     wd_push;
  wire                     wd_room;
  wire [`WD_MSG_BITS-1:0]  wd_fifo_in;
  wire                     rd_fifo_valid;
  wire                     rd_enable;
  wire                     cpl_fifo_valid;
  wire                     cpl_enable;
  wire                     token_push;
  wire                     token_room;
  wire [1:0]               token_data_in;
  wire [3:0]               req_used;
  wire [3:0]               xlt_used;
  wire [4:0]               wd_used;
  // verilator lint_off UNUSEDSIGNAL
  wire [3:0]               token_used;
  wire [$clog2(`RD_FIFO_DEPTH):0] rd_used;
  wire [3:0]               cpl_used;
  // verilator lint_on UNUSEDSIGNAL
  wire [5:0]               core_active;
  wire [5:0]               ch_active;

  mc_core_port u_core_port (
    .clk            (core_clk),
    .gated_clk      (core_gated_clk),
    .reset          (core_reset),
    .up_next        (up_next),
    .gate_enable    (core_gate_enable),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_message    ({req_op, req_slot, req_line, req_addr}),
    .req_push       (req_push),
    .req_room       (req_room),
    .req_open       (core_active[0]),
    .req_used       (req_used),
    .req_fifo_data  (req_fifo_in),
    .xlt_valid      (xlt_valid),
    .xlt_ready      (xlt_ready),
    .xlt_message    ({xlt_kind, xlt_slot, xlt_key, xlt_page}),
    .xlt_push       (xlt_push),
    .xlt_room       (xlt_room),
    .xlt_open       (core_active[1]),
    .xlt_used       (xlt_used),
    .xlt_fifo_data  (xlt_fifo_in),
    .wd_valid       (wd_valid),
    .wd_ready       (wd_ready),
    .wd_message     (wd_data),
    .wd_push        (wd_push),
    .wd_room        (wd_room),
    .wd_open        (core_active[2]),
    .wd_used        (wd_used),
    .wd_fifo_data   (wd_fifo_in),
    .rd_ready       (rd_ready),
    .rd_fifo_valid  (rd_fifo_valid),
    .rd_enable      (rd_enable),
    .cpl_ready      (cpl_ready),
    .cpl_enable     (cpl_enable),
    .token_push     (token_push),
    .token_room     (token_room),
    .token_data     (token_data_in),
    .busy           (core_busy)
  );

  // crossings
  wire                     req_fifo_valid;
  wire                     req_fifo_pop;
  wire [`REQ_MSG_BITS-1:0] req_fifo_data;
  wire                     xlt_fifo_valid;
  wire                     xlt_fifo_pop;
  wire [`XLT_MSG_BITS-1:0] xlt_fifo_data;
  wire                     wd_fifo_valid;
  wire                     wd_fifo_pop;
  wire [255:0]             wd_fifo_data;
  wire                     token_valid;
  wire                     token_pop;
  wire [1:0]               token_data;
  wire                     rd_fifo_push;
  wire                     rd_fifo_room;
  wire [`RD_MSG_BITS-1:0]  rd_fifo_in;
  wire                     cpl_fifo_push;
  wire                     cpl_fifo_room;
  wire [5:0]               cpl_fifo_in;
  wire                     writes_owed;
  wire                     writes_possible;
  wire                     dfi_cmd_valid_q;
  wire [2:0]               dfi_cmd_q;
  wire [2:0]               dfi_bg_q;
  wire [1:0]               dfi_ba_q;
  wire [15:0]              dfi_row_q;
  wire [5:0]               dfi_col_q;
  wire [5:0]               cmd_line;

  assign core_links_active = &core_active;
  assign ch_links_active = &ch_active;

  mc_cdc_fifo #(
    .WIDTH (`REQ_MSG_BITS),
    .DEPTH (`REQ_FIFO_DEPTH)
  ) u_req_fifo (
    .wr_clk    (core_gated_clk),
    .wr_rst_n  (core_rst_n),
    .wr_hold   (1'b0),
    .wr_valid  (req_push),
    .wr_ready  (req_room),
    .wr_data   (req_fifo_in),
    .wr_used   (req_used),
    .wr_active (core_active[0]),
    .rd_clk    (ch_clk),
    .rd_rst_n  (ch_rst_n),
    .rd_hold   (hold),
    .rd_enable (1'b1),
    .rd_drain  (1'b0),
    .rd_valid  (req_fifo_valid),
    .rd_ready  (req_fifo_pop),
    .rd_data   (req_fifo_data),
    .rd_active (ch_active[0])
  );

  mc_cdc_fifo #(
    .WIDTH (`XLT_MSG_BITS),
    .DEPTH (`XLT_FIFO_DEPTH)
  ) u_xlt_fifo (
    .wr_clk    (core_gated_clk),
    .wr_rst_n  (core_rst_n),
    .wr_hold   (1'b0),
    .wr_valid  (xlt_push),
    .wr_ready  (xlt_room),
    .wr_data   (xlt_fifo_in),
    .wr_used   (xlt_used),
    .wr_active (core_active[1]),
    .rd_clk    (ch_clk),
    .rd_rst_n  (ch_rst_n),
    .rd_hold   (hold),
    .rd_enable (1'b1),
    .rd_drain  (1'b0),
    .rd_valid  (xlt_fifo_valid),
    .rd_ready  (xlt_fifo_pop),
    .rd_data   (xlt_fifo_data),
    .rd_active (ch_active[1])
  );

  // The read side keeps the words of WRs already issued, or about to be,
  // when a core reset arrives, and hands them out until they are sent.
  wire wd_drain = writes_owed | writes_possible | (dfi_cmd_valid_q & (dfi_cmd_q == `DFI_WR));

  mc_cdc_fifo #(
    .WIDTH (`WD_MSG_BITS),
    .DEPTH (`WD_FIFO_DEPTH)
  ) u_wd_fifo (
    .wr_clk    (core_gated_clk),
    .wr_rst_n  (core_rst_n),
    .wr_hold   (1'b0),
    .wr_valid  (wd_push),
    .wr_ready  (wd_room),
    .wr_data   (wd_fifo_in),
    .wr_used   (wd_used),
    .wr_active (core_active[2]),
    .rd_clk    (ch_clk),
    .rd_rst_n  (ch_rst_n),
    .rd_hold   (hold),
    .rd_enable (1'b1),
    .rd_drain  (wd_drain),
    .rd_valid  (wd_fifo_valid),
    .rd_ready  (wd_fifo_pop),
    .rd_data   (wd_fifo_data),
    .rd_active (ch_active[2])
  );

  // Line tokens (bit 0) tell the channel a whole line is in the write-data
  // crossing, and read tokens (bit 1) return read-data credits. The channel
  // cannot see the occupancy of either crossing any other way.
  mc_cdc_fifo #(
    .WIDTH (2),
    .DEPTH (8)
  ) u_token_fifo (
    .wr_clk    (core_gated_clk),
    .wr_rst_n  (core_rst_n),
    .wr_hold   (1'b0),
    .wr_valid  (token_push),
    .wr_ready  (token_room),
    .wr_data   (token_data_in),
    .wr_used   (token_used),
    .wr_active (core_active[3]),
    .rd_clk    (ch_clk),
    .rd_rst_n  (ch_rst_n),
    .rd_hold   (hold),
    .rd_enable (1'b1),
    .rd_drain  (1'b0),
    .rd_valid  (token_valid),
    .rd_ready  (token_pop),
    .rd_data   (token_data),
    .rd_active (ch_active[3])
  );

  mc_cdc_fifo #(
    .WIDTH               (`RD_MSG_BITS),
    .DEPTH               (`RD_FIFO_DEPTH),
    .READER_ALWAYS_READY (1)
  ) u_rd_fifo (
    .wr_clk    (dfi_clk),
    .wr_rst_n  (ch_rst_n),
    .wr_hold   (hold),
    .wr_valid  (rd_fifo_push),
    .wr_ready  (rd_fifo_room),
    .wr_data   (rd_fifo_in),
    .wr_used   (rd_used),
    .wr_active (ch_active[4]),
    .rd_clk    (core_clk),
    .rd_rst_n  (core_rst_n),
    .rd_hold   (1'b0),
    .rd_enable (rd_enable),
    .rd_drain  (1'b0),
    .rd_valid  (rd_fifo_valid),
    .rd_ready  (1'b1),
    .rd_data   ({rd_line, rd_half, rd_data}),
    .rd_active (core_active[4])
  );

  mc_cdc_fifo #(
    .WIDTH               (`CPL_MSG_BITS),
    .DEPTH               (`CPL_FIFO_DEPTH),
    .READER_ALWAYS_READY (1)
  ) u_cpl_fifo (
    .wr_clk    (ch_clk),
    .wr_rst_n  (ch_rst_n),
    .wr_hold   (hold),
    .wr_valid  (cpl_fifo_push),
    .wr_ready  (cpl_fifo_room),
    .wr_data   (cpl_fifo_in),
    .wr_used   (cpl_used),
    .wr_active (ch_active[5]),
    .rd_clk    (core_clk),
    .rd_rst_n  (core_rst_n),
    .rd_hold   (1'b0),
    .rd_enable (cpl_enable),
    .rd_drain  (1'b0),
    .rd_valid  (cpl_fifo_valid),
    .rd_ready  (1'b1),
    .rd_data   (cpl_slot),
    .rd_active (core_active[5])
  );

  // Every read and completion in an output register is taken by the top
  assign rd_valid = rd_fifo_valid;
  assign cpl_valid = cpl_fifo_valid;

  // tracker
  wire [DEPTH-1:0]       valid_req;
  wire [DEPTH-1:0]       valid_xlt;
  wire [DEPTH-1:0]       is_write;
  wire [DEPTH-1:0]       is_spec;
  wire [DEPTH-1:0]       row_open;
  wire [DEPTH-1:0]       row_hit;
  wire [DEPTH-1:0]       in_order;
  wire [DEPTH-1:0]       written;
  wire [DEPTH*5-1:0]     entry_bank;
  wire [DEPTH*16-1:0]    entry_row;
  wire [DEPTH*6-1:0]     entry_col;
  wire [DEPTH*6-1:0]     entry_line;
  wire [DEPTH*DEPTH-1:0] older;
  wire [DEPTH-1:0]       retire;
  wire                   write_issued;
  wire                   column_done;
  wire [5:0]             column_slot;
  wire [31:0]            bank_open;
  wire [511:0]           bank_row;
  wire [31:0]            bank_ready;
  wire [31:0]            bank_pre_ready;

  mc_tracker #(
    .DEPTH (DEPTH)
  ) u_tracker (
    .clk          (tracker_clk),
    .reset        (ch_reset),
    .run          (run),
    .enable       (tracker_gate_enable),
    .req_valid    (req_fifo_valid),
    .req_pop      (req_fifo_pop),
    .req_data     (req_fifo_data),
    .xlt_valid    (xlt_fifo_valid),
    .xlt_pop      (xlt_fifo_pop),
    .xlt_data     (xlt_fifo_data),
    .bank_open    (bank_open),
    .bank_row     (bank_row),
    .cmd_valid    (dfi_cmd_valid_q),
    .cmd_type     (dfi_cmd_q),
    .cmd_bg       (dfi_bg_q),
    .cmd_ba       (dfi_ba_q),
    .cmd_row      (dfi_row_q),
    .retire       (retire),
    .write_issued (write_issued),
    .column_done  (column_done),
    .column_slot  (column_slot),
    .valid_req    (valid_req),
    .valid_xlt    (valid_xlt),
    .is_write     (is_write),
    .is_spec      (is_spec),
    .row_open     (row_open),
    .row_hit      (row_hit),
    .in_order     (in_order),
    .written      (written),
    .entry_bank   (entry_bank),
    .entry_row    (entry_row),
    .entry_col    (entry_col),
    .entry_line   (entry_line),
    .older        (older),
    .busy         (tracker_busy)
  );

  // scheduler
  wire       refresh_block;
  wire       refresh_soon;
  wire [1:0] refresh_bank;
  wire       refresh_request;
  wire [2:0] refresh_command;

  mc_bank_state u_bank_state (
    .clk            (scheduler_clk),
    .reset          (ch_reset),
    .cmd_valid      (dfi_cmd_valid_q),
    .cmd_type       (dfi_cmd_q),
    .cmd_bg         (dfi_bg_q),
    .cmd_ba         (dfi_ba_q),
    .cmd_row        (dfi_row_q),
    .load_rcd       (bank_rcd),
    .load_rp        (bank_rp),
    .load_ras       (bank_ras),
    .load_rtp       (bank_rtp),
    .load_wr        (bank_wr),
    .load_rfc       (bank_rfc),
    .bank_open      (bank_open),
    .bank_row       (bank_row),
    .bank_ready     (bank_ready),
    .bank_pre_ready (bank_pre_ready),
    .busy           (bank_busy)
  );

  mc_refresh u_refresh (
    .clk            (ch_clk),
    .reset          (ch_reset),
    .loaded         (cfg_loaded),
    .start          (cfg_first_loaded),
    .ref_phase      (ref_phase),
    .interval       (refresh_interval),
    .enable         (refresh_enable),
    .load_rp        (bank_rp),
    .load_ras       (bank_ras),
    .load_rtp       (bank_rtp),
    .load_wr        (bank_wr),
    .bank_open      (bank_open),
    .bank_ready     (bank_ready),
    .bank_pre_ready (bank_pre_ready),
    .block          (refresh_block),
    .soon           (refresh_soon),
    .bank           (refresh_bank),
    .request        (refresh_request),
    .command        (refresh_command),
    .busy           (refresh_busy)
  );

  mc_picker #(
    .DEPTH (DEPTH)
  ) u_picker (
    .clk                (scheduler_clk),
    .reset              (ch_reset),
    .run                (run),
    .enable             (scheduler_gate_enable),
    .valid_req          (valid_req),
    .valid_xlt          (valid_xlt),
    .is_write           (is_write),
    .is_spec            (is_spec),
    .row_open           (row_open),
    .row_hit            (row_hit),
    .in_order           (in_order),
    .written            (written),
    .entry_bank         (entry_bank),
    .entry_row          (entry_row),
    .entry_col          (entry_col),
    .entry_line         (entry_line),
    .older              (older),
    .retire             (retire),
    .write_issued       (write_issued),
    .column_done        (column_done),
    .column_slot        (column_slot),
    .bank_ready         (bank_ready),
    .bank_pre_ready     (bank_pre_ready),
    .refresh_block      (refresh_block),
    .refresh_soon       (refresh_soon),
    .refresh_bank       (refresh_bank),
    .refresh_request    (refresh_request),
    .refresh_command    (refresh_command),
    .ccd_s              (ccd_s),
    .ccd_l              (ccd_l),
    .read_after_write_s (read_after_write_s),
    .read_after_write_l (read_after_write_l),
    .write_after_read_s (write_after_read_s),
    .write_after_read_l (write_after_read_l),
    .rrd_s              (rrd_s),
    .rrd_l              (rrd_l),
    .faw                (faw),
    .token_valid        (token_valid),
    .token_pop          (token_pop),
    .token_data         (token_data),
    .cpl_push           (cpl_fifo_push),
    .cpl_room           (cpl_fifo_room),
    .cpl_slot           (cpl_fifo_in),
    .cmd_valid          (dfi_cmd_valid_q),
    .cmd_type           (dfi_cmd_q),
    .cmd_bg             (dfi_bg_q),
    .cmd_ba             (dfi_ba_q),
    .cmd_row            (dfi_row_q),
    .cmd_col            (dfi_col_q),
    .cmd_line           (cmd_line),
    .writes_possible    (writes_possible),
    .busy               (picker_busy)
  );

  // DFI data
  wire         dfi_idle;
  wire         wrdata_en_q;
  wire [255:0] wrdata_q;

  mc_dfi_port u_dfi_port (
    .clk              (dfi_clk),
    .reset            (ch_reset),
    .run              (run),
    .write_latency    (write_latency),
    .cmd_valid        (dfi_cmd_valid_q),
    .cmd_type         (dfi_cmd_q),
    .cmd_line         (cmd_line),
    .dfi_rddata_valid (dfi_rddata_valid),
    .dfi_rddata       (dfi_rddata),
    .rd_push          (rd_fifo_push),
    .rd_room          (rd_fifo_room),
    .rd_message       (rd_fifo_in),
    .wd_valid         (wd_fifo_valid),
    .wd_pop           (wd_fifo_pop),
    .wd_data          (wd_fifo_data),
    .dfi_wrdata_en    (wrdata_en_q),
    .dfi_wrdata       (wrdata_q),
    .writes_owed      (writes_owed),
    .idle             (dfi_idle),
    .busy             (dfi_busy)
  );

  assign drain_done = dfi_idle & ~(dfi_cmd_valid_q & ((dfi_cmd_q == `DFI_RD) | (dfi_cmd_q == `DFI_WR)));

  // DFI outputs
  // The reset synchroniser output rises as soon as ch_rst_n falls, so the
  // outputs are 0 from the start of the reset, not from the next clock edge.
  assign dfi_cmd_valid = dfi_cmd_valid_q & ~ch_reset;
  assign dfi_cmd = dfi_cmd_q & {3{~ch_reset}};
  assign dfi_bg = dfi_bg_q & {3{~ch_reset}};
  assign dfi_ba = dfi_ba_q & {2{~ch_reset}};
  assign dfi_row = dfi_row_q & {16{~ch_reset}};
  assign dfi_col = dfi_col_q & {6{~ch_reset}};
  assign dfi_wrdata_en = wrdata_en_q & ~ch_reset;
  assign dfi_wrdata = wrdata_q & {256{~ch_reset}};
  assign dfi_wrdata_mask = 32'd0;

endmodule
