Route trial: first routed block
===============================

Run: the clock tree, routing and finishing stages on the placed database of
trial 1 (RTL 11a6acb, ``GHASH_DIGIT`` 8), at 8 threads. The clock tree and
finishing used ``flow/cts.tcl`` and ``flow/finish.tcl``; the routing was a
variant of ``flow/route.tcl`` without the repair after global routing, so
``make`` does not rebuild this database, and it is older than the RTL of
trial 3. No sign-off run read it.

Result
------

Global routing had no overflow (M2 44.9% of capacity, M3 37.4%, M4 36.1%,
M5 22.8%, M6 30.8%, M7 10.3%). Detailed routing went from 17,628 markers to 0
in seven iterations, and the GDS holds no shape on V7, M8, V8 or M9. Timing
(ps) at the slow and fast corners:

.. list-table::
   :header-rows: 1

   * - Point
     - Slow setup WNS / TNS
     - Slow hold WNS
     - Fast setup WNS
     - Fast hold WNS
   * - After the clock tree and repair
     - -61.0 / -146
     - +16.5
     - -15.9
     - +9.6
   * - After global routing
     - -111.5 / -4,088
     - -31.2
     - +3.2
     - -60.4
   * - After detailed routing, extracted
     - -180.2 / -21,864
     - -44.2
     - +5.4
     - -57.3

The ``clk`` tree's mean latency was 402.5 ps at the slow corner (351 to
467 ps), and the worst port register lay 51.1 ps from the mean, within the
58.8 ps allowed. Hold repair at the tree added 7,258 buffers, which took
utilization to 54%.

Diagnosis and next steps
------------------------

* Setup lost about 120 ps from the tree to the routed block, and hold at the
  fast corner fell to -57 ps, because nothing repaired timing after global
  routing. A trial of that repair (30 minutes) made slow setup worse
  (-111 to -301 ps) through a 717 ps slew on one long net, so slew repair now
  runs ahead of timing repair in the scripts. That change has not run yet.
* The committed routing script stopped at detailed routing because this
  OpenROAD refuses the router's layer flags (DRT-0509). The flags are gone
  and the globally routed database is saved first; not rerun yet.
* After routing, one register clock pin read a 219 ps slew at the slow
  corner; the typical-corner slew that sign-off limits to 60 ps was not
  measured.
* The ECO stage has not run on a routed database.
