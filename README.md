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

![Final layout of release 2.0 with held command waits](runs/release-2.0-held-waits-3.png)

The picture is the final layout of this RTL (key SRAMs in the middle, tag
SRAMs at the south-west, the eFuse keep-out at the north-east corner, the
39 spare clusters in red), drawn by `flow/layout_image.py` from the final
DEF of the third clean run of this RTL, at commit 7e63a9e
(`runs/release-2.0-held-waits-3.rst`). That layout is not signed off.

## Releases

| Release | Commit | What it is | Sign-off |
|---|---|---|---|
| 1.0 | 5a70e8f | The block with the scan lock and the power-on walk | SIGNOFF PASS on the tenth run's layout (`runs/tenth-run.rst`), rebuilt equal by the release 1.1 run |
| 1.1 | 4ade680 | Release 1.0's layout with a power-on clear of every register that can hold a key, as a functional ECO on its routed database | SIGNOFF PASS for both layouts in the release 1.1 run (`runs/release-1.1.rst`) |
| 2.0 | this commit | A new layout from synthesis, with release 1.1's clear in the RTL, spare cells, a metal revision field in ID, timing models with the sign-off derates, and a metal-only change (metal revision 1) rehearsed on it; the RTL keeps the held command waits (see Status) | Not signed off: the third clean run of this RTL (`runs/release-2.0-held-waits-3.rst`, 7e63a9e) fails signal slew on `kse` (3 pins over 320 ps at SS, on one net), and this commit's ECO rounds have a mend for that net that no layout has yet been built with. The last signed-off layout is that of commit 80b4aa1, whose RTL lacks the held command waits: SIGNOFF PASS on both levels with `--record` and `--release` (`runs/release-2.0-clean.rst`) |

To rebuild a release, check out its commit and run `make signoff` there.
At 4ade680 that builds release 1.0's layout and the ECO on it and signs off
both. The ECO's scripts and patches are kept in `eco/por_clear/`, which the
build at this commit does not read.

## Targets and results

The release 2.0 column comes from the release 2.0 clean run
(`runs/release-2.0-clean.rst`): `make signoff CORES=8` in a clean clone at
commit 80b4aa1, then `signoff run --record` and `--release` on both levels.
That RTL lacks the held command waits of this commit. The third clean
run of this commit's RTL (`runs/release-2.0-held-waits-3.rst`, at
7e63a9e) gives, in a sign-off run of the electrical and slack checks
alone, setup +3.7 ps at SS and hold +9.2 ps at FF, and fails signal slew
on 3 pins at SS (worst 456.6 ps, limit 320 ps) and 1 at TT; its full
sign-off had not ended when this was written. The release 1.1 column comes from the release 1.1 run
(`runs/release-1.1.rst`), `make signoff CORES=6` in a clean clone at commit
06dc02d. Timing and power figures rest on the SRAMs' typical-only view and
are estimates.

