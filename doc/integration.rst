Teramo-KSE integration notes
============================

Teramo-KSE is delivered as one hard block, ``kse``, for the controller's
seven-metal ASAP7 stack (M1 to M7). It serves every XTS lane from one
request port, reaches the key table in DRAM over an AXI4 manager, and is
controlled by firmware over AXI4-Lite. These notes give what you need to place
it on the chip, connect its clocks, resets and supplies, and bring it up. The
ports, the register map and every rule of behaviour are in the Teramo-KSE
interface.

Releases
--------

Each release reads its own value in the ID register. Bits 7 to 4 of the
value are the all-layer revision and bits 3 to 0 the metal revision, from
0x4B53_4520 on. The earlier value, 0x4B53_4501, must not be decoded into
fields.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - ID
     - Release
     - Layout
   * - 0x4B53_4501
     - 1.0 or 1.1
     - Release 1.0, or release 1.1 (a functional ECO on it, every layer
       changed). The two cannot be told apart by the ID.
   * - 0x4B53_4520
     - 2.0
     - All-layer respin with release 1.1's function, spare cells and the
       metal revision.
   * - 0x4B53_452N
     - 2.0, metal revision N
     - A metal-only change on release 2.0's layout, with its base layers.

Changes in release 2.0
----------------------

Release 2.0 is laid out again from synthesis, with release 1.1's function
in the RTL. For a chip that integrates release 1.1:

* Ports: none changed. The outline, the pin order and pin places, the
  keep-out and the supply feed points are release 1.1's. Replace every view
  with release 2.0's.
* Register map: ID reads 0x4B53_4520 instead of 0x4B53_4501. Firmware that
  compares the whole value must take the new one (see Releases, above).
* Reset sequence: no minimum length changed and the tester sequence is
  release 1.1's. The held internal key, the key schedule, H and the nonce
  counter now clear through the registered copy of ``rst_por_n``, one edge
  later than before, which is not visible at the ports.
* AXI4-Lite: the readies come from flops, so a transfer is taken at the
  second ``clk_cfg`` edge after its valids rise, one cycle later than in
  release 1.1. A manager that keeps to the AXI rules needs no change.
* Miss entries and commands: a request that meets an entry in its last
  answers is now served from the slot or by a new reload, where release 1.1
  could leave it unanswered or answer it with another index's key. A command
  that waits on its index now completes while requests for the index keep
  coming.
* Nonce: a core reset right after a key change no longer keeps the old
  nonce count, so the first spill under the new key uses nonce 0.
* Spare cells: about 1% of the instances are spares, so a fault found after
  tape-out can be mended by a change of metal and vias alone (see Spare
  cells and metal-only changes, below).

Release 1.1 changed from release 1.0 as follows, for a chip that still
integrates release 1.0:

* The scan lock clears one edge later, so a tester raises ``scan_en`` from
  cycle 265 after the rise of ``rst_por_n``, not 264.
* ``xts_rsp_key`` reads zero from the second edge of ``rst_por_n`` until the
  next response, where release 1.0 kept the last key served.
* ``rst_por_n`` may be asserted on a running device to clear every key.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Port
     - Frequency
     - Requirement
   * - ``clk``
     - 850 MHz (1176 ps)
     - Core clock.
   * - ``clk_cfg``
     - 425 MHz (2352 ps)
     - ``clk`` divided by two from the same source, rising edges aligned with
       those of ``clk``.

Every path between the two clocks is timed inside the block as synchronous,
with one ``clk`` period. The block is signed off with the two clock ports
aligned, and its constraints carry 20 ps of extra uncertainty on those paths
for setup and hold in both directions. You must therefore keep the skew
between ``clk`` and ``clk_cfg`` at the block's clock pins within 20 ps, at
every corner. Check this in the chip's own timing, because the block's timing
model contains no internal register-to-register paths and cannot show a
larger skew. In scan shift both clock ports run at 100 MHz, in phase.

Ports and budgets
-----------------

Every port is sampled or launched at the rising edge of its clock. The budget
is the part of the clock period that the chip may use outside the block, up
to the pin for an input and from the pin for an output. It counts from the
mean clock arrival at the block's registers, so your clock tree must reach
the block's clock pins that much ahead of your registers at these ports. The
arrival that the budgets count from, for each clock with an ideal edge at
its pin, is given in the comment of each timing model for that model's
corner (see Using the timing models, below). The outside may change an input
from the clock edge on, and the block holds every output until the edge
(minimum delay 0 in both directions).

