Binner state structure
======================

The binner at 48 bins is the largest unit of the top, and runs T19 to T23 left the
placed congestion aim open with the slot-table reads named as the cause. Before
changing its RTL we measured which reads of the slot table cost the cells and the
wire in run T23 (M1), drafted a new pipeline from that, and then built and placed two
changes of the RTL (S1, S2, under "Built and placed" below). None of them is in the
released design.

Measurement
-----------

Every combinational cell of the T23 top was traced through the flat netlist to the
registers in its fan-in and fan-out (scan data, scan enable, clock and reset pins
left out). A cell was given the read it implements from those two sets: the
registers it feeds (for example ``stage2_close_tile`` and ``background_tile`` for the
closing read) and the number of slots whose fields it reads. A cell that reads one
slot and feeds one slot is that slot's own update logic. Repeaters on a slot's
outputs, and the wire of nets driven by registers, were shared out over the reads
of their sinks. Cells and area are from ``6_place_detail.def``, wire from
``final.def``.

Counted this way the binner has 34,009 of the top's 57,625 placed cells, 321,628 of
its 556,661 um2 of placed cell area and 2,182 of its 4,953 mm of routed wire (T23).
The repeater-joining script gives the same wire on T23::

    total routed wire 4.953 m in 62413 nets, 50772 after joining repeaters
    u_binner                                                      30594     2184.6  44.1%

The cell count of 22,187 in "Top at 48 open bins" (T19) came from gates voting for the
unit of their neighbours, which counts fewer of the binner's gates. The trace counts
a gate where its cone lies.

.. list-table:: Binner by read, run T23
   :header-rows: 1

   * - read or logic
     - placed cells
     - cell area (um2)
     - routed wire (mm)
     - share of the top's wire
   * - lookup, tile compares (two per slot)
     - 2,025
     - 13,736
     - 66.9
     - 1.4%
   * - lookup, hit reduction, select and index
     - 1,788
     - 10,426
     - 114.0
     - 2.3%
   * - closing tile and scan in stage 1
     - 1,610
     - 10,483
     - 105.9
     - 2.1%
   * - stage-2 count and tail of two slots, and its result
     - 3,919
     - 26,152
     - 306.4
     - 6.2%
   * - close snapshot of mask, heads and counts
     - 4,018
     - 27,611
     - 348.4
     - 7.0%
   * - search, key select and groups of eight
     - 4,114
     - 24,513
     - 225.2
     - 4.5%
   * - search, root
     - 568
     - 3,689
     - 56.9
     - 1.1%
   * - free-slot search
     - 77
     - 447
     - 2.4
     - 0.05%
   * - into all slots (index decoders, enables, next values)
     - 2,717
     - 16,657
     - 298.9
     - 6.0%
   * - one slot's own update logic
     - 5,947
     - 33,703
     - 243.2
     - 4.9%
   * - slot flip-flops and clock gates
     - 4,272
     - 110,445
     - with their reads
     -
   * - gated clock trees of the slots (after the clock tree)
     -
     -
     - 95.9
     - 1.9%
   * - skid, stage control, chunks, SRAM ports, close queue
     - 2,954
     - 43,766
     - 318.0
     - 6.4%
   * - binner
     - 34,009
     - 321,628
     - 2,182
     - 44.1%

The six reads across all slots (lookup reduction, closing read, stage-2 read, close
snapshot, search and free-slot search) hold 16,094 cells and 1,159 mm, 23% of the
top's wire. The logic that carries their results back into every slot holds another
299 mm. Per bit read, the close snapshot (8.3 mm a bit) and the stage-2 read (11.8
mm a bit with its result) cost more than the closing read (5.9 mm a bit), because
their selects are computed late from the stage-2 read itself and fan out to every
slot, and the stage-2 result drives every slot's enables in the same cycle.

Placed congestion
-----------------

The placed congestion of T23 is the one recorded since T20::

    [INFO GRT-9010] 114 gcell edges exceed the adjusted capacity by 123 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1380.0, 607.2) (1407.6, 634.8) um: 84% of what detailed routing can fill; 0.0% of the die is above 100%.

We shared each overflowing edge's tracks over the nets that the router names on it,
by the class of each net:

