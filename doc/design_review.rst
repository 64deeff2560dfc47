Teramo-KSE design review
========================

The plan was reviewed before any design work, by working concrete cases
through it step by step: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
hazards of the tag pipeline and the spill and reload protocol. Only faults that
could be shown with a failing case were kept. The plan was then fixed, and the
fixes are rules of the specification.

In the tables, a test is named by its testbench run (``make test`` runs them
all).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Set 0 is empty after reset, and misses to 0x0000 and 0x0040 arrive in
       back-to-back cycles. The victim was chosen in S4, a stage after the
       allocation, so the second miss saw no reservation and both took way 0.
       One fill overwrote the other, and the waiters of the first got the
       wrong key with OK. The same cause let a PIN pin a slot that the op
       ahead was evicting, and left a merge into an entry freed for a fully
       pinned set unanswered.
     - Victim selection moves into S3 beside the allocation. Reservations are
       held in the miss entry's slot flops and the pinned bits from the next
       cycle on, and S3 checks them.
     - test=conflicts, pipeline model
   * - R2
     - serious
     - A reservation wrote the single-port tag SRAM at the edge where the op
       behind read it, so one of the two accesses was lost.
     - Every tag write is an op of its own and writes in S2, the read stage.
     - test=stress, pipeline model
   * - R3
     - serious
     - With the miss table or the waiter list full, replays ranked above
       fills re-entered S1 every cycle. The fill that would free an entry
       never got in, and the port hung.
     - Fills and answers to waiters rank first, then commands, then replays,
       then new requests. ``xts_req_ready`` is low while a replay is pending.
     - test=capacity, message model (deadlock)
   * - R4
     - serious
     - The reload of A fails (DECERR or tag failure) while the spill write of
       its dirty victim V is in flight. The slot was freed and refilled by C,
       then V's spill failed with nowhere to restore V, and a later reload
       returned V's older DRAM copy.
     - The slot stays reserved until V's write response. It is then
       invalidated, or V is restored if its spill failed.
     - test=dram_errors
   * - R5
     - serious
     - EVICT of dirty V, and a request for V waits on that spill. The spill
       gets SLVERR and V is restored. The waiting reload then reads an older
       sealed entry of V that passes the tag check, so V sits in two ways with
       two keys.
     - A failed spill cancels every reload of that index that waited on it,
       and their waiters are answered from the restored slot.
     - test=dram_errors
   * - R6
     - serious
     - With ``rst_n`` low for 20 cycles and ``rst_cfg_n`` high, the AXI4-Lite
       front end accepted a read and waited for a register file held in
       reset. ``rst_cfg_n`` alone dropped an accepted write, and the manager
       waited for its response forever.
     - The front end sees ``rst_n`` as a level, holds its readies low and
       answers a transfer already passed on with SLVERR. ``rst_n`` lasts at
       least one ``clk_cfg`` period, and the AXI4-Lite interconnect is reset
       with ``rst_cfg_n``.
     - test=resets
   * - R7
     - serious
     - The kit's SRAM models OR a write into the old word. The 64-cycle clear
       left X in the tag words, and a refill of a way returned the OR of two
       keys with OK.
     - The project has its own models of both SRAMs, in which a write replaces
       the word, and names them as the macros' models.
     - every run uses the models, test=stress
   * - R8
     - serious
     - Scan shift scrambled the held key and the nonce counter. After
       ``rst_n`` with the same internal key the engine saw a different key,
       cleared the counter and reused nonce 0. The chains also shifted the key
       out.
     - The held key, the AES key schedule, H and the nonce counter are kept
       off the chains, and their clock is gated off while ``scan_en`` is high.
     - test=scan_secret, scan shift simulation
   * - R9
     - serious
     - With a dirty victim the single GCM unit seals first, so a reload's key
       reached the XTS port about 200 cycles after its last R beat, although
       each operation took about 100 cycles.
     - The wrap and unwrap figures are taken from a spill and a reload that
       each find the GCM unit idle.
     - test=workload
   * - R10
     - serious
     - The wrap bound stayed at 160 cycles whatever digit the trial synthesis
       chose. At digit 4 the six multiplications alone take 192 cycles.
     - The bound is 64 + 768 / digit cycles, and the sign-off goal holds the
       measured figures to that formula.
     - test=workload
   * - R11
     - serious
     - The outline was sized from the synthesized area, but the scan flop
       swap adds about 0.07 um\ :sup:`2` a flop (about 440 um\ :sup:`2` for
       6,000 flops), so the first placement read 50.5% against 48%.
     - Utilization counts cells after the scan swap and taps, which gives a
       core near 196 x 131 um.
     - floorplan check in CI on the placed database
   * - R12
     - serious
     - Fed only at the north and south ends of the M7 straps, with M6 thinned
       over the key SRAMs, the grid dropped 22 to 25 mV (3.1 to 3.6%) under
       the key SRAMs.
     - Dense M5 straps over the SRAMs, M6 at its full share there, and feeds
       on all four edges (M7 ends north and south, M6 ends west and east).
     - IR drop at sign-off on the routed block, grid track-share check
   * - R13
     - minor
     - An op stalled in S2 met a tag SRAM output that goes unknown after a
       cycle without chip enable.
     - A stalled op in S2 reads its set again in every stalled cycle.
     - test=stress

