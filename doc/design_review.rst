Nikawiy-PSC design review
=========================

Before design work the plan was checked by working concrete cases through it:
areas and pin counts against the floorplan, budgets across the partition boundary
and the corners, the clock and power plans, and the design's own hazards. Only
faults shown by a failing case were kept. Rows 1 to 15 come from that review and
rows 16 to 19 from a second reading of the plan. "Nikawiy-PSC specification"
carries every fix.

The last column names the testbench run or the project's own check that shows
each fix (``make`` targets in parentheses). "runs/" records where each ran.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - row
     - failing case
     - severity
     - fix
     - run
   * - 1
     - A full-range spoke touches 16 to 32 tiles, so bins close at about 64
       entries and a full visit (256 beats) per bin gives 0.25 entries a cycle at
       full density. The first plan's estimate assumed 2,621 entries a visit, 2.5
       times all bin storage.
     - serious
     - A revisit of a tile in the same scan is partial and moves only the touched
       8 x 8 blocks. The specification derives the bound ("Throughput").
     - workload (``samples_per_cycle``), density (reports its rate)
   * - 2
     - Entries A, B, A' to words w, v, w: A' reads w before A is written, and
       while A' merges the write stage holds B, so A's byte is lost. With A, B, C,
       A' the read meets A's write on the same edge and is undefined.
     - serious
     - The merge compares with the last three entries and takes the youngest
       match, with the compares registered a cycle early.
     - merge
   * - 3
     - A merging engine uses both pixel ports every cycle, so load responses have
       no write slot, and the shared in-order responses stall all engines behind
       one (up to 96 beats).
     - serious
     - Loads are issued only while not merging, reads are granted against 8
       response credits per engine, and the engine side carries 32-bit words. A
       full visit takes about E + 256 cycles.
     - loadstall
   * - 4
     - With toggle flops reset in both domains, a core reset left the core at
       base 0 while the registers held the programmed base, and a fabric reset
       loaded defaults in mid-visit (beats 60 to 127 written to base 0).
     - serious
     - Request and acknowledge handshake, no transfer started by a fabric reset,
       the core asks again after its reset and holds ``spoke_ready`` low until it
       has a configuration, and visit parameters travel in the descriptor.
     - core_reset, fabric_reset, each checking every frame-buffer address and
       pixel against the model
   * - 5
     - 64 reads unanswered at a core reset shift every later response by 64
       beats, because the port has no IDs and the memory keeps what it accepted.
     - serious
     - The memory side is in the core reset domain and discards accepted requests
       and undelivered responses at ``rst_n``.
     - core_reset with reads outstanding, then a full visit
   * - 6
     - The register that carries ``rst_n`` to each partition is a scan flop, so
       the first 0 shifted through it clears the partition's four chains.
     - serious
     - ``test_mode`` bypasses every asynchronous reset at its point of use, after
       any register that scan can load.
     - scan shift simulation through all 21 chains of the top and the four of each
       partition (``scan-check-top``, ``scan-check-engine``)
   * - 7
     - The load unit cleared a fully decayed tile without reading it, so a pixel
       of 240 with alarm level 200, after 128 scans at step 2, ended at 0 instead
       of 200 after the late change.
     - serious
     - Every visit loads what it decays, and only ``psc_engine_decay`` decides
       the decay.
     - decay128
   * - 8
     - Empty bins keep their slots and up to 54 tiles are touched within 128
       spokes, so in a quiet sea with no free slot no bin fills, passes or frees
       a chunk.
     - serious
     - A sample that finds no free slot closes the bin with the most spokes since
       its last touch, as passed.
     - quiet_sea
   * - 9
     - The south arm (443 + 40 + 416.5 um) left 75.5 um of H/2 = 975 um for a
       strip of about 556 nets, and 55 of the 89 ``pix_`` nets sat behind an FS
       macro with 20.9 um between neighbouring SRAMs.
     - serious
     - The engine's frame-buffer side narrowed to 32-bit words with a beat index,
       30 um channels on each pixel SRAM's far edge and outer side, the strip and
       spine sized from their wire counts, and H = 2.2 mm.
     - global-route congestion of the placed top (runs T1 to T15); floorplan check
       of channel widths, pin sides and orientations (``floorplan-check``)
   * - 10
     - With one bin SRAM read port per engine, a 256-entry bin on one port and a
       12-entry bin on the other left a port idle, 1.05 entries a cycle.
     - moderate
     - Each read port serves any loaded engine, one bin half at a time; two
       entries a cycle need three loaded engines.
     - density (``entries_per_cycle``)
   * - 11
     - An FN partition under an FS SRAM reverses the ``dout1`` bit order, up to
       396 um of lateral wire against the pin's 27.6 fF limit on a half-cycle
       path.
     - moderate
     - FN partitions get S (R180) SRAMs.
     - flat timing of both levels, all four instances (``flat-timing``)
   * - 12
     - Released through a two-flop synchronizer, the slave missed an address
       phase in the first cycle after ``hresetn`` rose and answered OKAY.
     - moderate
     - The slave is reset by ``hresetn`` directly, timed as an input on ``hclk``.
     - fabric_reset (a write in the first cycle after the reset, read back)
   * - 13
     - Every backward azimuth started a scan, so 1000, 1002, 1001, 1003 added a
       decay step.
     - moderate
     - A scan starts only when the azimuth falls by more than 2048.
     - jitter
   * - 14
     - After a core reset the tail of a resumed spoke was plotted with the reset
       azimuth.
     - moderate
     - Beats are dropped up to the next ``spoke_first``.
     - core_reset (reset in mid-spoke)
   * - 15
     - ``NUM_BINS`` = 48 against 32 chunks in each free list.
     - moderate
     - Chunks are taken only for entries, so at most 32 bins hold entries in one
       SRAM and the rest are open without storage.
     - quiet_sea, workload
   * - 16
     - Jitter across north, 4094, 4095, 0, 4095, 0, 1, counted two scans.
     - moderate
     - A rise of more than 2048 sets a rise flag, and the next fall of more than
       2048 clears it without counting.
     - jitter
   * - 17
     - A fabric reset during a configuration transfer could leave defaults or a
       mix of old and new bits in the core's copy.
     - serious
     - A held copy without reset and an acknowledge synchronizer without reset,
       with a transfer started only when the acknowledge is seen low.
     - fabric_reset, asserting ``hresetn`` at each step of a transfer
   * - 18
     - Hold on SRAM read data at the rising edge, where the data goes away, is
       not checked when the half-cycle read is timed from the falling edge.
     - serious
     - A separate hold check from the rising edge at each SRAM's clock pin to its
       capture flop at ss and ff. It failed on the pixel SRAMs by up to 0.12 ns,
       and the partition's SDC now asks for 0.7 ns of hold margin on ``pix_dout1``.
     - ``sram-hold``, in the flat timing session
   * - 19
     - An entry never crosses a pixel word, so widening was lost at every word
       edge and gaps appeared between spokes.
     - moderate
     - The span extends to both sides of the sample and is clipped at the word's
       edges.
     - widening
   * - 20
     - The stream change edits the top after RTL freeze: the scheduler grows from
       33,161 to 34,013 synthesized cells and the routed top no longer matches
       its RTL.
     - serious (plan)
     - The change takes its reason from the requirement that the engines retire
       two entries a cycle, which the merge run missed (1.986 by the new
       definition before the change). The top was laid out again and signed off
       (runs T20 to T22).
     - merge (``merge_entries_per_cycle``), sign-off of the top
   * - 21
     - The stream's worst path now runs from the pair selection through
       ``link_chunk`` to the binner's link table and back (-1.97 ns at
       synthesis), a round trip across the bin SRAMs that synthesis does not see.
     - moderate
     - None in the RTL. The placed and routed top meets setup on this path
       (T22). The proposed fix, a registered successor chunk for each read
       position, is left for a later change.
     - sign-off slack of the top
   * - 22
     - Fewest-first ranking leaves the longest visit alone at the end: with 128,
       64 and 64 entries rising together the last read comes 383 cycles after
       the first, against 256 possible.
     - minor
     - None. The delay is bounded by the shorter visits. Ranking the engine with
       most entries left first and choosing its partner fewest-first would reach
       256 cycles, and is left for a later change.
     - not covered by a run
   * - 23
     - The throughput text claimed two entries a cycle without its exceptions,
       and gave the gap between two visits of one engine as four cycles.
     - minor (document)
     - "Throughput" says up to two entries a cycle with the listed exceptions,
       and at least seven cycles between visits.
     - none (text)

Rows 20 to 23 come from a review of the stream change alone (the specification
and the change), with a unit testbench of the stream on a scratch copy. It also
worked these cases without finding a fault: the exact count of entries to each
visit and none while ``entry_ready`` is low, reads from the cycle after the rise,
three rises in one cycle, a last read in the cycle of another engine's rise,
pairs of engines with one half empty, halves of 0, 1, 16, 17 and 128 entries
across chunk boundaries, a deselected port, a reset in mid-stream and the
8-cycle latency.

The first review also worked these cases without finding a fault: the half-cycle pixel
read arrives at 8.03 ns and leaves about 3.7 ns inside the partition, the 8-cycle
chain holds as staged, the partition's 1% drop is easily met from its met4 pins,
and a revisit cannot overtake the write-back of the same tile through the
round-robin arbiter.
