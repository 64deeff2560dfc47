# Teramo-KSE

Teramo-KSE is the key-slot spill and reload engine of a Key Per I/O SSD
controller. It caches 256 AES-256-XTS key pairs (four ways by 64 sets) for the
controller's XTS lanes, returns a hit's 512-bit key pair within six cycles at
one key per cycle, and keeps every other key in a table in DRAM, sealed with
AES-256-GCM under a per-boot internal key. Misses to one index merge in a
miss table, dirty victims are spilled before their slot is refilled, and a
failed tag check never fills a slot. The block `kse` is built flat on ASAP7
cut to seven metals (M1 to M7) at 850 MHz, with four 256x128 key SRAMs and
four 64x21 tag SRAMs.

![Final layout of release 1.1](runs/por-clear-sixth-edit.png)

The picture is the final layout of release 1.1 (key SRAMs in the middle,
tag SRAMs at the south-west, the eFuse keep-out at the north-east corner),
drawn by `flow/layout_image.py` from the sixth edit's final DEF, which the
release 1.1 run's equals. Release 1.1 is release 1.0's layout with a
power-on clear of every register that can hold a key, added as a
functional ECO on its routed database; `signoff run` gives SIGNOFF PASS on
both (see Status for what stays open outside sign-off).

## Targets and results

Release 1.1's figures come from the release 1.1 run (`runs/release-1.1.rst`):
`make signoff CORES=6` in a clean clone at commit 06dc02d, with `build/`
empty, which rebuilt release 1.0's layout (`kse`), ran the ECO on it
(`kse_por_clear`) and signed off both, every stage from committed files.
Release 1.0's figures come from the tenth run (`runs/tenth-run.rst`), which
the release 1.1 run rebuilt with an equal final DEF, netlist and sign-off
figures. Timing and power figures rest on the SRAMs' typical-only view and
are estimates.

| Target | Limit | Release 1.1 (`kse_por_clear`) | Release 1.0 (`kse`) | Run |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1176 ps, setup WNS >= 0 | +8.3 ps (`rst_por_n` to the clock gate of H); TT +82.3, FF +112.5 | +8.3 ps (the same path); TT +91.5, FF +118.9 | sign-off |
| Hold at SS / TT / FF | >= 0 | +16.3 / +12.0 / +8.7 ps | +26.7 / +15.3 / +7.7 ps | sign-off |
| Port registers from the mean arrival | at most 58.8 ps | 50.4 ps at SS (none over) | 51.5 ps | sign-off |
| Liberty slew and capacitance | each pin's Liberty limit | no pin over; worst 291.2 ps (limit 320 ps) and 17.3 fF (limit 23.04 fF) | no pin over; worst 287.3 ps and 17.3 fF | sign-off |
| Clock-pin slew at TT | at most 60 ps | 37.2 ps | 37.2 ps | sign-off |
| Hit throughput | 1000 keys per 1000 cycles | 1000 | 1000 | bench test=workload |
| Hit latency | at most 6 cycles | 6 | 6 | bench test=workload |
| GHASH digit | 4 to 16 | 16 | 16 | bench test=workload |
| Wrap / unwrap | at most 64 + 768 / 16 = 112 cycles | 93 / 91 | 93 / 91 | bench test=workload |
| Cells at synthesis | about 48,000 | 49,354 (7,781 flops, 28 clock gates), the patched copy | 47,261 (7,779 flops, 28 clock gates) | `make por-clear-synth`, `make synth` |
| SLVT share | at most 35% of instances | 9.0% of logic cells | 9.5% | `make check-vt-share` |
| Die | about 3:2, fixed at RTL freeze (27,975 to 27,976 um2) | 204.768 x 136.620 um (1.50), 27,975.4 um2, unchanged by the ECO | the same | sign-off |
| ECO footprint | `kse_por_clear`'s goals: at most 3,984 cells added, 1 moved, 12,000 nets rerouted | 3,570 added, 2 removed, 58 resized, 1 moved, 8,920 nets rerouted; ports, pins, pin order, outline and clock tree unchanged | - | sign-off, frozen and goals |
| Grid share of M6 / M7 tracks | at most 25% each | 24.2% / 24.4% | 24.2% / 24.4% | `make check-grid-share` |
| Static IR drop per rail | at most 3% | VDD 2.85%, VSS 2.70% | VDD 2.84%, VSS 2.69% | sign-off (`doc/grid_and_ir.rst`) |
| Power | none | 57.1 mW | 56.7 mW | sign-off |
| Utilization | none | 54.8% | 53.6% | sign-off |
| Layers | nothing on V7, M8, V8, M9 | none | none | `make check-gds-layers` |
| Keep-out 24 x 20 um, north-east | empty on every layer | empty in the GDS and the abstract | the same | `make check-gds-layers` and `make check-abstract` |
| Router markers | none | none | none | sign-off |
| Scan lock | every `scan_out` low while locked | low through a full 530-cycle shift with the key held | the same | `make check-scan-shift` |
| Power-on clear (S6) | no key word at any `scan_out` after a power-on reset in mid-traffic, the walk and a shift | none: all 3,984 listed flops zero at their chain positions, every key SRAM output zero at the capture | not met: a shift after the walk reads the last keys | `make check-own-por-clear` (scan shift simulation of the clear) |
| Coverage | 90% of lines and branches | 99.1% / 97.6% | 99.1% / 97.6% | sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 31 checks pass (record included), the rest not applicable (antenna, rebuilt, levels) | SIGNOFF PASS: 29 checks pass (record included), the rest not applicable (frozen, antenna, rebuilt, levels, faults) | release 1.1 run; `--release` at 06dc02d on both |

