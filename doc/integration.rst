Nikawiy-PSC integration notes
=============================

Nikawiy-PSC is delivered as one hard block, ``psc``, with its four tile engines
(``psc_engine`` partitions) and seven SRAMs inside. Its outline is an L, 4.4 x 2.2 mm
with the north-east quarter (2.2 x 1.1 mm) notched out for the display controller.
These notes give what the chip needs around the block and what we hand over. The
ports and their protocols are in "Nikawiy-PSC interface", and the derivations of
the budgets and the floorplan are in "Nikawiy-PSC specification".

Every figure below names the run that made it. The runs are those of the run table
in "Runs". The partition's figures come from run E5 (E9 after the late change), and
the top's from run T23, built with 48 open bins: these are the layouts of release
1.0.1. Release 1.1 (run R12, whose frozen and guard-zone layouts are those of R11) adds spare cells and places and routes both levels
again, so its pins, outline, ports and budgets are those below, but its clock-tree
delays, chain lengths, IR drop and power are R12's, given in "Spare cells and late
changes" where we have them; its hand-off views (``make handoff``) carry the rest. Figures that rest on the SRAMs'
views are marked as estimates, because the SRAMs come with typical-corner timing
only and their power is taken at 5 mW each. Release 1.2 (run R13) places and repairs
the top again, with the same pins, outline, ports, budgets and partitions; the
figures that this changes are in "Release 1.2".

Pins
----

The block's pins, from the DEF of T23 and its abstract. Every signal pin is
0.14 x 0.49 um on met2 on the south edge, or 0.8 x 0.3 um on met3 on the west
edge and the notch, at a pitch of 2.72 um or more.

======================================================  =====  =====  ==========================================
pins                                                    count  layer  place
======================================================  =====  =====  ==========================================
``spoke_*``                                             20     met3   west edge, y = 532.1 to 584.5 um
``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``   44     met2   south edge, x = 1,827.4 to 1,946.0 um
``fb_*``                                                162    met2   south edge, x = 1,977.8 to 2,422.1 um
``clk``, ``rst_n``                                      2      met2   south edge, x = 2,451.1 and 2,453.9 um
``ahb_*``                                               86     met3   notch's inner edge (x = 2,200 um),
                                                                      y = 1,803.5 to 2,038.1 um
``hclk``, ``hresetn``, ``irq``                          3      met3   notch's inner edge, y = 2,040.9 to
                                                                      2,046.4 um
``VPWR``, ``VGND``                                      2      met5   41 straps each, see "Power"
======================================================  =====  =====  ==========================================

The block routes on met1 to met5. Its abstract blocks every layer over the L and
leaves the notch free. The abstract's ``SIZE`` is the 4.4 x 2.2 mm bounding box,
since it states no other outline, so the chip's floorplan must let the display
controller overlap that box in the notch.

Each partition is 408.175 x 273.46 um. Its 89 ``pix_`` pins are on the north edge
(met2, pitch 3.22 um or more), facing its pixel SRAM, and its other 206 signal pins
on the south edge (met2, pitch 0.92 um or more). Its supply pins are 14 ``VPWR``
and 15 ``VGND`` straps on met4 (E5). Every input is buffered at its pin. After the
late change the ``desc_alarm_level`` pins, which the frozen partition leaves unread,
present 4.3 fF each in the slow view (E9).

Clocks
------

=========  ==============  ==============  ==============================================
clock      ``func``        ``shift``       notes
=========  ==============  ==============  ==============================================
``clk``    12.5 ns         40 ns           50% duty cycle, enters at the south edge
``hclk``   20 ns           40 ns           asynchronous to ``clk``, enters at the notch
=========  ==============  ==============  ==============================================

The block is timed with 0.35 ns setup and 50 ps hold uncertainty, and 5% on-chip
variation on cells and wires (10% on the SRAMs). The chip's jitter and the skew of
its clock to the block's pins must fit in the uncertainty. The SRAMs deliver read
data after the falling edge of ``clk``, and the capturing flops take it at the next
rising edge. Any distortion of the duty cycle therefore comes straight off those
half-cycle paths and must be counted in the uncertainty too.

The port budgets below count from the block's own registers, that is from the
register nearest the mean clock arrival of its tree, and not from the ``clk`` pin.
The chip must balance its tree to the block's ``clk`` pin as a sink with the block's
insertion delay, as the top does with each partition's ``clk`` pin. The Liberty
views carry that delay:

