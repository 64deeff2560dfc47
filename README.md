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

![Final layout, eighth run](runs/final.png)

The picture is the final layout of the eighth run (key SRAMs in the middle,
tag SRAMs at the south-west, the eFuse keep-out at the north-east corner).
The block is signed off: `signoff run signoff/kse.toml` gives SIGNOFF PASS
on it (see Status for what stays open outside sign-off).

## Targets and results

Figures come from the eighth run (`runs/eighth-run.rst`): `make signoff`
from a clean clone at commit 4e5081d, every stage rebuilt from committed
files in 1 h 46 min, then `signoff run --record` in the main checkout at
commit cb90d94 on its layout. The seventh run (`runs/seventh-run.rst`,
the sixth run's routed database with the ECO of commit 36c7255) was the
first to pass sign-off and gives nearly the same figures. Timing and power
figures rest on the SRAMs' typical-only view and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1176 ps, setup WNS >= 0 | +11.0 ps (`ikey_key[14]` to `u_gcm.key_changed`); TT +144.7, FF +207.7 | eighth run, sign-off |
| Hold at SS / TT / FF | >= 0 | +23.2 / +14.5 / +6.4 ps | eighth run, sign-off |
| Port registers from the mean arrival | at most 58.8 ps | 48.8 ps at SS (none over) | eighth run, sign-off |
| Liberty slew and capacitance | each pin's Liberty limit | no pin over; worst 286.1 ps (limit 320 ps) and 12.9 fF (limit 23.04 fF at that pin), at SS | eighth run, sign-off |
| Clock-pin slew at TT | at most 60 ps | 35.4 ps | eighth run, sign-off |
| Hit throughput | 1000 keys per 1000 cycles | 1000 | bench test=workload |
| Hit latency | at most 6 cycles | 6 | bench test=workload |
| GHASH digit | 4 to 16 | 16 | bench test=workload |
| Wrap / unwrap | at most 64 + 768 / 16 = 112 cycles | 93 / 91 | bench test=workload |
| Cells at synthesis | about 48,000 | 46,947 (7,756 flops, 28 clock gates) | `make synth` |
| SLVT share | at most 35% of instances | 9.4% of logic cells | `make check-vt-share`, eighth run |
| Die | about 3:2, fixed at RTL freeze | 204.768 x 136.620 um (1.50) | eighth run, sign-off |
| Grid share of M6 / M7 tracks | at most 25% each | 24.2% / 24.4% | `make check-grid-share`, eighth run |
| Static IR drop per rail | at most 3% | VDD 2.80%, VSS 2.61% | eighth run, sign-off (`runs/grid-and-ir.rst`) |
| Power | none | 56.9 mW | eighth run, sign-off |
| Layers | nothing on V7, M8, V8, M9 | none | `make check-gds-layers`, eighth run |
| Keep-out 24 x 20 um, north-east | empty on every layer | empty in the GDS and the abstract | `make check-gds-layers` and `make check-abstract`, eighth run |
| Router markers | none | none | eighth run, sign-off |
| Coverage | 90% of lines and branches | 99.1% / 97.3% | sign-off at cb90d94 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | sign-off at cb90d94 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass, the rest not applicable (frozen, antenna, rebuilt, levels, faults, and record on the run that wrote it) | eighth run, sign-off at cb90d94, and with `--release` (29 checks, record included) at 5f4a0cc |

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
from zero, random and all-ones starts), coverage, mutants (none survives since the PIN sweep of test=commands),
seven-metal technology,
synthesis (every flop keeps its RTL name), floorplan at the frozen outline,
power grid (static drop within 3% on both rails), scan insertion and
stitching (16 chains, ordered by clock leaf after the tree), placement, the
clock tree (gates split across the key SRAMs, buffers kept out of the
SRAMs, late gates and branches lifted; port registers within 48.8 ps of
the mean), routing with no overflow, the routed ECO in two rounds (timed
against sign-off's port reference, cells at the router's markers moved off
the supply via stacks, its detailed route in sessions of its own), GDS,
the views, the record of the main figures (`runs/signoff.csv`), the
floorplan and early constraint checks, a clean rebuild to sign-off
(`make signoff`, 1 h 46 min), and sign-off: SIGNOFF PASS on the seventh
and eighth runs, with `signoff/pending` empty.

Open, outside sign-off:

