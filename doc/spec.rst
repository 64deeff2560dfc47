Teramo-KSE specification
========================

Teramo-KSE is the key-slot spill and reload engine of the Key Per I/O SSD
controller. It caches 256 AES-256-XTS key pairs for every XTS lane of the
controller and keeps the rest of the key table in DRAM, sealed with
AES-256-GCM under a per-boot internal key. The block is built flat as one level
``kse`` on ASAP7 cut to seven metals (M1 to M7), at 850 MHz, with about 48,000
cells and eight SRAM macros.

What you see at the ports and registers, with every encoding and ordering
rule, is given in the Teramo-KSE interface document. This document describes
how the block is built, and derives its floorplan, grid and timing budgets.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Contents
   * - ``kse_lookup``
     - XTS request register and skid slot, arbiter into the tag pipeline,
       the six-stage hit pipeline, response buffer and its credit counter.
   * - ``kse_tag_store``
     - Four ``kse_tag_sram`` (one per way, 64 sets), parity, 256 pinned
       flops, 64 x 3 tree-PLRU flops, victim selection.
   * - ``kse_key_store``
     - Four ``kse_key_sram`` at address {way, set}. Stripe *i* holds key bits
       128\ *i* + 127 to 128\ *i*. One 128-bit write bus is shared by fills
       and installs.
   * - ``kse_miss_table``
     - 8 miss entries searched and allocated in one cycle, the 32-entry waiter
       list of XTS tags, victim and spill ordering.
   * - ``kse_spill_ctrl``
     - Spill and reload sequencing, 512-bit spill buffer, 512-bit fill buffer,
       64-bit nonce counter, list of indices with a spill in flight.
   * - ``kse_gcm``
     - ``kse_aes`` (AES-256 encryption, one round a cycle, round key one round
       ahead, 16 + 4 ``kse_aes_sbox``), ``kse_ghash`` (digit-serial multiply by
       H), counter and tag logic.
   * - ``kse_dram_axi``
     - AXI4 manager, entry addressing and 4 KB split, register slices at the
       east edge.
   * - ``kse_cmd``
     - Command decoder, beat counter, command response.
   * - ``kse_cfg_axil``
     - AXI4-Lite front end on ``clk_cfg``.
   * - ``kse_regs``
     - Register file on ``clk``.
   * - ``kse_clock_gate``, ``kse_clock_gate_secret``
     - Clock gate wrappers around ``ICGx2_ASAP7_75t_L``.
   * - ``kse_key_sram``, ``kse_tag_sram``
     - Wrappers around ``fakeram_256x128`` and ``fakeram7_64x21``.

Every SRAM, clock gate and synchronizer stands behind a wrapper, one module per
file under ``rtl/``. Because the kit's SRAM models OR a write into the old
word, the project has its own models under ``tb/models/`` in which a write replaces the
word, a read during a write returns the old word, and the output is unknown
after a cycle without chip enable. Every simulation uses them, and the sign-off
configuration names them as the macros' models.

Data flow
---------

An XTS request enters the request register on the west edge and is arbitrated
into the tag pipeline. The tag SRAMs beside the lookup logic in the west band
are read at the request's set, and the compare stage decides hit, merge, miss
or an answer at once. A hit reads the four key SRAMs at {way, set}, each stripe
is registered at its SRAM's pin face, and the 512-bit key reaches the response
register at the west edge.

A miss allocates a miss entry and its victim. The reload is read over the DRAM
port on the east edge, opened by the GCM unit in the north-east into the fill
buffer, and written to the key SRAMs over the write bus from the south strip.
A dirty victim is read from the key SRAMs into the spill buffer, sealed and
written to DRAM first. Commands enter from the south edge and use the same
pipeline, write bus and spill path.

Tag pipeline
------------

Every operation is one op in the tag pipeline: an XTS request, a command step,
a fill, an answer to a waiter or a tag write. The arbiter gives the pipeline
to the repair of a bad tag word first, then to fills and answers to waiters,
then commands, then replays, then new requests. Requests behind a replay wait
in a short queue and still enter S3 in the order received. The XTS request
register has a skid slot, so two accepted requests can be held.
``xts_req_ready`` is driven from a flop and falls once both are held.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Stage
     - Edges
     - Work
   * - S1
     - 0 to 1
     - Request register (loaded at edge 0) with a skid slot, arbitration, tag
       SRAM address.
   * - S2
     - 1 to 2
     - Tag SRAM read of the four ways at the set, data captured at edge 2.
       Tag writes happen here. The miss-table compares of the op and the
       pinned and PLRU row of its set are taken here and registered for S3.
   * - S3
     - 2 to 3
     - Parity, compare, miss-table search and allocation, victim selection,
       PLRU and pinned update, key SRAM address.
   * - S4
     - 3 to 4
     - Key SRAM read or write at {way, set}.
   * - S5
     - 4 to 5
     - Key register at each SRAM's pin face (loaded at edge 4).
   * - S6
     - 5 to 6
     - Response register at the west edge (loaded at edge 5). The response
       handshake is at edge 6.

These rules keep the pipeline exact:

* A tag write is an op of its own and writes in S2, the stage where reads
  happen, so the single tag port is never contended and every later op reads
  the new word.
* A decision in S3 that leads to a tag write (a reservation, a pin) is held in
  flops from the next cycle on, in the miss entry's slot and the pinned bits.
  S3 checks those flops, so the op right behind never acts on the old word.
  The compares against those flops are taken in S2, and the entry allocated
  or the pin written at the same edge is bypassed into them.
* A miss whose index matches a miss entry merges into it in S3, even when that
  entry was allocated in the cycle before.
* A key read is issued in S4 only when S5, S6 and the two-entry response
  buffer have room for its key. A low ``xts_rsp_ready`` therefore stalls S1 to
  S4 and never loses a read.
* An op stalled in S2 reads its set again in every stalled cycle, because the
  SRAM output is valid for one cycle only.
* A request that finds no free miss entry, no waiter slot or no unreserved way
  is replayed. ``xts_req_ready`` is low while a replay is pending, and fills
  outrank replays, so the resource that the replay waits for is always freed.

Slot store
----------

A key index splits into its set (``index[5:0]``) and the rest. A tag word has
21 bits:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 15:0
     - Index, all 16 bits.
   * - 18:16
     - State: ``TAG_INVALID`` (0), ``TAG_CLEAN`` (1), ``TAG_DIRTY`` (2),
       ``TAG_RELOAD`` (3), ``TAG_SPILL`` (4).
   * - 19
     - Even parity over the index.
   * - 20
     - Even parity over the state.

Even parity makes the all-zero word that the clear walk writes a valid invalid
entry. After ``rst_n`` the walk writes all 64 sets in 64 cycles, and
STATUS.INIT_DONE is set when it ends. After ``rst_por_n`` the walk writes
every row ({way, set}) of the key SRAMs as well, in 256 cycles, the tags in
its first 64, because a key SRAM row keeps its plaintext key through any
reset. The walk counter (9 bits) and the flag of a pending power-on walk
(``power_walk_q``) sit in the tag store, which drives the key SRAMs' address,
data, chip and write enables while the walk runs. The flag falls at the edge
that ends walk cycle 255, where INIT_DONE rises.

