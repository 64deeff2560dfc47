Power-on clear ECO on the tenth run
===================================

Run: the ECO stage of release 1.1 (``eco/por_clear/por_clear.mk``) on
release 1.0's final database, the tenth run's ``6_final.odb`` and its SPEF,
in the main checkout, at the thread counts that the flow pins (eight for
every ECO session). It edits the routed database by query, routes the
changed nets, runs release 1.0's timing ECO twice, finishes and streams the
GDS. This record covers the attempts made while the stage was written, the
failed ones too, and the figures of the last one.

Slack report
------------

The stage starts with the slack at the listed registers' D pins and at
their clock gates, on the tenth run's layout (``reports/slack_before.rpt``):

::

  register                            flops     setup    median      hold   < 25  gate ENA  gate CLK  decision
                                             worst ps        ps  worst ps     ps        ps        ps
  u_key_store.g_stripe[*].key_q         512     499.1     676.4      74.1      0     699.1     278.0  gate at D
  u_lookup.g_buffer[*].key_q           1024     667.1     862.8      26.8      0     123.5     217.6  gate at D
  u_lookup.rsp_key_q                    512     589.0     760.4      10.5      0      43.1     220.4  gate at D
  u_cmd.g_beat[*].data_q                512     336.4     373.1      10.4      0      82.4     331.4  gate at D
  u_spill_ctrl.g_spill[*].block_q       512      73.3     199.2      11.3      0     427.2     282.6  gate at D
  u_spill_ctrl.g_fill[*].block_q        512      91.9     242.8      17.4      0     390.8     282.7  gate at D
  u_gcm.u_aes.state_q                   128      34.7      98.5      38.3      0     314.3     341.6  gate at D
  u_gcm.u_ghash.operand_q               128     119.4     211.0      19.6      0     402.4     335.0  gate at D
  u_gcm.u_ghash.accumulator_q           128     539.9     568.0      67.7      0     402.4     335.0  gate at D
  u_gcm.key_differs_q                    16      52.6     129.2      30.5      0         -         -  gate at D

Every D pin has at least 34.7 ps (the AES state), more than the 25 ps that
an ``AND2x2`` beside its flop needs at SS, so by slack every row can take a
gate at D. The clock gates reach their ``CLK`` at 218 to 342 ps, so the
test enable path from the registered copy, launched at a leaf near the
mean arrival (about 408 ps), has about a period less 190 ps.

Decisions
---------

* The registered copy ``u_scan_lock.noscan_por_q`` stands beside the
  ``rst_por_n`` input buffer that feeds the engine's reset gate, and takes
  its D input from that buffer. Its clock is the ungated ``clk`` leaf with a
  flop nearest the buffer whose middle arrival lies within 20 ps of
  sign-off's mean (``clknet_leaf_185_clk_regs``, 387.8 ps against 407.8).
  Release 1.0's worst path (``rst_por_n`` into the clock gate of H) stays
  on the port, with the secret registers: moving only the gate would open it
  for a cycle after the reset while its D inputs already take the port, and
  moving the D inputs too would rewire about 700 pins.
* Each listed flop gets an ``AND2x2`` of its old D net and NOT
  ``por_clear`` at its D pin, placed at the flop and legalized with every
  unchanged cell locked. The four command beats of one ``cmd_data`` bit
  share their D net and one gate (128 gates for 512 flops).
* S5 is cleared through its data select, one gate ahead of the select's
  buffer tree, after the first route (below).
* The compare groups load only with ``ikey_valid``: a shared ``AND2`` and
  ``OR2`` of the valid and the clear, and a ``NOR2`` and ``AO21`` a flop.
* The test enable of each listed clock gate cell gets an ``OR2`` of its old
  net and ``por_clear``: 30 cells, the 21 of the RTL and 9 copies
  (``u_icg_side1``) that release 1.0's clock tree stage made, which are
  found by walking up each listed flop's clock. A gate that two rows share
  (the GHASH datapath gate) gets one.
* Two buffer trees from the copy, built by bisection: NOT ``por_clear`` to
  the data gates (leaves of up to 16 gates within 30 um, then up to 8
  buffers a level) and ``por_clear`` to the test enables.
