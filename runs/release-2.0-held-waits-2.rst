Release 2.0 with held command waits, second clean run
=====================================================

Run: ``make signoff CORES=8`` in a clean clone of the project, with
``build/`` a link to an empty folder, started at commit d641f65. The ECO
rounds were changed while the run placed and routed (commits 2f8602e,
3c1b054 and dd74a30), and ``signoff/pending`` was emptied (30c85d0), so
the clone was brought forward to 30c85d0 before the ECO began; those
commits change no input of synthesis, placement, the clock tree or
routing.

What happened, in order:

* Synthesis, floorplan, power grid, scan swap, placement and clock tree ran
  from the empty build (49,443 cells, 7,787 flops).
* The first attempt's detailed route was cut off from its make when a
  scratch process was stopped by a name pattern that also matched the
  make's log filter; the route itself ended and wrote its database. A
  second make, started in the same clone, routed again beside it, and was
  stopped; make then deleted the routed database as an unfinished target.
  A third ``make signoff CORES=8`` in the same clone began again at
  routing and ran to the end. The stage figures below are from the third
  make.
* Routing: 4,014 s at 14 threads, 34.0 GB peak; the route's own repair
  left setup +25.5 ps at SS and hold +1.1 ps at FF on its estimates, and
  detailed routing left 5 markers. On the extracted wires the first ECO
  round read setup -0.4 ps at SS, hold -9.2 ps at FF and 62 slew pins
  over the limit.
* First ECO round (one session): 31 cells to SLVT, the estimate named a
  leaf clock net (left alone) and net10515 (wires off) with pins outside
  their fresh global route, ``repair_design`` checked the 20 nets with
  pins over a limit, 76 early and 34 late port registers got clock
  buffers, the two register clock pins over 55 ps at SS
  (``u_spill_ctrl.g_fill[2].block_q[119]`` at 75.8 ps and ``block_q[118]``)
  got one each, and the 5 marker cells moved off the supply via stacks.
  The round's estimate: hold at FF +10.0 ps, setup at SS +17.2 ps, worst
  register clock pin 37.5 ps at SS. Its detailed route left no marker.
* Second ECO round (one session): 36 slew pins over the limit on the
  extracted wires, six nets unwired for pins outside their fresh global
  route (the loads of the flops that the first round moved), ``repair_design``
  checked 8 nets, 1 early port register got a clock buffer, and hold at FF
  was mended to +10.0 ps (estimate). Its detailed route left no marker.
* Finishing, GDS, then the sign-off of ``kse``, its own checks and the
  views' reading, with the metal-only change beside them.

Verdicts
--------

* ``kse``: ``signoff run signoff/kse.toml -j 8 --out build/signoff/full``
  gave SIGNOFF FAIL: 29 checks passed (record 21 of 21 within 2% of
  ``runs/signoff.csv``, faults 12 of 12, clocks 16 of 16) and electrical
  failed on signal slew.
* The clock-pin slew of the 952c5c3 layout is mended: the worst register
  clock pin reads 31.9 ps at TT (limit 60).
* Own checks on ``kse`` read from the run's log: the scan shift
  simulations, the reset X check, Vt share, grid share, GDS layers and
  keep-out, abstract and spares passed, and the views' self-tests refused
  their broken inputs as expected. The views' comparison, the metal-only
  change's sign-off, its own checks and its DRC draws had not ended, or
  had not been read, when this record was written.