.. list-table:: Nets on the overflowing edges, run T23 (123 tracks)
   :header-rows: 1

   * - nets
     - tracks
   * - frame-buffer arbiter
     - 27.8
   * - engines 0 to 3 (pins and their gates)
     - 32.5
   * - scheduler
     - 16.6
   * - binner, free-chunk returns from the scheduler and bin SRAM 1 write port
     - 23.7
   * - binner, slot-table reads (stage-2 read 6.8, snapshot 1.6, into all slots 0.8,
       close queue 0.6, search 0.6)
     - 10.4
   * - other units
     - 12.0

The edges lie between the bin SRAMs (x = 1,414 um, y = 88 to 612 um) and the
scheduler and arbiter, near (1,400 to 2,200, 400 to 800) um, and along the strip under
engine 2 near (3,200, 300) um. Only 23 of the 123 tracks are on edges where most nets
are the binner's. The hot spots of T19 in the binner's own area near (400, 600) um
have moved since the stream change of T20, and the slot-table reads no longer set the
congestion. The global route of the flow shows the same split (384 tracks on 364
edges, 350 of them on edges held mostly by other units, with 83 tracks on nets that
the placed netlist does not name).

Chosen structure
----------------

The directory (valid, current, tile, spokes) stays in flip-flops with two tile
compares per slot, since two lookups a cycle over every slot are fixed. The other
fields change in place in each slot and are read only through registered one-hot
selects:

* Stage 1 registers a one-hot select for each half (hit line, free slot or evicted
  candidate) instead of a slot number, so no slot decodes an index.
* A new stage 2a reads each half's count and tail through its select into registers,
  with a forward from the write-back of stage 2b for the same slot. Stage 2b does the
  work of today's stage 2 from these registers, so no slot's enables wait on a read
  made in the same cycle.
* The close read in stage 2b takes scan, mask, heads and counts of one slot through a
  select chosen from registers (half 0, half 1 or the background slot), before the
  write-back. The scan becomes a content field written in stage 2b.
* The closing read of stage 1 shrinks to the candidate's tile through the candidate's
  registered one-hot. A reopened bin keeps the sample's own tile.
* The search is kept as it is, with stage 2a and 2b both counted as pending. Separate
  trees for the two keys would double the trees to save the key select, which costs
  less.

A draft section "Binner pipeline" of the specification states the stages, the
registers and the added cycle. It is kept on the branch ``binner-rework`` and not in
the specification, which describes the design as built. The added cycle lies between
the spoke port and the close queue, so neither two samples a cycle nor two entries a
cycle nor the 8 cycles from bin SRAM read to pixel write change.

Expected cut
------------

These are estimates from the T23 figures above, with a spread of about half of each
figure either way. Nothing was built to check them.

.. list-table:: Estimated change, from run T23
   :header-rows: 1

   * - read
     - T23 cells / wire
     - change
     - estimated cut (cells / wire)
   * - closing tile and scan
     - 1,610 / 105.9 mm
     - tile alone, one registered select
     - 970 / 64 mm
   * - stage-2 count and tail
     - 3,919 / 306.4 mm
     - registered selects and read, result a cycle later
     - 980 / 92 mm
   * - close snapshot
     - 4,018 / 348.4 mm
     - registered select, scan added
     - 600 / 87 mm
   * - into all slots
     - 2,717 / 298.9 mm
     - no index decoders
     - 540 / 60 mm
   * - stage 2a registers and forward
     -
     - added
     - -600 / -20 mm
   * - binner
     - 34,009 / 2,182 mm
     -
     - 2,490 / 283 mm

That is about 7% of the binner's cells and 13% of its wire, 4% of the top's cells and
6% of its wire. On the placed congestion we expect at most the 10 tracks that the
slot-table reads carry. The aim stays open until the free-chunk returns, the bin SRAM
write ports and the scheduler-to-arbiter wiring near the bin SRAMs are dealt with.

Not run: RTL, synthesis, layout, the testbench and equivalence of the new structure.
The classification of cells by cone is our own and was not checked against a second
method beyond the binner's total wire.

Revised draft
-------------

The design review of the draft found 12 faults (summarized under "Review" below; the findings and the fixes stand in the design
review on the branch ``binner-rework``), and the draft's cut of 7% of the
binner's cells is no clear margin. We revised the structure with both in mind. The
measurement above is run M1, and every figure in this section is either from M1 or
an estimate made from it. Nothing was built. Where this section differs from
"Chosen structure" and "Expected cut" above, this section holds.

