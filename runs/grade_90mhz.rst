Nikawiy-PSC 90 MHz grade runs (G1 to G5)
=========================================

The grade is release 1.2's function with ``clk`` at 11.111 ns, laid out again from
RTL as ``psc_engine_90mhz`` and ``psc_90mhz``. These runs take it from a timing study
of release 1.2 through its first full pass at both levels to its RTL freeze. Every
layout run is at the flow's fixed thread count, and the make files rebuild each
result (``make grade-<target>``, see ``grade.mk``). Figures that rest on the SRAMs'
typical-only views (SRAM paths, power) are estimates.

G1, release 1.2 at 11.111 ns
----------------------------

Release 1.2's routed databases (run R13, rebuilt byte for byte) were timed with the
grade's SDCs and no new layout (``make grade-timing-study``), with extracted wires
at ss. The failing setup endpoints by class:

===========================================  ======  ==========  ======================================================
class                                        ends    worst ns    worst path
===========================================  ======  ==========  ======================================================
partition half-cycle read                    28      -0.518      ``pix_dout1[20]`` to ``pix_rdata[20]``
partition ports                              4       -0.143      ``u_fb_arbiter.credit[7]`` to ``u_engine3/fb_req_ready``
partition internal, ``u_load``               23      -0.749      ``u_load.read_pointer[4]`` to ``u_load.write_data[30]``
frame-buffer port                            216     -0.871      ``fb_req_ready`` to ``u_fb_arbiter.skid_wdata[8]``
other top ports                              0
top internal, ``u_binner``                   187     -0.788      ``stage2_index0[0]`` to ``u_chunks1.held[4]``
top internal, ``u_scheduler``                45      -0.517      ``u_stream.cursor_left[30]`` to ``u_stream.cursor_chunk[10]``
top internal, ``u_coord``                    9       -0.635      ``cordic_step[1]`` to ``cordic_x[19]``
===========================================  ======  ==========  ======================================================

The frame-buffer class needs RTL: the ready input cannot be registered and it
enabled both the port register and the skid (review row 22). The half-cycle read
comes from the 0.70 ns hold window, so it waits on the clock measurement below.
The other classes are repair that release 1.2 never needed at 12.5 ns (its small
cells and ripple carries in ``u_load``), and were left to the grade's synthesis and
placement.

The same build, timed flat with OCV (``make pixel-skew-release``,
``scripts/pixel_skew.tcl``), gave each pixel SRAM's read clock against its
partition's registers::

    pixel read clock, corner ff_n40C_1v95, rising edge, ns
    partition  sram_clk     mean capture_early capture_late   window     skew
    u_engine0     1.840    1.928    1.812    2.024    0.087    0.184
    u_engine1     1.840    1.983    1.865    2.083    0.143    0.242
    u_engine2     1.866    1.940    1.824    2.038    0.074    0.171
    u_engine3     1.867    1.925    1.810    2.022    0.058    0.155
    worst window 0.143 ns, worst skew 0.242 ns

At ss the window was 0.079 to 0.454 ns. The top's tree already balances the SRAMs
to the capture registers, so the grade keeps it and sets the partition's window to
0.30 ns ("Pixel read at 90 MHz" in the specification).

G2, first grade layout
----------------------

Synthesis of the grade at 11.111 ns gave 4,502 cells in the partition (1,876
registers, 56,603 um2) and 34,517 at the top. The partition's outline came from
that netlist at 50% and 1.5:1, 416.079 x 278.719 um. The partition met its clock at
every stage. The top placed at -0.909 ns:

===========================================  ======  ==========
class (placed, ideal clocks)                 ends    worst ns
===========================================  ======  ==========
top internal, ``u_scheduler``                40      -0.909
top internal, ``u_binner``                   40      -0.226
top internal, ``u_coord``                    8       -0.197
===========================================  ======  ==========

The frame-buffer class was gone. The placement repair stopped at -0.659 ns with
over four times the cells' area still free, because its default trade of area for
slack priced further steps too high.

