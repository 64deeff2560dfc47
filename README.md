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

![Final layout, tenth run](runs/final.png)

The picture is the final layout of the tenth run (key SRAMs in the middle,
tag SRAMs at the south-west, the eFuse keep-out at the north-east corner).
It is release 1.0: `signoff run signoff/kse.toml` gives SIGNOFF PASS on it
(see Status for what stays open outside sign-off).

## Targets and results

Figures come from the tenth run (`runs/tenth-run.rst`): `make signoff` from
a clean clone, every stage rebuilt from committed files, then
`signoff run --record` in the main checkout at commit cbc2ee0 on its
layout. Timing and power figures rest on the SRAMs' typical-only view and
are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1176 ps, setup WNS >= 0 | +8.3 ps (`rst_por_n` to the clock gate of H); TT +91.5, FF +118.9 | tenth run, sign-off |
| Hold at SS / TT / FF | >= 0 | +26.7 / +15.3 / +7.7 ps | tenth run, sign-off |
| Port registers from the mean arrival | at most 58.8 ps | 51.5 ps at SS (none over) | tenth run, sign-off |
| Liberty slew and capacitance | each pin's Liberty limit | no pin over; worst 287.3 ps (limit 320 ps) and 17.3 fF (limit 23.04 fF) | tenth run, sign-off |
| Clock-pin slew at TT | at most 60 ps | 37.2 ps | tenth run, sign-off |
| Hit throughput | 1000 keys per 1000 cycles | 1000 | bench test=workload |
| Hit latency | at most 6 cycles | 6 | bench test=workload |
| GHASH digit | 4 to 16 | 16 | bench test=workload |
| Wrap / unwrap | at most 64 + 768 / 16 = 112 cycles | 93 / 91 | bench test=workload |
| Cells at synthesis | about 48,000 | 47,261 (7,779 flops, 28 clock gates) | `make synth`, tenth run |
| SLVT share | at most 35% of instances | 9.5% of logic cells | `make check-vt-share`, tenth run |
| Die | about 3:2, fixed at RTL freeze (27,975 to 27,976 um2) | 204.768 x 136.620 um (1.50), 27,975.4 um2 | tenth run, sign-off |
| Grid share of M6 / M7 tracks | at most 25% each | 24.2% / 24.4% | `make check-grid-share`, tenth run |
| Static IR drop per rail | at most 3% | VDD 2.84%, VSS 2.69% | tenth run, sign-off (`doc/grid_and_ir.rst`) |
| Power | none | 56.7 mW | tenth run, sign-off |
| Layers | nothing on V7, M8, V8, M9 | none | `make check-gds-layers`, tenth run |
| Keep-out 24 x 20 um, north-east | empty on every layer | empty in the GDS and the abstract | `make check-gds-layers` and `make check-abstract`, tenth run |
| Router markers | none | none | tenth run, sign-off |
| Scan lock | every `scan_out` low while locked | low through a full 530-cycle shift with the key held | `make check-scan-shift`, tenth run |
| Coverage | 90% of lines and branches | 99.1% / 97.6% | tenth run, sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | tenth run, sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass, the rest not applicable (frozen, antenna, rebuilt, levels, faults, and record on the run that wrote it) | tenth run, `--record` at cbc2ee0; `--release` at 5a70e8f: SIGNOFF PASS with 29 checks, record included |

## Status

Release 1.1, which closes S6 with a power-on clear of every register that
can hold a key, is built as a functional ECO on release 1.0's routed
database and is not released yet. Figures for it come from the sixth
edit's run (`runs/por-clear-eco.rst`): its stage ran in the main checkout
at commit 53f4a67, `signoff run --record` on its layout wrote the record
rows committed at 4ada6e7, and the sign-off below ran at 4ada6e7. Its RTL
and testbench changes are the patches in `eco/por_clear/`, which `make
por-clear-sources` applies to a copy in `build/kse_por_clear/`; `make
test-por-clear` runs the copy's function checks, and
`signoff/kse_por_clear.toml` is its sign-off configuration, with a
`[frozen]` table against release 1.0's final database. What stands, and
what does not yet:

