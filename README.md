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

![Final layout, third full pass](runs/final.png)

The picture is the final layout of the third full pass (key SRAMs in the
middle, tag SRAMs at the south-west, the eFuse keep-out at the north-east
corner). The block is not signed off (see Status).

## Targets and results

Figures come from the third full pass (`runs/third-pass.rst`): the second
pass's synthesis and placement (RTL 3e65e5c), the clock tree and routing of
commit ee5561a and the routed ECO of commit 1dab949, through the full
`signoff run signoff/kse.toml`. Timing and power figures rest on the SRAMs'
typical-only view and are estimates. Later commits change the RTL,
synthesis, the power grid and the tree stage; no full pass has used them
yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1176 ps, setup WNS >= 0 | -90.1 ps on 4 endpoints (internal-key compare) | third pass, sign-off |
| Hold at SS / FF | >= 0 | +22.8 / +4.4 ps | third pass, sign-off |
| Port registers from the mean arrival | at most 58.8 ps | 70.1 ps (440 command beat registers) | third pass, sign-off |
| Liberty slew and capacitance | 320 ps, 46.08 fF | 94 pins up to 697 ps, one pin 46.34 fF | third pass, sign-off |
| Hit throughput | 1000 keys per 1000 cycles | 1000 | bench test=workload |
| Hit latency | at most 6 cycles | 6 | bench test=workload |
| GHASH digit | 4 to 16 | 16 | bench test=workload |
| Wrap / unwrap | at most 64 + 768 / 16 = 112 cycles | 93 / 91 | bench test=workload |
| Cells at synthesis | about 48,000 | 47,081 (RTL 3e65e5c); 47,390 with the current synthesis | `make synth` |
| SLVT share | at most 35% of instances | 9.7% of 58,612 cells | `make check-vt-share`, third pass |
| Die | about 3:2 | 204.768 x 136.620 um (1.50), utilization 53.5% | third pass, sign-off |
| Grid share of M6 / M7 tracks | at most 25% each | 24.2% / 24.4% | `make check-grid-share`, second pass |
| Static IR drop per rail | at most 3% | VDD 3.69%, VSS 3.42% | third pass, sign-off (`runs/grid-and-ir.rst`) |
| Power | none | 57.5 mW, 41.8 mW of it in the SRAMs | third pass, sign-off |
| Layers | nothing on V7, M8, V8, M9 | none | `make check-gds-layers`, second pass |
| Keep-out 24 x 20 um, north-east | empty on every layer | empty in the GDS | `make check-gds-layers`, second pass |
| Coverage | 90% of lines and branches | 99.1% / 97.3% | third pass, sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | third pass, sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN (21 checks pass) | third pass |

## Status

RTL freeze: the RTL was frozen at commit 3e65e5c. The third pass's
gate-level run found one RTL fault, and its fix is the only change since
(commit 12d73f3): the nonce and hash-key clock gates are closed while
`rst_n` is low, because a scan shift could leave `key_changed_q` set and
the nonce was then cleared on the first reset edge, so a spill reused nonce
0 under an unchanged key. The outline (204.768 x 136.620 um) is fixed with
the freeze.

Closed: specification (`doc/`), protocol models (`make model`), reference
model, RTL, testbench (twelve runs, all passing from zero, random and
all-ones starts), coverage, mutants (one survivor, the miss table's open
flag, listed by sign-off), seven-metal technology, synthesis, floorplan,
power grid, scan insertion and stitching (16 chains, ordered by clock leaf
after the tree), placement, the clock tree (gates split across the key
SRAMs), routing with no overflow and no router marker, the routed ECO, GDS,
and the floorplan and early constraint checks. On the third pass, sign-off's
design, size, bench, coverage, mutants, equivalence, structure, crossings,
placement, macros, grid, routing, power, DRC, LVS, corners, parasitics,
SDC, constraints, exceptions and goals checks pass, and hold passes in both
modes at every corner.

Open, each listed in `signoff/pending` with its figures:

* Setup misses by 90.1 ps on four endpoints, all on the 256-bit compare of
  the internal key with the stored key. The tree stage's hold repair put
  buffers on the key port nets ahead of the branch to the key register, so
  the compare carries about 80 ps of hold delay it does not need.
* Port-register skew: the command beat banks arrive up to 70.1 ps after the
  mean (limit 58.8 ps). The tree stage now lifts such gates one level
  (commit 36b8944); no routed run has used it.
* Liberty slew: 94 pins, on nets that routing made longer than their
  global route. The routed ECO now repairs design rules as well; no routed
  run has used that state.
* Static IR drop is 3.69% on VDD and 3.42% on VSS. Sign-off takes each
  SRAM's Liberty power (about 2.4 mW) plus the limits' 5.0 and 0.6 mW, where
  the specification takes 5 and 0.6 mW alone; in an own analysis (an
  estimate) the second pass's grid dropped 2.60% and 2.71% at the
  specification's figures. Wider M5 straps, an M5 pair in the channel, wider
  tag SRAM straps and a closed via gap under each SRAM (commits 3bb52eb and
  f81e7e5) read 2.66% and 2.49% at sign-off's figures in that analysis; no
  routed run has used them. The feed-point list had been written for an
  earlier outline and is now written again from the grid.
* The third pass's final netlist failed the bench's `test=scan_secret`:
  two testbench faults (fixed in commit 0242924) and the RTL fault above.
  Its RTL comparison failed on register matching, because synthesis widened
  register arrays and recoded state machines; synthesis now keeps every
  flop under its RTL name (commit 739818c), and the comparison of the
  scan-swapped netlist then passed. Neither fix has been through a full run.
* No full run is recorded in `runs/signoff.csv`.
* `make views` has run only on the second pass's final layout, where it
  wrote every view in about three minutes.
* The scan chains can shift out the plaintext key registers (the second
  design review's sixth case, `doc/design_review.rst`), because the fix
  needs a power-on reset input that the port list does not have.
* Icarus cannot elaborate one legal construct of `rtl/kse_lookup.sv` (line
  694), so the four-state reset check (`make check-xcheck-reset`) runs on the
  synthesised netlist with the kit's cell models. It passes, with no control
  output unknown in the 670 cycles after the power-up reset, which include
  each reset alone at its minimum length. The scan shift simulation, the Vt
  share, grid share and GDS layer checks passed on the second pass's final
  layout: every chain shifts, the 704 secret flops hold their values over
  530 shift cycles, and no word of the internal key reaches a `scan_out`.
  On the third pass only the Vt share check was run (9.7%).
* The SDC sets no slew limit on clock paths, so the project's own clock-slew
  measurement is not required; sign-off's 60 ps limit at the typical corner
  stands instead, and the third pass meets it.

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
| `make views` | Hand-off views of the final layout in `build/kse/views`: GDS, LEF abstract, Liberty timing model at SS, TT and FF (each from a session with one corner), netlist, SPEF and SDC |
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