G3, repair that buys slack with area
------------------------------------

The top's settings let the repair trade up to 20% of area for 1% of period and close
every end within reach (``flow/top/config_90mhz``, through the layout hooks). Placed
setup went to -0.156 ns, within 5% of the period, and -0.040 ns after the clock
tree. The routed top read -0.337 ns, all but five of the 23 failing ends in the
scheduler's stream:

.. code-block:: text

    u_scheduler.u_stream.order[1] -> u_scheduler.u_stream.cursor_chunk[21]   -0.337

That path runs from the engine order through the pair selection to the read port's
chunk, out to the binner's link table (about 0.8 mm west of the stream) and back
into ``cursor_chunk``, a loop closed in one cycle. Placement had met neither it
(-0.909 and -0.156 ns) nor routing (-0.337 ns), so it took the grade's second RTL
change. The ECO stage, which fails where setup is missed, stopped at -0.472 ns.

G4, first pass to GDS
---------------------

With the ECO stage allowed to go on with setup missed (``eco_allow_setup_miss``),
G3's top reached GDS. Flat timing read -0.473 ns at ss (the same paths) and hold
+0.093 ns at ff, and the SRAM read hold check passed. On this layout the pixel
read window came to 0.088 ns at ff and 0.254 ns at ss. Its sign-off of the top was
stopped once G5 had met timing; the partition's sign-off passed every check but the
record, which had no row for the grade yet.

G5, link prefetch
-----------------

Each stream cursor now keeps its next chunk in a register, read from the link table
in the cycle after it moves ("Grade RTL changes" in the specification). The top
synthesized to 35,733 cells (8,108 registers). Placed setup was +1.112 ns and the
routed top, extracted at ss, +0.239 ns. The ECO stage found one clock slew miss, a
gated tree's root inverter driving seven leaves at 0.50 ns against the check's
0.475 ns, and now sizes such a driver up; it then ended with no miss.

===========================================  ============  ============
figure                                       G3 top        G5 top
===========================================  ============  ============
synthesized cells                            34,517        35,733
placed setup at ss (ns)                      -0.156        +1.112
routed setup at ss, own extraction (ns)      -0.337        +0.239
flat setup at ss (ns)                        -0.473 (G4)   +0.236
flat hold at ff (ns)                         +0.093 (G4)   +0.080
function cells, routed                       58,804 (G4)   61,672
spare cells                                  1,795 (G4)    1,861
===========================================  ============  ============

The worst paths of the routed levels (``make grade-routed-classes``), both met:

.. code-block:: text

    psc_90mhz      +0.236  u_scheduler.u_stream.order[3] -> u_scheduler.u_stream.cursor_chunk[3]
    psc_90mhz      +0.268  u_binner.stage2_index1[3] -> u_binner.u_chunks1.held[5]
    psc_90mhz      +0.388  u_binner.search_mode[0] -> u_binner.u_search.group_index[0]
    psc_engine     +0.745  u_load.read_pointer[3] -> u_load.write_data[23]
    psc_engine     +0.795  fb_req_ready -> u_load.u_request_walk.active

The frame-buffer port's inputs, placed and routed:

=====================  ==========  ==========  ======================================
input                  placed ns   routed ns   worst end (routed)
=====================  ==========  ==========  ======================================
``fb_req_ready``       +1.351      +0.962      ``u_fb_arbiter.fb_req_wdata[24]``
``fb_rsp_valid``       +1.753      +1.009      ``u_fb_arbiter.response[66]``
=====================  ==========  ==========  ======================================

The partition (the same in G2 to G5, since its RTL did not change) placed at
+0.989 ns and routed at +0.745 ns at ss with hold +0.098 ns at ff, in 5,483 function
cells and 132 spare cells.

G6, the repair's default trade (not kept)
-----------------------------------------