===============================  ==============  ==============  ==============
insertion delay (ns)             ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
===============================  ==============  ==============  ==============
``psc``, ``clk`` (T23)           4.58 to 4.91    2.51 to 2.82    1.67 to 1.93
``psc``, ``hclk`` (T23)          0.84 to 1.13    0.48 to 0.72    0.33 to 0.52
``psc_engine``, ``clk`` (E5)     1.43 to 2.12    0.77 to 1.33    0.51 to 0.96
``psc_engine``, ``clk`` (E9)     1.57 to 2.25    0.84 to 1.38    0.56 to 0.99
``psc``, ``clk`` (T23 with E9)   4.58 to 4.99    2.53 to 2.85    1.70 to 1.94
===============================  ==============  ==============  ==============

These are the views' largest clock-tree paths, from the T23, E5 and E9 databases.
In flat timing of T23 with E5 the mean ``clk`` arrival at ss was 4.358 ns at the
partitions' registers, 4.380 ns at the SRAMs' clock pins and 4.507 ns at the top's
registers, and 4.410 ns at the partitions' registers with E9. Sign-off measured a
``clk`` skew of 0.409 ns in the top (T23), and 0.203 ns in a partition (E5) or
1.252 ns after the late change (E9). The E9 figure comes from the decay unit's new
``level`` and ``ceiling`` registers, whose clock-tree leaves clock them 0.65 to
1.0 ns ahead of the partition's mean at ss.
Their paths are timed with that skew in the partition's sign-off (setup +0.247 ns,
hold +0.074 ns, E9), and the shortest clock-tree path of the E9 view at ss falls to
0.29 ns.

Resets and modes
----------------

``rst_n`` resets the core. It may be asserted and released at any time without a
clock, reaches every synchronizer within 5 ns (``set_max_delay``, no hold check) and
is released inside through ``psc_reset_sync`` two ``clk`` edges later. ``hresetn``
resets the AHB slave directly. It must be released synchronously to ``hclk`` within
its input budget, as AHB requires, and may be asserted asynchronously. The two
resets are independent. After power-up the core asks for its configuration and
takes it from the AHB registers, so we recommend this order:

#. Assert both resets and start both clocks.
#. Release ``hresetn`` and program the registers over AHB.
#. Release ``rst_n``.

The first configuration transfer then carries the programmed values, and
``spoke_ready`` rises about 1,024 ``clk`` cycles after ``rst_n``, once the tile ages
are cleared. ``STATUS.CFG_SYNCED`` reads 1 from the end of that transfer.

The block has two modes, which the SDC selects. In ``func`` both ``scan_en`` and
``test_mode`` are 0, ``clk`` runs at 12.5 ns and ``hclk`` at 20 ns. In ``shift``
both are 1 and both clocks run at 40 ns, and every port budget keeps its share of
the period.

``test_mode`` holds every asynchronous reset inactive and every clock gate open, so
the frame-buffer memory must be kept in its own reset during test. The block has 21
scan chains: bits 0 to 19 shift on ``clk`` (four in each partition, four core chains
of 1,986 or 1,987 flops) and bit 20 on ``hclk`` (119 flops), from the scan check of
T23. A partition's chains hold 458 or 459 flops, and after the late change 458,
470, 487 and 461, since the ECO's new flops join the chains (E9).

Port timing
-----------

The block was closed with these external delays, from the block's constraints and
its locked limits. The chip's logic and wire on the other side must fit in them.
Every minimum delay is 0. Each input is driven by a ``sky130_fd_sc_hd__buf_4`` and
each output loaded with 10 fF, and every pin is held to a 0.5 ns transition.

============================================  ========  ============  =============
ports                                         clock     ``func`` ns   ``shift`` ns
============================================  ========  ============  =============
``spoke_*`` inputs and ``spoke_ready``        ``clk``   4.4           14.08
``fb_*``                                      ``clk``   6.5           20.8
``scan_in[19:0]``, ``scan_out[19:0]``         ``clk``   3.125         10.0
``scan_en``, ``test_mode``                    ``clk``   3.125         10.0
``ahb_*``, ``hresetn``                        ``hclk``  9.0           18.0
``irq``                                       ``hclk``  8.0           16.0
``scan_in[20]``, ``scan_out[20]``             ``hclk``  5.0           10.0
``rst_n``, to the synchronizers               none      5.0           5.0
============================================  ========  ============  =============

``scan_en`` and ``test_mode`` are constant in each mode and held there by case
analysis, so their delays matter only at a change of mode.

Partition budgets
-----------------

Each partition is closed against the budgets below, relative to ``clk`` at its
registers' mean arrival. A path between a top register and a partition register
gives 40% of the period to each side and 20% to the top's wire and skew. The pixel
pins carry the half-cycle read from the SRAM and the SRAM's setup, as
"Nikawiy-PSC specification", section "Partition budgets", derives.