## Status

Release 1.1 is the commit that adds `runs/release-1.1.rst` (tag v1.1 in this repository). It closes S6: a power-on reset of a running
device now clears every data register that can hold a key, and the walk
ends with a read of a zeroed row in all four key SRAMs at the edge where
the scan lock clears, so a shift after the walk reads no key. It is a
functional ECO on release 1.0's routed database, by the ECO stage in
`eco/por_clear/` (`runs/por-clear-eco.rst`), with `signoff/kse_por_clear.toml`
holding release 1.0's ports, pins, pin order, outline, placement and clock
tree as its `[frozen]` table. Release 1.0's RTL, testbench, flow scripts
and `signoff/kse.toml` are unchanged; the patches in `eco/por_clear/` are
applied by `make por-clear-sources` to a copy in `build/kse_por_clear/`.

Its layouts are the release 1.1 run (`runs/release-1.1.rst`): `make signoff
CORES=6` in a clean clone beside the project's folder at commit 06dc02d, with
`build/` empty, uninterrupted, in 311 minutes. In that one run:

* `kse` (release 1.0's layout, rebuilt): SIGNOFF PASS with 29 checks, record
  21 of 21, and every own check passing. Its final DEF, netlist and
  sign-off figures equal the tenth run's, and every router iteration
  repeated, so at the pinned thread counts the flow repeats.
* `kse_por_clear` (release 1.1's layout): the ECO stage rebuilt the sixth
  edit's layout (the same edit, route sessions and timing ECO rounds, an
  equal final DEF), SIGNOFF PASS with 31 checks, record included, and every
  own check passing, the scan shift simulation of the clear included.

`signoff run --release` then passed on both in the clone at 06dc02d:
`kse` SIGNOFF PASS with 29 checks, `kse_por_clear` SIGNOFF PASS with 31.
The release commit differs from 06dc02d only in documents and
`scripts/drc_windows_read`, which no stage or check reads. `make views` wrote the hand-off views of the 1.1 layout with the
abstract check passing, and `make read-views` read them as a top would
(`runs/views-read.rst`).

The review cases of the power-on clear, each with what covers it and its
result in the release 1.1 run:

| Case | Covered by | Result |
|---|---|---|
| S6, a power-on reset of a running device leaves key material that a shift after the walk reads | scan shift simulation on the ECO's netlist (`make check-own-por-clear`): a power-on reset at its minimum length in mid-traffic (a hit held on `xts_rsp_key`, a spill and a reload in flight, an INSTALL between beats, the AES unit mid-round, GHASH mid-block), the walk, the tester's sequence and a full shift, and a locked shift; bench test=resets and test=scan_secret on the patched RTL | pass: no key word at any `scan_out` |
| P1, the key SRAMs' outputs keep their last read | the walk's read of all four key SRAMs in the cycle after the walk, with the lock clearing at that edge; SRAM models that hold their last read in the scan shift simulation, then a capture into S5 and a shift | pass: every key SRAM output zero at the capture, all 512 S5 flops zero after it; each key SRAM read once, at the edge where the lock clears, and no access after it |
| P2, key bits held on a port with its valid low | the compare groups load only with `ikey_valid`; the scan shift simulation holds key words on `ikey_key`, `cmd_data` and `dram_rdata` with their valids low through the walk, then shifts | pass: no key bit at any `scan_out` |
| P3, a listed register that the clear misses | bound checkers on the patched RTL (`make check-por-clear-rtl`: every listed register zero in the cycle after `rst_por_n` rises), the scan shift simulation (zero at each listed flop's chain position), and twelve dropped-clear faults (`signoff run signoff/kse_por_clear.toml --only faults`) | pass: 11 checkers bound, none reported; all 3,984 listed flops zero at their chain positions; 12 of 12 faults caught |
| P4, the clear's test enable and its timing | the registered copy holds the clock gates open at the test enable (internal scan enable OR the copy); sign-off timing in `func` and `shift` at SS, TT and FF | pass: setup +8.3 ps and hold +8.7 ps worst over the corners, the copy's own D input the worst hold path |

Open, outside sign-off:

* One control mutant survives: the `clk_cfg` copy of the lock held at 1. It
  only masks `scan_out[15]`, whose chain input the RTL ties low, so no port
  of the RTL can show it; the scan shift simulation's selftest with the lock
  removed shows the masks at work in the netlist.
* The margins are thin: setup +8.3 ps at SS on both releases; hold +8.7 ps
  at FF on release 1.1 (+7.7 ps on release 1.0).
* Sign-off's DRC deck reads a draw of 59 of the die's 294 windows. On
  release 1.1's layout the default draw and 20 more draws (seeds 21 to 40)
  passed, together reading 224 distinct windows of the 294, counted by
  `scripts/drc_windows_read`. Of the 70 not read, 27 lie mostly over an
  SRAM, 4 in the keep-out, 16 on the die's edge and 23 among the logic,
  most in the north-west quarter; the deck has not read them. On release
  1.0's layout only the default draw was read (`runs/por-clear-eco.rst`).

Release 1.0 is commit 5a70e8f. Its layout is the tenth run
(`runs/tenth-run.rst`): `make signoff CORES=6` from a clean clone,
started at commit f4a80ad and moved to e167d27 before its ECO stage (that
commit changes only `flow/eco.tcl`, which no earlier stage reads), every
stage rebuilt from committed files. Sign-off then ran in the main checkout
on that layout: `signoff run signoff/kse.toml --record` at commit cbc2ee0
gave SIGNOFF PASS, and `signoff run signoff/kse.toml --release` at
5a70e8f gave SIGNOFF PASS with 29 checks, record included. The clone's own sign-off was stopped,
because its `runs/signoff.csv` still held the eighth run's figures, which the
record check compares against.

RTL freeze and the change after it: the RTL was frozen at commit 3e65e5c,
with one fix (12d73f3) from the third pass's gate-level run. After the first
sign-off the RTL was opened again for the power-on reset and the scan lock
(commits 073a3aa and 7c428db), which close the scan chains' access to key
material (R19 in `doc/design_review.rst`). They add the input `rst_por_n`, a
256-cycle power-on walk that zeroes every key SRAM row and tag, a scan lock
and a scan-used flag kept off the chains, secret registers that clear in a
power-on reset, and a key compare registered in 16-bit groups. The outline
stays as frozen (204.768 x 136.620 um).

The review cases of the scan lock, each with what covers it and the result
on the tenth run's sign-off (bench, gate-level simulation and timing all
passed):

| Case | Covered by | Result |
|---|---|---|
| R19, chains reach key material | test=scan_secret (a held response through a full shift), scan shift simulation (locked shift) | pass: every `scan_out` low through a 530-cycle shift with the key taken |
| S1, a key input inside the walk | test=scan_secret (each lock input at walk cycles 0, 128 and 255, then full shifts) | pass |
| S2, 192 key SRAM rows left by a short walk | test=resets (all 256 slots filled, every key SRAM row zero after the walk) | pass |
| S3, lock paths to `scan_out[15]` and the scan enable tree | sign-off timing in `func` and `shift`, the early check on the placed database | pass |
| S4, secret gate on the raw `scan_en` | test=scan_secret (consecutive nonces with the lock set and `scan_en` high; `rst_por_n` with `scan_en` high clears the secret registers) | pass |
| S5, scan after the walk makes the engine think a key was taken | test=scan_secret (no key taken, KEY_READY low, no spill; `rst_por_n` restores service) | pass |

Closed: specification (`doc/`), protocol models (`make model`), reference
model, RTL with the scan lock, testbench (every run passes on the RTL and
on both netlists, from zero, random and all-ones starts), coverage,
mutants, seven-metal technology, synthesis, floorplan at the frozen outline,
power grid, scan insertion and stitching (16 chains ending on the lock's
masks), placement, the clock tree, routing with no overflow, the routed ECO
in two rounds (each detailed route now in one session, with the DRT-1231
stops removed, and early port registers given a clock buffer of their own),
GDS, the hand-off views with the keep-out free in the abstract, the record
of the main figures (`runs/signoff.csv`), the floorplan and early
constraint checks, and sign-off: SIGNOFF PASS on the tenth run, with
`signoff/pending` empty. The project's own checks all pass on it: the scan
shift through all 16 chains with the tester's sequence and a locked shift,
the four-state reset check with `rst_por_n`, the Vt share, the grid share,
the GDS layers and keep-out, and the abstract's keep-out and supply pins.

Also open, outside sign-off:

* The port registers' clock spread is held by the tree stage on estimates
  and mended in the ECO with a clock buffer in front of each register more
  than 50 ps early (12 on the tenth run); the ninth run, without that step,
  failed the 58.8 ps limit by 0.3 ps (`runs/ninth-run.rst`).
* The routing stage reads the SDC before it has parasitics; a trial with it
  read after the global-route estimates came out worse, so the order stays
  (`runs/seventh-run.rst`).
* The release 1.1 run rebuilt release 1.0's layout with a final DEF equal
  to the tenth run's, and the ECO with a final DEF equal to the sixth
  edit's (`runs/release-1.1.rst`): at the pinned thread counts the flow
  repeats. An earlier statement that detailed routing does not repeat was
  wrong and is withdrawn.
* Icarus cannot elaborate one legal construct of `rtl/kse_lookup.sv`, so the
  four-state reset check runs on the synthesised netlist.
* The locked limits' `macro_mw` (5.0 and 0.6 mW) is added by sign-off to
  each SRAM's Liberty power, where the specification takes 5 and 0.6 mW a
  macro in all, so the power and IR figures rest on more SRAM power than
  specified; both rails pass all the same. Nothing fails under it, so no
  pending row can stand for it.
* The timing models carry no on-chip variation, because `write_timing_model`
  leaves the derates out, so at a top they read the inputs up to 74 ps
  (tenth run) and 77 ps (release 1.1's sixth edit) better for setup than
  the block's sign-off (`runs/views-read.rst`, on the eighth and the tenth
  run's views and the sixth edit's); the integration notes tell you to take
  the block's own boundary slack as the margin. The views were written on
  the tenth run's layout and on the sixth edit's (`make views`, with the
  abstract check passing) and read there as a top would (`make
  read-views`); on both, the written SDC gives sign-off's output slack
  within 0.05 ps at SS. In the release 1.1 run's clone, `make views` wrote
  views equal to the sixth edit's (the abstract and the SS model compared
  byte for byte, the abstract check passing) and `make read-views` gave the
  sixth edit's summary. No top level has placed the abstract or an eFuse
  bank in the keep-out.

