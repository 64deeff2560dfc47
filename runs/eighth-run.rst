Eighth run: a clean rebuild to sign-off
=======================================

Run: ``make signoff CORES=6`` in a fresh clone at commit 4e5081d, with
``build/`` empty, so every stage from the platform copy and synthesis to
the GDS ran from committed files. The thread counts are the flow's pinned
ones (``FLOW_CORES=4`` up to placement, ``TREE_THREADS=14`` for the tree
and routing, ``ECO_THREADS=8`` for extraction, the ECO and finishing). The
whole target took 1 h 46 min of wall time, sign-off and the project's own
checks included. Sign-off then ran again in the main checkout on this
run's layout, with the lock check and ``--record``, at commit cb90d94,
whose bench adds the PIN sweep to ``test=commands``.

Stage times
-----------

From ``build/kse/logs/*.time``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (GB)
   * - floorplan, grid, scan swap
     - 59
     - 1.0
   * - placement
     - 505
     - 1.2
   * - clock tree
     - 341
     - 1.4
   * - routing
     - 2,387
     - 28.3
   * - ECO, first round (repair, then three detailed-route sessions)
     - 150 + 1,354
     - 2.8, 10.9
   * - ECO, second round (flavour swap only)
     - 59
     - 1.8
   * - finishing
     - 74
     - 2.2

Repeatability
-------------

The placed and tree databases are byte for byte those of the sixth run,
and the routing stage printed the same slack after global routing and
after every repair. Its globally routed database differs all the same (8
bytes longer), and the detailed router's counts differed from the first
iteration on (28,260 markers against 28,242). Routing is therefore not
repeated exactly even at the same thread count, and each clean rebuild
gives its own routed layout. This one left one router marker, at the
west tag SRAM spot of ``runs/seventh-run.rst``, where the sixth run left
two.

Later rebuilds do not bear out the general statement above. A clean
rebuild of release 1.0 at e976c57 on another machine gave the tenth run's
figures to the tenth of a ps, and a clean clone at 4df3f4f on this machine,
at the pinned thread counts, printed the tenth run's marker count after
each of the detailed router's 54 iterations and wrote a final DEF and
netlist equal to the tenth run's (the Teramo-KSE README, Status). The difference
seen here began in the globally routed database, ahead of the detailed
router, and its cause was not found.

ECO
---

.. list-table::
   :header-rows: 1

   * - Step
     - SS setup WNS (ps)
     - SS setup TNS (ps)
     - Hold WNS SS / FF (ps)
   * - first round, extracted routing-stage database
     - -73.7
     - -1,944
     - +10.3 / -10.6
   * - after the flavour swap (386 cells)
     - -3.4 (5 endpoints)
     - -14.1
     - +3.4 / -10.6
   * - after the routed repair, on estimates
     - +9.6
     - 0
     - +25.1 / +10.0
   * - second round, extracted first-round database
     - +5.2 (5 endpoints under 10 ps)
     - 0
     - +23.2 / +6.4
   * - after the second round's swap (44 cells)
     - +10.1
     - 0
     - +23.2 / +6.4

The first round moved ``u_tag_store.s3_match[0]`` 0.810 um west, off the
VSS via stack at its marker, added 275 cells and routed 546 nets again.
Its detailed route stopped twice with DRT-1231, on the same scan enable
pins as in the sixth and seventh runs, and the third session ended with
no marker.

Sign-off
--------

In the clone (no lock to compare there): **SIGNOFF PASS kse: 28 passed;
not applicable: lock, frozen, antenna, rebuilt, levels, faults**, the
record check passing against the seventh run's figures. The project's own
checks all passed.

In the main checkout at commit cb90d94: **SIGNOFF PASS kse: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record**, with the
lock compared, the figures then recorded in ``runs/signoff.csv``. With
``--release`` at commit 5f4a0cc: **SIGNOFF PASS kse: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults**.

From ``build/signoff/full/report.json`` of the clone:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup, func, SS / TT / FF
     - +11.0 ps (``ikey_key[14]`` to ``u_gcm.key_changed``) / +144.7 / +207.7 ps
   * - hold, func, SS / TT / FF
     - +23.2 / +14.5 / +6.4 ps
   * - port registers from the mean arrival, clk at SS
     - 48.8 ps (at most 58.8), none over
   * - clock-pin slew at TT
     - 35.4 ps (at most 60)
   * - Liberty slew, capacitance at SS
     - 286.1 ps (at most 320), 12.9 fF (at most 23.04)
   * - static IR drop, VDD / VSS
     - 2.80% / 2.61% (at most 3%)
   * - power, TT, bench workload
     - 56.93 mW
   * - routing
     - no rule violation, open or short; nothing above M7
   * - SLVT share
     - 9.4% of 57,446 logic cells
   * - utilization
     - 53.1%

``make views`` on this layout: the clock to ``xts_rsp_valid`` at the
smallest load reads 173.2 ps in the SS model and 104.6 ps in the FF model.