Fields
~~~~~~

Each slot field was weighed by who reads it and how many writers it has in one
cycle. A field stays in flip-flops if a lookup or the search reads it across every
slot, or if two samples can write it in one cycle.

.. list-table:: Slot fields (80 bits a slot in T23)
   :header-rows: 1

   * - field
     - bits
     - read
     - revised place
   * - valid, current, tile
     - 12
     - both lookups, every slot, every cycle
     - directory flip-flops
   * - spokes
     - 8
     - search key, every slot
     - directory flip-flops
   * - count0, count1
     - 16
     - search key under the chunk mark, every slot; 2a read; close read
     - directory flip-flops
   * - scan
     - 8
     - stage 1 close read only
     - directory flip-flops, since two bins can open in one cycle
   * - mask
     - 16
     - close read only
     - directory flip-flops, since both halves set it in one cycle
   * - head0, tail0, head1, tail1
     - 20
     - 2a read (tail), close read (head)
     - latch chain store of each half, one write port

A store for the mask would need a mask for each half and a read of the old mask in
2a, which costs more than it saves. The bin SRAMs cannot hold slot state: the binner
has no read port on them, and the entry format and the binner-to-scheduler table are
fixed. A running maximum of the counts or the spokes, kept one write at a time, loses
its winner exactly when that bin closes or has a sample in flight. If the mark close
then waited for that bin, a stall on no free chunk in the same bin could leave every
chunk held and none returning. The exact rules "most entries" and "most spokes"
therefore keep the full search, and the specification says so.

Besides the store, the revision computes the next counts and mask bits once for each
half instead of in every slot, reads everything through registered one-hot selects,
and reads a closing bin's scan in stage 1 instead of carrying it as content. The
fixes of the review add registers and control (closed tile and scan in each stage,
match flags, chain write registers, the two-cycle double close, the background tile
compare).

Estimated cut
~~~~~~~~~~~~~

Cells and wire of each row are the M1 figures less an estimated change. The area of a
removed or added cell is the M1 row's mean. Storage is counted from cell areas:
2,880 scan flip-flops at 26.65 um2 (the M1 mean), 960 latches at 15.01 um2 and 432
clock gates at 18.77 um2. The spread is about half of each change either way.

.. list-table:: Revised draft against run M1 (estimates)
   :header-rows: 1

   * - read or logic
     - M1 cells / um2 / mm
     - revised cells / um2 / mm
     - cause of the change
   * - lookup, tile compares
     - 2,025 / 13,736 / 66.9
     - 2,025 / 13,736 / 66.9
     - none
   * - lookup, hit reduction, select and index
     - 1,788 / 10,426 / 114.0
     - 1,588 / 9,260 / 104.0
     - no slot index encoded
   * - closing tile and scan in stage 1
     - 1,610 / 10,483 / 105.9
     - 1,060 / 6,900 / 70.9
     - tile through the registered candidate select
   * - stage-2 count and tail, and result
     - 3,919 / 26,152 / 306.4
     - 2,919 / 19,480 / 176.4
     - registered selects, tails from a compact store
   * - close snapshot
     - 4,018 / 27,611 / 348.4
     - 3,268 / 22,460 / 228.4
     - registered select, heads from a compact store
   * - search, key select and groups
     - 4,114 / 24,513 / 225.2
     - 4,114 / 24,513 / 225.2
     - none, kept for the exact rules
   * - search, root
     - 568 / 3,689 / 56.9
     - 568 / 3,689 / 56.9
     - none
   * - free-slot search
     - 77 / 447 / 2.4
     - 77 / 447 / 2.4
     - none
   * - into all slots
     - 2,717 / 16,657 / 298.9
     - 2,017 / 12,370 / 218.9
     - no index decoders, one next value for each half
   * - one slot's own update logic
     - 5,947 / 33,703 / 243.2
     - 4,247 / 24,060 / 183.2
     - no count incrementers, heads and tails without logic
   * - slot storage and clock gates
     - 4,272 / 110,445 / with reads
     - 4,272 / 99,300 / with reads
     - 20 bits a slot in latches
   * - gated clock trees of the slots
     - - / - / 95.9
     - - / - / 80.9
     - store gates in one block
   * - skid, stage control, chunks, ports, queue
     - 2,954 / 43,766 / 318.0
     - 2,954 / 43,766 / 318.0
     - none
   * - added registers and control
     - -
     - 900 / 7,000 / 30.0
     - 2a, fixes of the review
   * - binner
     - 34,009 / 321,628 / 2,182
     - 30,009 / 287,000 / 1,762
     -

