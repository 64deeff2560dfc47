Sixth run: the frozen outline, the tree out of the SRAMs, routed ECO in fresh sessions
===================================================================================

Run: ``make signoff`` in a fresh clone at commit 8210df9 (the frozen outline),
at ``FLOW_CORES=4``, ``CORES=6`` and, from the tree stage on,
``FLOW_THREADS=14``. Synthesis is that of the frozen RTL with the nonce-gate
fix (commit 12d73f3), and the grid is that of commit f81e7e5 with its feed
points regenerated for the frozen outline. The flow was brought to later
commits before each stage ran; the stages that changed after they had run
were run again from that stage:

* tree stage: commits c9b1ded (buffers out of the SRAMs, late branches fed
  from one level up), 1b015a6 (late gates lifted in up to three rounds) and
  4e16490 (clk_cfg balancing stops once the gap changes sign), each a rerun
  of the tree stage on the same placement;
* routing stage: commit 80472c6 (each repair inside an incremental global
  route), a rerun of the routing stage on the same tree;
* ECO: commits c81fafa to 0ba819e (detailed route in sessions of its own,
  padding, marker round, 20 iterations, 10 ps hold margin, SLVT swap under
  10 ps of setup slack).

Placement
---------

The floorplan took the frozen outline, 204.768 x 136.620 um (the netlist
needs 47.9% of the core at the 48% sum). Placement reached 49.73%
utilization, and setup WNS -117.2 ps (TNS -405 ps) with ideal clocks, on a
32-bit spill counter's carry chain behind a flop with 305 ps of output slew;
the tree stage's repair mends such paths. ``signoff run --early`` passed on
the placed database (lock, placement, exceptions, constrained, sdc), and so
did ``make check-floorplan``.

Clock tree
----------

The fourth pass's sign-off found 42 port registers up to 139.4 ps after the
mean arrival (``u_miss_table.live_q[7]``). The fifth run's tree estimate put
``u_miss_table.open_q[4]`` 95.8 ps after the mean. Its clock path read::

   clkbuf_4_7_0_clk_regs   at ( 93.8, 68.0)
   clkbuf_mend_9           at ( 90.9, 57.5)
   clkbuf_mend_8           at ( 53.4, 47.0)
   clkbuf_5_14__f_clk_regs at ( 90.9, 58.3)
   clkbuf_mend_16          at ( 90.9, 46.2)
   clkbuf_mend_15          at ( 54.1, 35.4)
   clkbuf_mend_14          at ( 41.3, 24.3), 8 leaves at x 30 to 50 um

The west key SRAM column spans x 56.2 to 89.7 um. The builder had put the
level 4 and 5 buffers inside it, legalization moved them to its east edge
(x = 90.9 um), away from their registers in the west band, and the slew
repair's repeaters then took the branch across the column three times.

Two steps were added to the tree stage and tried on the fifth run's
placement, outside the flow:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Worst port register from the mean (ps)
     - Latency mean / max (ps)
     - Setup / hold SS / hold FF after the stage (ps)
   * - Fifth run (before)
     - +95.8
     - 414.3 / 510.7
     - +3.7 / +25.0 / +7.4
   * - Buffers out of the SRAMs
     - +61.1
     - 428.0 / 489.8
     - -0.0 / +20.9 / +5.9
   * - and late branches fed from one level up
     - -30.2
     - 403.5 / 437.9
     - +2.4 / +19.4 / +5.9

On this run's placement the same stage found the four command beat gates
79.5 ps after the mean, and 64 ps after their one lift, so late gates are
now lifted in up to three rounds. That rerun then stopped on a fault of the
clk_cfg balancing: with a 9 ps window and 25 ps buffers it put delay
buffers on each tree in turn, the gap swinging between -16.0 and +9.6 ps,
up to its cap of 40; it now stops once a buffer carries the gap past zero.
The tree stage of this run:

.. list-table::
   :header-rows: 1

   * - Point
     - Figure
   * - Buffers moved out of the SRAMs
     - 54, then 57 more after the skew buffers
   * - Late gates lifted (three rounds)
     - 6, 5 and 7 (the beat gates 79.5, 57.8 and 37.7 ps late before each)
   * - Late branches fed from one level up
     - 10
   * - Port registers from the mean, slow corner
     - worst -26.4 ps (``u_miss_table.failed_q[7]``), latency mean 410.0,
       max 442.8 ps
   * - Clock pin slew, slow corner
     - at most 48.1 ps
   * - Setup / hold after the stage's repair
     - +3.4 ps (SS), hold +22.9 ps (SS) and +9.9 ps (FF)

Routing
-------

The first routing stage on this tree repaired on estimates with the global
routes closed, as before. Setup read +40.2 ps after its setup repair, then
-72.4 ps (TNS -1,382 ps) once the 828 hold buffers were legalized and the
incremental global route had run, and the second setup repair, which saw
only 4 endpoints under its 20 ps margin, ended at -49.3 ps (TNS -566 ps)
after its own legalization. The legalization itself moved cells little
(average 0.1 um, at most 6.6 um). The stage was stopped in detailed
routing, and each repair now runs inside an incremental global route
(commit 80472c6):

