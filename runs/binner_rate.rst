Binner sample rate on the full-range workload
=============================================

The locked testbench's workload run is a full-range scene: 192 spokes of 724 cells,
2,048 spokes a turn, crossing north at spoke 64, with sea clutter that puts 19.65% of
the samples in the image at or above the threshold. The goal ``bench_samples_per_cycle``
of at least 2.0 is read from it. On the RTL of release 2.0 it reads 1.864 at seed 1,
and 1.861 with the binner and scheduler of release 2.1 (run R21), whose walk waits on
a tile busy in an engine.

We measured the run with counters of our own bound into the top beside the locked
testbench (``tests/binner_rate_watch.sv`` and ``tests/binner_rate_bind.sv``)::

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module psc_tb \
        --build-jobs 4 -Mdir build/rate -f tb/files.f \
        tests/binner_rate_watch.sv tests/binner_rate_bind.sv
    build/rate/Vpsc_tb +test=workload +seed=1 [+rate_trace]

The counters run while the testbench measures the sample rate and print ``RATE``
lines at the end. ``CHUNK_ENTRIES`` in the binding must match the RTL.

Cause
-----

Every stalled sample beat is a wait of the binner's stage 2 for a free chunk (run W0,
seed 1)::

    RATE window 75764 cycles, 74586 sample beats offered, 5083 stalled (1.864 samples a cycle)
    RATE stall chunk, SRAM 0      3790    offered beats, stage 1 held 3992    cycles
    RATE stall chunk, SRAM 1      1051    offered beats, stage 1 held 1103    cycles
    RATE stall stage 1 moving     242     offered beats, stage 1 held 0       cycles

The 242 beats of the last line are the port's restart after a chunk stall. Its ready is
registered from the FIFO's count without the cycle's pop, so it rises two cycles after
stage 1 moves again. No beat waited for the close queue, a
slot or a split beat.

About 20 bins are open at a time, one for each tile under the last few spokes, and
nearly every one has entries in both halves. Each open half keeps a part-filled last
chunk, so the open bins' 26.6 chunks of SRAM 0 held 255.5 entries, 60% of their room.
The chunk mark (more than 28 of 32) closes the largest bin, and the closed bin keeps
its chunks until its engine has loaded the tile and its entries are read, 171 cycles
from dispatch to ``entry_ready`` and 50 cycles of reads on average. Full visits load
128 beats at half a beat a cycle and keep theirs longer. With 4 chunks of room, two
or three closed bins in flight empty a free list::

    RATE SRAM 0 chunks mean: free 3.02 open 26.62 queued 0.09 waiting 1.82 reading 0.45
    RATE SRAM 0 chunks at chunk stalls: free 0.19 open 27.09 queued 0.07 waiting 3.81 reading 0.83
    RATE SRAM 0 free chunks minimum 0, share of cycles with 0/1/2/3: 0.147 0.144 0.211 0.218

The frame-buffer port is not the bound. It carries 0.59 beats a cycle over the scene
and 0.66 in the 16 spokes after north, where 13 of the 65 full visits fall. Bins close
at 48.5 to 50.0 entries on average (both halves), and those closed by the mark at 54
to 58. The figures barely move with the seed.

Attempts
--------

* W1, mark of 24 (commit 5115f40). Closed bins get 8 chunks of room, but bins close
  at 40 entries with 2.22 beats an entry, the port reaches 0.92 to 0.95 in the later
  groups of spokes, and 913 beats still stall at the scan start. A mark below 24 is
  not open to us, because the locked testbench's ``loadstall`` run counts on three
  full bins (24 chunks) lying under the mark. Marks of 23 to 27 in a scratch copy gave
  1.89 to 1.98.
* W2, steering on top of W1 (commit 0afacfc). A beat with one entry swaps its samples
  when the entry's SRAM has 3 or fewer free chunks and the other has more, which the
  stalls on one SRAM alone suggested. It gains 0.000 to 0.019, and the stalls left lie
  where the port runs near one beat a cycle. Both were taken back (commit 7fc8d7b).
* W3, chunks of 8 entries, 64 in each bin SRAM, mark of more than 48 (commit d44acc3).
  The open bins' room fills to 79%, bins grow and closed bins keep 16 chunks of room.
  No sample beat stalls at seeds 1 to 8. It was taken back (commit 46c6fa5) and laid
  out as X1 below.

