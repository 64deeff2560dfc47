Metal revision 1
================

Metal revision 1 is the rehearsal of a metal-only ECO on release 2.0's final
layout. It sets the ID register to 0x4B53_4521 and moves the farther half of
one high-fanout net's loads onto a spare buffer. Every cell stays where
release 2.0 placed it, so only metal and via masks change. The stage runs in
``build/kse_metal_rev1/`` and is signed off by ``signoff/kse_metal_rev1.toml``.

The change
----------

The stage reads ``build/kse/6_final.odb`` and finds everything by query:

* Bit 0 of the metal revision. Its net moves from the ``TIELOx1`` output of
  ``u_regs.g_metal_revision[0].u_tie_pair.g_cells.u_low`` to the ``TIEHIx1``
  output of ``u_high`` beside it.
* The high-fanout net. It is the signal net with the most loads among those
  with at least 8 loads, 150 ps of setup slack at SS and 20 ps of hold
  slack at FF at its driver. A net is left out when its name, or a name on
  its buffer chain back to the source, points at a reset, scan, clock, tie
  or spare, or when it reaches a macro, a clock gate, or a CLK, SE or SI pin.
  The loads are sorted by distance from the driver, and the farther half is
  moved.
* The spare buffer. The spare clusters are found as the ``spare_*`` cells
  that share one tie-low net. Of the clusters with a free buffer, the one
  whose centre lies nearest the moved loads is taken, and its strongest free
  buffer. The buffer's input leaves the tie-low net for the high-fanout net,
  and its output drives the moved loads on a new net.

This connects four nets, which the stage routes:

========================  ==================================================
Net                       Change
========================  ==================================================
bit 0's net               driven by the tie-high cell instead of the tie-low
high-fanout net           loses the farther loads, gains the buffer's input
``<spare>_y``             new, from the buffer to the farther loads
cluster's tie-low net     loses the buffer's input
========================  ==================================================

The run's choice is written to ``reports/edit.rpt`` and the four net names to
``changed_nets.txt``. The route can add held signal nets that it has to rip
up (see below); every net that the stage rerouted is listed in
``rerouted_nets.txt``.

Running it
----------

The stages are make targets (``eco/metal_rev1/metal_rev1.mk``):