The same review checked and found sound the six-edge hit with four places to
hold a key, the GCM IV, J0 and additional data, the 96-byte entry and its 4 KB
split, about 97 cycles per wrap at digit 8, the SRAM clock-to-output of 240 ps
with its margin, the S3 timing, the port budgets, the pin counts per edge, and
384 key bus wires against about 980 free M6 tracks over the SRAMs.

One proposal was not taken. Choosing the GHASH digit from area and timing
alone would drop the cell count as the sizing parameter, which the
requirements make the area trade after trial synthesis. R10 keeps the wrap
target honest at any digit.

Second review
-------------

A second pass over the plan and the requirements found six more cases. They
are numbered R14 to R19 here, in the order found.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R14
     - serious
     - DRAM holds K1 for index 5, and a request for 5 is reloading K1 when
       INSTALL 5 with K2 completes. The reload passes its tag check and fills
       K1 over K2. In a second case, 5 is cached and the command port pauses
       after beat 1, so a hit returns the lower half of K2 with the upper half
       of K1 and OK.
     - Fixed in the specification. INSTALL waits until no miss entry or spill
       holds its index, then reserves its slot through a miss entry of its
       own. Requests for the index merge into it and get the new key once the
       tag is written.
     - test=install_order
   * - R15
     - serious
     - Index 7 was evicted with K1 and then installed with K2, dirty only in
       the cache. After ``rst_n`` with the same internal key, a request for 7
       reloads the sealed K1, which still passes its tag check, and gets a
       retired key with OK.
     - Fixed. Before answering INSTALL, the engine writes a retired entry to
       the index's DRAM address and waits for its write response. A reload of
       it answers AUTH_FAIL until a later spill replaces it.
     - test=install_order
   * - R16
     - serious
     - The reload of A fails while its dirty victim's spill is in flight, so
       the entry stays live to hold the slot. A new request for A merges into
       it after its waiters were answered and is never answered, and the lane
       hangs.
     - Fixed. The entry is marked failed when its waiters are answered, and
       until it is freed a matching request is answered at once with the same
       error status.
     - test=dram_errors
   * - R17
     - serious
     - The two clocks enter at separate ports and are timed as aligned. A
       ``clk`` to ``clk_cfg`` path that closes hold with zero slack fails by
       22 ps if ``clk_cfg`` arrives 30 ps late, and neither the block nor a
       chip run on the block's timing model can see it.
     - Fixed. The skew between the two clock ports is limited to 20 ps. The
       block's constraints carry it as extra inter-clock uncertainty for setup
       and hold in both directions, and integration checks the limit.
     - sign-off timing in mode ``func``, integration check
   * - R18
     - serious
     - The only clock gate wrapper ties the test enable to ``scan_en``, which
       forces the clock on. The secret registers were then clocked during
       shift with control inputs from shifting data, so the key could change
       and the nonce counter restart at zero after ``rst_n``.
     - Fixed. The secret registers use a clock gate variant whose test enable
       is tied low and whose enable is the functional enable AND NOT
       ``scan_en``.
     - test=scan_secret, scan shift simulation
   * - R19
     - serious
     - The S5 and S6 key registers, the response buffer, the spill and fill
       buffers and the AES state are scan flops. A shift after a hit sends the
       512-bit key out on ``scan_out``, and loading an AES state, running one
       round and shifting it out gives round keys and so the internal key.
     - Fixed after the first sign-off by the power-on reset ``rst_por_n``
       and the scan lock (Teramo-KSE interface, Scan lock), reviewed below
       as S1 to S5. The lock masks the scan enable and every ``scan_out``
       from the first edge at which a key can enter the block until the
       next power-on reset.
     - test=scan_secret (a held response through a full shift), scan shift simulation (locked shift)