.. list-table::
   :header-rows: 1
   :widths: 46 8 12 10 12

   * - Ports
     - Dir
     - Clock
     - Edge
     - Budget (ps)
   * - ``rst_n``, ``rst_por_n``
     - in
     - ``clk``
     - south
     - 400
   * - ``rst_cfg_n``
     - in
     - ``clk_cfg``
     - south
     - 1000
   * - ``xts_req_valid``, ``xts_req_index``, ``xts_req_tag``,
       ``xts_rsp_ready``
     - in
     - ``clk``
     - west
     - 420
   * - ``xts_req_ready``, ``xts_rsp_valid``, ``xts_rsp_tag``,
       ``xts_rsp_status``, ``xts_rsp_key``
     - out
     - ``clk``
     - west
     - 450
   * - ``cmd_valid``, ``cmd_op``, ``cmd_index``, ``cmd_pin``, ``cmd_data``,
       ``cmd_last``, ``cmd_rsp_ready``
     - in
     - ``clk``
     - south
     - 530
   * - ``cmd_ready``, ``cmd_rsp_valid``, ``cmd_rsp_status``
     - out
     - ``clk``
     - south
     - 530
   * - ``dram_awready``, ``dram_wready``, ``dram_bvalid``, ``dram_bresp``,
       ``dram_arready``, ``dram_rvalid``, ``dram_rdata``, ``dram_rresp``,
       ``dram_rlast``
     - in
     - ``clk``
     - east
     - 600
   * - ``dram_awvalid``, ``dram_awaddr``, ``dram_awlen``, ``dram_wvalid``,
       ``dram_wdata``, ``dram_wlast``, ``dram_bready``, ``dram_arvalid``,
       ``dram_araddr``, ``dram_arlen``, ``dram_rready``
     - out
     - ``clk``
     - east
     - 620
   * - ``ikey_valid``, ``ikey_key``
     - in
     - ``clk``
     - north
     - 640
   * - ``cfg_awvalid``, ``cfg_awaddr``, ``cfg_wvalid``, ``cfg_wdata``,
       ``cfg_wstrb``, ``cfg_bready``, ``cfg_arvalid``, ``cfg_araddr``,
       ``cfg_rready``
     - in
     - ``clk_cfg``
     - south
     - 1000
   * - ``cfg_awready``, ``cfg_wready``, ``cfg_bvalid``, ``cfg_bresp``,
       ``cfg_arready``, ``cfg_rvalid``, ``cfg_rdata``, ``cfg_rresp``
     - out
     - ``clk_cfg``
     - south
     - 1000
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - in, out
     - ``clk``
     - south
     - 580 (2000 in shift)
   * - ``scan_in[15]``, ``scan_out[15]``
     - in, out
     - ``clk_cfg``
     - south
     - 1170 (2000 in shift)
   * - ``scan_en``
     - in
     - both
     - south
     - held at 0 in functional operation, at 1 for a shift

Four outputs follow ``rst_n`` and ``rst_por_n`` through a gate at the port
(``xts_req_ready``, ``xts_rsp_valid``, ``cmd_ready`` and ``cmd_rsp_valid``),
and the AXI4-Lite readies and valids follow ``rst_cfg_n`` in the same way.
A path from such a reset to such an output spends the input's and the
output's budgets in one period, and the block is signed off with both. No
AXI4-Lite output depends combinationally on an AXI4-Lite input.

Resets and power-up
-------------------

The three resets are synchronous and active low. Drive ``rst_n`` and
``rst_por_n`` from registers on ``clk`` and ``rst_cfg_n`` from a register on
``clk_cfg``, and keep both clocks running while any of them is asserted.

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - Reset
     - Domain
     - Minimum length
     - Reset with it
   * - ``rst_por_n``
     - ``clk``
     - 4 ``clk`` cycles (2 ``clk_cfg`` periods)
     - The DRAM interconnect, as with ``rst_n``, because the engine is reset
       by both. Assert it at power-up, from the tester, or to clear every
       key from a running device; the key manager then delivers a new
       internal key (below).
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles (2 ``clk_cfg`` periods)
     - The DRAM interconnect, because an AXI4 manager cannot abandon a burst.
   * - ``rst_cfg_n``
     - ``clk_cfg``
     - 2 ``clk_cfg`` periods
     - The AXI4-Lite interconnect.

