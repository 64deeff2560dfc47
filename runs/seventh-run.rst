Seventh run: the ECO on sign-off's port reference, cells moved off the via stacks
==================================================================================

Run: the sixth run's databases up to routing (``7_route.odb``, its SPEF and
the router's report ``route_drc.rpt``, from ``runs/sixth-pass.rst``), copied
into a fresh clone with the flow of commit 36c7255, and from there
``make build/kse/9_eco.odb`` and ``make signoff`` at ``CORES=8`` and
``FLOW_THREADS=8``. Synthesis, floorplan, grid, placement, tree and routing
are unchanged since the sixth run, so the stages up to routing were not run
again. The flow now pins these counts (``TREE_THREADS=14`` for the tree and
routing stages, as in the sixth run, and ``ECO_THREADS=8`` for extraction,
the ECO and finishing), so ``make signoff`` repeats them. Sign-off then ran
again in the main checkout, with the lock check,
``--record`` and an empty ``signoff/pending`` at commit 36c7255 plus the
record commit that follows it.

Why the ECO read setup 6 ps better than sign-off
-------------------------------------------------

The sixth run ended at setup -1.0 ps (sign-off) on ``dram_wready`` into
``u_dram_axi.dram_wdata``, where the ECO's last round had read +5.0 ps on
the same database. Three SPEFs of that final database were tried in a
one-corner STA session with the flow's SDC: the flow's own
(``6_final.spef``), sign-off's ``parasitics/SS.spef``, and one extracted
with each cut layer given the platform's via resistance. The three files
have the same size and differ only in their date line, so the extraction
was not the cause. With the SDC read ahead of the SPEF, as every flow
script did, the session read -29.8 ps; with the SDC read after it, it read
-1.05 ps (TNS -2.70 ps) on each SPEF, sign-off's figures.

The SDC's port budgets take as reference the register nearest the mean
clock arrival (``at_mean_arrival``), and that register is chosen when the
SDC is read. Read ahead of the parasitics, the choice is made on a tree
without wires, and the reference can sit several picoseconds away from the
mean of the extracted tree. The ECO, the finishing stage and the views now
read the SDC after the SPEF (commit 36c7255). The routing stage still reads
it ahead of its global-route estimates; see the last section.

Router markers at the via stacks
--------------------------------

Both markers that the routing stage left are M3 spacing between VSS and a
scan enable net, 14 nm from the M3 pad of a VSS via stack from M2 to M5:

* ``net8285`` at (13.212, 10.817) um, over ``u_tag_store.s3_match[0]``
  (SDFHx1, R0, at x 12.312 um), whose row runs under the stack at x 12.960
  to 13.560 um beside the west tag SRAM;
* ``net8227`` at (93.888, 86.369) um, over
  ``u_spill_ctrl.g_spill[1].block_q[84]`` (SDFHx1, MX, at x 93.366 um), in
  the channel between the key SRAM columns, under the stack at x 93.600 to
  94.200 um.

The flop's scan enable pin is an M1 bar along its VSS rail, 0.211 to 1.229
um into the cell, and the stack covers the middle of it. The router's
access via lands beside the pad, and neither 64 iterations nor routing the
net again in the ECO cleared the marker. The ECO now reads the router's
report of its input database, and for each marker between a supply and a
signal net moves the signal net's cell nearest the marker to the nearest
sites, within 100 sites and 20 rows, where no via from M2 up stands on
either of its rails (two sites of clearance on each side). Where no such
sites are free, it takes the nearest ones where only cells without a scan
enable pin stand, and legalization moves those aside. The moved cell's nets
and those of the cells that gave way are routed again.

This run: ``s3_match[0]`` moved 0.810 um west; ``block_q[84]`` moved
1.242 um west and one row down, and three cells without a scan enable
(``_47967_``, ``load_slew14885``, ``load_slew14887``) gave way by up to
1.5 um. The ECO's detailed route ended with no marker.

ECO rounds
----------

From ``build/kse/logs/8_eco.log`` and ``9_eco.log``:

.. list-table::
   :header-rows: 1

   * - Step
     - SS setup WNS (ps)
     - SS setup TNS (ps)
     - Hold WNS SS / FF (ps)
   * - first round, extracted routing-stage database
     - -74.2
     - -2,033
     - +10.3 / -10.6 (23 endpoints at FF)
   * - after the flavour swap (442 cells to SLVT, 8 rounds)
     - -3.7 (5 endpoints)
     - -15.4
     - +3.2 / -10.6
   * - after the routed repair, on estimates
     - +10.4
     - 0
     - +25.7 / +10.0
   * - second round, extracted first-round database
     - +10.0
     - 0
     - +25.7 / +7.2

