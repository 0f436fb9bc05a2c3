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

Stream change and SRAM read hold (T20 to T22)
---------------------------------------------

Run T20 takes the scheduler's new stream unit, which pairs both bin SRAM read
ports with engines in every cycle (34,013 cells synthesized, 57,625 placed). The
layout closed as before, but the project's own SRAM read hold check failed at the
fast corner on the stream unit's new read-data registers::

    sram read hold: ff_n40C_1v95  ... worst slack -0.020 at u_bin_sram1.u_macro/dout1[1]
      to u_scheduler.u_stream.read_data[33]$_DFFE_PP_/D, 4 failing, FAILS

The SRAMs' views launch read data from the falling edge, so no repair in the flow
saw that an output may change right after the rising edge. From run T21 the
global-route stage launches every loaded SRAM output from the rising edge at its
clock pin as well and repairs hold against it. A margin of 0.10 ns there left
0.029 ns on the extracted wires (T21), and 0.20 ns left 0.231 ns (T22).

.. list-table::
   :header-rows: 1

   * - figure
     - T19 (old stream)
     - T20
     - T21
     - T22
   * - flat setup, func, ss
     - +0.677 ns
     - +0.874 ns
     - +0.898 ns
     - +0.897 ns
   * - flat hold, func, ff
     - +0.100 ns
     - +0.102 ns
     - +0.102 ns
     - +0.102 ns
   * - SRAM read hold, ff
     - +0.045 ns
     - -0.020 ns
     - +0.029 ns
     - +0.231 ns
   * - edges over the held-back share (tracks)
     - 49 (56)
     - 114 (123)
     - 114 (123)
     - 114 (123)

The stream change moved the placement, and the congestion aim stays open with 123
tracks on 114 edges, each with free physical tracks.
