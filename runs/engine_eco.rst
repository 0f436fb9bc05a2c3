Late change as an ECO of the routed partition (runs E6 to E9)
=============================================================

The guard-zone floor of the specification ("Late change") was made as an ECO on
the routed partition of run E5, with ``make eco`` at the commit that adds this
record. The frozen RTL, bench and scripts are untouched. ``eco/rtl.patch`` is
applied to a copy under ``build/eco/src``, and everything below reads that copy.
Figures are from the flow's own reports (``build/psc_engine_eco/reports``, wires
extracted with the kit's RC rules) unless a line says sign-off.

What the ECO changes
--------------------

The patched partition synthesizes to 4,488 cells and 1,876 flip-flops, against
4,245 and 1,834 frozen. Pairing its nets with the routed database's by their
values over 2,048 random patterns found:

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - change
   * - ``take_alarm_level[7:0]``
     - 8
     - new, captured with the descriptor on the gated descriptor clock
   * - ``u_load.u_decay.level[1:0][7:0]``
     - 16
     - new, the level per tile buffer
   * - ``u_load.u_decay.ceiling[1:0][8:0]``
     - 18
     - new, level + amount per tile buffer
   * - ``u_load.write_data[31:0]``
     - 32
     - changed next state (D pin rewired)

The cones of these 74 registers were copied up to the first routed net with the
same patterns. They brought in 374 cells (42 of them flip-flops), and 184 of
their nets were served by existing routed nets. 89 frozen cells then drove
nothing and were removed. Repair on placement estimates added 33 slew and load
buffers and 16 hold buffers, and resized 68 new cells. One antenna diode followed
routing.

.. list-table::
   :header-rows: 1

   * - figure
     - E6
   * - cells added
     - 426
   * - cells removed
     - 89
   * - frozen cells resized
     - 0
   * - frozen cells moved
     - 0
   * - nets routed again
     - 653
   * - router violations, first pass to last
     - 783 to 0 (seven passes)
   * - antenna violations after the first route
     - 8, cleared in one round of diodes
   * - cell area (utilization)
     - 75,505 to 78,549 um2 (70% to 73%)

In E6 to E8 new flip-flops are plain ``dfxtp`` cells outside the scan chains (see E9). Each
joins the nearest clock-tree leaf that has taken fewer than three of them (18
leaves in all). The descriptor's gated clock has too few leaves for a limit of
one or two.

Timing
------

The first patch put the floor's compare in series after the subtraction and
missed setup by 4.64 ns at ss::

    13.587 v _3958_/X (sky130_fd_sc_hd__and2b_1)
    ...
    18.043 ^ u_load.write_data[7]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_1)
    -4.640   slack (VIOLATED)

Taking the floor where the pixel lies between the level and level + amount moved
the compares beside the subtraction, but the adder for level + amount became a
ripple of eight full adders (1.1 ns each at ss) and missed by 2.84 ns. Holding
level + amount per buffer in registers (``ceiling``), one cycle behind the level
and amount, removed the adder from the path. A buffer's first pixel reaches the
decay unit many cycles after its descriptor, so the lag is never seen. The last
misses came from wires: the cones loaded ``u_ctrl.load_buffer`` and the amount
select with 17 more pins each, and repair of the new cells with a 0.4 ns setup
margin closed them on sign-off's extraction. The flow's own extraction reads the
slow corner 0.13 ns worse than sign-off's, and -0.036 ns there.

.. list-table::
   :header-rows: 1

   * - corner
     - setup E5 (ns)
     - setup E6 (ns)
     - hold E5 (ns)
     - hold E6 (ns)
   * - ss_100C_1v60
     - +0.209
     - -0.036 (sign-off +0.094)
     - +0.423
     - +0.435 (sign-off +0.391)
   * - tt_025C_1v80
     - +2.137
     - +2.121 (sign-off +2.152)
     - +0.172
     - +0.129 (sign-off +0.157)
   * - ff_n40C_1v95
     - +2.829
     - +2.776 (sign-off +2.837)
     - +0.097
     - +0.066 (sign-off +0.064)

