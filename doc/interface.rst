Teramo-KSE interface
====================

Teramo-KSE holds up to 256 AES-256-XTS key pairs for the XTS lanes of the
controller and keeps every other key in a table in DRAM, sealed with
AES-256-GCM under an internal key. The XTS lanes look up a key by its 16-bit
index. A hit returns the 512-bit key pair from the on-chip slot store, and a
miss reloads the sealed entry from DRAM, replacing a victim slot and spilling
it first when it is dirty. The command processor installs, pins, unpins and
evicts keys, and firmware controls the block over AXI4-Lite.

This document gives what you see at the ports and registers of the top module
``kse``. You can write a testbench or a reference model from it alone.

Ports
-----

Every port is synchronous to the rising edge of ``clk``, except the AXI4-Lite
ports, which are synchronous to the rising edge of ``clk_cfg``. The side is the
die edge where the pins are placed.

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 10 64

   * - Port
     - Dir
     - Width
     - Side
     - Description
   * - ``clk``
     - in
     - 1
     - south
     - Core clock, 850 MHz (1176 ps).
   * - ``clk_cfg``
     - in
     - 1
     - south
     - AXI4-Lite clock, ``clk`` divided by two (2352 ps), rising edges
       aligned with those of ``clk``.
   * - ``rst_n``
     - in
     - 1
     - south
     - Engine reset, active low, sampled on ``clk``.
   * - ``rst_cfg_n``
     - in
     - 1
     - south
     - AXI4-Lite front end reset, active low, sampled on ``clk_cfg``.
   * - ``rst_por_n``
     - in
     - 1
     - south
     - Power-on reset, active low, sampled on ``clk``. Asserted only at
       power-up or by the tester.

XTS lookup
~~~~~~~~~~

All on ``clk``, west edge.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``xts_req_valid``
     - in
     - 1
     - Request valid.
   * - ``xts_req_ready``
     - out
     - 1
     - Request accepted at an edge where both are high.
   * - ``xts_req_index``
     - in
     - 16
     - Key index.
   * - ``xts_req_tag``
     - in
     - 8
     - Request tag, returned unchanged with the response.
   * - ``xts_rsp_valid``
     - out
     - 1
     - Response valid.
   * - ``xts_rsp_ready``
     - in
     - 1
     - Response taken at an edge where both are high.
   * - ``xts_rsp_tag``
     - out
     - 8
     - Tag of the request answered.
   * - ``xts_rsp_status``
     - out
     - 3
     - Status code (see `Status codes`_).
   * - ``xts_rsp_key``
     - out
     - 512
     - Key pair, bits 511 to 0 exactly as installed. All zeros on any status
       other than OK. Between responses it keeps the key of the last one.
       ``rst_n`` keeps it, except that the first edge of a core reset can
       load the key of a response that the reset cut. ``rst_por_n`` clears
       it (see `Power-on clear`_).

Command port
~~~~~~~~~~~~

All on ``clk``, south edge, under the key SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``cmd_valid``
     - in
     - 1
     - Command beat valid.
   * - ``cmd_ready``
     - out
     - 1
     - Beat accepted at an edge where both are high.
   * - ``cmd_op``
     - in
     - 2
     - Opcode, taken from beat 0.
   * - ``cmd_index``
     - in
     - 16
     - Key index, taken from beat 0.
   * - ``cmd_pin``
     - in
     - 1
     - Pin the installed key. Used on beat 0 of INSTALL only.
   * - ``cmd_data``
     - in
     - 128
     - Beat *i* of INSTALL carries key bits 128\ *i* + 127 to 128\ *i*.
       Ignored by other commands.
   * - ``cmd_last``
     - in
     - 1
     - Last beat of the command.
   * - ``cmd_rsp_valid``
     - out
     - 1
     - Command response valid.
   * - ``cmd_rsp_ready``
     - in
     - 1
     - Response taken at an edge where both are high.
   * - ``cmd_rsp_status``
     - out
     - 3
     - Status code.

DRAM AXI4 manager
~~~~~~~~~~~~~~~~~

All on ``clk``, east edge. The ID, size, burst, cache, protection, lock, QoS
and strobe signals are left off. Every burst is a single-ID INCR burst of full
16-byte beats with every strobe set, which is what the AXI defaults give when
your interconnect ties them off.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``dram_awvalid``, ``dram_awready``
     - out, in
     - 1
     - Write address handshake.
   * - ``dram_awaddr``
     - out
     - 40
     - Byte address of the burst, 16-byte aligned.
   * - ``dram_awlen``
     - out
     - 8
     - Beats in the burst minus one.
   * - ``dram_wvalid``, ``dram_wready``
     - out, in
     - 1
     - Write data handshake.
   * - ``dram_wdata``
     - out
     - 128
     - Write beat.
   * - ``dram_wlast``
     - out
     - 1
     - Last beat of the burst.
   * - ``dram_bvalid``, ``dram_bready``
     - in, out
     - 1
     - Write response handshake.
   * - ``dram_bresp``
     - in
     - 2
     - Write response.
   * - ``dram_arvalid``, ``dram_arready``
     - out, in
     - 1
     - Read address handshake.
   * - ``dram_araddr``
     - out
     - 40
     - Byte address of the burst, 16-byte aligned.
   * - ``dram_arlen``
     - out
     - 8
     - Beats in the burst minus one.
   * - ``dram_rvalid``, ``dram_rready``
     - in, out
     - 1
     - Read data handshake.
   * - ``dram_rdata``
     - in
     - 128
     - Read beat.
   * - ``dram_rresp``
     - in
     - 2
     - Read response.
   * - ``dram_rlast``
     - in
     - 1
     - Last beat of the burst.

AXI4-Lite subordinate
~~~~~~~~~~~~~~~~~~~~~

