Open bins against the block's size
==================================

The requirements give the block's size as about 73,000 cells as placed, four
partitions and the top together, and accept 32 to 56 open bins. ``NUM_BINS`` sizes
only the top (the binner's slot table), so we placed the top at 32, 48 and 56 bins
with the same flow and the same partition, and counted the standard cells of each
level after placement repair and detailed placement (stage 6). Fill, tap and decap
cells are not counted, and neither are the SRAMs or the partitions as instances of
the top. The counts come from the DEF's component list.

Runs B32, B48 and B56 share the flow of commit a6628f4. B32 is the placement of run
T18, B48 and B56 differ only in the parameter. The partition count is that of run E5,
which every variant instantiates four times.

.. list-table::
   :header-rows: 1

   * - run
     - ``NUM_BINS``
     - top, synthesized
     - top, placed
     - partition, placed
     - total placed (top + 4 partitions)
     - off 73,000
   * - B32
     - 32
     - 27,125
     - 47,012
     - 4,763
     - 66,064
     - -6,936
   * - B48
     - 48
     - 33,161
     - 57,412
     - 4,763
     - 76,464
     - +3,464
   * - B56
     - 56
     - 36,115
     - 62,269
     - 4,763
     - 81,321
     - +8,321

48 comes nearest, and it is the value that the plan gave, so ``NUM_BINS`` is 48 from
commit 0721fca on. About 24,000 of the top's placed cells at 48 bins are repeaters
and sizing added by timing-driven placement and repair (+87% of the synthesized
area), most of them on the buses that cross the L to the far partitions.

The per-level estimates of the requirements (14,000 cells a partition, 17,000 at the
top) do not hold. The partition has 4,245 cells synthesized and 4,763 placed, and
the top 33,161 synthesized and 57,412 placed. The specification now gives the
measured figures. Nothing was added to or removed from either level to move them.
