# Top level with four copies of the channel partition and 24 SRAMs
include = "signoff/trachyte_mc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/trachyte_mc/1_synth.v"
odb = "build/trachyte_mc/11_final.odb"
gds = "build/trachyte_mc/11_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/trachyte_mc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trachyte_mc.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "mc_channel"
lef = "build/mc_channel/mc_channel.lef"
gds = "build/mc_channel/11_final.gds"
lib = { slow = "build/mc_channel/mc_channel_ss.lib", fast = "build/mc_channel/mc_channel_ff.lib", typical = "build/mc_channel/mc_channel_tt.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

# Fixed responses and ignored address bits, as the interface specification
# gives them
[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp"]
reason = "AXI4-Lite responses are always OKAY"

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]",
    "m2s_req_addr[0]", "m2s_req_addr[1]", "m2s_req_addr[2]", "m2s_req_addr[3]", "m2s_req_addr[4]", "m2s_req_addr[5]",
    "remap_upd_data[48]", "remap_upd_data[49]", "remap_upd_data[50]", "remap_upd_data[51]",
    "remap_upd_data[52]", "remap_upd_data[53]", "remap_upd_data[54]", "remap_upd_data[55]",
    "remap_upd_data[56]", "remap_upd_data[57]", "remap_upd_data[58]", "remap_upd_data[59]",
    "remap_upd_data[60]", "remap_upd_data[61]", "remap_upd_data[62]", "remap_upd_data[63]"]
reason = "AXI4-Lite addresses are word aligned, requests address whole 64-byte lines, and update bits 63:48 are ignored"

# Clock-domain crossings into the partitions. Each partition synchronises
# its own resets and takes its configuration through its load handshake;
# those synchronisers sit inside the partition, where this level can't see them.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_cfg_reset_sync.stage1_q", "u_cfg_reset_sync.stage2_q", "u_core_reset_sync.stage1_q", "u_core_reset_sync.stage2_q"]
reason = "asserted asynchronously and released through the top's two-flop synchronisers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ch*_rst_n"]
to = ["u_ch*.core_rst_n", "u_ch*.ch_rst_n"]
reason = "raw resets into the partitions, each synchronised there by its own two-flop reset synchroniser (u_core_rst_sync, u_ch_rst_sync)"

[[crossing]]
scheme = "other"
from = ["u_config.load_q", "u_cfg_reset_sync.stage2_q"]
to = ["u_ch*.cfg_load"]
reason = "the load strobe is a level held by the handshake and synchronised inside each partition (u_cfg.u_load_sync); cfg_reset holds it at 0 while load_q may keep its power-up value, and load_q is 0 before cfg_reset falls, so the strobe has one transition per change"

[[crossing]]
scheme = "static"
from = ["u_config.timing_q", "u_config.refresh_q", "u_config.ref_phase_q"]
to = ["u_ch*.cfg_timing", "u_ch*.cfg_refresh", "u_ch*.cfg_ref_phase"]
reason = "configuration fields are held while the load handshake runs, and each partition captures them only on its synchronised load strobe"
