# Channel partition, hardened once and placed four times
include = "signoff/mc_channel.limits.toml"
design = "designs/mc_channel.json"
patience = 3

[files]
synth = "build/mc_channel/1_synth.v"
odb = "build/mc_channel/11_final.odb"
gds = "build/mc_channel/11_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mc_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mc_channel.shift.sdc"]

# Port budgets of the partition: the top's share of each path is the other
# 550 ps, from its P2 and P5 registers and to its read-return registers
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

# the top's SRAMs, for the bench that tests this block where it stands
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# Whole-line writes only: every MemWr carries 64 bytes, so no byte is masked
[[allow]]
what = "constant_output"
names = ["dfi_wrdata_mask"]
reason = "CXL MemWr writes whole 64-byte lines, so the DFI write mask is tied low"

# TIMING3 ends at bit 119; the top bits of the field port are reserved
[[allow]]
what = "unread_input"
names = ["cfg_timing[120]", "cfg_timing[121]", "cfg_timing[122]", "cfg_timing[123]",
    "cfg_timing[124]", "cfg_timing[125]", "cfg_timing[126]", "cfg_timing[127]"]
reason = "cfg_timing[127:120] is reserved: the TIMING3 register has no field there"

# Clock-domain crossings. cfg_* come from the top's configuration block on
# cfg_clk, so they are asynchronous here; core_clk and ch_clk are unrelated.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ch_rst_n"]
reason = "each reset is asserted asynchronously and released through its own two-flop synchroniser in the domain it resets"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_load"]
to = ["u_cfg.u_load_sync.stage1_q"]
reason = "the configuration load strobe is a level held by the load handshake, taken in through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.state"]
reason = "the channel state is Gray coded, so that each transition (a reset in RUN too) changes one bit. Both bits go straight from the state register through two flops into core_clk and are decoded there"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.ack"]
reason = "the configuration acknowledge is a level of the four-phase load handshake, held until cfg_load falls, and goes straight from its register through two flops into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cpl_fifo.rd_flush_ack", "u_cpl_fifo.rd_flush_req", "u_cpl_fifo.rd_ptr_gray", "u_cpl_fifo.wr_flush_req", "u_cpl_fifo.wr_ptr_gray",
    "u_rd_fifo.rd_flush_ack", "u_rd_fifo.rd_flush_req", "u_rd_fifo.rd_ptr_gray", "u_rd_fifo.wr_flush_req", "u_rd_fifo.wr_ptr_gray",
    "u_req_fifo.rd_flush_ack", "u_req_fifo.rd_flush_req", "u_req_fifo.rd_ptr_bin[3]", "u_req_fifo.rd_ptr_gray", "u_req_fifo.wr_flush_req", "u_req_fifo.wr_ptr_gray",
    "u_token_fifo.rd_flush_ack", "u_token_fifo.rd_flush_req", "u_token_fifo.rd_ptr_bin[3]", "u_token_fifo.rd_ptr_gray", "u_token_fifo.wr_flush_req", "u_token_fifo.wr_ptr_gray",
    "u_wd_fifo.rd_flush_ack", "u_wd_fifo.rd_flush_req", "u_wd_fifo.rd_ptr_bin[4]", "u_wd_fifo.rd_ptr_gray", "u_wd_fifo.wr_flush_req", "u_wd_fifo.wr_ptr_gray",
    "u_xlt_fifo.rd_flush_ack", "u_xlt_fifo.rd_flush_req", "u_xlt_fifo.rd_ptr_bin[3]", "u_xlt_fifo.rd_ptr_gray", "u_xlt_fifo.wr_flush_req", "u_xlt_fifo.wr_ptr_gray"]
reason = "Gray pointers and the four-phase flush handshake of the crossing FIFOs, each straight from its register through two flops. Synthesis merged the top Gray bit of the request, token, write-data and translation read pointers with the equal binary bit, so that bit goes by its binary name (the read-data and completion pointers keep both, since their readers take every word)"

[[crossing]]
scheme = "qualified"
from = ["u_cpl_fifo.storage", "u_rd_fifo.storage", "u_req_fifo.storage", "u_token_fifo.storage",
    "u_wd_fifo.storage", "u_xlt_fifo.storage"]
to = ["u_cpl_fifo.rd_data_q", "u_rd_fifo.rd_data_q", "u_req_fifo.rd_data_q", "u_token_fifo.rd_data_q",
    "u_wd_fifo.rd_data_q", "u_xlt_fifo.rd_data_q"]
reason = "FIFO words are read only once the synchronised write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["cfg_timing", "cfg_refresh", "cfg_ref_phase"]
reason = "configuration fields are held by the load handshake and captured only on the synchronised load strobe"