.. list-table::
   :header-rows: 1

   * - pins
     - dir
     - ``func`` ns
     - ``shift`` ns
     - driver or load
   * - ``desc_valid`` and the descriptor fields, ``entry_valid``, ``entry_data``,
       ``fb_req_ready``, ``fb_rsp_valid``, ``fb_rsp_rdata``, ``scan_in``
     - in
     - 7.5
     - 24.0
     - ``buf_2``
   * - ``desc_ready``, ``entry_ready``, ``done_*``, ``fb_req_*``, ``fb_rsp_credit``,
       ``scan_out``
     - out
     - 7.5
     - 24.0
     - 10 fF
   * - ``rst_n``
     - in
     - 2.5
     - 8.0
     - ``buf_2``
   * - ``pix_dout1``
     - in
     - 8.0 max, -0.70 min
     - 21.75 max, -0.70 min
     - ``buf_8``, at most 10 fF on the pin
   * - ``pix_csb0``, ``pix_web0``, ``pix_addr0``, ``pix_din0``, ``pix_wmask0``,
       ``pix_csb1``, ``pix_addr1``
     - out
     - 2.65
     - 8.15
     - 20 fF, 0.30 ns transition
   * - ``clk``
     - in
     -
     -
     - ``clkbuf_8``

The ``pix_dout1`` delays are given from the rising edge. The maximum is 1.75 ns after
the falling edge, and the minimum is the earlier of 0.30 ns after the falling edge
and 0.70 ns before the rising edge, which covers a pixel SRAM that the top's tree
clocks ahead of the partition. ``scan_en`` and ``test_mode`` get 7.5 ns and 24 ns like
the data inputs, under case analysis.

Power
-----

The block has one supply (``VPWR``) and one ground (``VGND``), with its pins on the
met5 straps, 3.2 um wide at a 54.4 um pitch, 41 of each. The chip connects its grid
to every strap at the block's edges. Inside, met5 joins the partitions' met4 pins and
the SRAMs' rings, and met4 straps (1.6 um at 54.4 um) serve the top's own logic. Each
partition has met1 rails and met4 straps (1.6 um at 27.2 um), which are its supply
pins.

The static IR-drop limit is 3% per rail from the block's pins to every cell and
macro, shared as 2% in the top's grid and 1% in each partition. The chip's own drop
up to the pins comes on top of it. Sign-off holds every strap pin at the ideal
supply, so the figures below hold only if the chip feeds every strap.

==========  ===========  =======================================  =====================
level       limit        worst static drop                        run
==========  ===========  =======================================  =====================
partition   1% per rail  0.0035% (0.063 mV) on ``VPWR``,          E5
                         0.0031% (0.055 mV) on ``VGND``
top         2% per rail  0.066% (1.19 mV) on ``VPWR`` at bin      T23, estimate (SRAM
                         SRAM 0, 0.063% (1.13 mV) on ``VGND``     power)
partition   1% per rail  0.0043% (0.078 mV) on ``VPWR``,          E9 (after the late
after ECO                0.0036% (0.064 mV) on ``VGND``           change)
==========  ===========  =======================================  =====================

Power with the workload's activity is 2.34 mW a partition (E5; 2.57 mW after the
late change, E9) and 110.4 mW for the block with its partitions and SRAMs (T23). The block's figure is an estimate, since
each active SRAM is taken at 5 mW.

Release 1.2
-----------

Release 1.2 keeps the block's RTL, pins and partitions and recovers area and power
at the top (``runs/area_recovery.rst``). Its clock tree is new, so the top's clock
latency grows, and the chip's tree must allow for it as the hand-off views give it.

=====================================  ==========================  ==========================
figure (run)                           release 1.1 (R12)           release 1.2 (R13)
=====================================  ==========================  ==========================
mean ``clk`` arrival, ss / tt / ff     4.90 / 2.72 / 1.80 ns       6.00 / 3.31 / 2.20 ns
mean ``hclk`` arrival, ss / tt / ff    1.02 / 0.59 / 0.40 ns       0.77 / 0.44 / 0.31 ns
top clock-pin slew at tt               77.7 ps                     118.1 ps
top setup / hold, sign-off             +0.746 / +0.187 ns          +0.575 / +0.098 ns
flat setup / hold, ``func``            +0.640 / +0.116 ns          +0.601 / +0.081 ns
after the late change                  +0.487 / +0.119 ns          +0.487 / +0.081 ns
SRAM read hold at ff (estimate)        +0.224 ns                   +0.367 ns
power of ``psc`` (estimate)            113.5 mW                    107.6 mW
with the late change (estimate)        114.4 mW                    108.5 mW
top static drop, worst rail            0.066%                      0.066%
top function cells, cell area          66,715, 644,541 um2         56,207, 564,239 um2
top spare cells                        2,446 in 222 clusters       1,673 in 152 clusters
=====================================  ==========================  ==========================