At power-up, follow this sequence:

#. Start both clocks and assert all three resets together for at least 4
   ``clk`` cycles.
#. Release them. ``rst_por_n`` starts the 256-cycle power-on walk, which
   clears every row of the key and tag SRAMs. ``xts_req_ready`` and
   ``cmd_ready`` stay low until it ends, and AXI4-Lite is served during it.
#. Have the key manager raise ``ikey_valid`` with a new internal key after
   the walk, or hold it high from the release until STATUS.KEY_READY is set.
   A pulse inside the walk is lost.
#. Bring up the firmware as described under Firmware bring-up.

``rst_n`` alone clears the engine and the register file, so firmware must
program the block again, and ``rst_cfg_n`` alone clears only the AXI4-Lite
front end. A core reset keeps the internal key and the nonce counter. After
every ``rst_n`` the key manager must present the internal key again with
``ikey_valid`` high for at least one cycle. Within one boot it must be the
same key. A different key clears the nonce counter, and every entry sealed
under the old key then fails its tag check. A key presented again after
another one would reuse its nonces.

Requirement on the key manager
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_por_n`` clears the internal key and restarts the nonce counter at zero,
so the first spill after it uses nonce 0. The key manager must therefore
deliver a new internal key after every ``rst_por_n``, the tester's included.
Presenting the key of an earlier boot after a power-on reset would seal new
entries with nonces that entries of that boot already used under the same
key.

Tester sequence
~~~~~~~~~~~~~~~

Scan shifts only while the scan lock is clear, and the lock is set again by
any cycle with ``ikey_valid``, ``cmd_valid`` or ``dram_rvalid`` high. Your
test controller must therefore run this sequence:

#. Hold ``rst_por_n`` low for at least 4 ``clk`` cycles, with ``scan_en``
   low.
#. Raise ``rst_por_n`` and let the 256-cycle power-on walk run with
   ``scan_en`` low. From the rise of ``rst_por_n`` on, hold ``ikey_valid``,
   ``cmd_valid`` and ``dram_rvalid`` low for as long as scan is used.
#. Keep ``scan_en`` low for 8 more ``clk`` cycles after the scan lock
   clears, then shift and capture. The lock clears one edge after the walk,
   so with the cycle in which ``rst_por_n`` rises counted as cycle 0,
   ``scan_en`` stays low up to cycle 264 and can rise in cycle 265 at the
   earliest (Teramo-KSE interface, Scan).
#. Before functional operation, assert ``rst_por_n`` again, because a
   device that was scanned takes no internal key until then, and deliver a
   new internal key after it.

A device that was never scanned needs no second power-on reset. A power-on
reset also clears every data register that can hold a key, so a shift after
the walk reads no key even when the device was running before (see the
Teramo-KSE interface, Power-on clear). Release 1.0 had no such clear, and
there ``rst_por_n`` must be asserted only at power-up and from the tester on a
device that was powered up for the test.

The key SRAMs' outputs show zero from the end of the walk's read cycle. With
``rst_n`` held low while you shift, no access reaches the key SRAMs, so a
capture into the key stage still takes that zero. With ``rst_n`` high, a
shift drives their enables from chain data, as in release 1.0, and the rows
then hold chain data and zero only.

Firmware bring-up
-----------------

Follow these steps after power-up and after every core reset:

1. Release the resets, and wait for the power-on walk after ``rst_por_n``.
2. Read ID and check that it is 0x4B53_4520 (see Releases).
3. Write the table base to TABLE_BASE_LO and TABLE_BASE_HI.
4. Poll STATUS until INIT_DONE and KEY_READY are both set.
5. Write 0x3F to ERRORS to clear any old error bits.
6. Set CTRL.ENABLE.
7. Install the keys that must be resident, pinned if needed, through the
   command processor.

To move the table, clear CTRL.ENABLE, poll STATUS until BUSY is clear, write
the new base and set ENABLE again. Note that keys that are dirty in the cache
are spilled to the old table only when they are replaced or evicted, so evict
them first if the old table must be complete.

DRAM key table
--------------

The table holds 65,536 entries of 96 bytes, 6 MiB in all, at a base that you
program in TABLE_BASE_HI and TABLE_BASE_LO. The base must be 16-byte aligned,
and the whole table must lie below 2\ :sup:`40`. A 4 KB-aligned base is not
required, because the block splits an entry that crosses a 4 KB boundary.