We also tried a lower mark only while the scheduler held at most a few closed chunks
(a scratch copy, not kept). Idle marks of 20 to 24 gave 1.91 to 1.996 at seeds 1 and
2. At 20 the workload run failed at seed 2 with "never three engines holding loaded
entries", because its closing burst of four dense tiles no longer closed together.

.. list-table::
   :header-rows: 1

   * - run
     - ``samples_per_cycle`` at seeds 1, 2, 3, 4
     - bin size at close (mean entries, both halves)
     - port load (beats a cycle)
     - top synthesized (cells, area um2)
   * - W0, release 2.0
     - 1.864, 1.862, 1.857, 1.854
     - 48.5 to 50.0
     - 0.59 to 0.60
     - 34,013, 2,252,586
   * - W1, mark of 24
     - 1.967, 1.978, 1.962, 1.965
     - 39.2 to 40.0
     - 0.71 to 0.73
     - not run
   * - W2, W1 and steering
     - 1.977, 1.978, 1.981, 1.968
     - 39.3 to 40.7
     - 0.71 to 0.73
     - 33,997, 2,253,197
   * - W3, chunks of 8, mark of 48
     - 2.000, 2.000, 2.000, 2.000
     - 53.5 to 54.9
     - 0.60 to 0.61
     - 36,606, 2,278,881

In W3 the bins closed by the mark hold about 61 entries (31.5 + 28.7 in SRAM 0's
closes at seed 1) and the partial visits move 1.80 beats an entry (1.88 in W0). The
fewest free chunks in either SRAM at seeds 1 to 8 were 0 to 4 of 64 (0 at seed 8,
without a stall), so the margin is small in places. At seed 1::

    RATE window 70681 cycles, 69503 sample beats offered, 0 stalled (2.000 samples a cycle)
    RATE SRAM 0 open chunks hold 282.6 entries, 79.0% of their room
    RATE SRAM 0 free chunks minimum 4, share of cycles with 0/1/2/3: 0.000 0.000 0.000 0.000
    RATE spokes  64 to  79:     0 stalled beats,  12 full visits taken, port 0.783 beats a cycle

Checks
------

With W3 every run of the locked testbench passes, with the partition watch and
without it (as sign-off runs it), and the workload reads 2.000 at seeds 1 to 4 in
both builds and at seed 1 in the four-state simulator.
The merge run still sees the chunk mark close tile 529 alone, and each half of tile
528 close at its 129th entry. ``make reset-check latency-check merge-rate-check``
passes. Synthesis of the top gives 2,593 more cells (+7.6%) and 730 more registers.
By the RTL, 448 of those registers are in the two link tables (64 x 6 bits in place of
32 x 5), 192 in the slots' heads and tails and 64 in the free maps, and the layout estimate still meets 12.5 ns (0.004 ns to spare,
0.02 ns in W0).

Other plusargs of the workload, at seed 1, read as follows in W0 and W3. A step of 1
over 384 spokes, within the testbench's sustained bound, reads 1.903 and 2.000. Three
scenes outside the bound read 1.756 and 2.000 at 600 cells, 1.423 and 1.771 at an
azimuth step of 4, and 1.531 and 1.823 over 384 spokes.

W3 at layout (X1)
-----------------

W3 was applied on top of release 2.1's binner and scheduler and the top was placed
with the release's flow and settings at 12.5 ns (``make top-place``, 6 threads), beside
run X0, the frozen top of the mend's first version (commit b9546d7) placed the same
way.

=====================================  ==================  ==================
figure                                 X0, the mend        X1, with W3
=====================================  ==================  ==================
top synthesized (cells)                34,822              37,040
placed setup at ss (ns)                +0.619              -0.318 (TNS -6.165)
placed congestion (tracks, edges)      540, 476            2,182, 1,817
=====================================  ==================  ==================

The added link-table and free-map registers sit in the binner block, where the placed
congestion already lay, and the chunk search over 64 chunks lengthens stage 2 of the
binner. Closing this would take a new floorplan of the binner block at 80 MHz and the
grade's link rotation redone for 64 chunks of 8 entries (its patch, link check and
unit testbench), with the grade at 11.111 ns on top. That did not fit this release,
so W3 was not adopted. The goal stays a miss at 1.861 (``signoff/pending``), W3 is the
candidate for it, and what limits it is the layout of the larger binner.