The estimated cut is 4,000 cells (12%), 34,600 um2 (11%) and 420 mm of wire (19%),
against the draft's 2,490 cells and 283 mm. Of the top it is 7% of the cells and 8%
of the wire.

This is not a clear margin. The cells fall well short of a quarter, and the wire
reaches a quarter only at the top of the estimate's spread. What stays is set by the
rules. The tile compares and the hit reduction serve two lookups a cycle over every
slot, and the search and the counts and spokes in flip-flops serve the exact closing
choices. With the slot storage they hold about 42% of the revised binner's cells.

Risks for the RTL
~~~~~~~~~~~~~~~~~

* The chain stores are the top's first latches. The scan check, the equivalence
  check and the timer must all accept them, with the row gates forced on in test.
* The match flags must follow the beats through stalls and the two-cycle double
  close, or a forward is missed. The review's runs of rows 2, 3 and 11 cover this.
* The search's eligibility now has five terms from three pipeline stages, and the
  background tile compare can hold stage 1 behind a low-priority close.
* The added cycle and the 2a registers lengthen the binner's stall paths into the
  skid; ``spoke_ready`` stays registered.

Not run: RTL, synthesis, layout, the testbench and equivalence of the revised
structure.

Review
------

The draft and the specification alone were then reviewed by working 14 cases
through the new pipeline cycle by cycle. The review found 12 faults, four of them
serious (the findings, each with its failing case, fix and covering run, are in the
design review on the same branch):

* one eviction-tile register is overwritten when two evictions follow each other, so
  a closed bin can leave with another bin's tile;
* two different bins can close in one stage 2b cycle, and the close read takes one;
* a sample can hit a bin that the other sample of its beat evicts, or that the
  search picks for a background close in the same cycle;
* the chunk-mark rule needs every slot's count in one search, which the new
  structure no longer reads.

The other eight are ambiguities of the draft that fail under one reading. The
revised draft above fixes all twelve in its text; it was not reviewed again. We did
not write RTL for either draft. With estimated cuts of 7% of the binner's cells and
13% of its wire (first draft) and 12% and 19% (revised draft), and about 10 of the
123 tracks of placed congestion within reach, neither draft cuts the binner by a
clear margin, and the slot-table reads are not where the top's placed congestion now
lies. The specification and the RTL stay as they are.

Built and placed
----------------

The drafts were estimates. To measure instead, we built two changes of the RTL and
took each through synthesis and placement with T23's floorplan and settings
(``make top-reports``), at placement seeds 1 and 2. Cells, cell area, repeaters and
wire by unit come from ``scripts/wire_classes.py --units`` on
``6_place_detail.def``, which counts a gate in the unit that its fan-out reaches and
gives the half perimeter of each net as its wire. Repeaters are the buffers and
inverters that the layout added. On T23's placed top this count gives the binner
34,325 cells and 323,069 um2, close to M1's 34,009 and 321,628.

* S1 (branch ``binner-onehot``, commit 45320b4) is a third structure. Every select
  of the slot table is kept as a one-hot register: the two stage-2 slots, the
  background slot, the two free-slot registers and the search's winner. No slot
  decodes an index and no hit line is encoded, which M1 named as the cost of the
  late selects. The behaviour is the same cycle for cycle. All 11 bench runs pass
  in Verilator, and the workload run takes 68,555 cycles as before.
* S2 (branch ``binner-read-bound``, commit de97a1c) bounds both drafts. Their core
  is a registered read. S2 puts registers behind the stage-2 read of counts and
  tails and in front of the close snapshot's select, on top of S1, and leaves out
  the forwards that a working pipeline needs. It is not a working design and the
  bench was not run on it. It shows what those registers change at placement.

