Top congestion at the bin stack
===============================

Run T23 left the placed congestion aim open with 123 tracks on 114 gcell edges. We
read its markers, placement and nets again, changed the floorplan and placement in
runs C1 to C12 and judged each at global route of the placed top (``make top-place
top-reports``). None was routed in detail, since none met the aim. The floorplan
changes are kept on the branch ``congestion-trial`` (C3 at 5ed71ce, C4 at 88e4c63)
and are not in the released layout, which stays that of T23.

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

The strip under engine 2
------------------------

We went on from C3. In its global route, 397 horizontal guides cross x = 3,219 um
(the column just west of engine 2) below the pin edge at y = 316.5 um. They fill
the rows from y = 117 um up, with 27 to 30 guides in each of the top three, and
leave the rows from y = 28 to 110 um empty. Under engine 2 (x = 3,450 um) the rows
from y = 172 um up hold 10 to 13 guides each, about their capacity. The strip
therefore does not lack rows. Moving the couple up (a smaller ``far_channel`` or
``sram_channel``) would add rows, but the wires stack down from the pin edge, so
the new rows would stay as empty as the lowest ones are now. We did not try it.
What the strip lacks is room where the wires bunch.

Nearly every net on the strip's overflowing edges in C3 runs between two repair
repeaters, or between a repeater and a partition pin, with both ends at y = 295 to
320 um::

    net10882  rebuffer10882 (3018, 306)  rebuffer10873 (3320, 309)
    net1423   rebuffer1423 (3291, 303)   _49685_ (3056, 298)
    net2313   rebuffer2313 (2884, 317)   u_engine2/entry_data[13] (3467, 317)

Repair puts those repeaters on the straight line from the pins to the arbiter's
and scheduler's gates, all of which lie near the pin edge. The wires between them
then have no reason to leave the top rows. Both partitions' dense pin clusters
(about 150 pins each, x = 3,450 to 3,625 um and 3,650 to 3,850 um) face the
couple's middle, and engine 2 has about 20 more pins within 80 um of its west
edge, whose wires turn west at once.

C4 starts from C3, and C5 to C12 from C4:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - edges (tracks) over
     - global-route wire
     - placed setup / hold, ss / hold, ff
   * - C4
     - C3, and a hard band of three routing cells (20.7 um) under the pin edge of
       engines 2 and 3, from pixel SRAM 2's west side to engine 3's east side
     - 20 (20)
     - 6.166 m
     - +0.778 / -0.096 / -0.016 ns
   * - C5
     - C4 with the binner padded by 4 sites instead of 3
     - 30 (32)
     - 6.199 m
     - +1.208 / +0.082 / +0.054 ns
   * - C6
     - C4 with the band 41.4 um deep
     - 23 (26)
     - 6.125 m
     - +0.681 / +0.277 / +0.112 ns
   * - C7
     - C4, and the pocket west of engine 2 under pixel SRAM 2 free of cells
     - 20 (24)
     - 6.235 m
     - +0.787 / -0.143 / -0.035 ns
   * - C8
     - C4, and the band twice as deep under the two pin clusters
     - 29 (34)
     - 6.231 m
     - +0.846 / -0.052 / +0.003 ns
   * - C9
     - C4 with routability-driven timing placement, against the check's shares
     - 77 (88)
     - 6.209 m
     - -0.066 / +0.528 / +0.145 ns
   * - C10
     - C4 with the corner passage 70.0 um asked (bin stack 6.9 um lower)
     - 29 (33)
     - 6.181 m
     - +0.869 / +0.154 / +0.069 ns
   * - C11
     - C4 with the band 151.8 um deep, and the pocket free of cells
     - 373 (1,107)
     - 6.291 m
     - +0.610 / +0.227 / +0.094 ns
   * - C12
     - C4 with the band from engine 2's west side only, none under the pocket
     - 37 (42)
     - 6.194 m
     - +0.552 / +0.513 / +0.139 ns

.. list-table:: Tracks over by place
   :header-rows: 1

   * - place
     - C3
     - C4
     - C5
     - C6
     - C7
     - C8
     - C9
     - C10
     - C12
   * - strip under engine 2
     - 15
     - 5
     - 13
     - 12
     - 11
     - 17
     - 18
     - 18
     - 15
   * - bin channel and its west mouth
     - 5
     - 3
     - 1
     - 2
     - 0
     - 2
     - 62
     - 3
     - 9
   * - inner corner
     - 3
     - 4
     - 2
     - 0
     - 9
     - 7
     - 0
     - 1
     - 1
   * - binner's area
     - 4
     - 7
     - 16
     - 11
     - 4
     - 7
     - 7
     - 11
     - 15
   * - west face of bin SRAM 1
     - 0
     - 1
     - 0
     - 0
     - 0
     - 1
     - 1
     - 0
     - 1
   * - other
     - 0
     - 0
     - 0
     - 1
     - 0
     - 0
     - 0
     - 0
     - 1

C4 is the best of them and is kept::

    [INFO GRT-9010] 20 gcell edges exceed the adjusted capacity by 20 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1380.0, 1007.4) (1407.6, 1035.0) um: 82% of what detailed routing can fill; 0.0% of the die is above 100%.

