Release 1.1 run
===============

Run: ``make signoff CORES=6`` in a clean clone of the project at commit
06dc02d, placed beside the project's folder so that the lock check
compares, with ``build/`` a link to an empty folder, uninterrupted, from
04:57 to 10:08 (311 minutes) on this machine's 15 cores. Every stage ran
from committed files: the platform copy, release 1.0's synthesis to GDS
(``kse``), then release 1.0's sign-off and own checks beside the patched
copy, its synthesis and the ECO stage (``kse_por_clear``), then
``kse_por_clear``'s sign-off and own checks. The flow's thread counts are
the pinned ones (14 for the tree and routing, 8 for every ECO session).
Nothing was stopped or run again. Beside the run, the same machine ran
DRC draws on the sixth edit's layout (``runs/por-clear-eco.rst``) at the
lowest priority, and from 07:30 ``signoff run signoff/kse.toml --release``
on the clone's finished ``kse`` (SIGNOFF PASS with 29 checks at 06dc02d).

Verdicts
--------

After the run, in the clone at 06dc02d: ``signoff run signoff/kse.toml
--release`` gave SIGNOFF PASS with 29 checks (run beside the ECO side) and
``signoff run signoff/kse_por_clear.toml --release`` SIGNOFF PASS with 31;
``make views`` wrote views equal to the sixth edit's (abstract and SS model
byte for byte, the abstract check passing), and ``make read-views`` gave
the sixth edit's summary (``views-read.rst``).

In the run:

* ``kse``: ``signoff run signoff/kse.toml -j 6 --out build/signoff/full``
  gave SIGNOFF PASS with 29 checks (record 21 of 21; not applicable:
  frozen, antenna, rebuilt, levels, faults), and ``make -k check-own``
  passed every item.
* ``kse_por_clear``: ``signoff run signoff/kse_por_clear.toml -j 6 --out
  build/signoff/por_clear`` gave SIGNOFF PASS with 31 checks (record 21 of 21, frozen 7 of 7, goals 11 of 11, faults 12 of 12; not applicable: antenna, rebuilt, levels), and ``make -k
  check-own-por-clear`` passed every item: the scan shift through 16 chains, the scan shift simulation of the clear (P3: 0 of 3,984 listed flops not zero after ``rst_por_n`` and the walk; P1: every key SRAM output zero at the capture and 0 of 512 S5 flops not zero after it; each key SRAM written 256 times and read once, at walk edge 256, where the lock cleared, and not accessed after it), the four-state reset check, SLVT 9.0% of the logic cells, grid share 24.2% and 24.4%, the GDS layers and keep-out, the abstract, the key register trace (every flop reached from the key sources listed, secret or at a stop) and the bound checkers on the patched RTL (2 runs, 11 checkers bound, none reported).

Excerpt of the run's log (``build/logs``)::

  [kse] PASS  slack        36 of 36 items passed, 280 s
  [kse] PASS  drc          3 of 3 items passed, 1266 s
  [kse] PASS  record       21 of 21 items passed, 0 s
  [kse] SIGNOFF PASS kse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  slack        36 of 36 items passed, 216 s
  PASS  frozen       7 of 7 items passed, 319 s
  PASS  goals        11 of 11 items passed, 0 s
  PASS  faults       12 of 12 items passed, 522 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS kse_por_clear: 31 passed; not applicable: antenna, rebuilt, levels
  scan_shift_sim: summary: P3 PASS, 0 of 3984 listed flops in 10 registers are not zero after rst_por_n and the walk; P1 PASS, 0 of 512 S5 flops are not zero after the capture

Repeatability
-------------

At the pinned thread counts the flow repeated itself:

* ``kse``: the placed DEF, the final DEF and the final netlist equal the
  tenth run's byte for byte (the synthesised netlist differs only in its
  ``src`` attributes, which hold the clone's path), and every sign-off
  figure equals the tenth run's, so the record check passed 21 of 21
  against the tenth run's rows.
* ``kse_por_clear``: the edited database before routing equals the sixth
  edit's byte for byte; the route took the sixth edit's three sessions,
  with the same cells moved by the marker step and the guide check; the
  first timing ECO round's route took its two sessions; the second round
  printed the sixth edit's summary lines; and the final DEF and netlist
  equal the sixth edit's. The record check compared against the sixth
  edit's rows.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - ``kse``: synthesis to GDS (placement 610 s, tree 411 s, routing
       3,825 s at 33.0 GB, two ECO rounds 187 + 879 s and 184 + 909 s,
       finishing 108 s)
     - 04:57 to 06:59
   * - ``kse``: sign-off (1,402 s) and own checks
     - 06:59 to 07:31
   * - ``kse_por_clear``: patched copy and its synthesis
     - 06:59 to 07:04
   * - ``kse_por_clear``: slack report (74 s), edit (199 s), route of the
       changed nets (4,697 s, three sessions), timing ECO rounds (170 +
       2,244 s with two route sessions; 75 s), finishing and GDS
     - 07:04 to 09:14
   * - ``kse_por_clear``: sign-off
     - 09:14 to 09:52
   * - ``kse_por_clear``: own checks
     - 09:52 to 10:08

The ECO side's stages ran slower than in the sixth edit's stage in the
main checkout (route 4,697 s against 4,090 s), since ``kse``'s sign-off and
the DRC draws shared the machine with them; their results are the same.

Figures
-------

Every figure of ``kse``'s sign-off equals the tenth run's, and every figure
of ``kse_por_clear``'s equals the sixth edit's in the main checkout (only
the RTL simulation's run time differs). The SRAM timing views are typical
only, so the timing and power figures are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``kse_por_clear`` (release 1.1)
     - ``kse`` (release 1.0)
     - Limit
   * - Setup WNS at SS / TT / FF
     - +8.3 / +82.3 / +112.5 ps
     - +8.3 / +91.5 / +118.9 ps
     - >= 0
   * - Hold WNS at SS / TT / FF
     - +16.3 / +12.0 / +8.7 ps
     - +26.7 / +15.3 / +7.7 ps
     - >= 0
   * - Port registers from the mean at SS
     - 50.4 ps
     - 51.5 ps
     - at most 58.8 ps
   * - Clock-pin slew at TT
     - 37.2 ps
     - 37.2 ps
     - at most 60 ps
   * - Worst slew, capacitance
     - 291.2 ps, 17.3 fF
     - 287.3 ps, 17.3 fF
     - 320 ps, 23.04 fF
   * - IR drop VDD / VSS
     - 2.85% / 2.70%
     - 2.84% / 2.69%
     - at most 3%
   * - Power (TT, workload)
     - 57.11 mW
     - 56.69 mW
     -
   * - Utilization
     - 54.8%
     - 53.6%
     -
   * - Cells at synthesis
     - 49,354
     - 47,261
     - about 48,000
   * - ECO footprint
     - 3,570 added, 2 removed, 58 resized, 1 moved, 8,920 nets rerouted
     -
     - at most 3,984 added, 1 moved, 12,000 rerouted
   * - Router markers, DRC
     - 0, 0 (default draw of 59 of 294 windows)
     - 0, 0 (the same)
     - 0
   * - Coverage, lines / branches
     - 99.1% / 97.6%
     - 99.1% / 97.6%
     - 90%
   * - Mutants, all / control
     - 30 of 30 / 19 of 20
     - 30 of 30 / 19 of 20
     - 85% / 70%
