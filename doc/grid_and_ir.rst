Teramo-KSE grid track share and IR drop
=======================================

The block's power grid has M1 and M2 rails on every row, M5 straps over the
core and dense M5 straps over the SRAMs, and M6 (horizontal) and M7
(vertical) straps of 0.544 um in a VDD and VSS pair every 5.632 um. It is fed
at the ends of the M7 straps on the north and south edges and of the M6
straps on the west and east edges, which are the supply pins of the abstract.
The figures below are from the tenth run's final layout, release 1.0 at
commit 5a70e8f (``runs/tenth-run.rst``). Release 1.1 (commit 4ade680) keeps
that grid and measured the same shares, with a drop of 2.85% on VDD and
2.70% on VSS (``runs/release-1.1.rst``). Release 2.0's layout, signed off
in its clean run, measured the same shares and a drop of 2.84% on VDD and
2.66% on VSS at 58.2 mW (``runs/release-2.0-clean.rst``; the same layout as
``runs/release-2.0-mended.rst``).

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
     - 2.84% (19.9 mV)
     - ``clkbuf_5_11__f_clk_regs``, (91.7, 58.1) um
   * - Static drop on VSS
     - at most 3%
     - 2.69% (18.8 mV)
     - ``clkbuf_mend_36``, (96.0, 52.9) um

A track counts as taken where a minimum-width wire on it would break the
wide-metal spacing to a strap. The share is measured by ``make check-grid-share``
(``scripts/check_grid_share``) on cuts across the whole die, and the worst
cut is given. The drop is sign-off's static analysis at 0.7 V with the
workload's power (56.7 mW in all). Both hot spots lie in the channel between
the key SRAM columns.

The drop takes each SRAM's power from its typical-only Liberty view and adds
5 mW for a key SRAM and 0.6 mW for a tag SRAM, which is more SRAM power than
the specification's 5 and 0.6 mW a macro in all. The drop figures are
therefore estimates. The chip's own drop up to the block's pins adds to them,
as the integration notes explain under Power.
