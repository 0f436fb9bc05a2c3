Partition placement (run E1)
============================

The first full-size netlist of ``psc_engine`` (3,244 cells, 1,319 flip-flops,
commit 17aa4fa) was placed on an outline sized at 50% utilization with an aspect
of 1.5:1 (354.4 x 237.6 um). Scan insertion and repair took the utilization to 65%.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS / TNS at ss_100C_1v60
     - +1.407 ns / 0
   * - hold at ss / ff (ideal clocks, no hold repair yet)
     - -0.042 ns / +0.032 ns
   * - global route usage, overflow
     - 48.9% of tracks, 0
   * - scan
     - 4 chains of 329 to 330 flops, ``scan_en`` through 90 buffers

The worst register path is the ``elapsed x step`` product of the decay unit, done
in one cycle as a chain of full adders, with 1.66 ns to spare. Input ports that
feed logic directly (``fb_req_ready`` into the credit and store counters) come
next. No change was needed for the 5% target.

The partition is 4.4 times smaller than the plan's 14,000 cells. The pixel storage,
response buffer and merge pipeline need no more logic than this, so the outline is
derived from the synthesized count rather than from the estimate.

Not checked in this run: hold after the clock tree, routing, equivalence of the
placed netlist.
