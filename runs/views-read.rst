Hand-off views read as a top level
==================================

Run: ``make views``, ``make check-own`` (every check passed),
``make check-abstract-selftest``, ``make read-views`` and
``make read-views-selftest`` on the eighth run's
final layout (``runs/eighth-run.rst``, ``make signoff`` at commit 4e5081d,
signed off at cb90d94), copied with its platform and its sign-off results
into a build folder of its own. That layout predates the power-on reset, so
it has no ``rst_por_n`` port. The scripts find ports, pins, the keep-out and
the feed points by query, and will be run again on the next layout.

Abstract
--------

``flow/abstract.py`` writes ``kse.lef`` from the final database. It found the
keep-out as the floorplan's obstruction box at the north-east corner,
(180.768, 116.620) to (204.768, 136.620) um, and checked that no instance,
pin or grid shape lies in it. The abstract has the 1,474 signal pins as the
ports, VDD with 109 and VSS with 113 feed points (USE POWER and GROUND, one
port a strap end), and two obstruction rectangles on each of the 17 layers
that the layout uses (four implant layers, M1 to M7, V1 to V6), covering the
outline less the keep-out. OpenROAD reads it with no warning.

The stock abstract (``write_abstract_lef -bloat_occupied_layers``) fails the
new check, which passes on the new one:

::

    check_abstract: FAIL: obstruction on M7 (0 0 204.768 136.62), 480.000 um2 inside
    check_abstract: FAILED: 11 shapes inside the keep-out on 11 layers (LVTN LVTP M1 M2 M3 M4 M5 M6 M7 SLVTN SLVTP)
    check_abstract: pass: no obstruction or pin inside the 24 x 20 um keep-out on 17 obstructed layers
    check_abstract: pass: every supply pin is a feed point of signoff/kse_power.toml, and every feed point lies on a pin
    check_abstract: selftest 12 of 12 cases as expected

The same check holds the supply pins to the feed points that sign-off's
configuration lists (218 for VDD and 226 for VSS, two boxes at each strap
end, which the abstract merges into one port).

SDC on the netlist and SPEF
---------------------------

``kse.sdc`` is now written in a session set up as sign-off's ``func`` mode
(``scan_en`` at 0, the driving cell kept), and ``kse_shift.sdc`` likewise for
``shift``. Read in a fresh ``sta`` session on ``kse.v`` and ``kse.spef``, it
gave no warning or error at any corner besides STA-1062 (``clk_cfg`` is
divided outside the block), and ``check_setup`` found nothing. At SS it gives
every one of the 797 output ports sign-off's slack to 0.05 ps, and the worst
setup and hold slack (11.0 and 23.2 ps) are sign-off's. At TT and FF the
output slacks differ from sign-off's by -2.2 to +2.6 ps and -4.0 to +3.6 ps,
because the SDC names the reference registers chosen at SS, where sign-off
chooses them again at each corner.

``kse_shift.sdc`` also reads without a warning, but ``check_setup`` then finds
6,081 endpoints unconstrained, where sign-off times 14,801 register endpoints
and every output in ``shift``. Sign-off reads the kit's clock gates from a
copy of their Liberty view without the condition on the clock arc, because
with it the timer passes no edge through a gate whose test enable is held at
1. With the kit's view the shift constraints also name other reference
registers (``u_tag_store.plru_q[6][1]`` at SS, against sign-off's
``u_miss_table.victim_dirty_q[3]``), so the groups' worst slack differs from
sign-off's by -16.2 to +54.2 ps for setup and -31.5 to +33.5 ps for hold over
the three corners. ``make read-views`` prints this as a note.

The selftest breaks one reference pin of ``kse.sdc`` and the read stops, as it
must:

::

    Warning 363: kse_broken.sdc line 32, pin 'u_cfg_axil.cfg_req_addr[7]$_SDFFE_PN0P_/CLK_missing' not found.
    read_views: selftest broken SDC: refused as expected

Timing models at the top
------------------------

``flow/read_views.tcl`` reads the technology, ``kse.lef`` and one model,
writes a top with one ``kse`` instance whose pins all go to top ports, and
sets both clocks at the block's periods with the specification's uncertainty
and port budgets, and sign-off's driving cell and load on the data ports.
With propagated clocks the budgets count from the mean clock arrival that the
model's comment gives (397.4 ps at SS), as if the chip tree reached the
block's ``clk`` pin that much ahead of the chip's registers. With ideal
clocks the budgets stand as they are. ``flow/read_views_sdc.tcl`` reads the
written SDC on the netlist and SPEF, a second time with every derate at 1.0
(nominal). Sign-off's figures are from its endpoint table for mode ``func``.