In the cycle after the walk (cycle 256) every key SRAM is read once, because a
macro's output can keep its last read through the writes, and a scan capture
into S5 after the walk would otherwise take that key (see `Power-on clear`_).
A flop in the tag store, ``power_walk_prev_n_q``, takes the inverse of
``power_walk_q`` at every edge, and ``walk_read``, high while both are low,
is high for that one cycle. It sets the chip enable of all four key SRAMs,
with the write enable low, at the access address. No op can reach the key
SRAMs in that cycle, because after a power-on reset none enters the pipeline
before INIT_DONE and KEY_READY are set, and every row is zero by then, so the
read puts zero on every macro's output. The scan lock clears on ``walk_read``,
at the edge that ends this cycle. ``walk_read`` is not gated by ``rst_n``, so
a core reset in that cycle stops neither the read nor the clear.

The read reaches the key SRAMs only while the scan lock is set
(``walk_read_keys``, ``walk_read`` AND the lock, in the scan lock unit). The
lock is set from the first edge that samples ``rst_por_n`` low until the edge
of the read, so the read always passes. ``power_walk_q`` is a scan flop, and
once the lock has cleared a shift can make ``walk_read`` pulse; with the
tester's ``rst_n`` held low no other access reaches the key SRAMs in a shift,
and the lock keeps the walk's read from doing so either, so a capture into
S5 after the walk still takes the zero that the read left. The scan shift
simulation on the layout of an edit without this gate found each key SRAM
accessed 247 times in the shift that followed the walk.

Pinned bits and PLRU bits are flops. S2 reads the row of its set, with any
update that S3 makes at the same edge merged in, and S3 updates the flops in
the cycle of its decision. Victim selection takes an invalid way first, then
the tree-PLRU way among those neither pinned nor held by a live miss entry,
and never a way whose spill is in flight. A way with a parity error is
invalidated by a tag write and treated as invalid by the op that found it.

Miss table and spill protocol
-----------------------------

A miss entry holds the index, its slot, its kind (reload, install or evict),
its state, a spill-order flag and a failed flag. The waiter list holds the XTS
tag of every request that waits on an entry, the request that allocated it
included. The spill controller keeps the list of indices with a spill in
flight, which S3 searches beside the miss table.

Reload
~~~~~~

1. S3 allocates the entry and the victim in one cycle. The victim's tag is
   rewritten as reserved by a tag write op.
2. A dirty victim is read into the spill buffer, sealed with the next nonce and
   written to DRAM. A clean or invalid victim is dropped.
3. The reload read starts when the entry reaches the head of the miss table,
   unless a spill of the same index is in flight. The spill-order flag then
   holds it until that spill's write response.
4. The read beats are opened into the fill buffer. The fill waits for the
   victim's write response and is written to the slot only when the tag
   matches.
5. The fill writes the four stripes over the write bus, then the tag (clean),
   and each waiter is answered by an op that reads the key.

A failed reload (an error response or a failed tag) answers every waiter with
the error and marks the entry failed. The entry keeps its slot until the
victim's write response arrives, then invalidates the slot, or restores the
victim if its spill failed, and is freed. A matching request that arrives in
that time is answered at once with the same status instead of merging.

A failed spill restores the victim as valid and dirty in its slot and fails the
reload that wanted the slot. A reload of the victim's own index that was
waiting on that spill is cancelled, and its waiters are answered from the
restored slot.

Install
~~~~~~~

1. The command decoder collects the four beats and checks the beat sequence
   before the INSTALL enters the pipeline. A BAD_COMMAND changes nothing.
2. In S3 the INSTALL waits while a miss entry or a spill in flight holds the
   index. It then allocates a miss entry of kind install and reserves a slot.
   The slot is the way that holds the index, or a victim chosen as for a miss.
3. A dirty victim is spilled, and the beats are written to the stripes only
   after its OKAY write response.
4. The retired entry is written to the index's DRAM address, and the engine
   waits for its write response.
5. The tag is written dirty (pinned if ``cmd_pin``), the waiters get the new
   key and the command gets OK.

Requests for the index that reach S3 after the INSTALL merge into the install
entry, so no request ever sees a key with some stripes old and some new, and
no reload of an older copy can fill over the new key. The retired entry makes
an older sealed copy in DRAM fail, so a key that is replaced in the cache and
then lost in a core reset never comes back with OK.

Protocol rules
~~~~~~~~~~~~~~

The spill and reload protocol and the tag pipeline were model-checked before
the miss table was written (see `Protocol models`_). These rules come out of
that work. Each is needed, because a model without it breaks one of the checks
of ownership, data, order or deadlock.

Victims and buffers:

* A victim is a way in state invalid, clean or dirty that is not pinned and is
  not in the slot of any live miss entry. A way in state reload or spill is
  never a victim.
* There is one spill buffer. A miss or INSTALL whose victim is dirty does not
  allocate while another live entry (miss, INSTALL or EVICT) has a dirty
  victim. A request is replayed and an INSTALL waits, and no second dirty
  victim is ever queued. The wait lasts until that entry is freed, not only
  until its write response, because a reload cancelled by a failed spill must
  never hold a dirty victim that was not spilled.
* There is one reload read at a time, and the fill buffer belongs to it from
  its read address until its fill or failure.
* A fill waits for its victim's write response, because until then the key
  SRAM still holds the victim key that a failed spill restores.

Spills of an index that is also requested:

* A request whose index is in a way in state spill (an EVICT of a dirty key
  whose write response is not back) can hit, because the key is still in its
  slot and is the latest. The block can instead treat the way as held by the
  EVICT and start a reload ordered behind the spill, which returns the same
  key. Both are safe, and the interface leaves the choice free.
* A reload of an index whose victim spill is in flight takes its miss entry and
  a victim as usual, but holds its read address until that spill's write
  response.
* A failed victim spill is handled in full when its write response arrives.
  The victim is restored dirty, unpinned, with its index, and the key SRAM is
  untouched because no fill has happened. The entry that wanted the slot fails
  with DRAM_ERROR (for an INSTALL, the command too). A reload of the victim's
  index that was waiting on this spill is cancelled, its waiters get the
  restored key with OK, and the way that it had reserved is invalidated.
* PIN, UNPIN and EVICT wait while a miss entry holds their index and also
  while a spill of their index is in flight. Without the second wait, an EVICT
  answers NOT_PRESENT and a failed spill then brings the key back.

Failed entries:

* A failed reload (an error response, a tag failure or a retired entry)
  answers its waiters at once and stays live and failed while its victim's
  write response is outstanding. A matching request then gets the same status
  at once and is never merged.
* An entry whose slot was given back to its victim while its own read is still
  in flight stays live until the last R beat, then drops the data and is freed.
  Freeing it earlier lets read beats arrive for a free entry.
* An entry that has not failed is closed to merges in its last answer cycle,
  and leaves its answers only when no waiter is left, one merged at that edge
  included. A later request for its index hits the slot or allocates a new
  entry, so no waiter is ever left on a freed entry.
* A waiting command keeps what it waits on. A request allocation for the
  command's index, or one that would take a slot holding that index as a
  victim, is replayed. The compare stage also records each resource that the
  command has waited for (a miss entry, a way of its set, the spill buffer)
  and replays every allocation that would take one until the command acts.
  Without this, requests already in S1 and S2 when an entry is freed reach
  the compare stage ahead of the command and take the entry or way again,
  at every retry.

Install:

* An INSTALL reserves its slot in one step. The tag goes to reload with the
  index before any beat is written, so no request can hit a half-written key.
  A way that holds the index is reserved even when pinned, and the old key is
  not spilled.
* The order is: beats, retired entry, and on its OKAY response the dirty tag
  and the answers. Without the retired entry, an INSTALL followed by a core
  reset lets a request reload the replaced key with OK.

