Top at 48 open bins
===================

Run T19 lays out the top with ``NUM_BINS`` = 48 (commit 0721fca and later), with the
flow of run T18 and the partition of run E5. The top synthesizes to 33,161 cells and
places to 57,412 (run B48 in ``bins.rst``).

Placed congestion
-----------------

The binner is the largest unit at 48 bins: 22,187 of the top's placed cells and
246,700 um2 of cell area, once the gates have taken the unit of their neighbours.
It reads its slot table in wide AND-OR trees (the stage-2 count and tail of two
slots, the closing bin's tile and scan, the close snapshot of mask, heads and
counts), which span every slot. Its wires are most of the top's (T19 routed, joined
across repeaters by ``scripts/wire_classes.py``):

.. list-table::
   :header-rows: 1

   * - net class (units at the nets' ends)
     - nets
     - routed wire
     - share
   * - ``u_binner``
     - 30,911
     - 2,251 mm
     - 44.5%
   * - ``u_fb_arbiter``
     - 4,274
     - 488 mm
     - 9.6%
   * - ``u_scheduler``
     - 3,940
     - 474 mm
     - 9.4%
   * - gates beside the pixel SRAMs' wrappers
     - 1,215
     - 378 mm
     - 7.5%
   * - frame-buffer arbiter to those gates
     - 232
     - 188 mm
     - 3.7%
   * - partitions' ``fb_``, ``desc_``, ``entry_`` pins
     - 609
     - 227 mm
     - 4.5%
   * - all nets
     - 49,257 after joining repeaters
     - 5,065 mm
     - 100%

We judged three placement changes at global route against the project's aim of no
gcell edge over the tracks left to global routing. Each started from the same scan
database and changed one thing:

.. list-table::
   :header-rows: 1

   * - placement
     - edges over the held-back share (tracks)
     - global-route wire
   * - T18's settings (density 0.35, one site of padding, three on the binner)
     - 49 (56)
     - 6.23 m
   * - binner in a region of its own west of the bin SRAMs, sized from its cell
       area at 30%
     - 3,427 (4,033)
     - 5.79 m
   * - no padding on cells outside the binner
     - 225 (269)
     - 6.09 m
   * - four sites of padding on the binner
     - 83 (92)
     - 6.33 m

Held in a region of its own, the binner's wires shortened by 7% and its reads then
crowded both directions over the whole region. Its demand follows its slot count
times the read width, not its cell area, so the floorplan cannot both shorten and
uncrowd it. The cause lies in the RTL (reads that span all slots), and a change of
the binner's state structure was not made in this run. T18's settings stay, and
the aim stays open in ``signoff/pending`` with 56 tracks on 49 edges, each with free
physical tracks. The hottest edges lie in the binner's area near (400, 600) um and
along the bus strip under engine 2 near (3,215, 300) um.

ECO stage
---------

At 48 bins the ECO stage's repair, which judged slew on global-route estimates,
left six slew misses on the extracted wires and put five ``buf_2`` in a row into a
path from ``u_scheduler.u_stream.port_remaining`` to ``port_chunk`` through the
binner's link table, which then missed setup by 0.575 ns::

    eco: slew, load and fanout misses after: 6 0 0
    worst slack max -0.575

The stage now repairs slew, load and setup on the extracted wires in rounds, with
15% of the slew limit in hand. Sign-off's slack and electrical checks then found two
registers' D pins at 0.5048 ns behind a ``buf_12`` that repair had put behind a tie
cell, which the router's timer gives no slew::

    fail slew/func/ss_100C_1v60: 2 pins over; worst engine_rst_n[2]$_DFF_PP0_/D 0.5048 ns

The first round now removes the buffers behind tie cells (9) and gives every tied
load a tie cell beside it (14 tied nets became 25). One round then leaves no miss.

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO
     - after
   * - slew misses, own extraction (max RC)
     - 6
     - 0
   * - setup, own extraction (ss)
     - +0.681 ns
     - +0.681 ns
   * - sign-off setup / hold (ss / ff)
     - not run
     - +0.917 / +0.082 ns
   * - sign-off slew misses
     - not run
     - 0

Not run in T19 itself: the whole sign-off, which follows in the final run of both
levels.