| Target | Limit | Release 2.0 clean run (80b4aa1) | Release 1.1 (4ade680) | Where |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1176 ps, setup WNS >= 0 | +12.7 ps (`rst_por_n` to a key SRAM); TT +96.4, FF +121.3 | +8.3 ps; TT +82.3, FF +112.5 | sign-off |
| Hold at SS / TT / FF | >= 0 | +21.8 / +14.2 / +9.2 ps | +16.3 / +12.0 / +8.7 ps | sign-off |
| Port registers from the mean arrival | at most 58.8 ps | 48.8 ps at SS, 42.3 ps at TT, 38.9 ps at FF (none of 2,739 over) | 50.4 ps at SS | sign-off |
| Clock-pin slew at TT | at most 60 ps | 40.2 ps | 37.2 ps | sign-off |
| Scan enable tree | every scan enable and clock-gate test enable within 8 ns of `scan_en` at 100 MHz | shift mode passes at SS, TT and FF (worst shift setup +5,731 ps); the tree's own worst path has 7,148 ps of slack at SS in the flow's session | not timed at sign-off (`scan_en` was held constant in both modes) | sign-off, mode `shift` |
| Hit throughput | 1000 keys per 1000 cycles | 1000 | 1000 | bench test=workload |
| Hit latency | at most 6 cycles | 6 | 6 | bench test=workload |
| GHASH digit | 4 to 16 | 16 | 16 | bench test=workload |
| Wrap / unwrap | at most 64 + 768 / 16 = 112 cycles | 93 / 91 | 93 / 91 | bench test=workload |
| Cells at synthesis | about 48,000 | 49,965 (7,784 flops, 28 clock gates) | 49,354, the patched copy | `make synth` |
| SLVT share | at most 35% of instances | 8.8% of logic cells | 9.0% | `make check-vt-share` |
| Spare cells | every logic cell within 20 um of a cluster | 507 spares in 39 clusters, farthest logic cell 19.10 um | none | `make check-spares` |
| Die | about 3:2, fixed at RTL freeze | 204.768 x 136.620 um (1.50), 27,975.4 um2 | the same | sign-off |
| Static IR drop per rail | at most 3% | VDD 2.84%, VSS 2.66% | VDD 2.85%, VSS 2.70% | sign-off (`doc/grid_and_ir.rst`) |
| Grid share of M6 / M7 tracks | at most 25% each | 24.2% / 24.4% | 24.2% / 24.4% | `make check-grid-share` |
| Power | none | 58.2 mW | 57.1 mW | sign-off |
| Layers and keep-out | nothing on V7 and above; keep-out empty | none; empty | the same | `make check-gds-layers` |
| Power-on clear and scan lock | no key word at any `scan_out` | none: 0 of 3,984 listed flops and 0 of 512 S5 flops not zero; every `scan_out` low in a locked shift | the same | `make check-scan-shift`, `make check-scan-clear` |
| Coverage | 90% of lines and branches | 99.1% / 97.5% | 99.1% / 97.6% | `make test` |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | `make test` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: `kse` and `kse_metal_rev1`, 29 checks each with `--record` and 30 with `--release` | SIGNOFF PASS, 31 checks | sign-off |

## Status

This commit is release 2.0's RTL. The interface (`doc/interface.rst`)
states the rules that it keeps at its ports: what a merged request meets
near the end of its entry's answer (What a request meets), that a waiting
command keeps what it waits on and is answered while requests keep missing
(Command outcomes), that a core reset right after a key change still
clears the nonce counter (Sealing), and that the AXI4-Lite readies come from flops
(AXI4-Lite subordinate). Sign-off's `shift` mode times `scan_en` as a
tester input, so the scan enable tree and the scan lock's path through the
mask to every scan enable and clock-gate test enable are timed at SS, TT
and FF.

The review cases of the scan lock, with what covers them now:

| Case | Covered by | Result |
|---|---|---|
| R19, chains reach key material | test=scan_secret (a held response through a full shift), scan shift simulation (locked shift) | pass on this commit's layout |
| S1, a key input inside the walk | test=scan_secret (each lock input at walk cycles 0, 128 and 255, then full shifts) | pass at this commit |
| S2, 192 key SRAM rows left by a short walk | test=resets (all 256 slots filled, every key SRAM row zero after the walk) | pass at this commit |
| S3, lock paths to `scan_out[15]` and the scan enable tree | sign-off timing: `func` times the lock paths to `scan_out[15]`; `shift` times `scan_en` as a tester input with 2 ns of the 10 ns period, so every path from `scan_en` and from the lock through the mask to each scan enable and clock-gate test enable must arrive within 8 ns less setup at SS and FF | pass: sign-off's `func` and `shift` modes on this commit's layout at SS, TT and FF |
| S4, secret gate on the raw `scan_en` | test=scan_secret (consecutive nonces with the lock set and `scan_en` high; `rst_por_n` with `scan_en` high clears the secret registers) | pass at this commit |
| S5, scan after the walk makes the engine think a key was taken | test=scan_secret (no key taken, KEY_READY low, no spill; `rst_por_n` restores service) | pass at this commit |

