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

Where it stands
---------------

The edits, legalization and global route pass. On the fourth edit: 3,490
cells added and 6,106 nets to route, new cells 1.19 um from their targets
on average and at most 12.69 um, no unchanged cell moved; the current edit
adds 3,542 cells (55 select gates and two root buffers in place of one
select gate). On the global routes of the new nets and
the SPEF of the others, setup is +8.3 ps at SS (release 1.0's worst path,
unchanged) and +117.7 ps at FF; hold is -57.1 ps at SS and -76.3 ps at FF,
on the paths from the ports into the copy and the rebuilt lock, which the
timing ECO rounds are there to repair. These estimates missed the trees'
slew on the fourth edit (+8.3 ps here, -590.5 ps once routed and
extracted), so they say nothing about the clear paths until the route.

The detailed route of the fourth edit ended clean only in its resumed
fifth session. The markers before that sat where release
1.0's route already filled the tracks: the channel between two key SRAMs
holds spill and fill buffer flops, copies of their clock gates and their
scan enable nets, and the ECO adds about 300 cells and 600 nets there. The
next change should take load out of the channel rather than route it
again: clear the spill and fill buffers there through the GCM block data,
which both load from while no capture or beat is pending, or place their
gates outside the channel, and give the last marker round the full 64
router iterations of release 1.0's routing stage.

The current edit's full stage (route, the two timing ECO rounds,
finishing and GDS) was started last. Its route's first two sessions left one
marker each, M3 spacing between VSS and the scan enable net ``net9175`` of
the fill buffer in the channel (the same pair as in the second route), and
its third session was running when this record was written, so the stage
had not finished. Not run on any finished layout yet: sign-off of
``kse_por_clear``, the project's own checks on its layout and the views.