Not checked: sign-off and the grade with W3. The other plusargs above were read on W0
and W3 alone.

Rate over a turn and across the diagonal
----------------------------------------

The workload run's 192 spokes run from azimuth 3,968 across north to 254, where a
full-range spoke crosses the fewest tiles (16 along an axis, up to 32 near a
diagonal). The specification's bound averages 23 tiles a spoke and 4.7 blocks a
partial visit over a turn, so the run says little about the diagonals. We ran the
same scene further, and a scene of partial visits across the first diagonal, on the
release's sources (``psc_metal_eco``, ``build/metal/src``) and on the grade's
(``psc_90mhz``, ``build/grade/src``, at 11.111 ns), at commit fc17ad8::

    make rate-workload      # D1 to D6
    make rate-partial       # D7 to D9; at f558dfd, D11

The counters now print a line for each group of spokes (16, or 64 with
``+rate_group=64``) with its azimuths, samples a cycle over the beats offered, the
frame-buffer port's beats a cycle, the model's entry share, the full visits and the
closed bins' mean size. The partial-visit scene is ``tests/partial_visit_tb.sv``: one
scan of 409 spokes of 724 samples from azimuth 100 to 916 in steps of 2, 20% of the
samples drawn from 0x80 to 0xFF and the rest from 0 to 0x7F, THRESHOLD 0x80,
DECAY_STEP 1, PASS_SPOKES 8, a memory that completes requests in order 8 to 16 cycles
after taking them, ``fb_req_ready`` high and a beat offered every cycle. Every visit is
partial, and the bench checks the image against the reference model.

Workload
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - scene
     - ``samples_per_cycle``
     - the run's port load check, worst window of 64 spokes
     - frame-buffer port (beats a cycle)
     - bins at close (mean entries)
     - partial visits (beats an entry)
   * - D1, D4
     - 192 spokes, to azimuth 254 (the locked run)
     - 1.861
     - 0.88 (spoke 63, 19.6%), pass
     - 0.591
     - 50.0
     - 1.88
   * - D2, D5
     - 384 spokes, to azimuth 638
     - 1.538
     - 1.24 (spoke 274, 21.1%), BENCH FAIL
     - 0.779
     - 34.2
     - 2.62
   * - D3, D6
     - 2,048 spokes, a whole turn to azimuth 3,966
     - 1.571
     - 1.35 (spoke 773, 24.2%), BENCH FAIL
     - 0.796
     - 35.7
     - 2.54

D1 to D3 are the release, D4 to D6 the grade, and each pair reads the same figures to
the last digit, with scenes 8 cycles shorter in the grade. The failures are the
run's own check of the sustained bound. The image matches the model in every run,
after the scene and after the closing burst. From the offered and waiting beats of D1
(74,700 and 5,197) and D2 (180,743 and 41,736), spokes 192 to 383 alone take 1.31
samples a cycle and the port carries about 0.91 beats a cycle there.

Over the turn in windows of 64 spokes (D3, profiled with ``+rate_group=64``; D6 reads
the same in every window to within 0.001)::

    RATE group    1 azimuth    0 to  126: 1.831 samples a cycle, port 0.612 beats a cycle,  19.6% entries,  30 full visits, bins  119 of  54.2 entries, partial   89 of  51.8 entries at 1.71 beats an entry
    RATE group    4 azimuth  384 to  510: 1.210 samples a cycle, port 0.949 beats a cycle,  20.3% entries,  46 full visits, bins  336 of  26.1 entries, partial  290 of  26.0 entries at 3.27 beats an entry
    RATE group    5 azimuth  512 to  638: 1.189 samples a cycle, port 0.955 beats a cycle,  19.8% entries,  42 full visits, bins  354 of  23.7 entries, partial  307 of  24.1 entries at 3.61 beats an entry
    RATE group    9 azimuth 1024 to 1150: 1.843 samples a cycle, port 0.599 beats a cycle,  19.8% entries,  28 full visits, bins  112 of  56.8 entries, partial   84 of  55.5 entries at 1.69 beats an entry
    RATE group   21 azimuth 2560 to 2686: 1.191 samples a cycle, port 0.960 beats a cycle,  18.6% entries,  40 full visits, bins  359 of  21.8 entries, partial  317 of  21.7 entries at 3.91 beats an entry

