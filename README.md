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

![Final layout, fourth full pass](runs/final.png)

The picture is the final layout of the fourth full pass (key SRAMs in the
middle, tag SRAMs at the south-west, the eFuse keep-out at the north-east
corner). The block is not signed off (see Status).

## Targets and results

Figures come from the fourth full pass (`runs/fourth-pass.rst`): `make
signoff` from a clean clone at commit 3bb52eb, with the tree stage of
commit 36b8944, the bench of commit 0242924 and the feed points of commit
f81e7e5, and the flavour-swap ECO only, through `signoff run
signoff/kse.toml --record`. Timing and power figures rest on the SRAMs'
typical-only view and are estimates. The power grid of commit f81e7e5 and
the routed ECO's recovery from a pin without access point (commit 6d97feb
and later) have not been through a full run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1176 ps, setup WNS >= 0 | +5.2 ps | fourth pass, sign-off |
| Hold at SS / FF | >= 0 | -7.2 ps (1 endpoint) / -8.5 ps (36 endpoints) | fourth pass, sign-off |
| Port registers from the mean arrival | at most 58.8 ps | 139.4 ps (42 registers) | fourth pass, sign-off |
| Liberty slew and capacitance | 320 ps, 46.08 fF | 8 pins up to 399 ps; capacitance met | fourth pass, sign-off |
| Clock-pin slew at TT | at most 60 ps | met | fourth pass, sign-off |
| Hit throughput | 1000 keys per 1000 cycles | 1000 | bench test=workload |
| Hit latency | at most 6 cycles | 6 | bench test=workload |
| GHASH digit | 4 to 16 | 16 | bench test=workload |
| Wrap / unwrap | at most 64 + 768 / 16 = 112 cycles | 93 / 91 | bench test=workload |
| Cells at synthesis | about 48,000 | 46,947 (7,756 flops, 28 clock gates) | fourth pass, `make synth` |
| SLVT share | at most 35% of instances | 8.2% | `make check-vt-share`, fourth pass |
| Die | about 3:2 | 204.552 x 136.350 um (1.50), utilization 53.8% | fourth pass, sign-off |
| Grid share of M6 / M7 tracks | at most 25% each | 24.3% / 24.4% | `make check-grid-share`, fourth pass |
| Static IR drop per rail | at most 3% | VDD 3.06%, VSS within 3% | fourth pass, sign-off (`runs/grid-and-ir.rst`) |
| Power | none | 58.3 mW, 41.8 mW of it in the SRAMs | fourth pass, sign-off |
| Layers | nothing on V7, M8, V8, M9 | none | `make check-gds-layers`, fourth pass |
| Keep-out 24 x 20 um, north-east | empty on every layer | empty in the GDS | `make check-gds-layers`, fourth pass |
| Coverage | 90% of lines and branches | 99.1% / 97.3% | fourth pass, sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | fourth pass, sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL (20 checks pass; gatesim, rtl and record failed only on stale pending rows) | fourth pass |

## Status

RTL freeze: the RTL was frozen at commit 3e65e5c. The third pass's
gate-level run found one RTL fault, and its fix is the only change since
(commit 12d73f3): the nonce and hash-key clock gates are closed while
`rst_n` is low, because a scan shift could leave `key_changed_q` set and
the nonce was then cleared on the first reset edge, so a spill reused nonce
0 under an unchanged key.

Closed: specification (`doc/`), protocol models (`make model`), reference
model, RTL, testbench (every run passes on the RTL and on both netlists,
from zero, random and all-ones starts), coverage, mutants (one survivor,
the miss table's open flag, listed by sign-off), seven-metal technology,
synthesis (every flop keeps its RTL name), floorplan, power grid, scan
insertion and stitching (16 chains, ordered by clock leaf after the tree),
placement, the clock tree (gates split across the key SRAMs), routing with
no overflow, GDS, the record of the main figures (`runs/signoff.csv`), and
the floorplan and early constraint checks. On the fourth pass, sign-off's
design, size, bench, gatesim, coverage, mutants, equivalence, RTL
comparison, structure, crossings, placement, macros, grid, power, DRC, LVS,
corners, parasitics, SDC, constraints, exceptions and goals checks pass, and
setup passes in both modes at every corner.

Open, each listed in `signoff/pending` with its figures:

* Hold misses by 7.2 ps (SS) and 8.5 ps (FF) on 37 endpoints, mostly into
  the tag SRAMs' write data. The routed ECO, which mended hold on the third
  pass, stopped twice on a pin that lost its access point (DRT-1231), so
  the sign-off ran on the flavour-swap database. The ECO now takes that
  cell's nets off and routes again, but in a trial on the fourth pass's
  database that second route had not converged (about 1,290 markers).
* Port-register skew: 42 registers up to 139.4 ps after the mean (limit
  58.8 ps), left late by the tree stage's skew buffers.
* Liberty slew on 8 pins (worst 399 ps).
* Routing: two M3 spacing markers between VSS and a signal net, which the
  detailed router left after 64 iterations.
* Static IR drop is 3.06% on VDD. Sign-off takes each SRAM's Liberty power
  (about 2.4 mW) plus the limits' 5.0 and 0.6 mW, where the specification
  takes 5 and 0.6 mW alone. The grid of commit f81e7e5 (an M5 pair in the
  channel, wider tag SRAM straps, a closed via gap under each SRAM) read
  2.66% in an own analysis (an estimate) and has not been through a full
  run.
* The outline follows the netlist's area, so the fourth pass's die is
  204.552 x 136.350 um, not the 204.768 x 136.620 um fixed at RTL freeze.
* The scan chains can shift out the plaintext key registers (the second
  design review's sixth case, `doc/design_review.rst`), because the fix
  needs a power-on reset input that the port list does not have.
* Icarus cannot elaborate one legal construct of `rtl/kse_lookup.sv` (line
  694), so the four-state reset check (`make check-xcheck-reset`) runs on the
  synthesised netlist with the kit's cell models, where it passes. The
  project's own checks all pass on the fourth pass: the scan shift through
  all 16 chains (the 704 secret flops hold their values over 529 shift
  cycles, and no word of the internal key reaches a `scan_out`), the reset
  check, the Vt share, the grid share and the GDS layers and keep-out.
* The SDC sets no slew limit on clock paths, so the project's own clock-slew
  measurement is not required; sign-off's 60 ps limit at the typical corner
  stands instead, and the fourth pass meets it.
* `make views` has run only on the second pass's final layout, where it
  wrote every view in about three minutes.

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