## Using the repository

The project needs the `signoff` command (the sign-off tool installed on the
build machine), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator,
Icarus Verilog, KLayout and, for `make model`, the Debian package `rumur`.
`build/` holds every result and is made by the build.

| Command | What it does |
|---|---|
| `make test` | The test command: `signoff run signoff/kse.toml --only lock,design,bench,coverage,mutants` |
| `make model` | Both Murphi models (outside CI, about 7 minutes) |
| `make synth` | ORFS synthesis on the seven-metal platform copy |
| `make place` | Floorplan, power grid, scan swap, placement and scan stitch |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | Holds the placed block to its floorplan and scan targets |
| `make check-own` | The project's own checks (scan shift, reset X check, Vt share, grid share, GDS layers and keep-out, abstract keep-out and supply pins) |
| `make views` | Hand-off views of release 1.1's final layout in `build/kse_por_clear/views`: GDS, LEF abstract with the keep-out free, Liberty timing model at SS, TT and FF (each from a session with one corner), netlist, SPEF and SDC of both modes |
| `make read-views` | Reads the abstract and each timing model at a top with one `kse` instance, and the SDC on the netlist and SPEF, and compares their port slack with sign-off's |
| `make test-por-clear` | Release 1.1's function checks on the patched copy: `signoff run signoff/kse_por_clear.toml --only lock,design,bench,coverage,mutants` |
| `make por-clear-synth` | Synthesis of the patched copy, the ECO's equivalence reference |
| `make por-clear-final` | The power-on clear ECO on release 1.0's final database, to GDS, in `build/kse_por_clear` |
| `make check-own-por-clear` | The own checks on release 1.1's layout, with the scan shift simulation of the clear and the key register trace |
| `make signoff` | Rebuilds to GDS, runs the full sign-off and then the project's own checks, for release 1.0's layout and then release 1.1's ECO on it, with release 1.0's sign-off and own checks running beside the ECO stage (hours; each side's output is kept in `build/logs`; the tree and routing stages run at 14 threads and the ECO at 8, pinned by `TREE_THREADS` and `ECO_THREADS` because their results depend on the count) |

CI (`.ci/run`) runs `make test`, `make test-por-clear`, `make place`,
`make early` and `make check-floorplan`.

## Hand-off

| Item | Where |
|---|---|
| GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC | `make views`, in `build/kse_por_clear/views`, from release 1.1's layout (`doc/integration.rst`, Hand-off views); release 1.0's were read from the tenth run |
| Seven-layer technology script | `flow/make_platform.py` |
| Grid track share and IR drop per rail | `doc/grid_and_ir.rst` (tenth run) |
| Integration notes | `doc/integration.rst` |

## Documents

* `doc/spec.rst`: the specification, with floorplan, clocking and budgets
* `doc/interface.rst`: ports, protocols, registers and resets
* `doc/integration.rst`: integration notes
* `doc/grid_and_ir.rst`: grid track share and IR drop per rail
* `doc/design_review.rst`: review findings and their fixes
* `model/README.rst`: the protocol models and the reference model
* `runs/README.rst`: the runs and their records
