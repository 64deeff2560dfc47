Release 2.0 clean run
=====================

Run: ``make signoff CORES=8`` in a clean clone of the project, with
``build/`` a link to an empty folder. The clone was made at commit 2344949
and brought forward to 80b4aa1 during the run; the commits in between
change only the metal-only change's route script, its check and documents,
and no input of the ``kse`` layout. The metal-only change ran after them,
so it ran as at 80b4aa1.

What happened, in order:

* The first attempt built the platform copy, synthesis, floorplan, power
  grid, scan swap, placement and clock tree, and was stopped in detailed
  routing by the kernel's out-of-memory kill (make's ``Error 137``): two
  other sign-off runs of about 7 and 5 GB had been started beside the
  route's 30 GB on the machine's 48 GB. They were stopped, and ``make
  signoff CORES=8`` was started again in the same clone, at 05:26. Make
  kept the finished stages and began again at detailed routing.
* The second attempt routed, ran both ECO rounds, finished and streamed
  the GDS, then ran the sign-off of ``kse``, its own checks and the views'
  reading, with the metal-only change (``kse_metal_rev1``) beside them,
  then the metal-only change's sign-off, own checks, self-tests and DRC
  draws.
* The run was stopped during the DRC draws of the metal-only change, after
  the default draw and seeds 1 to 9 (each passed, none read changed window
  15,1), so ``make signoff`` itself did not end. Every other step of it had
  ended, and passed.
* Later the clone was made again at 80b4aa1 over the same
  ``build/``. Seeds 10 to 12 were run by hand with the loop's own command
  (``signoff run signoff/kse_metal_rev1.toml --only drc --seed N``); each
  passed and none read window 15,1. Seed 49039 was then found by
  evaluating sign-off's window hash for that square (``eco/metal_rev1/README.rst``,
  DRC windows of the change), and its draw passed and read it. The loop now
  tries that seed first (commit 3a0ddd0).
