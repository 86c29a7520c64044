include = ["signoff/menkalinan_pf.limits.toml", "signoff/menkalinan_pf_bumps.toml"]
design = "designs/menkalinan_pf.json"

# PARTITION POWER
# Each partition draws what its own power check gives at the typical
# corner with its workload (74.9 mW in release 1.5), so that the top's
# drop counts the partitions' current through the top grid.
power.macro_mw.pf_channel = 74.9

[files]
synth = "build/menkalinan_pf/synth/menkalinan_pf.v"
def = "build/menkalinan_pf/final.def"
gds = "build/menkalinan_pf/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/menkalinan_pf/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/menkalinan_pf/shift.sdc"]

# PORT BUDGETS
# The scan chain ports take the host budget in the functional mode, and every
# port takes the tester's budget in the shift mode.
[timing]
depth_derates = "the partitions' timing views are written with the 5% derates, which their check arcs carry, so the top sets the partitions' instance derate to 1.0 instead of counting it twice; their clock-to-output arcs carry none, and derating them here without common-path credit was too pessimistic on CXL output hold, so the project's flat timing across the hierarchy, which derates every cell and wire of the partitions, checks the paths through them"

[[timing.port]]
name = ["scan*_in", "scan*_out"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# UNREAD INPUTS
# The register file answers in a 4 KB window that the fabric's decoder
# selects, takes single transfers only, and its widest register has 28 bits.
[[allow]]
what = "unread_input"
names = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]", "ahb_htrans[0]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "AHB-Lite slave of single transfers: the fabric decodes the block's 4 KB window (haddr 31:12), burst and protection attributes are ignored, htrans bit 0 only tells SEQ from NONSEQ and BUSY from IDLE, and no register has bits 31:28"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_core_n", "cxl*_rst_n", "cxl*_link_up"]
to = ["u_channel*"]
modes = ["func"]
reason = "these asynchronous pins end here at the partitions' pins; each partition's own sign-off checks the synchronizers behind them"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous pin: it enters the band's pf_reset_sync with asynchronous assertion and synchronous release, and the two-flop pf_sync that holds the configuration divider"

[[crossing]]
scheme = "synchroniser"
from = ["ahb_hresetn"]
to = ["u_cfg_divider*"]
modes = ["func"]
reason = "a synchronous input of clk_cfg, which the /4 divider also samples on the root clock through a two-flop pf_sync to release its hold; only that path is cut from the AHB budget"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan*_in", "scan*_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement; scan_en and scan_mode are low in functional use"

# GATED ARRAYS
# The partition's gated-array bench instantiates this top, so it is a bench
# of this level too: its runs fill the demand table, overlap the core and
# link resets, attach demands to lines as they cross the gearbox and hold
# the full rate with hits and misses mixed.
[[extra_bench]]
top = "pf_gating_tb"
files = ["model/pf_check_pkg.sv", "model/pf_random_pkg.sv", "model/pf_line_pkg.sv", "model/pf_order_pkg.sv", "model/pf_memory_pkg.sv", "model/pf_register_pkg.sv", "tb_gating/pf_gating_pkg.sv", "tb_gating/pf_gating_host.sv", "tb_gating/pf_gating_port.sv", "tb_gating/pf_gating_tb.sv"]
plusargs = ["+test=misses", "+test=bypass", "+test=sweep", "+test=resets", "+test=misses +seed=2", "+test=resets +seed=2", "+test=cancel_wait", "+test=deep", "+test=reset_overlap", "+test=power_on_first", "+test=attach_gearbox", "+test=full_rate", "+test=full_rate_held", "+test=queue_room", "+test=reset_pinned", "+test=dct_burst", "+test=degree_hold"]

# MACROS
[[macro]]
name = "pf_channel"
lef = "build/pf_channel/views/pf_channel.lef"
gds = "build/pf_channel/final.gds"
lib = { slow = "build/pf_channel/views/pf_channel_slow.lib", typical = "build/pf_channel/views/pf_channel_typical.lib", fast = "build/pf_channel/views/pf_channel_fast.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]