.. list-table::
   :header-rows: 1

   * - windows of 64 spokes
     - samples a cycle
     - port (beats a cycle)
     - bins at close (entries)
     - partial visits (beats an entry)
     - full visits
   * - near the axes: after north, and either side of 1,024, 2,048, 3,072 (7)
     - 1.831 to 1.931
     - 0.583 to 0.634
     - 50.1 to 58.9
     - 1.63 to 1.75
     - 23 to 30
   * - near the diagonals: either side of 512, 1,536, 2,560, 3,584, without the
       rain cell's window (7)
     - 1.189 to 1.259
     - 0.946 to 0.963
     - 21.8 to 26.1
     - 3.27 to 3.91
     - 40 to 46
   * - the rain cell, azimuth 1,408 to 1,534 (25.0%)
     - 1.142
     - 0.937
     - 30.3
     - 2.86
     - 44
   * - the window before north (scan 0, no full visits)
     - 1.942
     - 0.438
     - 52.0
     - 1.84
     - 0

The diagonal windows hold 18.6% to 20.3% entries and the axis windows 19.6% to 20.0%.
In groups of 16 spokes (D3 as ``make rate-workload`` runs it) the lowest read 0.920 at
azimuth 512 to 542 (21.9%, in the coast sector), 0.941 at 2,560, 1.036 at 3,552 and
1.062 at 1,536.

Every stalled beat still waits for a free chunk, as on the 192 spokes::

    RATE window 946847 cycles, 943664 sample beats offered, 202289 stalled (1.571 samples a cycle)
    RATE stall chunk, SRAM 0      112533  offered beats, stage 1 held 117015  cycles
    RATE stall chunk, SRAM 1      79539   offered beats, stage 1 held 82616   cycles
    RATE stall chunk, both        2729    offered beats, stage 1 held 2819    cycles
    RATE stall stage 1 moving     7488    offered beats, stage 1 held 0       cycles
    RATE visits with entries 6584: mean cycles in queue 15.0, dispatch to entry_ready 230.7, reading 36.0

Near a diagonal more tiles lie under the last few spokes, so more open bins share the
32 chunks of each bin SRAM (25.1 open on average over the turn, 20.4 in D1), each
with a part-filled chunk in each half, and the chunk mark closes bins at about 22 to
26 entries. A partial visit still moves about six blocks (5.9 to 6.2 for the bins
that the mark closed over the turn, 6.4 to 6.6 in D1), so an entry costs 3.3 to 3.9
beats, and 40 to 46 full visits fall in 64 spokes against 23 to 30 near an axis. The port then runs at 0.95 to 0.96 beats a cycle, loads take
231 cycles from dispatch to ``entry_ready`` against 172 in D1, and closed bins keep
their chunks the longer. So near the diagonals the frame-buffer port is the bound,
and the chunk waits are how it reaches the spoke port.

Partial-visit scene
~~~~~~~~~~~~~~~~~~~

Windows of 25 spokes at seeds 1 to 6 (D7 the release, D8 the grade, which reads the
same to within 0.001 in every window). Six seeds of one window understate the spread:
D11 below gives the ranges over 30 seeds and two placements of the windows.

.. list-table::
   :header-rows: 1

   * - seed
     - over the scene
     - azimuth 150 to 198 (samples a cycle, port, bins)
     - azimuth 500 to 548, the worst window at every seed
   * - 1
     - 1.701
     - 1.939, 0.552, 48.8
     - 1.247, 0.960, 21.4
   * - 2
     - 1.711
     - 1.909, 0.566, 47.4
     - 1.237, 0.958, 21.2
   * - 3
     - 1.707
     - 1.955, 0.564, 47.1
     - 1.281, 0.960, 22.5
   * - 4
     - 1.718
     - 1.944, 0.602, 45.9
     - 1.296, 0.977, 21.1
   * - 5
     - 1.725
     - 1.955, 0.604, 45.5
     - 1.249, 0.972, 20.9
   * - 6
     - 1.699
     - 1.917, 0.578, 46.1
     - 1.232, 0.970, 19.4

