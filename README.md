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

![Final layout, second full pass](runs/final.png)

The picture is the final layout of the second full pass (key SRAMs in the
middle, tag SRAMs at the south-west, the eFuse keep-out at the north-east
corner). That pass ran `make signoff` from a clean checkout to GDS and
through the full sign-off, which failed (see Status).

## Targets and results

Figures come from the second full pass (`runs/second-pass.rst`, RTL
3e65e5c, flow up to commit f86e867) unless the run column names another.
Timing and power figures rest on the SRAMs' typical-only view and are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1176 ps, setup WNS >= 0 | -333.4 ps on 156 endpoints | second pass, sign-off |
| Hold at SS / FF | >= 0 | -161.6 / -172.0 ps | second pass, sign-off |
| Clock-pin slew at TT | at most 60 ps | 63.7 ps (one pin) | second pass, sign-off |
| Port registers from the mean arrival | at most 58.8 ps | 165 ps (13 registers) | second pass, sign-off |
| Hit throughput | 1000 keys per 1000 cycles | 1000 | bench test=workload |
| Hit latency | at most 6 cycles | 6 | bench test=workload |
| GHASH digit | 4 to 16 | 16 | bench test=workload |
| Wrap / unwrap | at most 64 + 768 / 16 = 112 cycles | 93 / 91 | bench test=workload |
| Cells at synthesis | about 48,000 | 47,081 (7,772 flops, 28 clock gates) | `make synth` |
| SLVT share | at most 35% of instances | 10.6% of 64,272 cells | `make check-vt-share`, second pass |
| Die | about 3:2 | 204.768 x 136.620 um (1.50), utilization 54.8% | second pass, sign-off |
| Grid share of M6 / M7 tracks | at most 25% each | 24.2% / 24.4% | `make check-grid-share`, second pass |
| Static IR drop per rail | at most 3% | VDD 3.51%, VSS 3.47% | second pass, sign-off (`runs/grid-and-ir.rst`) |
| Power | none | 56.8 mW, 41.8 mW of it in the SRAMs | second pass, sign-off |
| Layers | nothing on V7, M8, V8, M9 | none | `make check-gds-layers`, second pass |
| Keep-out 24 x 20 um, north-east | empty on every layer | empty in the GDS | `make check-gds-layers`, second pass |
| Coverage | 90% of lines and branches | 99.1% / 97.3% | second pass, sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | second pass, sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL | second pass |

## Status

RTL freeze: the RTL is frozen at commit 3e65e5c. The faults that the two
full passes traced lay in the testbench, the flow and the stream. Two
netlist findings are not explained yet (the final netlist's `scan_secret`
failure and its RTL comparison, below); if either is an RTL fault, its fix
will be made as a change to the frozen RTL with its own record. The outline
(204.768 x 136.620 um) is fixed with the freeze.

Closed: specification (`doc/`), protocol models (`make model`), reference
model, RTL, testbench (twelve runs, all passing from zero, random and
all-ones starts), coverage, mutants (one survivor, the miss table's open flag, listed by
sign-off), seven-metal technology, synthesis,
floorplan, power grid, scan insertion and stitching (16 chains), placement,
the clock tree, routing with no overflow and no router marker, GDS, and the
floorplan and early constraint checks. Sign-off's design, size, bench,
coverage, mutants, SDC, constraints, exceptions, goals, placement, macros,
grid, antenna, corners, parasitics, power, equivalence and crossings checks
pass on the second pass, and structure, routing, DRC and LVS on its redone
ECO database.

Open, each listed in `signoff/pending` with its figures:

* Timing. Hold repair after global routing added 3,227 buffers, and their
  legalization and the incremental global route left nets with up to 1.3 ns
  of slew, which took slow setup to -333 ps. Hold misses by up to 172 ps on
  the spill and fill register banks, whose gated clock trees cross the key
  SRAMs. Port-register skew, clock slew at the typical corner and Liberty's
  slew and capacitance limits fail with them.
* The ECO of the second pass saved its database after extracting it, which
  rewrote the wires and broke the routing, DRC and LVS checks. Extraction now
  runs in a session of its own (`flow/extract.tcl`). With it, the ECO, the
  finishing and the GDS were redone on the same routed database (commit
  6843f9f), and sign-off's structure, routing, DRC and LVS checks then
  passed; the other checks have not read that database.
* Static IR drop is 3.51% on VDD and 3.47% on VSS against 3%.
* The final netlist fails the bench's `test=scan_secret` from every start,
  and sign-off's RTL comparison finds the final netlist different from the
  RTL on the AXI4-Lite readies and on 2,954 register next states, while the
  final netlist is proved equal to the synthesised one. Neither is explained
  yet.
* No full run is recorded in `runs/signoff.csv`.
* The scan chains can shift out the plaintext key registers (the second
  design review's sixth case, `doc/design_review.rst`), because the fix
  needs a power-on reset input that the port list does not have.
* Icarus cannot elaborate one legal construct of `rtl/kse_lookup.sv` (line
  694), so the four-state reset check (`make check-xcheck-reset`) runs on the
  synthesised netlist with the kit's cell models. It passes, with no control
  output unknown in the 670 cycles after the power-up reset, which include
  each reset alone at its minimum length. The scan shift simulation, the Vt
  share, grid share and GDS layer checks pass on the second pass's final
  layout: every chain shifts, the 704 secret flops hold their values over
  530 shift cycles, and no word of the internal key reaches a `scan_out`.
* The SDC sets no slew limit on clock paths, so the project's own clock-slew
  measurement is not required; sign-off's 60 ps limit at the typical corner
  stands instead.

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
| `make check-own` | The project's own checks (scan shift, reset X check, Vt share, grid share, GDS layers) |
| `make signoff` | Rebuilds to GDS, runs the full sign-off and then the project's own checks (hours) |

CI (`.ci/run`) runs `make test`, `make place`, `make early` and
`make check-floorplan`.

## Documents

* `doc/spec.rst`: the specification, with floorplan, clocking and budgets
* `doc/interface.rst`: ports, protocols, registers and resets
* `doc/integration.rst`: integration notes
* `doc/design_review.rst`: review findings and their fixes
* `model/README.rst`: the protocol models and the reference model
* `runs/README.rst`: the runs and their records