The worst setup path at ss is now into ``u_load.write_data``, where it was
``pix_rdata[6]`` before. Sign-off figures are from ``--only clocks,slack,electrical``
on the final layout. The worst hold at ff is the new
``take_alarm_level`` registers straight from their pins, padded by hold buffers.

The top keeps its routed database (run T18). Timed with the partition's ECO
views in place of the frozen ones, its slack is unchanged: setup +0.876 ns at ss,
hold +0.105 ns at ff, setup at ff +3.999 to +3.993 ns
(``build/psc_eco/reports``). No top ECO was needed.

Equivalence
-----------

* The routed ECO netlist against the patched RTL (``make eco-engine-equivalence``,
  scan_en held at 0, scan outputs left out): ``EQUIVALENT``, exit 0 after 1.0 s.
* The frozen routed netlist against the patched RTL
  (``make eco-engine-equivalence-fault``): ``NOT-EQUIVALENT``, exit 1, as it must.
* Sign-off ``equiv`` against the patched synthesis: 5 of 5 items pass.

Sign-off
--------

``signoff run signoff/psc_engine_eco.toml --only logic,layout,timing,goals`` on an
earlier layout of the same flow passed size, structure, crossings, antenna, grid,
equiv, rtl, frozen (89 removals allowed), placement, routing, parasitics, corners,
slack, exceptions, constrained and sdc. It failed electrical at ss on new cells
(10 pins at 1.556 ns against 1.5 ns, one output at 103.6 fF against 99.8 fF), and
clocks. Repair of the new cells now holds 40% of slew and load in hand, and on the
final layout ``--only clocks,slack,electrical`` passes electrical and slack.

Clocks then failed at tt::

    fail slew/func/tt_025C_1v80: 181.28 ps (at most 150), u_load.u_decay.level[1][1]$_DFFE_PP_/CLK; 14 of 1876 pins over

One leaf near the decay unit, a ``clkbuf_2``, took six new level registers. Capping
the new sinks a leaf takes at three brought the count from 22 pins to 14 but not
to 0. From run E7 each leaf driver that takes new registers goes one size up (13
drivers, 11 of them moved to a legal place at the new width). Sign-off's clocks,
slack and electrical checks then pass (E7, setup +0.103 ns at ss, hold +0.072 ns at
ff). The sign-off goals allow 16 resized and 16 moved cells, and the stage lists
only removed and moved cells under ``frozen.except``, because sign-off refuses an
exception for a cell resized in place (the first E7 run listed two).

Flat timing of both levels with the E7 partition inside the top of run T23
(``make flat-timing-eco sram-hold-eco``) passes: func setup +0.412 ns at ss, hold
+0.082 ns at ff, shift +4.697 and +0.082 ns, SRAM read hold +0.231 ns at ff
(estimate). The worst setup path is the decay floor into ``write_data``.

The bench side of the change (``eco/bench.patch``) adds the ``floor`` run and the
workload at alarm level 96. On the patched design sign-off's bench, coverage (100%
of lines and branches of the partition) and mutants pass; the frozen RTL fails the
floor, workload, decay128 and fabric reset runs of the patched bench.

Runs E8 and E9: inputs buffered at their pins, new flops scanned
----------------------------------------------------------------

The release run at f9ff272 signed off the E7 partition (SIGNOFF PASS, 29 checks)
but failed the top with it (``psc_eco``: 28 passed; failed frozen, electrical,
goals). ``--only electrical`` on that layout::

    fail slew/func/ss_100C_1v60: 28 pins over; worst u_engine2/desc_alarm_level[6]
      0.6665 ns (at most 0.5), pin_diode_356/DIODE 0.6665 ns (at most 0.5)

The frozen partition leaves ``desc_alarm_level`` unread, so the flow's port
buffering skipped those inputs, and the patched cones were fed straight from the
pin. The wire from the pin on the south edge to the new ``take_alarm_level``
registers beside the decay unit (about 240 um, through a hold buffer) made each
pin 56.7 fF in the partition's slow view, against 0.1 fF frozen, and the top's
nets into the pins, sized for no load, reached 0.67 ns. Frozen failed because the
top's DEF was a copy of the frozen one and sign-off refuses a start that is the
final layout itself; the goals then had no figures.

Fixes, each at its cause (commits d703520 and a9642dd):

