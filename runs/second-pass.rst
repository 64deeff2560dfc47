Second pass: make signoff from a clean checkout
================================================

Run: ``make signoff`` in a fresh clone with an empty ``build/``, at
``FLOW_CORES=4``, ``FLOW_THREADS=8`` and ``CORES=6``. The RTL is that of commit
3e65e5c. Synthesis, floorplan, placement and the clock tree ran at commit
e9ce898. The routing stage was stopped twice and restarted on the same clock
tree, and the run that finished used the flow of commit 5e5f50c (route
margins of 40 ps for setup and 15 ps for hold). The ECO and the sign-off
used the flow and the testbench of commit f86e867, whose ECO still extracted
and saved in one session. That fault is mended in commit 18006a0, which no
full run has used yet.

Flow
----

.. list-table::
   :header-rows: 1

   * - Point
     - Slow setup WNS / TNS (ps)
     - Slow hold WNS (ps)
     - Fast hold WNS (ps)
   * - After the clock tree and repair
     - +7.3 / 0
     - +11.2
     - +8.7
   * - Global route, before repair
     - -228.8 / -24,355
     - -64.9
     - -80.8
   * - After setup repair (estimate at global route)
     - +40.9 / 0
     - not reported
     - not reported
   * - After hold repair, legalization and incremental global route
     - -439.1 / -31,807
     - -117.6
     - -139.1
   * - Detailed route, extracted
     - -435.8 / -38,295
     - -161.7
     - -172.1
   * - After the flavour-swap ECO (1,301 cells)
     - -333.4 / -15,935
     - -161.6
     - -172.0

The clock tree took 408 s and moved 55 leaf buffers onto their loads. The
routing stage took 6,256 s, most of it in hold repair at global route
(3,197 endpoints, 3,227 buffers). Legalizing those buffers moved 806 cells
more than 5 um and 40 more than 20 um, and the incremental global route
that followed left nets such as the output of ``_46128_`` (BUFx2, 96 fF,
1.33 ns slew at a load 442 ps down the wire). The clock tree itself did not
move (no clock cell more than 1.1 um). The worst hold paths end on the spill
and fill register banks, whose gated trees run from clock gates on the east
side of the key SRAMs to flops in the channel between them and beyond, with
repeaters of 60 ps or more at the fast corner.

Sign-off
--------

``SIGNOFF FAIL``, in 25 minutes at ``-j 6``. Design, size, coverage (lines
99.1%, branches 97.3%), bench, mutants (29 of 30 and 20 of 20), SDC,
constraints, exceptions and goals passed, and so did placement, macros,
grid, antenna, corners, parasitics, power (56.8 mW), equivalence and
crossings, which failed only on pending rows that had gone stale. The open
items, each now in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
   * - slack
     - Slow setup -333 ps on 156 endpoints; hold -162 ps (slow) and -172 ps
       (fast) on up to 650 endpoints
   * - clocks
     - Port registers up to 165 ps from the mean arrival (limit 58.8 ps);
       one clock pin at 63.7 ps at the typical corner (limit 60 ps)
   * - electrical
     - 560 pins over 320 ps of slew and 6 over 46 fF at the slow corner
   * - ir
     - Static drop 3.51% on VDD and 3.47% on VSS (limit 3%)
   * - routing, drc, lvs
     - 21,874 minimum-area and 154 corner-spacing markers, 18,510 V1
       enclosure markers and 9 wires missing from the GDS. The ECO saved the
       database after extracting it, and extraction rewrites wires. With the
       extraction in its own session (commit 18006a0), the ECO of this run
       repeated on the same routed database changed no wire of its 65,519
       nets; sign-off has not read that database
   * - gatesim
     - The final netlist fails ``test=scan_secret`` from every start
       ("command response with no command outstanding" after a 300-cycle
       shift and a core reset); the synthesised netlist passes
   * - rtl
     - The final netlist differs from the RTL on ``cfg_arready``,
       ``cfg_awready`` and ``cfg_wready``, on 2,954 register next states and
       on 116 SRAM inputs, while it is proved equal to the synthesised
       netlist; not yet explained
   * - structure
     - 20 constant outputs and 6 unread inputs have no ``[[allow]]`` entry
   * - record
     - No row in ``runs/signoff.csv``

After the extraction fix
------------------------

With commit 6843f9f (the flow of 18006a0, plus ``[[allow]]`` entries and
the GDS rebuilt whenever finishing reruns), ``make final`` redid only the
extraction, the ECO, finishing and the GDS on the same routed database. The
ECO gave the same figures (1,301 cells swapped, slow setup -333.4 ps). Then
``signoff run signoff/kse.toml --only structure,antenna,routing,lvs,drc``
passed every item of the four checks, apart from the pending rows that had
gone stale: no routing rule broken, no wire missing from the GDS, no DRC
marker beyond the 51,193 in the 16 rules that stock blocks also break, and
the 20 constant outputs and 6 unread inputs listed with their reasons. The
other checks were not rerun on this database.

Next steps
----------

* Run repair of design rules again after the hold repair's legalization and
  incremental global route, and hold the hold margin to what detailed
  routing takes (about 20 ps on a few endpoints in the first pass).
* Keep each spill and fill register bank on one side of the key SRAMs, or
  build its gated tree per side, so that its clock does not cross them.
* Find the register behind the ``scan_secret`` failure of the final netlist
  and the cause of the RTL mismatch before the next sign-off.
* Strengthen the grid or add feed points for the IR drop.
