Release 2.0 with the port mends, first layout
=============================================

This run laid out the mended RTL (commit d258ecc; the later commits of this
layout's day change only the testbench, documents and records, which no
stage reads). It ran as a new run from synthesis with ``make place`` and
``make final`` in the main checkout, with ``build/`` empty at the start.
Sign-off then ran on it with ``signoff run signoff/kse.toml``, and the own
checks with ``make -k check-own``. It is not the ``make signoff`` from a
clean checkout that a release needs, and the metal-only change was not made
on it.

The four mends added few cells (49,965 at synthesis against 49,282 on the
c9e8152 layout). The new replay condition sits at S3, beside the victim
choice, and the paths through it met timing after the first ECO round.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - synthesis
     - 49,965 cells, 7,784 flops, 28 clock gates, cell area 6,504.4 um2, SLVT 10.2%
   * - placement
     - 57,940 instances, utilization 51.21%, setup WNS -69.5 ps and TNS -367.8 ps (estimates); 507 spares in 39 clusters
   * - clock tree
     - setup +0.4 ps SS, hold +15.8 ps SS and +9.9 ps FF; port registers from -49.2 to +27.7 ps of the mean (estimates)
   * - detailed route
     - 3,701 s at 14 threads, 29.9 GB peak, 1 marker left
   * - ECO round 1
     - before: setup -198.1 ps at SS, hold -2.5 ps at FF; 42 SLVT swaps, 29 late port registers of 4 leaves lifted onto 4 buffers, the register at the marker moved, 225 cells added, 437 nets rerouted (1,796 s, 11.4 GB)
   * - ECO round 2
     - nothing to mend: setup +11.9 ps SS, hold +21.8 ps SS and +9.2 ps FF, port registers within +49.1 ps, no marker
   * - finish
     - register clock slew 44.6 ps (``clk``) and 21.1 ps (``clk_cfg``) at SS, GDS with nothing on V7 and above

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - ``func``
     - +12.7 / +96.4 / +121.3
     - +21.8 / +14.2 / +9.2
   * - ``shift``
     - +5,731 / +5,787 / +5,819
     - +21.8 / +14.2 / +9.2

The run ended with SIGNOFF FAIL, but every item that failed was a pending
row of a check that now passes ("nothing fails under the pending row"),
except the record. Every other check passed its own items (antenna had
none to judge, since the kit has no antenna rules): the
bench on the RTL and gatesim on both netlists, coverage (99.1% and 97.5%),
mutants (30 of 30, 19 of 20), faults (12 of 12), equivalence, the RTL
comparison, routing, DRC on the default draw, LVS, IR drop (VDD 2.84%, VSS
2.66%), and timing in both modes. Port registers lie within 48.8 ps of the
mean at SS (limit 58.8 ps), and the clock-pin slew is 40.2 ps at TT. In the
shift mode every one of the 7,249 registers that ``scan_en`` reaches counts
as a port register, within 65.7 ps of the mean against that mode's 500 ps.
The rtl check notes that 8 of 24,872 compare points rest on 20,000 random
cycles (bit 2 of each miss entry's fail status).

The record failed on two figures against ``runs/signoff.csv``, which holds
the c9e8152 layout's:

.. code-block:: text

   fail exceptions: 1, recorded as 2 (within 0.02)
   fail power_mw: 58.157, recorded as 56.654 (within 1.13)

The shift mode's case analysis on ``scan_en`` was one of the two exceptions.
The power is 2.7% higher with the new cells and the shift of activity. The
figures are written again by a ``--record`` run on the layout that ``make
signoff`` builds.

The hand-off views were then written on this layout (``make views``) and
read as a top would (``make read-views``): the SDC files read cleanly, and
no port reads better in a model than in the SDC at SS for setup and FF for
hold.

The scan enable tree is now timed in the shift mode, with ``scan_en`` as an
input 2 ns into the 10 ns period. On the final database with the flow's own
extraction (an OpenROAD session of the shift SDC, not a sign-off check), the
latest path from ``scan_en`` reaches a scan enable pin 3,118 ps after the
clock edge at SS (1,118 ps of tree), with 7,148 ps of slack, and 7,389 ps at
FF. The lock's paths through the mask reach ``scan_out`` with 7,744 ps of
slack, and the shortest path from ``scan_en`` has 64.2 ps of hold slack.

Own checks
----------

``make -k check-own`` passed every item: the scan shift through the 16
chains, locked and unlocked, and the scan shift simulation of the clear (P3:
0 of 3,984 listed flops not zero, P1: 0 of 512 S5 flops not zero), the
four-state reset check, SLVT 8.8% of 61,708 logic cells, grid share 24.2%
(M6) and 24.4% (M7), the GDS layers and keep-out, the abstract's keep-out
and supply pins, the key register trace, the clear checkers on the RTL (2
runs, 11 checkers, none reported), and the spares (507 spares and 39
tie-low cells in 39 clusters, every logic cell within 19.10 um of a cluster
centre, bound 20 um).

Not run on this layout
----------------------

The metal-only change and its sign-off, extra DRC draws, and ``make
signoff`` from a clean checkout.