The routed repair added 277 cells (69 buffers on 42 slew nets, 6 hold
buffers, the rest from setup repair) and resized or moved 12, and 556 nets
lost their wires. Its detailed route took three sessions (2,397 s at 8
threads, 11.2 GB peak): the first two stopped with DRT-1231 on the scan
enable pins of ``u_gcm.u_ghash.accumulator_q[12]`` and
``u_key_store.g_stripe[0].key_q[111]``, the same two pins as in the sixth
run, and the third ended with no marker. ``accumulator_q[12]`` sits under
a VDD stack on one rail and a VSS stack on the other. The second round
found no endpoint under 10 ps, no hold, slew or capacitance miss and no
marker, and wrote the database unchanged.

Sign-off
--------

``signoff run signoff/kse.toml --record`` in the main checkout on this
run's final layout: **SIGNOFF PASS kse: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record** (record is not applicable on a
run that writes it). Figures from ``build/signoff/full/report.json``:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup, func, SS / TT / FF
     - +9.0 ps (``ikey_key[148]`` to ``u_gcm.key_changed``) / +146.4 / +210.9 ps
   * - hold, func, SS / TT / FF
     - +25.7 / +16.2 / +7.2 ps
   * - port registers from the mean arrival, clk at SS
     - 48.2 ps (at most 58.8), none over
   * - clock-pin slew at TT
     - 35.6 ps (at most 60)
   * - Liberty slew, capacitance
     - 287.1 ps (at most 320), 12.9 fF (at most 23.04) at SS
   * - static IR drop, VDD / VSS
     - 2.80% / 2.61% (at most 3%)
   * - power, TT, bench workload
     - 56.93 mW
   * - routing
     - no rule violation, open or short; nothing above M7
   * - cells (buffers and ties aside)
     - 43,281

With the figures recorded, ``signoff run signoff/kse.toml --release`` (the
release bars, where nothing may be open) gave **SIGNOFF PASS kse: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults**, the
record check among those passed.

Sign-off's DRC deck runs on a draw of 59 of the die's 294 windows. Three
more draws (``signoff run signoff/kse.toml --only drc --seed N`` for N = 11,
12 and 13, each with its own ``--out``) passed as well, so four draws of 59
windows have been read, not the whole die.

The project's own checks (``make check-own``, run by ``make signoff`` in
the clone) all passed: the scan shift through the 16 chains (the 704
secret flops hold their values over 529 shift cycles, and no 32-bit word
of the internal key reaches a ``scan_out``), the four-state reset check on
the synthesised netlist, the SLVT share (9.4% of 57,448 logic cells), the
grid share of M6 and M7 (24.2% and 24.4%) and the GDS layers and keep-out.
``make views`` wrote the hand-off views; the clock to ``xts_rsp_valid`` at
the smallest load reads 173.0 ps in the SS model and 104.5 ps in the FF
model.

Excerpt of the run's console output::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 249 s
   PASS  routing      7 of 7 items passed, 458 s
   PASS  ir           2 of 2 items passed, 652 s
   PASS  clocks       16 of 16 items passed, 705 s
   PASS  drc          3 of 3 items passed, 794 s
   SIGNOFF PASS kse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

What this run leaves open
-------------------------

* The routing stage reads the SDC before it has any parasitics, so its
  repairs time the port paths against a reference register chosen on a
  tree without wires. A trial of the routing stage with the SDC read after
  the global-route estimates ran beside this one, on the sixth run's tree
  at 6 threads, and came out worse, so the flow keeps the old order:

  .. list-table::
     :header-rows: 1

     * - Routing stage
       - SDC read ahead (sixth run)
       - SDC read after the estimates (trial)
     * - global route, before repair: SS setup / FF hold (ps)
       - -292.1 / -13.1
       - -251.6 / -54.5
     * - after the last repair, on estimates: SS setup WNS (TNS) (ps)
       - -19.3 (-166)
       - -105.2 (-5,452)
     * - extracted, at the ECO: SS setup WNS (TNS) (ps)
       - -74.2 (-2,033)
       - -135.6 (-10,205)
     * - after the flavour swap (ps), endpoints
       - -3.7, 5
       - -73.2, 47

  In the trial, the last repair step's legalization and incremental route
  took setup from -33.1 to -105.2 ps. Its ECO added 489 cells and routed
  961 nets again, stopped three times on pins without access point, and
  its fourth session left 2 markers where its input had none; it was
  stopped there to free the cores for a clean rebuild.
* The ECO's detailed route still stops on the same two scan enable pins
  (DRT-1231) before it routes clean, at about ten minutes a stop.
* Hold at FF (+7.2 ps) and setup at SS (+9.0 ps) are thin; the block has
  no margin left for a top level's flat timing.