Pipeline:

* S3 applies its decision (allocation, merge, replay, PLRU, pin) only at the
  edge where the op leaves S3. An op held in S3 by a stall decides once.
* A reservation tag write is requested by S3 and can win S1 from the next
  cycle. Tag writes rank above fills and answers, and there is at most one tag
  SRAM access per edge.
* A way held by a live miss entry that has not yet written its valid tag never
  hits, whatever word S3 read, because that word can still be the victim's.
  PIN and UNPIN use the same rule, so a PIN beside a miss that is taking the
  way answers NOT_PRESENT instead of pinning it.
* A fill is a key write op, then the valid tag write op, then one answer op
  per waiter. The entry keeps accepting merges until its valid tag write has
  left S3. An op ahead of that write read the reload word and must still find
  the entry, and an op behind it reads the clean word and hits. The entry is
  freed when its last answer op is issued.
* A failed entry issues its error answers, then an invalidating tag write. It
  answers matching requests with its status until that write has left S3, and
  is freed then.
* A command that meets a live entry of its index in S3 goes back and is issued
  again later. Commands rank below fills and answers, so the entry finishes
  first.
* Hits, answers at once and answers to waiters each take a response credit in
  S4. Fills and tag writes take none, but they stall behind a key read that
  has no credit.

DRAM manager
~~~~~~~~~~~~

The manager runs one write job (a six-beat sealed entry or a one-beat retired
entry) and one read job at a time. It splits an entry at a 4 KB boundary into
two bursts and reports the worst response of the job. Its outputs come
straight from registers at the east edge, and its inputs are registered before
use.

GCM unit
--------

``kse_aes`` computes one AES-256 round per cycle, with the round key computed
one round ahead. A block takes 15 cycles (the initial key addition and 14
rounds). It uses 16 S-boxes for the state and 4 for the key schedule. H =
E(K, 0) is computed once after each key is taken. STATUS.KEY_READY is set, and
the XTS and command readies can rise, at the 16th ``clk`` edge after the edge
that takes the key.
``kse_ghash`` multiplies by H one digit of ``GHASH_DIGIT`` bits per cycle, and
a multiplication takes 128 / d cycles (8 at d = 16).

A wrap needs five AES blocks (the four counter blocks and E(J0)) and six GHASH
multiplications (the additional data block, four ciphertext blocks and the
length block). The multiplication of the additional data block starts at once,
and each ciphertext block is ready before the multiplication ahead of it ends,
so at d = 8 and below the GHASH chain sets the time. At d = 8 that is
6 x 16 = 96 cycles plus the tag addition, about 97 cycles. An unwrap runs the
same schedule on the received ciphertext. The bound at the ports is
64 + 768 / d cycles, in which 768 / d is the GHASH chain and 64 covers the
first AES block, the key or DRAM beats and the pipeline around them.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - d (bits)
     - GHASH chain (cycles)
     - AES chain (cycles)
     - Bound at the ports (cycles)
   * - 4
     - 192
     - 75
     - 256
   * - 8
     - 96
     - 75
     - 160
   * - 16
     - 48
     - 75
     - 112

At d = 16 the five AES blocks (75 cycles) are the longer chain, which the bound
still covers. Trial synthesis gave 43,871 cells at digit 8 and 46,167 at digit
16 (47,147 after the later RTL fixes). ``GHASH_DIGIT`` is therefore 16, which
comes nearest the planned 48,000 cells, and the bound at the ports is 112
cycles.

The internal key register, the AES key schedule, H and the nonce counter are
not reset by ``rst_n``, and ``rst_por_n`` clears them. The engine takes
``ikey_key`` after each reset and clears the counter only when the key differs
from the one it holds. The compare is split in 16 groups of 16 bits, whose
results are registered in every cycle with ``ikey_valid`` high and ORed in the
cycle after a take, because the 256-bit compare from the port in one cycle
left about 11 ps at the slow corner. A take needs ``ikey_valid`` high, so the
take edge always loads the compare. The groups load nothing while
``ikey_valid`` is low, because a register that samples a key-carrying port in
every cycle would take key information at an edge that does not set the scan
lock. The counter clears one cycle after the take, long before H is ready and
the first seal can start. The flag that carries the change to the counter
(``key_changed_q``) ignores ``rst_n``, so that a core reset between the take
and the clear only delays the clear to the first edge with ``rst_n`` high. The
compare is written so that an unknown held key in a four-state simulation
counts as different.

Configuration path
------------------

``kse_cfg_axil`` on ``clk_cfg`` passes every access to ``kse_regs`` on ``clk``
through a four-phase handshake. The front end raises ``cfg_req`` with the
access held, only while ``cfg_ack`` is low. The register file performs the
access once and raises ``cfg_ack`` with the answer held. The front end takes
the answer and drops ``cfg_req``, and the register file then drops
``cfg_ack``. Because the two clocks come from one source with aligned edges,
both directions are timed as synchronous paths of one ``clk`` period, and no
synchronizer is used. The front end also takes ``rst_n`` through one
``clk_cfg`` register, to answer SLVERR while the core is in reset. Its readies
come from flops that take ``rst_n`` directly at their D input, so they can
rise at the first ``clk_cfg`` edge that samples ``rst_n`` high. ``rst_cfg_n``
gates the readies and valids at the port, as the AXI reset rules require.

Clocking
--------

``clk`` (1176 ps) drives everything except the AXI4-Lite front end, which runs
on ``clk_cfg`` (2352 ps). ``clk_cfg`` is ``clk`` divided by two outside the
block, with rising edges aligned, and the two are timed as one related pair.
Every path between them has one ``clk`` period.

The clock tree balances both clocks together, because their crossing paths are
timed as synchronous. Sign-off also holds the clock arrival at every port
register near the mean arrival (for ASAP7, 5% of the period or 30 ps). The
registers at the XTS, DRAM, command and key pins sit on short, balanced
branches.

The skew between the two clock ports at the block boundary must stay within
20 ps. The constraints add these 20 ps as uncertainty on every path between
the clocks, for setup and hold in both directions.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Paths
     - Setup uncertainty (ps)
     - Hold uncertainty (ps)
   * - Within ``clk`` or within ``clk_cfg``
     - 35
     - 8
   * - Between ``clk`` and ``clk_cfg``
     - 55
     - 28

Clock gates guard the wide registers: the S5 and S6 key registers, the
response buffer, the spill and fill buffers, the AES state and the GHASH
accumulator. They use ``kse_clock_gate``, whose test enable is the internal
scan enable (``scan_en`` masked by the scan lock), ORed with the power-on
clear for the gates of the registers that can hold a key (see `Power-on
clear`_). The secret registers use
``kse_clock_gate_secret``, whose test enable is tied low and whose enable is
the functional enable AND NOT the internal scan enable, OR NOT ``rst_por_n``,
so their clock stops for the whole of a shift and runs for the whole of a
power-on reset.

A gated clock net that crosses a key SRAM is routed around it, and arrives
late. The tree stage therefore gives a gate with at least 16 registers on
each of two sides of a key SRAM column a copy for each side, with the same
clock and enables, placed among its registers. The spill and fill buffers
and one key register stripe get such copies.

The tree builder places its buffers without regard to the macros, so some
fall inside a key SRAM column and legalization would push them to whichever
edge is nearest, even the side away from their loads. The tree stage moves
each such buffer, from the leaves up, to the point just outside the macro
that is nearest in wire to both its driver and its loads. A branch that
still arrives more than 25 ps after the mean, where its driver's branch does
not, is then fed from the net one level up the tree. In a trial on the fifth
run's placement these two steps brought the port registers' worst spread at
the tree estimate from +95.8 to -30.2 ps.

