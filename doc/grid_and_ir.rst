Teramo-KSE grid track share and IR drop
=======================================

The block's power grid has M1 and M2 rails on every row, M5 straps over the
core and dense M5 straps over the SRAMs, and M6 (horizontal) and M7
(vertical) straps of 0.544 um in a VDD and VSS pair every 5.632 um. It is fed
at the ends of the M7 straps on the north and south edges and of the M6
straps on the west and east edges, which are the supply pins of the abstract.
The figures below are those of the layout that the hand-off views come
from: the layout of commit 80b4aa1, the last one signed off
(``runs/release-2.0-clean.rst``). Its RTL lacks the held command waits of
this commit's RTL, whose own layouts are not signed off; the grid and the
floorplan are the same in both.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - Figure
     - Limit
     - Measured
     - Where
   * - M6 tracks under the grid
     - at most 25%
     - 24.2% (517 of 2,135)
     - worst cut, 20.5 um from the west edge
   * - M7 tracks under the grid
     - at most 25%
     - 24.4% (781 of 3,200)
     - worst cut, 13.7 um from the south edge
   * - Static drop on VDD
     - at most 3%
     - 2.84%
     - sign-off's IR check
   * - Static drop on VSS
     - at most 3%
     - 2.66%
     - sign-off's IR check

A track counts as taken where a minimum-width wire on it would break the
wide-metal spacing to a strap. The share is measured by ``make check-grid-share``
(``scripts/check_grid_share``) on cuts across the whole die, and the worst
cut is given. The drop is sign-off's static analysis at 0.7 V with the
workload's power (58.2 mW in all); the run record gives no hot-spot
location for it.

The drop takes each SRAM's power from its typical-only Liberty view and adds
5 mW for a key SRAM and 0.6 mW for a tag SRAM, which is more SRAM power than
the specification's 5 and 0.6 mW a macro in all. The drop figures are
therefore estimates. The chip's own drop up to the block's pins adds to them,
as the integration notes explain under Power.