==============================  ================================================
Command                         What it does
==============================  ================================================
``make metal-rev1-sources``     Copies ``rtl/`` and ``tb/`` and applies the two
                                patches (``METAL_REVISION`` = 1, the bench's
                                ``BLOCK_ID`` = 32'h4B53_4521)
``make test-metal-rev1``        Function checks of the patched copy
``make metal-rev1-synth``       Synthesis of the patched copy, the equivalence
                                reference
``make metal-rev1-final``       The ECO to GDS, the change check and the list of
                                masks that differ
``make metal-rev1-selftest``    Damaged copies that each check must refuse
``make metal-rev1-drc-draws``   Further DRC draws until every changed window
                                was read
==============================  ================================================

``metal-rev1-final`` runs these stages, each with its log in ``logs/``:

#. ``edit.tcl`` makes the connection edits on the database, takes the wires
   off the four nets, and writes ``1_edit.odb`` and ``1_edit.def``.
#. ``route.sh`` routes the four nets. It reads ``1_edit.def`` into a scratch
   session (``route.tcl``), in which every other net, clock nets included,
   becomes a special net whose wires, vias and patches are special shapes,
   which the router never moves. Global and detailed routing then see only
   the four nets. If the router leaves a marker, each held net that the
   marker names is ripped up: the next round takes its wires off
   (``rip_nets.py``) and routes it with the four. A clock net, a net with a
   non-default rule or a marker that names no held net stops the stage.
   ``splice_def.py`` copies the routed nets' wiring into ``1_edit.def``, and
   ``marker_check.tcl`` checks the result with every net regular again,
   around each routed net. A fault found there becomes a routing blockage
   and the round is repeated, four rounds at most. On the mended release
   2.0 layout the first round left five markers between bit 0's net at the
   tie-high cell's output and the end of held net ``_20482_`` on M2; the
   second round, with that net ripped up, was clean.
#. ``final.tcl`` reads the spliced DEF and writes ``6_final.odb``, ``.def``,
   ``.v`` and ``.spef``. The GDS is streamed as release 2.0's is.
#. ``check_change.py`` compares ``6_final.def`` with release 2.0's. It
   requires every statement outside the nets to be equal, every net not in
   ``rerouted_nets.txt`` to have equal pins and wiring, each listed net to
   be rerouted, and no marker in the router's or the check's report.
#. ``gds_diff.py`` lists the layers of the GDS that differ from release
   2.0's. Each metal or via layer in the list is a mask of the change, and a
   layer off the metal stack fails the step.

The scratch session reads the DEF, not the database, because the same
conversion on a session read from the database crashed.

DRC windows of the change
-------------------------

Sign-off's DRC of this kit reads a draw of the die's 10 um windows, about a
fifth of them, so a small change can go unread. Every window that holds a
changed metal or via shape must be read by some draw. ``changed_windows.py``
finds those windows from the shapes that differ between the two GDS files,
on the grid that ``scripts/drc_windows_read`` uses, and reads the window
files of each sign-off folder that you name with that script's own
``square_of``. It exits with 0 when every changed window was read, 1 while
some are unread and 2 when it cannot count.

``make metal-rev1-drc-draws`` starts from sign-off's own run in
``build/signoff/metal_rev1`` and runs ``signoff run
signoff/kse_metal_rev1.toml --only drc --seed N``, each into
``build/signoff/metal_rev1_drc_N``, until the count exits with 0: first for
the seeds of ``METAL_DRC_SEEDS`` (49039), then for N = 1 to
``METAL_DRC_DRAWS`` (40).

The draw favours windows that hold more signal wires. On release 2.0's
layout the changed window 15,1 (column, row from the south-west) was in
neither the default draw nor the draws of seeds 1 to 12, though each of
them passed. Sign-off 1.6d orders the windows by a keyed hash of the top
cell, the seed and the window, scaled by the window's wires; seed 49039 was
found by evaluating that hash for window 15,1 over the seeds in turn, and it
puts the window first whatever the wires. Its draw is a full run of the
deck over 59 windows like any other, and the count still decides: with the
default draw it read all four changed windows (14,4, 15,1, 15,3 and 15,4).
If a later version of sign-off draws otherwise, the loop goes on with seeds
1 to 40.
To count by hand, name every folder::

    $PYTHON_EXE eco/metal_rev1/changed_windows.py --before build/kse/6_final.gds \
      --after build/kse_metal_rev1/6_final.gds --top kse \
      --lyt build/kse_metal_rev1/objects/klayout.lyt \
      build/signoff/metal_rev1 build/signoff/metal_rev1_drc_1

Sign-off
--------

``signoff/kse_metal_rev1.toml`` takes the locked limits and the power
sources as release 2.0's configuration does, with the patched copy's
netlist, models and bench. Its ``[frozen]`` table holds release 2.0's
``base_layers``, ports, pins, pin order, outline and clock tree. Its goals
allow no cell resized or moved and at most five nets rerouted: the four
that the change connects and the one that the route ripped up on the mended
layout. The figures
for cells added and removed count a cell only while one of its signal pins
is connected, so the tie swap reads as one cell added and one removed, and
those two goals allow one each. ``base_layers`` holds both cells in their
places.

On the release 2.0 clean run (``runs/release-2.0-clean.rst``) the route
ended clean in its second round with five nets rerouted, one of them ripped
up; the change check found every other net and every cell equal to the
start, and the GDS differs on M1 to M4 and V1 to V3 only, in four DRC
windows. ``signoff run signoff/kse_metal_rev1.toml --record`` gave SIGNOFF
PASS with 29 checks, and ``--release`` with 30; ``make check-own-metal-rev1`` (metal revision 1, the
spare buffer in use) and ``make metal-rev1-selftest`` passed; the default
draw and seeds 1 to 12 and 49039 each passed, and together read all four
changed windows and 211 of the die's 294.