Resets
------

``rst_n`` clears the engine and the register file on ``clk``, and
``rst_cfg_n`` clears only the AXI4-Lite front end. ``rst_por_n`` does all that
``rst_n`` does, clears the scan-used flag and, through a registered copy, the
secret registers and the data registers that can hold a key, sets the scan
lock and starts the 256-cycle power-on walk. All three are synchronous
and active low. The engine's reset is ``rst_n`` AND ``rst_por_n``, formed by
one AND cell (``kse_fixed_and``) next to the two pins, so that the placement
step can still trace the port gates of the XTS and command outputs to one
reset net. Every control flop on ``clk`` has a synchronous reset and the
pipeline needs no draining. The engine clears in one edge. The minimum
lengths (2 ``clk_cfg`` periods each) are set by the request and acknowledge
handshake of the configuration path, and are derived with the rest of the
reset behaviour in the Teramo-KSE interface, Resets.

Power-on clear
--------------

A power-on reset clears every flop that can hold a plaintext key, the internal
key, a round key or H, so that no chain and no SRAM output holds key material
after the power-on walk, also on a device that was running. The secret
registers and the data registers listed below clear through ``noscan_por_q``
in ``kse_scan_lock``, a flop off the chains with no reset that takes
``rst_por_n`` at every ``clk`` edge. Its inverted output, ``por_clear``, goes
to the units. In each listed register ``por_clear`` is the first branch and
loads zero, and it is ORed into the test enable of the register's clock gate,
so the gate is open while it is high. The secret registers' gates
(``kse_clock_gate_secret``) take it into their functional enable instead,
because their test enable is tied low. The
clear starts at the second edge of the reset and ends at the first edge that
samples ``rst_por_n`` high, which gives four clearing edges at the minimum
length (Teramo-KSE interface, Reset lengths). ``rst_n`` alone clears none of
these registers.

Cleared registers
~~~~~~~~~~~~~~~~~

The list is kept, with each register's netlist name and clock gate, in
``tests/cases/cleared_registers.tsv``, which the checks read. Two
registers carry another name in the netlist, because synthesis names a flop
after the port that it drives: ``state_q`` is ``u_gcm.u_aes.block_out`` and
``rsp_key_q`` is ``u_lookup.xts_rsp_key``.

.. list-table::
   :header-rows: 1
   :widths: 30 9 25 36

   * - Register
     - Flops
     - Load enable (clock gate)
     - What it can hold
   * - ``u_key_store.g_stripe[0..3].key_q``
     - 4 x 128
     - ``s4_capture`` (``u_key_gate``)
     - S5: the key SRAM read data of a hit or of a victim's spill read.
   * - ``u_lookup.g_buffer[0..1].key_q``
     - 2 x 512
     - ``buffer_load`` (``u_buffer_gate``)
     - Response buffer: hit keys waiting for ``xts_rsp_ready``.
   * - ``u_lookup.rsp_key_q``
     - 512
     - ``rsp_load`` (``u_rsp_gate``)
     - S6: the key on ``xts_rsp_key``.
   * - ``u_cmd.g_beat[0..3].data_q``
     - 4 x 128
     - ``beat_load``, the beat's handshake (``u_beat_gate``)
     - INSTALL key beats from ``cmd_data``.
   * - ``u_spill_ctrl.g_spill[0..3].block_q``
     - 4 x 128
     - ``block_load`` (``u_spill_gate``)
     - Spill buffer: the victim key, then its ciphertext.
   * - ``u_spill_ctrl.g_fill[0..3].block_q``
     - 4 x 128
     - ``block_load`` (``u_fill_gate``)
     - Fill buffer: the reloaded ciphertext, then the opened key.
   * - ``u_gcm.u_aes.state_q``
     - 128
     - ``start | busy_q`` (``u_state_gate``)
     - AES state: round states, key stream blocks, E(K, J0) and H.
   * - ``u_gcm.u_ghash.operand_q``
     - 128
     - ``start | busy_q`` (``u_datapath_gate``)
     - GHASH operand: a block XOR the running product under H.
   * - ``u_gcm.u_ghash.accumulator_q``
     - 128
     - ``start | busy_q`` (``u_datapath_gate``)
     - GHASH accumulator: the running product under H.
   * - ``u_gcm.key_differs_q``
     - 16
     - ``ikey_valid`` (no gate)
     - Compare of ``ikey_key`` with the held internal key in 16-bit groups.
   * - Total
     - 3,984
     -
     -

Every listed register loads only on its own handshake or an internal enable,
never by sampling a port in every cycle (review case P2). A command beat loads
at the edge of its ``cmd_valid`` handshake, and the fill buffer loads from the
registered R beat one edge after ``dram_rvalid``. ``key_differs_q`` loads only
with ``ikey_valid`` high. The edge that first brings key material into a
listed register has therefore already set the scan lock, or sets it. The key
SRAM write data has no register: it is a multiplexer from the command beats
and the fill buffer, both listed.

The trace
~~~~~~~~~

The list comes from a trace of the synthesized netlist, forward from every
place where key material enters or appears: ``cmd_data``, ``ikey_key``, the
read data of the four key SRAMs, the AES state (the opened key of a reload,
the key stream and H), the key schedule and H. It runs through every cell, SRAM
and flop until only ciphertext, tags or control remain. ``make
check-key-registers`` runs it (``scripts/trace_key_registers``) and fails on
any flop that it reaches that is neither listed, a secret register nor at one
of its named stops. ``make check-key-registers-selftest`` drops each row of
the list in turn and requires the trace to fail with exactly that row's flops
reported.

The trace also reaches these registers, which are not listed:

.. list-table::
   :header-rows: 1
   :widths: 40 9 51

   * - Register
     - Flops
     - Reason
   * - ``secret_key_q``, ``secret_round_key_q``, ``secret_hash_key_q``
     - 640
     - Secret registers, off the chains and cleared through the copy.
   * - ``u_dram_axi`` W data register (``dram_wdata``)
     - 128
     - Ciphertext. A W beat is loaded only after the seal has replaced every
       block of the spill buffer.
   * - ``u_spill_ctrl.spill_tag_q``
     - 128
     - Tag of a spill.
   * - ``u_gcm.key_changed_q``
     - 1
     - Control. One bit that tells a new internal key from the held one and
       clears the nonce counter.
   * - ``u_miss_table`` ``state_q``, ``reload_status_q``, ``answered_q``,
       ``back_to_wait_q``, ``do_answer_q``, ``engine_read_key``,
       ``engine_state``, ``engine_status``, ``restore_q``,
       ``engine_pin_value``
     - 16
     - Control, reached only through the one-bit result of the tag check.
   * - ``u_regs.errors_q`` (AUTH bit)
     - 1
     - Control, the sticky AUTH error, reached the same way.

No nonce register is reached, because ``key_changed_q`` is the only path from
key material toward the nonce counter. On release 2.0's synthesized netlist
the trace reaches 4,896 flops: the 3,984 listed, the 640 secret and 272 at
the stops above (``make check-key-registers``). Synthesis merges the tag
compare's result into the miss table's next-state logic differently from one
netlist to the next, so the miss table flops that the trace reaches vary (one
of the release 1.1 netlists also reached ``engine_pin_value``). With the
single net of that one-bit result cut, the trace reaches no miss table flop.

