Top placement (runs T1 to T15)
==============================

The top (32,588 cells and 7,866 flip-flops at 48 open bins, with four partitions
and seven SRAMs as macros) was placed on the L outline, H = 2.2 mm. Timing met the
target from the first run. Global routing did not, and each run below was read
through its congestion markers and layout picture before the next change.

.. list-table::
   :header-rows: 1

   * - run
     - cause found and change
     - WNS (ns)
     - overflow
   * - T1
     - as planned; the binner drifted east of the spine and its SRAM writes crossed
       the bin stack
     - +0.69
     - 9,134
   * - T2
     - region holding the front end's registers only; legalisation moved cells up
       to 2.1 mm (discarded)
     - -13.5
     - 518,150
   * - T3
     - region also holds the gates, assigned by connectivity
     - +1.76
     - 915
   * - T4
     - inner corner pinched at 33 um; stack moved to x = H - 100 um and 70 um below
       the corner
     - +1.89
     - 8,903
   * - T5, T6
     - density 0.45, then a 90 um channel between the bin SRAMs and density 0.35
     - +2.03, +2.11
     - 2,173, 667
   * - T7
     - density 0.30 (reverted)
     - +1.45
     - 1,330
   * - T8 to T10
     - cell padding, two sites on the binner's cells
     - +0.96 to +1.15
     - 264 to 2,288
   * - T11
     - scheduler cells had filled the passage to engines 0 and 1; soft blockage
     - +0.85
     - 628
   * - T12, T13
     - incremental timing-driven placement, blockage under the stack
     - +0.67, +0.86
     - 181, 1,139
   * - T14
     - region kept through timing-driven placement
     - +0.85
     - 138
   * - T15
     - SRAM-to-partition channel widened to 50 um
     - +1.08
     - 124

The 124 tracks left lie inside the binner, at engine 2's south-west corner and
beside the tile-age SRAM. The router reports free physical tracks on every one of
those edges, but the project's check counts against the reserved capacity and
fails. The binner's 48-way indexed reads build AND-OR trees whose pins crowd met2,
so the next step is in the RTL (a smaller binner) rather than in more padding.

Departures from the plan's floorplan, each forced by a run above: a 90 um channel
between the bin SRAMs (60 um overflowed at its mouth), the bin stack 100 um west of
x = H and 70 um below the inner corner, and a 50 um channel between each pixel
SRAM and its partition. The partition views are 354 x 238 um, not 664 x 443, so the
couples close up to 40 um apart.

Not checked in these runs: IR drop, hold after the clock tree, and the cause of 48
power-grid warnings about met4 to met5 vias at the north pixel SRAMs' south edges.