* The key SRAM read after the walk (review case P1) needs a flop
  (``u_tag_store.power_walk_prev_n_q``), an ``AND2`` for ``walk_read``, an
  ``OR2`` at each key SRAM's ``ce_in`` and the scan lock's next state
  rebuilt from four new cells. Its old next-state gates (``_81397_``,
  ``_81399_``) drive nothing after that and are taken off.

What failed on the way
----------------------

* The first edit found the clock gates by name and missed the tree stage's
  nine copies, whose flops would have kept their keys; the synthesized
  patch's netlist showed them. It also opened the shared GHASH gate twice.
* With the timing ECO's global-route layer adjustments (M2 0.5 to M7 0.1),
  the incremental global route of the 7,500 changed nets was still in its
  maze rounds after 35 minutes. With half of each it ends in minutes.
* The first detailed route, with a gate at each of the 3,984 D pins, left
  30,765, 10,527, 8,917, 6,166 and 5,766 markers in its first five
  iterations, 2,670 of the 2,939 on new nets at S5, whose flops stand at
  the key SRAMs' pin faces, partly in the 12 um channel between two
  SRAMs. It was stopped, and S5 now takes its clear in the select.
* The second route (13,237 markers after its first iteration, 14 after its
  eleventh) ended with three, two of them M2 spacing to a key SRAM's edge.
  Release 1.0's route script allows one marker round, whose result (one
  marker) it discards when it still exceeds the input's count. The stage
  now runs that script in up to six sessions.
* The scan shift simulation found that the third edit lacked the walk's
  final read, which the RTL patch then had as a 257-cycle walk. Building
  that in the layout would have meant a new decode of the walk counter in
  every consumer of the walk's end, so the RTL patch now keeps release
  1.0's 256-cycle walk and reads every key SRAM once in the cycle after it,
  which the layout builds with one flop and nine gates.
* New gates and their output nets had the same names, which a Verilog
  reader refuses; output nets now end in ``_y``.
* In the fourth route, the marker rounds left three to four M2 spacing
  markers against the same key SRAM edge in three sessions, on two nets in
  the channel; from the second marker round on, the nets around each
  marker lose their wires as well.
* With that, sessions of the resumed route (after the fourth route's third
  session, whose nets around the markers had lost their wires) left 4, 4,
  2 and 1 markers, all in the channel between key SRAMs 1 and 2, at the
  macro's edge on M2 or beside a supply via stack on M3 and M4, and the
  fifth left none.

* The first route that ended clean (the resumed one, after its fifth
  session) went through release 1.0's two timing ECO rounds, and the first
  round read setup at -590.5 ps at SS on 3,986 endpoints once the wires
  were extracted: the top buffers of both clear trees hung on the copy's QN
  and on the inverter, 95 and 87 fF, with 1.2 ns of slew. The round swapped
  7,956 cells to SLVT and added 433 before it was stopped. Each tree's top
  level now hangs on a ``BUFx16f`` beside the copy.
* Equivalence (``signoff run --only equiv`` on the edited database, with
  the patched synthesis as reference) first found no partner for 938
  registers, because a clear changes a flop's generic cell and with it the
  name that synthesis gives it; the reference netlist's flops now take
  release 1.0's names (``match_names.py``, 1,920 flops). It then found one
  register whose next state differed, ``u_lookup.key_capture_read``: the S5
  gate sat on the root of the select's buffer tree, which also feeds that
  flop's hold path. S5 now takes a gate on each of the 55 nets of the tree
  that reach its data gates, and only those loads move.

With both fixes, on the edited database before routing:

::

  PASS  equiv        6 of 6 items passed, 73 s
          pass outputs: 801 of 801 outputs proved equal to the synthesised netlist
          pass registers: 7781 of 7781 registers' next states proved equal to the synthesised netlist
          pass macros: 676 of 676 macro inputs proved equal to the synthesised netlist
          note: compared only with scan_en = 0
  FAIL  frozen       6 of 7 items passed, 95 s
          pass ports, pins, pin_order, outline, placement, clock_tree: 0 changes
          fail listed: 1 frozen.except names that match no change: FILLER_*
  figures: cells_added=3542 cells_removed=2 cells_resized=0 cells_moved=0 nets_rerouted=2672

The fill exception matches nothing there because that database has no fill
yet; the final database has it again.

