Trial 2: reset-gated port outputs
=================================

Run: ``make place`` on the RTL at commit 135afe2 (``GHASH_DIGIT`` 16), with the
flow at commit 5e8c197. Synthesis gave 47,147 cells and 7,771 flops. Timing is
the slow corner after detailed placement, with ideal clocks, placement
parasitics, 5% derate and 35 ps uncertainty, before any timing repair.

Result
------

The register-to-register paths were close (worst -21.7 ps, the 32-bit event
counters in ``kse_regs``), but six port paths from ``rst_n`` missed by up to
390 ps::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: xts_rsp_valid (output port clocked by clk)
                                691.0   data required time
                              -1081.1   data arrival time
                               -390.1   slack (VIOLATED)

The other five were ``cmd_rsp_valid`` (-272.0), ``cmd_ready`` (-233.8),
``xts_req_ready`` (-227.2), ``dram_bready`` (-139.7) and ``dram_rready``
(-130.4).

Cause
-----

Commit 135afe2 gates the XTS and command readies and valids with ``rst_n`` at
the port, so that no port is ready in the first cycle of a reset (the
testbench runs test=install_order, test=scan_secret and test=resets failed
without it). The gate inputs were left on the main reset net, which fans out
to about 7,700 flops. Synthesis and placement repair built one buffer tree for
all of them, so the six gates sat at its far end, some 680 ps after the port.

Fix
---

``flow/place.tcl`` now moves the reset input of each of those gates (and of
the ``dram_bready`` and ``dram_rready`` output buffers) to a buffer or an
inverter fed straight from the ``rst_n`` input, keeping the polarity of the
buffers and inverters that synthesis put in between. Trial 3 places the same
netlist with that branch.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 1 (RTL 11a6acb, digit 8)
     - Trial 2 (RTL 135afe2, digit 16)
   * - Cells at synthesis
     - 43,871
     - 47,147
   * - Utilization after placement
     - 49.93%
     - 49.87%
   * - WNS (ps)
     - -194.6
     - -390.1
   * - TNS (ps)
     - -8,530
     - -1,439
   * - Worst path
     - miss table head to ``xts_req_ready``
     - ``rst_n`` to ``xts_rsp_valid``

Not checked in this run: clock tree, routing and anything after them.
