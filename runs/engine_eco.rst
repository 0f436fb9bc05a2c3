Late change as an ECO of the routed partition (runs E6 and E7)
==============================================================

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

New flip-flops are plain ``dfxtp`` cells and stay out of the scan chains. Each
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

The whole sign-off of both ECO configurations is in the release run of
``make signoff`` (README).
