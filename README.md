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

![Final layout, sixth run](runs/final.png)

The picture is the final layout of the sixth run (key SRAMs in the middle,
tag SRAMs at the south-west, the eFuse keep-out at the north-east corner).
The block is not signed off (see Status).

## Targets and results

Figures come from the sixth run (`runs/sixth-pass.rst`): `make signoff`
from a clean clone at commit 8210df9, with the tree stage, the routing
stage and the first ECO round brought to commits 4e16490, 80472c6 and
f8912ce before they ran, and the second ECO round, finishing and sign-off
at commit 2253113 (sign-off again at f4bc82b with this run's
`runs/signoff.csv`). The first ECO round's detailed route was restarted
once by hand, and the second round ran by hand with its rule's commands
(the record says why). Timing and power figures rest on the
SRAMs' typical-only view and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1176 ps, setup WNS >= 0 | -1.0 ps (4 endpoints, `dram_wready` to `u_dram_axi.dram_wdata`); TT +116.1, FF +183.0 | sixth run, sign-off |
| Hold at SS / TT / FF | >= 0 | +24.0 / +15.0 / +6.5 ps | sixth run, sign-off |
| Port registers from the mean arrival | at most 58.8 ps | 48.9 ps at SS (none over) | sixth run, sign-off |
| Liberty slew and capacitance | 320 ps, 46.08 fF | met | sixth run, sign-off |
| Clock-pin slew at TT | at most 60 ps | 35.6 ps | sixth run, sign-off |
| Hit throughput | 1000 keys per 1000 cycles | 1000 | bench test=workload |
| Hit latency | at most 6 cycles | 6 | bench test=workload |
| GHASH digit | 4 to 16 | 16 | bench test=workload |
| Wrap / unwrap | at most 64 + 768 / 16 = 112 cycles | 93 / 91 | bench test=workload |
| Cells at synthesis | about 48,000 | 46,947 (7,756 flops, 28 clock gates) | `make synth` |
| SLVT share | at most 35% of instances | 9.3% of logic cells | `make check-vt-share`, sixth run |
| Die | about 3:2, fixed at RTL freeze | 204.768 x 136.620 um (1.50) | sixth run, sign-off |
| Grid share of M6 / M7 tracks | at most 25% each | 24.2% / 24.4% | `make check-grid-share`, sixth run |
| Static IR drop per rail | at most 3% | VDD 2.80%, VSS 2.61% | sixth run, sign-off (`runs/grid-and-ir.rst`) |
| Power | none | 56.9 mW | sixth run, sign-off |
| Layers | nothing on V7, M8, V8, M9 | none | `make check-gds-layers`, sixth run |
| Keep-out 24 x 20 um, north-east | empty on every layer | empty in the GDS | `make check-gds-layers`, sixth run |
| Router markers | none | 1 (M3 spacing to VSS) | sixth run, sign-off |
| Coverage | 90% of lines and branches | 99.1% / 97.3% | sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass, setup (-1.0 ps) and one router marker open, both listed in `signoff/pending` | sixth run, sign-off at f4bc82b |

## Status

RTL freeze: the RTL was frozen at commit 3e65e5c. The third pass's
gate-level run found one RTL fault, and its fix is the only change since
(commit 12d73f3): the nonce and hash-key clock gates are closed while
`rst_n` is low, because a scan shift could leave `key_changed_q` set and
the nonce was then cleared on the first reset edge, so a spill reused nonce
0 under an unchanged key. The outline fixed at RTL freeze (204.768 x
136.620 um) is the floorplan's outline from commit 8210df9 on.

Closed: specification (`doc/`), protocol models (`make model`), reference
model, RTL, testbench (every run passes on the RTL and on both netlists,
from zero, random and all-ones starts), coverage, mutants (one survivor,
the miss table's open flag, listed by sign-off), seven-metal technology,
synthesis (every flop keeps its RTL name), floorplan at the frozen outline,
power grid (static drop within 3% on both rails), scan insertion and
stitching (16 chains, ordered by clock leaf after the tree), placement, the
clock tree (gates split across the key SRAMs, buffers kept out of the
SRAMs, late gates and branches lifted; port registers within 48.9 ps of
the mean), routing with no overflow, the routed ECO in two rounds (its detailed route in
sessions of its own, recovering from pins without access point), GDS, the
record of the main figures (`runs/signoff.csv`), and the floorplan and
early constraint checks. On the sixth run, sign-off's design, size, bench,
gatesim, coverage, mutants, equivalence, RTL comparison, structure,
crossings, placement, macros, grid, power, IR, clocks, electrical, DRC,
LVS, corners, parasitics, SDC, constraints, exceptions, goals and record checks
pass, and hold passes at every corner.

Open, each listed in `signoff/pending` with its figures:

* Setup misses by 1.0 ps at SS on 4 endpoints (-2.7 ps in all), from
  `dram_wready` into the DRAM write data, where a BUFx4 drives 43 fF with
  255 ps of slew at its far load; every cell on the path is already SLVT.
  The flow's own extraction reads the worst setup about 6 ps better than
  sign-off (+5.0 against -1.0 ps), so the ECO's 10 ps margin was not
  enough. The first ECO round had left 3.3 ps on the `ikey_key` compare
  into `u_gcm.key_changed`, behind five hold buffers on the port's trunk;
  the second round's flavour swap mended that path.
* One router marker: M3 spacing between VSS and a signal net at (13.2, 10.8)
  um, beside the VSS via stack from M2 to M5 where the rows end at the west
  tag SRAM. The fourth pass had its marker at the same spot, so the grid
  there needs a change.
* The scan chains can shift out the plaintext key registers (the second
  design review's sixth case, `doc/design_review.rst`), because the fix
  needs a power-on reset input that the port list does not have.
* The ECO's detailed route stops on a scan enable pin without access point
  (DRT-1231) in about every other session; it recovers by taking that
  cell's wires off, and from the second stop those of its neighbours within
  3 um, but each stop costs a session (about 10 minutes at 14 threads).
* Icarus cannot elaborate one legal construct of `rtl/kse_lookup.sv` (line
  694), so the four-state reset check (`make check-xcheck-reset`) runs on the
  synthesised netlist with the kit's cell models, where it passes. The
  project's own checks all pass on the sixth run: the scan shift through all
  16 chains (the 704 secret flops hold their values over 529 shift cycles,
  and no word of the internal key reaches a `scan_out`), the reset check,
  the Vt share, the grid share and the GDS layers and keep-out.
* The locked limits' `macro_mw` (5.0 and 0.6 mW) is added by sign-off to
  each SRAM's Liberty power (about 2.4 mW), where the specification takes 5
  and 0.6 mW a macro in all, so the power (56.9 mW) and IR figures rest on
  more SRAM power than specified; both rails pass all the same.
* The SDC sets no slew limit on clock paths, so the project's own clock-slew
  measurement is not required; sign-off's 60 ps limit at the typical corner
  stands instead, and the sixth run meets it.
* `make views` ran on the sixth run's final layout in about two minutes at
  two threads. Each timing model comes from a session with one corner: the
  clock to `xts_rsp_valid` at the smallest load reads 163.2 ps in the SS
  model and 99.7 ps in the FF model. The views have not been read by a
  top level.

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
