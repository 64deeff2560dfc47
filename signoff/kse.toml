# Teramo-KSE sign-off configuration
include = ["signoff/kse.limits.toml", "signoff/kse_power.toml"]
design = "design.json"

[files]
synth = "build/kse/synth.v"
odb = "build/kse/6_final.odb"
gds = "build/kse/6_final.gds"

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
model = ["tb/models/fakeram_256x128.sv", "tb/models/kse_sram_fault_pkg.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.sv", "tb/models/kse_sram_fault_pkg.sv"]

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

# Power-on clear checkers bound into the RTL
# The design check counts a bind into the RTL as reaching inside the design,
# so the checkers stand in this second bench of the same runs. Coverage runs
# it on the RTL, where they bind. Mutants run it on a flattened netlist, where
# no module is left to bind to, and bench and releases leave it out.
[[extra_bench]]
top = "kse_tb"
files = ["tb/models/kse_sram_fault_pkg.sv", "tb/kse_tb_dram.sv", "tb/kse_tb_axil.sv", "tb/kse_tb_clear_pkg.sv", "tb/kse_tb_clear_check.sv", "tb/kse_tb.sv"]
inc = ["tb"]
plusargs = ["+test=resets +seed=1", "+test=scan_secret"]

# Power-on clear faults
# Each build turns one listed register's clear into a hold, so that the
# register keeps its value through rst_por_n. The response register shows at
# xts_rsp_key and the S5 register reaches it under scan_en on the RTL. The
# others show only to the bound checkers of the extra bench, which no item of
# sign-off counts, so make check-clear-rtl runs that bench on the faulty copy
# and names the checker that reports.

# S5 key registers keep the last key read from the key SRAMs
[[fault]]
name = "clear_dropped_s5_key"
build = "python3 tests/faults/drop_clear.py 'u_key_store.g_stripe[*].key_q'"
fails = "bench:run/test=scan_secret"

# Response buffer keeps up to two hit keys
[[fault]]
name = "clear_dropped_response_buffer"
build = "python3 tests/faults/drop_clear.py 'u_lookup.g_buffer[*].key_q'"
command = "make check-clear-rtl"
says = "checker u_clear_buffer_0 reports a nonzero register"

# S6 response register keeps the key shown on xts_rsp_key
[[fault]]
name = "clear_dropped_response"
build = "python3 tests/faults/drop_clear.py 'u_lookup.rsp_key_q'"
fails = "bench:run/test=scan_secret"

# Command data keeps the INSTALL beats taken so far
[[fault]]
name = "clear_dropped_command_data"
build = "python3 tests/faults/drop_clear.py 'u_cmd.g_beat[*].data_q'"
command = "make check-clear-rtl"
says = "checker u_clear_command_data reports a nonzero register"

# Spill buffer keeps the victim key or its ciphertext
[[fault]]
name = "clear_dropped_spill_buffer"
build = "python3 tests/faults/drop_clear.py 'u_spill_ctrl.g_spill[*].block_q'"
command = "make check-clear-rtl"
says = "checker u_clear_spill_buffer reports a nonzero register"

# Fill buffer keeps the reloaded ciphertext or the opened key
[[fault]]
name = "clear_dropped_fill_buffer"
build = "python3 tests/faults/drop_clear.py 'u_spill_ctrl.g_fill[*].block_q'"
command = "make check-clear-rtl"
says = "checker u_clear_fill_buffer reports a nonzero register"

# AES state keeps a round state, a key stream block or H
[[fault]]
name = "clear_dropped_aes_state"
build = "python3 tests/faults/drop_clear.py 'u_gcm.u_aes.state_q'"
command = "make check-clear-rtl"
says = "checker u_clear_aes_state reports a nonzero register"

# GHASH operand keeps a block XOR the running product
[[fault]]
name = "clear_dropped_ghash_operand"
build = "python3 tests/faults/drop_clear.py 'u_gcm.u_ghash.operand_q'"
command = "make check-clear-rtl"
says = "checker u_clear_ghash_operand reports a nonzero register"

# GHASH accumulator keeps the running product under H
[[fault]]
name = "clear_dropped_ghash_accumulator"
build = "python3 tests/faults/drop_clear.py 'u_gcm.u_ghash.accumulator_q'"
command = "make check-clear-rtl"
says = "checker u_clear_ghash_accumulator reports a nonzero register"

# Key compare groups keep the compare of ikey_key with the held key
[[fault]]
name = "clear_dropped_key_compare"
build = "python3 tests/faults/drop_clear.py 'u_gcm.key_differs_q'"
command = "make check-clear-rtl"
says = "checker u_clear_key_compare reports a nonzero register"

# Key compare groups sample ikey_key in every cycle, as in release 1.0
[[fault]]
name = "clear_key_compare_every_cycle"
build = "python3 tests/faults/edit_once.py rtl/kse_gcm.sv 'end else if \\(ikey_valid\\) begin' 'end else begin'"
command = "make check-clear-rtl"
says = "checker u_clear_key_compare reports a nonzero register (before any ikey_valid"

# Key SRAMs miss the read in the cycle after the power-on walk
[[fault]]
name = "clear_walk_without_read"
build = "python3 tests/faults/edit_once.py rtl/kse_key_store.sv 'chip_enable = (.*\\)) \\| walk_read;' 'chip_enable = \\1;'"
fails = "bench:run/test=resets,seed=1"

# Miss table: every freed entry overwrites the recorded way of each entry,
# so a reload cancelled by a failed spill answers from the way of the last
# entry freed before it rather than from the restored victim's way
[[fault]]
name = "cancel_way_taken_at_every_free"
build = "python3 tests/faults/edit_once.py rtl/kse_miss_table.sv 'if \\(free_entry & restore_q & live_q' 'if (free_entry | restore_q & live_q'"
fails = "bench:run/test=dram_errors"