Review of the RTL changes
-------------------------

To shorten the S3 decision, the miss-table compares and the pinned and PLRU
reads were moved into S2 and registered for S3. An entry allocated or a pin
written at the edge where the op behind registers its compares is bypassed
into them. Because this changes when an op sees the decision of the op ahead,
the cases of R1 were worked again through the new timing, with the first op
leaving S3 at edge 3.

* Misses to 0x0000 (A) and 0x0040 (B) in back-to-back cycles, set 0 empty.
  A allocates entry 0 with way 0 at edge 3, and B registers its compares at
  the same edge. Entry 0 still holds its old fields, so its compares come
  from A: same set, other index, victim index 0x0000 from the word of way 0.
  The live flag and way of entry 0 are flops from edge 3, so B sees way 0
  reserved in S3 and takes way 1.
* A PIN of V one cycle behind a miss M that takes V's way. At edge 3 the PIN
  registers a set match and a victim match against the word of that way,
  which holds V. In S3 it finds the way held by a live entry that has not
  written its valid tag and answers NOT_PRESENT, or waits for the spill's
  write response when V is dirty.
* The same PIN one cycle ahead of M. The PIN sets the pinned bit at edge 3,
  and the pinned row that M registers at that edge has the update merged in.
  M then takes another way, is replayed or answers PINNED_SET.

A second fault was found by the testbench after the readies were moved into
flops.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R20
     - none
     - The three cases above with the compares and the pinned and PLRU row
       taken in S2. No failing case.
     - None needed.
     - test=conflicts, pipeline model
   * - R21
     - serious
     - The ready flops of the XTS and command ports clear only at the first
       edge that samples ``rst_n`` low, so ``xts_req_ready`` and
       ``cmd_ready`` were high at that edge and a port accepted a transfer
       while the logic behind it was in reset.
     - Each ready and response valid of the two ports is its flop ANDed with
       ``rst_n`` at the port, and these gates get their own branch of
       ``rst_n`` in placement.
     - test=install_order, test=scan_secret, test=resets

Review of the scan lock and power-on reset
------------------------------------------

