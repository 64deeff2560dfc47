Fourth pass: make signoff with the renamed synthesis and the RTL fix
=====================================================================

Run: ``make signoff`` in a fresh clone at commit 3bb52eb (RTL with the
nonce-gate fix, synthesis that keeps flop names, 0.6 um core M5 straps), at
``FLOW_CORES=4``, ``FLOW_THREADS=8`` and ``CORES=6``. The tree stage ran
with the late-gate lift of commit 36b8944, and the ECO, the bench and the
feed points were brought to their later commits before those steps ran:
the routed ECO of commit 6d97feb, the bench of commit 0242924 and the feed
points of commit f81e7e5. The grid is that of commit 3bb52eb, without the
changes of f81e7e5.

Flow
----

Synthesis gave 46,947 cells (7,756 flops, 28 clock gates). The tree stage
split nine gates, lifted three late ones and ordered the chains by leaf
(4,253 leaf changes before, 1,173 after), and its hold repair added 3,961
buffers for 1,853 endpoints.

.. list-table::
   :header-rows: 1

   * - Point
     - Slow setup WNS / TNS (ps)
     - Slow hold WNS (ps)
     - Fast hold WNS (ps)
   * - After the clock tree and repair
     - +2.1 / 0
     - +12.1
     - +8.5
   * - Global route, before repair
     - -344.2 / -14,954
     - -20.5
     - -39.2
   * - After setup repair (estimate at global route)
     - +40.0 / 0
     - -21.0
     - -62.9
   * - After hold repair (63 buffers), legalization and incremental global route
     - +16.5 / 0
     - +23.2
     - +1.1
   * - After the second repair of design rules and setup
     - +21.8 / 0
     - +20.9
     - +6.0
   * - Detailed route, extracted
     - -16.1 / -51
     - -7.2
     - -8.5
   * - Flavour swap (30 cells)
     - +7.3 / 0
     - -7.2
     - -8.5 (37 endpoints)

Global routing ended with no overflow (M5 at 24.8% of its capacity). The
detailed router took 64 iterations over a few stubborn markers and left 2,
so the routing stage took 6,679 s and 24.7 GB.

The routed ECO's first attempt added 145 cells and took 287 nets off, and
its detailed route then stopped with a pin of an untouched net that had lost
its access point beside a new cell::

   [ERROR DRT-1231] Pin u_cmd.g_beat\[0\].data_q\[40\]$_DFF_P_/SE does not have access point

The ECO now takes the wires off every net of such a cell and routes again
(commit 6d97feb).

The routed ECO stopped on the same pin in a second attempt, because the
error text carries only its code and the pin could not be read from it. The
sign-off below therefore ran on the database of the flavour swap alone,
which was put in place of the ECO's output by hand. The ECO now reads the
pin from the router's own report (commit 3f6be95). A third attempt outside
the flow found the pin, took the cell's nets off and ran the router again,
but that route still held about 1,290 markers over several iterations when
this record was written, so the recovery is not yet shown to work.

Sign-off
--------

``signoff run signoff/kse.toml --record`` on the flavour-swap database.
Setup passes in both modes at every corner, and so do equivalence, the RTL
comparison's register pairing, structure, crossings, placement, macros,
grid, power, DRC, LVS, the bench, coverage and mutants. Every bench run
passes on the final netlist, ``test=scan_secret`` included, so that pending
row goes. The open items:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
   * - slack
     - Hold -7.2 ps at SS (one endpoint, a tag SRAM output) and -8.5 ps at
       FF (36 endpoints, TNS -115 ps), mostly into the tag SRAMs' write
       data
   * - clocks
     - 42 port registers more than 58.8 ps after the mean, up to 139.4 ps
       (``u_miss_table.live_q[7]``, which the tree estimate put 80 ps late)
   * - electrical
     - 8 pins over Liberty's 320 ps slew at the slow corner (worst 399 ps)
   * - ir
     - VDD 3.06%, just over the limit; VSS passes
   * - routing
     - The two router markers left by detailed routing: M3 spacing between
       VSS and a signal net

The project's own checks (``make check-own``) passed on the same database:
the scan shift through all 16 chains with the 704 secret flops unchanged
over 529 shift cycles and no word of the internal key at a ``scan_out``, the
reset check on the synthesised netlist, SLVT at 8.2%, the grid at 24.3% of
the M6 and 24.4% of the M7 tracks, and no shape above M7 or in the keep-out.
The main figures went into ``runs/signoff.csv``.

A fifth run, ``make signoff`` from a clone at commit f81e7e5 (the grid with
the channel pair and the closed via gap), reached detailed routing with no
overflow at global route and, after repair, slow setup +25.1 ps and hold
+28.3 ps (SS) and +5.9 ps (FF) on global-route estimates. Its detailed route
ran at six threads beside this pass and was stopped, for time, in its third
optimization iteration. Its tree estimate put ``u_miss_table.open_q[4]``
95.8 ps after the mean, the same kind of late register as above.