Bench test=corners has a case for each of these rules. Its cases 5A to
5C hold an INSTALL that waits for a free miss entry, a way of its set or
the spill buffer while requests keep missing, and require an answer within
2,000 cycles; at this commit it is answered after 807, 375 and 228 cycles.
`make test` at this commit passes: bench 16 of 16, coverage 99.15 % of
lines and 97.68 % of branches, mutants 30 of 30 and 19 of 20 in control.

Open:

* This commit's layout is not signed off. The third clean run of this
  RTL (`runs/release-2.0-held-waits-3.rst`, 7e63a9e) fails sign-off's
  electrical check on 3 pins over 320 ps at SS and 1 at TT, in both
  modes, listed in `signoff/pending`: the loads of `_05794_`, which the
  scan flop `u_spill_ctrl.spill_tag_q[118]` drives across the east key
  SRAM column. The ECO rounds size up each slow net's driver on the
  extracted wires and split off the far loads of a net that no size
  mends; they skipped that net because a scan flop has no larger size
  here, and `repair_design` found it on its estimates and left it. This
  commit drives such a net from a BUFx12f beside its driver; that was
  tried in one scratch ECO session and has not been routed, built into a
  layout or signed off. The rest of that run's sign-off, the metal-only
  change's sign-off, own checks and DRC draws, `--record`, `--release`,
  `make views` and `make read-views` have not run on a layout of this
  RTL. The next `make signoff` from a clean checkout takes about five
  hours on the machine of that run.
* The ECO rounds' mends for pins outside a fresh global route (nets
  unwired, `flow/eco.sh` sessions) were needed on this RTL's layouts only;
  why the fresh global route leaves those pins has not been traced.
* The abstract comparison with release 1.1 (`make
  check-abstract-compare`) has no reference yet, because release 1.1's
  abstract has not been rebuilt.
* One control mutant survives: the `clk_cfg` copy of the lock held at 1. It
  only masks `scan_out[15]`, whose chain input the RTL ties low, so no port
  of the RTL can show it.
* The margins are thin: setup +3.7 ps at SS and hold +9.2 ps at FF on the
  third run of this RTL (+12.7 and +9.2 ps on the 80b4aa1 layout).
* Sign-off's DRC deck reads a draw of 59 of the die's 294 windows. On the
  80b4aa1 layout five draws read 163 windows, and on the metal-only
  change's layout fifteen draws read 211, with every window that the change
  touched; every draw passed. The other windows have not been read (on
  `kse`: 46 over an SRAM, 4 in the keep-out, 35 on the die's edge, 46
  among the logic).
* The rtl check compares 9 of 24,881 points on the second run of this
  RTL (30c85d0; among them bit 2 of miss entries' fail status and bit 72 of the
  GHASH accumulator) on 20,000 random cycles, not by proof; on the
  80b4aa1 layout it was 8 of 24,872.
* Bench test=corners has limits of its own: the cancelled-reload and
  INSTALL cases sweep one request over the answer edges of one set-up
  each; the waiting INSTALL case replays one request stream at four DRAM
  latencies, and the waiting PIN case is one trial that takes OK or
  NOT_PRESENT, since the specification does not say which a PIN gets when
  its index was evicted while it waited; the key-change case tries core
  resets 1 to 3 edges after the take; and the 2,000-cycle bound on a
  waiting command is derived from eight queued reloads, not given by the
  specification.
* Icarus cannot elaborate one legal construct of `rtl/kse_lookup.sv`, so the
  four-state reset check runs on the synthesised netlist.
* The locked limits' `macro_mw` (5.0 and 0.6 mW) is added by sign-off to
  each SRAM's Liberty power, where the specification takes 5 and 0.6 mW a
  macro in all, so the power and IR figures rest on more SRAM power than
  specified. Nothing fails under it, so no pending row can stand for it.