The power-on reset and the scan lock were added after the first sign-off to
close R19, and the plan for them was reviewed in the same way before the RTL
changed. The review worked the power-on walk, the lock's set and clear
edges, the clock gates of the secret registers and the timing of the new
paths through concrete cases. One more case (S6) was found while the RTL was
written.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - The key manager pulses ``ikey_valid`` once in the power-on walk. If
       only edges after the walk could set the lock, it would clear at the
       walk's end with the key taken and H in the AES state, which is made
       of scan flops, and a shift or a loaded state with one capture round
       would give round keys and the key.
     - The lock is set at every edge with ``rst_por_n`` high, the walk's
       included, and a set in the walk keeps it set past the walk's end.
     - test=scan_secret (each input at walk cycles 0, 128 and 255, then a full shift), scan shift simulation
   * - S2
     - serious
     - Each key SRAM has 256 rows ({way, set}). A walk of 64 cycles leaves
       192 slots with plaintext keys after a power-on reset of a running
       device, and a scanned S4 read followed by an S5 shift returns a key
       pair.
     - The power-on walk runs 256 cycles over {way, set}, and the readies
       stay low and the lock set until it ends.
     - test=resets (all 256 slots filled, every key SRAM row zero after the walk)
   * - S3
     - serious
     - ``scan_out[15]`` on ``clk_cfg`` has a 1170 ps output budget. Masked by
       the ``clk`` lock flop it becomes a one-period ``clk`` path with
       -49 ps before any cell delay. In the flow, the lock into the scan
       enable tree of about 7,000 pins would be timed in one cycle, which
       the same tree missed by 3.6 ns from the port.
     - ``scan_out[15]`` is masked by a copy of the lock on ``clk_cfg``, and the
       flow gives the lock's path through the scan enable mask the
       multicycle of ``scan_en``, backed by the testbench's assertion of the
       tester rule.
     - sign-off timing in ``func`` and ``shift``, the early check on the placed database
   * - S4
     - serious
     - With the lock set and ``scan_en`` high the engine runs normally, but a
       secret gate closed by the raw port stops the nonce counter, so two
       spills are sealed with one nonce under one key, which gives the XOR
       of the two keys and H. With ``scan_en`` high in a power-on reset the
       secret registers see no clock and keep the key past it.
     - The secret gates close on the internal scan enable and are held open
       while ``rst_por_n`` is low.
     - test=scan_secret
   * - S5
     - serious
     - After the walk, with the lock clear and no key yet, scan loads a state
       in which the engine believes that a key was taken. ``ikey_valid`` is
       then ignored, and every spill is sealed under the cleared key
       register.
     - A scan-used flop, off the chains, is set by ``scan_en`` high while the
       lock is clear and cleared only by ``rst_por_n``. While it is set the
       engine takes no internal key and KEY_READY stays low.
     - test=scan_secret
   * - S6
     - moderate
     - The data registers that can hold a key (the S5 and S6 key registers,
       the response buffer, the spill and fill buffers, the command data and
       the AES state) have no reset. A power-on reset of a running device
       clears the secret registers and the SRAMs but not these, and once the
       walk ends and the lock clears a shift reads the last key that each
       held.
     - Closed in release 1.1 by the power-on clear, reviewed below as P1
       to P4. A registered copy of ``rst_por_n`` clears the 3,984 listed
       flops from the second edge of the reset, each with its clock gate
       held open (Teramo-KSE specification, Power-on clear).
     - test=scan_secret and test=resets with the power-on clear checkers;
       scan shift simulation of the power-on clear (``make
       check-scan-por-clear``) on release 1.1's layout

Review of the power-on clear
----------------------------

