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

![Placed block, trial 3](runs/place.png)

The picture is the placed block of trial 3 (key SRAMs in the middle, tag SRAMs
in the west band, the eFuse keep-out at the north-east corner). The current
netlist is placed only. A routed trial of an older netlist (route trial in
`runs/README.rst`) reached no overflow and no router markers but missed
timing.

## Targets and results

Figures come from commit 3e65e5c unless the run column names another. Timing
figures rest on the SRAMs' typical-only view and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1176 ps, WNS >= 0 | WNS -24.0 ps, TNS -38.9 ps after placement (ideal clocks, before repair) | trial 3 |
| Hold at FF | >= 0 | -57.3 ps after detailed routing, no repair after global routing | route trial (older netlist) |
| Hit throughput | 1000 keys per 1000 cycles | 1000 | bench test=workload |
| Hit latency | at most 6 cycles | 6 | bench test=workload |
| GHASH digit | 4 to 16 | 16 | bench test=workload |
| Wrap / unwrap | at most 64 + 768 / 16 = 112 cycles | 93 / 91 | bench test=workload |
| Cells at synthesis | about 48,000 | 47,081 (7,772 flops, 28 clock gates) | `make synth` |
| SLVT share | at most 35% of instances | 11.5% at synthesis | `make synth` |
| Starting utilization | 48% | 48.0% after the scan swap and taps, 49.7% placed | trial 3 |
| Grid share of M6 / M7 tracks | at most 25% each | 24.1% / 24.5% | `make check-grid-share` on trial 1 |
| Static IR drop per rail | at most 3% | not measured (needs the routed block) | open |
| Layers | nothing above M7 | the technology has no V7, M8, V8 or M9; the route trial's GDS has no shape on them | route trial (older netlist) |
| Keep-out 24 x 20 um, north-east | empty on every layer | empty on the placed database | `make check-floorplan` |
| Sign-off | SIGNOFF PASS | not run in full | open |

## Status

Closed: specification (`doc/`), protocol models (`make model`), reference
model, RTL, testbench (twelve runs, all passing), mutants (27 of 30 over all modules and 17 of 20
in control logic caught, both over their bars), coverage (passes its bar), seven-metal
technology, synthesis, floorplan, power grid, scan insertion and stitching
(16 chains), placement, and the floorplan and early constraint checks.

Open: clock tree, routing, GDS and the full sign-off of the current netlist.
The flow's scripts for those stages exist (`flow/cts.tcl`, `flow/route.tcl`,
`flow/finish.tcl`, `flow/eco.tcl`). The route trial used them on an older
netlist, with the repair after global routing left out, and read -180 ps of
setup at the slow corner after routing. The committed routing script and the
ECO stage have not completed a run, and `make views` has not run. Setup after
placement misses by 24 ps, within the 59 ps allowed before the clock tree and
repair. The scan chains can shift out the plaintext key
registers (the second design review's sixth case, listed in
`doc/design_review.rst`). Every open item is listed in `signoff/pending`.

## Using the repository

The project needs the `signoff` command (the sign-off tool installed on the
build machine), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator,
Icarus Verilog, KLayout and, for `make model`, the Debian package `rumur`.
`build/` holds every result and is made by the build.

| Command | What it does |
|---|---|
| `make test` | The test command: `signoff run signoff/kse.toml --only lock,design,bench,mutants` |
| `make model` | Both Murphi models (outside CI, about 7 minutes) |
| `make synth` | ORFS synthesis on the seven-metal platform copy |
| `make place` | Floorplan, power grid, scan swap, placement and scan stitch |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | Holds the placed block to its floorplan and scan targets |
| `make check-own` | The project's own checks (scan shift, reset X check, Vt share, grid share, GDS layers) |
| `make signoff` | Rebuilds to GDS and runs the full sign-off (hours) |

CI (`.ci/run`) runs `make test`, `make place`, `make early` and
`make check-floorplan`.

## Documents

* `doc/spec.rst`: the specification, with floorplan, clocking and budgets
* `doc/interface.rst`: ports, protocols, registers and resets
* `doc/integration.rst`: integration notes
* `doc/design_review.rst`: review findings and their fixes
* `model/README.rst`: the protocol models and the reference model
* `runs/README.rst`: the runs and their records
