Grid track share and static IR drop
===================================

Both figures come from the second full pass (``runs/second-pass.rst``), on
its final database. The track share is from ``make check-grid-share``, and
the drop from the ``ir`` check of ``signoff run signoff/kse.toml``, static,
at the workload's 56.8 mW, with each rail fed at the 218 edge points that
``signoff/kse_power.toml`` lists.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - M6 tracks under the grid
     - at most 25%
     - 24.2%
   * - M7 tracks under the grid
     - at most 25%
     - 24.4%
   * - Static drop on VDD
     - at most 3%
     - 3.51% (24.5 mV, worst at ``clkbuf_1_0_0_clk``, 91.4 um, 50.0 um)
   * - Static drop on VSS
     - at most 3%
     - 3.47% (24.3 mV, worst at ``clkbuf_5_10_0_clk_regs``, 71.9 um, 24.8 um)

The drop is the same 3.1 to 3.6% that the design review found under the key
SRAMs before the dense M5 straps and the four-edge feeds were added (R12),
so those measures have not brought it under the limit. Both worst points lie
in or beside the key SRAM columns, far from every edge feed. The grid
already uses almost all of its share of M6 and M7, so the next step is more
feed points, or wider M5 straps over the SRAM columns, not more M6 or M7.
The power figure includes 41.8 mW of SRAM power from the SRAMs' typical-only
view and is an estimate.
