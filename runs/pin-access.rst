Pin access in the ECO route
===========================

In the sixth, seventh and eighth runs the detailed route of the first ECO
round stopped with DRT-1231 on the same two scan enable pins, and
``flow/eco_route.tcl`` recovered each time by taking wires off and starting
a new session, about ten minutes a stop. From the eighth run::

   [ERROR DRT-1231] Pin u_gcm.u_ghash.accumulator_q\[12\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_key_store.g_stripe\[0\].key_q\[111\]$_SDFF_PN0_/SE does not have access point

The first came in the first iteration of session 1, the second in the third
iteration of session 2. Both flops are ``SDFHx1_ASAP7_75t_L`` cells.

What was run
------------

Everything ran on copies of the eighth run's databases at 4 threads, in
``build/``:

* ``pin_access`` alone on the tree database (``6_cts.odb``) and on the ECO's
  route database (``8_eco_unrouted.odb``).
* ``flow/eco.tcl`` on the routing-stage database with its SPEF and marker
  report (``IN_DB=7_route.odb ECO_SPEF=7_route.spef
  ECO_MARKERS=route_drc.rpt THREADS=4``). It gave the eighth run's figures
  again (275 cells added, 9 moved, 546 nets to route again, SS setup
  +9.6 ps on estimates).
* One session of ``flow/eco_route.tcl`` as committed before this change on
  that database, and then ``flow/eco_route.sh`` with the change on a fresh
  copy of the same database.
* One-off OpenROAD Python scripts that read the cells' positions, the
  supply vias around them, the access points of each pin class and the
  wires of the two nets. They are not part of the flow.

The full flow was not run.

Cause
-----

The pins are not short of access points. ``pin_access`` reported
``#stdCellPinNoAp = 0`` on both databases, as the routing stage and every
ECO session did. The router groups the scan flops into four pin classes
(by orientation and track offset), and every flop of a class gets the same
access points. Those of the two failing pins are the 31 points of their
classes, which hold 1,769 and 1,764 flops, so the supply via stacks above
``accumulator_q[12]`` take none away. ``key_q[111]`` has no VSS stack
over it at all, and its VDD stack covers only its first 62 nm, while its SE
pin starts 211 nm in. Neither cell moved after placement. The clock-tree
stage's legalization set their orientation from R180 to MX and from MY to
R0, and the ECO moved only ``u_tag_store.s3_match[0]``.

The SE pin is an M2 bar from 0.211 to 1.229 um across the cell. Its access
points lie on M3 tracks, and the outermost one at each end is 14 or 32 nm
short of the bar's end. The detailed router works in boxes of 7 gcells
(3.99 um) whose edges lie on gcell lines (0.57 um apart from the die
origin), and shifts them between iterations. At both pins a gcell line
crosses the bar between its outermost access point and its end, and the
routing stage left a wire of the pin's own net that begins exactly on that
line and runs along the bar:

.. list-table::
   :header-rows: 1

   * - Pin
     - M2 bar (um)
     - Outermost access point (um)
     - Gcell line (um)
     - Own net's M2 wire (um)
   * - ``accumulator_q[12]/SE``, MX
     - 158.593 to 159.611
     - 159.597
     - 159.600 (gcell 280, 40 boxes)
     - 159.600 to 159.858
   * - ``key_q[111]/SE``, R0
     - 51.997 to 53.015
     - 53.001
     - 53.010 (gcell 93, 14 boxes less 5 gcells)
     - 53.010 to 53.190

In the ECO's route the box on the far side of the line holds the end of
that wire on the pin but none of the pin's access points, and the router
stops there. The first line is an edge of boxes that start at gcell 0 (the
first iteration), the second an edge of boxes moved back by 5 gcells (the
third iteration, where the second stop came).
The routing stage itself starts with no signal wire and does not stop. A
gcell line falls into such a gap on 1,957 of the 21,156 M2 pins of the
7,052 scan flops in the routing-stage database, but a wire ends on the line
at only three of them: the two pins above and
``u_dram_axi.dram_araddr[21]/SI``.

Fix
---

Before each detailed route, ``flow/eco_route.tcl`` now takes the wires off
every net that has a wire segment ending on a gcell line inside one of the
net's own pin shapes, and the router routes these nets again from their
global routes. The search reads only the database and takes about 5 s.
The fallback on DRT-1231 stays. The change touches the ECO stage alone
(both rounds, ``8_eco.odb`` and ``9_eco.odb``), so placement, the tree and
the routing stage are as before. On the rebuilt ECO database it printed::

   eco_route: _03166_ ends on u_dram_axi.dram_araddr\[21\]$_SDFFE_PN0P_/SI at x = 192.66 um
   eco_route: net7987 ends on u_gcm.u_ghash.accumulator_q\[12\]$_DFF_P_/SE at x = 159.6 um
   eco_route: net13965 ends on u_key_store.g_stripe\[0\].key_q\[111\]$_SDFF_PN0_/SE at x = 53.01 um
   eco_route: 3 nets ended on their own pin at a gcell line, their wires are off

.. list-table::
   :header-rows: 1

   * - ECO route
     - Sessions
     - DRT-1231 stops
     - Wall time (s)
     - Markers left
   * - eighth run, 8 threads
     - 3
     - 2
     - 1,354
     - 0
   * - before the change, 4 threads (first session only)
     - 1
     - 1, on ``accumulator_q[12]/SE`` at 20% of the first iteration
     - 325 to the stop
     - not routed
   * - with the change, 4 threads
     - 1
     - 0
     - 1,286
     - 0

The route with the change went from 3,436 markers after the first
iteration to 0 after the seventh, as the eighth run's third session did
(3,895 to 0).

A fix at placement was not taken. The gap is at most 49 nm on these pins,
and whether a gcell line falls into it depends on the global router's
gcell grid, which exists only after global routing. Keeping every flop out
of such positions would need a pass after each later legalization, since
the clock-tree and routing stages legalize again (the clock-tree stage
reset both cells' orientation), and it would constrain about one M2 pin in
eleven to prevent three wire ends.

Open points
-----------

* The routed result of the session with the change again has wires ending
  on a gcell line on ``accumulator_q[12]/SE`` and on
  ``u_dram_axi.rd_beat_data[68]/SI``. A later session, such as the marker
  round or a second round that routes, would take them off as well. A stop
  on an end made earlier in the same session was not seen but is not ruled
  out.
* The marker round and a routed second round did not run with the change.
  Timing of the routed result was neither extracted nor signed off.
* How the router assigns pins to its boxes was read from its behaviour and
  its messages, not from its source.