| Item | State |
|---|---|
| Specification (`doc/spec.rst`, Power-on clear; `doc/interface.rst`, Resets and Power-on walk) and reference model | written for release 1.1: 3,984 flops cleared from the second edge of `rst_por_n` through a registered copy, the compare groups loaded only with `ikey_valid`, every key SRAM read once in the cycle after the 256-cycle walk with the lock clearing at that edge, and that read passed to the SRAMs only while the lock is set |
| Design review (`doc/design_review.rst`) | S6 closed by P1 to P4, each with what covers it |
| RTL patch, synthesis of the copy | 49,354 cells, 7,781 flops (`make por-clear-synth`) |
| Testbench patch | every run passes on the patched RTL (coverage 99.1% / 97.6%, mutants 30 of 30 and 19 of 20, `make test-por-clear`); the bound checkers stand in an extra bench, because the design check refuses a bind in the main bench |
| Bound checkers on the patched RTL (`make check-por-clear-rtl`) | pass on the current patch: 11 checkers bound, none reported (141 s); nine of the twelve dropped-clear faults are caught only here, so those faults run this check; `signoff run signoff/kse_por_clear.toml --only faults` caught 12 of 12 on the current patch |
| Key register trace (`make check-key-registers`) | passes on release 1.0's and the current patched netlist; two miss table flops that patched syntheses reach only through the tag compare's one-bit result are stops, like the miss table's other control flops |
| ECO stage (`make por-clear-final`) | the sixth edit ran from its route to GDS (route clean in three sessions, with the marker step's guide check moving one gate again; two timing ECO rounds; 106 minutes). Sign-off: `signoff run signoff/kse_por_clear.toml` at 4ada6e7 gave SIGNOFF PASS with 31 checks, record included (the `--record` run before it failed frozen placement and the cells_moved goal on that one resized cell, which the configuration now lists). Setup +8.3 / +82.3 / +112.5 ps and hold +16.3 / +12.0 / +8.7 ps at SS / TT / FF, port registers 50.4 ps from the mean, clock-pin slew 37.2 ps, IR drop 2.85% VDD and 2.70% VSS, power 57.11 mW, utilization 54.8%; frozen: 3,570 cells added, 2 removed, 58 resized, 1 moved (a resized buffer that grew against a neighbour, listed under frozen except), 8,920 nets rerouted (`runs/por-clear-eco.rst`) |
| Own checks on a release 1.1 layout | all pass on the sixth edit's layout: scan shift through 16 chains, the scan shift simulation of the clear (P3: all 3,984 listed flops zero at their chain positions; P1: every key SRAM output zero at the capture and all 512 S5 flops zero after it; the walk reads each key SRAM once, at the edge where the lock clears, and nothing after), the four-state reset check, Vt share, grid share, GDS layers and keep-out, the abstract, the key register trace and the bound checkers |
| Release 1.1 run | not made: `make signoff` from a clean checkout with both levels, then `--release` on both. Before it, `signoff run signoff/kse_por_clear.toml --release` on the sixth edit's layout at e84a14b gave SIGNOFF PASS with 31 checks, record included. A trial of `make signoff CORES=6` from a clean clone at 4df3f4f, with `build/` empty, rebuilt release 1.0's layout in two hours with a final DEF and netlist equal to the tenth run's, gave SIGNOFF PASS for `kse` (28 checks; lock not applicable outside the project's folder) with every own check passing, and its ECO stage wrote an edited database equal byte for byte to the sixth edit's and repeated the sixth edit's route sessions exactly (the same marker counts after all 51 router iterations, the same moves, an equal SPEF) and its first timing ECO round. It also showed that the recipe did not build the patched copy's synthesis, which `kse_por_clear`'s sign-off reads (mended at e84a14b). It was stopped before its ECO stage ended, so the run stays to be made; on this machine it takes about five hours (by the trial: two for release 1.0, two for the ECO stage beside its sign-off, then the second sign-off and own checks) |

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

Open, outside sign-off:

* In release 1.0, a power-on reset of a running device clears the secret
  registers and the SRAMs, but not the data registers that can hold a key.
  Once the walk ends and the lock clears, a shift reads them (S6 in
  `doc/design_review.rst`). Release 1.1 closes it and is not signed off
  yet (above); until then `rst_por_n` must be asserted only at power-up and
  by the tester.
* One control mutant survives: the `clk_cfg` copy of the lock held at 1. It
  only masks `scan_out[15]`, whose chain input the RTL ties low, so no port
  of the RTL can show it; the scan shift simulation's selftest with the lock
  removed shows the masks at work in the netlist.
* The margins are thin: setup +8.3 ps at SS and hold +7.7 ps at FF.
* The port registers' clock spread is held by the tree stage on estimates
  and mended in the ECO with a clock buffer in front of each register more
  than 50 ps early (12 on the tenth run); the ninth run, without that step,
  failed the 58.8 ps limit by 0.3 ps (`runs/ninth-run.rst`).
* The routing stage reads the SDC before it has parasitics; a trial with it
  read after the global-route estimates came out worse, so the order stays
  (`runs/seventh-run.rst`).
* A clean rebuild of release 1.0 at e976c57 on another machine (281 minutes
  on 15 cores) gave the tenth run's figures to the tenth of a ps, with the
  same 12 early port registers in its ECO, and the trial above, on this
  machine, gave a final DEF equal to the tenth run's, so the earlier
  statement that detailed routing does not repeat does not hold: at the
  pinned thread counts the flow repeats. It is to be checked again on
  release 1.1's own run.
* Icarus cannot elaborate one legal construct of `rtl/kse_lookup.sv`, so the
  four-state reset check runs on the synthesised netlist.
* The locked limits' `macro_mw` (5.0 and 0.6 mW) is added by sign-off to
  each SRAM's Liberty power, where the specification takes 5 and 0.6 mW a
  macro in all, so the power and IR figures rest on more SRAM power than
  specified; both rails pass all the same. Nothing fails under it, so no
  pending row can stand for it.
* Sign-off's DRC deck reads a draw of 59 of the die's 294 windows; the
  default draw passes on the tenth run, and the rest of the die has not been
  read by the deck on that layout. On the sixth edit's layout of release
  1.1 the default draw and four more (seeds 21 to 24) passed, together
  reading 131 distinct windows of the 294 (`runs/por-clear-eco.rst`).
* The timing models carry no on-chip variation, because `write_timing_model`
  leaves the derates out, so at a top they read the inputs up to 74 ps
  (tenth run) and 77 ps (release 1.1's sixth edit) better for setup than
  the block's sign-off (`runs/views-read.rst`, on the eighth and the tenth
  run's views and the sixth edit's); the integration notes tell you to take
  the block's own boundary slack as the margin. The views were written on
  the tenth run's layout and on the sixth edit's (`make views`, with the
  abstract check passing) and read there as a top would (`make
  read-views`); on both, the written SDC gives sign-off's output slack
  within 0.05 ps at SS. No top level has placed the abstract or an eFuse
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