At seed 1 by window::

    window  0 azimuth 100 to 148: 1.908 samples a cycle, port 0.376 beats a cycle, 19.9% entries,  43 bins closed of  49.4 entries
    window  4 azimuth 300 to 348: 1.766 samples a cycle, port 0.747 beats a cycle, 20.2% entries,  85 bins closed of  35.7 entries
    window  6 azimuth 400 to 448: 1.611 samples a cycle, port 0.892 beats a cycle, 20.0% entries, 113 bins closed of  29.1 entries
    window  7 azimuth 450 to 498: 1.335 samples a cycle, port 0.976 beats a cycle, 19.8% entries, 165 bins closed of  20.9 entries
    window  8 azimuth 500 to 548: 1.247 samples a cycle, port 0.960 beats a cycle, 19.9% entries, 169 bins closed of  21.4 entries
    window  9 azimuth 550 to 598: 1.446 samples a cycle, port 0.948 beats a cycle, 20.3% entries, 150 bins closed of  21.6 entries
    window 10 azimuth 600 to 648: 1.659 samples a cycle, port 0.876 beats a cycle, 19.8% entries, 110 bins closed of  28.3 entries
    window 15 azimuth 850 to 898: 1.957 samples a cycle, port 0.570 beats a cycle, 19.8% entries,  58 bins closed of  43.6 entries

D9 takes seed 1 at other shares of samples from 0x80 (``+high_percent``), in both
copies, which read the same to within 0.001:

=========  ===============  ==========================================
share      over the scene   azimuth 500 to 548 (samples a cycle, port,
                            bins at close)
=========  ===============  ==========================================
1%         2.000            2.000, 0.284, 10.0
2%         2.000            2.000, 0.343, 9.7
5%         1.978            1.734, 0.586, 12.4
10%        1.921            1.584, 0.929, 13.2
15%        1.847            1.465, 0.939, 19.3
20% (D7)   1.701            1.247, 0.960, 21.4
100%       0.677            0.481, 0.865, 47.0
=========  ===============  ==========================================

At 5% the port is not yet the bound (0.586 beats a cycle) and the rate falls all the
same, with bins closing at about 12 entries. This bench does not count chunks, so the
cause there is inferred: with up to 32 tiles under a spoke, the open bins'
part-filled chunks leave few free. At full density the window at azimuth 150 to 198 reads 0.845.
These densities were run at seed 1 only.

Partial-visit scene over 30 seeds (D11)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run D11 is ``make rate-partial RATE_JOBS=12`` at commit f558dfd, on both copies: the
scene at 20% for seeds 1 to 30, with windows from spoke 0 (azimuth 100, as D7) and
moved on by 8 spokes with ``+window_offset=8`` (windows from azimuth 116, after a
first window of 8 spokes), and D9's six densities at seed 1 again. All 132 runs end
BENCH PASS with the image equal to the model's, in 3 min 5 s. D9's densities and
D7's seeds 1 to 6 read as before. The release and the grade read alike in every
window of every run (largest difference 0.000), and the scene reads 1.686 to 1.733
over the seeds. From ``build/rate/partial_summary.txt``, which the target writes
(``scripts/rate_partial_summary.py``), the windows near the diagonal::

    psc_metal_eco, windows moved on by 0 spokes, seeds 1 to 30 (30 runs)
      azimuth 150 to 198: 1.859 (seed 23) to 1.973 (seed 17), port 0.537 to 0.604, bins 44.4 to 48.8 entries
      azimuth 400 to 448: 1.482 (seed 8) to 1.680 (seed 12), port 0.825 to 0.930, bins 25.0 to 30.1 entries
      azimuth 450 to 498: 1.280 (seed 10) to 1.459 (seed 20), port 0.929 to 0.980, bins 19.7 to 24.2 entries
      azimuth 500 to 548: 1.170 (seed 11) to 1.364 (seed 22), port 0.938 to 0.981, bins 17.9 to 24.4 entries
      azimuth 550 to 598: 1.390 (seed 10) to 1.591 (seed 30), port 0.907 to 0.970, bins 20.0 to 25.4 entries
      worst window of each run: 1.170 to 1.346; lowest five: 1.170 at seed 11 (azimuth 500 to 548), 1.174 at seed 13 (azimuth 500 to 548), 1.184 at seed 27 (azimuth 500 to 548), 1.186 at seed 21 (azimuth 500 to 548), 1.187 at seed 28 (azimuth 500 to 548)
      runs with a window under 1.2: 6 (seeds 8, 11, 13, 21, 27, 28)
      runs with a window under 1.23: 10 (seeds 8, 11, 12, 13, 19, 21, 23, 26, 27, 28)
    psc_metal_eco, windows moved on by 8 spokes, seeds 1 to 30 (30 runs)
      azimuth 416 to 464: 1.390 (seed 6) to 1.634 (seed 21), port 0.864 to 0.948, bins 22.8 to 29.1 entries
      azimuth 466 to 514: 1.238 (seed 21) to 1.383 (seed 8), port 0.947 to 0.979, bins 20.1 to 23.3 entries
      azimuth 516 to 564: 1.143 (seed 8) to 1.363 (seed 30), port 0.943 to 0.983, bins 17.1 to 22.5 entries
      azimuth 566 to 614: 1.471 (seed 11) to 1.640 (seed 15), port 0.880 to 0.968, bins 21.1 to 26.1 entries
      worst window of each run: 1.143 to 1.344; lowest five: 1.143 at seed 8 (azimuth 516 to 564), 1.186 at seed 13 (azimuth 516 to 564), 1.186 at seed 27 (azimuth 516 to 564), 1.192 at seed 10 (azimuth 516 to 564), 1.229 at seed 11 (azimuth 516 to 564)
      runs with a window under 1.2: 4 (seeds 8, 10, 13, 27)
      runs with a window under 1.23: 5 (seeds 8, 10, 11, 13, 27)
    largest difference between psc_metal_eco and psc_90mhz in any window: 0.000

