Nikawiy-PSC 90 MHz grade closure
================================

The grade's first full pass (G5, ``runs/grade_90mhz.rst``) signed off at both levels
but left three things open at the top: placed congestion of 1,600 tracks over the
router's held-back share, a repair that traded up to 20% of area for 1% of the
period, and an ECO stage that was allowed to go on with setup missed. These runs
close them at their causes. The partition is G5's throughout, since its RTL and
settings did not change. Every layout run is at a fixed thread count and the make
files rebuild each result. Figures that rest on the SRAMs' typical-only views (SRAM
paths, power) are estimates.

Link reads by rotation (G7)
---------------------------

G5 gave each stream cursor a read of its own, eight reads of each half's 32-entry
link table. Each of the 160 link flops then fanned out to four read trees in the
binner, and the read buses ran along the bin channel to the stream. The grade now
reads each half's table once a cycle for the engine that a 2-bit rotation names,
and the read loads that engine's ``cursor_link`` at the next edge
(``grade/link_rotation.patch``, specification "Grade RTL changes"). A cursor steps
at index 15 at least 15 cycles after it moves, and its register is right from at
most five cycles after the move. The binner's link ports are release 1.2's again.

Two bound checks replace G5's assertion (design review row 26): at each step that
more reads follow, the register must equal the table at the stepping cursor's own
chunk, and it must have been loaded after the cursor's last move.

==========================================  ==========================================
run                                         result
==========================================  ==========================================
``make grade-bench``                        22 passed, 0 failed, every run at 11.111 ns
``make grade-link-rotation-check``          PASS: 16 visits, 1,483 entries, 73 steps,
                                            all four engines of half 0 move at one edge
``make grade-bench-fault-link``             the value check stops the density run
                                            (engine 3 half 1 steps with link 6, table 23)
``make grade-bench-fault-rotation``         the refresh check stops the density run
                                            (engine 3, no link read since its last move)
``make grade-link-rotation-check-fault``    FAIL, 471 errors, as it must
``make grade-rtl-checks``                   reset passes; latency 8 to 8 cycles; merge
                                            rate 2.000 entries a cycle
==========================================  ==========================================

The top synthesized to 34,532 standard cells (8,110 registers), against 35,722 in G5
and 34,013 in release 1.2. Placed with G5's settings (G7) it read +1.088 ns of setup
and 1,106 tracks of congestion, and none of them along the bin channel.

Congestion
----------

The congestion check counts, on a global route of the placed top, every gcell edge
over the share of tracks that the flow holds back for the detailed router. The aim
is no such edge, and at least release 1.2's 489 tracks.
``scripts/congestion_regions.py`` (``make grade-congestion-regions``) counts each
marker in the region that holds its centre: the binner block (x 800 to 1,200 um, y
400 to 800 um), the bin channel east of it (x 1,200 to 2,000 um, y 400 to 600 um),
the rest of the logic block west of the bin stack (x 400 to 1,200 um, y 300 to
1,200 um) and elsewhere. G3's database is gone; its record gives 489 tracks in all,
302 in the binner block and 23 along the bin channel.

=======================  ========  ========  ========  ========  ========  ========
region                   R13       G5        G7        K3        K4        G8
=======================  ========  ========  ========  ========  ========  ========
binner block             191       507       387       51        69        45
bin channel              0         450       0         0         0         0
rest of the logic block  291       401       638       113       81        72
elsewhere                7         242       81        29        26        34
total                    489       1,600     1,106     193       176       151
=======================  ========  ========  ========  ========  ========  ========

The rotation took the bin channel's share away. What was left lay in the logic
block, on the bin contents and their read trees: 2,624 cells between x 750 and
1,050 um and y 750 and 900 um, mostly ``nand2``, ``a22oi`` and inverters around 111
``gen_contents`` registers. The figure also moves with small changes, since the
placement of that block is not stable: G7 at placement seed 2 read 1,355 tracks.
Two runs only to find the cause changed one setting each, K1 without the
frame-buffer port cluster (516 tracks) and K2 without G3's trade (554). Neither
removes a cause, and both moved the same block.

The attempts, each at the cause, from G7:

==========  ==========================================  ===============================
run         change                                      tracks, placed setup
==========  ==========================================  ===============================
K3          placement density 0.55 for the whole top    193, +0.823 ns
K4          the binner's cells padded by 4 sites on     176, +1.191 ns (seed 1);
            each side instead of 3                      127 and 169 (seeds 2 and 3)
K5          the binner padded by 5 sites                225, +1.054 ns
==========  ==========================================  ===============================

K4 gives the binner's wires room where they meet, and held at three seeds, so the
grade's settings take it (``dense_padding`` in ``flow/top/config_90mhz``). K3 spread
the whole top and slowed it; K5 spread the binner so far that new edges overflowed
along its west side. The aim of no edge over the share is not met. The best figure
is 127 tracks (K4, seed 2), and the released top (G8) has 151, under release 1.2's
489. Every edge still has free physical tracks, and routing is clean. The row stays
in ``signoff/pending`` with these figures.

