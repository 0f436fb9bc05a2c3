Area and power recovery of the top (runs P1 to P6)
==================================================

Release 1.1 (run R12) signed off at every level, but its top ended at 66,715
function cells for a synthesized netlist of 34,013, with 644,541 um2 of cell
area and 113.45 mW. Release 1.2 keeps the RTL, the synthesis, the SDC and its
margins, the outline, the partitions and every sign-off limit, and changes the
top's flow alone. The aims were at most 56,700 function cells (15% under R12),
spares counted apart and still meeting the spare rules, and at most 108.0 mW.

Every run below rebuilds the top from its synthesized netlist with the
partitions of release 1.1, at the flow's fixed thread count. The rebuild of R12's
settings gave R12's routed DEF byte for byte. Power is sign-off's ``power``
check (``--only power,slack,electrical,clocks``) with each partition counted at
2.486 mW, the figure of its own sign-off run, as in R12. It rests on the SRAMs'
typical-only views and is an estimate.

Causes
------

``make roles`` writes the routed top's cells by role and by unit
(``scripts/cell_roles.py``). A cell's role follows from its name and the stage
where it first stands: function logic is what synthesis gave, placement repair
is what the timing-driven placement's repair of slew and load left, and the
repairs after placement, the hold repair, the clock tree and the spares have
names of their own. The power column is sign-off's power of each instance of the
top itself (SRAMs and partitions apart). On R12:

==================  ========  ============  ==========
role                cells     area um2      power mW
==================  ========  ============  ==========
function logic        29,666     375,248.6      16.225
placement repair      13,130      91,109.9       1.591
design repair          2,144      19,622.6       0.208
setup repair          13,650      89,497.1       0.781
hold buffers           4,747      22,467.8       0.088
port buffers             285       1,600.3       0.043
ties                      25          93.8       0.000
antenna                  969       4,588.2       0.015
clock tree             2,099      22,102.4      19.073
spares                 2,446      18,210.0       0.835
all                   69,161     644,540.7      38.859
==================  ========  ============  ==========

Three rows carry the excess. The hold buffers come from the SRAM read hold
repair, which kept 0.25 ns on every hold path of the top. The placement and setup
repairs are buffers on nets of one to eight loads stretched over the west arm,
where the logic stood at a density of 0.35 (``runs/binner_structure.rst``, F1 and
F2); 13,332 of the 25,704 repair buffers of P1 sit in trees of one to four
buffers. The clock tree is half of the top's own power: 2,099 buffers of the
``buf`` family, 24 levels deep, over 220 mm of wire, because the registers were
spread over the whole arm and its leaves were held to 0.12 ns of slew at ss.

``runs/psc_roles_r12.png`` was drawn by ``make roles`` on the rebuild of R12's
settings (its routed DEF equal to R12's), and ``runs/psc_roles.png`` by ``make
pictures-runs`` on the build of R13, whose top is that of P6.

.. image:: psc_roles_r12.png
   :width: 600
   :alt: R12's top with its cells coloured by role

Attempts
--------

P1, hold margin by path class (hold buffers row). The last hold repair on the
global routes ran at 0.25 ns for all paths, because the SRAM read paths needed
it. In P1 every path keeps 0.10 ns, and each loaded SRAM output is launched from
the rising edge at its clock pin 0.15 ns early, so that only the SRAM read paths
are repaired to 0.25 ns. On R12's placement the hold buffers fell from 4,747 to
306, and the top from 66,715 to 62,270 function cells.

P2, density (placement and setup repair rows). At a target density of 0.65 the
logic stands as one block west of the bin stack in place of filling the arm, as
the two pictures show. The setup repair fell from 13,650 to 9,779 cells and the
top to 57,613. The placed congestion figure rose from 47 to 1,900 tracks over the
held-back share, all edges with free tracks, and the top routed with no
violation.

P3, clock tree (clock tree row). At 0.18 ns of leaf slew at ss, about 0.12 ns at
the typical corner against sign-off's 0.15 ns, the tree fell to 984 cells and 173
mm of wire, and the top's power from 113.45 to 107.83 mW (56,653 cells). The same
run moved each cluster's spare flops to the cluster's centre, because the spare
check now measures each register to the nearest spare flop of its own domain,
and R12's top missed that by 0.8 um (100.8 um).

P4, the placer's repair passes (placement repair row). The timing-driven
placement repairs slew and load at an overflow of 0.3 and again at 0.18, and keeps
both. The buffers of the first pass stay on nets that the placement then draws
together (a ``buf_1`` on a net of 6 x 3 um, say). Keeping only the second pass took
the placement repair to 10,369 cells and the top to 56,231, and the placed
congestion to 489 tracks.

P5 and P6, hold margin against the extracted wires. P4's flat timing read +0.039
ns of hold at ff from ``scan_in[18]``, under the aim of +0.075 ns: the scan inputs
reach their first flops through a few microns of wire and read worse when
extracted than on the global routes. P5 raised the margin of every path to 0.15
ns (56,393 cells, flat hold +0.092 ns), which also left the SRAM read paths at
+0.258 ns without their extra margin, so that the extra did nothing. P6 keeps
0.10 ns on every path and gives the scan inputs a class of their own, 0.05 ns
early, beside the SRAM outputs: flat hold +0.081 ns (the removal check of
``hresetn`` at the AHB block), SRAM read hold +0.367 ns, 355 hold buffers.

P6F is P6 with the SRAM class removed (``SRAM_HOLD_EXTRA=0``). The SRAM read hold
check, which now judges each output against the aim of +0.046 ns, fails there
at ``u_bin_sram1.u_macro/dout1[0]`` to ``u_scheduler.u_stream.read_data[32]``, +0.036
ns at ff. Its ECO stage stopped on one pin 0.03 ns over its slew limit at the
stage's 15% margin, so P6F ran that stage at 25%.

Trials not kept, each against one row:

* A2: the clock's slew alone at density 0.35, 61,691 cells and 113.21 mW; the
  spread registers kept the tree's wire.
* A3: sink clusters of at most 24 registers within 80 um, 1,538 leaf buffers
  against 775.
* A4: no repair inside placement, at 0.35: 12,066 buffers in the repair of
  slew and load after placement and 14,153 in the setup repair, 61,366 cells.
* A5: density 0.5, its ECO stage stopped on one pin 0.01 ns over its limit.
* A9: density 0.55, 57,347 cells and 1,635 tracks of placed congestion.
* A8, A10, A11: the router's own prices of area and power (a lower price of
  period, a recovery of power on the global routes, a price of power in
  placement) moved the count by under 1%; A11 shortened the clock's wire to 152
  mm but ended at 57,369 cells.