Failures::

  [kse] FAIL  electrical   7 of 13 items passed, 203 s
  [kse]   fail slew/func/SS: 37 pins over; worst wire10933/A 0.5609 ns (at most 0.32), load_slew10935/A 0.5122 ns (at most 0.32)
  [kse]   fail slew/func/TT: 32 pins over; worst _63463_/A2 0.4413 ns (at most 0.32)
  [kse]   fail slew/func/FF: 31 pins over; worst _63463_/A2 0.4174 ns (at most 0.32)
  [kse] SIGNOFF FAIL kse (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels

What the slow nets are
----------------------

Read on the final database with its SPEF at SS:

* ``_26678_``: a BUFx2 (``_63116_``, SLVT) at x = 143 um drives 10 AO21
  loads, 3 beside it and 7 at x = 94 to 98 um, across the east key SRAM
  column (x = 101.5 to 135.1 um). Its extracted wire capacitance is
  49.1 fF (52.4 fF in all). Its loads are the worst pins at TT and FF.
* ``u_key_store.g_stripe[0].u_key_sram.write_data[64]``: an AND3x1 at
  x = 96 um with a ``wire`` repeater and two ``load_slew`` buffers, span
  x = 95.7 to 138.4 um, again across that column.
* ``_05794_`` (``u_spill_ctrl.spill_tag_q[118]`` to x = 99.9 um from
  136.9 um), ``net10628`` (x = 54.5 to 136.8 um) and ``_40630_`` (a BUFx3
  with 10 loads, x = 97.3 to 160.2 um) are of the same kind.

The second round read 36 of these pins over the limit on the extracted
wires and passed their nets to ``repair_design``. Its log reads "Found 7
slew violations", 7 nets repaired, and no cell resized or added, so the
nets stayed as they were.

Two scratch sessions after the run, on the second round's routed
database (``9_eco.odb``) with the final SPEF, at SS:

* Wire capacitance of ``_26678_``: 13.3 fF on placement estimates, 42.2
  fF on global route estimates, 49.1 fF extracted; slew at
  ``_63463_/A2`` 127.5, 441.1 and 498.6 ps. The whole block: 0, 28 and
  37 slew pins over the limit. Placement estimates are thus about a
  quarter of the extracted wire on these nets, which is why the 952c5c3
  layout's rounds left them; global route estimates see them.
* ``repair_design -slew_margin 10 -cap_margin 10`` on global route
  estimates, with every signal net but the 9 over a limit held
  dont_touch as the round does, found 8 violations and inserted 11
  buffers in 8 nets; on its estimates 3 pins stayed over the limit, the
  loads of ``u_key_store.g_stripe[0].u_key_sram.write_data[64]``, whose
  AND3x1 at x = 96 um drives a repeater at x = 138 um across the SRAM
  column. ``_26678_`` and ``_40630_`` got BUFx12f and BUFx16f repeaters
  (37.6 and 38.5 ps at their worst loads, estimates). The same repair with
  no net held stopped on RSZ-0074 (``_06631_``).

So a third round on the second round's extracted result would mend most
of the slow nets, but not the SRAM write data net, and why the second
round's own repair did nothing has not been traced. Not yet done: a third
ECO round in the flow, a mend for nets whose driver and loads lie on both
sides of an SRAM column, and the layout and sign-off that follow.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 clean run (80b4aa1)
     - First run of this RTL (952c5c3)
     - This run (30c85d0)
   * - Setup at SS / TT / FF
     - +12.7 / +96.4 / +121.3 ps
     - +17.7 ps at SS
     - +5.1 / +94.4 / +118.7 ps
   * - Hold at SS / TT / FF
     - +21.8 / +14.2 / +9.2 ps
     - +27.1 / not read / +8.7 ps
     - +25.5 / +15.5 / +7.5 ps
   * - Register clock-pin slew at TT
     - 40.2 ps
     - 70.4 ps
     - 31.9 ps
   * - Slew over 320 ps at SS
     - none
     - 52 pins
     - 37 pins
   * - IR drop, worst rail
     - 2.84 %
     - 2.89 %
     - 2.89 %
   * - Power
     - 58.2 mW
     - 58.7 mW
     - 58.7 mW
   * - Wire
     - 593,045 um
     - 603,375 um
     - 601,971 um
   * - Placed cells, utilization
     - not read here
     - not read here
     - 62,565, 55.1 %

Timing and power rest on the SRAMs' typical-only view and are estimates.
The mutant figures at sign-off were 100 % of all and 95 % of control
mutants; coverage 99.15 % of lines and 97.68 % of branches; 9 of 24,881
equivalence compare points rest on 20,000 random cycles.

Stage times
-----------

Placement 599 s, clock tree 524 s, routing 4,014 s at 14 threads (34.0
GB peak), first ECO round 269 s and its route 755 s (11.5 GB), second
round 133 s and its route 667 s, finishing 90 s. The sign-off of ``kse``
took about 32 minutes at 8 cores.
