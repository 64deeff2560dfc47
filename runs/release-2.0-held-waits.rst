Release 2.0 run with held command waits
=======================================

Run: ``make signoff CORES=8`` in a clean clone of the project, with
``build/`` a link to an empty folder, started at commit 1fd4cea (the lookup
mend that keeps for a waiting command what it waits on). It was stopped
twice in the ECO rounds and started again in the same clone, each time
after a change of ``flow/eco.tcl``, so the finished run is that of commit
952c5c3. Its sign-off ran with the bench of that commit, before the corner
cases 5A to 5C were added.

What happened, in order:

* Synthesis gave 49,443 cells (7,787 flops, 3 of them new). Placement,
  clock tree and routing ran as in the release 2.0 clean run. The route's
  own repair left setup +25.5 ps at SS and hold +1.1 ps at FF (its
  estimates), and detailed routing left 7 markers, each between VSS and a
  flop's net on M3.
* First attempt. The first ECO round moved the 7 flops off the supply via
  stacks, mended hold at FF and routed 1,152 nets. The second round stopped
  in ``repair_design``::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'gain10287/Y'
    and net 'net10286' at grid (29355, 76095): found route to 18 pins, expected 19

  One load of net10286 is ``u_lookup.g_buffer[1].key_q[36]``, which the
  first round had moved off a via stack. The round's fresh global route
  leaves its pin outside the net's route.
* Second attempt (b6d2e1c). A fallback to placement estimates around
  ``estimate_parasitics`` did not help, because the estimate passed and
  ``repair_design`` stopped as before (tried on a copy of the first round's
  database).
* Third attempt (952c5c3). Both rounds timed the nets that they changed on
  placement estimates. On a copy of the first attempt's database, the
  second round then mended hold at FF to +10.0 ps (its estimate). The run
  finished both rounds, the GDS and the metal-only change.

Verdicts
--------

* ``kse``: SIGNOFF FAIL, 28 checks passed and two failed (electrical and
  clocks), record 21 of 21 within 2% of ``runs/signoff.csv``.
* ``kse_metal_rev1``: the same two checks fail with the same figures.
* Own checks on ``kse``: the scan shift simulation (P1 and P3), the reset
  X check, Vt share, grid share, GDS layers and keep-out, abstract, key
  register trace, the clear checkers on the RTL and spares passed.
* ``make early`` and ``make check-floorplan`` on the placed database passed.

Failures::

  [kse] FAIL  electrical   7 of 13 items passed
  [kse]   fail slew/func/SS: 52 pins over; worst _63463_/A2 0.4859 ns (at most 0.32)
  [kse]   fail slew/func/FF: 46 pins over; worst _63122_/A 0.4707 ns (at most 0.32)
  [kse] FAIL  clocks       14 of 16 items passed
  [kse]   fail slew/func/TT: 70.372 ps (at most 60), u_spill_ctrl.g_fill[2].block_q[119]$_SDFF_PN0_/CLK

The slow pins are loads of a few nets, among them net18584 (a ``load_slew``
BUFx12f with 9 OR3 loads) and net18223 (a hold buffer with 2 loads). The
second round read 52 slew pins before its repair, where the first
attempt's second round, on global route estimates, read 3. Its repair,
timed on placement estimates, left them. Placement estimates therefore hide what the detailed
route makes of these nets. The cause has not been traced further.

A third version of the round (global route estimates, falling back to
placement estimates only after RSZ-0074) was tried on a copy of the first
attempt's database. It added 1,345 cells and was stopped by its 15-minute
limit, so it was not committed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 clean run (80b4aa1)
     - This run (952c5c3)
   * - Setup at SS
     - +12.7 ps
     - +17.7 ps
   * - Hold at FF
     - +9.2 ps
     - +8.7 ps
   * - Port registers from the mean (``clk``, SS)
     - 48.8 ps
     - 50.1 ps
   * - IR drop VDD / VSS
     - 2.84 / 2.66 %
     - 2.89 / 2.77 %
   * - Power
     - 58.2 mW
     - 58.7 mW
   * - Wire
     - 593,045 um
     - 603,375 um
   * - Slew over 320 ps at SS
     - none
     - 52 pins
   * - Clock-pin slew at TT
     - 40.2 ps
     - 70.4 ps

Timing and power rest on the SRAMs' typical-only view and are estimates.

Stage times
-----------

Placement 490 s, clock tree 423 s, routing 4,172 s at 14 threads (34.3 GB
peak), first ECO round 206 s and its route 1,106 s, second round 174 s and
its route 776 s, finishing 102 s. The sign-off of ``kse`` took 39 minutes.

Not done
--------

* The ECO rounds were not run again on global route estimates with a mend
  for the pin outside its route, so the layout is not signed off.
* ``signoff run --record`` and ``--release`` were not run on this layout,
  and the views were not written or read on it.
* The metal-only change's DRC draws had not ended when this record was
  written.
