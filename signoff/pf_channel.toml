# The constraint audit searches the paths from each of the 1,319 inputs
# twice at one thread. On the gated partition's final layout one search
# took 0.9 to 1.0 s in the path census (scripts/path_census.tcl), about
# 45 min for all of them. On release 1.1 the audit record's probes timed
# searches 1.4 to 2 times longer than the census does on the same layout,
# so the audit's 60 min time-out is doubled (run record 'Clock gating of the register arrays').
patience = 2

include = "signoff/pf_channel.limits.toml"
design = "designs/pf_channel.json"

[files]
synth = "build/pf_channel/synth/pf_channel.v"
def = "build/pf_channel/final.def"
gds = "build/pf_channel/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pf_channel/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pf_channel/shift.sdc"]

# PORT BUDGETS
# The partition's own share of the top's port budgets; the top keeps 75 ps
# of each for its port buffers and wire.
[[timing.port]]
name = ["host*", "scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["cxl*"]
modes = ["func"]
input_ns = [0.0, 0.742]
output_ns = [0.0, 0.742]

[[timing.port]]
name = ["dct*", "acc*", "deg*", "cfg*", "stat*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "cxl_rst_n", "cxl_link_up"]
modes = ["func"]
gated_by = ["u_service.quiet_q"]
reason = "asynchronous pins: each enters pf_reset_sync with asynchronous assertion and synchronous release, and the link state also enters a two-flop pf_sync in the core domain, which is cleared while the link divider is held; the hold takes the registered quiet state of the link side (u_service.quiet_q) besides the two resampled resets"

# UNREAD INPUTS
# A DCT entry is 14 bits. The kit's 256x64 bank is the narrowest that the
# plan places at the top, so the partition writes bits 63:14 of each row as
# zero and reads only bits 13:0 back.
[[allow]]
what = "unread_input"
names = ["dct_rsp_data[14]", "dct_rsp_data[15]", "dct_rsp_data[16]", "dct_rsp_data[17]", "dct_rsp_data[18]", "dct_rsp_data[19]", "dct_rsp_data[20]", "dct_rsp_data[21]", "dct_rsp_data[22]", "dct_rsp_data[23]", "dct_rsp_data[24]", "dct_rsp_data[25]", "dct_rsp_data[26]", "dct_rsp_data[27]", "dct_rsp_data[28]", "dct_rsp_data[29]", "dct_rsp_data[30]", "dct_rsp_data[31]", "dct_rsp_data[32]", "dct_rsp_data[33]", "dct_rsp_data[34]", "dct_rsp_data[35]", "dct_rsp_data[36]", "dct_rsp_data[37]", "dct_rsp_data[38]", "dct_rsp_data[39]", "dct_rsp_data[40]", "dct_rsp_data[41]", "dct_rsp_data[42]", "dct_rsp_data[43]", "dct_rsp_data[44]", "dct_rsp_data[45]", "dct_rsp_data[46]", "dct_rsp_data[47]", "dct_rsp_data[48]", "dct_rsp_data[49]", "dct_rsp_data[50]", "dct_rsp_data[51]", "dct_rsp_data[52]", "dct_rsp_data[53]", "dct_rsp_data[54]", "dct_rsp_data[55]", "dct_rsp_data[56]", "dct_rsp_data[57]", "dct_rsp_data[58]", "dct_rsp_data[59]", "dct_rsp_data[60]", "dct_rsp_data[61]", "dct_rsp_data[62]", "dct_rsp_data[63]"]
reason = "bits 63:14 of a DCT row carry no entry data: the partition writes them as zero and reads only the 14-bit entry"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement; scan_en and scan_mode are low in functional use"

# GATED ARRAYS
# A bench of its own for the register arrays behind clock gates: staged
# writes at full miss rate, the bypasses, the error sweep right after an
# allocation, each reset alone in mid-traffic, a host write to a prefetch
# that waits for credits, and the deep run, which fills the demand table.
# Further runs overlap the core and link resets, check the first demand
# after power-on, attach demands to prefetched lines as they cross the
# gearbox, and hold the full demand rate with hits and misses mixed.
[[extra_bench]]
top = "pf_gating_tb"
files = ["rtl/common/pf_sram_256x64.sv", "rtl/common/pf_sram_256x32.sv", "rtl/top/pf_accuracy.sv", "rtl/top/pf_ahb_regs.sv", "rtl/top/pf_cfg_cross.sv", "rtl/top/pf_cfg_divider.sv", "rtl/top/pf_dct.sv", "rtl/top/pf_stat_counters.sv", "rtl/top/menkalinan_pf.sv", "model/pf_check_pkg.sv", "model/pf_random_pkg.sv", "model/pf_line_pkg.sv", "model/pf_order_pkg.sv", "model/pf_memory_pkg.sv", "model/pf_register_pkg.sv", "tb_gating/pf_gating_pkg.sv", "tb_gating/pf_gating_host.sv", "tb_gating/pf_gating_port.sv", "tb_gating/pf_gating_tb.sv"]
plusargs = ["+test=misses", "+test=bypass", "+test=sweep", "+test=resets", "+test=misses +seed=2", "+test=resets +seed=2", "+test=cancel_wait", "+test=deep", "+test=reset_overlap", "+test=power_on_first", "+test=attach_gearbox", "+test=full_rate", "+test=full_rate_held", "+test=queue_room", "+test=reset_pinned", "+test=dct_burst", "+test=degree_hold"]

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# The top's own SRAMs are simulated by the top's bench, which tests the
# partition where it stands.
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]
