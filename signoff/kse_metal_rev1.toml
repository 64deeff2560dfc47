# Teramo-KSE metal revision 1 sign-off configuration, the metal-only ECO
name = "kse_metal_rev1"
include = ["signoff/kse.limits.toml", "signoff/kse_power.toml"]
design = "build/kse_metal_rev1/design.json"

[files]
synth = "build/kse_metal_rev1/synth.v"
odb = "build/kse_metal_rev1/6_final.odb"
gds = "build/kse_metal_rev1/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/kse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/kse_shift.sdc"]

# Macros with the project's overwrite models
[[macro]]
name = "fakeram_256x128"
model = ["build/kse_metal_rev1/tb/models/fakeram_256x128.sv", "build/kse_metal_rev1/tb/models/kse_sram_fault_pkg.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["build/kse_metal_rev1/tb/models/fakeram7_64x21.sv", "build/kse_metal_rev1/tb/models/kse_sram_fault_pkg.sv"]

# Scan is added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after global placement, so in the RTL each scan_out is the scan lock mask of a chain input tied low"

# Seven-metal technology, written into build/ by flow/make_platform.py
[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef", "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
gds = ["build/platform/asap7_m7/gds/asap7sc7p5t_28_L_220121a.gds", "build/platform/asap7_m7/gds/asap7sc7p5t_28_SL_220121a.gds"]

# Corners, with the extraction rules cut to seven metals
[[corner]]
name = "SS"
role = "slow"
rcx = "build/platform/asap7_m7/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/platform/asap7_m7/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/platform/asap7_m7/rcx_patterns.rules"

# Ports that the locked limits leave open
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = "rst_por_n"
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = "rst_cfg_n"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.58]
output_ns = [0.0, 0.58]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Boundary drive and load
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

# Outputs that are constant by design
[[allow]]
what = "constant_output"
names = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "the AXI4-Lite front end answers only OKAY or SLVERR, whose low bit is 0"

[[allow]]
what = "constant_output"
names = ["dram_awaddr[0]", "dram_awaddr[1]", "dram_awaddr[2]", "dram_awaddr[3]", "dram_araddr[0]", "dram_araddr[1]", "dram_araddr[2]", "dram_araddr[3]"]
reason = "every DRAM burst starts on a 16-byte beat, so the byte-offset bits are 0"

[[allow]]
what = "constant_output"
names = ["dram_awlen[3]", "dram_awlen[4]", "dram_awlen[5]", "dram_awlen[6]", "dram_awlen[7]", "dram_arlen[3]", "dram_arlen[4]", "dram_arlen[5]", "dram_arlen[6]", "dram_arlen[7]"]
reason = "a burst carries at most the six beats of one entry, so AxLEN is at most 5 and its top five bits are 0"

# Inputs that are unread by design
[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "the registers are 32-bit words, so the byte-offset bits of the AXI4-Lite addresses are ignored"

[[allow]]
what = "unread_input"
names = ["dram_bresp[0]", "dram_rresp[0]"]
reason = "SLVERR and DECERR both count as a DRAM error, and OKAY and EXOKAY as success, so only the high bit of each response is read"

# Power-on clear checkers bound into the RTL of the patched copy, as in
# release 2.0's configuration. The dropped-clear faults stay there, since
# they edit rtl/, which this configuration does not read.
[[extra_bench]]
top = "kse_tb"
files = ["build/kse_metal_rev1/tb/models/kse_sram_fault_pkg.sv", "build/kse_metal_rev1/tb/kse_tb_dram.sv", "build/kse_metal_rev1/tb/kse_tb_axil.sv", "build/kse_metal_rev1/tb/kse_tb_clear_pkg.sv", "build/kse_metal_rev1/tb/kse_tb_clear_check.sv", "build/kse_metal_rev1/tb/kse_tb.sv"]
inc = ["build/kse_metal_rev1/tb"]
plusargs = ["+test=resets +seed=1", "+test=scan_secret"]

# Release 2.0's final layout is the start of the change
# Only metal and vias may change: every cell stays in its place, and the
# ports, pins, outline and clock tree stay as they are.
[frozen]
start = "build/kse/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

# Goals of the change
# No cell is added, removed, resized or moved. The added and removed figures
# count a cell only while one of its signal pins is connected, and the swap
# leaves bit 0's tie-low cell with none and gives the tie-high cell beside it
# its first, so they read one cell added and one removed. Both cells stay in
# their places, which base_layers holds.
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The change connects four nets: bit 0's net, which moves from the tie-low
# cell to the tie-high cell beside it, the high-fanout net, which loses its
# farther loads and gains the spare buffer's input, the buffer's new output
# net to those loads, and the cluster's tie-low net, which loses the buffer's
# input. The tie cell and the buffer output left open carry no net. Every
# other net is held during the route, clock nets included. On this layout the
# router could not reach the tie-high cell's output without an end-of-line
# fault against one held signal net on M2 (_20482_, whose wire ends beside
# that pin), so the route stage ripped it up and rerouted it in a second
# round (build/kse_metal_rev1/rerouted_nets.txt lists all five). No clock
# net or net with a non-default rule may be ripped up, so five are rerouted.
[[goal]]
figure = "nets_rerouted"
max = 5