The fifth edit: the first finished layout
-----------------------------------------

Its layout picture was committed at e58f9ca and replaced by the sixth
edit's (below), which looks the same at this scale.

The fifth edit is the one described above, with both fixes (3,542 new
cells, 6,212 nets to route at the edit, 2 cells removed). Its stage ran in
the main checkout on the tenth run's database.

* Detailed route: the first two sessions left one marker each, M3 spacing
  between a VSS via stack under an M5 strap and ``net9175``, the scan enable
  of an unchanged fill buffer flop in the channel between key SRAMs 1 and 2.
  Release 1.0 had left that flop's scan enable pin on M2 beside the stack,
  on the track where a new clear gate (``por_clear_d_2075``) now stands. The
  third session was stopped by the end of a working session; run again from
  its input, it left one marker of the same pair, and the session after it
  (its nets around the marker freed) ended with none. ``nudge_markers.tcl``
  was written from that marker: after each marker round the new cells within
  1.5 um of a marker are legalized again outside it. Tried on the same
  marker it moved 8 new cells and gave 17 nets to route (34 s); that route
  itself used no nudge.
* Timing ECO, first round: on the extracted route, setup -3.3 ps at SS on 2
  endpoints and hold -24.7 ps at SS and -14.5 ps at FF on 1, with 35 slew
  pins over; 69 cells swapped to SLVT, then ``repair_design`` added 16
  buffers on 12 slew nets and hold repair the rest of the 38 new cells (its
  table lists 21 buffers, its summary 1), on the copy's D input from
  ``rst_por_n``, with 68 nets routed again (0 markers). After it: setup +7.3 ps at SS, hold +19.8 ps at SS and
  +9.5 ps at FF on the global routes. The second round found nothing to do
  (setup +8.9 ps at SS on the extracted route, 0 slew pins) and changed no
  wire.
* The BUFx16f roots removed the fourth edit's 1.2 ns slew: the worst clear
  path is no longer among the worst paths (``reports/slack_after.rpt``
  below).

``signoff run signoff/kse_por_clear.toml`` on that layout failed only the
frozen item for the fill exception, which matches no change (the frozen
check counts no fill change), and the record, which had no row yet. With
the exception taken out and the goals added, ``signoff run
signoff/kse_por_clear.toml --record`` (``build/signoff/por_clear``, in the
main checkout at commit 78842a9 plus the configuration change, committed as
the next commit) gave::

  PASS  frozen       7 of 7 items passed
          figures: cells_added=3580 cells_removed=2 cells_resized=62 cells_moved=0 nets_rerouted=8635
  PASS  slack        36 of 36 items passed
          setup/func/SS: 0.00692 ns, rst_por_n to u_gcm.u_ghash.u_secret_hash_key_gate.u_icg/ENA
          hold/func/FF: 0.008017 ns, rst_por_n to u_scan_lock.noscan_por_q$_DFF_P_/D
  PASS  equiv        6 of 6 items passed (7,781 registers, 801 outputs, 676 macro inputs)
  PASS  gatesim      24 of 24 items passed (every bench test on the synthesized and the final netlist)
  PASS  goals        11 of 11 items passed
  SIGNOFF PASS kse_por_clear: 30 passed; not applicable: antenna, rebuilt, levels, record

Figures of that sign-off beside release 1.0's (tenth run): setup +6.9 /
+81.8 / +112.2 ps at SS / TT / FF (release 1.0: +8.3 / +91.5 / +118.9),
hold +17.3 / +12.6 / +8.0 ps (+26.7 / +15.3 / +7.7), port registers 50.2 ps
from the mean (51.5), clock-pin slew 37.4 ps at TT (37.2), worst slew
290.1 ps against 320, IR drop 2.855% VDD and 2.699% VSS (2.84 / 2.69),
power 57.11 mW (56.69), utilization 54.8% (53.6%), router and deck markers
0. The SRAM timing views are typical only, so the timing figures are
estimates. The worst setup path is release 1.0's, from ``rst_por_n`` into
the clock gate of H, 1.4 ps worse than in release 1.0, and the worst hold
path is the copy's D input from the reset pin.