.. list-table::
   :header-rows: 1

   * - Point (global-route estimates)
     - Repairs with the routes closed: slow setup WNS / TNS (ps)
     - Repairs inside the incremental route: slow setup WNS / TNS (ps)
     - Hold SS / FF (ps), inside the incremental route
   * - Global route
     - -292.1 / -18,681
     - -292.1 / -18,681
     - -3.9 / -13.1
   * - After design rules
     - -154.1 / -15,317
     - -154.1 / -15,317
     - -3.9 / -16.7
   * - After setup repair
     - +40.2 / 0 (before legalization)
     - +37.0 / 0
     - -3.9 / -16.7
   * - After hold repair (828 / 811 buffers)
     - -72.4 / -1,382
     - -30.0 / -438
     - +28.0 / +3.5
   * - After the second repair
     - -49.3 / -566
     - -19.3 / -166
     - +28.0 / +5.3

Detailed routing therefore started with setup 19.3 ps short at global
route, on paths from ``u_lookup.s5_valid_q`` into the spill buffers across
the key SRAMs, and from ``dram_wready`` into the DRAM write data, with weak
drivers on long nets (an AO21x1 into 16.9 fF at 217 ps slew). The ECO is
left to close them.

Global routing ended with no overflow. The detailed router took 58
iterations and left 2 markers, M3 spacing between VSS and a signal net at
(13.2, 10.8) and (93.9, 86.4) um, much as in the fourth pass. The routing
stage took 3,623 s at 14 threads and 26.6 GB.

ECO
---

On the extracted wires, slow setup read -74.2 ps (TNS -1,991 ps, 60
endpoints), hold +10.3 ps (SS) and -10.6 ps (FF, 23 endpoints), with 44
pins over the slew limit.

.. list-table::
   :header-rows: 1

   * - Point
     - Slow setup WNS / TNS (ps)
     - Hold SS / FF (ps)
   * - Extracted, before the ECO
     - -74.2 / -1,991
     - +10.3 / -10.6
   * - SLVT swap, 409 cells in four rounds
     - +0.7 / 0
     - +3.2 / -10.6
   * - Design rules (69 buffers on 42 nets) and hold (35 buffers), estimates on the changed nets
     - +0.7 / 0
     - +25.7 / +10.0

The ECO added 315 cells and took the wires off 612 nets. Its detailed
route, in sessions of its own:

.. list-table::
   :header-rows: 1

   * - Session
     - Outcome
   * - 1
     - DRT-1231 on ``u_gcm.u_ghash.accumulator_q[12]$_DFF_P_/SE``; that
       cell's 5 nets taken off
   * - 2
     - DRT-1231 on ``u_key_store.g_stripe[0].key_q[111]$_SDFF_PN0_/SE`` in
       the first iteration after the initial route; that cell's 5 nets taken
       off
   * - 3
     - routed to 1 marker, then stopped with a Tcl error (STA-0341,
       incomplete command) before writing its result, because
       ``flow/eco_route.tcl`` had been rewritten (commit 669c66b) while the
       session was still reading it
   * - 4 (started by hand with ``flow/eco_route.sh`` on the database that
       session 2 wrote, at commit f8912ce)
     - 1 marker, fewer than the routing stage's 2; written as the result,
       and the marker's signal net taken off for the marker round
   * - 5
     - DRT-1231 again on ``u_gcm.u_ghash.accumulator_q[12]$_DFF_P_/SE``
       (the third stop), so the nets of the 245 cells within 3 um, 412 in
       all, were taken off
   * - 6
     - 2 markers, so the result of session 4 stands

Every stop on a pin without access point so far was on a scan enable pin.
The session-4 route took 1,486 s at 14 threads (11.7 GB), with the marker
round. The one marker left is M3 spacing between VSS and ``net8285`` at
(13.2, 10.8) um, beside the M2 to M5 via stack of VSS where the rows end at
the west tag SRAM; the fourth pass had its marker at the same spot, so it
comes from the grid, not from the router.

Sign-off
--------

``signoff run signoff/kse.toml`` from ``make signoff`` in the clone, on the
session-4 ECO database after the finishing stage: SIGNOFF FAIL, 22 checks
passed. ``ir``, ``clocks`` and ``electrical`` failed only on their pending
rows, which no longer had anything to cover, and ``record`` on the figures
that moved; the rows were removed and the run was repeated with
``--record`` (below). ``lock`` is not applicable in a clone outside the
project's home, which has no locked limits beside it; ``make test`` checks
the lock.

