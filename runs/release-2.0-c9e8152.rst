Release 2.0 layout at c9e8152
=============================

This run laid out release 2.0's RTL (ID 0x4B53_4520, with the spare cells and
the metal revision tie pairs) in the main checkout, from the synthesis stage
at commit 954cc97 and the ECO and finishing stages at c9e8152. Sign-off then
ran on it with ``signoff run signoff/kse.toml --record``. It was not a
``make signoff`` from a clean checkout. Its databases and logs are no longer
available, so the lines below were copied from the logs while they existed,
and the checks that were not copied cannot be read again. The RTL was then
changed for four defects at the ports, so no commit hands off this layout.

Cause and fix
-------------

The first layout of this RTL failed the port-register check at 73.8 ps from
the mean clock arrival, against 58.8 ps: 59 registers of 7 clock leaves
(``clknet_leaf_0/1/3/4/5/6/10_clk_regs``) were late. The ECO stage now lifts a
leaf whose port registers are more than 50 ps late onto a new BUFx12 fed from
the latest net up its clock path that is one buffer delay ahead of the mean
(54ca48f). On the routed database the first ECO round lifted none, because
the arrivals were read before the design was timed again after the early
registers' clock buffers. The stage now times the design again before the
walk (c9e8152), and round 1 moved the 59 registers to 7 lift buffers on
``clknet_5_14__leaf_clk_regs``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 49,282 cells, 7,781 flops, 28 clock gates, cell area 6,434.9 um2, SLVT 9.3%
   * - scan swap
     - 7,072 scan flops, 704 secret and 5 lock flops plain, chains 0 to 14 of 465 to 466 flops
   * - spares
     - 507 cells in 39 clusters, every logic cell within 18.63 um of a cluster centre (bound 20 um)
   * - placement
     - 57,465 instances, utilization 51.06%, WNS -88 ps (estimate)
   * - clock tree
     - setup +5.6 ps SS, hold +15.7 ps SS and +10.0 ps FF, port registers worst +98.0 ps (estimates)
   * - detailed route
     - 4,715 s at 14 threads, 36.6 GB peak, 0 markers
   * - ECO round 1
     - before: setup -190.9 ps SS; 633 SLVT swaps, 43 clock buffers for early port registers, 59 late port registers lifted, 465 cells added, 818 nets rerouted (2,689 s)
   * - ECO round 2
     - port registers within -49.3 ps; 93 hold cells added, 186 nets rerouted, no marker
   * - finish (flow's own timing)
     - setup +22.6 ps SS and +120.5 ps FF, hold +24.4 ps SS and +9.3 ps FF, clock-pin slew 36.8 ps (``clk``) and 22.0 ps (``clk_cfg``)

Sign-off gave SIGNOFF PASS with 29 checks passed, and frozen, antenna,
rebuilt, levels and record not applicable. Its recorded figures are the
``kse`` rows of ``runs/signoff.csv`` (setup +22.6 ps, hold +9.3 ps, power
56.65 mW, wire 595,615 um, 49,278 cells at synthesis). The rtl check passed
with the note "not a full proof: 10 of 24863 compare points rest on 20000
random cycles" (two bits of the GHASH accumulator and bit 2 of each miss
entry's fail status), after 64 random runs with no difference.

The project's own checks (``make -k check-own``) all passed on it: the scan
shift simulation locked and unlocked, the scan clear, the four-state reset
check, the SLVT share (8.9% of 61,126 logic cells), the grid share (M6 24.2%,
M7 24.4%), the GDS layers and keep-out, the abstract, the key register
trace, and the spares check.

The metal revision on this layout changed M1 to M4 and V1 to V3 only (4 nets
rerouted, no component changed), and its sign-off, ``signoff run
signoff/kse_metal_rev1.toml --record``, wrote the ``kse_metal_rev1`` rows of
``runs/signoff.csv``. Its verdict line was not copied, so it is not known
here.

Not done on this layout: the hand-off views and their reading at a top, the
extra DRC draws, and a ``make signoff`` from a clean checkout.