The ECO stage's slew stall (M1 to M5)
-------------------------------------

G6, the top without G3's trade, stopped in its ECO stage on slew misses of up to
0.50 ns at the load pins of long data nets, after four rounds of the stage's own
slew repair. Each attempt ran on G6's routed database:

==========  =========================================  ==========================================
run         change                                     misses after each round, setup
==========  =========================================  ==========================================
G6          release 1.2's ECO stage (15% margin)       10 before; 6, 3, 3, 3; +0.096 ns
M1          the stage's margin at 25%                  10; 6, 3, 3, 3; +0.097 ns
M2          the pre-route repair's margin at 20%       18; 4, 4, 3, 3; +0.120 ns
M3          wires over 600 um cut in the stage         10; 23, 3, 4, 3; -0.001 ns
M4          the router's own repair on extracted       2 after three rounds; +0.096 ns
            wires, three rounds
M5          a buffer halfway along each slow           10; 6, 0; +0.096 ns
            two-pin wire
==========  =========================================  ==========================================

Neither margin moved the last misses (design review row 27). The misses sit on
two-pin nets that route round the bin SRAM stack. ``rebuffer36100/A``, for one, is
811 um from its ``buf_16`` driver and has 1,362 um of wire, and reads 0.49 ns both on
the global routes and extracted. Every repair estimates such a net as straight,
finds the driver at its largest size and adds nothing, whatever the margin. M2 also
showed that the pre-route stage ends with slew misses on its global routes, because
its setup repair resizes cells after the slew repair. M3 cut 433 wires and left new
misses on its own repeaters. M5 puts one buffer halfway between the pins of each
two-pin net still over the check's limit from the second round on, and G6's stage
then ended with no miss. The grade's settings take it (``eco_split_buffer``), and
its ECO stage now fails on any setup miss, as release 1.2's does.

Repair trade (T1, T2)
---------------------

Both runs are K4 with an ECO stage that fails on a setup miss, laid out to GDS and
timed flat. Each ECO stage ended after its second round with no miss.

=============================================  ================  ================
figure                                         T1, G3's trade    T2, no trade
=============================================  ================  ================
placed setup at ss (ns)                        +1.191            +0.948
routed setup at ss, own extraction (ns)        +0.694            +0.444
flat setup at ss, ``func`` (ns)                +0.745            +0.440
flat hold at ff (ns)                           +0.104            +0.084
function cells, routed top                     58,791            57,435
=============================================  ================  ================

Without the trade flat setup stays well over the +0.10 ns aim (design review row
28), so the grade drops it. G8 is T2 rebuilt from the committed settings, whose ECO
stage split one slow two-pin wire in its second round.

G8, the released grade
----------------------

G8 is the grade as released, at 63f5270: G5's partition and the top of T2 with the
committed settings. ``make grade-signoff SIGNOFF_FLAGS=--record`` ran on it in the
main build folder, rebuilt nothing, passed every own check and wrote both rows of
``runs/signoff.csv``::

    SIGNOFF PASS psc_engine_90mhz: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS psc_90mhz: 30 passed; not applicable: frozen, rebuilt, faults, record
    grade signoff: both levels built, checked and SIGNOFF PASS

The partition now also passes its outline goal (``goals``: die area 115,970 um2
against 116,000).

=============================================  ======================  ======================
figure                                         G5                      G8
=============================================  ======================  ======================
top: placed setup at ss, flow's timer (ns)     +1.112                  +0.948
top: routed setup, own extraction (ns)         +0.239                  +0.444
top: sign-off setup at ss / hold at ff (ns)    +0.388 / +0.104         +0.536 / +0.089
flat ``func``: setup at ss / hold at ff (ns)   +0.236 / +0.080         +0.440 / +0.084
flat ``shift``: setup / hold (ns)              +4.437 / +0.080         +4.702 / +0.084
SRAM read hold at ff / ss (ns, estimate)       +0.306 / +1.124         +0.264 / +0.988
pixel read window at ff / ss (ns)              0.095 / 0.250           0.143 / 0.300
``fb_req_ready``: placed / routed (ns)         +1.351 / +0.962         +1.483 / +0.621
``fb_rsp_valid``: placed / routed (ns)         +1.753 / +1.009         +1.589 / +0.560
placed congestion (tracks)                     1,600                   151
top cell area, sign-off (um2)                  604,150                 580,428
top wire length (m)                            not recorded            4.28
power of ``psc`` (mW, estimate)                117.25                  116.75
partition: sign-off setup / hold (ns)          +0.731 / +0.109         as G5
=============================================  ======================  ======================

The own checks of G8: scan shift through the partition's 4 chains and the top's 21,
four-state reset (2,296 ``clk`` and 1,434 ``hclk`` samples, no unknown control
output), latency 8 to 8 cycles, merge rate 2.000 entries a cycle, the grade's bench
(22 runs) with its link checks, the load rate, floorplan and spare cells at both
levels.