* A ``make`` started in the new clone, to count the windows through the
  loop's target, found every stage after synthesis older than the fresh
  checkout's files and began to rebuild. It was stopped in detailed
  routing. The floorplan, power grid, scan, placement and clock tree
  databases that it wrote replaced the run's. Its clock tree database is
  byte for byte that of the main checkout's layout, as the run's had been,
  so the later results were kept and their dates moved after it (of the
  earlier databases only placement's file differs from the main
  checkout's). Its route log replaced the run's; the route's time and
  peak below were read before that. The stages now rerun on their
  sources' content rather than their dates (commit 7abb27d).
* ``signoff/pending`` was emptied and both levels were signed off again
  with ``--record``, which wrote ``runs/signoff.csv``.

Verdicts
--------

* ``kse``, in the run: ``signoff run signoff/kse.toml -j 8 --out
  build/signoff/full`` gave SIGNOFF OPEN: 29 checks passed and the record
  failed under its pending row (power 58.157 mW against the 56.654 mW of
  the c9e8152 layout, exceptions 1 against 2). ``make -k check-own``,
  ``make read-views`` and ``make read-views-selftest`` passed.
* ``kse_metal_rev1``, in the run: ``signoff run signoff/kse_metal_rev1.toml
  -j 8 --out build/signoff/metal_rev1`` gave SIGNOFF FAIL, and every item
  that failed was a pending row of a check that now passed ("nothing fails
  under the pending row"); each check passed all its own items, and the
  record failed as for ``kse``. ``make -k check-own-metal-rev1`` and
  ``make metal-rev1-selftest`` passed.
* After the run, with ``signoff/pending`` empty:
  ``signoff run signoff/kse_metal_rev1.toml --record -j 5`` gave
  SIGNOFF PASS with 29 checks (record not compared, figures written), and
  ``signoff run signoff/kse.toml --record -j 5`` gave SIGNOFF PASS with 29 checks (record not compared, figures written).
* Then, in the same clone: ``signoff run signoff/kse_metal_rev1.toml
  --release -j 6`` gave SIGNOFF PASS with 30 checks, and ``signoff run
  signoff/kse.toml --release -j 6`` SIGNOFF PASS with 30 checks (faults 12
  of 12); each compared the record 21 of 21 against the rows just
  written. The two ran side by side, started at 17:09 and 17:32 and ended
  by 18:08 and 18:53, with ``.ci/run`` in another clone beside them.

Excerpt of the logs::

  [kse] PASS  slack        36 of 36 items passed, 218 s
  [kse] PASS  drc          3 of 3 items passed, 1774 s
  [kse] PASS  faults       12 of 12 items passed, 1504 s
  [kse] OPEN  record       19 of 21 items passed, 0 s
  [kse] SIGNOFF OPEN kse (not signed off): 29 passed; open: record; not applicable: frozen, antenna, rebuilt, levels
  check_change: nets rerouted: 5 (_14111_, _20482_, spare_12_buf_large_y, spare_12_tie_net, u_regs.g_metal_revision\[0\].u_tie_pair.y)
  check_spares: metal revision 1 (expected 1)
  changed_windows: 4 of 294 windows hold a changed shape: 14,4 15,1 15,3 15,4
  changed_windows: 4 of them read by the draws given, 0 not read
  SIGNOFF PASS kse_metal_rev1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS kse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS kse_metal_rev1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS kse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Repeatability
-------------

At the pinned thread counts (14 for the tree and routing, 8 for the ECO
and finishing) the run repeated the first layout of this RTL
(``release-2.0-mended.rst``), built in the main checkout: the clock tree,
routed and first ECO round's unrouted databases, and the final database
and DEF, are byte for byte equal to it, and every sign-off figure is the
same. The first ECO round again mended to setup +13.9 ps at SS and hold
+21.3 ps at SS and +10.0 ps at FF (the round's own estimates). The GDS
files differ in 792 bytes, all in the dates of the library and cell
records that the stream writes.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - floorplan, power grid, scan swap
     - 8 s, 61 s, 1 s
   * - placement
     - 534 s
   * - clock tree
     - 456 s
   * - detailed route (second attempt)
     - 3,570 s at 14 threads, 29.9 GB peak
   * - ECO round 1
     - 171 s, then its route 1,533 s at 11.6 GB
   * - ECO round 2
     - 74 s, nothing to mend
   * - finishing
     - 89 s
   * - metal-only change: edit, route, finishing
     - 71 s, 157 s, 29 s
   * - ``kse`` sign-off
     - about 32 minutes (rtl the last check, at 1,928 s)
   * - ``kse_metal_rev1`` sign-off
     - about 32 minutes (rtl the last check, at 1,914 s)
   * - each further DRC draw of the metal-only change
     - about 6 to 10 minutes, with about 1 minute a folder for the count

Sign-off figures
----------------

Both levels give the figures of ``release-2.0-mended.rst``: setup +12.7 ps
at SS (+96.4 TT, +121.3 FF), hold +21.8 / +14.2 / +9.2 ps at SS / TT / FF,
shift mode setup +5,731 ps at SS, port registers within 65.7 ps of the
mean over both modes (``func`` within 48.8 ps at SS, limit 58.8 ps),
clock-pin slew 40.2 ps, IR drop 2.84% (VDD), 2.66% (VSS), power 58.2 mW,
wire 593,045 um, 0 router markers, 0 DRC markers judged on the default
draw. Timing and power rest on the SRAMs' typical-only view and are
estimates.

The metal-only change
---------------------

The edit tied bit 0 of the metal revision high and put one spare buffer to
use. The route's first round left five end-of-line markers on M2 between
the tie-high output and the held net ``_20482_``; the next round ripped
that net up and rerouted it, and ended clean. Five nets were rerouted (the
goal allows five), every other net's pins and wiring equal the start
(62,449 nets), no cell moved, and the GDS differs on M1 to M4 and V1 to V3
only, in four DRC windows: 14,4, 15,1, 15,3 and 15,4.

DRC windows
-----------

Sign-off's deck reads 59 of the die's 294 windows a draw, weighted by
signal wire. Counted with ``scripts/drc_windows_read``:

* ``kse``: the default draw of this run and seeds 1 to 4 on the same
  layout in the main checkout (the same final DEF) read 163 windows; each
  draw passed. Not read: 46 over an SRAM, 4 in the keep-out, 35 on the
  die's edge and 46 among the logic.
* ``kse_metal_rev1``: the default draw, seeds 1 to 12 and seed 49039 read
  211 windows, every changed one among them; each draw passed. Not read:
  37 over an SRAM, 4 in the keep-out, 18 on the edge and 24 among the
  logic. Outside the four changed windows its shapes are those of
  ``kse``.