.. list-table:: Placed binner, T23 floorplan and settings (seed 1 / seed 2)
   :header-rows: 1

   * - run
     - cells
     - cell area (um2)
     - repeaters
     - wire, half perimeter (mm)
     - top: edges (tracks) over
     - top: setup / hold ss / hold ff (ns)
   * - T23
     - 34,325 / 34,726
     - 323,069 / 322,918
     - 11,768 / 11,771
     - 1,988 / 1,997
     - 114 (123) / 61 (65)
     - +0.914 / +0.519 / +0.127, and +0.989 / +0.435 / +0.135
   * - S1
     - 35,291 / 34,191
     - 331,289 / 326,906
     - 12,085 / 11,389
     - 1,984 / 1,865
     - 37 (45) / 96 (105)
     - +0.745 / +0.517 / +0.141, and +0.166 / +0.144 / +0.072
   * - S2
     - 34,990 / 34,955
     - 328,840 / 329,057
     - 11,882 / 11,978
     - 1,953 / 1,944
     - 99 (101) / 14 (19)
     - +1.257 / +0.490 / +0.129, and +0.468 / +0.201 / +0.098

Over the two seeds S1 changes the binner by +0.6% in cells, +1.9% in cell area and
-3.4% in wire, and S2 by +1.3%, +1.8% and -2.2%. The one-hot registers add 252
flip-flops (34,504 synthesized cells against 34,013), and the gates that they save
are fewer than the cells they take. S2's registers take the timing pressure off the
reads (placed setup +1.257 ns against +0.914 ns at seed 1), but that buys no area,
for the reason below. Neither is a clear margin, so neither was adopted.

The placed congestion moved between 19 and 123 tracks in these six runs, with two
netlists that differ only in registers and one that is T23's own. The same netlist
gave 123 tracks at seed 1 and 65 at seed 2. One placement cannot rank a change
whose effect on the congestion is smaller than that.

Where the placed area comes from
--------------------------------

