Ninth run: the scan lock's first layout
=======================================

Run: ``make signoff CORES=6`` in a fresh clone at commit ae22bb2 (the
power-on reset, the power-on walk and the scan lock in the RTL, the flow
and the own checks), moved to a7cf48a before its ECO stage so that the ECO
route took off the wires that end on their own pin at a gcell line
(``pin-access.rst``). No stage that had run reads a file changed by that
commit. The clone's bench did not yet drive ``rst_por_n``, so its own
sign-off was stopped, and sign-off ran in the main checkout at commit
e305919 on this run's layout (``signoff run signoff/kse.toml -j 4 --out
build/signoff/main``). The project's own checks ran there too (``make -k
check-own``).

Result: SIGNOFF FAIL, with 26 checks passing and three failing.

.. list-table::
   :header-rows: 1

   * - Check
     - Failed item
     - Cause
     - Fix
   * - electrical
     - ``port_buffers: 2 ports meet logic with no buffer or pad between:
       rst_n, rst_por_n``
     - The placement step wired the reset AND cell straight to both ports,
       ahead of their input buffers, to keep the clear of the 704 secret
       flops off the path to the port gates.
     - Commit f4a80ad: ``rst_n`` keeps its input buffer, whose only load is
       the AND cell, and ``rst_por_n`` gets a second input buffer for it.
   * - clocks
     - ``port_skew/func/SS/clk: 0.059092 ns (at most 0.0588),
       u_tag_store.pinned_q[9][1]$_DFFE_PP_/CLK at 0.3473, mean 0.4063; 2
       of 3185 port registers over``
     - The tree stage held every port register within the limit on
       estimates (worst +56.5 ps, on ``cfg_ack_rdata[22]``), and routing left
       the pinned bits of the tag store 59 ps early.
     - Commit e167d27: the ECO gives each port register more than 50 ps
       early a clock buffer of its own. On this layout it found 20.
   * - record
     - ``timed_endpoints: 39800, recorded as 31904``
     - The recorded figures are those of the eighth run, before the lock.
     - Recorded again on the run that signs off.

Every other check passed, among them DRC, LVS, equivalence, IR and the
bench, coverage, mutants and gate-level simulation with the scan lock
tests.

.. list-table::
   :header-rows: 1

   * - Figure
     - Ninth run
     - Eighth run
   * - Setup WNS at SS / TT / FF (ps)
     - +3.9 / +147.7 / +220.2
     - +11.0 / +144.7 / +207.7
   * - Hold WNS at SS / TT / FF (ps)
     - +25.6 / +15.6 / +7.4
     - +23.2 / +14.5 / +6.4
   * - Worst setup path at SS
     - ``u_lookup.s5_spill_q`` to the spill buffer
     - ``ikey_key[14]`` to ``u_gcm.key_changed``
   * - IR drop VDD / VSS
     - 2.84% / 2.69%
     - 2.80% / 2.61%
   * - Power (TT, workload)
     - 56.67 mW
     - 56.93 mW
   * - Cells at synthesis
     - 47,261
     - 46,947
   * - Coverage, lines / branches
     - 99.1% / 97.6%
     - 99.1% / 97.3%
   * - Mutants, all / control
     - 30 of 30 / 19 of 20
     - 30 of 30 / 20 of 20

The key compare from ``ikey_key``, the eighth run's worst path, is no longer
among the worst, since its 16 groups are registered. The surviving control
mutant holds the ``clk_cfg`` copy of the lock at 1. It only masks
``scan_out[15]``, whose chain input the RTL ties low, so no port of the RTL
shows it; the scan shift simulation's selftest with the lock removed shows
the mask at work in the netlist.

The ECO's detailed route ran in one session in each round, with no DRT-1231
stop: the first round took off one net ending on its own pin at a gcell
line, the second none. Stage times (from ``build/kse/logs/*.time``):
placement 537 s, tree 411 s, routing 3,196 s (37.4 GB peak, the machine
shared with a second run), ECO 217 + 1,006 s and 197 + 624 s, finishing
77 s.

The own checks all passed on this layout: the scan shift through all 16
chains with the tester's sequence and, with the lock set, every
``scan_out`` low through a full shift; the four-state reset check with
``rst_por_n``; SLVT 9.8%; grid share 24.2% / 24.4%; no shape above M7 and
nothing in the keep-out, in the GDS and in the abstract.