With the link prefetch in, the top was run once more without G3's repair settings.
It placed at +0.857 ns with 6,286 um2 less area (0.2% of the die's placed area), and
routed at +0.096 ns, but its ECO stage ended with six slew misses of up to 0.50 ns
on long data nets (``rebuffer36100/A`` and five load buffers), the stall that
release 1.2 knows (A5, P6F in ``runs/area_recovery.rst``). G5's settings stay.

Sign-off of G5
--------------

``make grade-signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of the grade's
commit with its own build folder. It rebuilt nothing, ran the own checks and then
the sign-off command on both configurations, and wrote their rows of
``runs/signoff.csv``.

=============================================  ==========================================
check                                          G5
=============================================  ==========================================
scan shift (own)                               4 chains of the partition, 21 of the top
four-state reset, latency, merge rate (own)    pass; 8 cycles; 2.000 entries a cycle
floorplan (own)                                5 and 10 targets met
spare cells (own)                              2 and 4 rules met
flat timing, func (own)                        setup +0.236 ns (ss), hold +0.080 ns (ff)
flat timing, shift (own)                       setup +4.437 ns, hold +0.080 ns
SRAM read hold (own, estimate)                 +0.306 ns at ff, +1.124 ns at ss
``psc_engine_90mhz``                           SIGNOFF PASS, 27 checks
``psc_90mhz``                                  SIGNOFF PASS, 30 checks
=============================================  ==========================================

With ``--record`` the record check writes the rows and judges nothing, so it
stands as not applicable in both runs. Sign-off's last lines::

    SIGNOFF PASS psc_engine_90mhz: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS psc_90mhz: 30 passed; not applicable: frozen, rebuilt, faults, record
    grade signoff: both levels built, checked and SIGNOFF PASS

An earlier run of the same top on a busy machine ended with its routing check's
router killed for memory (``openroad exited with -9``, the kernel's out-of-memory
killer), which sign-off counts as an error. The run above was alone on the
machine and passed it.

The check groups of the top's run (``build/signoff/logs_90mhz/psc_90mhz.log``)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  equiv        6 of 6 items passed, 69 s
    PASS  bench        16 of 16 items passed, 116 s
    PASS  crossings    5 of 5 items passed, 155 s
    PASS  antenna      1 of 1 items passed, 206 s
    PASS  rtl          6 of 6 items passed, 336 s
    PASS  placement    4 of 4 items passed, 349 s
    PASS  grid         7 of 7 items passed, 554 s
    PASS  coverage     3 of 3 items passed, 554 s
    PASS  power        4 of 4 items passed, 689 s
    PASS  parasitics   3 of 3 items passed, 715 s
    PASS  electrical   19 of 19 items passed, 715 s
    PASS  corners      12 of 12 items passed, 716 s
    PASS  slack        42 of 42 items passed, 716 s
    PASS  constrained  19 of 19 items passed, 943 s
    PASS  exceptions   3 of 3 items passed, 943 s
    PASS  clocks       16 of 16 items passed, 943 s
    PASS  sdc          21 of 21 items passed, 944 s
    PASS  macros       15 of 15 items passed, 1090 s
    PASS  ir           2 of 2 items passed, 1121 s
    PASS  routing      6 of 6 items passed, 1212 s
    PASS  gatesim      24 of 24 items passed, 1216 s
    PASS  lvs          12 of 12 items passed, 1240 s
    PASS  mutants      2 of 2 items passed, 1538 s
    PASS  drc          3 of 3 items passed, 2238 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS psc_90mhz: 30 passed; not applicable: frozen, rebuilt, faults, record

Sign-off's figures:

=============================  ======================  ======================
figure                         ``psc_engine_90mhz``    ``psc_90mhz``
=============================  ======================  ======================
setup slack at ss (ns)         +0.731                  +0.388
hold slack at ff (ns)          +0.109                  +0.104
cell area (um2)                76,597                  604,150
power (mW, estimate)           2.995                   117.25
=============================  ======================  ======================

The top's power counts the four partitions at their own 2.995 mW and the SRAMs at
5.0 mW each. Release 1.2 read 107.64 mW at 80 MHz (R13).

Cells by role
-------------

``make grade-roles-power`` on G5, against release 1.2 (R13, ``make roles-power``;
power is sign-off's for each instance of the top itself, an estimate):

==================  ==========  ==========  ==========  ==========  ========  ========
role                R13 cells   G5 cells    R13 um2     G5 um2      R13 mW    G5 mW
==================  ==========  ==========  ==========  ==========  ========  ========
function logic      29,538      30,817      368,606.0   378,972.2   16.194    18.433
placement repair    10,369      13,122      71,463.5    90,559.4    1.243     1.773
design repair       1,834       2,778       16,910.0    27,327.5    0.220     0.345
setup repair        11,918      12,048      72,853.6    73,630.6    0.663     0.652
hold buffers        355         417         2,361.0     2,145.8     0.021     0.033
port buffers        289         289         1,666.6     1,689.1     0.034     0.058
ties                25          25          93.8        93.8        0.000     0.000
antenna             915         984         4,002.6     4,772.1     0.008     0.017
clock tree          964         1,192       13,859.5    11,124.4    14.098    14.916
spares              1,673       1,861       12,421.9    13,835.8    0.566     0.706
all                 57,880      63,533      564,238.6   604,150.7   33.048    36.934
==================  ==========  ==========  ==========  ==========  ========  ========

The routed top has 1,279 more logic cells than release 1.2's. The link prefetch
alone added 1,216 cells to the synthesized top (34,517 in G2, 35,733 in G5), its
40 registers and the eight reads of the link tables. The faster clock, on G3's
trade of area for slack, added 2,753 placement-repair and 944 design-repair
buffers. ``runs/psc_90mhz_roles.png``
shows them.

.. image:: psc_90mhz_roles.png
   :width: 600
   :alt: The grade's routed top with its cells coloured by role

.. image:: psc_engine_90mhz_layout.png
   :width: 400
   :alt: The grade's routed partition

Open and not run
----------------

These were the items open after G5. "Nikawiy-PSC 90 MHz grade closure" takes them up
in runs G7 to G8, and release 2.0 (R20) signs the grade off with ``--release``.

* The grade's placed congestion is 1,600 tracks over the router's held-back
  capacity (own aim 0; release 1.2 489, G3 489), in 1,225 markers; routing is
  clean. It rose with the link prefetch: 507 tracks lie in the binner's block
  (x 800 to 1,200 um, y 400 to 800 um, against 302 in G3) and 494 along the bin
  channel east of it (x 1,200 to 2,000 um, against 23), which the eight link
  table reads between the binner and the scheduler cross. It is listed in
  ``signoff/pending``.
* The top's routed slack is +0.239 ns by the flow's own extraction and +0.236 ns
  flat, on the scheduler's pair selection into ``cursor_chunk``. The closure of the
  grade may want more.
* ``signoff run --release`` was not run on the grade. ``make grade-handoff`` made
  both levels' views from G5's databases and passed 32 of 32 checks at each.
* The SRAM figures rest on typical-only views and are estimates.

CI
--

``.ci/run`` passed in a fresh clone of 4312657 with an empty HOME: 16 passed,
0 failed, in 857 s, with the grade's bench (22 runs at 11.111 ns), its link
assertion on the planted fault, the load-rate check and its fault, and the release
1.2 netlist check and its fault among them.

Release 1.2 beside the grade
----------------------------

``make signoff`` ran in clean checkouts of d989d2d (93 min) and bca0125 (92 min),
each with an empty build folder. Both rebuilt every DEF and netlist of release 1.2
byte for byte as run R13's, passed the own checks and ended "every level built,
checked and SIGNOFF PASS": psc_engine 29, psc_engine_eco 30, psc 31, psc_eco 32 and
psc_metal_eco 32 checks.