Slack at the listed registers after the ECO (``reports/slack_after.rpt``;
its last column repeats the rule of the report before the edits and says
nothing about the finished layout)::

  register                            flops     setup    median      hold   < 25
                                           worst ps        ps  worst ps     ps
  u_key_store.g_stripe[*].key_q         512     383.2     587.2      83.7      0
  u_lookup.g_buffer[*].key_q           1024     525.0     570.5      39.6      0
  u_lookup.rsp_key_q                    512     533.1     555.0      21.0      0
  u_cmd.g_beat[*].data_q                512     304.9     346.4      23.3      0
  u_spill_ctrl.g_spill[*].block_q       512      19.0     170.5      20.7      4
  u_spill_ctrl.g_fill[*].block_q        512      32.2     214.7      25.1      0
  u_gcm.u_aes.state_q                   128      12.1      81.0      49.3      2
  u_gcm.u_ghash.operand_q               128      96.1     188.9      30.4      0
  u_gcm.u_ghash.accumulator_q           128     509.3     543.0      79.3      0
  u_gcm.key_differs_q                    16      22.3      89.4      39.5      1

The project's own checks on that layout (``make check-own-por-clear``'s
items, with the views written by ``make views``): the scan shift through
all 16 chains, the four-state reset check, the Vt share (SLVT 9.1% of the
logic cells), the grid share (24.2% and 24.4%), the GDS layers and
keep-out, the abstract (keep-out free, every supply pin a feed point) and
the bound checkers on the patched RTL all passed. Two failed:

* ``make check-scan-por-clear``: P3 passed, every one of the 3,984 listed
  flops read zero at its chain position after ``rst_por_n`` and the walk.
  P1 failed: the walk wrote every key SRAM row and read each SRAM once at
  walk edge 256, where the lock cleared, as specified, but each key SRAM
  was then accessed 247 times in the shift that followed, with ``rst_n``
  held low, and S5 captured 22 ones. ``power_walk_q`` is a scan flop, so the
  shift moved it and made ``walk_read`` pulse, and ``walk_read`` enabled the
  SRAMs past the ``rst_n`` gate that holds every other access off in a
  shift; the write enable then came from shifted flops. The words written
  were chain data, not keys, but the capture no longer showed what the walk
  left, and release 1.0 never accessed the key SRAMs in such a shift. The
  RTL patch now passes the read to the SRAMs only while the scan lock is
  set (``walk_read_keys``), which the layout builds with an inverter on the
  lock flop's QN and an ``AND2``: the sixth edit.
* ``make check-key-registers`` on the patched netlist reached two miss
  table flops, ``restore_q`` and ``engine_pin_value``, that are in no row.
  With the single net of the tag compare's one-bit result cut, the trace
  reached no miss table flop, so both are control reached through the tag
  check, like the miss table flops already at a stop, and they now stand
  with them; the synthesis of the sixth edit's patch reaches only
  ``engine_pin_value``.

A route of the same edit from its start with the current ``route.sh``
(``nudge_markers.tcl`` included), in a scratch folder at eight threads as
the flow pins, left 1 marker in its first session (8 new cells then moved),
3 in its second (1 moved, 593 nets freed) and none in its third. That is
the sequence that a clean rebuild of this edit would run, if the router
repeats at a fixed thread count.

The sixth edit
--------------

The sixth edit is the fifth with ``walk_read_keys``: an ``INVx1`` on the lock
flop's QN and an ``AND2x2`` after ``walk_read``, whose output now feeds the
four key SRAM enable gates (3,544 new cells, 6,214 nets to route). The
patched synthesis has 49,354 cells and 7,781 flops. On the edited database,
before routing (``signoff run --only equiv,frozen`` with a scratch copy of
the configuration pointing ``files.odb`` at it, deleted after the run):
equivalence PASS (7,781 registers, 801 outputs, 676 macro inputs) and every
frozen item PASS. The patched copy's function checks (``make
test-por-clear``) pass: design, bench 16 of 16, coverage 99.1% / 97.6%,
mutants 30 of 30 and 19 of 20 (survivor 91, as in release 1.0); ``make
check-por-clear-rtl`` passes (11 checkers, none reported, 141 s), and
``signoff run signoff/kse_por_clear.toml --only faults`` caught 12 of 12
(477 s). Its
global-route estimates were setup +8.3 ps at SS and hold -39.5 ps at SS and
-66.6 ps at FF before repair.

