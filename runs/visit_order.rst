Nikawiy-PSC visit order and the walk
====================================

Four faults of the top's binner and scheduler gave a wrong image from legal input,
in release 1.2 and in the 90 MHz grade alike. Release 2.1 mends them in ``rtl/``, so
every configuration takes the mend through its own source copy, and lays out every
top again. This record gives the runs that showed the faults, the mend, the checks
and the layouts.

Faults and mend
---------------

=============================================  =============================================
fault                                          mend
=============================================  =============================================
A bin passed by its header count while the     The background register takes a free queue
close queue was full left its slot at once     place before any close that the second stage
and waited in the background register. A       holds.
later bin of its tile could open and close
in stage 2, which took the queue first, so
the tile was visited out of scan order.
A bin with an elapsed count of 128 or more     A bin's elapsed count is taken as it is, 0 to
was taken as older than the last visit (0),    255, since no bin is older than its tile's
so a tile touched 128 scans after its last     age any more.
visit merged its entries undecayed.
The walk read the age SRAM alone, so it        The walk passes a tile with a bin open, in
decayed a tile with an open or queued bin      the background register, closing in stage 2
of an earlier scan, whose entries then         or queued (a probe of the binner, with the
missed that decay.                             binner's scan taken at the same edge).
Scan starts went on while the walk was held    A walk round may span 32 scan starts; a scan
back, so ages wrapped.                         start waits in the spoke FIFO until it ends.
                                               The walk runs only while no closed bin waits
                                               and waits on a tile busy in an engine.
=============================================  =============================================

Runs
----

The visit testbench (``tb/psc_visit_tb.sv``, ``make visit-check``) drives each case
through the top's ports and compares the whole image with a reference that counts
scans without wrapping and accepts every walk that the rules allow. It runs on
``rtl/``, the release's source copy and the grade's, at 48 and 32 open bins: 30 runs.

Before the mend (V1, at commit 86428a2, all 30 runs fail in the same way on all
three copies and both bin counts) and after it (V2, at commit cf78cc7, all 30 pass):

=====================  ======================  =======================  ======
run                    named pixel             V1                       V2
=====================  ======================  =======================  ======
``visit_order``        (512, 503), right 185   191                      185
``background_wait``    (512, 526), right 228   239                      228
``scan128``            (377, 19), right 197    127, 23 tiles wrong      197
``walk_open_bin``      (520, 520), right 155   127                      155
``fast_scans``         (520, 520), right 0     213, 963 tiles wrong     0
=====================  ======================  =======================  ======

In V1 a trace of closed bins showed tile 496 visited for scans 0, 1, 3, 2, 4 in
``visit_order``, and the bin of scan 4 visited last, after scan 82, in
``background_wait``. ``fast_scans`` takes 565,000 to 601,000 cycles in V2, because its
298 scans of three headers wait for the walk's rounds.

``make visit-check-fault`` puts back one fault at a time in a copy of ``rtl/``, and the
run written for it fails on each: ``visit_order`` leaves one tile that matches no walk
of the reference with the old queue order, ``walk_open_bin`` reads 0 with the probe
off, ``scan128`` reads 127 with the old elapsed rule, and ``fast_scans`` reads 213
without the hold.

Round length
~~~~~~~~~~~~

A round of 16 scan starts first held back the late change's ``floor`` run, whose 122
scans of three headers then overran its 40,000-cycle watchdog (run V3, ``make
signoff`` at commit 020ca27: "watchdog: floor still running after 40002 cycles", in
the late change's own check and in the grade's bench). With 32 the run ends after
25,770 cycles (V4, the patched bench from a copy of the ECO sources). A design review
then found that the walk passed a tile busy in an engine in every round while the
memory held its visit, and reached a walk visit with elapsed 244 at 16 scan starts
a round (design review row 31). The walk now waits on a busy tile; the bound is 225
at 32. On the change, four random runs of the review's bench (200 scans each, memory
stalls, 48 and 32 bins) ended with no error, the walk's largest true elapsed at 160
and a bin's at 132.

Cost
----

The probe compares the walk's tile with the 48 slots, the background register, the
second stage's close and both queue entries. The top synthesizes to 34,822 cells
against 34,013 in release 1.2 (+809, at commit b9546d7, the mend's first version).

Layouts (R21)
-------------

Every top was laid out again with the mend in run R21 (``runs/release.rst``,
"Release 2.1"). Sign-off's figures and the project's own placed congestion:

=====================  ===========  ==========  ===================  ==================
top                    synthesized  setup (ns)  placed congestion    release 2.0
=====================  ===========  ==========  ===================  ==================
``psc``                35,101       +0.285      1,427 tracks         34,013; 489 tracks
``psc_metal_eco``      35,400       +0.077      824 tracks           34,078; 489 tracks
``psc_90mhz``          35,592       +0.194      1,597 tracks         34,532; 151 tracks
=====================  ===========  ==========  ===================  ==================

The congestion lies mostly in the binner block (979, 147 and 883 tracks by
``scripts/congestion_regions.py``), where the probe's compares read every slot's tile.
Routing is clean at every top. The frozen top, and so the top after the late change,
has one net over the met4 antenna rule (``signoff/pending``).

Not checked
-----------

* A probe blind to the second stage's close was not caught by the review's 300
  random scans, since its window is a few cycles. That hand-over rests on the
  cycle-by-cycle argument of the design review.
* Sign-off's bench is the locked testbench, which drives none of these cases. Its
  mutants are drawn over all logic, the new included, and the visit runs are not
  among its benches.