.. list-table::
   :header-rows: 1

   * - Check
     - Sixth run
     - Fourth pass
   * - Setup, SS, func
     - -3.3 ps, 5 of 15,509 endpoints (-6.0 ps in all), ``ikey_key[15]`` to
       ``u_gcm.key_changed``
     - +5.2 ps
   * - Setup, TT / FF
     - +116.1 / +183.0 ps
     - passed
   * - Hold, SS / TT / FF
     - +24.0 / +15.0 / +6.5 ps
     - -7.2 / passed / -8.5 ps
   * - Port registers from the mean, clk at SS / TT / FF
     - 48.9 / 42.5 / 38.9 ps (limit 58.8), none over
     - 139.4 ps at SS, 42 over
   * - Clock pin slew at TT
     - 35.6 ps (limit 60)
     - met
   * - Liberty slew and capacitance
     - met
     - 8 pins up to 399 ps
   * - Static IR drop, VDD / VSS
     - 2.80% (19.6 mV) / 2.61% (18.3 mV), limit 3%
     - 3.06% / within 3%
   * - Power
     - 56.9 mW
     - 58.3 mW
   * - Router markers
     - 1
     - 2
   * - Die
     - 204.768 x 136.620 um (the frozen outline)
     - 204.552 x 136.350 um

The setup miss is an input path: ``ikey_key[15]`` enters at 1,075.9 ps (the
port budget after the tree), passes five hold buffers (three from the tree
stage, one from the routing stage, one from the ECO) on the port's trunk,
then ``input6858``, which feeds both the internal key register
``u_gcm.secret_key_q[15]`` (the hold path, +19.2 ps at FF on this database)
and the compare chain into ``u_gcm.key_changed``. The hold buffers belong on
the branch to the key register, not on the trunk. The third pass had the
same kind of miss on the same compare. Keeping 10 ps of setup in the ECO's
hold repair (commit 401d8dd) left the ECO's choices unchanged (the same 315
cells and slacks) when the ECO was run again on this run's routed database,
so it does not mend this path; the buffers from the earlier stages stay.

The project's own checks (``make check-own``) all passed on this run's
final layout: the scan shift through all 16 chains (7,052 flops, the 704
secret flops unchanged), the reset check, SLVT at 9.3% of the 57,486 logic
cells, the grid at 24.2% of the M6 and 24.4% of the M7 tracks, and no shape
above M7 or inside the keep-out. Coverage, mutants (survivor 25, as before),
the bench, gate-level simulation, equivalence, the RTL comparison, DRC, LVS,
crossings and the grid passed too.

With the stale rows removed, ``signoff run signoff/kse.toml --record`` on
the same layout gave SIGNOFF OPEN: 25 checks passed, ``slack`` and
``routing`` open under their pending rows, and the 19 main figures written
to ``runs/signoff.csv``.

Second ECO round
----------------

The flow now runs the ECO a second time on the first round's routed
database, with that database extracted again (commit 375ca97). On the
sixth run's first-round database this stage's extraction read slow setup
+2.7 ps, where sign-off had read -3.3 ps on the same ``ikey_key``
compare, so the round first ended with nothing to mend. The ECO now acts
on setup endpoints under 10 ps as well (commit 2253113). The second round
then swapped 6 cells to SLVT on the 6 endpoints under 10 ps and changed no
wire; its estimate read +5.0 ps, and the 5 remaining endpoints under 10 ps
had no LVT cell left on their worst paths. Hold stayed at +24.0 ps (SS)
and +6.5 ps (FF) on the extracted wires. Both attempts of the second round
ran by hand, with the commands of its new rule, in the first clone, whose
make could not run meanwhile because the record run was reading its final
layout; the extraction took the rule's ``flow/extract.tcl`` on the
first round's database.

``make signoff`` then finished the second round's database and ran the
sign-off (in a second clone, since the first was busy with the record run):
setup at SS -1.0 ps on 4 endpoints (-2.7 ps in all), now from
``dram_wready`` into ``u_dram_axi.dram_wdata[102..106]``, and every other
figure as after the first round (hold +24.0 / +15.0 / +6.5 ps, port
registers 48.9 ps, IR 2.80% / 2.61%, 56.9 mW, the one router marker). The
``ikey_key`` compare passes. The failing path is all SLVT: ``dram_wready``
enters at 1,031.9 ps, and a BUFx4 (``_70662_``) drives 43.1 fF over ten
loads, 255 ps of slew and 82.8 ps of wire at the far one, the AO32 ahead of
``dram_wdata[106]``. The stage's extraction read that path at +5.0 ps, so
this stage's extraction and sign-off's differ by about 6 ps here; a larger
ECO margin or a repair that splits that net is the next step. The project's
own checks passed again (scan shift, reset check, SLVT 9.3%, grid 24.2% /
24.4%, GDS layers and keep-out).

``signoff run signoff/kse.toml`` once more on that layout, at commit
f4bc82b (this run's ``runs/signoff.csv`` and the pending rows above):
SIGNOFF OPEN, 26 checks passed, ``record`` among them, and ``slack`` and
``routing`` open under their pending rows.