* The ECO gives each input that the frozen logic left unread and the patched
  cones now read a buffer of its own at the pin, as the frozen flow does for every
  other input (8 buffers). The pins read 4.3 fF at ss, and the top keeps its routed
  database unchanged.
* The first run with the buffers (E8a) passed sign-off, but the ECO's slew and load
  repair, with 40% of the limits in hand, had also buffered frozen nets: a
  ``clkbuf_2`` behind ``pix_dout1[24]`` left that frozen path +0.016 ns in the
  flow's own extraction. Slew and load repair now works only on nets that reach a
  new cell.
* The patched decay path into ``u_load.write_data[28]`` then kept +0.035 ns on the
  extracted wires, where the placement estimate had read over 1.3 ns more: the
  frozen ``or4_1`` ahead of the floor's compare drives 58 fF of new wire. A round
  on the extracted wires (the kit's maximum RC rules) now repairs setup up to
  +0.15 ns, re-places only what it changed and routes those nets again. One cell
  was resized and four nets routed again; the stage read +0.206 ns after it.
* The top's configuration compares from the frozen netlist (ports, netlist, clock
  tree), with goals of no added, removed or resized cell. Places, pins and wires of
  the top are the frozen DEF's, since ``eco.mk`` copies it; sign-off cannot compare
  an identical DEF.

E8 left the 42 new flip-flops out of the scan chains, against the full-scan
requirement. From run E9 each new register is created as the scan twin of its
flip-flop, and once placed it joins a chain in front of the nearest rising-edge
flop of the frozen chains, taking that flop's scan enable (a rising-edge flop in
front of a falling-edge one would pass its data on in the same cycle). The stage
traces every chain from its scan input and reports the lengths, which the scan
shift check then reads (``make checks-eco``)::

    scan: chain 0 has 458 flops and ends at scan_out[0]
    scan: chain 1 has 470 flops and ends at scan_out[1]
    scan: chain 2 has 487 flops and ends at scan_out[2]
    scan: chain 3 has 461 flops and ends at scan_out[3]

The wider cells and new scan links took the extracted setup before the round to
+0.015 ns, and the round to +0.201 ns. The round's repair took back a resize of a
frozen ``nand2_1`` but left the cell off its place, which the stage's own change
report refused (``frozen cells moved that were not resized: _4267_``). Cells that
keep their size now go back to their places before legalization.

.. list-table::
   :header-rows: 1

   * - figure (flow's own reports unless marked)
     - E7
     - E9
   * - cells added / removed
     - 424 / 89 (sign-off)
     - 426 / 89 (ECO log)
   * - frozen cells resized / moved
     - 13 / 11 (sign-off)
     - 21 / 16 (ECO log)
   * - nets routed again
     - 1,046 (sign-off)
     - 704, then 39 (ECO log)
   * - new flops in the scan chains
     - 0 of 42
     - 42 of 42 (``make checks-eco``: 4 and 21 chains shift)
   * - setup at ss / tt / ff (ns)
     - +0.103 (sign-off, ss)
     - +0.162 / +2.136 / +2.818
   * - hold at ss / tt / ff (ns)
     - +0.072 (sign-off, ff)
     - +0.347 / +0.169 / +0.064
   * - ``desc_alarm_level`` pin capacitance, slow view
     - 56.7 fF
     - 4.3 fF
   * - top timed with the ECO views (setup ss / hold ff)
     - not recorded
     - +0.897 / +0.155 ns, as with the frozen views
   * - flat timing func, setup ss / hold ff
     - +0.412 / +0.082 ns
     - +0.275 / +0.083 ns
   * - flat timing shift, setup ss / hold ff
     - +4.697 / +0.082 ns
     - +4.697 / +0.083 ns
   * - SRAM read hold at ff (estimate)
     - +0.231 ns
     - +0.231 ns

The worst flat setup path is still the decay floor into ``write_data``. E8 was
signed off in a run of its own (SIGNOFF PASS, 29 checks, setup +0.221 ns at ss,
hold +0.075 ns at ff); its top was not, since E9 followed. Sign-off figures of E9
are in the README and ``runs/signoff.csv``, from the release run of ``make
signoff``.