* The scan chains can shift out the plaintext key registers (the second
  design review's sixth case, `doc/design_review.rst`), because the fix
  needs a power-on reset input that the port list does not have. The
  project's scan shift check shows that the four secret registers (704
  flops) stay off the chains and hold their values over a full shift, and
  that no word of the internal key reaches a `scan_out`; the cached slot
  keys (the key store's registers, for one) are on the chains.
* The margins are thin: setup +11.0 ps at SS and hold +6.4 ps at FF, so a
  top level's flat timing, which reads hold inside a block a few ps worse,
  has little to spend.
* The routing stage reads the SDC before it has parasitics, so its repairs
  time the port paths against a reference register chosen on a tree
  without wires; the ECO makes up the difference. A trial with
  the SDC read after the global-route estimates came out worse (setup
  -135.6 against -74.2 ps at the ECO's input), so the order stays; see
  `runs/seventh-run.rst`.
* The ECO's detailed route stopped on a scan enable pin without access
  point (DRT-1231) twice, on the same two flops in the sixth, seventh and
  eighth runs, at about 10 minutes a stop. Each of its sessions now first
  takes off the wires of nets that end on their own pin at a gcell line,
  which removed the stops on the eighth run's databases
  (`runs/pin-access.rst`); a full run has not confirmed it yet, and the
  recovery on DRT-1231 stays.
* Icarus cannot elaborate one legal construct of `rtl/kse_lookup.sv` (line
  694), so the four-state reset check (`make check-xcheck-reset`) runs on the
  synthesised netlist with the kit's cell models, where it passes. The
  project's own checks all pass on the eighth run: the scan shift through
  all 16 chains, the reset check, the Vt share, the grid share and the GDS
  layers and keep-out.
* The locked limits' `macro_mw` (5.0 and 0.6 mW) is added by sign-off to
  each SRAM's Liberty power (about 2.4 mW), where the specification takes 5
  and 0.6 mW a macro in all, so the power (56.9 mW) and IR figures rest on
  more SRAM power than specified; both rails pass all the same.
* Sign-off's DRC deck reads a draw of 59 of the die's 294 windows. The
  default draw passes on the eighth run, and the default and three more
  (seeds 11, 12 and 13) on the seventh; the rest of the die has not been
  read by the deck.
* Detailed routing does not repeat exactly: a clean rebuild gave the
  sixth run's placement and tree byte for byte, but a different routed
  layout (`runs/eighth-run.rst`), so each rebuild's ECO has its own work
  and its figures differ by a few ps.
* The SDC sets no slew limit on clock paths, so the project's own clock-slew
  measurement is not required; sign-off's 60 ps limit at the typical corner
  stands instead, and the eighth run meets it.
* The timing models carry no on-chip variation, because
  `write_timing_model` leaves the derates out. Read at a top with one `kse`
  instance (`make read-views`, `runs/views-read.rst`), they give port groups
  up to 73 ps more setup and 54 ps more hold slack at the inputs than the
  block's sign-off at SS, so the integration notes tell you to take the
  block's own boundary slack as the margin. The written SDC reads cleanly on
  the written netlist and SPEF and gives sign-off's port slacks at SS, and
  within 4 ps at TT and FF.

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
| `make views` | Hand-off views of the final layout in `build/kse/views`: GDS, LEF abstract with the keep-out free, Liberty timing model at SS, TT and FF (each from a session with one corner), netlist, SPEF and SDC of both modes |
| `make read-views` | Reads the abstract and each timing model at a top with one `kse` instance, and the SDC on the netlist and SPEF, and compares their port slack with sign-off's |
| `make signoff` | Rebuilds to GDS, runs the full sign-off and then the project's own checks (hours; the tree and routing stages run at 14 threads and the ECO at 8, pinned by `TREE_THREADS` and `ECO_THREADS` because their results depend on the count) |

CI (`.ci/run`) runs `make test`, `make place`, `make early` and
`make check-floorplan`.

## Hand-off

| Item | Where |
|---|---|
| GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC | `make views`, in `build/kse/views` (`doc/integration.rst`, Hand-off views) |
| Seven-layer technology script | `flow/make_platform.py` |
| Grid track share and IR drop per rail | `doc/grid_and_ir.rst` (eighth run) |
| Integration notes | `doc/integration.rst` |

## Documents

* `doc/spec.rst`: the specification, with floorplan, clocking and budgets
* `doc/interface.rst`: ports, protocols, registers and resets
* `doc/integration.rst`: integration notes
* `doc/grid_and_ir.rst`: grid track share and IR drop per rail
* `doc/design_review.rst`: review findings and their fixes
* `model/README.rst`: the protocol models and the reference model
* `runs/README.rst`: the runs and their records
