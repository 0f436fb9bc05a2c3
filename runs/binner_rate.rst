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