In R13 every register lies within 83.4 um of a spare flop of its own domain, and
eight ``hclk`` spare flops lie within 100 um of the AHB block. The metal-only change
of release 1.2 takes 27 spare cells of four clusters near the AHB block, gives 48
nets other pins (23 of them new; sign-off counts 49 nets rerouted), and alters the
same masks as in R12: ``li1``, met1 to met4, ``mcon`` and ``via`` to ``via3``.

Release 2.1
-----------

Release 2.1 lays every top out again with the visit-order mend of the binner and
scheduler, and the release's top (``psc_metal_eco``) from its own sources, so its
clock tree, latency and cells are new while its pins, partitions and floorplan stay.
The chip's tree must allow for the latency that the hand-off views give. A scan start
can now wait at the spoke port while the background walk finishes a round. A round
takes 4,096 cycles and about 256 more for each tile that it visits, so scans wait
while 32 of them take less than a round: scans shorter than about 128 cycles on
average, and up to about 8,300 cycles while every tile is 128 scans old
("Nikawiy-PSC interface", "Spoke stream").

=====================================  ==========================  ==========================
figure (run R21, sign-off)             ``psc_metal_eco``           ``psc_90mhz``
=====================================  ==========================  ==========================
``clk`` arrival, ss / tt / ff          5.05 / 2.81 / 1.87 ns       4.47 / 2.50 / 1.66 ns
``hclk`` arrival, ss / tt / ff         1.01 / 0.58 / 0.40 ns       0.83 / 0.47 / 0.31 ns
top clock-pin slew at tt               114.7 ps                    119.7 ps
top setup / hold                       +0.077 / +0.100 ns          +0.194 / +0.090 ns
flat setup / hold, ``func`` (own)      +0.011 / +0.106 ns          +0.158 / +0.095 ns
SRAM read hold at ff (own, estimate)   +0.324 ns                   +0.090 ns
power of the block (estimate)          114.4 mW                    126.0 mW
top static drop, worst rail            0.066%                      0.070%
=====================================  ==========================  ==========================

Release 2.2
-----------

Release 2.2 adds two antenna diodes to one net of the frozen top (``psc``, and so
``psc_eco``), beside input ``din0[10]`` of pixel SRAM 2. The layout flow now judges
antennas by sign-off's rule in every routed stage. It found nothing to repair in the
release's block (``psc_metal_eco``) or the grade's (``psc_90mhz``), whose DEFs in run
R22 are byte for byte those of release 2.1, so the figures above hold for them.

Hand-off views
--------------

``make handoff-frozen`` writes the views of both levels of the frozen design,
``make handoff-eco`` those of the design after the late change, ``make handoff-metal``
those of the release's top, and ``make grade-handoff`` those of
the 90 MHz grade, each into its own folder. ``make handoff`` makes them all. The
views are made from each level's final database as the build left it, and a view is
made again only when its inputs change. Each level's views are checked against its
DEF, GDS, netlist and locked limits, and the result is written beside them as
``check.txt``.

==================================  ================================
folder                              level
==================================  ================================
``build/handoff/psc``               block, frozen
``build/handoff/psc_engine``        partition, frozen
``build/handoff/psc_eco``           block after the late change
``build/handoff/psc_engine_eco``    partition after the late change
``build/handoff/psc_metal_eco``     block of the release, 80 MHz
``build/handoff/psc_90mhz``         block, 90 MHz grade
``build/handoff/psc_engine_90mhz``  partition, 90 MHz grade
==================================  ================================

===================================  ===============================================================
file                                 content
===================================  ===============================================================
``<design>.gds``                     the level's GDS. The block's has its partitions and SRAMs
                                     merged in.
``<design>.lef``                     abstract with pins, supply straps and obstructions. The
                                     partition's is the one the top was built with.
``<design>_<corner>.lib``            timing model at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95,
                                     one session a corner, from that corner's extraction and the
                                     constraints without driving cells
``<design>.v``                       routed netlist, scan stitched, partitions and SRAMs as
                                     instances in the block
``<design>_<corner>.spef``           parasitics of the level, with the kit's maximum, nominal and
                                     minimum RC rules at ss, tt and ff
``<design>_<mode>.sdc``              constraints of ``func`` and ``shift`` as the timer holds them
                                     after the tree, driving cells included
===================================  ===============================================================

Notes on the views:

* The Liberty views are written with neither mode's case analysis, so they hold the
  arcs of both modes. The constraints between ``clk`` and ``hclk`` act inside the
  block only and do not appear in them.
* Seven read-data bits of the block (``ahb_hrdata`` 10 to 13, 15, 18 and 19) are
  constant and have no arcs, and neither has the partition's tied ``pix_web0``.