The plan's answer to S6 was reviewed before the RTL patch was written, by
working cases through the power-on reset, the walk, the lock and the clock
gates of the listed registers. Release 1.1 carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - serious
     - A hit reads slot {2, 17} and ``rst_por_n`` clears the listed
       registers. The walk writes zero to every row, but a key SRAM whose
       output keeps its last read still shows the key pair. The lock clears
       in the walk's last cycle, a scanned state enables the S5 clock gate,
       one capture loads S5 from the SRAM outputs, and a second shift returns
       512 key bits with no raw input ever high.
     - All four key SRAMs are read once in cycle 256, the cycle after the
       walk's last write, when every row is zero and no access can reach
       them, and the lock clears at the edge of that read, one edge after
       INIT_DONE rises (Teramo-KSE interface, Power-on walk). The read
       reaches the SRAMs only while the lock is set, so a later shift, which
       moves the walk flag, cannot repeat it.
     - scan shift simulation of the power-on clear on release 1.1's layout,
       with SRAM models that hold their last read: a capture into S5 after
       the walk, then a shift, gives zero
   * - P2
     - moderate
     - A listed register at the ``cmd_`` pins that samples ``cmd_data`` in
       every cycle takes the last INSTALL beat, still driven with
       ``cmd_valid`` low, in the walk's first cycle. No lock input rose, so a
       shift after the walk reads 128 key bits. The ``ikey_key`` compare
       groups sample their port in every cycle in the same way.
     - Every listed register loads only on its own handshake or internal
       enable (the specification's register list), and the compare groups
       load only with ``ikey_valid``.
     - test=resets and test=scan_secret with key bits held on ``cmd_data``
       and ``ikey_key``, valids low, through the reset and walk; the scan
       shift simulation holds key words on the ports in the same way
   * - P3
     - moderate
     - A mutant that deletes the spill buffer's clear survives, because on
       the RTL the scan ports are tied low and each listed register is
       rewritten before its contents reach a port.
     - A checker bound into the RTL testbench requires each listed register
       to read zero in the cycle after ``rst_por_n`` rises. The netlist scan
       shift simulation requires zero at each listed flop's chain position
       after the power-on reset and walk.
     - the checkers' extra bench (test=resets, test=scan_secret) with one
       fault a row that removes that row's clear; mutants of the patched
       RTL; scan shift simulation of the power-on clear
   * - P4
     - moderate
     - Holding each listed clock gate open through its functional enable
       adds an OR to a path that already loses the gated branch's insertion
       delay. Release 1.0's worst path is such a path at +8.3 ps, less than
       one gate at SS.
     - The hold-open enters each listed clock gate at its test enable
       (internal scan enable OR ``por_clear``), and the ECO's slack report
       covers the D pins and the gates.
     - sign-off timing of ``kse_por_clear`` in func and shift at SS and FF


Review of the all-layer respin
------------------------------

The plan for release 2.0 was reviewed against the requirements, the plan and
the project's documents, flow scripts and run records, by working cases
through operation, limits, mode changes and the budgets. Release 2.0 carries
each fix. Cases S1 to S6 and P1 to P4 above are covered on release 2.0's RTL
and layout by the same tests: the bench with the power-on clear checkers in
its extra bench, the faults of ``signoff/kse.toml`` (one a listed register,
the compare groups loading in every cycle and the walk without its read),
the scan shift simulation of the clear (``make check-scan-clear``) and
sign-off timing in both modes.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - Q1
     - serious
     - The timing model writer gives one clock-to-output arc per edge, the
       slow one, which the timer also uses for hold, so output hold at FF
       reads 10.5 to 11.7 ps better than sign-off before any derate, and the
       models leave the derates out.
     - The models are written from the block's own timing with the sign-off
       derates, per port a late and an early arc, and each port is compared
       with the written SDC on the netlist and SPEF with the same derates.
       A port that reads better fails, and more than 10 ps worse is reported
       with its cause.
     - ``make read-views`` per port, setup at SS and hold at FF, with a
       selftest that drops one arc's derate
   * - Q2
     - moderate
     - The testbench holds the ID as a constant and as two literals, so a
       metal change's netlist reads 0x4B53_4521 against 0x4B53_4520 and
       cannot pass the bench.
     - The testbench takes the expected ID from ``BLOCK_ID`` alone, and a
       metal change carries a testbench patch of that one line.
     - test=regs on the RTL (0x4B53_4520) and on the metal change's copy
       and netlist (0x4B53_4521)
   * - Q3
     - moderate
     - With the registered copy of ``rst_por_n`` in the RTL the scan swap
       finds five plain flops in the scan lock and stops, and the floorplan
       check rejects the listed clock gates whose test enable is the
       internal scan enable OR the copy.
     - The scan swap allows five lock flops, and the floorplan check accepts
       the OR at the listed gates only.
     - ``make place`` and ``make check-floorplan`` in CI; the check's
       selftest with a gate whose test enable bypasses the mask
   * - Q4
     - moderate
     - An incremental route of a metal change also moves neighbouring nets
       and clock trunks, which the frozen clock tree (cells, places, sinks)
       does not compare, and no cell may change to repair a shifted leaf.
     - The changed nets are routed with every other net held, and the goal
       on nets rerouted is the number of nets that the change connects and
       the signal nets that the route ripped up to clear a fault against a
       changed net, which the stage lists; clock nets are never ripped up.
     - sign-off of ``kse_metal_rev1``: frozen and goals
   * - Q5
     - moderate
     - The DRC draw reads about a fifth of the windows, so a change touching
       four windows is often missed entirely by one draw.
     - Further draws run until every window that holds a changed wire has
       been read, counted by ``scripts/drc_windows_read``.
     - the count in the metal change's run record
   * - Q6
     - minor
     - Releases 1.0 and 1.1 read 0x01 in the ID's low byte, which the new
       fields decode as all-layer revision 0 and metal revision 1, although
       release 1.1 changed every layer.
     - The integration notes give a table from ID value to release, and the
       fields hold from 0x4B53_4520 on.
     - test=regs; integration notes, Releases