Worst slack of each port group at SS, in ps:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup, sign-off
     - nominal
     - model
     - model, ideal
     - Hold, sign-off
     - nominal
     - model
     - model, ideal
   * - ``xts_`` in
     - 110.6
     - 160.6
     - 171.3
     - 241.5
     - 66.9
     - 111.8
     - 117.9
     - 173.2
   * - ``xts_`` out
     - 68.5
     - 79.1
     - 78.2
     - 78.2
     - 63.2
     - 67.0
     - 84.1
     - 154.4
   * - ``dram_`` in
     - 46.5
     - 108.7
     - 119.0
     - 189.2
     - 46.7
     - 90.3
     - 97.0
     - 152.3
   * - ``dram_`` out
     - 156.3
     - 173.7
     - 159.4
     - 214.7
     - 63.8
     - 67.5
     - 84.6
     - 154.9
   * - ``cmd_`` in
     - 50.8
     - 106.8
     - 118.0
     - 188.2
     - 43.7
     - 88.4
     - 95.1
     - 150.4
   * - ``cmd_`` out
     - 55.5
     - 62.9
     - 62.5
     - 62.5
     - 87.4
     - 92.5
     - 111.2
     - 119.3
   * - ``ikey_`` in
     - 11.0
     - 70.1
     - 81.5
     - 151.8
     - 32.1
     - 79.7
     - 85.6
     - 141.0
   * - ``cfg_`` in
     - 65.3
     - 77.3
     - 72.1
     - 72.1
     - 29.3
     - 72.1
     - 74.6
     - 79.5
   * - ``cfg_`` out
     - 53.5
     - 66.0
     - 60.0
     - 60.0
     - 89.9
     - 95.0
     - 112.5
     - 118.0
   * - ``rst_n``
     - 37.3
     - 62.9
     - 62.5
     - 62.5
     - 73.4
     - 109.5
     - 119.3
     - 119.3
   * - ``rst_cfg_n``
     - 53.5
     - 66.0
     - 60.0
     - 60.0
     - 33.1
     - 76.8
     - 79.5
     - 84.4
   * - ``scan_in``
     - 308.5
     - 362.4
     - 373.1
     - 443.4
     - 36.9
     - 81.1
     - 83.7
     - 88.7
   * - ``scan_out``
     - 254.2
     - 268.8
     - 254.2
     - 309.5
     - 95.1
     - 100.5
     - 118.3
     - 147.6

Sign-off's endpoint table lists an input only where its path is the worst
at an endpoint, so an input group can read better there than it is. Only
``xts_`` in hold does so here: the SDC read finds 64.2 ps where the table
gives 66.9 ps. Over all groups, the model (propagated clocks) minus sign-off
ranged as follows, in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Inputs, setup
     - Inputs, hold
     - Outputs, setup
     - Outputs, hold
   * - SS
     - +6.5 to +72.5
     - +45.3 to +53.6
     - 0.0 to +9.8
     - +20.8 to +23.8
   * - TT
     - +4.6 to +51.4
     - +28.8 to +39.3
     - +1.4 to +7.0
     - +14.8 to +16.4
   * - FF
     - +3.2 to +42.0
     - +24.2 to +34.5
     - +1.3 to +5.3
     - +10.5 to +11.7

A first read put sign-off's BUFx2 on the clock ports of the top as well. It
delayed the model's ``clk`` pin by 7.4 ps at SS against the outside
registers, which the mean arrival in the comment does not allow for, so the
clock ports now get no driving cell.

Causes
------

The model carries no on-chip variation. ``write_timing_model`` leaves
``set_timing_derate`` out: in a probe on this layout at SS, a model written
after setting every derate (cells, nets and both SRAMs) to 1.0 was the same
as the derated one, line for line after its header. This probe ran in
``sta`` outside the repository. The nominal read of the block shows the
effect, and it is most of the difference: at ``ikey_`` in, setup goes from
11.0 to 70.1 ps and hold from 32.1 to 79.7 ps without the derates, and the
model reads 81.5 and 85.6 ps there. The gap is small where the worst path
runs from an input to an output through a gate (``cfg_``, ``rst_n``,
``rst_cfg_n``, and the ``xts_`` and ``cmd_`` outputs), because it has no
clock path to derate.

The rest comes from the reference and from the output arcs. At the inputs
the model reads up to 11.4 ps more setup and 9.8 ps more hold slack than the
nominal read, and at the ``dram_`` and ``scan_out`` outputs about 14 ps less
setup slack. Sign-off counts the budgets from one register's arrival with
the BUFx2 that its SDC puts on the clock port (416.0 ps at
``u_lookup.g_buffer[0].key_q[305]`` in the nominal read), and the model from
the mean arrival at a sharp edge (397.4 ps), with arcs that also start from
a sharp edge. The model also has one clock-to-output arc per edge, the slow
path, which the timer uses for hold too, so output hold reads 17 to 19 ps
better than the nominal read.