* A12: no repair inside placement at 0.65, its ECO extraction stopped on a
  layout fault.

Cells by role after each attempt
--------------------------------

==================  =======  =======  =======  =======  =======  =======  =======
role                R12      P1       P2       P3       P4       P5       P6
==================  =======  =======  =======  =======  =======  =======  =======
function logic       29,666   29,666   30,036   29,455   29,538   29,538   29,538
placement repair     13,130   13,130   12,223   11,399   10,369   10,369   10,369
design repair         2,144    2,137    1,917    1,785    1,833    1,852    1,834
setup repair         13,650   13,650    9,779   11,315   11,918   11,918   11,918
hold buffers          4,747      306      257      458      353      509      355
port buffers            285      285      292      291      289      289      289
ties                     25       25       25       25       25       25       25
antenna                 969      972      950      941      942      929      915
clock tree            2,099    2,099    2,134      984      964      964      964
spares                2,446    2,446    1,763    1,763    1,673    1,673    1,673
function cells       66,715   62,270   57,613   56,653   56,231   56,393   56,207
==================  =======  =======  =======  =======  =======  =======  =======

==========================  ===========  ===========  ===========  ===========  ===========
figure                      R12          P3           P4           P5           P6
==========================  ===========  ===========  ===========  ===========  ===========
cell area (um2)             644,541      568,961      564,415      575,371      564,239
power (mW, estimate)        113.45       107.83       107.65       107.67       107.64
clock power (mW)            20.02        15.20        15.05        15.04        15.05
setup at ss (ns, sign-off)  +0.746       +0.356       +0.542       +0.534       +0.575
hold at ff (ns, sign-off)   +0.187       +0.097       +0.076       +0.125       +0.098
placed congestion (tracks)  47           1,184        489          489          489
==========================  ===========  ===========  ===========  ===========  ===========

Cell areas of P3 to P6 are ``scripts/cell_roles.py``'s sums of the routed DEF's
cells, which equal sign-off's ``cell_area_um2`` on R12. P1 and P2 had no sign-off
subset.

The top of P6 (function cells 56,207, the top's own power 33.05 mW against
38.86 mW):

==================  ========  ============  ==========
role                cells     area um2      power mW
==================  ========  ============  ==========
function logic        29,538     368,606.0      16.194
placement repair      10,369      71,463.5       1.243
design repair          1,834      16,910.0       0.220
setup repair          11,918      72,853.6       0.663
hold buffers             355       2,361.0       0.021
port buffers             289       1,666.6       0.034
ties                      25          93.8       0.000
antenna                  915       4,002.6       0.008
clock tree               964      13,859.5      14.098
spares                 1,673      12,421.9       0.566
all                   57,880     564,238.6      33.048
==================  ========  ============  ==========

.. image:: psc_roles.png
   :width: 600
   :alt: The release 1.2 top with its cells coloured by role

What stays open
---------------

* The placed congestion aim: 489 tracks over the held-back share at placement,
  against 47 in R12, in the binner's part of the block; routing is clean.
* The function cell count is 493 under its aim and the power 0.36 mW under its
  own; neither has much room for a later change.
* The top's ECO stage can stop on a single pin a few hundredths of a nanosecond
  over its slew limit when its repair, at its own 15% margin, sees no miss (A5,
  P6F). The release settings do not meet that case.
* The rest of the top's repair buffers are not explained pin by pin: about
  22,000 cells of placement and setup repair stay on a netlist of 29,538 logic
  cells.