The manager has no ID, size, burst, cache, protection, lock, QoS or strobe
ports. Tie them off at your interconnect to a fixed ID, 16-byte beats
(size 4), INCR bursts and every strobe set. The block issues at most one write
and one read at a time, and it keeps ``dram_bready`` and ``dram_rready`` high
outside reset. It needs no initialization of the table, because an entry that
was never written fails its tag check and answers AUTH_FAIL.

Floorplan
---------

The block is a rectangle of 204.768 x 136.620 um, fixed at RTL freeze. Its
pins are on these edges:

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Edge
     - Layer
     - Ports
   * - West
     - M4
     - ``xts_``
   * - East
     - M4
     - ``dram_``, below the keep-out
   * - North
     - M5
     - ``ikey_``, west of the keep-out
   * - South
     - M5
     - ``cmd_`` with ``clk``, ``rst_n`` and ``rst_por_n`` under the key
       SRAMs, then ``scan_``, then ``clk_cfg``, ``rst_cfg_n`` and ``cfg_``

eFuse bank in the keep-out
~~~~~~~~~~~~~~~~~~~~~~~~~~

A 24 x 20 um area at the north-east corner is kept free on every layer from
M1 to M7 for the controller's eFuse bank. In the block's coordinates it runs
from (180.768, 116.620) to (204.768, 136.620) um. The block has no cell,
wire, grid strap or pin there. The abstract (``kse.lef``) shows this with
obstructions that cover the outline less the keep-out on every layer that
the block uses (the implant layers, M1 to M7 and V1 to V6), two rectangles a
layer, and a comment line above them that gives the keep-out's corners.

To place the bank, do the following:

* Place it as a fixed macro whose outline lies inside the keep-out, before
  global placement, and keep each of its shapes at least the layer's minimum
  spacing inside the keep-out's edges, because the block's obstructions
  reach those edges.
* Let your placer accept the overlap of the two macro outlines. A placer or
  checker that treats a block as a full rectangle reports the bank as
  overlapping ``kse``. The router reads only the obstructions, so routing
  sees the keep-out as free.
* Reach the bank's pins from the north or the east edge of the block. The
  ``ikey_`` pins end 4.32 um west of the keep-out and the ``dram_`` pins
  4.32 um below it.

Power
-----

The block draws VDD and VSS through supply pins at the ends of its M7 straps
on the north and south edges and at the ends of its M6 straps on the west
and east edges, which are its grid's feed points. The straps are 0.544 um
wide, a VDD and VSS pair every 5.632 um, and each pin covers the last 1 um of
its strap. In the abstract the pins are ``VDD`` (USE POWER) and ``VSS`` (USE
GROUND), one port a feed point: 109 for VDD and 113 for VSS, one for each
strap end that sign-off's power configuration lists. No strap enters the
keep-out, so the north pins stop west of it and the east pins below it.

Connect the chip grid at all four edges. Because the stack has no M8 or M9,
the chip grid cannot cross the block from above: run your M7 straps into the
block's M7 pins on the north and south edges and your M6 straps into its M6
pins on the west and east edges, on the same tracks. Fed from the north and
south edges only, the drop under the key SRAMs would be 3.1 to 3.6% by the
specification's estimate.

The block's own static drop on each rail, of the layout whose views are
handed off, is given in the Teramo-KSE grid track share and IR drop note,
with the load it was computed at. The drops add, so the chip's drop from its
supply to the block's pins must stay within what is left of your total: on
each rail, your share is your total less the block's drop on that rail (1%
of 0.7 V is 7 mV). The same note gives the grid's share of the M6 and M7
tracks over the block. The grid draws no shape on V7, M8, V8 or M9.

Spare cells and metal-only changes
----------------------------------

The layout holds clusters of spare cells (inverters and buffers of two
strengths, NAND2, NOR2, AND2, OR2, AOI21, OAI21, XOR2, AO22 and a non-scan
flop) with every logic cell within about 20 um of a cluster, and four tie
pairs that set the metal revision. A fault found after tape-out can
therefore be mended with new masks for the metal and via layers only (M1 to
M7 and V1 to V6), while every base layer below M1 stays as it is.