* The block's arcs that start or end at an SRAM are estimates, because the SRAMs'
  timing is typical only, derated by 10%.
* The SDC names its reference registers by their instance names in the netlist, so
  it is read with the block's own netlist and SPEF, or with flat timing.
* The views are made by ``make handoff`` after ``make signoff``, and the grade's
  after ``make grade-signoff``. The README gives the result of the release run.

The checks of each level compare:

* the GDS and netlist with the level's own, byte for byte;
* the abstract's size, pins, directions and pin shapes with the DEF, and its
  obstructions with the die's outline;
* the Liberty views' names, corner, voltage and temperature, their pins with the
  abstract's, and the clock-to-output of every output, which must be shorter at tt
  than at ss and shorter again at ff;
* the SPEF of each corner with the DEF's routed nets, every one of which it must
  name, and the total capacitance, which must fall from ss to ff;
* each SDC's clock periods with the locked limits, its case analysis on
  ``scan_en`` and ``test_mode``, a delay on every port, and its reference registers
  with the netlist.

``make handoff-fault`` plants a fault in a copy of the partition's views (the slow
Liberty under the fast corner's name, a pin left out of the abstract, a net renamed
in a SPEF) and passes only when the check fails on each.

Flat timing
-----------

Both levels were timed as one design, from the top's routed netlist with each
partition linked from its own, each level's parasitics extracted per corner, and the
top's constraints. The frozen runs read the T23 and E5 databases, and the runs after
the late change the T23 top with the E9 partition. Paths through the SRAMs, and the
read hold check from each SRAM's rising clock edge, rest on their typical views and
are estimates.

=====================================  ==============================  ================================
figure (ns)                            frozen (T23, E5)                after the late change (E9)
=====================================  ==============================  ================================
flat setup, ``func``, ss / ff          +0.897 / +3.920                 +0.275 / +3.934
flat hold, ``func``, ss / ff           +0.530 / +0.102                 +0.498 / +0.083
flat setup, ``shift``, ss / ff         +4.697 / +4.889                 +4.697 / +4.889
flat hold, ``shift``, ss / ff          +0.544 / +0.102                 +0.498 / +0.083
SRAM read hold, ss / ff (estimate)     +0.902 / +0.231                 +0.902 / +0.231
partition sign-off, setup / hold       +0.238 / +0.092 (E5)            +0.247 / +0.074 (E9)
block sign-off, setup / hold           +0.964 / +0.152 (T23, SRAM      +0.964 / +0.152 (T23 with the
                                       paths estimated)                E9 views, SRAM paths estimated)
=====================================  ==============================  ================================

Sign-off's setup is at ss and its hold at ff. After the late change the worst setup
path runs through the decay floor of the partition into its write data.

Frame-buffer memory
-------------------

The memory controller behind the ``fb_`` port must:

* take single 64-bit beats with no byte enables, and send no write response;
* complete requests in the order it accepted them, reads and writes together, and
  return read data in request order;
* be in the core reset domain, so that an asserted ``rst_n`` discards every request
  it has accepted and every response it has not delivered;
* hold a response while ``fb_rsp_ready`` is low.

The image is 1 MiB at the 1 MiB-aligned base in ``FB_BASE``, stored tile by tile
(32 x 32 pixels, 1 KiB a tile). Pixel (x, y) is the byte at
``FB_BASE + 1024 * {y[9:5], x[9:5]} + 32 * y[4:0] + x[4:0]``. The display controller
must read it in that order, and can see a tile between a visit's load and its
write-back.

The port issues at most one request a cycle. Each engine has at most 16 reads
outstanding and drains a beat in two cycles, so a loading engine keeps its full
rate while the read latency, from acceptance to response, is at most about 20
cycles (250 ns). A longer latency L lowers it to about 16 beats per L + 11 cycles.
Up to 64 reads can be outstanding in all.

AHB-Lite
--------

The slave takes word transfers only and answers every other size with ERROR. It
decodes 12 address bits, so the chip's decoder gives it a 4 KiB window, and it has
no ``HBURST``, ``HPROT`` or ``HMASTLOCK`` inputs. ``irq`` is an active-high level
on ``hclk`` and goes to the chip's interrupt controller without further
synchronization when that runs on ``hclk``.

The CFG bit of ``IRQ_STATUS`` and ``IRQ_ENABLE`` (bit 1) exists only in the release's
block, configuration ``psc_metal_eco``, and in the 90 MHz grade. In
``psc`` and ``psc_eco`` bit 1 of both registers reads 0 and is not writable, as in
releases 1.0 and 1.0.1 ("Nikawiy-PSC interface", "Interrupts", gives both versions).
Software that must run on both reads bit 1 of ``IRQ_ENABLE`` back after writing 1 to
it to learn which block it has.

