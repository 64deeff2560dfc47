Third pass: split clock gates, leaf-ordered chains and a routed ECO
====================================================================

Run: the placed database of the second pass (RTL 3e65e5c, its synthesis and
placement), taken through the clock tree and routing with the flow of commit
ee5561a at ``FLOW_THREADS=8``, then through two ECOs. The first ECO was the
flavour swap alone, as in the second pass. The second was the routed ECO of
commit 1dab949, in a state without its design-rule repair and slew count,
which were added after this run. Each database went through the full
``signoff run signoff/kse.toml``.

Cause and fix
-------------

A global route of the second pass's clock tree showed where its hold misses
came from. With global-route parasitics, the registers in the channel
between the key SRAM columns and east of them arrived 40 to 150 ps later
than the placement estimate, while the west band moved by 18 ps. The gated
trees of the spill and fill banks had registers on both sides of the SRAMs
(about 38 in the channel and 90 in the east for each bank), and the router
took their clock nets around the SRAMs. One such net came to 42 fF where the
estimate read 18 fF::

   4   41.9   37.9   39.5 1593.5 ^ clkbuf_mend_17/Y (BUFx12_ASAP7_75t_L)
             218.8   65.5 1659.0 ^ clkbuf_4_6_0_u_spill_ctrl.g_fill[1].block_clk/A

The tree stage now gives such a gate a copy for each side of the SRAMs with
at least 16 of its registers (nine gates were split). On the same placement
the fast-corner hold at global route went from -80.8 ps (TNS -13,174 ps) to
-22.9 ps (TNS -2,282 ps), and the fast clock arrivals spread with a standard
deviation of 12.5 ps.

The tree stage also mended 3,340 hold endpoints with 6,426 buffers, and
2,205 of those endpoints were scan inputs. The chains had been cut by
position before the tree existed, so neighbours often hung on different
leaves. Each chain is now walked leaf by leaf after the tree, which cut the
leaf changes along the chains from 4,386 to 1,196, the hold endpoints of the
tree stage to 1,733 and its hold buffers to 3,907.

Flow
----

.. list-table::
   :header-rows: 1

   * - Point
     - Slow setup WNS / TNS (ps)
     - Slow hold WNS (ps)
     - Fast hold WNS (ps)
   * - After the clock tree and repair
     - -11.4 / -14
     - +10.3
     - +10.0
   * - Global route, before repair
     - -120.7 / -4,114
     - -31.7
     - -44.3
   * - After setup repair (estimate at global route)
     - +37.6 / 0
     - -31.3
     - -44.0
   * - After hold repair (226 buffers), legalization and incremental global route
     - -331.0 / -423
     - +27.2
     - +9.6
   * - After the second repair of design rules and setup
     - -170.5 / -171
     - -31.9
     - -42.1
   * - Detailed route, extracted
     - -210.4 / -389
     - -33.8
     - -44.0
   * - Flavour swap (55 cells), sign-off
     - -185.8 (3 endpoints)
     - -33.8
     - -44.0 (57 endpoints)
   * - Routed ECO (260 cells, 603 nets routed again), extracted
     - -80.8 (1 endpoint)
     - +22.8
     - +4.4

The routing stage took 3,806 s, where the second pass took 6,256 s. The
detailed route and the ECO's route left no router marker.

The one setup miss left runs from the internal-key port to
``u_gcm.key_changed``, which compares the 256 key bits with the stored key in
the cycle they arrive. The tree stage's hold repair put three buffers on the
port net, ahead of the branch to the key register that needs them, so the
compare path carries about 80 ps that it does not need, and one of its
repeaters stands 80 um away in the channel, beside the key register::

      640.0 1094.9 v input external delay
          1101.5 v ikey_key[137] (in)
     1  1.1  11.0  24.7 1126.2 v hold15653/Y (BUFx2_ASAP7_75t_L)
     1  3.2  20.0  28.2 1154.5 v hold13196/Y (BUFx2_ASAP7_75t_L)
     1  2.3  16.4  29.0 1184.6 v hold11045/Y (BUFx2_ASAP7_75t_L)
     2 52.4  21.6  34.6 1263.1 v wire15933/Y (BUFx12f_ASAP7_75t_L)
           336.1 112.2 1375.3 v wire15932/A (BUFx12_ASAP7_75t_SL)

Sign-off of the flavour-swap database
--------------------------------------

``SIGNOFF OPEN``: 21 checks passed, among them structure, equivalence,
placement, routing, DRC, LVS, power (57.5 mW, 41.8 mW of it in the SRAMs, an
estimate from their typical-only view) and the bench. The open items:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
   * - slack
     - Setup -185.8 ps (3 endpoints), hold -33.8 ps (SS) and -44.0 ps (FF,
       57 endpoints), the worst on a scan input
   * - clocks
     - 430 of 2,735 port registers more than 58.8 ps after the mean (up to
       70.1 ps), all of them in the command beat banks
   * - electrical
     - 94 pins over Liberty's 320 ps slew at the slow corner (worst 697 ps),
       one pin 0.25 fF over 46.08 fF at the fast corner
   * - ir
     - 3.69% on VDD and 3.42% on VSS, worst in the channel beside the
       SRAMs
   * - gatesim
     - The final netlist fails ``test=scan_secret``: two testbench faults
       (outputs judged before the reset after a shift acts, ``rst_cfg_n``
       never asserted after a shift) and an RTL fault (the nonce gate opened
       on the first reset edge after a shift and cleared the nonce)
   * - rtl
     - Register matching: synthesis widened register arrays and recoded
       state machines, so 367 RTL registers had no partner once the flops
       were scan flops

Sign-off of the routed ECO database
-----------------------------------

The routed ECO took 35 minutes, most of it in the detailed router's pin
access and five optimization passes, which ended with no marker. Sign-off
then passed hold in both modes at every corner, and routing, DRC, LVS,
structure and equivalence still passed. Setup missed by 90.1 ps on four
endpoints, all of them the internal-key compare above. Electrical (94 pins
over the slew limit, the worst a scan flop's output that crosses the key
SRAMs to two gates in the channel), clocks (440 port registers, 70.1 ps),
ir, gatesim, rtl and record stayed open as before, since this ECO state had
no repair of design rules and the other causes lie ahead of routing.

Fixes that followed
-------------------

* RTL: the nonce and hash-key clock gates are closed while ``rst_n`` is low
  (commit 12d73f3).
* Synthesis keeps every flop under its RTL name (commit 739818c); the RTL
  comparison of the scan-swapped netlist then passed with every register
  paired.
* The tree stage lifts a gate whose registers arrive over 20 ps late one
  level up the tree (commit 36b8944).
* The core M5 straps are 0.6 um wide (commit 3bb52eb).
* The routed ECO also repairs design rules (commit 1dab949).
