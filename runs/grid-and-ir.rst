Grid track share and static IR drop
===================================

The grid has M1 and M2 rails on every row, M5 straps across the core and
dense M5 straps over the SRAMs, and M6 (horizontal) and M7 (vertical)
straps of 0.544 um, a VDD and VSS pair every 5.632 um. It is fed at the
ends of the M7 straps on the north and south edges and of the M6 straps on
the west and east edges, at the points that ``signoff/kse_power.toml``
lists. The track share is from ``make check-grid-share`` and the drop from
the ``ir`` check of ``signoff run signoff/kse.toml``, static, at the
workload's power.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Second pass
     - Third pass
   * - M6 tracks under the grid
     - at most 25%
     - 24.2%
     - 24.2% (same grid)
   * - M7 tracks under the grid
     - at most 25%
     - 24.4%
     - 24.4% (same grid)
   * - Static drop on VDD
     - at most 3%
     - 3.51% (24.5 mV at 91.4, 50.0 um)
     - 3.69% (25.8 mV at 91.4, 51.0 um)
   * - Static drop on VSS
     - at most 3%
     - 3.47% (24.3 mV at 71.9, 24.8 um)
     - 3.42% (23.9 mV at 91.4, 49.7 um)

Both passes used the grid with 0.12 um core M5 straps, and the worst points
lie in the channel between the key SRAM columns, where the clock tree runs,
and under the SRAMs. The power was 56.8 mW (second pass) and 57.5 mW (third
pass), 41.8 mW of it in the SRAMs. Sign-off takes each SRAM's power from its
typical-only Liberty view (about 2.4 mW) and adds the limits' 5.0 mW for a
key SRAM and 0.6 mW for a tag SRAM, so these figures are estimates, and they
rest on more SRAM power than the specification's 5 and 0.6 mW.

An own static analysis of the second pass's final layout (OpenROAD's psm,
with sign-off's layer resistances, power and feed points, so an estimate)
reproduced sign-off's 3.51% and 3.47% and then compared grids:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD, sign-off's SRAM power
     - VSS, sign-off's SRAM power
     - VDD, 5 and 0.6 mW a macro
     - VSS, 5 and 0.6 mW a macro
   * - 0.12 um core M5 (second and third pass)
     - 3.51%
     - 3.47%
     - 2.60%
     - 2.71%
   * - 0.6 um core M5 (commit 3bb52eb)
     - 2.87%
     - 2.72%
     - 2.13%
     - 2.28%
   * - 0.6 um core M5, channel pair, 0.504 um tag SRAM straps, 1.0 um halo below the SRAMs (commit f81e7e5)
     - 2.66%
     - 2.49%
     - 1.91%
     - 1.78%

The VSS hot spot under the SRAMs was a gap in the grid: a 1.08 um halo ended
on the VSS rail of the last row beneath each SRAM, and pdngen left 43 um of
that rail without a via to M5. The grid of commit f81e7e5 blocks 26% of the
M5 tracks in the core and 27% in the channel, where signals used 60 to 68% of
them in the second pass, so its routing cost has still to be seen in a full
run. The feed points were also written again from the grid database, since
the list in use had been written for an earlier outline.

Sixth run
---------

The grid of commit f81e7e5 went through the sixth run (``runs/sixth-pass.rst``)
at the frozen outline, with the feed points written again for it (218 for
VDD, 226 for VSS). Sign-off's static analysis read 2.80% (19.6 mV, at
``delaybuf_10_clk``, (91.7, 78.6) um) on VDD and 2.61% (18.3 mV, at
``wire13659``, (91.7, 65.3) um) on VSS at 56.9 mW, both within the 3%
limit; both hot spots lie in the channel between the key SRAM columns. These
figures take sign-off's SRAM power, which is the Liberty view's plus the
limits' 5.0 and 0.6 mW a macro, and are estimates. The grid held 24.2% of
the M6 and 24.4% of the M7 tracks (``make check-grid-share``), global
routing ended with no overflow, and detailed routing left two markers, one
of them beside a VSS via stack at the west tag SRAM (the ECO's route kept
that one).

Seventh and eighth runs
-----------------------

The grid is unchanged. The marker beside the VSS via stack at the west tag
SRAM, and the one in the channel between the key SRAM columns, now go by
the ECO, which moves the scan flop under the stack along its row
(``runs/seventh-run.rst``). On the eighth run's clean rebuild
(``runs/eighth-run.rst``) sign-off read 2.80% (19.6 mV, at
``delaybuf_10_clk``) on VDD and 2.61% (18.3 mV, at ``wire13659``) on VSS at
56.9 mW, the same hot spots as before and estimates for the same reason,
and the grid held 24.2% of the M6 and 24.4% of the M7 tracks.