So at 20% a window of 25 spokes near the diagonal reads about 1.1 to 1.4 samples a
cycle, by seed and by where it falls: from seed to seed one window moves by about
±0.1, and the worst window of a run lies anywhere from 1.14 to 1.35. The port carries
0.94 to 0.98 beats a cycle there, against 0.54 to 0.60 at azimuth 150 to 198, which
reads 1.86 to 1.97. The summary script fails on a log without a verdict or with a
window line it cannot read; both were tried on a copy of a seed-1 log.

Run D12 repeats the four lowest runs of D11 in the four-state simulator, on both
copies, from the file lists that the target writes
(``build/rate/<copy>/partial/files.f``) and the command of the own checks in the tool
include, with ``PSC_ALARM_LEVEL`` defined and a default time scale of 1 ns / 1 ps, as
the Verilator bench builds: seeds 11 and 13 with windows from azimuth
100, and seeds 8 and 10 from 116. Every window line, the scene's figure, the verdict
and the last cycle read as in Verilator in all eight runs (1.143 at seed 8, azimuth
516 to 564, ending after 179,001 cycles), about 6 s a run.

Not run: other placements of the windows than these two, seeds other than 1 at the
other densities, and the other 52 runs of D11 in the four-state simulator.

Against the derivation
~~~~~~~~~~~~~~~~~~~~~~

The specification's 42% and 29% (4,096 spokes a scan), 33% and 23% (2,048), and 0.6
to 0.9 samples a cycle at full density are the port's bound averaged over a turn,
with bins of 45 to 64 entries at 1.25 to 1.78 beats an entry. The design reaches
bins of 50 to 59 entries at 1.6 to 1.9 beats an entry near the axes only. Over a turn
it closes them at 35.7 entries at 2.54 beats an entry, and near the diagonals at 22
to 26 entries at 3.3 to 3.9 (D3). The testbench's own load formula, which takes 1.78
beats an entry, passes 1.0 as soon as the scene reaches the diagonal (D2). So a scene
with 20% of its samples at or above the threshold, inside the averaged bound, takes
1.19 to 1.26 samples a cycle near the diagonals, and on partial visits alone two
samples a cycle hold there only up to a few percent (D9).

Run D10 repeats D3 (profiled by 64) and D7 and D8 at seed 1 in the four-state
simulator, single-threaded, from the file lists that the two targets write
(``build/rate/<copy>/workload/files.f`` and ``partial/files.f``) and the command of the
own checks in the tool include. Every window reads as in Verilator. The turn offers
one sample beat more (943,665) and ends one cycle later (951,913 cycles), and the
partial scene ends on the same cycle in both simulators (179,503 in the release,
179,504 in the grade).

Not checked: seeds other than 1 for the workload, the workload on ``rtl/`` and on
the late change's copy (their binner and scheduler are the release's), chunks of 8
entries (W3) or any other binner over a turn, and full visits in the partial-visit
scene. The design was not changed.