Timing of the clear
~~~~~~~~~~~~~~~~~~~

``rst_por_n`` has a 400 ps input budget. In releases 1.0 and 1.1 it ended the
block's worst setup path, through the clear of the secret registers into the
clock gate of H (+8.3 ps at SS in both). Every clear therefore takes the
registered copy, whose buffer tree has a whole cycle to every D pin and
enable, and the port drives only the engine reset's AND cell, the scan lock
and the copy's D input. The hold-open enters each listed clock gate at its
test enable, because the functional enable paths already lose the gated
branch's insertion delay (review case P4).

Release 1.1 kept the secret registers on ``rst_por_n``, because it was an
ECO on a routed database. Moving only their gates to the copy would have
opened them for one cycle after ``rst_por_n`` rose while their D inputs took
the port, and moving the D inputs too would have rewired about 700 pins. In
release 2.0 both move in the RTL. The extra clearing edge falls in walk cycle
0, long before the first cycle that can take a key (cycle 256).

The 21 listed clock gates' test enables share one ``OR2`` of the internal
scan enable and ``por_clear``. The scan swap counts five plain flops in the
scan lock (the lock, the relock flag, the scan-used flag, the ``clk_cfg``
copy of the lock and ``noscan_por_q``), and the floorplan check accepts the
OR at those gates only. Release 2.0's RTL synthesizes to 49,282 cells, 7,781
flops and 28 clock gates, with 6,434.9 um\ :sup:`2` of cells (``make
synth``).

Scan
----

Every flop is a scan flop (``SDFH*``, output QN, so chains invert) except the
secret registers (``secret_key_q``, ``secret_round_key_q``,
``secret_hash_key_q`` and ``secret_nonce_q``) and the five flops of
``kse_scan_lock`` (the lock, the record of a lock input since the power-on
reset, the scan-used flag, the ``clk_cfg`` copy of the lock and the
registered copy of ``rst_por_n``). The flops are swapped after synthesis by a script
that finds both groups by name (``secret_`` and the unit ``u_scan_lock``), and the chains are
stitched by placement and then ordered again, leaf by leaf, once the clock
tree is built, so that most shift paths join two flops on one leaf. There are
16 chains. Chains 0 to 14 hold the ``clk`` flops, split evenly, and chain 15
holds the ``clk_cfg`` flops. No chain mixes clocks.

The scan lock masks ``scan_en`` for as long as key material may be inside the
block, and its rules are given in the Teramo-KSE interface, Scan lock. AND
cells of ``kse_fixed_and``, which synthesis keeps, carry it into the netlist, so that the scan steps
find them by connection: the scan enable mask, whose output is the internal
scan enable that the swap connects to every SE pin, and the 16 ``scan_out``
masks, whose chain input is tied low in the RTL and which the stitch connects
to the end of each chain through a buffer. ``scan_out[15]`` is masked by a
copy of the lock on ``clk_cfg``, so that no path runs from the ``clk`` lock
flop into the 1170 ps output budget of that port.

In the flow, where ``scan_en`` is free, the paths from the lock flop through
the scan enable mask get the multicycle of ``scan_en`` itself (8 capture
periods for setup). The lock changes only at the edge of the key SRAM read
one cycle after a power-on walk, where the tester holds ``scan_en`` low for 8
cycles after, or when it rises, and from that edge ``scan_out`` is held low,
so a partial shift is never observed. The
testbench asserts the first rule in every run (see Verification). Sign-off holds ``scan_en`` at 0
in ``func``, where the mask is constant, and at 1 in ``shift``, where the path
from the lock to the SE pins is timed at 100 MHz.

Mode ``shift`` runs both clock ports at 100 MHz with ``scan_en`` high. A scan
shift simulation runs the tester sequence, shifts through every chain, checks
that the secret registers hold their value and that no bit of theirs appears
at ``scan_out``, and shows that with the lock set a full shift leaves every
``scan_out`` low.

Floorplan
---------

Outline
~~~~~~~

The outline is sized at 48% utilization, counting the cells after the scan
flop swap and with taps, and the eight macros, over the core area.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - Size
     - Area (um\ :sup:`2`)
   * - Key SRAM ``fakeram_256x128``, 4 of them
     - 16.72 x 84 um
     - 5,617.9
   * - Tag SRAM ``fakeram7_64x21``, 4 of them
     - 5.51 x 11.2 um
     - 246.8
   * - Cells at synthesis (estimate)
     -
     - about 5,900
   * - Scan flop swap, about 6,000 flops at 0.073 um\ :sup:`2`
     -
     - about 440
   * - Taps, about 7 of 0.029 um\ :sup:`2` in each of 484 rows
     -
     - about 100
   * - Total
     -
     - about 12,300

The swap figure is the difference between ``SDFHx1_ASAP7_75t_L`` (1.35 x
0.27 um) and ``DFFHQNx1_ASAP7_75t_L`` (1.08 x 0.27 um), and the secret
registers are left out of it. At 48% the core needs 12,300 / 0.48 =
25,630 um\ :sup:`2`, and a 3:2 rectangle of that area is 196.1 x 130.7 um.
Snapped to the site and row grid (0.054 x 0.27 um), the core is 3,630 sites by
484 rows, 196.02 x 130.68 um. The die adds a margin of 2.16 um (8 rows) on
every side for the pins and the edge feeds, which gives a die near 200 x
135 um. The floorplan script repeats this sum on the synthesized netlist and
sized the outline from it. The outline was fixed at RTL freeze: a die of
204.768 x 136.620 um, a core of 3,712 sites by 490 rows. The floorplan takes
that outline, repeats the sum on the synthesized netlist, and stops if the
netlist needs more than two points away from 48% of the core (47.9% at the
frozen RTL).

The keep-out covers (24 - 2.16) x (20 - 2.16) = 390 um\ :sup:`2` of the core,
so the rows that remain run near 48.7%.

Macros
~~~~~~

The key SRAMs have every signal pin on their west edge, on M4. They stand
upright in one row, vertically centred, in this order from west to east:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Macro
     - Orientation
     - Pins face
   * - M0 (stripe 0)
     - R0
     - West, into the west band.
   * - M1 (stripe 1)
     - MY
     - East, into channel C1.
   * - C1
     -
     - Channel about 12 um wide.
   * - M2 (stripe 2)
     - R0
     - West, into channel C1.
   * - M3 (stripe 3)
     - MY
     - East, into the east region.

M0 and M1 stand back to back, and so do M2 and M3, because no pins face
between them. The row is 4 x 16.72 + 12 = 78.9 um wide. C1 holds the S5
registers of M1 and M2 (256 scan flops, about 93 um\ :sup:`2`) with their
clock gates and buffers. After the row halo on each side, 12 um leaves about
10 x 84 = 840 um\ :sup:`2` of rows. The registers sit at a low density there and
leave room for both pin faces (267 signal pins each) to escape on M4 into the
same channel. Macro origins sit on a 0.432 um grid in x and 2.16 um in y, so
that every M4 pin lands on a track in either orientation.

The SRAMs are 84 um tall in a 130.68 um core, which leaves (130.68 - 84) / 2 =
23.3 um above and below, or about 22 um of rows after the halo. The south strip
carries the write bus, the addresses and the spill read to M0, C1 and M3, so
that none of them crosses the SRAMs. The north strip carries the key input
path toward the crypto.

The tag SRAMs stand in one row in the south strip of the west band, in two
back-to-back pairs (R0, MY, R0, MY), so that ways 1 and 2 share a pin channel
of about 6 um as M1 and M2 share C1.