The stage ran from the edit in the main checkout:

* Detailed route, with ``route.sh`` as committed: 3 markers after the first
  session (8 new cells moved by ``nudge_markers.tcl``), 2 after the second
  (no new cell within 1.5 um; 497 nets around them freed), none after the
  third. The markers of the second session were M2 spacing to key SRAM 1's
  edge and M2 to M5 spacing among the fill and spill clock gates' side
  copies and their test enable gates, again in the channel between key
  SRAMs 1 and 2.
* Timing ECO, first round: on the extracted route, setup 0.0 ps at SS and
  hold -17.9 ps at SS and -11.1 ps at FF on 1 endpoint, 28 slew pins over;
  69 cells swapped to SLVT (setup +3.0 ps at SS after the swap). The
  round then stopped in ``repair_design`` with RSZ-0074 ("Failed to build
  tree from global routes for pin 'por_clear_1_7/Y' and net
  'por_clear_1_7_y': found route to 3 pins, expected 4") after the round's
  own fresh global route. That net is the ``por_clear`` tree leaf that
  drives the test enable gates ``por_clear_se_20``, ``_22``, ``_24`` and
  ``_28``; two of them (``_20`` and ``_22``) were among the cells that the
  nudge moved. The fifth edit's round, on a route without a nudge, did not
  stop there. The same round on the scratch route of the fifth edit above,
  whose first nudge moved the same cells to the same places, stopped with
  the same error on the same net, so the nudge's moves lead to it. A global
  route of the sixth edit's routed database with the round's layer
  adjustments, in a scratch session, gives that net guides on M3 and M4 only
  in the gcell of ``por_clear_se_22``'s B pin (x 97.218, y 96.147 um, on
  M1), and guides down to M1 at the other three loads, so the resizer, which
  builds its tree from the guides, finds three of the four loads. The round
  is release 1.0's ``flow/eco.tcl``, which this work leaves as released.