Spare cells and late changes
----------------------------

From release 1.1 both levels carry spare cells, so a later functional fix can be
made in the metal and via masks alone. In run R12 the top has 222 clusters (2,446
cells, 18,210 um2) and each partition 12 (132 cells, 975.9 um2), every register within
87.5 um of a cluster. A cluster holds two ``nand2_1``, two ``nor2_1``, two ``inv_2``, a
``mux2_1``, an ``a21oi_1`` or ``o21ai_1``, a ``buf_4``, a ``conb_1`` tie cell and one
``sdfrtp_1`` scan flop for each clock domain of its square. Every spare cell is named
``spare_cNNN_*``, so the chip's own tools can find them in the block's DEF and netlist.
The spare flops sit on their domain's clock tree and scan chains, with D tied low,
and spare gates have every input tied low and their outputs open. Fifteen ``hclk``
spare flops lie within 100 um of the AHB block.

The block of ``psc_metal_eco`` differs from that of ``psc_eco`` in metal and vias
only: cells, places, fill, the partitions, pins, outline and ports are unchanged,
which sign-off's frozen check holds against ``psc_eco``'s routed DEF. In run R12 the
change gives 47 nets other pins (20 of them new, from ``make pictures``; sign-off counts
50 nets rerouted) near the AHB block, and takes 24 spare cells of six clusters, with
wires on ``li1`` and met1 to met4 and the contacts and vias between them (``mcon``,
``via`` to ``via3``), before and after the change, so those are the masks that it
alters; met5 and ``via4`` are untouched in R12 (R11's change also used them). The base layers (diffusion, wells, implants,
poly and ``licon``) are those of ``psc_eco``, so a wafer held before ``li1`` can take
either version.


90 MHz grade
------------

The 90 MHz grade is the same block laid out again from RTL with ``clk`` at 11.111 ns,
as ``psc_90mhz`` with four ``psc_engine_90mhz`` partitions. Its figures are those of
run G8 ("Nikawiy-PSC 90 MHz grade closure"), which the release run R20 rebuilt. The
chip sees the block of release 1.2 with
a faster clock, the delays of a new clock tree, and a shorter memory latency for
full-rate loads.

What stays
~~~~~~~~~~

The grade's signal pins are those of "Pins", at the same places and on the same
layers (G8's DEF), and the block keeps the L of 4.4 x 2.2 mm with its notch. Ports,
protocols and registers are release 1.2's ("Nikawiy-PSC interface"), the CFG
interrupt included. The grade's two RTL changes ("Nikawiy-PSC specification",
section "Grade RTL changes") alter no cycle at any port. ``hclk`` stays at 20 ns,
``shift`` at 40 ns for both clocks, and the uncertainty and derates are those of
"Clocks". The reset order, the two modes and the 21 scan chains are as described
above, with lengths that follow the grade's flops.

What changes
~~~~~~~~~~~~

=========================================  ======================  ======================
figure                                     release 1.2             grade (G8)
=========================================  ======================  ======================
``clk`` period in ``func``                 12.5 ns                 11.111 ns
partition outline                          408.175 x 273.46 um     416.079 x 278.719 um
``func`` budget of the ``clk`` scan ports  3.125 ns                2.778 ns
memory read latency at full load rate      22 cycles, 275 ns       22 cycles, 244.4 ns
power of ``psc`` (estimate)                108.5 mW (R13)          116.75 mW
=========================================  ======================  ======================

The partition's outline comes from the grade's synthesized partition at 50% starting
utilization (``flow/engine/config_90mhz``). The latency bound is derived in
"Frame-buffer load rate at 90 MHz" below. Release 1.2's power is that with the late
change, which the grade's RTL includes.

The external delays of the spoke, frame-buffer and AHB ports and of ``irq`` are
absolute in the grade (``constraints/psc_90mhz.sdc``). They are release 1.2's
figures in ns and do not shrink with the period, since the parts on the other side
keep their own timing. The block's side of each spoke and frame-buffer port
therefore has 1.389 ns less than in release 1.2. In ``shift`` each port keeps
release 1.2's share of 12.5 or 20 ns on the 40 ns period, and the scan ports keep a
quarter of their period. Minimum delays, drivers, loads and the 0.5 ns transition
limit are those of "Port timing".