Regions
~~~~~~~

The core is split into three columns. The widths follow from the west band,
which is set to 27% of the core width.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Region
     - Width (um)
     - Contents
   * - West band
     - about 53
     - XTS request and response registers, response buffer, lookup logic,
       tag SRAMs, pinned and PLRU flops.
   * - Macro row
     - about 79
     - M0, M1, C1, M2, M3, with the south and north strips.
   * - East region
     - about 64
     - Miss table, spill controller and buffers, AES-GCM in the north-east
       below the ``ikey_`` pins, DRAM register slices at the east edge,
       register file and AXI4-Lite front end toward the south.

The S-box and GHASH cones get a lower placement density, because they want M6
and M7 where the grid runs.

Key bus
~~~~~~~

The 512-bit key reaches the west edge in four stripes. Stripe 0 leaves M0
straight into the west band. Stripes 1 and 2 leave C1 and cross M0 and M1
(about 34 um), and stripe 3 leaves M3 and crosses all four SRAMs and C1 (about
79 um). Over the SRAMs only M5 to M7 are free, because the macros block M1 to
M4, and only M6 runs east and west. The 384 crossing wires therefore use M6.

Over the 84 um of SRAM height, M6 (pitch 0.064 um) has 84 / 0.064 = 1,312
tracks. The grid takes at most 25% (328 tracks), which leaves about 984, and
the 384 wires use 39% of them. The S5 register at each pin face gives the
crossing a whole cycle.

Pins
~~~~

Pins on the west and east edges are on M4 and those on the north and south
edges are on M5. Both layers have a track pitch of 0.048 um in the technology
LEF. The counts come from the port tables of the Teramo-KSE interface. Each
group is spread over its span at the largest whole number of tracks that fits,
and every span keeps 4.32 um from the die corners and from the keep-out.

.. list-table::
   :header-rows: 1
   :widths: 10 30 8 18 12 10 12

   * - Edge
     - Group
     - Pins
     - Span
     - Span (um)
     - Tracks
     - Pitch (um)
   * - West
     - ``xts_``
     - 551
     - whole edge
     - 126.6
     - 4
     - 0.192
   * - East
     - ``dram_``
     - 368
     - below the keep-out
     - 106.6
     - 6
     - 0.288
   * - North
     - ``ikey_``
     - 257
     - M2 to the keep-out
     - 71.4
     - 5
     - 0.240
   * - South
     - ``cmd_``, ``clk``, ``rst_n``
     - 157
     - under the macro row
     - 78.9
     - 10
     - 0.480
   * - South
     - ``scan_``
     - 33
     - east of the row
     - 14.0
     - 8
     - 0.384
   * - South
     - ``clk_cfg``, ``rst_cfg_n``, ``cfg_``
     - 108
     - east of ``scan_``
     - 45.7
     - 8
     - 0.384

The west edge is the densest. Its 551 pins would allow 126.6 / 551 = 0.230 um,
which is 4.8 tracks. They take every fourth track over 105.8 um. The
``ikey_`` pins sit above M2, M3 and the east region, close to the crypto, and
leave the north edge west of them to the grid feed. ``clk`` and ``rst_n`` stand
in the middle of the command pins, near the centre of the flops that the clock
tree must reach, and ``clk_cfg`` with ``rst_cfg_n`` lead the group of the
front end that they serve.

Keep-out
~~~~~~~~

A 24 x 20 um keep-out at the north-east corner of the die is reserved for the
controller's eFuse bank. It blocks placement and every layer from M1 to M7,
and the rows that reach into it are cut at its west edge. No grid strap enters
it.

Power grid
----------

The grid has these layers:

* M1 and M2 rails along the rows (0.018 um), as in the stock platform. The M2
  rail halves the rail resistance and gives the via stacks a landing.
* M5 straps of 0.6 um every 5.376 um over the core, with one more pair of
  0.12 um at the west row end of the channel between the middle key SRAMs,
  where the clock tree runs. Dense M5 straps every 2.16 um cross the SRAMs'
  M4 supply rails, 0.12 um wide over each key SRAM and 0.504 um over each
  tag SRAM, which draws more current for its area. The SRAM grids keep a
  halo of 1.0 um below each SRAM, since 1.08 um ended on the VSS rail of the
  last row and left it without vias.
* M6 (horizontal) and M7 (vertical) straps of 0.544 um over the whole core, in
  a VDD and VSS pair every 5.632 um.

It is fed on all four edges: at the ends of the M7 straps on the north and south
edges and at the ends of the M6 straps on the west and east edges. The feed
points are named as ``power.sources`` in the sign-off configuration. No shape
is drawn on V7, M8, V8 or M9, which the seven-layer technology removes.

Track share
~~~~~~~~~~~

A 0.544 um strap with its wide-metal spacing of 0.072 um on each side blocks 11
tracks of 0.064 um. The pair every 5.632 um (88 tracks) therefore blocks 22 of
88 tracks, exactly the 25% allowed on M6 and on M7. By drawn width alone the
share is 2 x 0.544 / 5.632 = 19.3%.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 24 24

   * - Layer
     - Pitch (um)
     - Span (um)
     - Tracks
     - Blocked by the grid
   * - M6
     - 0.064
     - 130.68
     - 2,041
     - 510 (25%)
   * - M7
     - 0.064
     - 196.02
     - 3,062
     - 765 (25%)

M6 keeps its full share over the key SRAMs as well, because the drop there
needs it, and the key bus fits beside it as shown under Key bus.

IR drop
~~~~~~~

The limit is 3% of the supply on each rail at full load, which at the typical
0.7 V corner is 21 mV. The load is the cells' power from the workload run plus
5 mW for each key SRAM and 0.6 mW for each tag SRAM (22.4 mW in all, about
32 mA at 0.7 V).

The drop peaks under the key SRAMs, where the macros draw most of their current
and the low layers are blocked. A hand estimate with feeds only at the north
and south ends of the M7 straps gives 22 to 25 mV there (3.1 to 3.6%), over the
limit. For a uniformly loaded sheet, feeding a 3:2 rectangle on all four edges
lowers the peak drop to about 0.81 of that of the two long edges alone, which
gives about 18 to 20 mV (2.5 to 2.9%). The dense M5 straps over the SRAMs add
to this margin. These figures are estimates, and the sign-off IR check on the
routed block gives the figure per rail.

Timing budgets
--------------

Setup is checked at SS, 0.63 V, 100 C, and hold also at FF. Cells carry 5%
derates early and late. The SRAMs carry 10% because they have a typical view
only, which makes the clock-to-output 218 x 1.1 = 240 ps and the input setup
50 x 1.1 = 55 ps. Figures that rest on these SRAM values are estimates.

Stages
~~~~~~

The budget for cell delay and wire in a stage is what the period leaves after
the uncertainty and the SRAM arcs, divided by 1.05 for the cell derate.

.. list-table::
   :header-rows: 1
   :widths: 8 42 22 28

   * - Stage
     - Path
     - Fixed (ps)
     - Logic and wire (ps)
   * - S1
     - Request register, arbitration, to tag SRAM address
     - 35 + 55 setup
     - (1176 - 90) / 1.05 = 1,034
   * - S2
     - Tag SRAM output to S2 capture
     - 35 + 240
     - (1176 - 275) / 1.05 = 858
   * - S3
     - Compare, search, allocate, victim, to key SRAM address
     - 35 + 55 setup
     - (1176 - 90) / 1.05 = 1,034
   * - S4
     - Key SRAM output to S5 at the pin face
     - 35 + 240
     - (1176 - 275) / 1.05 = 858
   * - S5
     - S5 across the SRAMs to S6 at the west edge
     - 35
     - (1176 - 35) / 1.05 = 1,087
   * - S6
     - S6 to the ``xts_rsp_`` pins
     - 35 + 450 output
     - (1176 - 485) / 1.05 = 658

