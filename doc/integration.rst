Teramo-KSE integration notes
============================

Teramo-KSE is delivered as one hard block, ``kse``, for the controller's
seven-metal ASAP7 stack (M1 to M7). It serves every XTS lane from one
request port, reaches the key table in DRAM over an AXI4 manager, and is
controlled by firmware over AXI4-Lite. These notes give what you need to place
it on the chip and bring it up. The ports, the register map and every rule of
behaviour are in the Teramo-KSE interface.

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

Resets
------

Both resets are synchronous and active low. Drive ``rst_n`` from a register on
``clk`` and ``rst_cfg_n`` from a register on ``clk_cfg``, and keep both clocks
running while either is asserted.

.. list-table::
   :header-rows: 1
   :widths: 14 18 20 48

   * - Reset
     - Domain
     - Minimum length
     - Reset with it
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles (2 ``clk_cfg`` periods)
     - The DRAM interconnect, because an AXI4 manager cannot abandon a burst.
   * - ``rst_cfg_n``
     - ``clk_cfg``
     - 2 ``clk_cfg`` periods
     - The AXI4-Lite interconnect.

The resets can be asserted and released in any order. At power-up, assert
both together for at least their minimum lengths. ``rst_n`` alone clears the
engine and the register file, and every register returns to its reset value,
so firmware must program the block again. ``rst_cfg_n`` alone clears only the
AXI4-Lite front end and keeps the register settings.

After every ``rst_n``, the key manager must present the internal key on
``ikey_key`` with ``ikey_valid`` high for at least one cycle. Present the same
key after a core reset within one boot. A different key clears the nonce
counter, which is safe, but every entry sealed under the old key then fails its
tag check.

Scan
----

``scan_en`` must be tied low, or driven low, in functional operation. The 16
chains run from ``scan_in`` to ``scan_out``, and chain 15 holds the ``clk_cfg``
flops. The plaintext key registers on the chains are a known weakness (see
the Teramo-KSE interface, Scan). To avoid exposing keys, your test controller
should give access to the chains only before the first internal key is
presented after power-up.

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

Firmware bring-up
-----------------

Follow these steps after power-up and after every core reset:

1. Release both resets.
2. Read ID and check that it is 0x4B53_4501.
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

Floorplan
---------

The block is a rectangle near 200 x 135 um. Its pins are on these edges:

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
     - ``cmd_`` with ``clk`` and ``rst_n`` under the key SRAMs, then
       ``scan_``, then ``clk_cfg``, ``rst_cfg_n`` and ``cfg_``

A 24 x 20 um area at the north-east corner of the block is kept free on every
layer from M1 to M7 for the controller's eFuse bank. The block has no
placement, routing or grid there, and you can place the bank over it.

Power
-----

The block draws VDD and VSS through supply pins at the ends of its M7 straps
on the north and south edges and at the ends of its M6 straps on the west and
east edges. Connect the chip grid at all four edges. The block's own drop is
held within 3% per rail at 0.7 V, with 5 mW for each key SRAM and 0.6 mW for
each tag SRAM. The chip's drop up to the block's pins adds to this, so budget
the chip grid with what is left of your total.

The block uses M6 and M7 for at most 25% of their tracks each and draws no
shape on V7, M8, V8 or M9.

Hand-off views
--------------

``make views`` builds the views from a clean checkout and the installed tools.
They are written under ``build/`` and are never committed.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Use
   * - GDS
     - Layout for the chip assembly, with nothing above M7.
   * - LEF
     - Abstract with pins, obstructions and the keep-out, for placement and
       routing.
   * - Liberty
     - Timing model at the sign-off corners, for the chip's timing.
   * - Netlist
     - Gate-level Verilog with scan, for equivalence and simulation.
   * - SPEF
     - Extracted parasitics of the block.
   * - SDC
     - Constraints of the block in modes ``func`` and ``shift``, with the
       clock definitions and the port budgets.

The seven-layer technology that the views are built on is written by a script
from the installed kit at build time, and the chip must use the same stack.