The pixel read window is the time by which each pixel SRAM's read clock comes
before its partition's mean register arrival, flat with OCV (``make
pixel-skew-grade``). It is 0.143 ns at ff (engine 2) and 0.300 ns at ss, inside the
partition's 0.30 ns ``-min`` window at ff, and the SRAM read hold check passes at
both corners.

The worst setup paths, flat at ss (``build/flat_90mhz/func_ss_100C_1v60``), are in
the binner and the coordinate unit; the scheduler's pair selection, G5's worst path,
is gone from the top of the list::

    +0.440  u_binner.stage2_index0[5] -> u_binner.u_chunks1.held[5]
    +0.452  u_coord.cordic_step[2] -> u_coord.cordic_y[19]
    +0.481  u_binner.stage2_index0[5] -> u_binner.u_chunks1.held[4]

The partition's worst routed paths are G5's, ``u_load.read_pointer[3]`` to
``u_load.write_data[23]`` at +0.745 ns and ``fb_req_ready`` to
``u_load.u_request_walk.active`` at +0.795 ns.

Cells and power by role
-----------------------

``make grade-roles-power`` on G8, against release 1.2 (R13) and G5. Power is
sign-off's for each instance of the top's own cells, an estimate.

==================  ========  ========  ========  ==========  ==========  ========  ========
role                R13       G5        G8        R13 um2     G8 um2      R13 mW    G8 mW
==================  ========  ========  ========  ==========  ==========  ========  ========
function logic      29,538    30,817    29,924    368,606.0   373,869.8   16.194    18.600
placement repair    10,369    13,122    11,581    71,463.5    82,384.0    1.243     1.728
design repair       1,834     2,778     1,994     16,910.0    19,288.5    0.220     0.302
setup repair        11,918    12,048    11,612    72,853.6    72,836.1    0.663     0.713
hold buffers        355       417       192       2,361.0     1,290.0     0.021     0.022
port buffers        289       289       290       1,666.6     1,670.4     0.034     0.033
ties                25        25        25        93.8        93.8        0.000     0.000
antenna             915       984       935       4,002.6     4,090.2     0.008     0.015
clock tree          964       1,192     882       13,859.5    11,169.5    14.098    14.311
function cells      56,207    61,672    57,435    551,816.7   566,692.2   32.482    35.726
spares              1,673     1,861     1,841     12,421.9    13,735.7    0.566     0.709
==================  ========  ========  ========  ==========  ==========  ========  ========

Against R13 the routed top has 1,228 more function cells:

* Function logic, +386. Synthesis at 11.111 ns gives 34,532 standard cells against
  release 1.2's 34,013, +519: the skid change and synthesis at the faster clock
  +493 (34,506 in G2), the link rotation's registers and two reads +26. The rest
  of the difference is synthesis's buffers that the placement's repair replaces.
* Placement repair, +1,212, and design repair, +160: the faster clock's repair of
  slew and load during and after placement, on the same density.
* Setup repair, -306, hold buffers, -163, and clock tree, -82: the new placement
  needed less of each.
* Spares, +168: the grid of clusters covers a larger placed area.

G5's repair trade and per-cursor reads had added 5,465 function cells over R13; G8
keeps 1,228 of them. As placed (``6_place_detail``), the top has 55,178 function
cells and each partition 5,002, 75,186 together against R13's 73,168 and about
73,000 planned (+2.8%).

The top's power is 116.75 mW (estimate), against (107.64 - 35) x 90/80 + 35 =
116.7 mW when only the logic and partition shares follow the clock (design review
row 29). The top's own cells take 36.44 mW (R13 33.05 mW), 2.6 mW of it more in
function logic and 0.5 mW more in repair; the partitions and SRAMs the other
80.32 mW (R13 74.59 mW), of which the seven SRAMs' fixed 35 mW.

.. image:: psc_90mhz_roles.png
   :width: 600
   :alt: The grade's routed top with its cells coloured by role

.. image:: psc_90mhz_layout.png
   :width: 600
   :alt: The grade's routed top

.. image:: psc_engine_90mhz_layout.png
   :width: 400
   :alt: The grade's routed partition

Weak points and what was not run
--------------------------------

* The placed congestion aim of no edge over the share is not met (151 tracks in G8,
  best 127). The figure moves by tens of tracks from one placement seed to the next.
* The regions of ``scripts/congestion_regions.py`` are fixed boxes on this
  floorplan; they would need new bounds for another one.
* The unit testbench of the link reads turns ``next_buffer`` in the cycle of a rise
  while both buffers wait, which the dispatch never does, to make all four cursors
  of a half move at one edge. The pair selection lets no more than two engines step
  close together in one half.
* The router's own repair on extracted wires (M4) was tried on G6 only, and left two
  misses; it is not part of the flow.
* Flat hold of the grade's top is +0.084 ns at ff against the +0.075 ns aim.
* The four-engine load-rate bench starts the four loads on one edge and has no
  scheduler in front of the engines.
* The memory per sign-off run that pins two runs side by side adds the routing
  check's measured peak (12.8 GB on G5's layout) and DRC's logged peak (5.7 GB); LVS
  and IR drop beside them were not measured.