With ideal clocks the timer takes the model's clock tree path off each arc,
the minimum (327.1 ps at SS) at a capture and the maximum (452.7 ps) at a
launch, instead of the mean arrival. Every register path on ``clk`` then
reads better by the mean less the minimum at a capture (70.3 ps at SS) and
by the maximum less the mean at a launch (55.3 ps), down to 46.1 and 42.5 ps
at FF.

What follows and what is open
-----------------------------

The integration notes tell the integrator to time the model with propagated
clocks, and to take the block's own boundary slack as the margin, because the
model is optimistic by up to 73 ps for setup and 54 ps for hold at SS. A model
with the derates in its arcs would need a writer of the project's own, which
has not been tried.

The shift constraints are handed over as the mode's constraints, but they
repeat sign-off's shift timing only with a clock gate view like sign-off's,
which the views flow does not write.

Not checked: the models at a top with a real chip tree, and the abstract in a
top-level placement and route with an eFuse bank in the keep-out.

Tenth run
---------

The same steps ran on the tenth run's final layout (release 1.0,
``runs/tenth-run.rst``), the first with ``rst_por_n``: ``make views``,
``make check-own`` (every check passed) and ``make read-views``, the last
against the tenth run's sign-off in ``build/signoff/full``. The abstract has
1,477 signal pins, VDD with 109 and VSS with 113 feed points, and nothing in
the keep-out. All 15 sessions ran, and both SDC files read cleanly at every
corner.

Worst slack at SS by port group, in ps (``build/views_read/summary.txt``):

.. list-table::
   :header-rows: 1

   * - Group
     - Sign-off setup
     - Model setup
     - Sign-off hold
     - Model hold
   * - xts in / out
     - 43.1 / 81.6
     - 103.8 / 87.9
     - 58.8 / 54.4
     - 112.1 / 74.6
   * - dram in / out
     - 48.1 / 168.0
     - 117.0 / 171.0
     - 42.6 / 107.1
     - 95.5 / 128.2
   * - cmd in / out
     - 82.4 / 44.0
     - 145.9 / 47.2
     - 46.9 / 116.9
     - 103.2 / 137.6
   * - ikey in
     - 52.6
     - 127.0
     - 64.9
     - 124.6
   * - cfg in / out
     - 60.0 / 59.4
     - 67.1 / 65.7
     - 29.2 / 89.1
     - 72.2 / 111.1
   * - rst_por_n in
     - 8.3
     - 47.2
     - 58.9
     - 115.4

The written SDC gives sign-off's slack at every output within 0.05 ps at SS
and within 1.8 ps at TT and FF. The models read the inputs up to 74.4 ps
(``ikey_key[64]``) better for setup than the SDC does, for the same cause as
on the eighth run: they carry no derate. At the outputs they read setup from
11.2 ps worse (``xts_rsp_key[165]``) to 7.1 ps better than sign-off, and
hold from 18.5 ps better upwards. The worst input of the block,
``rst_por_n`` at +8.3 ps, is the path through the clear of the secret
registers to the clock gate of H; the model shows it 38.9 ps better. The
integration notes' advice stands: take the block's own boundary slack from
its sign-off as your margin.

Release 1.1 patch, sixth edit
-----------------------------

``make views`` and ``make read-views`` on the sixth edit's layout of the
power-on clear ECO (``runs/por-clear-eco.rst``), each timing model written
in a session with one corner, and the comparison made against that
layout's ``signoff run --record`` (``build/signoff/por_clear``). All
sessions ran and both SDC files read cleanly at every corner. At SS in
``func`` (``build/views_read/summary.txt``; sign-off, SDC, SDC nominal,
model, model ideal, in ps)::

  rst_por_n in   setup      8.3      8.3     39.1     34.3     34.3   hold     16.3     16.3     60.2     67.8    132.7
  ikey in        setup     22.5     22.5     81.7     93.2    146.3   hold     63.0     63.0    115.5    123.2    188.0
  cmd out        setup     30.5     30.5     39.1     34.3     34.3   hold    117.5    117.5    124.1    139.3    139.3
  all inputs     setup      8.3      8.3     39.1     34.3     34.3
  all outputs    hold      54.9     54.9     58.2     74.5    117.0
  SDC minus sign-off at the 797 outputs, setup: -0.0 (cfg_rdata[11]) to +0.0 (cfg_rdata[16])
  model minus SDC at 1446 ports, setup: -11.9 (xts_rsp_key[165]) to +76.6 (ikey_key[64])

As on the tenth run, the written SDC gives sign-off's output slack at SS
(within 0.05 ps; within 4.7 ps at TT and 6.1 ps at FF), and the models, which
carry no derate, read the inputs up to 76.6 ps better for setup than the
SDC. The abstract check passes on the written LEF (keep-out free, 109 VDD
and 113 VSS ports, each a feed point).