S1 to S4 are estimates because of the SRAM view. S3 is the deepest logic, and
its key SRAM address runs from the west band to the east face of M3 (about
80 um through the south strip). S5 carries the longest wire, the 79 um crossing
of stripe 3 on M6. Paths between ``clk`` and ``clk_cfg`` have one ``clk``
period with 55 ps of uncertainty, which leaves (1176 - 55) / 1.05 = 1,068 ps.

Ports
~~~~~

Port delays count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 42

   * - Interface
     - Clock period (ps)
     - Outside (ps)
     - Inside for logic and wire (ps)
   * - XTS inputs
     - 1176
     - 420
     - (1176 - 420 - 35) / 1.05 = 687
   * - XTS outputs
     - 1176
     - 450
     - (1176 - 450 - 35) / 1.05 = 658
   * - DRAM inputs
     - 1176
     - 600
     - (1176 - 600 - 35) / 1.05 = 515
   * - DRAM outputs
     - 1176
     - 620
     - (1176 - 620 - 35) / 1.05 = 496
   * - Command, both ways
     - 1176
     - 530
     - (1176 - 530 - 35) / 1.05 = 582
   * - Internal key
     - 1176
     - 640
     - (1176 - 640 - 35) / 1.05 = 477
   * - AXI4-Lite, both ways
     - 2352
     - 1000
     - (2352 - 1000 - 35) / 1.05 = 1,254

The register of each port sits close to its pins. Each inside budget covers
one register, a little logic and a short wire. The DRAM side is the tightest,
which is why its register slices sit at the east edge.

No path runs combinationally from an input port to an output port, except from
the resets to the readies and valids that they gate at the port: ``rst_n`` and
``rst_por_n`` (through their AND cell) to ``xts_req_ready``,
``xts_rsp_valid``, ``cmd_ready`` and ``cmd_rsp_valid``, and ``rst_cfg_n`` to
``cfg_awready``, ``cfg_wready``, ``cfg_arready``, ``cfg_bvalid`` and
``cfg_rvalid``. Each is its flop ANDed with the reset at the port, so that no
port is ready and no response is valid in any cycle of a reset, the first
one included. ``rst_n`` has an input budget of 400 ps, which leaves
1176 - 400 - 450 - 35 = 291 ps before derate for the path to the XTS outputs
and 211 ps to the command outputs. At the end of the main reset tree of about
7,700 loads these gates missed by up to 390 ps, so the placement step
(``flow/place.tcl``) gives them their own branch of ``rst_n`` from the port.
The DRAM readies come from a flop that rises one edge after reset, because a
path from ``rst_n`` to the east edge would have only 121 ps and missed by
114 ps after placement. The path from ``rst_cfg_n`` to the AXI4-Lite outputs
has 2352 - 1000 - 1000 - 35 = 317 ps before derate.

Cells and Vt
~~~~~~~~~~~~

SLVT cells may make up at most 35% of the instances. Flops and clock buffers
are LVT.

Spare cells
~~~~~~~~~~~

About 1% of the instances are spare cells, so that a fault found after
tape-out can be mended by a change of metal and vias alone. They stand in
clusters of about a dozen cells spread over the standard-cell area, so that
every logic cell has a cluster within 20 um. No cluster stands in a macro
halo or in the keep-out. Every cell is LVT.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Cell
     - Per cluster
     - Use
   * - ``INVx2``, ``INVx4``, ``BUFx2``, ``BUFx4``
     - 1 each
     - Inversion, buffering and load splitting at two strengths.
   * - ``NAND2``, ``NOR2``, ``AND2``, ``OR2``, ``XOR2``
     - 1 each
     - Two-input functions.
   * - ``AOI21``, ``OAI21``, ``AO22``
     - 1 each
     - Compound gates for a changed select or enable.
   * - ``DFFHQNx1``
     - 1
     - A non-scan flop for a changed state bit.
   * - ``TIELOx1``
     - 1
     - The cluster's own tie, on which every spare input rests.

Every spare input, the flop's clock and D included, is on its cluster's
tie-low cell and every spare output is open. The flop's clock pin is tied, so
the clock tree does not reach it, and the scan swap and stitch leave it out,
so it is on no chain. Spares are created after global placement and before
detailed placement, so that legalization, the clock tree and the router see
them. Every spare except the flop is ``dont_touch``, so no repair step sizes,
moves or removes it; a ``dont_touch`` flop would stop the clock tree builder.
``make check-spares`` lists the spares of a layout by kind and cluster,
gives the largest distance from a logic cell to its nearest cluster, and
fails on a spare input that is not tied, a spare output with a load or a
spare inside a halo or the keep-out.

Metal revision
~~~~~~~~~~~~~~

The four metal revision bits of the ID register are each driven by a tie
pair (``kse_tie_pair``), a ``TIEHIx1`` and a ``TIELOx1`` cell placed side by
side with the bit's net on one of them and the other output open. The pairs
stand beside the register file's read data select. Their cells and nets are
``dont_touch`` from synthesis on, so tie repair neither copies nor removes
them. ``make check-spares`` also decodes the revision from the pairs and
requires every bit's net on exactly one cell of its pair.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change starts from the final database of the all-layer release
and keeps every cell where it is. It may reconnect spare cells, tie pairs
and existing cells, and it changes metal and via layers only (M1 to M7 and
V1 to V6). Signal routes run on M2 to M7, but the router can add short M1
pieces where it reaches a cell pin, so M1 can change as well. The change
must add, remove, resize or move no cell, so every base layer below M1
stays as it is. The changed nets are routed with every other net held,
because the router otherwise moves neighbouring wires and clock trunks.
Where the router leaves a fault between a changed net and a held signal net,
the held net is ripped up and rerouted with the changed nets in the next
round; clock nets and nets with a non-default rule are never ripped up, and
the stage lists every rerouted net.

The change is signed off with its own configuration, which includes the
locked limits and freezes the release's base layers, ports, pins, pin order,
outline and clock tree, with goals of no cell added, removed, resized or
moved and no more nets rerouted than the change connects and the route
ripped up. Its RTL change is a patch on a copy of the RTL, synthesized as
the reference for equivalence, and every change of the metal revision also
patches the testbench's one expected ID constant. The first such change, which sets the metal revision to 1 and
moves the far loads of one wide net onto a spare buffer, is described with
its results in the run records.

Verification
------------

