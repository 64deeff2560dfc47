First pass: the current netlist to GDS and a full sign-off
==========================================================

Run: the placed database of trial 3 (RTL 3e65e5c, unchanged since), taken
through ``flow/cts.tcl``, ``flow/route.tcl``, ``flow/finish.tcl`` and the GDS
stream of commit 98c9818 at 8 threads, then ``signoff run signoff/kse.toml``
in full on the result. The ECO stage of that commit stopped without
converging, so the routed database went to finishing unchanged. The ECO
variants below were tried on a copy of that routed database; none of them is
in the GDS that sign-off read.

Flow
----

.. list-table::
   :header-rows: 1

   * - Point
     - Slow setup WNS / TNS (ps)
     - Slow hold WNS (ps)
     - Fast hold WNS (ps)
   * - After the clock tree and repair
     - +3.4 / 0
     - +15.0
     - +9.6
   * - Global route, before repair
     - -370.0 / -36,159
     - -47.2
     - -59.7
   * - Global route, after slew, setup and hold repair
     - -11.7 / -54
     - +13.8
     - +8.8
   * - Detailed route, extracted
     - -62.3 / -1,385
     - -7.5
     - -12.9

The clock tree took 346 s and 5,360 hold buffers, with the worst port
register 40.3 ps from the mean latency of 399.1 ps at the slow corner.
Routing took 2,067 s and 11.9 GB, and detailed routing ended with no marker
after seven iterations.

Sign-off
--------

The run took 16 minutes at ``-j 6``. Routing, placement, the grid, macros,
LVS, DRC (48,157 markers in 16 rules that stock blocks also break, which the
tool does not judge), corners, SDC, constraints, exceptions, the bench,
mutants and goals passed. These failed:

* Every check that reads the final netlist (gate-level simulation, both
  equivalence checks, structure, crossings, power and IR drop) stopped at
  ``Cannot add cell `\rst_n_port_branch_0' because a signal with the same
  name was already created``. The placement script named the reset port
  branch buffers and their nets alike. The nets are now named
  ``rst_n_port_branch_net_*``.
* Clock-pin slew at the typical corner reached 249.4 ps, over the 60 ps
  limit, on 211 pins. The leaf drivers of the spill and fill registers stood
  at x = 136.3 um, on the far side of a key SRAM from their flops at
  x = 92 um, because legalization pushed them out of the SRAM where the
  builder had put them. The clock-tree script now moves each leaf driver that
  lies more than 20 um from the median of its loads onto those loads.
* Setup at the slow corner read -62.3 ps (70 endpoints) and hold -13 ps at
  the fast corner (2 endpoints), the same figures as the flow's own
  extraction.
* Slew reached 589 ps at the slow corner (373 pins over Liberty's 320 ps),
  on nets that detailed routing made longer than the global route.
* Gate-level runs of the synthesised netlist from random starts failed five
  of twelve tests, and the RTL bench failed the same way when started at
  random. The DRAM model left its second-burst and error-rate settings
  without a starting value, so a random start injected read errors. Every
  state variable of the model now starts at zero.
* The project's GDS check found a 480 um2 shape on 26/0 filling the
  keep-out: the stream wrote the keep-out's placement blockage as a marker.
  The stream no longer writes placement blockages.

ECO trials
----------

.. list-table::
   :header-rows: 1

   * - ECO
     - Result
   * - Repair with new buffers, touched nets rerouted, other wires kept
     - The detailed router read 2,363,410 violations in its first pass and
       was stopped after 20 minutes
   * - The same repair, every signal wire destroyed, routed from the guides
     - No marker after 27 minutes, but slow setup -394.8 ps
   * - ``repair_timing -sequence vt_swap`` on the routed database
     - Crashed with signal 11
   * - LVT to SLVT swaps on every failing setup path, by script
     - 345 cells swapped in one round, slow setup +1.0 ps, hold unchanged,
       no wire touched

The last is now the ECO stage (``flow/eco.tcl``). Since it cannot mend hold
or slew, the repair after global routing now keeps margins of 40 ps for
setup, 25 ps for hold and 20% for slew and capacitance.
