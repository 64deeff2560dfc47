Tenth run: the scan lock signed off
===================================

Run: ``make signoff CORES=6`` in a fresh clone at commit f4a80ad, with
``build/`` empty, so every stage from the platform copy and synthesis to the
GDS ran from committed files. Before its ECO stage began, the clone moved to
e167d27, which changes only ``flow/eco.tcl``; no stage that had run reads it.
The flow's thread counts are the pinned ones. The clone's own sign-off was
stopped, because its ``runs/signoff.csv`` held the eighth run's figures and
the record check would fail on the timed endpoint count that the scan lock
changed. Sign-off then ran in the main checkout on this layout:
``signoff run signoff/kse.toml -j 9 --record`` at commit cbc2ee0, which
gave SIGNOFF PASS with 28 checks (record not applicable on the run that
writes it), and ``--release`` at 5a70e8f, whose result is below.

Against the ninth run it carries two fixes: the reset AND cell keeps an
input buffer from each port (``electrical`` now passes: ``0 ports meet
logic with no buffer or pad between``), and the ECO gives each port
register more than 50 ps ahead of sign-off's mean a clock buffer of its
own. The first ECO round found 12, all pinned bits of the tag store up to
54.8 ps early, and the second round found none. Sign-off's worst port
register is now a late one, ``u_regs.cfg_ack_rdata[22]`` at +51.5 ps.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (GB)
   * - floorplan, grid, scan swap
     - 67
     - 1.0
   * - placement
     - 525
     - 1.2
   * - clock tree
     - 319
     - 1.4
   * - routing (two markers left)
     - 3,051
     - 33.0
   * - ECO, first round (swap, 12 clock buffers, two cells moved off the
       supply via stacks, one route session)
     - 168 + 667
     - 2.9, 11.5
   * - ECO, second round (one route session)
     - 135 + 592
     - 2.8, 11.1
   * - finishing
     - 85
     - 2.3

Every detailed route of the ECO ran in one session, with no DRT-1231 stop,
and left no marker.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tenth run
     - Limit
   * - Setup WNS at SS / TT / FF
     - +8.3 / +91.5 / +118.9 ps
     - >= 0
   * - Worst setup path at SS
     - ``rst_por_n`` to the clock gate of H
     -
   * - Hold WNS at SS / TT / FF
     - +26.7 / +15.3 / +7.7 ps
     - >= 0
   * - Port registers from the mean at SS
     - 51.5 ps
     - at most 58.8 ps
   * - Clock-pin slew at TT
     - 37.2 ps
     - at most 60 ps
   * - Slew and capacitance
     - worst 287.3 ps (limit 320) and 17.3 fF (limit 23.04)
     - each pin's Liberty limit
   * - IR drop VDD / VSS
     - 2.84% / 2.69%
     - at most 3%
   * - Power (TT, workload)
     - 56.69 mW
     -
   * - Utilization
     - 53.6%
     -
   * - Router markers, DRC
     - 0, 0 (59 of 294 windows)
     - 0
   * - Coverage, lines / branches
     - 99.1% / 97.6%
     - 90%
   * - Mutants, all / control
     - 30 of 30 / 19 of 20
     - 85% / 70%

Sign-off excerpt (``build/signoff/full``)::

  PASS  electrical   13 of 13 items passed, 237 s
  PASS  slack        36 of 36 items passed, 237 s
  PASS  clocks       16 of 16 items passed, 715 s
  PASS  drc          3 of 3 items passed, 745 s
  PASS  mutants      2 of 2 items passed, 759 s
  PASS  ir           2 of 2 items passed, 784 s
  SIGNOFF PASS kse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks (``make -k check-own``) all pass on this layout:
the scan shift through all 16 chains after the tester's power-on reset and
walk, and with the lock set every ``scan_out`` low through a full shift of
530 cycles while the internal key is held; the four-state reset check with
``rst_por_n``; SLVT 9.5% of the logic cells; grid share 24.2% (M6) and
24.4% (M7); no shape above M7 and nothing in the keep-out in the GDS; and
in the abstract written by ``make views``, nothing in the keep-out and every
supply pin on a feed point.

The thin margins stay: +8.3 ps of setup, on the path from ``rst_por_n``
through the clear of the secret registers to the clock gate of H, and
+7.7 ps of hold at FF. The DRC deck read its default draw of windows only.
