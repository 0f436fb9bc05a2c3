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

Review of the binner restructuring (stage 2a)
---------------------------------------------

The proposal is the draft section "Binner pipeline" of the specification, kept on
the branch ``binner-rework`` with its revision. It was not built: its estimated cut
was no clear margin, and a bound built at placement (run S2 in "Binner state
structure" of the run records) found the registered reads at its core no smaller
than T23's binner. The findings stay here so that a later change of the binner
starts from them. The covering tests below were specified and not written.

We worked the proposed binner pipeline through 14 cases, cycle by cycle, against
the rest of the specification. A beat is in stage 1 in cycle t, in stage 2a in
t+1 and in stage 2b in t+2. Slot names (s, u, b, c, f) and tile names (T, U, A, B)
are for the example only. Every row below is shown by a failing case. Rows marked
"ambiguity" fail under one of two readings that the text allows.

Most covering tests use the same two checks. The first check compares the image
with the reference model once the design is idle. The second check is a bin
scoreboard at the binner's outputs. It requires that every entry written to a bin
SRAM is counted in exactly one closed bin, that ``close_tile`` and ``close_scan``
are those of the bin's samples, and that no chunk is owned by two bins or freed
twice. Every test is run at ``NUM_BINS`` 32 and 56.

Findings
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 26 22

   * - row
     - failing case
     - severity
     - fix
     - covering test
   * - 1
     - Eviction tile is overwritten. The table lists one ``evict_tile`` register,
       loaded in stage 1. Take a split beat whose two samples both fall in new tiles
       while no slot is free. In t sample 0 evicts c0 (old tile A) and
       ``evict_tile`` becomes A. In t+1 sample 1 evicts c1 (old tile B) and
       ``evict_tile`` becomes B. In t+2 sample 0's close is read in 2b and is
       pushed with tile B, so tile A's entries are merged into tile B. Two
       evicting beats in consecutive cycles fail the same way. The 2a row of the
       stage table ("the candidate's tile taken") also contradicts the text, which
       reads the tile in stage 1. A tile read in 2a through the sample's select
       would return the new tile, which stage 1 has already written.
     - serious
     - State that the evicted tile is read from the directory in stage 1, before
       the update, and travels with its sample through 2a into 2b (one register
       per stage). Correct the 2a row of the stage table to match.
     - Directed run with the table full (``PASS_SPOKES`` 255) and a spoke that
       crosses a tile corner into two untouched tiles within one beat. A second
       run has two evicting beats back to back. Both runs use the image check and
       the scoreboard on ``close_tile``.
   * - 2
     - Ambiguity. A reset by one half is not forwarded to the other half. Beat B1
       in t has sample 0 in T (slot s, ``count0`` 128) and sample 1 in U. Beat B2
       in t+1 has sample 0 in U and sample 1 in T. In t+2 B1 closes s as full in
       2b and resets both halves of s. In the same cycle B2 reads half 1 of s in
       2a. If the forward compares only selects of the same half (``select1``
       against ``select1``), B2 reads the stale ``count1`` (say 37) and tail. In
       t+3 B2 writes its entry into a chunk that now belongs to the closed bin,
       past that bin's count, so the entry is lost. The reopened bin then claims
       38 entries in half 1 with no valid head.
     - serious
     - State that the forward is by slot. A read of either half takes the values
       written back to that slot in the same cycle by either half, including a
       close's reset of both halves.
     - Directed run in which a full close in half 0 is followed at once by a beat
       whose sample 1 falls in the same tile. Repeat with the halves swapped, and
       with a close as passed and an eviction in place of the full close.
       Scoreboard and image check.
   * - 3
     - Two closes in one 2b cycle. The directory has no counts, so stage 1 cannot
       split a beat for a full close. Beat B in t has sample 0 in T (slot s,
       ``count0`` 128) and sample 1 in U (slot u, ``count1`` 128). Stage 1 sees
       two hits and does not split. In t+2 both halves close different bins, but
       the close read takes exactly one slot (half 0's). Bin u's close is never
       read or pushed, so its 128 entries are lost and its 8 chunks leak. The same
       happens when one half closes as passed or by eviction and the other closes
       as full.
     - serious
     - State that 2b splits such a beat. Half 0 closes, writes back and pushes in
       the first cycle. Half 1 does so in the next cycle, with 2a and stage 1
       held. State that the close queue takes one push a cycle.
     - Directed run at full density in which two tiles reach 128 entries in
       opposite halves and a beat then crosses their common border. Scoreboard
       (both bins closed, 128 entries each) and image check.
   * - 4
     - Ambiguity. The other half's entry is not placed when one half closes the
       shared bin. Beat B in t has both samples in T (slot s, ``count0`` 128,
       ``count1`` 37). In t+2 half 0 closes s as full, and the close read takes
       ``count1`` 37 "before the write-back". Half 1 is not full and would append
       sample 1 at the old tail. If the reset wins, that entry lies past the
       closed bin's count and is lost. If the increment wins, the reopened bin
       keeps the old half-1 chain, and its chunks are read and freed twice.
     - serious
     - State that when either half closes the bin that both samples share, both
       entries go to the reopened bin, and each half takes a fresh chunk.
       Alternatively, state that the closed bin includes the other half's entry
       and that ``close_count`` and ``close_mask`` include it.
     - Directed run with one tile at 128 entries in half 0 and a beat with both
       samples in it. Repeat with the halves swapped. Scoreboard on
       ``close_count0`` and ``close_count1`` and image check.
   * - 5
     - Eligibility ignores stage 1. Only a slot with a sample in 2a or 2b is
       excluded, and ``candidate_select`` is registered. Take beat B in t whose
       sample 0 hits the winner c (its first touch after several spokes) while
       sample 1 falls in a new tile with no free slot. Sample 1 evicts c in the
       same stage-1 cycle. Both selects name c, so sample 0's entry goes into the
       bin of sample 1's tile. In a second case a sample hits a due bin b in
       stage 1 in the cycle that the search registers b as the background bin. If
       b's close is read in t+1, the sample writes its entry in t+2, after the
       close, and the entry is lost.
     - serious
     - Extend the rule so that a slot hit or taken in stage 1, in the search's
       cycle or in the cycle the winner is used, is not eligible. Stage 1 never
       evicts a slot that the other sample of the beat hits.
     - Run with ``PASS_SPOKES`` 1 and repeated spokes at one azimuth, so that
       bins are due while samples return to them. A second run fills the table
       and crosses a corner from an old tile into a new one. Scoreboard and an
       assertion that no close or eviction takes a slot with a sample in stage 1,
       2a or 2b.
   * - 6
     - Ambiguity. A background close is not protected while it waits. Its close
       read has the lowest priority, but the text does not say when the bin
       leaves the directory. Let b be due and the winner, so that
       ``background_select`` is b in t, and let 2b hold a half-0 full close in t.
       In t a sample in a new tile with no free slot evicts ``candidate_select``,
       which is still b. The old bin b is then read and pushed by the background
       close in t+1 and again by the eviction in t+2, so its chunks are visited
       and freed twice. If instead the background close frees b's directory entry
       when it is loaded, a new tile takes b in t+1 and writes b's contents in
       t+3. With half closes in t+1 to t+3, the delayed close read returns the new
       bin.
     - serious
     - State that a bin in the background register stays valid in the directory,
       is neither free nor evictable, and leaves the directory in the cycle of its
       close read. Alternatively, state that an eviction of that slot takes over
       the background close.
     - Run with ``NUM_BINS`` 32, the table full and ``PASS_SPOKES`` 4, so that
       due bins are also eviction winners, with full closes timed into the same
       cycles. Scoreboard (no bin closed twice, no chunk freed twice) and image
       check.
   * - 7
     - Ambiguity. The register table omits what stage 1 hands to 2b besides the
       selects. It omits the sample's scan and, for each half, whether the slot is
       opened (free slot, eviction) or closed as passed. The current bit is
       overwritten in stage 1, so 2b cannot find the passed case again. Take a
       beat of scan s in t that opens a bin in slot f and the first beat of scan
       s+1 in t+1. If 2b writes the binner's present scan in t+2, slot f records
       s+1. The next sample of scan s+1 in that tile closes f as passed with
       ``close_scan`` s+1. The scheduler then decays before merging the scan-s
       entry, whereas the model merges it before the decay.
     - serious
     - List the per-half registers carried from stage 1 through 2a into 2b. These
       are the entry, the sample's scan, and a flag for a bin opened or closed as
       passed. State that 2b writes the carried scan.
     - Directed run with ``DECAY_STEP`` above 0 in which a spoke that opens a new
       tile in its last beat is followed at once by the first spoke of the next
       scan over the same tile. Image check and scoreboard on ``close_scan``.
   * - 8
     - Ambiguity with deadlock. A stalled 2b may never push a close. Take SRAM 0
       with all 32 chunks held by open bins, for example when four beats take
       chunks 29 to 32 in consecutive cycles before the mark close is read. Bin s
       has 128 entries in half 0. In t its 129th entry is in 2b and finds no free
       chunk. If the push waits for the write-back, s's 8 chunks are never
       released. The close read priority keeps half 0's select, so the
       background (mark) close cannot go either. No chunk ever returns and the
       binner stops.
     - moderate
     - State that a beat stalled on no free chunk pushes its own close first and
       then waits only for the chunk of the reopened bin. State also that a
       background close may be read and pushed in stall cycles.
     - Directed run that drives four chunk takes in SRAM 0 in four consecutive
       cycles from 28 held, with the largest bin at 128 entries. A watchdog
       checks that ``spoke_ready`` recovers. Image check.
   * - 9
     - The chunk mark contradicts the structure. The mark close takes "the bin
       with the most entries in that SRAM", which compares the count of a half in
       every slot in one search. The new text says that counts are contents and
       are read only through registered one-hot selects. With 29 chunks held, s
       at 100 entries and u at 40 in half 0, the rule requires s. An
       implementation that follows the new text cannot make that choice.
     - moderate
     - Either add a per-half chunk or entry count to the directory, updated from
       2b, or state that the search keeps a read of the counts across every slot
       and give up that part of the claimed cut.
     - Directed run that holds more than 28 chunks of one SRAM in bins of unequal
       size. An assertion checks that each mark close takes a bin with the most
       entries in that SRAM.
   * - 10
     - The chunk mark wait has no stated start. If the 4 cycles run from the
       mark close's selection, and half closes delay its close read by 3 cycles,
       the held count still shows more than 28 when the wait ends. A second bin is
       then closed that the rule ("one bin at a time until the mark is met
       again") does not close.
     - minor
     - State that the wait runs from the cycle of the mark close's push.
     - The run of row 9 with full closes timed into the cycles after a mark
       selection. An assertion checks that a mark close is made only while the
       settled held count is above 28.
   * - 11
     - Ambiguity. A stall "holds stage 2a and then stage 1". If stage 1 is held a
       cycle later than 2a, then in the first stall cycle t the beat in stage 1
       moves into 2a over the held beat, whose selects are lost.
     - minor
     - State that a stall in 2b holds 2a and stage 1 in the same cycle, and that
       the input skid absorbs the registered ``spoke_ready``.
     - Run with the scheduler's ``close_ready`` held low until the close queue is
       full, under dense back-to-back beats. Scoreboard (no entry lost) and image
       check.
   * - 12
     - Ambiguity. The text says both that an entry is "written to its bin SRAM at
       the end of stage 2b" and that the write is "registered" in 2b. If the
       register is a flop in front of the macro, the macro captures the write at
       the end of t+3. A close pushed in t+2 shows ``close_valid`` in t+3, before
       the write. This applies to any close whose bin takes an entry in the same
       2b cycle, as under the second reading of row 4.
     - minor
     - State that the macro's port 0 is driven from the 2b registers and captures
       at the edge that ends 2b, and that ``close_valid`` rises no earlier than
       the next cycle (no bypass of the close queue).
     - An assertion in every run that each entry of a bin was captured by its bin
       SRAM before the first cycle in which that bin's ``close_valid`` is high.

Cases worked
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - case
     - rows
   * - back-to-back samples into one bin
     - none (the forward covers it)
   * - two samples of one beat in one tile
     - 4
   * - two samples of one beat in two tiles
     - 2, 3
   * - the 129th entry of a half (full close)
     - 2, 3, 4, 8
   * - the chunk mark (more than 28 of 32 chunks)
     - 8, 9, 10
   * - passed bins closed oldest first
     - 5, 6
   * - eviction when no slot is free
     - 1, 5, 6
   * - a sample of a later scan on a bin of an earlier scan
     - 2, 7
   * - the split beat
     - 1
   * - a full close queue stalling the binner
     - 8, 11
   * - reset in mid-spoke
     - none
   * - ``NUM_BINS`` at 32 and 56
     - none of its own (rows 1 and 6 are most frequent at 32)
   * - an entry written before the scheduler sees its bin
     - 4, 5, 12
   * - two samples a cycle
     - none (row 3's fix costs one cycle only on a double close)

Resolution in the revised draft
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The revised draft of "Binner pipeline" fixes every row in its text. Where a row
offered two fixes, the table names the one taken.

.. list-table::
   :header-rows: 1
   :widths: 4 66

   * - row
     - fix in the revised draft
   * - 1
     - Stage 1 reads the evicted bin's tile through ``candidate_select`` and its scan
       before the directory update. ``closed_tile`` and ``closed_scan`` have one copy
       in 2a and one in 2b and travel with the beat. The 2a row of the stage table no
       longer reads a tile.
   * - 2
     - Forwards are by slot. A 2a read takes the values that either half writes back
       to its slot in 2b, a close's reset of both halves included, and a chain row
       being written takes the write register. A beat held in 2a repeats its read.
   * - 3
     - 2b takes two cycles when its halves close two bins. Half 0 reads, pushes and
       resets first, half 1 in the next cycle, with 2a and stage 1 held. The close
       queue takes one push a cycle.
   * - 4
     - First fix. The shared bin is closed once before either entry. Both entries go
       to the reopened bin with a fresh chunk each, and the close counts are those
       before the beat.
   * - 5
     - Eligibility is stated in full: valid, not in the background register, no
       sample in 2a or 2b in the search's first cycle, and refused if touched in
       stage 1 in that cycle, the next or the cycle of use. Stage 1 never evicts or
       loads into the background register a slot that either sample hits.
   * - 6
     - A bin leaves the directory when it is loaded into the background register, so
       it cannot be hit, evicted or searched. Its slot is not free until the cycle
       after its close read, and a sample of its tile waits in stage 1 until then.
   * - 7
     - The carried registers are listed (selects, entries, ``beat_scan``, opened,
       passed and evicted flags, closed tile and scan). Stage 1 writes a new bin's
       scan from ``beat_scan``, and the close table gives the scan of each close.
   * - 8
     - A half pushes its own close before it waits for a chunk. The background close
       takes the port in any cycle with no half close left to push, stall cycles
       included.
   * - 9
     - First fix. Both counts are directory fields written from 2b, and the search
       reads them across every eligible slot. The text says why a running maximum
       cannot replace that search.
   * - 10
     - The wait runs from the push. After a mark close pushed in cycle t the next is
       selected no earlier than t + 4, from a search begun with the lowered held
       count, and only while that count is above 28.
   * - 11
     - A stall in 2b holds 2a and stage 1 in the same cycle, and the input skid
       takes the beat accepted in that cycle.
   * - 12
     - Port 0 is driven from registers loaded at the edge that ends 2b, and the macro
       captures at the end of the write cycle. The queue is not bypassed, and a
       closing bin takes no entry of the beat that closes it, so its last entry is
       captured by the end of the push cycle.

Review of the release 1.1 plan
------------------------------

The plan for release 1.1 places spare cells at both levels and makes the CFG
interrupt a metal-only change that uses them. Its review kept five findings, each
shown by a failing case. "Nikawiy-PSC specification" carries the fixes in the
sections "Spare cells", "CFG_SYNCED after a cut transfer" and "Metal-only change",
and the layout flow those of rows 2 and 3.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 29 20

   * - row
     - failing case
     - severity
     - fix
     - covering test or run
   * - 1
     - A one-cycle pulse at a core reset sets CFG. A transfer is captured, so the
       acknowledge and ``cfg_valid`` are 1, and ``rst_n`` falls before the
       acknowledge drops. Both reset together and cross to ``hclk`` through
       separate synchronizers, which can resolve one ``hclk`` edge apart. With
       ``acknowledge_sync`` low and ``valid_sync`` still high, ``CFG_SYNCED`` reads
       1 for one cycle while the core has no configuration. A bit set on every
       rise latches that cycle and raises ``irq``.
     - serious
     - CFG is set only when ``CFG_SYNCED`` reads 1 in two cycles in a row after 0,
       from two history registers that start at 1.
     - patched testbench, with a core reset in each of the cycles after a
       transfer's capture, and a set and clear of CFG in the same cycle
   * - 2
     - The top's last stage removes the spare buffers and unties the spares. Its
       ECO stage lists every buffer driven by a tie cell and removes it, and the
       resizer, given buffers by name, clears their dont_touch and deletes a buffer
       whose output is open. Tie fan-out repair then gives each spare input a tie
       cell of its own, about 1,000 cells not named as spares.
     - serious
     - Spare gates, tie cells and tie nets are named ``spare_*`` and are
       dont_touch, and both steps skip them by name. The final stage reports the
       spare count and mix against what was inserted.
     - that report, in every top build. In build SP1's first attempt it found 140
       spare buffers removed and stopped the build.
   * - 3
     - The partition's late-change stage stops on the spare flops. It stops on any
       register of the routed database that the patched netlist lacks, and the
       patched synthesis has no spares, so ``psc_engine_eco`` and the two tops
       built on it cannot be built.
     - serious
     - The stage treats ``spare_*`` cells as frozen cells outside the patch.
     - ``make eco`` on the partition with spares
   * - 4
     - ``CFG_SYNCED`` after a cut transfer. A write of ``THRESHOLD`` back to its
       reset value, cut by a fabric reset before the core takes it, leaves the
       core on the old value while ``CFG_SYNCED`` reads 1. The interface said that
       after a fabric reset alone it reads 1 only if the core's configuration
       equals the reset values.
     - minor (in release 1.0 already)
     - The specification states what happens and that software writes the
       configuration again after a fabric reset, and the interface's sentence
       names the case.
     - that case in the patched testbench
   * - 5
     - Spare count, reset polarity and core-clock spares. The plan's 1% rule
       disagreed with its own count, since 1% of the top's cell area is about 500
       cells, not 600 to 900. The history registers must start at 1, which a
       spare flop that resets to 0 gives only by storing the inverse. The AHB block
       holds about 50 ``clk`` registers with no ``clk`` spare flop near them. The
       testbench list lacked the set and clear of CFG in the same cycle.
     - minor
     - The count follows from the pitch, the history registers store the inverse,
       clusters where both domains meet carry one flop of each, and the testbench
       case is named.
     - the spare check's report (``spare-check-engine``, ``spare-check-top``) and
       the patched testbench

Review of the release 1.1 specification sections
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second review was given the three new sections of "Nikawiy-PSC specification"
alone ("Spare cells", "CFG_SYNCED after a cut transfer" and "Metal-only change") and
worked cases through them. It recomputed the spare counts and areas, which agree,
and found the history registers' set and clear rules sound. Its findings follow.
Where the fix is a flow change, it is in build SP3 and later.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 29 20

   * - row
     - failing case
     - severity
     - fix
     - covering test or run
   * - 6
     - The four ``hclk`` spare flops that the change takes may lie far from its
       logic. Every ``hclk`` spare flop stands in a square with ``hclk`` registers,
       so the count "within 100 um of the AHB block's registers" passes wherever
       the interrupt's flops are. If the ``hclk`` registers sit in two far groups,
       extra clusters at their centre never count, and "until both are met" does
       not end.
     - serious
     - The added clusters stop after eight with an error. The metal-only stage
       logs the spare and place of each cell of the patch, so a far flop shows in
       its log, and it fails when its extraction at the slow corner finds a pin
       over its slew, load or fanout limit, which a far flop's wires would reach.
       Since run M7 the patch gives each cell's spare, and the stage stops when a
       spare flop it takes lies farther than the spares' reach (100 um, along x
       and y between cell centres) from the gate that drives its D or from a
       cell of the patch that reads it.
     - the metal-only stage's log: the four flops stood 22 to 43 um from the
       patch's cells in build SP2; in M7 the farthest link of each flop is 22.0,
       22.0, 22.5 and 35.3 um. ``make metal-reach-fault`` runs the stage with a
       bound of 15 um, and it stops, as it must.
   * - 7
     - A fabric reset inside the handshake sets CFG. The core has sampled
       ``request`` and raised its acknowledge when ``hresetn`` clears ``request``.
       After the release ``acknowledge_sync`` is 1, so ``CFG_SYNCED`` reads 0, then
       1 once the acknowledge drops, and that rise sets CFG.
     - moderate
     - No RTL change. The case needs a reset shorter than the four ``hclk``
       cycles that the specification requires. The acknowledge drops at the third
       ``clk`` edge after ``hresetn`` falls and ``acknowledge_sync`` two ``hclk``
       edges later, at most 77.5 ns after the fall, so a reset of the required
       length sets no CFG. "CFG_SYNCED after a cut transfer" now derives this,
       gives ``CFG_SYNCED`` after such a reset (1 where the core took the reset
       values, else 0 until the next write), says that a shorter reset can set
       CFG, and keeps the software order: write the configuration, clear CFG,
       then enable it.
     - ``cfg_reset_handshake`` in the patched testbench: 16 resets of four
       ``hclk`` cycles inside the handshake, over a transfer of the reset values
       and one of threshold 0x30, and two resets of one cycle.
       It passes. ``make metal-bench-fault-history-unreset`` shows it catching a
       history register without reset, which no other run sees.
   * - 8
     - ``STATUS.CFG_SYNCED`` still shows the one-cycle pulse of row 1, so a
       polling driver that stops on the first 1 stops while the core has no
       configuration.
     - moderate
     - No RTL change, since ``STATUS`` is as in release 1.0. The specification
       says that a poll must see 1 on two reads in a row, or use the CFG bit.
     - the text
   * - 9
     - A cluster at the centroid of its square's registers has no distance bound.
       With 30 registers near one corner and one at the far corner, the lone one
       is 150 um from the cluster at a pitch of 120 um.
     - moderate
     - A cluster stands at the centre of its registers' bounding box, which lies
       within half the square's diagonal (71 um in the partition, 85 um at the top)
       of each of them, before legalization and repair move them.
     - ``spare-check-engine`` and ``spare-check-top`` on each build
   * - 10
     - The distance is not defined. p/√2 is a straight line, while wires run
       Manhattan, and the check takes the nearest cluster of any domain, so a
       ``clk`` register beside an ``hclk``-only cluster passes.
     - moderate
     - The check measures the straight line between cell centres from each
       register to the nearest spare flop of its own clock domain, traced from its
       clock pin through the clock tree to the port. A register or spare flop that
       reaches no port, or a spare flop whose clock differs from its name, fails.
     - ``spare-check-cases``: a ``clk`` register 2.7 um from an ``hclk``-only
       cluster fails at 221.8 um. On R12's layouts the top's worst ``clk``
       register is 100.8 um from a ``clk`` spare flop, so ``spare-check-top``
       fails there. Release 1.2 puts each top cluster's flops at its centre, and
       on R13's layouts the check passes (83.4 um on ``clk``, 51.4 um on ``hclk``).
   * - 11
     - The partition's grid has five columns, not four: 404 um at 100 um leaves a
       4 um strip, where 20 small cells could earn a cluster of their own.
     - minor
     - A last column or row narrower than half the pitch joins the one before it,
       and cells go by their centres.
     - the insertion's report (12 clusters in the partition)
   * - 12
     - The equivalence copy takes some unused spare flops for used ones. Hold repair
       can put a buffer on a spare flop's chain link, and a spare flop behind the
       last flop of a chain drives the scan output, and neither drives only a scan
       input.
     - minor
     - A spare flop counts as unused while its D is on its tie net, and its chain is
       joined past it through any buffers.
     - ``make engine-equivalence`` (EQUIVALENT) on each build
   * - 13
     - A spare flop's reset is the nearest register's, which can be a flop of a
       reset synchronizer whose reset pin is on the raw reset.
     - minor
     - The search leaves out the core reset synchronizer (``u_core_reset``). The
       fabric reset has no synchronizer.
     - the spare flops' reset nets in the routed top (sign-off's reset and
       crossing checks)
   * - 14
     - ``CFG_SYNCED`` is unknown at power-on unless ``hclk`` runs during the
       reset, because ``held_copy`` and ``valid_sync`` have no reset. The history
       registers and CFG then go unknown.
     - minor
     - The specification states that both resets are asserted with both clocks
       running for at least four ``hclk`` cycles, as the testbench drives them.
     - the four-state reset check (``reset-check-metal``)
   * - 15
     - The change reads nets that the plan never names. In the frozen netlist no
       net equals ``CFG_SYNCED``, since synthesis merged it with the ``STATUS``
       select, and bit 1 of both registers had no read term.
     - moderate
     - The patch names every net that it reads and moves by the pin it sits on,
       rebuilds ``CFG_SYNCED`` from the inputs of the AND tree that holds it, and
       checks the kinds of the cells that it names before it edits. Keeping the
       nets through synthesis would have changed the frozen synthesis and was not
       done.
     - equiv and rtl in the sign-off of ``psc_metal_eco``
   * - 16
     - Details a verification engineer needs are missing: the reset values of the
       new bits, which cycle "the same cycle" means, the naming rule, how the
       spare flops map to the RTL's registers, and the order of two spare flops
       behind one chain flop.
     - minor
     - The specification gives reset values of 0, the AHB data phase as the
       cycle of a write, cluster names ``spare_cNNN_*``, and the mapping of the
       four flops in the patch. Two spare flops behind one flop join in the order
       of their names.
     - the text and the metal-only stage's log

Review of the release 2.0 plan (a 90 MHz grade)
-----------------------------------------------

The plan adds a 90 MHz grade of the same function, laid out again from RTL beside
release 1.2. Its review kept five findings, numbered on from the rows above, each
shown by a failing case. "Nikawiy-PSC specification", section "90 MHz grade", and
"Nikawiy-PSC integration notes", section "90 MHz grade", carry the fixes, and
"Nikawiy-PSC 90 MHz grade runs" the runs.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 29 20

   * - row
     - failing case
     - severity
     - fix
     - run
   * - 21
     - The half-cycle pixel read leaves about 3.0 ns inside the partition at
       90 MHz (due 7.306 ns after the rising edge, 0.35 ns of uncertainty,
       0.45 ns of setup), and release 1.2's path takes about 3.55 ns, mostly the
       hold delay for its 0.70 ns window. Timed at 11.111 ns it misses by
       0.518 ns on 28 ends.
     - serious
     - The SRAM-to-capture-register clock was measured on release 1.2's layout
       at ff with OCV: the read clock came at most 0.143 ns before the
       partition's mean register arrival. The top's tree, which already takes
       each partition's ``clk`` pin with its insertion delay, is kept, and the
       partition's window is 0.30 ns. No ``pix_clk`` tap is needed.
     - G1 (``make pixel-skew-release``); the grade's partition met setup by
       +0.745 ns routed; the SRAM read hold check passes on the grade
       (``make grade-sram-hold``), where the window came to 0.095 ns at ff (G5)
   * - 22
     - ``fb_req_ready`` enables the 95-flop port register and the 95-flop skid.
       With 6.5 ns of input delay, 4.26 ns are left on our side, and release
       1.2's path into ``u_fb_arbiter.skid_wdata`` misses by 0.871 ns at
       11.111 ns.
     - serious
     - The skid loads on ``granted`` alone, which already needs an empty skid, so
       the ready input enables only the port register. The port register and
       ``fb_rsp_valid``'s loads are held in a box under the frame-buffer pins
       through global placement.
     - G1 (the class at -0.871 ns); G5: ``fb_req_ready`` +1.351 ns placed and
       +0.962 ns routed, ``fb_rsp_valid`` +1.753 and +1.009 ns
       (``make grade-routed-classes``); ``make grade-bench-fault-skid`` shows the
       bench catching a skid that loads only with the port register
   * - 23
     - A define set only by the grade's synthesis would put the grade's lines
       into the frozen RTL, and the bench, equivalence and RTL proofs would read
       the RTL without it. With row 22's change the proofs would fail, or pass
       on the wrong design.
     - serious
     - ``rtl/`` and ``eco/`` stay byte for byte. The grade's RTL is
       ``build/grade/src``, the patched copy of release 1.2 with the grade's
       patches (``grade/``), and every check of the grade reads it.
     - ``make release-netlist-check`` (the five netlists of release 1.2 equal
       to run R13's; ``release-netlist-check-fault``); equiv and rtl in the
       sign-off of both grade configurations
   * - 24
     - 16 read credits keep a load at full rate while the memory's latency is
       within about 20 cycles, 250 ns at 80 MHz but 222 ns at 90 MHz. A 250 ns
       memory slows every load.
     - minor
     - The integration notes state the bound at 90 MHz: 22 cycles (244.4 ns),
       where a 128-beat load takes 289 cycles. A 250 ns memory costs a load 7
       cycles. The response buffer stays at 16 beats.
     - ``make grade-load-rate-check`` (every latency from 1 to 22 cycles, and 23
       and 25); ``grade-load-rate-check-fault`` with 12 credits
   * - 25
     - Release 1.2's top SDC scales its functional port budgets with the period,
       so at 11.111 ns the frame-buffer port would get 5.78 ns and the spoke port
       3.91 ns, under the required 6.5 and 4.4 ns, and the crossings a bound of
       12.5 ns.
     - minor
     - Each level of the grade has its own SDC. The top's gives the functional
       budgets in ns, keeps the shift budgets of release 1.2 on 40 ns and bounds
       the crossings by 11.111 ns; the partition's keeps 40/20/40 on 11.111 ns.
       The specification derives both ("Grade budgets").
     - sign-off's ``sdc`` check on ``psc_90mhz`` and ``psc_engine_90mhz``

Review of the release 2.0 closure plan
--------------------------------------

The closure plan replaces the grade's per-cursor link reads by a rotation, fixes
the top's ECO stage where it stalled without the repair's trade of area for slack,
and sets the grade's aims for cells and power. Its review found no serious fault
and kept five minor findings, each shown by a failing case. "Nikawiy-PSC 90 MHz
grade closure" carries the runs.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 29 20

   * - row
     - failing case
     - severity
     - fix
     - run
   * - 26
     - With one read a half, ``link_next`` in a cycle is the table at the rotated
       engine's chunk. Engine 0 at chunk 3 (link 9) steps while the rotation names
       engine 1 at chunk 12 (link 20), so G5's assertion compares 9 with 20 and
       fires on a correct design. G5's stale-link fault edits a line that is gone,
       so its target fails for the wrong reason.
     - minor
     - A bound check compares the register at each step that more reads follow
       with the table at the stepping cursor's own chunk, and a second one checks
       that the register was loaded after the cursor's last move. The stale-link
       fault is planted on the new lines, and a rotation that skips engine 3 is a
       second fault.
     - ``make grade-bench`` (22 runs); ``grade-link-rotation-check`` (four
       engines of one half move at one edge); ``grade-bench-fault-link``,
       ``grade-bench-fault-rotation`` and ``grade-link-rotation-check-fault``
   * - 27
     - G6 (no trade) stopped in the top's ECO stage on six slew misses of up to
       0.50 ns, which the stage's own slew repair had already tried for four
       rounds.
     - minor
     - Shown on G6's database: the stage's margin at 25% (M1) and the pre-route
       repair's at 20% (M2) each left three misses. The misses sit on two-pin nets
       that route round the bin SRAM stack (811 um apart, 1,362 um of wire behind a
       ``buf_16``), which every repair estimates as straight. The stage now puts a
       buffer halfway along such a net (M5: no miss after round 2).
     - M1 to M5 on G6's database; the released grade's ECO stage
   * - 28
     - G6 without the trade read about +0.093 ns flat, under the +0.10 ns aim, and
       the rotation does not change G5's worst path.
     - minor
     - The trade is dropped only on the released layout's flat timing. With the
       rotation and the binner's padding the top met +0.440 ns flat without it
       (T2), against +0.745 ns with it (T1), so G3's trade is dropped and the
       cell and power aims are taken without it.
     - T1, T2; the release run's flat timing
   * - 29
     - 107.64 x 90/80 = 121 mW scales the SRAMs' fixed 35 mW estimate with the
       clock, so G5's 117.25 mW looked 3.9 mW under its reference.
     - minor
     - The reference scales only the logic and partition shares:
       (107.64 - 35) x 90/80 + 35 = 116.7 mW, with the SRAMs' 35 mW given apart.
     - the cell-role and power table of the release run
   * - 30
     - The cell aim's 1,216 cells counted only G2 to G5. From release 1.2's
       synthesized top the grade added 1,709 standard cells in G5, 504 of them from
       the skid change and synthesis at 11.111 ns.
     - minor
     - The aim counts from release 1.2's 34,013 synthesized cells and names both
       shares. With the rotation the grade's top synthesizes to 34,532 (+519).
     - the cell-role table of the release run against R13 and G5

Review of the release 2.1 change (visit order and the walk)
-----------------------------------------------------------

The change puts the background register ahead of the binner's second stage at the
close queue, takes a bin's elapsed count as it is, lets the walk pass no tile with a
bin on its way (a probe of the bin table, the background register, the second stage
and the queue), runs the walk only while no closed bin waits, and holds scan starts
while a walk round has spanned its limit. Its review worked every hand-over of a bin
cycle by cycle, ran 24 random runs of 300 scans at 48 and 32 bins with memory stalls
of up to 4,000 cycles, core resets and ``PASS_SPOKES`` writes while a scan start was
held, and found no wrong image or hang. It kept four minor findings.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 29 20

   * - row
     - failing case
     - severity
     - fix
     - run
   * - 31
     - The bound on ages left out a tile that the walk passed as busy in every
       round while the memory held its visit. With 16 scan starts a round, a bin
       in scan 44 of tile 528, the rest of the image walked at scan 128 and
       ``fb_req_ready`` held low from the bin's dispatch gave a walk visit with
       elapsed 244 against the stated 176.
     - minor
     - The walk waits on a tile that is busy in an engine, so the round cannot end
       past it and the hold applies. A round spans 32 scan starts, which the late
       change's ``floor`` run needs, and the specification derives 225.
     - ``make visit-check``; the patched benches' ``floor`` and ``decay128`` runs;
       the review bench's random runs at seeds 1 to 4 on the change (200 scans
       each, true elapsed at most 160 for the walk and 132 for a bin)
   * - 32
     - While a scan start waits for the walk, beats can stand in the spoke FIFO and
       the frame-buffer port can be quiet for about one round (3,247 cycles with
       seven beats waiting, after a flush), against the interface's "the port goes
       quiet once the visits are written back" and the testbench's 600 quiet
       cycles.
     - minor
     - The interface states the quiet of up to one round after scans that wait for
       the walk's round. The locked runs end on no held scan start, and the visit
       runs wait 12,000 quiet cycles.
     - the visit runs; the locked runs
   * - 33
     - With a scan start held and one beat in the FIFO, ten more headers were
       offered and two taken: ``spoke_ready`` falls when the azimuth queue of two
       fills, not when the FIFO does.
     - minor
     - The interface says that the port takes at most two more headers or fills
       its FIFO.
     - the review's directed case
   * - 34
     - The testbench notes' run times predate the hold: ``decay128`` took 13,879
       cycles and took 33,499 with the hold at 16 scan starts.
     - minor
     - The notes give the runs' cycles as they are now.
     - the locked runs at seed 1

The review also found sound: every path of two bins of one tile to the scheduler
(the background register now first, the two samples of the second stage, evictions
and reopens behind a frozen first stage, full closes, the queue, a busy head bin
retried in place), the probe at each hand-over edge, the walk's scan taken with the
probe, the release of a held scan start with a full FIFO and open bins, and the
locked runs and workload rate before and after. A probe blind to the second stage's
close was not caught in 300 random scans, because its window is a few cycles; that
hand-over rests on the cycle-by-cycle argument.