All on ``clk_cfg``, south edge, east of the command pins.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``cfg_awvalid``, ``cfg_awready``
     - in, out
     - 1
     - Write address handshake.
   * - ``cfg_awaddr``
     - in
     - 12
     - Byte address. Bits 1 and 0 are ignored.
   * - ``cfg_wvalid``, ``cfg_wready``
     - in, out
     - 1
     - Write data handshake.
   * - ``cfg_wdata``
     - in
     - 32
     - Write data.
   * - ``cfg_wstrb``
     - in
     - 4
     - Byte strobes.
   * - ``cfg_bvalid``, ``cfg_bready``
     - out, in
     - 1
     - Write response handshake.
   * - ``cfg_bresp``
     - out
     - 2
     - OKAY (0) or SLVERR (2).
   * - ``cfg_arvalid``, ``cfg_arready``
     - in, out
     - 1
     - Read address handshake.
   * - ``cfg_araddr``
     - in
     - 12
     - Byte address. Bits 1 and 0 are ignored.
   * - ``cfg_rvalid``, ``cfg_rready``
     - out, in
     - 1
     - Read data handshake.
   * - ``cfg_rdata``
     - out
     - 32
     - Read data.
   * - ``cfg_rresp``
     - out
     - 2
     - OKAY (0) or SLVERR (2).

Internal key and scan
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 14 58

   * - Port
     - Dir
     - Width
     - Clock, side
     - Description
   * - ``ikey_valid``
     - in
     - 1
     - ``clk``, north
     - Internal key valid, from the key manager.
   * - ``ikey_key``
     - in
     - 256
     - ``clk``, north
     - Internal key K for AES-256-GCM.
   * - ``scan_en``
     - in
     - 1
     - both, south
     - Scan shift enable. Must be low in functional operation. Has no effect
       while the scan lock is set.
   * - ``scan_in``
     - in
     - 16
     - both, south
     - Chain inputs. Chains 0 to 14 hold ``clk`` flops and chain 15 holds the
       ``clk_cfg`` flops.
   * - ``scan_out``
     - out
     - 16
     - both, south
     - Chain outputs, low while the scan lock is set. In the RTL each is the
       lock mask with its chain input tied low, and the chains are connected
       when they are stitched after synthesis.

The north pins lie west of the 24 x 20 um keep-out at the north-east corner.

Handshakes
----------

Every valid/ready pair follows the AXI rules. A valid, once asserted, stays
high with its payload stable until the edge where ready is high, and a valid
never waits for its ready. The block applies these rules to its own outputs,
and your testbench must apply them to the block's inputs. A ready can change at
any time, and a model of the other side must not assume a ready pattern beyond
the guarantees given here.

Status codes
------------

The same codes are used on ``xts_rsp_status`` and ``cmd_rsp_status``.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Code
     - Name
     - Meaning
   * - 0
     - OK
     - Key returned, or command done.
   * - 1
     - PINNED_SET
     - Every way of the set is pinned and the index is not among them, so the
       index cannot be cached.
   * - 2
     - AUTH_FAIL
     - The DRAM entry failed its GCM tag check, or is a retired entry.
   * - 3
     - DRAM_ERROR
     - SLVERR or DECERR on the reload read, on the spill write, or on the
       retire write of an INSTALL.
   * - 4
     - PARITY
     - A tag word of the set had a parity error and the index could have been
       in that way.
   * - 5
     - NOT_PRESENT
     - PIN, UNPIN or EVICT of an index that is not cached.
   * - 6
     - DISABLED
     - Reserved, never returned. The readies are held low instead.
   * - 7
     - BAD_COMMAND
     - Wrong beat sequence: an INSTALL whose ``cmd_last`` is not on beat 3, or
       a one-beat command without ``cmd_last``.

XTS lookups
-----------

A key index splits into its set (``index[5:0]``) and the rest. The slot store
has four ways per set, and up to four indices of one set can be cached at once.

A request is accepted at clock edge 0. If its index is cached and nothing else
is in the pipeline, its response is taken at edge 6 with ``xts_rsp_ready``
high, and a sustained stream of hits returns one key per cycle. The request
fields are sampled at the accepting edge only. The response holds the request
tag, which lets the lane match responses to requests. The block does not check
that the tags of outstanding requests differ.

``xts_req_ready`` is low while ``rst_n`` or ``rst_por_n`` is low, while
CTRL.ENABLE is 0, during the clear walk after either reset rises (64 cycles
after ``rst_n``, 256 after ``rst_por_n``), until STATUS.KEY_READY is set,
and while a replayed request is pending. After ``rst_n``, walk cycle 0 is the
cycle in which ``rst_n`` rises, and INIT_DONE rises at the edge that ends walk
cycle 63.

The block holds up to two accepted requests ahead of the pipeline, and
``xts_req_ready`` is also low while both are held. Two are held while the
pipeline is stalled by a low ``xts_rsp_ready``, or when a fill, an answer to a
waiter or a command takes the pipeline ahead of a held request. The ready is
then low from the next cycle until one of the two enters the pipeline. With
no other traffic it is high.

Response order
~~~~~~~~~~~~~~

A request is answered either at once from the pipeline, or later when the miss
entry that it waits on is answered.

* Answers at once are a hit (OK), PINNED_SET, PARITY and the error of a failed
  miss entry. They come in the order of their requests.
* A request that misses waits on a miss entry and is answered after the fill
  completes or fails. Its response can overtake an answer at once, or be
  overtaken by one.
* The waiters of one miss entry are answered in an order that is free.

A low ``xts_rsp_ready`` never loses a response. The pipeline stalls, and
``xts_req_ready`` falls until there is room again.

What a request meets
~~~~~~~~~~~~~~~~~~~~

