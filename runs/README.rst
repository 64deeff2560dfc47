Runs
====

Each row is one run of the flow on the block ``kse``. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% derate and 35 ps setup uncertainty; until
the clock tree is built the clocks are ideal. Figures that rest on the SRAMs'
typical-only timing view are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Utilization
     - Record
   * - trial 1
     - 11a6acb
     - placement
     - -194.6
     - -8,530
     - not timed
     - not routed
     - not routed
     - 49.93%
     - ``trial-1.rst``
   * - trial 2
     - 135afe2
     - placement
     - -390.1
     - -1,439
     - not timed
     - not routed
     - not routed
     - 49.87%
     - ``trial-2.rst``
   * - trial 3
     - 3e65e5c
     - placement
     - -24.0
     - -38.9
     - not timed
     - not routed
     - not routed
     - 49.71%
     - ``trial-3.rst``
   * - route trial
     - 11a6acb
     - detailed route (unrepaired variant)
     - -180.2
     - -21,864
     - -44.2 (SS), -57.3 (FF)
     - 0
     - 0
     - 54%
     - ``route-trial.rst``
   * - first pass
     - 3e65e5c
     - GDS and full sign-off (ECO skipped)
     - -62.3
     - -1,385
     - -7.5 (SS), -12.9 (FF)
     - 0
     - 0
     - 52%
     - ``first-pass.rst``
   * - second pass
     - 3e65e5c
     - ``make signoff`` from a clean checkout
     - -333.4
     - -15,935
     - -161.6 (SS), -172.0 (FF)
     - 0
     - 0 (router)
     - 54.8%
     - ``second-pass.rst``, ``grid-and-ir.rst``
   * - third pass
     - 3e65e5c
     - GDS and full sign-off (second pass's placement, routed ECO)
     - -90.1
     - -105
     - +22.8 (SS), +4.4 (FF) after the ECO's extraction; sign-off passes hold
     - 0
     - 0 (router)
     - 53.4%
     - ``third-pass.rst``
   * - fourth pass
     - 12d73f3
     - ``make signoff`` from a clean checkout, flavour-swap ECO, sign-off with ``--record``
     - +5.2
     - 0
     - -7.2 (SS), -8.5 (FF)
     - 0
     - 2 (router)
     - 53.8%
     - ``fourth-pass.rst``
   * - fifth run
     - 12d73f3
     - detailed route, stopped for time
     - +25.1 (global route)
     - 0
     - +28.3 (SS), +5.9 (FF) at global route
     - 0
     - not finished
     - not measured
     - ``fourth-pass.rst``
   * - sixth run
     - 12d73f3
     - ``make signoff`` from a clean checkout at the frozen outline, routed ECO and a second ECO round, sign-off (``--record`` after the first round)
     - -1.0 (-3.3 after the first ECO round)
     - -3 (-6 after the first round)
     - +24.0 (SS), +6.5 (FF)
     - 0
     - 1 (router)
     - 53.1%
     - ``sixth-pass.rst``
   * - seventh run
     - 12d73f3
     - the sixth run's routed database, ECO of commit 36c7255 (SDC read after the SPEF, cells moved off the via stacks at the router's markers), ``make signoff``, then sign-off with ``--record``
     - +9.0
     - 0
     - +25.7 (SS), +7.2 (FF)
     - 0
     - 0
     - 53%
     - ``seventh-run.rst``
   * - eighth run
     - 12d73f3
     - ``make signoff`` from a clean clone at commit 4e5081d (every stage, 1 h 46 min), then sign-off with ``--record`` at cb90d94
     - +11.0
     - 0
     - +23.2 (SS), +6.4 (FF)
     - 0
     - 0
     - 53.1%
     - ``eighth-run.rst``
   * - pin access trial
     - 12d73f3
     - the eighth run's routed database, first ECO round at 4 threads with the ECO route taking off wires that end on their own pin at a gcell line (one route session, no stop)
     - +9.6 (estimates)
     - 0 (estimates)
     - +25.1 (SS), +10.0 (FF), estimates
     - not read
     - 0
     - not measured
     - ``pin-access.rst``
   * - ninth run
     - 7c428db
     - ``make signoff`` from a clean clone, the scan lock's first layout; sign-off at e305919 failed the port buffer check on the two reset pins and the port skew by 0.3 ps
     - +3.9
     - 0
     - +25.6 (SS), +7.4 (FF)
     - 0
     - 0
     - 53%
     - ``ninth-run.rst``
   * - tenth run
     - 7c428db
     - ``make signoff`` from a clean clone at f4a80ad (ECO at e167d27), then sign-off with ``--record`` at cbc2ee0: SIGNOFF PASS, release 1.0
     - +8.3
     - 0
     - +26.7 (SS), +7.7 (FF)
     - 0
     - 0
     - 53.6%
     - ``tenth-run.rst``
   * - power-on clear ECO, first route
     - release 1.1 patch at 1b4819c
     - ECO on the tenth run's database, a gate at each of the 3,984 D pins; detailed route stopped after five iterations (5,766 markers, most on the S5 gates at the key SRAMs' pin faces)
     - +8.3 (global route)
     - 0
     - -32.1 (SS), -16.8 (FF), before repair
     - 0
     - 5,766 (stopped)
     - not measured
     - ``por-clear-eco.rst``
   * - power-on clear ECO, fourth route
     - release 1.1 patch at dc4b698
     - the same with S5 cleared through its select and the key SRAM read after the walk; detailed route of the 6,106 changed nets ended clean in its resumed fifth session; the first timing ECO round then read -590.5 ps at SS on the clear trees (1.2 ns slew at their top buffers) and was stopped
     - -590.5 (extracted)
     - not measured
     - -57.1 (SS), -76.3 (FF), before repair
     - 0
     - 0
     - not measured
     - ``por-clear-eco.rst``
   * - power-on clear ECO, fifth edit
     - release 1.1 patch at dc4b698, stage at 78842a9
     - the same with BUFx16f tree roots and S5's select gated on 55 nets; route, two timing ECO rounds, finishing and GDS in the main checkout; ``signoff run signoff/kse_por_clear.toml --record``: SIGNOFF PASS; the scan shift simulation then failed P1 (the walk's read repeated in a shift), fixed in the sixth edit
     - +6.9
     - 0
     - +17.3 (SS), +8.0 (FF)
     - 0
     - 0
     - 54.8%
     - ``por-clear-eco.rst``
   * - power-on clear ECO, sixth edit
     - release 1.1 patch at 30aaeff
     - the fifth edit with the walk's read gated by the scan lock; detailed route clean in its third session; the first timing ECO round stopped in ``repair_design`` with RSZ-0074 on a clear tree net
     - +3.0 (after the round's SLVT swap, extracted)
     - 0
     - -17.9 (SS), -11.1 (FF), before repair
     - 0
     - 0
     - not measured
     - ``por-clear-eco.rst``
   * - power-on clear ECO, sixth edit, checked marker step
     - release 1.1 patch at 30aaeff, stage at ba74185
     - the sixth edit from its route with the marker step's guide check, in the main checkout at 53f4a67; route clean in three sessions, two timing ECO rounds, finishing and GDS; ``signoff run signoff/kse_por_clear.toml --record`` failed frozen placement and the cells_moved goal on one resized cell (``_68811_``), now listed; then ``signoff run signoff/kse_por_clear.toml`` at 4ada6e7: SIGNOFF PASS, 31 checks with the record
     - +8.3
     - 0
     - +16.3 (SS), +8.7 (FF)
     - 0
     - 0
     - 54.8%
     - ``por-clear-eco.rst``
   * - release 1.1 run
     - 06dc02d (release 1.0 and the release 1.1 patch)
     - ``make signoff CORES=6`` in a clean clone, uninterrupted, 311 minutes: ``kse`` rebuilt with the tenth run's final DEF, SIGNOFF PASS with 29 checks; the ECO rebuilt the sixth edit's final DEF, ``kse_por_clear`` SIGNOFF PASS with 31 checks; every own check passed on both; ``--release`` passed on both
     - +8.3
     - 0
     - +16.3 (SS), +8.7 (FF)
     - 0
     - 0
     - 54.8%
     - ``release-1.1.rst``
   * - release 2.0 at c9e8152
     - 954cc97 (release 2.0)
     - synthesis to detailed route at 954cc97 and two ECO rounds with the late port registers lifted at c9e8152, in the main checkout; ``signoff run signoff/kse.toml --record``: SIGNOFF PASS, 29 checks; every own check passed; superseded by the RTL change that followed, so no commit hands it off
     - +22.6
     - 0
     - +24.4 (SS), +9.3 (FF)
     - 0
     - 0
     - 51.06% at placement
     - ``release-2.0-c9e8152.rst``
   * - release 2.0 mended, first layout
     - d258ecc
     - ``make place`` and ``make final`` in the main checkout from an empty ``build/``, one ECO round mending (29 late port registers lifted), the second with nothing to mend; ``signoff run signoff/kse.toml``: every check passes its own items but the record (power 58.2 mW against 56.7 mW recorded, one exception fewer); every own check passes; views written and read
     - +12.7
     - 0
     - +21.8 (SS), +9.2 (FF)
     - 0
     - 0
     - 54.6%
     - ``release-2.0-mended.rst``
   * - release 2.0 clean run
     - 80b4aa1
     - ``make signoff CORES=8`` in a clean clone, started again at detailed routing after an out-of-memory stop; the same layout as the first layout of this RTL, byte for byte; the run was stopped in the metal-only change's DRC draws, which were finished by hand; ``signoff run --record`` and ``--release``: SIGNOFF PASS for ``kse`` and ``kse_metal_rev1`` (30 checks each at ``--release``)
     - +12.7
     - 0
     - +21.8 (SS), +9.2 (FF)
     - 0
     - 0
     - 54.6%
     - ``release-2.0-clean.rst``
   * - release 2.0, held command waits
     - 952c5c3
     - ``make signoff CORES=8`` in a clean clone from 1fd4cea, the lookup mend for waiting commands; the second ECO round stopped on RSZ-0074 twice and the rounds were changed to time their changed nets on placement estimates; sign-off: SIGNOFF FAIL for ``kse`` and ``kse_metal_rev1`` on signal slew (52 pins over 320 ps at SS) and one clock pin (70.4 ps at TT)
     - +17.7
     - 0
     - +27.1 (SS), +8.7 (FF)
     - 0
     - 0
     - not read
     - ``release-2.0-held-waits.rst``
   * - release 2.0, held command waits, second run
     - 30c85d0
     - ``make signoff CORES=8`` in a clean clone from d641f65, brought forward to 30c85d0 before the ECO (rounds on global route estimates, unwiring of nets with pins outside the fresh global route, clock buffers for slow register clock pins); routing ran a third time after two makes were stopped; sign-off: SIGNOFF FAIL for ``kse`` on signal slew alone (37 pins over 320 ps at SS), 29 checks passed
     - +5.1
     - 0
     - +25.5 (SS), +7.5 (FF)
     - 0
     - 0
     - 55.1%
     - ``release-2.0-held-waits-2.rst``
   * - release 2.0, held command waits, third run
     - 7e63a9e
     - ``make build/kse/7_route.spef CORES=8`` in a clean clone at 686994f, then the clone brought forward to 7e63a9e (ECO rounds that size slow nets' drivers and split far loads on the extracted wires, a third round) and ``make signoff CORES=8``; the first make at c513bc8 stopped in the ECO on EST-0104; slow pins on the extracted wires 62, 6 and 3 at the three rounds; ``signoff run --only electrical,slack``: SIGNOFF FAIL on signal slew (3 pins over 320 ps at SS, one net driven by a scan flop), slack passed; the full sign-off had not ended at the record
     - +3.7
     - 0
     - +9.2 (worst, FF)
     - 0
     - 0
     - not read
     - ``release-2.0-held-waits-3.rst``

Records of work on a finished layout, outside the table:

* ``grid-and-ir.rst``: the grid's track share and static drop over the runs.
* ``views-read.rst``: the eighth run's hand-off views read as a top level
  would, against the block's sign-off.