The testbench under ``tb/`` checks the block at its ports against the
Teramo-KSE interface, with a reference model in ``model/`` for the keys and
DRAM entries. It has exactly twelve runs, each selected by its plusargs. One
run can take several tests, separated by commas.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Plusargs
     - Covers
   * - ``+test=workload``
     - Sustained hits, and the figures ``hit_keys_per_kcycle``,
       ``hit_latency_cycles``, ``wrap_cycles``, ``unwrap_cycles`` and
       ``ghash_digit``. Gives the activity for power.
   * - ``+test=conflicts``
     - Back-to-back misses to one set, a miss beside a PIN of its victim, a
       merge in the cycle after allocation, a set with every way pinned.
   * - ``+test=capacity``
     - 9 distinct misses, 33 requests to one index, a set with every unpinned
       way reserved.
   * - ``+test=dram_errors``
     - Error responses on reads and writes, a reload error before the
       victim's write response, a spill error with a reload of the same index
       waiting, a reload cancelled by a failed spill with a miss of another
       set freed between the cancel and its answer, requests that meet a
       failed entry.
   * - ``+test=install_order``
     - INSTALL against a reload, a spill and hits of its own index, the
       retired entry, a core reset after an INSTALL.
   * - ``+test=resets +seed=1``
     - Each reset alone, ``rst_n`` with ``rst_cfg_n``, and ``rst_por_n`` with
       each other reset, in mid-traffic at their minimum length, from a
       random start, in each cycle of a transfer between the clocks, an access
       in the first cycle after each reset, and no port ready in the first
       cycle of a reset. ``rst_por_n`` falls with a spill and a reload in
       flight, and the internal key is taken in the first cycle after the
       walk. All 256 slots are filled, ``rst_n`` leaves every key SRAM row as
       it was, and the power-on walk zeroes every row. ``rst_n`` in the walk
       restarts it.
   * - ``+test=regs,parity``
     - Register map, strobes, RW1C, counters, SLVERR offsets. Tag bit flips
       in each field, PARITY and PARITY_SET.
   * - ``+test=commands``
     - Every command in every state of its index, BAD_COMMAND, and a PIN one
       edge behind a request swept across the end of a reload on each miss
       entry, which must act in its first pass once the request hits.
   * - ``+test=scan_secret``
     - Secret registers unchanged across a shift, the next nonce after a shift
       and a core reset. ``ikey_valid``, ``cmd_valid`` or ``dram_rvalid`` high
       in walk cycle 0, 128 or 255 keeps the lock set through full shifts,
       and with none of them a shift sets the scan-used flag, which refuses
       the internal key and every port until ``rst_por_n``. ``scan_en`` in
       walk cycle 255 sets no flag and in the next cycle does. With the lock
       set and ``scan_en`` high, spills take consecutive nonces, a held hit
       response survives a full shift, and ``rst_por_n`` restarts the nonce
       at 0 under the same key. A served key stays on ``xts_rsp_key``
       through ``rst_por_n`` and the walk, and 8 cycles of ``scan_en`` with
       the lock clear replace it.
   * - ``+test=stress +seed=1``
     - Random traffic with fills among hits, ``xts_rsp_ready`` low while ops
       are in S2, refills of one way.
   * - ``+test=gcm``
     - Eight reloads of the reference model's vectors in ``tests/cases/``,
       and eight spills at nonces 0 to 7 whose six beats must equal the
       vectors exactly. Corrupted, moved, retired and never written entries
       answer AUTH_FAIL.
   * - ``+test=corners``
     - A late request swept one edge at a time across the answer of a reload
       cancelled by a failed spill, whose slot a miss takes again as its
       dirty victim. A request swept across the SLVERR of an INSTALL's
       retire write. An INSTALL and a PIN that wait on their index while
       requests keep coming, each answered within 2,000 cycles. A core reset
       sampled 1 to 3 edges after the engine takes a new internal key, after
       which the first spill uses nonce 0. AXI4-Lite valids raised between
       two ``clk_cfg`` edges with the front end idle, which move no ready.

Every run also checks that the readies and the DRAM valids are low in every
cycle of a clear walk, that every ``scan_out`` is low while the scan lock is
set, and that ``scan_en`` is low from the rise of ``rst_por_n`` until 8 cycles
after the power-on walk, except in the test that moves ``scan_en`` across the
walk's end.

Results
~~~~~~~

All twelve runs pass on the RTL at commit 76f0d77 (``signoff run --only
design,bench``). The workload run (``+test=workload``) gives these figures:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Figure
     - Measured
     - Required
     - Name in the log
   * - Hit throughput
     - 1000 keys per 1000 cycles
     - 1 key per cycle
     - ``hit_keys_per_kcycle``
   * - Hit latency
     - 6 edges
     - 6 edges
     - ``hit_latency_cycles``
   * - Wrap
     - 93 cycles
     - at most 112
     - ``wrap_cycles``
   * - Unwrap
     - 91 cycles
     - at most 112
     - ``unwrap_cycles``
   * - GHASH digit
     - 16
     - 4 to 16
     - ``ghash_digit``

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models under ``model/`` check the rules above. ``make model`` runs
them outside CI with Rumur on four threads each, and fails a model that reports
an error or gives no verdict. They check ownership (one way per index, one live
entry per index, one owner per way), data (an OK answer returns the latest key
of its index, never a half-written, retired or older one), order (a reload
waits for a spill of its index, an INSTALL for spills of its index) and
deadlock (every request and command is answered). In the protocol model a
message that its receiver does not expect is an error.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Model
     - Size
     - Leaves out
   * - ``kse_protocol``
     - One set of 2 ways, 3 indices, 2 miss entries, 2 waiters, 2
       requesters, 2 INSTALLs and 1 core reset, with every message of the
       reload, spill, install and evict, and DRAM errors, tag failures and
       partial writes.
     - Cycle timing, a second set, parity, nonces and the key bits (keys are
       small version numbers, and one value marks a half-written key).
   * - ``kse_pipeline``
     - 2 sets of 2 ways (3 indices in set 0, 1 in set 1), 2 miss entries, 2
       waiters, 2 requesters, 1 response credit and 1 PIN or UNPIN, cycle by
       cycle.
     - DRAM errors, failed entries, victim spills, INSTALL and EVICT, which
       the protocol model covers at message level.

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 16 18

   * - Model
     - States
     - Rules fired
     - Time (s)
     - Result
   * - ``kse_protocol``
     - 6,438,372
     - 38,937,708
     - 213
     - no error
   * - ``kse_pipeline``
     - 2,533,270
     - 12,714,573
     - 85
     - no error

The pipeline model checks deadlock by running, from every state, 48 cycles
with helpful inputs (no new work, every read answered, every response taken)
and requiring every open request and command to be answered, because the
Rumur liveness pass took too long on it. With DRAM errors left in, it ran 8.6
million states without an error but did not finish within five minutes, so a
failed entry is checked at message level only. Neither model covers tag
parity, the 4 KB split, the GCM arithmetic or the AXI4-Lite side, which the
testbench covers.

Each counterexample that a model gives becomes a directed test in one of the
runs above:

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Rule removed
     - Directed test
     - Run
   * - Retired entry before the tag
     - INSTALL over an index with a sealed entry in DRAM, core reset,
       request, AUTH_FAIL
     - test=install_order
   * - Failed entry answers at once
     - Reload error while the victim spill is unanswered, second request for
       the index, DRAM_ERROR at once
     - test=dram_errors
   * - Reload waits for a spill of its index
     - Request for a victim's index while its spill write is held
     - test=conflicts
   * - Failed spill cancels the waiting reload
     - Spill SLVERR with a reload of the same index waiting and an older
       entry in DRAM; the same with an entry of another set, on another way,
       freed before the cancelled reload answers
     - test=dram_errors
   * - Fill waits for the victim's write response
     - Victim B response delayed past the reload's last R beat
     - test=dram_errors
   * - INSTALL waits for a miss entry of its index
     - INSTALL of an index whose reload is in flight
     - test=install_order
   * - Failed entry lives until its R beats end
     - Spill SLVERR while the reload's R burst is still running
     - test=dram_errors
   * - EVICT waits for a spill of its index
     - EVICT of a victim index during its spill, spill SLVERR
     - test=commands
