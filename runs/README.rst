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
