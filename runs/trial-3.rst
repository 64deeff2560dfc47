Trial 3: own reset branch and registered DRAM readies
=====================================================

Run: ``make place`` on the RTL at commit 3e65e5c, whose flow gives the
reset-gated XTS and command outputs their own branch of ``rst_n`` and whose
RTL raises ``dram_bready`` and ``dram_rready`` from a flop. Synthesis gave
47,081 cells, 7,772 flops, 28 clock gates and 11.5% SLVT. Timing is the slow
corner after detailed placement with ideal clocks, placement parasitics, 5%
derate and 35 ps uncertainty, before any timing repair.

Result
------

::

   place: rst_n branch drives 4 port gate inputs
   place: 53827 instances, utilization 49.71%
   wns max -24.00
   tns max -38.92

The worst path is still ``rst_n`` to ``xts_rsp_valid`` (-13.7 ps in the full
report), now through the branch inverter. Its NOR2x1 drives an unbuffered wire
with a 178 ps slew, which the sizing in the repair after the clock tree
handles. The next path is the 32-bit ``MISS_COUNT`` counter (-1.2 ps). An
intermediate run with the branch but the DRAM readies still driven by
``rst_n`` read -114.1 ps on ``rst_n`` to ``dram_bready``, since that path has
only 121 ps before derate, which the flop removes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 2
     - Trial 3
   * - WNS (ps)
     - -390.1
     - -24.0
   * - TNS (ps)
     - -1,439
     - -38.9
   * - Utilization
     - 49.87%
     - 49.71%

Placed setup is within the 59 ps (5% of the period) asked of the trial
netlist. Not checked in this run: clock tree, routing and everything after
them.