``nudge_markers.tcl`` now checks its moves for this (``guide_check.tcl``).
After moving cells and routing their nets' guides, it routes globally as the
timing ECO round will (the round's layer adjustments, a fresh route) and
requires a guide on each pin's own layer over every pin of the moved cells'
nets; a new cell with a pin that has none is moved again, at most twice,
and an unchanged cell's pin fails the step. Run on the sixth edit's routed
database over the 17 nets of the eight cells that the nudge had moved, the
check named ``por_clear_se_22``'s B pin on ``por_clear_1_7_y`` and nothing
else; over all 62,610 signal nets it named that pin and the output of
``load_slew10598``, whose net has no load. On a scratch copy of the fifth
edit's database, with a marker set beside ``por_clear_se_22``, the step
moved 18 new cells and found every pin of their 43 nets reached (51 s).

The sixth edit's stage was then run again from its route with this step
(``make por-clear-final``, in the main checkout at commit 53f4a67, whose
stage inputs equal ba74185's, at eight threads), and it reached its end:

* Detailed route, three sessions (68 minutes). The first repeated the
  earlier run exactly: the same marker counts after every iteration, 3
  markers at its end, and the same eight cells moved to the same places.
  The check then named ``por_clear_se_22``'s B pin on ``por_clear_1_7_y``,
  moved that gate again, from (97.200, 96.120) to (94.230, 94.500) um, and
  found every pin of the 17 nets reached. The second session left 2 markers
  with no new cell within 1.5 um (532 nets around them freed), and the
  third none.
* Timing ECO, first round: on the extracted route, setup 0.0 ps at SS and
  hold -17.6 ps at SS and -10.8 ps at FF on 1 endpoint, 21 slew pins over;
  56 cells swapped to SLVT, then 26 cells added (slew buffers and hold
  buffers on the copy's D input) and one resized, 49 nets routed again (two
  route sessions, 32 minutes: 2 markers, then none). ``repair_design`` ran
  on the round's fresh global route without RSZ-0074. After it: setup
  +9.7 ps at SS, hold +22.9 ps at SS and +10.0 ps at FF on the global
  routes. The second round swapped 6 cells to SLVT and changed no wire.
* Finishing and GDS: setup +10.3 ps at SS and hold +8.4 ps at FF by the
  flow's own report; no shape on V7 to M9; clock-pin slew 42.4 ps on the
  flow's estimate. From the route to the slack report after the ECO the
  stage took 106 minutes.

``signoff run signoff/kse_por_clear.toml --record`` on that layout
(``build/signoff/por_clear``, at commit 53f4a67) wrote the record rows and
failed two items, both on one cell::

  FAIL  frozen       6 of 7 items passed
          fail placement: 1 changes: _68811_ (was 94.446 3.51 MX, is 94.338 3.51 MX)
          figures: cells_added=3570 cells_removed=2 cells_resized=58 cells_moved=1 nets_rerouted=8920
  FAIL  goals        10 of 11 items passed
          fail cells_moved: 1 (at most 0)
  PASS  faults       12 of 12 items passed
  SIGNOFF FAIL kse_por_clear (not signed off): 28 passed; failed: frozen, goals

``_68811_`` is a buffer of the ``core_rst_n`` tree. The first timing ECO
round resized it from ``BUFx2`` (SLVT) to ``BUFx3`` (LVT), one site wider,
and an unchanged hold buffer abuts its right side, so the legalization of
the new and resized cells (release 1.0's ``flow/eco.tcl``, with a site of
padding on each side) put it one site to the left. No unchanged cell moved.
``signoff/kse_por_clear.toml`` now lists ``_68811_`` under frozen
``except`` with that reason, and the ``cells_moved`` goal allows one cell,
since the figure counts a resized cell that moved.

With that change, ``signoff run signoff/kse_por_clear.toml``
(``build/signoff/por_clear6``, at commit 4ada6e7, which holds the record
rows of the run above) gave::

  PASS  frozen       7 of 7 items passed
  PASS  slack        36 of 36 items passed
          setup/func/SS: 0.008282 ns, rst_por_n to u_gcm.u_ghash.u_secret_hash_key_gate.u_icg/ENA
          hold/func/FF: 0.008675 ns, rst_por_n to u_scan_lock.noscan_por_q$_DFF_P_/D
  PASS  goals        11 of 11 items passed
  PASS  faults       12 of 12 items passed
  PASS  record       21 of 21 items passed
  SIGNOFF PASS kse_por_clear: 31 passed; not applicable: antenna, rebuilt, levels

Figures of that sign-off beside release 1.0's (tenth run): setup +8.3 /
+82.3 / +112.5 ps at SS / TT / FF (release 1.0: +8.3 / +91.5 / +118.9),
hold +16.3 / +12.0 / +8.7 ps (+26.7 / +15.3 / +7.7), port registers 50.4 ps
from the mean (51.5), clock-pin slew 37.2 ps at TT (37.2), worst slew
291.2 ps against 320, IR drop 2.855% VDD and 2.699% VSS (2.84 / 2.69),
power 57.11 mW (56.69), utilization 54.8% (53.6%), router and deck markers
0, coverage 99.1% / 97.6%, mutants 100% / 95%. The SRAM timing views are
typical only, so the timing and power figures are estimates. The worst
setup path is release 1.0's, from ``rst_por_n`` into the clock gate of H,
and the worst hold path is the copy's D input from the reset pin.

Sign-off's DRC deck reads a draw of 59 of the die's 294 windows. More
draws on the sixth edit's layout (``signoff run signoff/kse_por_clear.toml
--only drc --seed N`` for N = 21 to 40, each in its own folder) all passed,
each with 0 violations of the judged rules.
``scripts/drc_windows_read`` finds each window file's square (the one of
the 21 x 14 grid that the most of its shapes touch) and counts the
distinct squares: the default draw and these 20 together read 224
of the 294 windows. An earlier count of the first five draws, by the
lower-left corner of each window's M3 shapes, gave 131; it merged windows
whose M3 wires reach beyond them, and the script gives 155 for those five.
Of the 70 windows not read, 27 lie mostly over an SRAM, 4 mostly
in the keep-out, 16 along the die's edges and 23 among the logic, most
of them in the north-west quarter; the draw favours windows with more
wires. The deck has not read them on this layout, which the release 1.1
run's final DEF equals (``release-1.1.rst``).