============================================  ========  ============  =============
ports                                         clock     ``func`` ns   ``shift`` ns
============================================  ========  ============  =============
``spoke_*`` inputs and ``spoke_ready``        ``clk``   4.4           14.08
``fb_*``, in and out                          ``clk``   6.5           20.8
``scan_in[19:0]``, ``scan_out[19:0]``         ``clk``   2.778         10.0
``scan_en``, ``test_mode``                    ``clk``   2.778         10.0
``ahb_*``, ``hresetn``                        ``hclk``  9.0           18.0
``irq``                                       ``hclk``  8.0           16.0
``scan_in[20]``, ``scan_out[20]``             ``hclk``  5.0           10.0
``rst_n``, to the synchronizers               none      5.0           5.0
============================================  ========  ============  =============

The grade's clock tree is new. The chip must balance its own tree to the block's
``clk`` pin with the grade's delays, which the grade's Liberty views carry. From the
shortest to the longest clock-tree path of G8's views, at the lightest clock slew:

=====================  ==============  ==============  ==============
clock-tree path (ns)   ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
=====================  ==============  ==============  ==============
``psc``, ``clk``       3.30 to 4.27    1.79 to 2.37    1.18 to 1.60
``psc``, ``hclk``      0.91 to 1.15    0.51 to 0.65    0.35 to 0.45
=====================  ==============  ==============  ==============

Hand-off views of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make grade-handoff``, which ``make handoff`` also runs, writes the grade's views
into ``build/handoff/psc_engine_90mhz`` and ``build/handoff/psc_90mhz`` by the rules
of "Hand-off views", with the grade's constraints and settings. Each folder holds
the GDS, abstract and netlist of its level, a Liberty view and a SPEF at each of
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, and the SDCs of ``func`` and ``shift``.
The files keep release 1.2's design names (cell and macro ``psc`` and
``psc_engine``), so a chip reads release 1.2's views or the grade's, not both. Each
Liberty view is written in a session that loads its own corner alone. The checks are
those of release 1.2, with the SDCs' periods held to the grade's locked limits
(``signoff/psc_engine_90mhz.limits.toml`` and ``signoff/psc_90mhz.limits.toml``). On
G8's layouts both view sets passed 32 of 32 checks, and ``make grade-handoff-fault``
saw the check fail on each planted fault in a copy of the grade's partition views.

As in release 1.2, the arcs that start or end at an SRAM, the SRAM read hold and
the power are estimates, because the SRAMs come with typical-corner timing only and
their power is taken at 5 mW each.

Frame-buffer load rate at 90 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A visit loads its tile as 128 read beats and writes it into the pixel SRAM one 32-bit
word a cycle, so a load at full rate writes 256 words in 256 cycles. Each engine has
16 read credits, one for each beat of its response buffer, and a credit returns only
when the engine has written both words of its beat. We count the memory's read
latency L from the ``clk`` edge that accepts a read to the edge that takes its
response, for a response that ``fb_rsp_ready`` does not hold back. A credit spent at
edge 0 can be spent again at edge L + 10:

=========  ==========================================================================
edge       step
=========  ==========================================================================
0          the engine's request register takes the read and spends a credit
1, 2       the arbiter's hold register takes it, and its grant loads the port register
3          the memory accepts it
3 + L      the arbiter takes the response
4 + L      the arbiter sends word 0 to the engine (word 1 follows a cycle later)
5 + L      the engine's input register takes word 0
6 + L      word 0 enters the response buffer
7 + L      word 0 leaves the buffer for the pixel SRAM
8 + L      word 1 leaves the buffer, and ``fb_rsp_credit`` is set
9 + L      the credit counters of the engine and the arbiter count it back
10 + L     the next read takes the credit
=========  ==========================================================================

A load needs a credit every two cycles, so 16 credits keep it at full rate while
L + 10 is at most 32 cycles. The grade's bound is therefore 22 cycles, 244.4 ns at
11.111 ns. The arbiter's read-order FIFO (64 reads) and its two-beat response capture
do not limit a single load, because one engine has at most 16 reads outstanding and
the capture passes a beat every two cycles, the load's own rate. The first 16
responses of a load wait in the memory behind ``fb_rsp_ready`` without costing the
load a cycle. Up to the bound a load takes 267 + L cycles from the edge that takes
its descriptor to the edge that writes its last pixel word. Beyond it the engine gets
16 beats per L + 10 cycles, and the load takes about seven cycles longer for each
cycle of latency over the bound.

The loop is release 1.2's. ``make metal-load-rate-check`` runs the same testbench on
release 1.2's patched sources (``build/metal/src``) at 12.5 ns and gives the same
cycles at every latency, so the bound there is also 22 cycles (275.0 ns), and the
"about 20 cycles" of "Frame-buffer memory" is this bound rounded down. The bench's
memory model (``tb/psc_tb_memory.sv``) counts its latency to the edge after which it
offers the response, one cycle less than L, so the bound is its latency setting of 21.

We keep the 16-beat response buffer. A memory that answers in 250 ns takes 23 cycles
at 90 MHz, and its loads take 7 cycles (2.4%) longer than at full rate.