The band moved the repeaters under the engines to y = 279 to 296 um. At
x = 3,219 um the top three rows now hold 15 to 21 guides instead of 27 to 30, and
the wires reach down to y = 145 um. The strip's worst edge is still the top
routing cell at engine 2's south-west corner (x = 3,215 um, 2 tracks). That edge
overflows in every run, by 2 to 5 tracks. It carries the wires of engine 2's
western pins, and in C4 seven of its fifteen nets end at repeaters in the bottom
row of the pocket west of engine 2 (x = 2,946 to 3,222 um, y = 320 um).

The other runs failed as follows:

* C5 spread the binner over a larger area, and new hot spots appeared at
  x = 520 to 930 um, y = 680 to 830 um.
* In C6 and C8 the deeper band overflowed the corner column at x = 3,215 um in
  most rows from y = 269 to 317 um.
* C7 emptied the pocket, but the corner column overflowed from y = 269 to 317 um
  all the same, and the inner corner rose to 9 tracks.
* C9 overflowed the bin channel by 62 tracks and failed placed setup. We did not
  look further into it.
* C10 cut the inner corner from 4 tracks to 1 as intended, but the strip rose to 18
  with nothing changed near it.
* C12 left the repeaters west of engine 2 free to stand at the pin edge, as in C3,
  and the corner column went back to 10 tracks over (C4 had 2 there).
* In C11 the wires went up the 40 um gap between engines 2 and 3 instead, and
  overflowed it by up to 9 tracks on each edge from the strip to the channel
  under the pixel SRAMs.

The strip is a poor judge of small changes. The same C4 floorplan placed with seed
2 instead of 1 (a check, not an attempt) gives 34 tracks on 32 edges: 10 in the
strip and 20 in the binner's area. With nothing near it changed, the strip moved
between 5 and 18 tracks over these runs. Every edge over the share still has free
physical tracks, and the router ends its extra iterations early (after the tenth of
50 in C4).

C4 at four seeds
----------------

To see whether C4's gain holds beyond one draw, C4 (branch ``congestion-trial`` at
cf901e0) was placed again with ``place_seed`` 2, 3 and 4 in ``flow/top/config``,
each with ``make top-reports THREADS=4`` (run C4-seeds). This is a check of the
spread, not an attempt. The overflowing edges were sorted by place from the
router's markers, with coarser places than the table above: the bin channel here
takes x = 1,380 to 2,140 um below y = 1,100 um, which holds the inner corner and the
west face of bin SRAM 1, and the strip takes x > 2,900 um below y = 400 um. Seed 1
was placed again at 8 threads for this sort and gave C4's figures.

.. list-table:: C4 by placement seed (seed 1 is run C4, at 8 threads)
   :header-rows: 1

   * - seed
     - edges (tracks) over
     - bin channel and mouth
     - strip and corner at engine 2
     - binner's own area, x < 1,380 um
     - elsewhere
     - global-route wire
     - placed setup / hold, ss / hold, ff
   * - 1
     - 20 (20)
     - 6
     - 5
     - 7
     - 2
     - 6.166 m
     - +0.778 / -0.096 / -0.016 ns
   * - 2
     - 32 (34)
     - 3
     - 8
     - 20
     - 3
     - 6.095 m
     - +0.948 / +0.181 / +0.078 ns
   * - 3
     - 39 (49)
     - 6
     - 11
     - 27
     - 5
     - 6.180 m
     - +1.144 / +0.248 / +0.107 ns
   * - 4
     - 28 (29)
     - 2
     - 7
     - 16
     - 4
     - 6.171 m
     - +1.038 / +0.384 / +0.139 ns

T23's floorplan gave 123 tracks at seed 1, 97 of them in the bin channel by this
sort, and 65 at seed 2 (run T23 seed 2, not sorted). C4 holds the channel at 2 to 6 tracks at every seed, so the
widened channel and its cleared mouth remove that cause. What is left is spread: one
or two tracks on each of 16 to 27 edges in the binner's own area (x = 276 to 980 um,
y = 455 to 835 um), at places that move with the seed, and 5 to 11 tracks in the
strip under engine 2. No seed reached the aim of 0, so C4 stays a trial and the aim
stays open. We did not try further seeds, since a zero found that way would not
hold for the next netlist.

Not done
--------

* The aim is still missed, so no run was routed in detail, and flat timing, SRAM
  read hold and sign-off were not run.
* Placed hold in C4 is -0.096 ns at the slow corner and -0.016 ns at the fast one,
  with ideal clocks. It is repaired behind the clock tree, which was not run.
* More rows under the south couple were not tried, for the reason given above.
* The band stays hard through the whole flow. The route stage puts a diode 4 um
  under each partition input and then legalizes it, so under engines 2 and 3 the
  diodes would land below the band, about 21 um from their pins. A routed run has
  to show with the antenna check that they still protect those inputs.
* Keeping the repeaters out of the pocket's bottom row without pushing them into
  the strip's top rows was not tried. Neither was a band that steps down toward
  engine 2's south-west corner.
* The placed picture was not committed: drawn small it shows the macros only.
