Release 2.0 with held command waits, third clean run
====================================================

Run: ``make build/kse/7_route.spef CORES=8`` in a clean clone of the
project at commit 686994f, with ``build/`` a link to an empty folder, then
the clone brought forward to 7e63a9e and ``make signoff CORES=8`` in it.
The commits in between change the ECO rounds (``flow/eco.tcl``, and a
third round in ``flow/flow.mk``) and empty ``signoff/pending``; they change
no input of synthesis, placement, the clock tree or routing, which ran
from the empty build. The machine was slower than that of the earlier
runs: the clock tree took 829 s against 524 s, and routing 8,056 s
against 4,014 s, at the same pinned thread counts.

What happened, in order:

* Synthesis, floorplan, power grid, scan swap, placement, clock tree and
  routing ran from the empty build. Detailed routing ran its 64
  iterations and left 6 markers (36.8 GB peak). The first ECO round's
  reading of the extracted wires matches the second run's (30c85d0):
  62 slew pins over the limit, hold -9.2 ps at FF; the two runs' inputs
  to the ECO are thus the same layout.
* A first ``make signoff`` at c513bc8 stopped in the first ECO round:
  its sizing (commit 27a167f) mended 12 of the 20 slow nets on the
  extracted wires, and ``repair_design`` then stopped with EST-0104
  (inconsistent parasitics state), since the sizes came after the
  round's estimate. The sizes now come ahead of the global route, and
  nets that no size mends have their far loads split onto a buffer
  (commit 7e63a9e). A scratch session of the round on the same database
  passed, and ``make signoff CORES=8`` was started again at 7e63a9e.
* First ECO round: 20 nets with a pin over the slew limit on the extracted
  wires; 17 drivers sized up, among them the AND3x1 of
  ``u_key_store.g_stripe[0].u_key_sram.write_data[64]`` to AND3x4 (558.1
  to 264.7 ps on the extracted wires); 8 nets split at their far loads
  (``_24484_``, ``_26678_``, ``_40630_``, ``net10628``, ``net16970``,
  ``net16131``, ``_17342_``, ``net10780``); two nets driven by a scan
  flop (``_03650_``, ``_05794_``) left to ``repair_design``, which
  inserted one buffer. 76 early and 34 late port registers and 2 slow
  register clock pins got clock buffers, and 138 hold buffers went in.
  Estimate: setup +17.4 ps at SS, hold +10.0 ps at FF. Route 2,047 s,
  no marker.
* Second round, on the extracted wires: 6 slew pins over the limit (from
  62), setup -38.5 ps at SS on one endpoint, hold -17.5 ps at FF. Two
  drivers sized (``_23770_`` 375.4 to 281.3 ps, ``_43593_`` 320.3 to
  282.3 ps); ``_05794_`` (456.4 ps), driven by the SDFHx1
  ``u_spill_ctrl.spill_tag_q[118]`` across the east key SRAM column, was
  again left to ``repair_design``, which found 1 slew violation on its
  estimates and inserted no buffer. No marker after its route.
* Third round, on the extracted wires: 3 slew pins over the limit, all
  loads of ``_05794_`` (456.6 ps), setup -8.5 ps at SS on one endpoint,
  hold +9.7 ps at FF. ``repair_design`` again found 1 slew
  violation and inserted no buffer; the round's repairs added 7 cells
  (2 hold buffers among them).

* Finishing (176 s): setup +3.5 ps at SS and hold +9.2 ps at FF on the
  final SPEF, in finishing's own timing; worst register clock pin 47.3 ps
  at SS. The third round's route left no marker.
* Sign-off of ``kse`` began inside ``make signoff``, with the metal-only
  change beside it. Beside them, ``signoff run signoff/kse.toml -j 3
  --only electrical,slack --out build/signoff/quick`` gave the figures
  below. This record was written while the full sign-off was still
  running: after 3,594 s lock, size, structure, placement, design,
  crossings, grid, lvs, parasitics, slack, corners, equiv, macros,
  exceptions, clocks, constrained, sdc, coverage, power, routing, bench
  (16 of 16), gatesim (24 of 24), ir and drc had passed and electrical
  had failed as below; the other checks, the own checks, the metal-only
  change's sign-off, checks and DRC draws had not ended.

Verdicts
--------

``signoff run --only electrical,slack``::

  FAIL  electrical   9 of 13 items passed, 477 s
          fail slew/func/SS: 3 pins over; worst wire18528/A 0.4566 ns (at most 0.32), u_spill_ctrl.g_spill[0].block_q[103]$_SDFF_PN0_/SI 0.4263 ns (at most 0.32)
          fail slew/func/TT: 1 pins over; worst wire18528/A 0.3266 ns (at most 0.32)
          fail slew/shift/SS: 3 pins over; worst wire18528/A 0.4566 ns (at most 0.32), u_spill_ctrl.g_spill[0].block_q[103]$_SDFF_PN0_/SI 0.4263 ns (at most 0.32)
          fail slew/shift/TT: 1 pins over; worst wire18528/A 0.3266 ns (at most 0.32)
  PASS  slack        36 of 36 items passed, 479 s
  figures: period_ns=1.176 setup_slack_ns=0.003742 hold_slack_ns=0.00923

Against the second run (30c85d0, the same routed layout before the ECO),
the slow pins at SS fell from 37 to 3 and at TT from 32 to 1, and none is
left at FF. All three are loads of ``_05794_``: ``wire18528/A`` (a
repeater at x = 99.9 um) and the scan input of
``u_spill_ctrl.g_spill[0].block_q[103]``, driven by the SDFHx1
``u_spill_ctrl.spill_tag_q[118]`` at x = 138 um, across the east key SRAM
column (x = 101.5 to 135.1 um). Setup at SS is +3.7 ps (+5.1 ps on the
second run) and hold +9.2 ps.

Stage times
-----------

Clock tree 829 s, routing 8,056 s at 14 threads (36.8 GB peak), ECO
rounds 361 s, 357 s and 335 s with routes of 2,047 s, 1,897 s and 1,505 s
(about 12 GB each), extraction about 45 s a round, finishing 176 s. The
sign-off run of the electrical and slack checks alone took 8 minutes at
3 cores.

The mend that this run lacks
----------------------------

A slow net whose driver has no larger size (here a scan flop, which the
sizing skips) is now driven from a BUFx12f beside that driver, which takes
all its loads (commit a7556c7). A scratch session of the second round on
this run's ``8_eco.odb`` and ``8_eco.spef`` moved the 2 loads of
``_05794_`` onto such a buffer and ended with setup +16.6 ps at SS and hold
+10.0 ps at FF on its estimates. That was neither routed nor signed off,
and no layout of a commit with it has been built.
