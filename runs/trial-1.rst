Trial 1: first placement
========================

Run: ``make place`` on the RTL at commit 11a6acb (``GHASH_DIGIT`` 8), the
first netlist with every unit in it. Synthesis gave 43,871 cells, 7,715 flops
(704 of them the secret registers, left off the chains) and 28 clock gates.
The floorplan sized the core at 196.938 x 129.870 um, so that cells after the
scan swap, taps and the eight SRAMs fill 48.0% of it.

Result
------

Placement reached 49.93% utilization (port, repair and tie buffers added) and
a legal placement. The slow corner, with ideal clocks, read::

   wns max -194.55
   tns max -8530.23
   Startpoint: u_miss_table.head_q[2]$_SDFFE_PN0P_
   Endpoint: xts_req_ready (output port clocked by clk)

The next paths were ``rst_n`` to ``dram_bready`` (-94.6 ps), the miss table's
waiter tags (-89.7 ps) and the AXI4-Lite ``cfg_wready`` (-23.9 ps).

Decisions
---------

* ``xts_req_ready``, ``cmd_ready`` and ``cmd_rsp_valid`` come from flops
  (commit a4217ca). The request register gained a skid slot so the ready can
  be computed a cycle ahead.
* The miss-table compares and the pinned and PLRU reads moved from S3 into
  S2, with the entry allocated at the same edge bypassed in (31f756b).
* The 512-bit response select comes from four flop copies, one per stripe
  (0de9db3).
* ``GHASH_DIGIT`` went from 8 to 16 (1795977). Synthesis gave 43,871 cells at
  8 and 46,167 at 16 against the planned 48,000, and the digit is set to come
  nearest. The wrap bound becomes 64 + 768 / 16 = 112 cycles, and the
  workload then measured wrap 93 and unwrap 91 cycles.
* Before placement, ``scan_en`` had loaded every SI pin and gained a chain of
  about 600 buffers (WNS -1,863 ps). Each SI now waits on its own flop's QN
  until the stitch, and gain buffering runs only on nets of over 64 loads.

Not checked in this run: clock tree and everything after it.