The binner synthesizes to 19,810 cells and 230,330 um2 (T23's ``3_scan.def``), of
which the slot flip-flops and their clock gates are 110,445 um2. Placement adds
14,500 cells and 93,000 um2, 11,768 of the cells repeaters. Timing-driven placement
makes the top's first repair at an overflow of about 0.32::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 96817.856 um^2 (+80.71%)

Two flow trials on T23's netlist (F1, F2, branch ``flow-trial``, not kept) show what
that repair is for:

* F2 placed the top with the core clock at 25 ns instead of 12.5 ns. The repair
  added 97,984 um2 (+80.9%) and the binner came to 32,994 cells and 313,215 um2. So
  the repair is for slew and load, not for the clock.
* F1 left the netlist alone during placement (``-keep_resize_below_overflow 0``)
  and let the repair stage fix it afterwards. It found 6,932 slew and 1,394
  capacitance violations, inserted 11,996 buffers for them and 13,866 more in setup
  repair. The binner came to 32,848 cells and 317,464 um2, and the top to 270 edges
  over by 316 tracks.

The repeaters of T23 stand mostly on short nets stretched over the placed area.
``scripts/wire_classes.py --repeaters`` follows each repeater back to the first
standard cell that is not one, and counts it by the loads of that cell's net. This
covers 18,541 of the top's 22,791 repeaters. The other 4,250 are fed by ports, SRAMs
and partitions, or by no driver that the trace finds.

.. list-table:: Repeaters of T23's placed top by loads of the net they serve
   :header-rows: 1

   * - loads
     - nets
     - repeaters
   * - 1 to 2
     - 4,426
     - 5,327
   * - 3 to 8
     - 4,196
     - 8,345
   * - 9 to 32
     - 1,006
     - 3,284
   * - 33 to 128
     - 116
     - 1,394
   * - over 128
     - 3
     - 191

The broadcasts into every slot (33 loads or more) take under 1,600 repeaters. The
rest follow from the wire lengths at the top's placement density of 0.35 and the
binner's padding of three sites, with the slew limit of 0.5 ns at the slow corner.

S1 routed and signed off
------------------------

To give the "after" figures that placement alone cannot (routed wire and sign-off
power), S1 at seed 1 was taken through the whole top flow with T23's floorplan and
settings (``make top THREADS=8`` on branch ``binner-onehot``, run S1-routed), and
sign-off ran on it (``signoff run signoff/psc.toml -j 4`` with its own output
folder). T23 was rebuilt from this commit's sources in the same way and gave its
recorded layout again (62,104 cells, 602,518 um2, 4.953 m of routed wire). Cells,
area, repeaters and wire by unit are from ``scripts/wire_classes.py --units`` on
``final.def``; power, timing and the top's wire are sign-off's figures.

.. list-table:: T23 against S1, routed (T23 from this commit, S1 from 45320b4)
   :header-rows: 1

   * - figure
     - T23
     - S1
     - change
   * - binner: cells
     - 36,465
     - 37,079
     - +1.7%
   * - binner: cell area (um2)
     - 349,386
     - 353,239
     - +1.1%
   * - binner: repeaters
     - 13,892
     - 13,746
     - -1.1%
   * - binner: routed wire (mm)
     - 2,225.3
     - 2,236.4
     - +0.5%
   * - top: cells
     - 62,104
     - 62,800
     - +1.1%
   * - top: cell area (um2)
     - 602,518
     - 606,581
     - +0.7%
   * - top: repeaters
     - 26,534
     - 26,416
     - -0.4%
   * - top: routed wire (sign-off, m)
     - 4.953
     - 5.005
     - +1.0%
   * - top: power, partitions not counted (mW, estimate)
     - 101.06
     - 103.91
     - +2.8%
   * - top: setup / hold slack in sign-off (ns)
     - +0.964 / +0.152
     - +0.718 / +0.160
     -

The power figures are estimates: each active SRAM is taken at 5 mW, since the SRAM
models are typical-only. Both were made by sign-off's power check in a build where
the partition had no sign-off run of its own, so the four partitions count as 0 mW.
T23's figure is from ``signoff run signoff/psc.toml --only power`` on the rebuilt
layout; S1's whole run and its own ``--only power`` run both read 103.91 mW. The
110.4 mW recorded for T23 in the release run matches 101.06 mW with the four
partitions at their recorded 2.336 mW each (101.06 + 4 x 2.336 = 110.40).

Routed, S1 is no smaller than T23: the binner has 1.7% more cells and 1.1% more area,
and its wire is 0.5% longer. Its 252 added flip-flops add clock-tree and register
power: summed from sign-off's table of instance power, the clock-tree cells draw
19.86 mW against T23's 17.85 mW, and the flip-flops 15.33 mW against 14.46 mW. The 3.4% less placed wire of the two placements did not survive routing.

S1's sign-off ended SIGNOFF FAIL with 27 checks passed. Three failed and lvs ended
in error, and none of them is on the binner's function:

* electrical: one pin over the slew limit at ss, an antenna buffer's input
  (``antbuf59673/A``, 0.5031 ns against 0.5 ns). The ECO stage of the flow did not
  repair it. It was not looked into, since S1 is not adopted.
* lvs (error) and levels (fail): this build had no sign-off run of the partition,
  so nothing shows the partition's GDS clean. In the release order the partition is signed off first.
* record: power and timed endpoints differ from T23's recorded figures, as they must
  for another netlist.

The bench (15 of 15), coverage, mutants (the four known survivors), gate-level
simulation, equivalence (equiv and rtl), slack, DRC and antenna checks passed on S1.

Outcome
-------

Three structures were tried, and none cut the binner's cells and wire by a clear
margin:

.. list-table::
   :header-rows: 1

   * - attempt
     - structure
     - binner cells / area / wire against T23
     - how measured
   * - 1
     - draft: registered one-hot selects, stage 2 split into a read and a write
     - -7% / not estimated / -13%
     - estimate from M1; the review found 12 faults
   * - 2
     - revised draft: the faults fixed, heads and tails in latch stores, next counts
       once per half
     - -12% / -11% / -19%
     - estimate from M1; its registered reads bounded by S2 at +1.3% / +1.8% / -2.2%
   * - 3
     - one-hot selects in place, no added cycle (S1)
     - +0.6% / +1.9% / -3.4% placed; +1.7% / +1.1% / +0.5% routed
     - built, bench passed, placed at two seeds, routed and signed off at seed 1

What sets the binner's size is fixed by the rules it keeps: 3,840 slot bits in scan
flip-flops, two lookups a cycle over every slot, the exact "most entries" and "most
spokes" searches, and the repeaters that its spread needs at the slow corner. The
reads that the drafts move hold about a quarter of the placed binner, and moving them
into registers did not shrink them. Release 1.0.1 therefore stays the release, with
``NUM_BINS`` at 48 and the placed totals of "Open bins against the block's size"
(66,064 at 32, 76,464 at 48, 81,321 at 56) unchanged. The congestion aim stays open
in ``signoff/pending``.

S1 was routed and signed off at seed 1 only (above); its slew miss was not fixed.
Not run on S2: the bench, since it is not a working design, and routing.