Picture of the final layout: ``por-clear-sixth-edit.png`` (written by
``flow/layout_image.py`` from its DEF); at this scale it shows release 1.0's
layout, since the new cells stand among the old ones.

Slack at the listed registers after the ECO (``reports/slack_after.rpt``)::

  register                            flops     setup    median      hold   < 25
                                           worst ps        ps  worst ps     ps
  u_key_store.g_stripe[*].key_q         512     415.4     608.9      83.9      0
  u_lookup.g_buffer[*].key_q           1024     556.6     602.8      39.8      0
  u_lookup.rsp_key_q                    512     565.2     587.3      21.0      0
  u_cmd.g_beat[*].data_q                512     305.0     346.1      24.3      0
  u_spill_ctrl.g_spill[*].block_q       512      15.8     170.5      20.3      2
  u_spill_ctrl.g_fill[*].block_q        512      37.3     214.8      25.8      0
  u_gcm.u_aes.state_q                   128      11.9      80.4      49.1      3
  u_gcm.u_ghash.operand_q               128      97.3     190.1      30.4      0
  u_gcm.u_ghash.accumulator_q           128     509.4     543.5      78.8      0
  u_gcm.key_differs_q                    16      24.5      89.0      39.5      1

The project's own checks on the sixth edit's layout (each item of ``make
check-own-por-clear``, run as sub-targets on the finished layout, with the
views and the abstract written from it first) all passed:

* scan shift through all 16 chains (the tester's sequence and a locked
  shift: no word of the internal key at any ``scan_out``);
* the scan shift simulation of the clear (``make check-scan-por-clear``):
  key words held on ``ikey_key``, ``cmd_data`` and ``dram_rdata`` with their
  valids low, ``rst_por_n`` low for 4 cycles, the walk, then full shifts.
  P3: every one of the 3,984 listed flops reads zero at its chain position.
  Walk: each key SRAM written 256 times and read once, at walk edge 256
  where the lock cleared, and not accessed from the lock clear to the
  capture. P1: each key SRAM's output (holding its last read) is zero at
  the capture and all 512 S5 flops read zero after it, while the control
  capture loads the word held on each output into all 512;
* the four-state reset check; the Vt share (SLVT 9.0% of 63,116 logic
  cells); the grid share (24.2% of M6 and 24.4% of M7 tracks); the GDS
  layers (nothing on V7 to M9) and the keep-out; the abstract (keep-out
  free, 109 VDD and 113 VSS ports, every supply pin a feed point);
* the key register trace on the patched netlist, and the bound checkers
  on the patched RTL (11 checkers bound, none reported, 124 s).

A trial of the release run
--------------------------

``make signoff CORES=6`` ran in a clean clone at commit 4df3f4f on this
machine, with ``build/`` empty, beside the sign-off work above:

* Release 1.0's layout was rebuilt in about two hours (synthesis to GDS,
  00:56 to 02:56). The detailed router printed the tenth run's marker count
  after each of its 54 iterations, and the final DEF and netlist equal the
  tenth run's. ``kse``'s sign-off gave SIGNOFF PASS with 28 checks (lock
  not applicable, because the clone stood outside the project's folder),
  and every own check passed, beside the ECO stage.
* The ECO stage's slack report and edited database equal the sixth edit's
  byte for byte. The patched synthesis, built in the clone with ``make
  por-clear-synth`` while the trial ran (see below), differs from the
  sixth edit's only in its ``src`` attributes, which hold the folder's
  path. Its detailed route printed the sixth edit's marker counts after
  each of its 51 iterations over three sessions, with the same cells moved
  by the marker step and the guide check, its extracted SPEF equals the
  sixth edit's (the date aside), and its first timing ECO round printed the
  sixth edit's 21 summary lines.
* The recipe did not build the patched copy or its synthesis, which the
  ECO stage does not read and ``kse_por_clear``'s sign-off does; ``make
  signoff`` now builds them on the ECO side (commit e84a14b).
* The trial was stopped before its ECO stage ended, so that this work
  could land within its session.

Where it stands
---------------

The sixth edit is release 1.1's layout. The release 1.1 run
(``release-1.1.rst``) rebuilt it from a clean clone with an equal final
DEF, gave SIGNOFF PASS for both levels with their record checks, passed
every own check on both layouts, and ``--release`` passed on both.