Four engines on the frame-buffer port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When all four engines load together, the port is the limit. Loads that the
scheduler dispatches one after another keep the port at one read a cycle up to the
lone load's bound of 22 cycles. The 54-cycle figure below holds for four descriptors
taken on one edge, which only the load-rate check makes. The arbiter grants one read
a cycle in rotation, so each engine gets a read every fourth cycle and drains at half
its full rate. An engine then needs a credit every four cycles, and its 16 credits
keep the port busy while L + 10 is at most 64 cycles, up to 54 cycles (600.0 ns).
The arbiter's response capture keeps pace, because successive responses go to
different engines.

We number an engine's place p in the rotation from 0, the engine of the load's first
read, to 3. Counted from the edge that takes the four descriptors, the first read
loads the port register at cycle 7 (edge 2 of the table above), and read b of the
engine at place p at cycle 7 + 4b + p. The second word of a read is written to the
pixel SRAM 6 + L cycles after its grant, so the load at place p ends at cycle
7 + 4 x 127 + p + 6 + L and takes 521 + L + p cycles. A lone load writes its first
word at cycle 12 + L and the rest on successive cycles, hence 267 + L.

At the bound of 22 cycles the four loads take 543 to 546 cycles (6,033 to 6,067 ns),
against 289 cycles for a lone load. The port carries a 64-bit beat every cycle,
720 MB/s at 90 MHz, and each engine gets 180 MB/s.

Load-rate checks
~~~~~~~~~~~~~~~~

Each figure above comes from a make target that runs ``tests/load_rate_tb.sv`` on the
engine RTL and the frame-buffer arbiter with the bench's memory model:

===============================  ===========================================  ============================
case                             result                                       make target
===============================  ===========================================  ============================
one engine, 11.111 ns            full rate up to 22 cycles (244.4 ns), a      ``grade-load-rate-check``
                                 load in 267 + L cycles
four engines, 11.111 ns,         512 reads in 512 cycles up to 54 cycles      ``grade-load-share-check``
descriptors on one edge          (600.0 ns), a load in 521 + L + p cycles
one engine, 12.5 ns,             full rate up to 22 cycles (275.0 ns), a      ``metal-load-rate-check``
release 1.2                      load in 267 + L cycles
===============================  ===========================================  ============================

The one-engine checks run every latency from 1 to 22 cycles and then 23 and 25. They
fail unless every load up to the bound takes exactly 267 + L cycles and every load
beyond takes longer. The four-engine check runs every latency from 1 to 54 cycles and
then 55 and 57, with the descriptors taken on one edge. It fails unless, up to 54
cycles, the port takes 512 reads in 512 cycles, the reads of each engine are exactly
four cycles apart and each load takes 521 + L + p cycles, and unless beyond 54 cycles
the port and every load are slower.

Each check fails on a planted fault:

* 12 read credits (``grade-load-rate-check-fault``, ``metal-load-rate-check-fault``).
  The loads at 15 to 22 cycles miss their time, for a bound of 14 cycles.
* A rotation that grants engine 3 only when no other engine asks
  (``grade-load-share-check-fault-starve``). Engine 3's load takes 1,019 cycles at a
  latency of 1 cycle, not 525.
* A grant that waits for an empty port register (``grade-load-share-check-fault-port``).
  The port takes 512 reads in 1,023 cycles.

``make grade-load-share-check-fault`` runs both arbiter faults. The measured times of
one engine are the same at 11.111 and 12.5 ns:

================  ==========================  ====================  ==================
latency           load time                   cycles without a      full-rate time
                                              pixel word
================  ==========================  ====================  ==================
1 to 21 cycles    268 to 288 cycles           0                     267 + L
22                289 cycles                  0                     289 cycles
23                297 cycles                  7                     290 cycles
25                313 cycles                  21                    292 cycles
================  ==========================  ====================  ==================

Four engines at 11.111 ns, the loads given in engine order:

================  ====================  ========================  ==================
latency           port, reads in        load time,                shared time
                  cycles                engines 0 to 3            521 + L + p
================  ====================  ========================  ==================
1                 512 in 512            522 to 525 cycles         522 to 525 cycles
22 (244.4 ns)     512 in 512            543 to 546 cycles         543 to 546 cycles
54 (600.0 ns)     512 in 512            575 to 578 cycles         575 to 578 cycles
55 (611.1 ns)     512 in 519            583 to 586 cycles         576 to 579 cycles
57 (633.3 ns)     512 in 533            599 to 602 cycles         578 to 581 cycles
================  ====================  ========================  ==================

In every four-engine run the first read was engine 0's, so place and engine number
agreed. A rotation that starts at another engine was not run.