To ask for a metal-only fix, give the failing case as a test on the RTL.
The fix is made as an RTL patch, synthesized as the reference for
equivalence, and built on release 2.0's final database with the spares and
existing cells only, every cell in its place and every other net held. It is
signed off under the same locked limits, with release 2.0's base layers,
ports, pins, outline and clock tree frozen, and its metal revision is set in
the same change, so the ID tells the parts apart. The Teramo-KSE
specification (Metal-only changes) gives the rules.

Hand-off views
--------------

``make views`` writes the views from the final layout into
``build/kse/views``. They are never committed.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Use
   * - ``kse.gds``
     - Layout for the chip assembly, with nothing above M7 and nothing in
       the keep-out.
   * - ``kse.lef``
     - Abstract for placement and routing: the signal pins, the VDD and VSS
       feed points, and obstructions over the outline less the keep-out.
   * - ``kse_SS_max.lib``, ``kse_SS_min.lib`` and the same at TT and FF
     - Late and early timing model at each sign-off corner, with the
       sign-off derates in every arc.
   * - ``kse.v``
     - Gate-level netlist with scan. It also holds the filler and tap cells,
       which have no Liberty view and read as empty cells.
   * - ``kse.spef``
     - Extracted parasitics of the block.
   * - ``kse.sdc``, ``kse_shift.sdc``
     - Constraints of modes ``func`` and ``shift`` as sign-off reads them.

The seven-layer technology that the views are built on is written by
``flow/make_platform.py`` from the installed kit at build time, and the chip
must use the same stack.

Using the timing models
~~~~~~~~~~~~~~~~~~~~~~~

Each corner has two models, ``kse_<corner>_max.lib`` with the late values and
``kse_<corner>_min.lib`` with the early ones. Read both in a session of its
own, with ``read_liberty -max`` and ``read_liberty -min``, because a top that
reads the late model alone reads output hold better than the block gives.
The models are written by ``flow/timing_model.tcl`` from the block's own
timing of ``kse.v``, ``kse.spef`` and ``kse.sdc`` with the sign-off derates
(5% on cells and nets, 10% on the SRAMs) already in every arc: setup and hold
at each input, maximum and minimum clock to output at each output, and the
combinational arcs from ``rst_n``, ``rst_por_n`` and ``rst_cfg_n`` to the
readies and valids that they gate at the port.
Set the derate of the ``kse`` instance's own arcs to 1.0 at the top, or the
derates are applied twice and the boundary reads more pessimistic than it is.

The arcs count from the mean clock arrival of the SDC's reference registers,
which each library gives as the clock pin's tree path, so a top with ideal
clocks reads the same slack as one with propagated clocks. Time the block
with your tree reaching its clock pins that arrival ahead of your port
registers.

``make read-views`` reads each model at a top with one ``kse`` instance and
compares every port with the written SDC on the block's netlist and SPEF
under the same derates. No port may read better in the model. The README
(Hand-off) gives the result for the layout whose views are handed off. The
input arcs are exact for the sign-off driver (``BUFx2``); a stronger driver
reads them a little pessimistic.

Every timing view rests on the SRAMs' Liberty view, which is typical only.
The timing models, the block's timing figures and its IR drop are therefore
estimates.

Using the SDC
~~~~~~~~~~~~~

``kse.sdc`` reads without a warning on ``kse.v`` and ``kse.spef`` in a fresh
``sta`` session with the kit's Liberty of one corner, and needs nothing else.
It carries the clocks, the uncertainty, the derates, the driving cell and load
that sign-off assumes, the port budgets and ``scan_en`` held at 0. The budgets
name the register nearest the mean clock arrival as their reference pin,
which the views session chose at SS. At SS the SDC gives every port the slack
that sign-off gives it. At TT and FF sign-off chooses its reference register
at that corner, so the SDC's port slacks there differ from sign-off's by a
few picoseconds, in either direction. They were compared on the eighth
run's layout only, where the outputs differed by up to 2.6 ps at TT and
4.0 ps at FF.

``kse_shift.sdc`` reads as cleanly, but the kit's Liberty view of the clock
gates conditions their clock arc on the enables, and with the test enable
held at 1 the timer then passes no clock edge through them. In a session with
that view, the registers behind the clock gates are unclocked in mode
``shift``, and ``check_setup`` finds their endpoints unconstrained. To repeat
the block's shift timing, read the clock gates from a copy of the view without
that condition, as sign-off does.
