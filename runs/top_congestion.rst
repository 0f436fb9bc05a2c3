Top congestion at the bin stack
===============================

Run T23 left the placed congestion aim open with 123 tracks on 114 gcell edges. We
read its markers, placement and nets again, changed the floorplan in three runs (C1
to C3) and judged each at global route of the placed top (``make top-place
top-reports``). None was routed in detail, since none met the aim. The floorplan
changes of C1 to C3 are kept on the branch ``congestion-trial`` (commits 7a62dfe and
5ed71ce) and are not in the released layout, which stays that of T23.

Cause
-----

Of T23's 123 tracks, 95 lie in the bin channel (x = 1,414 to 2,098 um, between the
two bin SRAMs) and its west mouth, and 17 in the strip under engine 2. Nearly all
are horizontal. We
traced every net named on the channel's edges through its repeaters to the real
driver and loads, and shared each edge's tracks over its nets:

.. list-table:: Nets on the bin channel's overflowing edges, run T23 (94 tracks)
   :header-rows: 1

   * - nets
     - tracks
   * - engines 0 and 1 to and from the arbiter's and scheduler's gates east of the
       spine, through the whole channel
     - 45
   * - gates west of the stack to the binner's SRAM 1 write registers and bin SRAM 1
       (west mouth only)
     - 17
   * - bin SRAM 0 read port to the scheduler's stream unit
     - 10
   * - other
     - 22

Engines 0 and 1 have every top-level pin on their south edge (y = 1,414 um). The
arbiter's and scheduler's gates that serve them sit just east of the spine at
y = 450 to 730 um, level with bin SRAM 1. Repair puts the repeaters of these wires
on the straight line to them, which ends at the stack's west face (x = 1,390 to
1,410 um). From there the bin channel is the shortest way east, and the corner
passage above the stack is the longer one. The channel therefore carries the
engines' frame-buffer and descriptor buses beside the bin SRAMs' own ports, and
overflowed by at most 10 tracks on any column across it (at its west mouth). The
slot-table reads play no part here.

The strip under engine 2 is different. Every top-level pin of engines 2 and 3 faces
south, and everything they connect to lies to the west, so all those wires cross
x = 3,222 um below the partition. They bunch in the top routing cells of the strip
because their far ends (the arbiter's response and entry registers) lie at or above
the pin edge.

Attempts
--------

Each run starts from the floorplan and keeps the settings of T23 otherwise (density
0.35, one site of padding, three on the binner).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - edges (tracks) over
     - global-route wire
     - placed setup / hold, ss
   * - T23
     - as released
     - 114 (123)
     - 6.152 m
     - +0.914 / +0.519 ns
   * - C1
     - bin channel 104 to 117.8 um asked (107.9 to 121.7 um laid), bin SRAM 1 and
       the tile-age SRAM 13.8 um higher, corner passage 56.2 um
     - 21 (26)
     - 6.205 m
     - +0.797 / +0.286 ns
   * - C2
     - C1, and hard 50 um blockages at the channel's west mouth and west of engine
       2's pin edge
     - 29 (35)
     - 6.152 m
     - +0.862 / +0.132 ns
   * - C3
     - C1's channel split over both SRAMs (bin SRAM 0 6.9 um lower, corner passage
       63.1 um), the west-mouth blockage alone
     - 21 (27)
     - 6.175 m
     - +1.055 / -0.085 ns

C1 removed the channel's overflow but for its west mouth, where registers and
repeaters filled the corner under bin SRAM 1 (9 tracks), and the narrower corner
passage gained 4 tracks at the inner corner. In C2 the west-mouth blockage cut the
mouth to 1 track, but the blockage west of engine 2 made the strip worse (15
tracks on edges inside the blockage, so wires rather than cells fill it), and the
inner corner grew to 13. C3 keeps the mouth blockage and gives the corner back one
routing cell::

    [INFO GRT-9010] 21 gcell edges exceed the adjusted capacity by 27 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (3270.6, 262.2) (3298.2, 289.8) um: 82% of what detailed routing can fill; 0.0% of the die is above 100%.

.. list-table:: Tracks over by place
   :header-rows: 1

   * - place
     - T23
     - C1
     - C2
     - C3
   * - bin channel and its west mouth
     - 95
     - 9
     - 1
     - 5
   * - inner corner
     - 2
     - 4
     - 13
     - 3
   * - binner's area (x = 380 to 830 um)
     - 9
     - 7
     - 6
     - 4
   * - strip under engine 2
     - 17
     - 4
     - 15
     - 15
   * - west face of bin SRAM 1
     - 0
     - 2
     - 0
     - 0

C3 is kept. The bin stack's share (channel and inner corner) is down from 97
tracks to 8. The strip under
engine 2 moves between 4 and 17 tracks from run to run with no change near it, so
the four runs do not rank the floorplan changes there.

Not done
--------

* The aim is still missed, so no run was routed in detail, and flat timing, SRAM
  read hold and sign-off were not run.
* Placed hold in C3 is -0.085 ns at the slow corner and -0.010 ns at the fast one,
  with ideal clocks. It is repaired behind the clock tree, which was not run.
* The strip under engine 2 needs more rows under the south couple (a smaller
  ``sram_channel`` or ``far_channel``), or its westbound wires kept lower. Neither
  was tried.
* The placed picture was not committed: drawn small it shows the macros only.