The outcome of a request depends on the state of its index and set when it
reaches the compare stage. Requests, commands, fills and answers to waiters
share one pipeline, and each op sees every tag, reservation and pin that an op
ahead of it has decided, even in the cycle right after.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - State at compare
     - Outcome
   * - Index cached
     - Hit. Key and OK. PLRU updated.
   * - Index not cached, a way is free
     - Miss. A miss entry and its victim slot are allocated in the same cycle
       and the request becomes its first waiter. The victim is an invalid way
       if there is one, else the PLRU way among those neither pinned nor held
       by a live miss entry. The reload is described under `Spill and
       reload`_.
   * - Live miss entry for the index (reload in flight)
     - Merged as a waiter, even in the cycle right after the allocation,
       until the entry starts its final answers. Answered with the fill's key
       and status.
   * - Failed miss entry for the index
     - Answered at once with that entry's error status, until the entry is
       freed.
   * - INSTALL entry for the index
     - Merged as a waiter and answered with the new key once its tag is
       written (or with the INSTALL's error status).
   * - Index being spilled by EVICT
     - Key and OK. The block can serve it from the slot, where the key stays
       until the write response, or by a reload that waits for that response.
       The block may do either, and the path taken decides whether
       HIT_COUNT or MISS_COUNT counts the request.
   * - Index being spilled as the victim of another miss
     - Miss. The new reload waits for that spill's write response. After an
       OKAY response it reads the entry just written. After an error it is
       cancelled and its waiters are answered from the restored slot with the
       key and OK.
   * - Victim would be dirty while another live entry has a dirty victim
     - Replayed until that entry is freed, because there is one spill buffer.
   * - Every way of the set pinned
     - PINNED_SET at once. Nothing changes.
   * - Every unpinned way held by a live miss entry or being spilled
     - Replayed until a way is free.
   * - All 8 miss entries live
     - Replayed until one is freed.
   * - All 32 waiter slots in use
     - Replayed until one is freed. Every waiting request holds one slot, the
       request that allocated the entry included.
   * - The allocation would take what a waiting command waits on
     - Replayed until the command acts (see `Command outcomes`_).
   * - Parity error in a way of the set
     - See `Tag parity`_.

A replayed request is retried by the block itself and is not seen at the
ports. While it is pending ``xts_req_ready`` is low. Fills and answers to
waiters rank above commands, commands above replays, and replays above new
requests, so the resource that a replay waits for is always freed.

A request that reaches the compare stage ahead of a fill sees the index as not
cached and merges into its live entry. A request behind the fill's tag write
hits. Both get the same key with OK, and only the latency differs. In the same
way, a request for a victim index that is ahead of the miss which selects the
victim hits, and one behind misses and reloads the victim from DRAM.

Once an entry that has not failed starts its final answers, a request that
reaches the compare stage sees no live entry for its index. It hits the slot,
or starts a new reload if the index is not cached.

A PIN, UNPIN or EVICT meets a victim in the same way. Ahead of the miss, a PIN
pins the way, and the miss then takes another way or, if none is left, is
replayed or answered PINNED_SET. Behind the miss, the index is no longer
cached. A clean victim then gives NOT_PRESENT at once. A dirty victim makes the
command wait for the spill's write response, after which it gives NOT_PRESENT,
or acts on the restored slot if the spill failed.

Commands
--------

A command is one or four beats. ``cmd_op`` and ``cmd_index`` are taken from
beat 0, and ``cmd_last`` must be high on the last beat and low on the others.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 70

   * - Op
     - Name
     - Beats
     - Action
   * - 0
     - INSTALL
     - 4
     - Write the key in ``cmd_data`` for ``cmd_index``, dirty, pinned when
       ``cmd_pin`` is high on beat 0, and retire its DRAM entry.
   * - 1
     - PIN
     - 1
     - Set the pinned bit of a cached index.
   * - 2
     - UNPIN
     - 1
     - Clear the pinned bit of a cached index.
   * - 3
     - EVICT
     - 1
     - Remove the index from the cache, spilling it if dirty. A pinned slot is
       evicted too and its pin cleared.

The block executes one command at a time, in the order received. Each command
gets exactly one response, after its last beat has been accepted and after its
effect is complete. ``cmd_ready`` can be low before any beat, including from
the last beat of one command until the response to it has been taken. A
command with the wrong beat sequence is consumed up to and including the next
beat with ``cmd_last`` high and is answered BAD_COMMAND.

Command outcomes
~~~~~~~~~~~~~~~~

A command acts when its op reaches the compare stage, after all of its beats
have been accepted and checked. It waits while a live miss entry or a spill in
flight holds its index, and then acts on the state that it finds. While a
command waits, a request is replayed instead of allocating a miss entry that
would take what the command waits on: an entry for the command's index, a
slot that holds that index as a victim, and, from the first time that the
command has waited for one until it acts, any miss entry, a way of its set or
a dirty victim. The command therefore takes what the table frees ahead of
replays and new requests, and completes within a bounded time once the
entries that it waits on are freed, whatever requests follow. A pinned index
behaves as the clean or dirty index that it is, except where the table says
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 16 30 27 27

   * - Index state
     - INSTALL
     - PIN or UNPIN
     - EVICT
   * - Cached clean
     - Reserves its own way. The old key is dropped without a spill. Beats
       written, entry retired, tag written dirty with pin = ``cmd_pin``, OK.
     - Pinned bit set or cleared, OK.
     - Slot invalidated, OK.
   * - Cached dirty
     - As for clean. No spill, because the retire write replaces the entry.
     - Pinned bit set or cleared, OK.
     - Spilled with the next nonce. Invalidated after an OKAY write response,
       OK. After an error the slot stays valid and dirty, DRAM_ERROR.
   * - Cached pinned
     - As above. The pin becomes ``cmd_pin``.
     - PIN leaves it pinned, UNPIN clears it, OK.
     - Pin cleared, then as for clean or dirty.
   * - Not cached
     - Reserves a victim. A dirty victim is spilled and the beats are written
       after its OKAY write response. Then as for cached. Every way pinned:
       PINNED_SET, nothing changes. Every unpinned way reserved, or a dirty
       victim while another live entry has one: waits.
     - NOT_PRESENT.
     - NOT_PRESENT.
   * - Reload in flight
     - Waits until the miss entry is freed.
     - Waits until the miss entry is freed.
     - Waits until the miss entry is freed.
   * - Spill in flight
     - Waits for the write response.
     - Waits for the write response.
     - Waits for the write response.
   * - Installing
     - Cannot occur, because commands execute one at a time.
     - Cannot occur.
     - Cannot occur.

INSTALL takes a miss entry of its own from the compare stage until its tag is
written, and so does EVICT of a cached index until its slot is invalidated.
Either waits like a request when all 8 entries are live. Requests for
the index in that time merge into it and are answered with the new key. A
request that reaches the compare stage ahead of the INSTALL gets the old key,
and every request behind it gets the new one, whole. Before the
INSTALL is answered, the block writes a retired entry to the index's DRAM
address and waits for its write response. No older sealed copy of the
key can be reloaded later. The command and its waiters see these errors:

* A spill error on the victim restores the victim as valid and dirty. The
  INSTALL and its waiters get DRAM_ERROR and no key changes.
* An error on the retire write invalidates the slot. The INSTALL and its
  waiters get DRAM_ERROR, and you must repeat the INSTALL. Until then a
  request reloads what DRAM holds. That is the key from before the INSTALL if
  it was clean or not cached, and an entry that answers AUTH_FAIL if it was
  dirty (an earlier INSTALL retired its entry) or if the failed write damaged
  the entry.

A BAD_COMMAND or a PINNED_SET leaves every key unchanged, so that a request for
any index returns what it returned before the command. A victim that a failed
INSTALL has already dropped or spilled is still valid in DRAM and is reloaded
on its next miss.

Spill and reload
----------------

A miss reserves its victim slot in the cycle that it allocates its miss
entry. Miss entries do their DRAM work and answer their waiters one at a time,
in the order in which they were allocated, so a miss can wait for every
earlier entry. An invalid or clean victim is dropped. A dirty victim is read
into the spill buffer, sealed with the next nonce and written to DRAM. The
reload of the missing index reads its entry from DRAM, and the read waits for
the write response of any spill of that same index still in flight. The fill
waits for the victim's write response, is opened and checked, and is written
to the slot only when the tag matches. A slot that is being spilled is never
chosen as a victim until its write response.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Event
     - Outcome
   * - Reload read and spill write OKAY, tag matches
     - Slot written clean with the new key. Waiters get the key and OK.
   * - Error response on any beat of the reload read
     - Waiters get DRAM_ERROR. The entry is marked failed (see `What a
       request meets`_).
   * - Tag check fails, or beat 0 is a retired entry
     - Waiters get AUTH_FAIL. The entry is marked failed.
   * - Spill write error, reload still pending or already checked
     - The victim is restored valid and dirty in its slot. The reload that
       wanted the slot is abandoned, and its waiters get DRAM_ERROR.
   * - Spill write error, a reload of the victim's own index waiting on it
     - That reload is cancelled and its waiters get the victim's key with OK
       from the restored slot.

A failed entry keeps its slot reserved until the victim's write response
arrives (at once when the victim was clean or invalid). The slot is then
invalidated, or the victim restored when its spill failed, and the entry is
freed. An error response on the read takes precedence over AUTH_FAIL. An
entry that was never written fails its tag check.

Tag parity
~~~~~~~~~~

Each tag word carries one parity bit over its index and one over its state.
When a way of the looked-up set has a parity error, that way is invalidated by
a tag write, ERRORS.PARITY is set and PARITY_SET records the set. The op goes
on as if the way were invalid, with one exception. A request or a PIN, UNPIN or
EVICT that misses in the good ways, and whose index could have been in the bad
way, is answered PARITY and starts no reload, because DRAM may hold an older
key. The index could have been there when the index parity failed, or when
only the state parity failed and the stored index equals the request's. An
INSTALL goes on normally, because it replaces the key.

DRAM table
----------

The entry for index *i* starts at ``table_base + 96 * i``, where
``table_base`` is the 40-bit value of TABLE_BASE_HI and TABLE_BASE_LO with bits
3 to 0 forced to zero. The table occupies 96 x 65,536 = 6 MiB, and you must
place it so that the last entry ends below 2\ :sup:`40`.

A sealed entry is six beats.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Beat
     - Contents
   * - 0
     - ``{64'h0, nonce[63:0]}``
   * - 1 to 4
     - Ciphertext blocks C0 to C3
   * - 5
     - GCM tag

A retired entry is the single beat ``{64'hFFFF_FFFF_FFFF_FFFF, 64'h0}`` written
at the entry address. A reload that reads a beat 0 whose bits 127 to 64 are not
zero answers AUTH_FAIL without running GCM, and still takes all six beats.

A beat is placed on the data bus as is. Byte lane *k* (bits 8\ *k* + 7 to
8\ *k*) is the byte at offset *k* of the beat, as in AXI.

Bursts
~~~~~~

An entry is written with one six-beat burst and read with one six-beat burst
(``dram_awlen`` or ``dram_arlen`` = 5). An entry that crosses a 4 KB boundary
is split at the boundary into two bursts issued in address order, and a
retired entry is always one beat (length 0). The rules that follow hold for
every transfer.

* At most one write (a spill or a retire) and one reload read are in flight
  at a time. Their order against each other is free.
* A write and a read of the same entry are never in flight together, and your
  DRAM model needs no ordering between the channels.
* Write data can come before, with or after its address.
* ``dram_bready`` and ``dram_rready`` are high outside reset, from the first
  edge at which ``rst_n`` is sampled high.
* A started handshake is never dropped, and a split entry waits for both B
  responses or both R bursts.
* The worst response of the bursts counts. SLVERR and DECERR are errors, and
  OKAY and EXOKAY are success.
* Every sealed write uses a new nonce, whether or not the write succeeds.

For example, in a 4 KB-aligned table entry 42 starts at offset 4032 and is
split into a four-beat burst at 4032 and a two-beat burst at 4096.

Sealing
~~~~~~~

The entry is standard AES-256-GCM. You can compute it with any AES-GCM
library given these inputs:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Input
     - Value
   * - Key
     - ``ikey_key`` as 32 bytes, byte 0 = bits 255 to 248.
   * - IV (96 bits)
     - ``{32'h0, nonce[63:0]}``, that is 4 zero bytes and then the nonce
       most significant byte first.
   * - Additional data
     - The index as 2 bytes, most significant byte first.
   * - Plaintext
     - 64 bytes, block *j* = ``key[128*j +: 128]`` for *j* = 0 to 3.
   * - Output
     - Ciphertext blocks C0 to C3 (beats 1 to 4) and the 16-byte tag
       (beat 5).

A 128-bit vector is the 16-byte string with byte 0 = bits 127 to 120, both at
the ports and inside GCM. Written out, with E the AES-256 encryption under K:

* H = E(128'h0) and J0 = ``{IV, 32'h1}``.
* C\ *j* = P\ *j* xor E(``{IV, 32'(j + 2)}``). The counter blocks run from
  ``{IV, 32'h2}`` to ``{IV, 32'h5}``.
* The GHASH blocks are A = ``{index[15:0], 112'h0}``, then C0 to C3, then
  the length block ``{64'd16, 64'd512}``.
* X0 = 0 and X\ *n* = (X\ *n*\ -1 xor B\ *n*) * H for the six blocks, and the
  tag is E(J0) xor X6.
* The product is in GF(2\ :sup:`128`) modulo x\ :sup:`128` + x\ :sup:`7` +
  x\ :sup:`2` + x + 1, with bit 127 of a vector as the coefficient of
  x\ :sup:`0`, as in the GCM standard.

The nonce counter is 64 bits and advances by one for every sealed write. A
take of an internal key that differs from the held one clears it, and the
first spill under the new key uses nonce 0. If a core reset follows the take
before the clear, the counter is still cleared, at the first ``clk`` edge at
which ``rst_n`` is sampled high.

Registers
---------

The register file is on ``clk`` and is reached through the AXI4-Lite front end
on ``clk_cfg``. Registers are 32 bits wide at word offsets.

.. list-table::
   :header-rows: 1
   :widths: 9 18 8 10 55

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - Bit 0 ENABLE.
   * - 0x004
     - TABLE_BASE_LO
     - RW
     - 0
     - Bits 31 to 4 are table base bits 31 to 4. Bits 3 to 0 read 0.
   * - 0x008
     - TABLE_BASE_HI
     - RW
     - 0
     - Bits 7 to 0 are table base bits 39 to 32.
   * - 0x00C
     - STATUS
     - RO
     - 0
     - Bit 0 KEY_READY (internal key taken and H computed, and no scan since
       the last power-on reset). Bit 1 INIT_DONE (clear walk finished). Bit 2 BUSY (a miss entry live or a spill in
       flight).
   * - 0x010
     - ERRORS
     - RW1C
     - 0
     - Sticky. Bit 0 DRAM_READ, bit 1 DRAM_WRITE, bit 2 AUTH, bit 3 PARITY,
       bit 4 PINNED_SET, bit 5 BAD_COMMAND.
   * - 0x014
     - HIT_COUNT
     - RW
     - 0
     - Requests that hit. Any write clears it.
   * - 0x018
     - MISS_COUNT
     - RW
     - 0
     - Requests that allocate or merge into a miss entry. Any write clears it.
   * - 0x01C
     - SPILL_COUNT
     - RW
     - 0
     - Sealed writes completed with OKAY. Any write clears it.
   * - 0x020
     - RELOAD_COUNT
     - RW
     - 0
     - Fills completed with OK. Any write clears it.
   * - 0x024
     - PARITY_SET
     - RO
     - 0
     - Bits 5 to 0 are the set of the last parity error.
   * - 0x028
     - ID
     - RO
     - 0x4B53_4520
     - Bits 31 to 8 are the block name, 0x4B5345. Bits 7 to 4 are the
       all-layer revision (2). Bits 3 to 0 are the metal revision (0).

The all-layer revision counts releases that change every mask, and the metal
revision counts metal-only changes on top of one. Each metal revision bit is
driven by a tie pair, a tie-high and a tie-low cell side by side with the
bit's net on one of them, so a change of metal and vias alone can set it.
Releases 1.0 and 1.1 read 0x4B53_4501, from before the two fields were
defined, and that value must not be decoded into fields. The fields hold from
0x4B53_4520 on. The integration notes give the value of each release.

Unused bits read 0 and ignore writes. The rules of access are:

* A write changes only the bytes whose strobe is set, except that a write of
  any strobes to a counter clears the whole counter.
* ERRORS.DRAM_READ is set by a reload read error, DRAM_WRITE by a spill or
  retire write error, AUTH by AUTH_FAIL, and PINNED_SET and BAD_COMMAND by the
  statuses of the same name. Each ERRORS bit is set no later than the edge at
  which the response that reports its event becomes valid.
* ERRORS bits are cleared by writing 1. An error in the same cycle as the
  clearing write leaves its bit set.
* Counters are 32 bits and wrap. SPILL_COUNT does not count retire writes.
  An event in the same cycle as a clearing write is counted, so the counter
  then reads 1.
* A write to a read-only register is ignored and answered OKAY.
* An access to any other offset is answered SLVERR, with read data 0, and a
  write there changes nothing.

The front end handles one transfer at a time, and its readies come from
flops. While it is idle, it raises the readies of a transfer at the first
``clk_cfg`` edge at which it samples that transfer's valids high
(``cfg_awvalid`` and ``cfg_wvalid`` together for a write, ``cfg_arvalid`` for
a read), and the handshake is at the next ``clk_cfg`` edge. ``cfg_awready``
and ``cfg_wready`` rise together, so the address and data of a write are
taken at the same edge. When a read and a write are offered together, they are
taken in turn, and which goes first is free.

``xts_req_ready`` and ``cmd_ready`` are low while CTRL.ENABLE is 0. Clearing
ENABLE stops new requests and commands, and work already accepted completes
and is answered. You must not change TABLE_BASE while ENABLE is 1 or BUSY is
set, because transfers in flight would use undefined addresses. Clear ENABLE
and wait for BUSY to fall first.

Internal key
------------

The engine takes ``ikey_key`` in the first cycle with ``ikey_valid`` high after
``rst_n`` rises, the tag clear walk included. After ``rst_por_n`` it takes no
key until the 256-cycle power-on walk has ended, so the first cycle that can
take one is the first cycle after the walk. An ``ikey_valid`` pulse inside the
walk is lost (and keeps the scan lock set), so after a power-on reset the key
manager must hold ``ikey_valid`` until STATUS.KEY_READY is set, or raise it
after the walk. Later ``ikey_valid`` cycles are ignored until the next reset,
and the key manager does not need to hold ``ikey_valid`` for more than one
cycle. H is computed after each take. STATUS.KEY_READY is set, and the XTS and
command readies can rise, at the 16th ``clk`` edge after the edge that takes
the key. The held key, the AES key schedule, H and the nonce counter are not
reset by ``rst_n``. A core reset with an unchanged key therefore continues
the nonce sequence and never reuses a nonce (see `Sealing`_).

``rst_por_n`` clears the held key, the AES key schedule, H and the nonce
counter, so the first spill after a power-on reset uses nonce 0. The key
manager must therefore deliver a new internal key after every ``rst_por_n``,
the tester's included, or a nonce would be used twice under one key.

While the scan-used flag is set (see Scan lock), the engine takes no internal
key and STATUS.KEY_READY stays 0, so no port accepts a request or command and
nothing is sealed. Only ``rst_por_n`` clears the flag.

Resets
------

The three resets are synchronous and active low, and both clocks must run
while any of them is asserted. They can be asserted in any order, alone or
together.

.. list-table::
   :header-rows: 1
   :widths: 12 44 26 18

   * - Reset
     - Clears
     - Keeps
     - Minimum length
   * - ``rst_n``
     - The engine and the register file on ``clk``: pipeline, miss table,
       spill and reload state, DRAM manager, every register (ENABLE returns to
       0). Cached keys are lost and the tag SRAMs are cleared by a 64-cycle
       walk after ``rst_n`` rises.
     - Held internal key, AES key schedule, H, nonce counter, and the data
       registers that can hold a key (see `Power-on clear`_).
     - 2 ``clk_cfg`` periods (4 ``clk`` cycles).
   * - ``rst_cfg_n``
     - The AXI4-Lite front end only. The transfer in progress is dropped and
       ``cfg_bvalid`` and ``cfg_rvalid`` fall.
     - The register file and the engine.
     - 2 ``clk_cfg`` periods.
   * - ``rst_por_n``
     - Everything that ``rst_n`` clears, and the scan-used flag. Sets the
       scan lock. Through a registered copy, from the second ``clk`` edge of
       the reset, it also clears the held internal key, the AES key schedule,
       H, the nonce counter and every data register that can hold a key (see
       `Power-on clear`_). After ``rst_por_n`` rises, a 256-cycle
       power-on walk writes zero to every row of the four key SRAMs and, in
       its first 64 cycles, to every set of the four tag SRAMs. All four key
       SRAMs are then read once, in the cycle after the walk.
     - The AXI4-Lite front end.
     - 2 ``clk_cfg`` periods (4 ``clk`` cycles).

No port accepts a transfer while the logic behind it is in reset or in a
clear walk. Every rule below that names ``rst_n`` holds for ``rst_por_n`` in
the same way, because the engine's reset is ``rst_n`` AND ``rst_por_n``.

* While ``rst_n`` is low, ``xts_req_ready``, ``cmd_ready``,
  ``xts_rsp_valid`` and ``cmd_rsp_valid`` are low in every cycle, the first
  one included, because they are gated by ``rst_n`` at the port. The only
  other outputs with a combinational path from an input port are
  ``cfg_awready``, ``cfg_wready``, ``cfg_arready``, ``cfg_bvalid`` and
  ``cfg_rvalid``, which are gated by ``rst_cfg_n`` at the port. No AXI4-Lite
  output depends combinationally on an AXI4-Lite input.
* ``dram_bready`` and ``dram_rready`` come from a flop. They are low from the
  first ``clk`` edge at which ``rst_n`` is sampled low until the first edge at
  which it is sampled high, and high at every other time. The DRAM
  interconnect is reset with ``rst_n``, so no B or R beat is offered while
  they are low.
* Every DRAM valid is low from the first ``clk`` edge at which ``rst_n`` is
  sampled low, and ``ikey_valid`` is ignored while ``rst_n`` is low.
* From the first ``clk_cfg`` edge at which it samples ``rst_n`` low, the
  front end holds ``cfg_awready``, ``cfg_wready`` and ``cfg_arready`` low.
  A transfer that it already holds and that the register file has not
  answered is answered with SLVERR and read data 0, without an access, and
  its response valid rises at the second ``clk_cfg`` edge that samples
  ``rst_n`` low.
* While ``rst_cfg_n`` is low, every ``cfg_`` ready and valid output is low. A
  request that the front end had already passed to the register file is
  completed there (a write takes effect), and its answer is discarded.

A core reset loses every dirty key that was not spilled. Every dirty key came
from an INSTALL, which retired its DRAM entry, so a lost key answers AUTH_FAIL
and a replaced key never comes back. A DRAM write in flight at the reset can
land whole, not at all or in part, and a damaged entry answers AUTH_FAIL. An
INSTALL that was not answered before the reset must be repeated. The DRAM interconnect
must be reset with ``rst_n``, because an AXI4 manager cannot abandon a burst,
and the AXI4-Lite interconnect with ``rst_cfg_n``.

After ``rst_n`` rises, the front end's readies can rise after the first
``clk_cfg`` edge at which it samples ``rst_n`` high, and the first handshake
is at the next ``clk_cfg`` edge. The same holds after ``rst_por_n``, and
after ``rst_cfg_n`` from the first edge that samples ``rst_cfg_n`` high. The
register file is not in the walk, so AXI4-Lite accesses are served during it.
The XTS and command ports accept in the first cycle in which their ready is
high, once INIT_DONE, KEY_READY and ENABLE are set.

Power-on walk
~~~~~~~~~~~~~

Walk cycle 0 is the first cycle after the last edge at which ``rst_por_n`` is
sampled low, which is the cycle in which ``rst_por_n`` rises. The edge at the
end of walk cycle n is therefore the (n + 1)th edge after the rise. The walk
has 256 cycles. The edge at the end of walk cycle n writes zero to row n of
every key SRAM (row {way, set}, 0 to 255) and, for n below 64, to set n of
every tag SRAM. STATUS.INIT_DONE rises at the edge that ends walk cycle 255,
and ``xts_req_ready`` and ``cmd_ready`` stay low until then. An edge with
``rst_n`` low during the walk restarts it at cycle 0 with all 256 cycles, and
so does a new ``rst_por_n``. A core reset with no power-on walk pending gives
the 64-cycle tag walk only, and leaves the key SRAMs as they are.

In cycle 256, the first cycle with INIT_DONE set, all four key SRAMs are read
once, with chip enable high and write enable low, at the address that the
engine drives. A macro's output can keep its last read through any number of
writes, and this read replaces it. No access can reach the key SRAMs in that
cycle, and every row is zero by then, so from the edge that ends cycle 256
every key SRAM output shows zero until the next access. The scan lock clears
at that edge, unless ``ikey_valid``, ``cmd_valid`` or ``dram_rvalid`` was high
at an edge since ``rst_por_n`` rose, that edge included (see `Scan lock`_).
The lock therefore clears one edge after INIT_DONE rises, and cycle 257 is the
first in which a shift is not locked. ``rst_n`` low in cycle 256 stops neither
the read nor the clear, and the 64-cycle tag walk then follows. The read
reaches the key SRAMs only while the lock is set, so no later shift or capture
repeats it. A shift with ``rst_n`` held low then does not access the key
SRAMs at all, and a capture into S5 after such a shift takes the zero that
the read left.

The first cycle in which the engine can take the internal key is cycle 256.
With ``ikey_valid`` high then, the key is taken and the lock stays set.
KEY_READY follows as given under `Internal key`_.

Reset lengths
~~~~~~~~~~~~~

The engine clears in one ``clk`` edge, because every flop has a synchronous
reset and the pipeline needs no draining. The lengths are set by the request
and acknowledge handshake between the front end and the register file.

* The front end samples ``rst_n`` AND ``rst_por_n`` through one ``clk_cfg``
  register to fail a transfer in flight. It needs ``rst_n`` low at two
  ``clk_cfg`` edges, the first to load that register and the second
  to drop its request and answer SLVERR. When ``rst_n`` falls just after a
  ``clk_cfg`` edge, two ``clk_cfg`` edges take 4 ``clk`` cycles. The request is
  then low before the register file leaves reset, so the register file never
  performs an access that was answered SLVERR.
* For ``rst_cfg_n``, the first ``clk_cfg`` edge in reset drops the request. The
  register file can take the request at that same edge, so its acknowledge can
  stay high until the ``clk`` edge after. The second ``clk_cfg`` edge in reset
  sees the acknowledge low, so the front end leaves reset with the handshake
  idle and never takes a stale acknowledge as the answer to its next request.

* ``rst_por_n`` needs what ``rst_n`` needs, 2 ``clk_cfg`` periods. Its own
  work at the port takes one ``clk`` edge: the lock and the scan-used flag
  take their reset values at the first edge in reset. The ``clk_cfg`` copy of
  the lock follows at the next ``clk_cfg`` edge, and the lock stays set
  through the walk and the read cycle after it. The flop that times that read
  has no reset. It takes the inverse of the walk flag at every edge, so it is
  low from the second edge of the reset and needs no length of its own.
* The secret registers (held internal key, AES key schedule, H and nonce
  counter) and the data registers that can hold a key are cleared through one
  register stage, a copy of ``rst_por_n`` taken at every ``clk`` edge, so
  their clear starts and ends one edge later than the reset. The clock gates
  of the secret registers are held open while the copy is low. One clearing
  edge is enough. Counting the first edge that samples ``rst_por_n`` low as
  edge 1, a reset of the minimum 4 cycles is sampled low at edges 1 to 4, and
  the registers are loaded with zero at edges 2, 3, 4 and 5, four clearing
  edges. Edge 5 is the one that ends walk cycle 0. No key can be taken before
  walk cycle 256, so the last clearing edge never meets a take. The lock is
  set from edge 1 on, so no shift can hold a clear off.
* In releases 1.0 and 1.1 the secret registers took ``rst_por_n`` itself and
  cleared from edge 1. They take the copy from release 2.0 on, because the
  path from the port through their clear to the clock gate of H was the
  block's worst setup path in both releases, and the copy gives it a whole
  cycle. Nothing visible at the ports changes.

All three figures are at least one ``clk_cfg`` period, which the front end
needs to see any reset at all.

Clock skew at the ports
-----------------------

The block is signed off with ``clk`` and ``clk_cfg`` aligned at its ports.
Integration must keep the skew between the two clock ports within 20 ps in
either direction. The block's constraints carry these 20 ps as extra
uncertainty on every path between the two clocks, for setup and hold in both
directions. Those paths are timed with 55 ps of setup and 28 ps of hold
uncertainty. A timing model of the block does not contain these internal
paths. The chip's timing cannot find a larger skew, and you must check
the limit at the block's clock pins.

Scan
----

In shift mode ``scan_en`` is high and both clock ports run at 100 MHz, in
phase. Flops are scan flops with an inverting output, and each chain inverts
data according to its own length. The scan insertion step reports the order,
length and polarity of every chain. Chains never mix the two clocks.

Scan works only while the scan lock is clear, which on the tester is from
walk cycle 257 on (see `Power-on walk`_). The tester sequence is:

#. Hold ``rst_por_n`` low for at least 4 ``clk`` cycles, with ``scan_en``
   low.
#. Raise ``rst_por_n`` and run the 256-cycle power-on walk and its read
   cycle with ``scan_en`` low. Hold ``ikey_valid``, ``cmd_valid`` and
   ``dram_rvalid`` low from the rise of ``rst_por_n`` for as long as scan is
   used.
#. Keep ``scan_en`` low for 8 more ``clk`` cycles after the lock clears,
   then shift and capture as usual. Counting the cycle in which
   ``rst_por_n`` rises as cycle 0, the lock clears at the 257th edge after
   the rise (the end of cycle 256), ``scan_en`` must be low in cycles 0 to
   264, and the first cycle in which it can be high is cycle 265.
#. Before functional operation, assert ``rst_por_n`` again, because the
   scan-used flag blocks the internal key until then.

A shift leaves chain data in every flop but the secret registers and the lock
flops. These registers are secret and are kept off the chains:

* the held internal key (``secret_key_q``),
* the AES round key schedule (``secret_round_key_q``),
* H (``secret_hash_key_q``),
* the nonce counter (``secret_nonce_q``).

Their clock comes from a separate clock gate whose test enable is tied low
and whose enable is the functional enable AND NOT the internal scan enable,
forced on while ``rst_por_n`` is low. They therefore hold their value
through any shift, clear in every power-on reset whatever ``scan_en`` does,
and no key bit of theirs reaches ``scan_out``. Every other wide register is
clocked through an ordinary clock gate whose test enable is the internal scan
enable, ORed with the power-on clear for the registers that can hold a key.

Scan lock
~~~~~~~~~

The scan lock is a flop on ``clk`` that is kept off the chains. The internal
scan enable is ``scan_en`` AND NOT lock. It drives the scan enable of every
scan flop and the test enable of every ordinary clock gate, so while the lock
is set no flop shifts and every clock gate follows its functional enable,
except that the gates of the registers that can hold a key are held open
during the power-on clear.
``scan_out[0]`` to ``scan_out[14]`` are ANDed with NOT lock, and
``scan_out[15]`` with NOT a copy of the lock that a flop on ``clk_cfg``, also
off the chains, samples at every ``clk_cfg`` edge.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Flop
     - Set at a ``clk`` edge
     - Cleared at a ``clk`` edge
   * - Scan lock
     - ``rst_por_n`` low, or ``rst_por_n`` high with ``ikey_valid``,
       ``cmd_valid`` or ``dram_rvalid`` high. This holds in the power-on walk
       too.
     - The edge that ends walk cycle 256, the key SRAM read one cycle after
       the power-on walk, if none of ``ikey_valid``, ``cmd_valid`` and
       ``dram_rvalid`` was high at an edge since ``rst_por_n`` rose, that
       edge included.
   * - Scan-used flag
     - ``rst_por_n`` high, ``scan_en`` high and the lock clear before the
       edge. After a power-on reset the first such edge is the one that
       ends walk cycle 257.
     - ``rst_por_n`` low. This takes priority.

``rst_n``, ``rst_cfg_n`` and register writes never change either flop. The
three inputs that set the lock are the ways that key material enters the
block, and they are sampled at the port, so the capture edge that first takes
a key into any flop also sets the lock. A key therefore never leaves on
``scan_out``, and a state loaded by scan has no effect while the lock is set,
because nothing shifts. In the field, the first internal key, INSTALL or
reload sets the lock until the next power-on reset.

``scan_out[15]`` is masked from the first ``clk_cfg`` edge at which its copy
samples the lock set. When the lock sets at an edge that ``clk_cfg`` shares,
the copy still samples the old value there, so the mask follows two ``clk``
cycles after the lock at most. No flop of
chain 15 holds key material, and the lock stops the shift at its own edge.

The scan-used flag stops a scanned device from serving keys under a state
that scan may have loaded, such as one that marks the internal key as already
taken. While it is set, the engine takes no internal key and STATUS.KEY_READY
reads 0.

Power-on clear
~~~~~~~~~~~~~~

``rst_por_n`` clears every data register that can hold a plaintext key, the
internal key, a round key or H: the S5 and S6 key registers (S6 drives
``xts_rsp_key``), the two-entry response buffer, the command data of an
INSTALL, the spill and fill buffers, the AES state, the GHASH operand and
accumulator, and the registered compare of ``ikey_key`` with the held key.
These 3,984 flops are listed with their load enables in the Teramo-KSE
specification, Power-on clear. A flop off the chains copies ``rst_por_n`` at
every ``clk`` edge, and while the copy is low each of these registers loads
zero and its clock gate is held open. The clear therefore runs from the second
edge of the reset to the first edge at which ``rst_por_n`` is sampled high
(see `Reset lengths`_). ``rst_n`` alone clears none of them, and no register
write does. At the ports, ``xts_rsp_key`` reads zero from the second edge of
``rst_por_n`` until the next response.

Each of these registers loads only on its own handshake or an internal
enable, never by sampling a port in every cycle. The compare groups load only
while ``ikey_valid`` is high. The edge that first brings key material into any
of them therefore also sets the scan lock.

With the power-on walk, which zeroes every key SRAM row, and the read of all
four key SRAMs in the cycle after it, no flop on a chain and no key SRAM
output holds key material once the lock clears, whatever the device held
before. A shift after that, or a capture and then a shift, reads no key, also
after a power-on reset of a running device. Note that a capture cycle is a
functional cycle, in which the secret registers act as they would in
operation.

Release 1.0 differs in three ways. Its data registers that can hold a key had
no reset, so a power-on reset of a running device left in each the key that it
last held, and the last key served on ``xts_rsp_key``. Its compare groups
sampled ``ikey_key`` in every cycle. Its power-on walk had the same 256 cycles
and the same INIT_DONE edge, but no key SRAM read followed it, and its lock
cleared one edge earlier, at the edge that ends walk cycle 255, so its tester
could raise ``scan_en`` from cycle 264. A shift after the walk could
therefore read out keys, and release 1.0 allowed ``rst_por_n`` only at
power-up and from the tester on a device that was powered up for the test.

Performance
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Figure
     - Value
     - Condition
   * - Hit latency
     - 6 edges
     - Request handshake at edge 0 to response handshake, with
       ``xts_rsp_ready`` high and no other traffic.
   * - Hit throughput
     - 1 key per cycle
     - Sustained stream of hits with ``xts_rsp_ready`` high.
   * - Wrap
     - at most 112 cycles
     - EVICT handshake to the last W beat, GCM idle, DRAM always ready.
   * - Unwrap
     - at most 112 cycles
     - Last R beat to the key on the XTS port, GCM idle and no dirty victim.
   * - Miss merge
     - next cycle
     - A miss to an index allocated in the cycle before merges into it.

Both bounds are 64 + 768 / d cycles, where d is the GHASH digit
(``GHASH_DIGIT``). The block is built with d = 16, which gives
64 + 768 / 16 = 112 cycles.