## Using the repository

The project needs the `signoff` command (the sign-off tool installed on the
build machine), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator,
Icarus Verilog, KLayout and, for `make model`, the Debian package `rumur`.
`build/` holds every result and is made by the build. A stage runs again
when the content of the RTL, scripts or constraints that it names changes,
not for their dates alone (content stamps in `build/stamps`), so a fresh
checkout over an earlier `build/` keeps that build's results.

| Command | What it does |
|---|---|
| `make test` | The test command: `signoff run signoff/kse.toml --only lock,design,bench,coverage,mutants` |
| `make test-bench` | The bench alone, while editing |
| `make model` | Both Murphi models (outside CI, about 7 minutes) |
| `make synth` | ORFS synthesis on the seven-metal platform copy |
| `make place` | Floorplan, power grid, scan swap, spare clusters, placement and scan stitch |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | Holds the placed block to its floorplan and scan targets |
| `make final` | Clock tree, routing, the timing ECO rounds, finishing and GDS in `build/kse` |
| `make check-own` | The project's own checks of the final layout: scan shift, scan clear, reset X check, Vt share, grid share, GDS layers and keep-out, abstract keep-out and supply pins, key register trace, the clear checkers on the RTL, spares |
| `make views` | Hand-off views of the final layout in `build/kse/views`: GDS, LEF abstract with the keep-out free, a late and an early Liberty timing model at SS, TT and FF (each from a session with one corner), netlist, SPEF and SDC of both modes |
| `make read-views` | Reads the abstract and each timing model at a top with one `kse` instance, and the SDC on the netlist and SPEF, and compares their port slack with sign-off's |
| `make check-abstract-compare` | Compares the abstract with release 1.1's, any change not listed with a reason failing (its reference is not in the tree yet) |
| `make test-bench-metal-rev1` | The bench on the metal-only change's patched copy, which reads ID 0x4B53_4521 |
| `make metal-rev1-synth metal-rev1-final` | The metal-only change on the final layout, in `build/kse_metal_rev1` |
| `make check-own-metal-rev1` | The own checks on the metal-only change's layout |
| `make signoff` | Rebuilds to GDS, runs the full sign-off, the own checks and the views' reading on `kse`, makes the metal-only change beside them, and signs it off, checks it and runs DRC draws until every window that it changed has been read (hours; each side's output is kept in `build/logs`; the tree and routing stages run at 14 threads and the ECO at 8, pinned by `TREE_THREADS` and `ECO_THREADS` because their results depend on the count) |

CI (`.ci/run`) runs `make test`, `make test-bench-metal-rev1`, `make place`,
`make early` and `make check-floorplan`.

## Hand-off

| Item | Where |
|---|---|
| GDS, LEF abstract, Liberty models, netlist, SPEF, SDC | `make views`, in `build/kse/views`, from the final layout that the build holds (`doc/integration.rst`, Hand-off views); the views handed off are those of the 80b4aa1 layout (release 2.0 clean run), the last one signed off, whose RTL lacks the held command waits: written and read there, the SDC files read cleanly, and no port reads better in a model than in the SDC (SS setup, FF hold). They have not been written from a layout of this RTL |
| Seven-layer technology script | `flow/make_platform.py` |
| Grid track share and IR drop per rail | `doc/grid_and_ir.rst`, of the 80b4aa1 layout |
| Integration notes | `doc/integration.rst` |

## Documents

* `doc/spec.rst`: the specification, with floorplan, clocking and budgets
* `doc/interface.rst`: ports, protocols, registers and resets
* `doc/integration.rst`: integration notes
* `doc/grid_and_ir.rst`: grid track share and IR drop per rail
* `doc/design_review.rst`: review findings and their fixes
* `model/README.rst`: the protocol models and the reference model
* `runs/README.rst`: the runs and their records
* `eco/metal_rev1/README.rst`: the metal-only change
