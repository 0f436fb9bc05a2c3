Nikawiy-PSC specification
=========================

Nikawiy-PSC converts polar radar spokes into a persistent 1024 x 1024 plan-position
image held in external frame-buffer memory. It works one 32 x 32 tile at a time.
Samples are binned by the tile they fall in, and each closed bin is merged into its
tile by one of four tile engines, which load the tile, decay it by the scans that
have passed since its last visit, max-merge the bin's entries and write it back.
The design is built in sky130 (sky130_fd_sc_hd cells and the kit's OpenRAM macros)
for 80 MHz at the slow corner (ss, 1.60 V, 100 C).

This document is the plan. The ports and registers seen by software and by the
integration team are in "Nikawiy-PSC interface", with every ordering rule.

Image and memory layout
-----------------------

Pixels are 8-bit intensities. The image is 1024 x 1024 pixels, split into 32 x 32
tiles of 32 x 32 pixels.

.. list-table::
   :header-rows: 1

   * - item
     - encoding
   * - tile number (10 bits)
     - ``{y[9:5], x[9:5]}``
   * - pixel offset in a tile (10 bits)
     - ``{y[4:0], x[4:0]}``
   * - pixel word in a tile (8 bits, 4 pixels)
     - ``{y[4:0], x[4:2]}``, pixel ``x[1:0]`` in bits ``8*x[1:0]+7 : 8*x[1:0]``
   * - frame-buffer beat in a tile (7 bits, 8 pixels)
     - ``{y[4:0], x[4:3]}``, word ``{y, x[4:3], 0}`` in bits 31:0 and word ``{y, x[4:3], 1}`` in bits 63:32
   * - 8 x 8 block in a tile (4 bits)
     - ``{y[4:3], x[4:3]}``; block ``b`` holds beats ``{b[3:2], r[2:0], b[1:0]}`` for ``r`` = 0 to 7
   * - frame-buffer beat address ``fb_req_addr[31:3]``
     - ``{FB_BASE[31:20], tile[9:0], beat[6:0]}``

The image therefore occupies 1 MiB at a 1 MiB aligned base, tile after tile, and a
tile is 128 consecutive beats.

Each pixel SRAM holds two tile buffers: buffer ``b`` word ``w`` is at address
``{b, w[7:0]}``.

Spokes and scans
----------------

A spoke is a header beat (``spoke_first`` = 1, azimuth in ``spoke_data[11:0]``,
bits 15:12 ignored) followed by sample beats. The last beat of a spoke has
``spoke_last`` = 1. A header with ``spoke_last`` = 1 is a spoke without samples.
Sample beat ``k`` of a spoke carries samples ``n = 2k`` in ``spoke_data[7:0]`` and
``n = 2k + 1`` in ``spoke_data[15:8]``. Sample ``n`` is range cell ``n``, one pixel
of range per cell. Samples with ``n`` above 2047 are dropped. A sample beat that
arrives without a header (after a core reset, or a beat after ``spoke_last``) is
dropped, and so is every beat up to the next header.

Azimuth 0 is north (up in the image) and azimuth rises clockwise, 4096 counts to
the turn.

Scan counting
~~~~~~~~~~~~~

The scan number ``scan`` is 8 bits and wraps. It is 0 after a core reset. For each
accepted header with azimuth ``a`` and the previous header's azimuth ``p``:

* the first header after a core reset only sets ``p``;
* if ``p - a > 2048`` (a fall of more than half a turn) and the rise flag is clear,
  ``scan`` increments and the header's spoke belongs to the new scan;
* if ``p - a > 2048`` and the rise flag is set, the flag is cleared and no scan is
  counted;
* if ``a - p > 2048`` (a rise of more than half a turn, a step back across north),
  the rise flag is set.

The differences are plain integers, not taken modulo a turn. The decision is made
when the header is accepted at the port, and ``scan`` increments when that header
leaves the input FIFO, so the coordinate generator and the binner see the new scan
from that spoke's first sample on. So jitter at any azimuth, north included, counts
no extra scan. The sequence
1000, 1002, 1001, 1003 counts none, and 4094, 4095, 0, 4095, 0, 1 counts exactly
one. The rise flag is cleared by a core reset.

Coordinates
~~~~~~~~~~~

The step vector ``(sx, sy)`` is computed from the azimuth by a 16-iteration
rotation-mode CORDIC in exact integer arithmetic (signed values, ``>>>`` is an
arithmetic shift):

* ``q = a[11:10]``, ``z = {a[9:0], 8'b0}`` (angle within the quadrant, in units of
  a quarter turn / 2\ :sup:`18`), ``x = 39797``, ``y = 0``.
* For ``i`` = 0 to 15: if ``z >= 0`` then ``x, y, z = x - (y >>> i), y + (x >>> i),
  z - ATAN[i]``, else ``x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN[i]``.
* ``ATAN`` = 131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81,
  41, 20, 10, 5.
* Then ``c = x`` and ``s = y`` approximate 65536 cos and 65536 sin of the angle
  within the quadrant (error under 9 counts), and by quadrant:

  ===  ======  ======
  q    sx      sy
  ===  ======  ======
  0    s       -c
  1    c       s
  2    -s      c
  3    -c      -s
  ===  ======  ======

Twenty bits are enough for ``x``, ``y`` and ``z`` at every step. Sample ``n`` lies at
``X = 512*65536 + 32768 + n*sx`` and ``Y = 512*65536 + 32768 + n*sy``, and its pixel is
``x = X >>> 16``, ``y = Y >>> 16``. A sample with ``x`` or ``y`` outside 0 to 1023 is
outside the image: it makes no entry and touches no tile.

The widening span is ``w = min(3, n >> 8)``. An entry paints the pixels from
``x - w`` to ``x + w`` that lie in the sample's own pixel word, that is byte lanes
``max(x[1:0] - w, 0)`` to ``min(x[1:0] + w, 3)``. Extending to both sides means that a
pixel between two spokes always shares a word with a painted neighbour.

Entries and bins
~~~~~~~~~~~~~~~~

A sample in the image touches its tile. If its value is at or above the video
threshold it also makes an entry:

============  ========================================
bits          field
============  ========================================
9:0           pixel offset ``{y[4:0], x[4:0]}``
17:10         intensity (the sample value)
19:18         span ``w``
31:20         zero
============  ========================================

Entries are gathered in bins, one open bin per touched tile, at most ``NUM_BINS``
open. The parameter accepts 32 to 56 and is set to 48. The block's size is about
73,000 placed cells, four partitions and the top together. Placed, the top has
47,012, 57,412 and 62,269 cells at 32, 48 and 56 bins and the partition 4,763, so 48
comes nearest (76,464). The open-bin table, with two lookups a cycle over every
slot, is most of the top. Every bin belongs to exactly one scan: a sample of a later scan that
touches a tile whose open bin belongs to an earlier scan closes that bin (as
passed) and opens a new one. This keeps the image independent of when bins close.

A bin holds its entries in two halves: sample 0 of every beat goes to bin SRAM 0
and sample 1 to bin SRAM 1, so each bin SRAM takes at most one write a cycle. Each
half is a chain of 16-entry chunks (32 chunks in each SRAM, address
``{chunk[4:0], index[3:0]}``), taken from a free list only when the half has an
entry for it. A bin also keeps a 16-bit mask of the blocks its entries touch, its
tile, its scan and a count of spokes since it was last touched.

A bin is closed:

* as full, when a half has 8 chunks (128 entries) and needs another;
* as full, when open bins hold more than 28 of an SRAM's 32 chunks (fewer than 4
  left for them): the bin with the most entries in that SRAM goes first, one bin at
  a time until the mark is met again. Chunks already closed and waiting for the
  scheduler do not count, since they return on their own;
* as passed, when ``max(PASS_SPOKES, 1)`` headers have been accepted without a
  sample that touches its tile. Due bins close one at a time, oldest first, so one
  can close a few cycles after it is due;
* as passed, when a sample of a later scan touches its tile;
* as passed, when a sample touches a tile with no open bin and no slot is free:
  the bin with the most spokes since it was last touched (the lowest slot among
  equals) is closed and its slot taken at once.

A bin closed as full, or as passed by a later scan, is reopened in place at once,
keeping its slot and tile. Two samples of one beat in one tile share one bin and
write one entry to each SRAM. Two samples of one beat in two new tiles open two bins
in the same cycle. A beat whose two samples each need a bin closed first is split,
sample 0 going a cycle ahead. The binner keeps a two-entry queue of closed bins in
front of the scheduler. An entry is written to its bin SRAM before the closed bin can be seen by the scheduler.

Bins of one tile enter the queue in the order they closed. A bin that closes in the
background (passed by its header count, or the bin with most entries while an SRAM
is low) leaves its slot at once and waits in the background register, so a later
bin of the same tile can open and close behind it. The background register
therefore takes a free queue place before any close that the binner's second stage
holds, and the second stage waits. A bin is open for at most one scan plus
``max(PASS_SPOKES, 1)`` headers after its last touch, which is at most 128 scan
starts.

Visits
~~~~~~

The scheduler takes closed bins in the order they leave the queue. For each it reads
the tile's age ``last`` (the scan of its last visit) from the tile-age SRAM and
computes ``elapsed = bin_scan - last`` (8 bits, wrapping). A bin is never older than
its tile's age and an age is never 256 scans old (below), so ``elapsed`` is the
number of scans since the last visit, 0 to 255.

=========================  ===========================================================
case                       visit
=========================  ===========================================================
elapsed > 0                full: load all 128 beats, decay by ``elapsed * DECAY_STEP``,
                           merge, store all 128 beats; the age becomes ``bin_scan``
elapsed = 0, entries       partial: load, merge and store the 8 beats of each block in
                           the mask, no decay
elapsed = 0, no entries    no visit; the bin's chunks (none) and slot are freed
=========================  ===========================================================

A background walk looks at every tile's age in turn, while no closed bin waits in
the queue. It waits while the tile is busy in an engine. It leaves a tile alone, and
comes back to it on its next round, while the tile has a bin anywhere between the
binner's first stage and the scheduler (open, in the background register, closing in
the second stage or in the queue), since that bin's visit sets the age. Otherwise, with ``w`` the scan of the spokes in the binner's first stage
when the walk looks, a tile with ``w - last >= 128`` gets a decay-only full visit with
``elapsed = w - last``, and its age becomes ``w``. A bin that opens after the look
belongs to scan ``w`` or a later one, so no bin is older than the age that the walk
leaves.

Ages never wrap, because a round of the walk may span at most 32 scan starts. A
header that would start a later scan waits at the head of the spoke FIFO until the
round ends, and ``spoke_ready`` falls once the FIFO is full. A round takes 4,096
cycles (four a tile) and about 256 more for each tile that it visits, so scans wait
while 32 of them take less than a round: scans shorter than about 128 cycles on
average, and up to about 8,300 cycles while every tile is 128 scans old. The bound
follows from three figures:

* A tile without a bin is looked at again within 64 scan starts of its last look, so
  its age is at most 127 + 64 = 191 scans behind at a look.
* A bin is open for at most 128 scan starts after its own scan (see "Entries and
  bins") and closes within one more. It then waits at most 32 more until its visit,
  because the walk stops while a closed bin waits. The walk cannot pass its tile while
  the visit is in an engine, so the tile is looked at within 64 scan starts of the
  dispatch.
* So a bin's ``elapsed`` and the age that the walk reads are at most
  129 + 32 + 64 = 225 scans, under 256.

A round of 16 scan starts would leave more margin, but the late change's testbench
run ``floor`` (128 scans of three headers each) then overruns its watchdog.

Age lookups and updates are made one at a time, in order, and a lookup of a tile
whose update is still in flight sees the new age. A walk visit and a bin's visit of
one tile therefore never decay the same scans twice.

A tile is never dispatched while an earlier visit of the same tile is in an engine
or its write-back is still in the frame-buffer arbiter. The arbiter reports pending
writes for each engine and buffer, so a finished visit frees its tile even while the
same engine stores its other buffer. Because the memory
completes requests in order, a load always sees the previous visit's write-back.

Decay of a pixel ``p`` by ``d = elapsed * DECAY_STEP`` (a 16-bit product) is
``max(p - d, 0)``. Merging an entry sets each painted pixel to the larger of its value
and the entry's intensity. Decay composes (decaying by ``d1`` and then ``d2`` equals
decaying by ``d1 + d2``), and merges commute, so the image after a set of spokes is
fully determined by the spokes, the configuration, the scan in which each tile was
touched and the scans at which the walk visited it.

Reference result
~~~~~~~~~~~~~~~~

The reference model (``tb/psc_model.sv``) computes the image as follows, and the
testbench compares every frame-buffer beat with it once the design is idle:

* For each tile keep ``last`` (0 after a core reset) and its 1024 pixels (the
  frame-buffer contents when the model starts or after a core reset).
* Process spokes in order. For each sample in the image, when the tile is first
  touched in scan ``s`` with ``s != last``, decay the tile by ``(s - last) *
  DECAY_STEP`` and set ``last = s``. Then, if the sample makes an entry, merge it.
* At the end, a tile with ``scan - last >= 128`` has been decayed by the background
  walk at a scan ``w`` from ``last + 128`` on. Decay it by ``(w - last) * DECAY_STEP``
  and set ``last = w``, and repeat while ``scan - last >= 128``. ``w`` depends on the
  walk's timing, so any such ``w`` is accepted, one for the whole tile.

The model ignores bin boundaries because, by the rules above, they do not change
the result.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
   * - clocks and resets
     - ``clk``, ``rst_n``, ``hclk``, ``hresetn``
     -
   * - spoke stream (valid/ready)
     - ``spoke_valid``, ``spoke_ready`` (out), ``spoke_first``, ``spoke_last``, ``spoke_data[15:0]``
     - ``clk``
   * - frame-buffer requests (valid/ready)
     - ``fb_req_valid`` (out), ``fb_req_ready``, ``fb_req_write`` (out), ``fb_req_addr[31:3]`` (out),
       ``fb_req_wdata[63:0]`` (out)
     - ``clk``
   * - frame-buffer read responses (valid/ready)
     - ``fb_rsp_valid``, ``fb_rsp_ready`` (out), ``fb_rsp_rdata[63:0]``
     - ``clk``
   * - AHB-Lite slave
     - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``, ``ahb_hreadyout`` (out), ``ahb_hresp`` (out),
       ``ahb_hrdata[31:0]`` (out)
     - ``hclk``
   * - interrupt
     - ``irq`` (out)
     - ``hclk``
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in[20:0]``, ``scan_out[20:0]`` (out)
     -

Frame-buffer requests are single 64-bit beats with no write response. Read data
returns in request order, and the memory completes requests in the order it accepted
them. The memory side is in the core reset domain: when ``rst_n`` is asserted it
discards every request it has accepted and every response not yet delivered.

Top-level units
---------------

.. list-table::
   :header-rows: 1

   * - unit
     - role
   * - ``psc_spoke_in``
     - skid buffer and 32-beat FIFO, header decode, scan counting, dropping of beats
       without a header
   * - ``psc_coord``
     - iterative CORDIC (16 cycles a header, overlapped with the previous spoke's
       samples), two positions a cycle, clipping, tile split, span, threshold
   * - ``psc_binner``
     - open-bin table, two lookups a cycle, chunk allocation and link tables, closing
       rules, bin SRAM writes
   * - ``psc_scheduler``
     - closed-bin queue, tile-age lookup, update, clear and walk, descriptors, engine
       selection, bin SRAM reads and entry streams
   * - ``psc_fb_arbiter``
     - port registers, round robin over the engines' requests, write packing, read
       credits, response routing
   * - ``psc_ahb_regs``
     - AHB-Lite slave, registers, configuration transfer to the core, interrupt
   * - wrappers
     - ``psc_sram_512x32``, ``psc_sram_1024x8``, ``psc_clock_gate``, ``psc_sync``,
       ``psc_reset_sync``

Binner to scheduler
~~~~~~~~~~~~~~~~~~~

=====================  ====  ===================================================
signal                 dir   meaning
=====================  ====  ===================================================
``close_valid``        out   a closed bin is offered
``close_ready``        in    the scheduler takes it
``close_tile[9:0]``    out   tile
``close_scan[7:0]``    out   scan of the bin
``close_mask[15:0]``   out   blocks touched by entries
``close_head0[4:0]``   out   first chunk of half 0
``close_count0[7:0]``  out   entries in half 0 (0 to 128)
``close_head1[4:0]``   out   first chunk of half 1
``close_count1[7:0]``  out   entries in half 1
``link_chunk0[4:0]``   in    chunk whose successor is asked for in SRAM 0
``link_next0[4:0]``    out   its successor (combinational read)
``link_chunk1[4:0]``   in    the same for SRAM 1
``link_next1[4:0]``    out
``free0_valid``        in    a chunk of SRAM 0 is read out and returns to the free list
``free0_chunk[4:0]``   in
``free1_valid``        in    the same for SRAM 1
``free1_chunk[4:0]``   in
=====================  ====  ===================================================

The binner owns port 0 (write) of both bin SRAMs and the scheduler owns port 1
(read). ``psc_spoke_in`` gives ``scan[7:0]`` to the binner and the scheduler.

Bin SRAM reads
~~~~~~~~~~~~~~

The scheduler keeps a read position (chunk, index and entries left) in both halves
of each engine's visit. The positions of an engine are loaded from the visit's
record when its ``entry_ready`` rises, and the engine's reads can start in the next
cycle, because the read address comes from the selection below without a register.

In every cycle each read port reads for a different engine:

* Only an engine with entries left in the port's half can be chosen.
* Engines are ranked by the entries left in both halves, fewest first, so that
  visits end early and their engines can take the next one. The ranking is
  registered and lags the counts by one cycle.
* The best pair that keeps both ports reading is taken, and a single engine reads
  only where no pair exists. Where the first engine of a pair could use either
  port, it takes the one of its larger half.

A chunk returns to the free list in the cycle after its last read, and the next
chunk of a half is taken from the link table in the cycle that reads index 15.

Configuration in the core
~~~~~~~~~~~~~~~~~~~~~~~~~

``psc_ahb_regs`` gives the core ``cfg_valid`` (the core holds a configuration),
``cfg_fb_base[11:0]``, ``cfg_threshold[7:0]``, ``cfg_decay_step[7:0]``,
``cfg_alarm_level[7:0]`` and ``cfg_pass_spokes[7:0]``, all in the ``clk`` domain and
constant between transfers. ``spoke_ready`` is low while ``cfg_valid`` is low.

Tile engine partition
---------------------

``psc_engine`` has no parameters. Its ports, in pin groups:

.. list-table::
   :header-rows: 1

   * - group
     - ports (direction seen from the partition)
   * - clock, reset, test
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
   * - ``desc_`` (in, valid/ready)
     - ``desc_valid``, ``desc_ready`` (out), ``desc_tile[9:0]``, ``desc_buffer``,
       ``desc_full``, ``desc_mask[15:0]``, ``desc_elapsed[7:0]``, ``desc_step[7:0]``,
       ``desc_count0[7:0]``, ``desc_count1[7:0]``, ``desc_alarm_level[7:0]``
   * - ``entry_`` (in)
     - ``entry_valid``, ``entry_data[31:0]``, ``entry_ready`` (out)
   * - ``done_`` (out)
     - ``done_valid``, ``done_buffer``, ``done_tile[9:0]``
   * - ``fb_`` requests (out, valid/ready)
     - ``fb_req_valid``, ``fb_req_ready`` (in), ``fb_req_write``, ``fb_req_buffer``,
       ``fb_req_word``, ``fb_req_beat[6:0]``, ``fb_req_wdata[31:0]``
   * - ``fb_`` responses (in) and credits (out)
     - ``fb_rsp_valid``, ``fb_rsp_rdata[31:0]``, ``fb_rsp_credit`` (out)
   * - ``pix_`` (out, and ``pix_dout1`` in)
     - ``pix_csb0``, ``pix_web0``, ``pix_wmask0[3:0]``, ``pix_addr0[8:0]``,
       ``pix_din0[31:0]``, ``pix_csb1``, ``pix_addr1[8:0]``, ``pix_dout1[31:0]``

Descriptors
~~~~~~~~~~~

A descriptor is taken when ``desc_valid`` and ``desc_ready`` are both high.
``desc_ready`` is registered. It is high only while a free tile buffer is left
after every descriptor already taken, so with one buffer free it is high at most
every other cycle. The scheduler
chooses the buffer (it alternates for each engine) and keeps the tile of each
engine's two buffers until the visit's ``done_`` pulse. ``desc_full`` selects a full
visit (128 beats, decayed) or a partial one (blocks in ``desc_mask``).
``desc_count0 + desc_count1`` entries follow on ``entry_``. ``desc_alarm_level`` is
the guard-zone alarm level and is not read by the frozen design.

Visits run in the order their descriptors were taken. For each: load, then merge
(skipped with no entries), then store. Load writes and store reads of two visits can
run together, since they use different ports and buffers. A merging engine uses
both pixel ports every cycle, so it issues no load read while merging.

Entries
~~~~~~~

``entry_ready`` rises when a visit with entries is fully loaded and falls in the
cycle after its last entry arrives. From then on it is low for at least one cycle
before the next visit's entries may be sent. While it is high the engine takes one
entry in every cycle that ``entry_valid`` is high, so the top may send without
waiting for a handshake. The scheduler starts a visit's entries only after it has
seen ``entry_ready`` rise for that visit, and sends exactly the visit's count.

Merge pipeline
~~~~~~~~~~~~~~

========  ================================================================
edge      step
========  ================================================================
0         bin SRAM read address captured (scheduler)
1         bin SRAM read data captured by the scheduler
2         stream register (top)
3         pipeline register near the far engines (top, every engine)
4         partition input register
5         pixel read address captured on port 1
6         pixel read data captured in the first flop after the boundary
7         merge result registered (write stage)
8         pixel write captured on port 0
========  ================================================================

The read for an entry at edge 5 misses the writes of the three entries ahead of it
(captured at edges 6, 7 and 8 of their own, the last at the same edge as the read,
which the SRAM leaves undefined). The merge stage therefore compares the entry's
word with the write stage and two history registers holding the last three
entries' words and results, and takes the youngest match as the old value.
The word compares are registered one cycle early, so only the select, the byte-wise
max and the loop back to the write stage lie in the merge stage, and entries to one
word retire every cycle.

Frame-buffer side of the engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Requests carry 32-bit words. A read is one request per beat (``fb_req_word`` = 0).
A write is two requests for one beat, word 0 then word 1, with the same beat index
and buffer. The arbiter adds the tile of (engine, ``fb_req_buffer``) to the beat
index. Read data returns, in request order, as two words on ``fb_rsp_`` (word 0
first). The engine has a response buffer of 16 beats, and the arbiter grants a read
only against one of its 16 credits; each ``fb_rsp_credit`` pulse returns one. An
engine drains one word a cycle, half a beat, so 16 credits keep a load at full rate
while the round trip of a read (memory latency plus about 11 cycles of registers in
the arbiter, the top and the engine) is within 32 cycles.
``done_valid`` pulses when the last store word has been accepted. The scheduler
counts the tile as busy until the arbiter holds no more of that engine's writes.

Decay
~~~~~

``psc_engine_decay`` computes ``max(p - elapsed * step, 0)`` on the 4 pixels of each
loaded word of a full visit. The decision to decay lies only in this unit. The late
change adds a floor: a pixel at or above ``desc_alarm_level`` ends at no less than
that level.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
   * - ``u_bin_sram0``, ``u_bin_sram1``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - bin entries; port 0 written by the binner, port 1 read by the scheduler
   * - ``u_age_sram``
     - sky130_sram_1kbyte_1rw1r_8x1024_8
     - last visited scan of each tile; port 0 written (clear, update), port 1 read
       (lookup, walk) by the scheduler
   * - ``u_pix_sram0`` to ``u_pix_sram3``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - two tile buffers of engine ``k``; port 0 written, port 1 read by it

Read data is valid only after the falling edge and is captured by the next rising
edge. After a core reset the scheduler writes 0 to all 1,024 ages (1,024 cycles,
``spoke_ready`` low meanwhile), and the free lists are rebuilt in registers. Nothing
depends on the contents of any SRAM at power-up.

Throughput
----------

The spoke port takes one beat (two samples) in every cycle while both bin SRAMs
have a free chunk and no scan start waits for the walk's round. The engines together
retire up to two entries a cycle, one from each bin SRAM read port, while at least
three of them hold loaded tiles with unread entries, except in the cases listed at
the end of this section. The frame-buffer port carries one request beat a cycle,
reads and writes together. The sustained rate is bounded by the bin storage and the
frame-buffer port together, as follows.

* A spoke that reaches the image edge touches 16 tiles along an axis and up to 32
  near a diagonal, 23 on average over a turn, and 575 of its samples lie in the
  image on average (counted from the coordinate rules above over all 4,096
  azimuths).
* The open bins of the tiles under the current spokes share 1,024 entries of bin
  storage, so bins close at about 1,024 / 16 = 64 entries. With 23 tiles open and
  part-filled chunks they close nearer 45 entries.
* A full visit moves 256 beats whatever its entry count. Every tile in the image
  gets one full visit per scan, its first visit in the scan or a walk visit.
* A partial visit moves 16 beats per touched block. A spoke crosses 4.7 of a
  tile's 16 blocks on average (weighted by samples) and the next spokes cross nearly
  the same ones, so a bin's partial visit moves about 5 blocks, 80 beats. That is
  1.25 beats an entry for 64-entry bins and 1.78 for 45-entry bins.

For the derivation a scan is 4,096 spokes of 724 samples (out to the image
corners), 363 cycles a spoke at two samples a cycle. We count every entry at the
partial cost, which slightly overstates the load because the first bin of a tile in
a scan rides on its full visit.

==================================================  ============  ============
figure (4,096 spokes of 724 samples per scan)       64-entry bin  45-entry bin
==================================================  ============  ============
cycles per scan at two samples a cycle              1,486,848     1,486,848
full visits per scan (1,024 x 256 beats)            262,144       262,144
samples in the image per scan (4,096 x 575)         2,355,200     2,355,200
share at or above the threshold, two samples/cycle  42%           29%
full density: port beats per scan                   3,206,144     4,449,166
full density: samples accepted per cycle            0.93          0.67
full density: entries retired per cycle             0.73          0.53
==================================================  ============  ============

With 2,048 spokes per scan the full visits take 35% of the port instead of 18%,
and the share falls to 33% (64-entry bins) and 23% (45-entry bins). Full density
then sustains 0.86 and 0.63 samples a cycle. Had every visit been full, full
density would sustain only 64 / 256 = 0.25 entries a cycle.

These figures are the port's bound averaged over a turn: 23 tiles a spoke, 4.7
blocks a partial visit and bins of 45 to 64 entries. By that bound two samples a
cycle hold at full range while a quarter to two fifths of the samples in the image
are at or above the threshold, depending on the bin size and the spokes per scan,
and full density sustains 0.6 to 0.9 samples a cycle. A scene with at most 20% of
its samples in the image at or above the threshold is within the averaged bound in
every case above. The design falls short of it on the workload's scene, a little
near the axes and far near the diagonals (see the end of this section).

Two entries a cycle need two engines that can each take an entry from a different
half. An engine takes one entry a cycle and each half lies in its own bin SRAM, so
the scheduler pairs the read ports with engines anew in every cycle (see "Bin SRAM
reads"). With three engines loaded, one of them is nearly always free to read from
the half that the other two leave idle. A cycle is lost only where fewer than two
of them can be read from different halves:

* Every entry left lies in one half.
* A third engine's ``entry_ready`` rises while the other two have nothing left to
  read. Its reads start in the next cycle.
* An engine has had its last read. Its last entry reaches the partition four
  cycles later and ``entry_ready`` falls two cycles after that, so the engine
  cannot be read for at least seven cycles (last read in cycle t, the next
  visit's first read in cycle t + 8 at the earliest).
* An engine has loaded its tile but has not yet raised ``entry_ready``, because
  its previous visit is still merging or its load is still being written.

The engines are never the bound while a load runs at full rate (see
"Frame-buffer side of the engine"). A full visit then holds an engine for about
E + 256 cycles for E entries, because loads and stores of two visits overlap and loads stop
while it merges. Four engines therefore finish a 64-entry full visit every 80 cycles
against the port's one per 256 cycles. A 5-block partial visit holds an engine for
about E + 80 cycles, which gives 1.8 entries a cycle from four engines against the
port's 0.8.

The bound follows from the share of the port left for partial visits. A scene of S
spokes of B sample beats per scan that touches T tiles in each scan spends
256 T / (S (B + 1)) of the port on full visits, and the rest carries partial visits at
1.25 to 1.78 beats an entry. A short scan therefore lowers the bound: 512 spokes of
128 beats touching 200 tiles spend 78% of the port on full visits and sustain only 6
to 9% of the samples at or above the threshold.

The testbench's workload run is a stated scene within this bound, long enough to
cycle the bin storage many times. It prints ``FIGURE samples_per_cycle``, the samples
accepted per cycle in which a sample beat was offered. Its 192 spokes run from
azimuth 3,968 across north to 254, where a spoke crosses the fewest tiles.

There the bin storage binds before the port does. On these 192 spokes (2,048 spokes
a turn of 724 cells, 19.65% of the samples in the image at or above the threshold)
the design accepts 1.861 samples a cycle in both grades (run R21), against the
requirement's two, while the port carries 0.59 beats a cycle.
About 20 bins are open at a time and they close at 48.5 to 50.0 entries on average
(both halves). Each open half keeps a part-filled last chunk, so the open bins fill
only 60% of the 26 to 28 chunks that they hold in each bin SRAM, and a closed bin
keeps its chunks until its engine has loaded the tile and read them. Every stalled
beat is a wait for a free chunk (``runs/binner_rate.rst``, run W0). Chunks of 8
entries reach two samples a cycle on these spokes but have not been laid out to
timing (run X1 there), nor run over a turn.

Near the diagonals a full-range spoke crosses up to 32 tiles. More open bins then
share the bin storage, so bins close smaller, and each entry costs more port beats.
The port becomes the bound and the rate falls far below the averaged bound. The
same scene over a whole turn reads as follows in windows of 64 spokes, in both
grades (runs D3 and D6, 18.6% to 20.3% of the samples at or above the threshold in
the windows given):

==============================================  ============  ==============  ==========
figure                                          near the      near the        whole turn
                                                axes          diagonals
==============================================  ============  ==============  ==========
samples accepted per cycle offered              1.83 to 1.93  1.19 to 1.26    1.571
frame-buffer port (beats a cycle)               0.58 to 0.63  0.95 to 0.96    0.80
bin size at close (mean entries, both halves)   50 to 59      22 to 26        35.7
partial visits (port beats an entry)            1.63 to 1.75  3.3 to 3.9      2.54
full visits in 64 spokes                        23 to 30      40 to 46        1,007 a turn
==============================================  ============  ==============  ==========

Near the axes are the window after north and the two on either side of azimuth
1,024, 2,048 and 3,072, near the diagonals the two on either side of 512, 1,536,
2,560 and 3,584, except the one at 1,408, which holds the rain cell (25.0%) and reads
1.14. The lowest group of 16 spokes reads 0.92 (azimuth 512, 21.9%). Every stalled
beat still waits for a free chunk, because closed bins keep their chunks while their
loads queue at the port.

A scene of partial visits alone (one scan, 724 samples a spoke, azimuth 100 to 916)
shows the same in windows of 25 spokes (runs D9 and D11). With 20% of the samples at
or above the threshold it reads 1.86 to 1.97 at azimuth 150 to 198 and 1.17 to 1.36
at 500 to 548 over 30 seeds, where the port carries 0.94 to 0.98 beats a cycle and
bins close at 18 to 24 entries against 44 to 49. With the windows moved on by 16
azimuth units, azimuth 516 to 564 reads 1.14 to 1.36 over the same seeds. At seed 1,
at azimuth 500 to 548, two samples a cycle still hold with 2% of the samples at or
above the threshold, while 5% reads 1.73, 10% 1.58, 15% 1.47 and full density 0.48;
other seeds were not run at these densities. So near the diagonals the design holds
two samples a cycle at full range only for scenes of a few percent, and a scene with
20% of its samples at or above the threshold, within the averaged bound above, takes
about 1.1 to 1.4 samples a cycle there, by seed and by where a window of 25 spokes
falls.

The merge rate is taken at the pins of the four partitions and counts bin SRAM
reads. An engine states that a visit's tile is fully loaded by raising
``entry_ready``, and an entry that it takes (``entry_valid`` with ``entry_ready``) was
read from its bin SRAM four edges earlier (edges 0 to 4 of the merge pipeline). An
engine therefore holds a loaded tile with unread entries in cycle t when its
``entry_ready`` was high in cycle t with a visit whose descriptor carried
``desc_count0 + desc_count1`` above zero, and that visit still has entries that it
takes after cycle t + 3. The entries read in cycle t are those taken in cycle t + 4.
Load words and entries belong to the oldest visit still waiting for them, because
visits run in the order their descriptors were taken. A cycle counts when at least
three engines hold such a tile, and the rate is the entries read in the counted
cycles over the number of those cycles. With two bin SRAM read ports it cannot exceed 2.0. The testbench prints it
as ``FIGURE entries_per_cycle`` for the workload run and
``FIGURE merge_entries_per_cycle`` for the merge run, where four dense tiles close
together.

Latency
-------

A bin entry reaches its pixel word 8 cycles (100 ns) after its bin SRAM read
address is captured, without contention. The stages are those of the merge
pipeline table above. The register at edge 3 is placed near the far engines. From
the scheduler in the inner corner the partitions' pins are about 1.3 mm (engine 1)
to 2.5 mm (engine 3) away, and a buffered wire costs about 0.5 ns per mm at the slow
corner. With contention an entry also waits for its engine's ``entry_ready`` and for
a free bin SRAM read port.

Clocks, resets and modes
------------------------

=========  ==========  ===========================================================
clock      period      domain
=========  ==========  ===========================================================
``clk``    12.5 ns     everything but the AHB slave
``hclk``   20 ns       AHB slave, registers, interrupt; asynchronous to ``clk``
=========  ==========  ===========================================================

In ``shift`` mode both clocks run at 40 ns with ``scan_en`` and ``test_mode`` at 1.
Setup uncertainty is 0.35 ns and hold uncertainty 50 ps in both modes, with 5% OCV.

``rst_n`` is asserted asynchronously and released through ``psc_reset_sync``. Each
partition gets it through one more register placed near it. ``hresetn`` resets the
AHB slave directly and is timed as an input on ``hclk``. Every asynchronous reset is
forced inactive by ``test_mode`` at its point of use, after any register that scan
can load.

A core reset alone drops ``spoke_ready`` and ``fb_rsp_ready``, discards bins, visits
and beats in flight, clears the tile-age SRAM and the scan count, and asks for the
configuration again. The AHB registers keep their values. A fabric reset alone
returns the registers to their defaults, starts no transfer, and leaves the core's
configuration as it was. "Nikawiy-PSC interface", section "Resets", states both
exactly.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The fabric side keeps a held copy of the configuration in registers without reset,
a request flag and an acknowledge synchronizer without reset. A transfer becomes
pending when a configuration register (``FB_BASE``, ``THRESHOLD``, ``DECAY_STEP``,
``ALARM_LEVEL``, ``PASS_SPOKES``) is written or when the core asks (after its own
reset). A pending transfer starts only when the synchronized acknowledge is low. It
loads the held copy and raises the request. The core captures the held copy when it
sees the synchronized request high with its own acknowledge low, and raises the
acknowledge. The fabric drops the request on seeing it, and the core drops the
acknowledge on seeing the request low. The held copy changes only while request and
acknowledge are both low, so the core captures either the old or the new complete
copy, whatever reset falls in between.

The core captures only on a rising synchronized request. Its "request seen" flag
resets high and its acknowledge resets low, so a request still in the synchronizer
at a core reset is acknowledged without a capture, and the core takes the next
transfer. The fabric starts that transfer because the synchronized ``cfg_valid`` is
low, which is how the core asks.

A fabric reset clears the request flag and the pending state, so it starts no
transfer. A request cut by the reset can still be captured by the core for two of
its cycles. The fabric side therefore loads the held copy no earlier than the third
``hclk`` edge after ``hresetn`` rises.

CFG_SYNCED after a cut transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``STATUS.CFG_SYNCED`` compares the registers with the held copy, not with the core's
copy::

   synced = !request & !acknowledge_sync & !dirty & valid_sync & (held_copy == register_copy)

The held copy is loaded when a transfer starts and has no reset, so after a fabric
reset it holds the values of the last transfer started, whether the core took them
or not. Since release 1.0, ``CFG_SYNCED`` therefore reads 1 after a fabric reset
whenever that transfer carried the reset values, even if the reset cut it.

Take a core that holds ``THRESHOLD`` = 0x20 with the other four registers at their
reset values. A write of ``THRESHOLD`` back to its reset value (0x10) starts a
transfer, which loads the held copy and raises ``request``. A fabric reset then cuts
the transfer before the core captures it.

* The core keeps the values of its last completed transfer and runs on with
  ``THRESHOLD`` = 0x20.
* The reset clears ``request`` and ``dirty``. The core never raised its acknowledge,
  so ``acknowledge_sync`` is 0, and ``valid_sync``, which has no reset, stays 1. The
  registers return to their reset values, which equal the held copy, so
  ``CFG_SYNCED`` reads 1 from the release of ``hresetn`` on. It stays 1, because no
  transfer starts until a configuration register is written or the core asks after
  a reset of its own.
* ``IRQ_STATUS.CFG`` (release 1.1) is not set. Its history registers also read 1
  after the reset, and a fabric reset makes no rise.

A transfer is cut in this sense only if the core has not sampled ``request``. A fabric
reset can also fall inside the handshake, after the core has taken the values and
raised its acknowledge. The reset clears ``request`` at once. The core's request
synchronizer takes the 0 at the first ``clk`` edge and passes it on at the second, and
the acknowledge drops at the third, at most 37.5 ns after ``hresetn`` falls (earlier
if the fabric had already dropped ``request``). ``acknowledge_sync`` follows at the
second ``hclk`` edge after that, so it is 0 at most 3 × 12.5 + 2 × 20 = 77.5 ns after
``hresetn`` falls. The worst case is a reset that falls just after a ``clk`` edge and
2.5 ns after an ``hclk`` edge. Because three ``clk`` cycles are shorter than two
``hclk`` cycles, ``acknowledge_sync`` is 0 by the fourth ``hclk`` edge inside the reset
at the latest. The 2.5 ns left over must cover the delay from ``hresetn`` through
``request`` to its synchronizer, the acknowledge's clock-to-output delay and the setup
of the acknowledge synchronizer.

A fabric reset of at least four ``hclk`` cycles with both clocks running, as required
in "CFG interrupt", therefore ends with the acknowledge dropped and through its
synchronizer. The reset makes no rise of ``CFG_SYNCED``, and ``IRQ_STATUS.CFG`` is not
set by it. After the release ``CFG_SYNCED`` reads as after any fabric reset. It is 1
when the values that the core took are the reset values. Otherwise it is 0 until
software writes the configuration again, and the end of that transfer sets CFG.

Software that waits for the bit after a fabric reset writes the configuration, then
clears CFG by writing 1, and only then enables it. The write holds ``CFG_SYNCED`` at 0
through its own transfer, so no older rise can follow the clear. A shorter reset,
which this specification does not allow, can release with ``acknowledge_sync`` still
at 1. ``CFG_SYNCED`` then reads 0 at the release, and where the held copy equals the
reset values it rises once the acknowledge has crossed back, which sets CFG.

Had another register differed from its reset value when the cut transfer started,
the held copy would differ from the registers after the reset, and ``CFG_SYNCED``
would read 0 until the next write. In either case software must write the
configuration again after a fabric reset, while no spokes flow. A write to any
configuration register, whatever its value, starts a transfer of all five, so the
first write's transfer carries the reset values of the registers not yet written.

Registers
~~~~~~~~~

The register map and the slave's responses are in "Nikawiy-PSC interface", section
"Registers".

Partition budgets
-----------------

Each pin group of ``psc_engine`` has a budget in the partition's constraints,
relative to ``clk`` at the partition's pin. A signal between a top register and a
partition register gets 40% of the period on each side and 20% for top wire and
skew, so its input or output delay is 7.5 ns and the partition keeps 5.0 ns. The
longest such wire, from engine 0 to the frame-buffer arbiter, is about 3.1 mm, or
about 1.6 ns of the 2.5 ns share.

``pix_dout1`` is a half-cycle path. The SRAM drives it 6.25 ns after the rising
edge plus 0.53 ns clock to data at the pin's 27.6 fF capacitance limit (0.58 ns with
the 10% derate of the typical-only model), and the top wire adds about 1.2 ns, so it
arrives about 8.0 ns after the edge. That leaves about 3.7 ns inside the partition
after the uncertainty and the capture flop's setup, and the input buffer and the
first flop must sit at the pin. The model launches read data at the falling edge,
so timing against it never checks hold at the rising edge, when the data can change
as the SRAM starts its next cycle. A separate hold check from the rising edge at
each SRAM's clock pin to its capture flop, at ss and ff, covers this. Its first run
found the top's tree clocking a pixel SRAM 0.6 ns before its partition's capture
flops, so the partition also checks ``pix_dout1`` hold against a change 0.7 ns
before its own mean clock arrival, and its hold repair adds that delay inside.

The ``pix_`` outputs go straight to the SRAM's registered inputs, so the top side
has only wire (2.5 ns with skew) and the SRAM's setup (0.10 ns, 0.11 ns derated,
taken as 0.15 ns). ``din0`` and ``wmask0`` lie on the SRAM's far edge and travel
about 1.2 mm around the macro (0.6 ns), and still have a full cycle.

=================================================  =====  =============  =============  ============
pins                                               dir    max delay ns   min delay ns   inside ns
=================================================  =====  =============  =============  ============
``desc_valid`` and the descriptor fields           in     7.5            0              5.0
``desc_ready``                                     out    7.5            0              5.0
``entry_valid``, ``entry_data``                    in     7.5            0              5.0
``entry_ready``                                    out    7.5            0              5.0
``done_valid``, ``done_buffer``, ``done_tile``     out    7.5            0              5.0
``fb_req_valid`` and the request fields            out    7.5            0              5.0
``fb_req_ready``                                   in     7.5            0              5.0
``fb_rsp_valid``, ``fb_rsp_rdata``                 in     7.5            0              5.0
``fb_rsp_credit``                                  out    7.5            0              5.0
``rst_n``                                          in     2.5            0              10.0
``pix_dout1``                                      in     8.0            -0.70          3.7
``pix_csb0``, ``pix_web0``, ``pix_addr0``          out    2.65           0              9.85
``pix_csb1``, ``pix_addr1``                        out    2.65           0              9.85
``pix_din0``, ``pix_wmask0``                       out    2.65           0              9.85
=================================================  =====  =============  =============  ============

The delays of ``pix_dout1`` are given from the rising edge: the maximum is 1.75 ns
after the falling edge, and the minimum is the earlier of 0.30 ns after the falling
edge and 0.70 ns before the rising edge. ``rst_n`` comes from a register placed
beside the partition with no logic after it, so it arrives by 20% of the period and
leaves the rest to the reset tree and the recovery checks. The inside figures are before the 0.35 ns setup
uncertainty, except for ``pix_dout1``.

``scan_en`` and ``test_mode`` are constant in each mode (0 in ``func``, 1 in
``shift``), and ``scan_in`` and ``scan_out`` are budgeted in ``shift`` by the same
40/20/40 rule on the 40 ns period (24 ns each way).

The top's clock tree takes each partition's ``clk`` pin as a sink with the
partition's insertion delay, so the pixel SRAM's clock pins and the partition's
registers are clocked together and the budgets above hold at the pins.

Floorplan
---------

The outline is an L: a 2:1 rectangle of height H with its north-east quarter
notched out for the display controller. The inner corner is at (H, H/2). The west
arm is the H x H square on the left and the south arm the H x H/2 rectangle east of
it.

Partition and macros
~~~~~~~~~~~~~~~~~~~~

=======================  ===================  ==========================================
object                   size (um)            derivation
=======================  ===================  ==========================================
``psc_engine``           408.2 x 273.5        4,245 synthesized cells at 50% utilization,
                                              at 1.5:1 (planned as 664 x 443 from an
                                              estimate of 14,000 cells)
32 x 512 SRAM            683.1 x 416.5        macro (six: four pixel, two bin)
8 x 1024 SRAM            455.3 x 446.5        macro (tile age)
=======================  ===================  ==========================================

The partition carries its 89 ``pix_`` pins on its north edge and the other 206 pins
on its south edge (3.2 um pitch over 664 um).

Engines come in mirrored couples. In each couple the left partition is N with its
pixel SRAM FS directly north of it, and the right partition is FN with its pixel
SRAM S (R180). Either way ``dout1`` faces the partition in the same bit order,
``addr1[6:2]`` and ``csb1`` face the couple's shared channel, and port 0's address
and controls face outward. ``din0``, ``wmask0``, ``addr0[1:0]`` and ``addr1[8:7]`` are
on the SRAM's far edge.

Channels
~~~~~~~~

We size channels from their wire counts at about half of the routing tracks, which
leaves the rest to repeaters, power and the logic around them. Horizontal tracks
(met1, met3, met5) give 4.7 per um, so about 2.4 usable. Vertical tracks (met2,
met4) give 3.3 per um, so about 1.6 usable.

=============================  =====  ======  ==================================================
channel                        nets   width   derivation
=============================  =====  ======  ==================================================
pixel SRAM outer side          47     30 um   ``din0``, ``wmask0``, ``addr0``, ``csb0`` and
                                              ``web0``, at 1.6 per um
pixel SRAM far edge            40     30 um   ``din0``, ``wmask0``, ``addr0[1:0]`` and
                                              ``addr1[8:7]`` (17 um at 2.4 per um), kept at
                                              30 um for the macro's ring and margin
SRAM to partition              55     40 um   ``dout1`` runs straight across, and about 55 nets
                                              of the side channels turn along it (23 um at
                                              2.4 per um)
between the couple             16     40 um   both SRAMs' ``addr1[8:2]`` and ``csb1``, and the
                                              plain channel between the two partitions
bus strip under engine 2       360    150 um  engine 3's south-edge nets and most of engine
                                              2's own, at 2.4 per um
spine                          400    250 um  engines 0 and 1's ``fb_`` nets (156) south to the
                                              arbiter, engines 2 and 3's ``desc_``, ``entry_``
                                              and ``done_`` nets (232) south from the
                                              scheduler, at 1.6 per um
=============================  =====  ======  ==================================================

Plain channels between partitions are at most 40 um wide.

Placement
~~~~~~~~~

* Engines 0 and 1 fill the north end of the west arm, engine 0 to the west. Their
  SRAMs sit at the north edge and the partitions south of them.
* Engines 2 and 3 sit at the east end of the south arm, over the bus strip along
  the south edge that carries both engines' buses west to the spine.
* The spine runs north along x = H from the south edge to the inner corner, on the
  south arm's side. The frame-buffer arbiter and the port registers sit at its south
  end under the frame-buffer pins, and the scheduler at its north end in the inner
  corner.
* The bin SRAMs are stacked just west of the spine in N orientation, with a 40 um
  channel between them. Their write ports face the binner and their read ports the
  scheduler.
* The tile-age SRAM and the AHB block sit in the west arm east of engine 1. The AHB
  pins, ``hclk``, ``hresetn`` and ``irq`` are on the notch's inner vertical edge.
* The spoke port, the coordinate generator and the binner run from the west edge
  eastward to the bin SRAMs, in the west arm south of engines 0 and 1.
* ``clk``, ``rst_n`` and the frame-buffer pins are on the south edge, centred on
  x = H, and the test pins on the south edge west of them.

Die size
~~~~~~~~

The south arm sets H. From the notch's edge down it holds a 10 um margin, the
30 um far-edge channel, the 416.5 um SRAM, the 40 um channel, the 443 um partition
and the 150 um strip: 1,089.5 um, so H/2 is about 1,100 um and H = 2.2 mm. The die
is 4.4 x 2.2 mm with its north-east quarter notched, 7.26 mm2.

The same stack from the north edge puts engines 0 and 1 between y = 1,260 um and
the top, which leaves 1,260 um below them for the input path and the bin SRAMs. A
couple is 1,466 um wide (two 683.1 um SRAMs, the 40 um shared channel and two 30 um
outer channels), which leaves about 720 um east of engine 1 in the west arm and
about 470 um between the spine and engine 2 in the south arm.

The macros and partitions take 2.36 mm2, and the top's own cells at 48 bins about
0.63 mm2 placed (57,412 cells, repeaters included, run B48), so the die is set by the macros'
stacks and not by area.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

At RTL freeze the partition synthesizes to 4,245 cells and is laid out at 50%
starting utilization and 1.5:1 as 408.2 x 273.5 um (111,620 um2 of die), far below
the 664 x 443 um planned from 14,000 cells. This outline is fixed in the
partition's settings (die 408.175 x 273.46 um, core 2 um inside), so that a later
netlist keeps it. The top's outline is derived again from it,
with the channels that the layout uses (``flow/top/config``):

=============================================  ==========  ==================================
stack                                          length      parts (um)
=============================================  ==========  ==================================
south arm, north to south (sets H/2)           930 um      10 margin, 30 far edge, 416.5
                                                           SRAM, 50 SRAM to partition, 273.5
                                                           partition, 150 strip
west arm's lower half, bin stack (sets H/2)    1,018 um    10 margin, 416.5 bin SRAM 0, 104
                                                           bin channel, 416.5 bin SRAM 1, 70
                                                           corner passage
west arm, west to east at engines 0 and 1      2,062 um    10 margin, 30 outer channel, 683.1
(sets H)                                                   SRAM, 40 shared channel, 683.1
                                                           SRAM, 30 outer channel, 455.3
                                                           tile-age SRAM, 130 channel to the
                                                           notch
=============================================  ==========  ==================================

The partition no longer sets the die: the couples' width is the pixel SRAMs'. The
widest row is the west arm's at engines 0 and 1, 2,062 um, and the bin stack asks
for H of at least 2,036 um. H stays 2.2 mm, which leaves a 138 um passage between
engine 1's pixel SRAM and the tile-age SRAM for the wires between the AHB block,
the scheduler and engines 0 and 1; that passage's own need was not measured apart.
The die is the 4.4 x 2.2 mm rectangle less its 2.2 x 1.1 mm notch:

* H = 2,200 um, W = 2H = 4,400 um, inner corner at (2,200, 1,100) um;
* die area 1.5 H\ :sup:`2` = 7,260,000 um2 (7.26 mm2), core area inside the 10 um
  margin 7,128,400 um2 (the floorplan of run T16).

This outline is the goal on ``die_area_um2`` from RTL freeze on.

Power grid
----------

=============  ====================================================  =====================
level          grid                                                  static IR drop share
=============  ====================================================  =====================
partition      met1 rails and met4 straps, supply pins on met4;      1% per rail
               signals on met1 to met4
top            met4 straps over its own logic, met5 straps over the  2% per rail
               whole die joining the partitions' met4 pins and the
               SRAM rings; signals on met1 to met5
=============  ====================================================  =====================

The drop from the die's supply pins to a cell inside a partition is the top's drop
to the partition's met4 pins plus the partition's own, so the 3% limit per rail is
shared out as 2% at the top and 1% in the partition. The partition's share is small
because its current enters through met4 pins spread over its whole area. Each
active SRAM is taken at 5 mW (35 mW for all seven), an estimate, because the macros
have only typical models. The logic's power will be taken from the workload run's activity.

Clock trees
-----------

``clk`` enters at the south edge and is driven up the spine to a root at the inner
corner. From there one tree reaches the four partitions' ``clk`` pins, the seven
SRAMs' ``clk0`` and ``clk1`` pins and the top's registers. Each partition's ``clk``
pin is a sink with the partition's insertion delay, taken from its timing view, so
that the partition's registers are clocked with its pixel SRAM and with the top.
``hclk`` has its own small tree in the AHB block next to its pin.

Test
----

Full scan with muxed-D scan flops and clock gating through ``psc_clock_gate``
(sky130_fd_sc_hd__sdlclkp, test enable ``scan_en | test_mode``). The top has
``scan_in[20:0]`` and ``scan_out[20:0]``: bits 4k to 4k+3 are the chains of
``u_engine``\ k, bits 16 to 19 the top's core chains, and bit 20 the fabric chain.
``scan_out`` is tied low in the RTL and driven once the chains are stitched.

* Scan flops are swapped in after the floorplan, and the chains are stitched by
  location after global placement.
* A chain never mixes clock domains and never ends on the first stage of a
  synchronizer.
* Each partition has four chains between its own ``scan_in`` and ``scan_out``
  pins, and the top connects them straight to its ports.
* ``scan_en`` is driven through a buffer tree at each level.
* ``test_mode`` bypasses every asynchronous reset at its point of use and forces
  every clock gate on.

A scan shift simulation pushes a pattern through every chain, the partitions'
included.

RTL freeze
----------

The RTL is frozen from the first full pass of both levels (runs E5 and T16). From
then on an RTL change needs a reason from a report, a review or a failing test,
and its commit names that reason. The late change below is such a change.

Late change
-----------

The guard-zone change adds a floor in ``psc_engine_decay`` only. A pixel at or
above ``desc_alarm_level`` must not decay below that level in one visit:

* ``p < level``: the result is ``max(p - d, 0)`` as before;
* ``p >= level``: the result is ``max(p - d, level)``.

With ``ALARM_LEVEL`` at its reset value of 0 the floor changes nothing. For a
fixed level the floored decay still composes, so the reference result holds as long
as ``ALARM_LEVEL`` is not changed during a run. After the change the reference
model applies the same floor at every decay.

The top drives ``desc_alarm_level`` from the first RTL and the partition has the
pins from the first floorplan, unread until the change. The decay logic is placed
with free space around it, and the change is made as an ECO on the routed partition
with its outline and pins unchanged. The frozen RTL and scripts stay as they are,
the RTL change is a patch applied to a copy of them, and the ECO netlist must be
equivalent to the patched RTL.

The patched decay unit captures ``desc_alarm_level`` with the rest of the
descriptor and holds the level per tile buffer, as it holds the decay amount. It
also holds ``level + amount`` per buffer, one cycle behind both. A pixel takes the
level where it lies at or above the level and below that sum, so both compares run
beside the subtraction and only the final select follows it. A buffer's first pixel
reaches the unit many cycles after its descriptor, so the lag of the sum is never
seen. An assertion in the patched load unit holds this: no pixel of a tile buffer
is decayed in the cycle that the buffer's descriptor is taken or in the cycle after
(``make decay-lag-check-eco``, through the floor, decay128 and workload runs).

The ECO is made as follows (``make eco``, record in ``runs/engine_eco.rst``):

* The patched partition is synthesized with the frozen script and constraints.
* Nets of the patched netlist are paired with nets of the routed database by
  their values over random patterns, with registers and inputs matched by name.
  A register is new when the database lacks it and changed when the patterns on
  its data pins differ.
* The fan-in cones of the new and changed registers are copied into the database
  up to the first routed net that carries the same function, and the cells left
  driving nothing are removed.
* An input that the frozen logic leaves unread and the new cones read gets a
  buffer at its pin, as every other input has, so that the top sees one gate on
  the pin rather than the wire to the cones.
* The new cells are spread into free room near their neighbours with every frozen
  cell locked. New flip-flops are scan flops. They join the nearest leaf of their
  clock tree, at most three a leaf, and a scan chain in front of the nearest
  rising-edge flop of the frozen chains, with its scan enable. Each leaf driver that
  takes new flip-flops goes one size up, which keeps the clock slew within 150 ps at
  the typical corner.
* Slew and load are repaired on the nets that reach new cells, setup and hold on
  placement estimates, with the frozen nets held for hold.
* Nets whose pins changed are routed again incrementally, with antenna repair
  judged by sign-off's antenna check.
  Setup is then judged on the extracted wires and repaired up to +0.15 ns, with
  only the changed cells re-placed and their nets routed again. The partition is
  filled, streamed and given new views as in the frozen flow.

The routed netlist must be proved equal to the patched RTL, the partition must
keep its pins, outline and the place of every frozen cell it does not remove or
resize, and the top keeps its routed layout with the new partition's views and GDS.

Spare cells
-----------

From release 1.1 both levels carry spare cells. A functional fix found once the base
layers are final can then be made by changing only the metal and via masks, because
it rewires gates and flops that are already placed instead of adding cells. The
spares stay unused until a change takes them.

Grid
~~~~

The spares are inserted after the timing-driven global placement, where the logic
stands close to its final place. The placed logic is found by query (every standard
cell but taps, fillers, decaps and diodes), and the core is cut into squares of the
pitch from its lower left corner, and a cell goes by its centre. A last column or
row narrower than half the pitch joins the one before it. Each square that holds a
register gets one cluster at the centre of its registers' bounding box, which lies
within half the square's diagonal of each of them. A square without a register gets
one at the centroid of its logic if it holds at least 20 placed cells. A cluster goes into the
nearest row, so one whose centroid falls into a notch or onto a macro stands at the
edge of the rows beside it. The number of spares follows from the pitch and the
placed logic rather than from a share of the area.

We aim to have every register within about 100 um of a spare flop of its own clock
domain, to keep the wires of a fix short. The distance is the straight line between
the centres of the register and the spare flop. A cluster at the centre of a square of
pitch p is within p/√2 of every point of the square, which allows p up to 141 um.
Legalization and repair move registers after the insertion, and a spare flop stands
off its cluster's centre, so the margin below 100 um is kept for both. In the
partition the flops close the cluster's row of cells, 11 to 25 um from the centre in
the layouts of run R12. From release 1.2 the top's clusters put their flops first,
across the centre, since 16.5 um of that offset took one ``clk`` register of release
1.1 over the limit (below).
Both levels therefore take a pitch well below 141 um:

=========  =======  ====================
level      pitch    centre to corner
=========  =======  ====================
partition  100 um   71 um
top        120 um   85 um
=========  =======  ====================

The partition's core (404 x 269 um) holds four columns and three rows of 100 um
squares. At the top, a grid built on the first, quick placement missed the aim by
far (299 um in build SP1), because the timing-driven placement and repair moved a
third of the registers by more than 100 um after it.

Cluster contents
~~~~~~~~~~~~~~~~

============================  ============  ================================================
cell (sky130_fd_sc_hd)        per cluster   note
============================  ============  ================================================
``nand2_1``                   2
``nor2_1``                    2
``inv_2``                     2
``mux2_1``                    1
``a21oi_1`` or ``o21ai_1``    1             alternating from cluster to cluster
``buf_4``                     1
``conb_1``                    1             tie cell, drives every spare input low
``sdfrtp_1``                  1 per domain  scan flop with asynchronous reset, one for each
                                            clock domain whose registers lie in the square
============================  ============  ================================================

A square with logic but no register gets one flop of the domain of the nearest
register. Every flop of the partition is on ``clk``. At the top, the squares where
``clk`` and ``hclk`` registers meet, in the AHB block, get one flop of each. The AHB
block is where a late fix is most likely, so the top also needs six clusters and four
``hclk`` spare flops within 100 um of its registers (four is the number that the CFG
interrupt takes, "Metal-only change"). If the grid gives fewer, further clusters with
an ``hclk`` flop are placed at the centre of the AHB block's ``hclk`` registers, three
rows apart, until both are met. The flow stops with an error after eight.

Connections
~~~~~~~~~~~

Every spare cell and tie net is named ``spare_`` followed by its cluster. Spare
gates, their tie cells and the tie nets are dont_touch, with every input tied low
and every output left open.

Spare flops are left free so that the clock tree builder can reach them. Each takes:

* the root net of its domain's clock, which puts it on that domain's tree;
* the asynchronous reset net of the nearest register of its domain that has a
  reset, so that ``test_mode`` bypasses its reset as it does for the other flops
  (the core reset synchronizer, whose reset is the raw one, is left out);
* scan enable;
* D tied low.

Each spare flop joins a chain of its domain right behind the nearest rising-edge
flop of that domain (two behind one flop in the order of their names), and the chains are traced and their lengths reported again. The
spare flops are tested with the rest, and a flop taken into use is already scanned.
The clusters are legalized with the other cells and are then held (FIRM) where they
stand, because repair places cells again to shorten wires and the only wires of a
spare are its ties. Repair may size a spare flop up, since it drives a link of its
chain.

Later stages
~~~~~~~~~~~~

* Every later stage that removes buffers or repairs tie fan-out skips cells named
  ``spare_*``. A spare buffer has an open output and a spare tie net drives many
  inputs, so both steps would otherwise take the clusters apart.
* The partition's late-change stage treats the spare cells as frozen cells outside
  the patch, since the patched synthesis has none.
* The netlist copy for the equivalence proof joins each chain past its unused spare
  flops, through any buffers on their links, and leaves out the unused spare cells.
  At ``scan_en`` = 0 an unused spare flop drives only the next link of its chain,
  and it has no counterpart in the RTL. A spare flop whose D has left its tie net,
  or a spare gate whose output has a load, has been taken into use and stays in
  the copy.
* The final stage of each level reports the spare count and mix and stops if they
  differ by kind (the master without its drive strength) from what was inserted.

Counts
~~~~~~

In the release 1.1 build (runs R11 and R12, the same layouts) and the release 1.2
build (run R13) the spares are:

===============================  ========  ===========  ==========  ===================
level                            clusters  spare cells  area (um2)  spare flops
===============================  ========  ===========  ==========  ===================
partition (each of four)         12        132          975.9       12 on ``clk``
top, release 1.1                 222       2,446        18,210.0    211 on ``clk``, 15 on ``hclk``
top, release 1.2                 152       1,673        12,421.9    145 on ``clk``, 8 on ``hclk``
===============================  ========  ===========  ==========  ===================

In release 1.1, fifteen clusters and 15 ``hclk`` spare flops lie within 100 um of the
AHB block's registers, and in release 1.2 eight, so no cluster had to be added there.
The release 1.2 top places its logic as one block (density 0.65), which covers fewer
squares of the grid. The areas are those of the final layouts, where repair has sized
some of the top's spare flops up. The block carries 2,974 spare cells in all in
release 1.1 and 2,201 in release 1.2 (four partitions and the top). Cell tables count spare
cells apart from function cells, and the block's size of about 73,000 placed cells
counts function cells only.

The project's own check (``make spare-check-engine``, ``make spare-check-top``)
measures each register of the routed layout to the nearest spare flop of its own
clock domain and fails above 100 um. The domain of a register is the clock port that
its clock pin traces back to through the clock tree's buffers, inverters and clock
gates. A spare flop is traced the same way, and its domain must be the one in its
name. A register or spare flop whose clock reaches no port fails the check, as does
the top with fewer than four ``hclk`` spare flops within 100 um of the AHB block's
registers. Registers inside the partitions are checked with the partition.

On the routed layouts of run R12, those of release 1.1, the check gives:

=========  ======  =========  ===========  ========  ==================================================  =====================
level      domain  registers  spare flops  largest   register                                            spare flop
=========  ======  =========  ===========  ========  ==================================================  =====================
partition  clk     1,834      12           86.6 um   ``u_load.g_slot[16].word[26]$_DFF_P_``              ``spare_c000_ff_clk``
top        clk     7,945      211          100.8 um  ``u_binner.gen_directory[8].tile_q[3]$_DFF_P_``     ``spare_c008_ff_clk``
top        hclk    119        15           82.6 um   ``u_ahb_regs.toggle_last$_DFF_P_``                  ``spare_c170_ff_hclk``
=========  ======  =========  ===========  ========  ==================================================  =====================

At the top that ``clk`` register is the only one beyond the limit, so ``make
spare-check-top`` fails on release 1.1. The register is 87.5 um from the centre of cluster ``c008``, the
figure that R12 reported when the check still measured to the nearest cluster of
either domain, and the cluster's flop stands 16.5 um from that centre. The top's
``clk`` count includes the 50 ``clk`` registers of the AHB block, which lie within
62.2 um of a ``clk`` spare flop.

On the routed layouts of run R13 (release 1.2), where the top's spare flops stand at
their clusters' centres, every rule holds. The partition's figure is that of R12,
since its layout is unchanged. At the top the largest distance on ``clk`` is 83.4 um
(``u_binner.gen_contents[34].tail1_q[1]$_DFF_P_`` to ``spare_c058_ff_clk``), on ``hclk``
51.4 um (``u_ahb_regs.error_second$_DFF_PP0_`` to ``spare_c122_ff_hclk``), and eight
``hclk`` spare flops lie within 100 um of the AHB block's registers.

CFG interrupt
-------------

A configuration interrupt tells software, without polling ``STATUS``, when the core
has taken the registers' values. Its RTL change (``eco/metal_rtl.patch``) applies on
top of the guard-zone change, and the release's top, configuration ``psc_metal_eco``,
is laid out from that RTL with the partition of the guard-zone change. Releases 1.1
to 2.0 made it as a metal-only change from spare cells on their routed top
(``flow/top/metal_patch.tcl``), which names that layout's gates and runs at release
2.0.

Register bits
~~~~~~~~~~~~~

==============  ===  ======  =================================================
register        bit  access  field
==============  ===  ======  =================================================
``IRQ_STATUS``  1    W1C     CFG: the core has taken the registers' values
``IRQ_ENABLE``  1    RW      CFG
==============  ===  ======  =================================================

Bit 0 (SCAN) of both registers is unchanged, and bits 31:2 read 0.

The CFG bit is set when ``STATUS.CFG_SYNCED`` reads 1 in two ``hclk`` cycles in a row
after reading 0. A single cycle at 1 sets nothing, because ``CFG_SYNCED`` can read 1
for one cycle while the core has no configuration. At a core reset just after a
transfer's capture, the acknowledge and ``cfg_valid`` fall together and cross to
``hclk`` through two synchronizers, which can resolve one ``hclk`` edge apart. For
that cycle ``acknowledge_sync`` is low while ``valid_sync`` is still high.

Two history registers hold ``CFG_SYNCED`` one and two cycles back. They read 1 after
a fabric reset, so that the release of ``hresetn`` is not taken as a rise. The spare
flops reset to 0, so the registers store the inverse::

   cfg_history_n  <= ~synced;
   cfg_history2_n <= cfg_history_n;
   rise = synced & ~cfg_history_n & cfg_history2_n;

Both new bits reset to 0. A rise and a write of 1 to the bit in the same ``hclk``
cycle, the write's AHB data phase, leave it set, as for SCAN. ``irq`` is still a register, one ``hclk`` cycle behind, and is high while any
bit of ``IRQ_STATUS & IRQ_ENABLE`` is set. All of the logic is on ``hclk`` and adds no
crossing.

``STATUS.CFG_SYNCED`` itself is as in release 1.0 and can still read 1 for the
single cycle above. A driver that polls it must see 1 on two reads in a row, or
wait for the CFG bit. Both resets must be asserted for at least four ``hclk``
cycles with both clocks running, since ``held_copy`` and ``valid_sync`` have no
reset and ``CFG_SYNCED`` is unknown until ``valid_sync`` has settled.

A fabric reset sets no CFG bit, whether it cuts a transfer or falls inside its
handshake ("CFG_SYNCED after a cut transfer").

90 MHz grade
------------

The grade is the same function at 90 MHz (``clk`` at 11.111 ns at ss_100C_1v60), laid
out again from RTL as ``psc_engine_90mhz`` and ``psc_90mhz`` beside release 1.2. Its
RTL is release 1.2's as shipped, the guard-zone change and the CFG interrupt
included, with two changes of its own below. Modules, instances, clocks, modes and
ports are release 1.2's. ``hclk`` stays at 20 ns and the ``shift`` mode at 40 ns,
with the same uncertainty and 5% OCV.

Grade RTL changes
~~~~~~~~~~~~~~~~~

Each change answers a path that placement could not meet
("Nikawiy-PSC 90 MHz grade runs", runs G1 to G3).

================================  ==========================================  ==========================================
path                              change                                      effect on function
================================  ==========================================  ==========================================
``fb_req_ready`` to the skid      The skid register of ``psc_fb_arbiter``     None. A grant needs an empty skid, so the
register (-0.871 ns in G1)        loads every granted beat, not only those    skid's contents are read only after a
                                  that the port register cannot take.         beat that the port register did not take.
                                                                              ``fb_req_ready`` now enables only the
                                                                              95-flop port register.
the scheduler's chain step,       Each stream cursor keeps the next chunk     None, cycle for cycle. A cursor steps at
``order`` through the pair        of its chunk in ``cursor_link``. Each       index 15, at least 15 cycles after it
selection and the binner's link   half's link table is read once a cycle      moves, and its register holds the table's
table to ``cursor_chunk``         for the engine that a 2-bit rotation        link from at most five cycles after the
(-0.909 ns placed in G2)          names, and the read loads that engine's     move. The links of a closed bin do not
                                  register at the next edge. The read         change. Bound checks compare the register
                                  address comes from registers, and the       at each step with the table at the
                                  binner's link ports are release 1.2's.      cursor's own chunk, and check that it was
                                                                              loaded after the cursor's last move.
================================  ==========================================  ==========================================

The 8-cycle bin-SRAM-to-pixel chain, the merge stage's one-cycle loop and both rates
of two a cycle are unchanged.

Grade budgets
~~~~~~~~~~~~~

The parts across the spoke, frame-buffer and AHB ports keep their own timing at any
``clk``, so the grade's top SDC (``constraints/psc_90mhz.sdc``) gives the required
budgets in ns rather than in shares of the period. A budget in the table is the
external delay, so our side keeps the period less the budget and the 0.35 ns
uncertainty.

====================================  ==========  ==========  ==========  ==========
ports                                 clock       func (ns)   our side    shift (ns)
====================================  ==========  ==========  ==========  ==========
``spoke_*`` in, ``spoke_ready``       ``clk``     4.4         6.36        14.08
``fb_*`` in and out                   ``clk``     6.5         4.26        20.8
``ahb_*``, ``hresetn``                ``hclk``    9.0         10.65       18.0
``irq``                               ``hclk``    8.0         11.65       16.0
``scan_*`` (chains 0 to 19)           ``clk``     2.778       8.0         10.0
``scan_in[20]``, ``scan_out[20]``     ``hclk``    5.0         14.65       10.0
====================================  ==========  ==========  ==========  ==========

The ``shift`` budgets are release 1.2's, the same shares of 12.5 and 20 ns on the
40 ns period. The scan ports keep a quarter of their period. The crossings between
``clk`` and ``hclk`` are bounded by one ``clk`` period, 11.111 ns.

The partition keeps the 40/20/40 rule on 11.111 ns: 6.667 ns of external delay and
4.444 ns inside for the descriptor, entry, done and frame-buffer pins, 2.222 ns of
top wire and skew, 2.222 ns for ``rst_n``, and 2.372 ns for the ``pix_`` outputs
(the top's share and 0.15 ns of SRAM setup). The longest top wire, engine 0 to the
arbiter, takes about 1.6 ns of the 2.222 ns.

Pixel read at 90 MHz
~~~~~~~~~~~~~~~~~~~~

``pix_dout1`` is due 1.75 ns after the falling edge, 7.306 ns after the rising edge.
After 0.35 ns of uncertainty and about 0.45 ns of setup, about 3.0 ns are left inside
the partition, against about 3.55 ns that release 1.2's path takes with its hold
delay for a 0.70 ns window.

The window is set from a measurement. On release 1.2's routed layout, timed flat
with OCV (run G1), each pixel SRAM's read clock came this much before its
partition's mean register arrival (window), and before its latest capture register
(skew):

==========  ======================  ======================
corner      window (ns)             skew (ns)
==========  ======================  ======================
ff          0.058 to 0.143          0.155 to 0.242
ss          0.079 to 0.454          0.404 to 0.789
==========  ======================  ======================

The top's tree already takes each partition's ``clk`` pin as a sink with its
insertion delay, so the SRAMs and the capture registers are clocked together, and
the grade keeps that scheme. A ``pix_clk`` tap from the partition's tree is not
needed. The partition checks hold against a change 0.30 ns before its mean clock
arrival, the worst window at ff with 0.16 ns left for a new tree. Hold delay
scales with the corner by about 2.3, so a path that holds 0.30 ns at ff holds about
0.7 ns at ss, more than the 0.454 ns measured there. The flat SRAM read hold check
judges both corners on the grade's own layout, where the window came to 0.143 ns at
ff and 0.300 ns at ss (run G8; 0.095 and 0.250 ns in G5).

Frame-buffer port at 90 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Our side of the port has 4.26 ns. ``fb_req_ready`` enables the 95-flop port
register and ``fb_rsp_valid`` the 128-flop response buffer and its count. The
grade's floorplan holds these registers in a 60 um deep box under the frame-buffer
pins through global placement (``port_clusters`` in ``flow/top/config_90mhz``). The
load rate and its memory latency bound at 90 MHz are in "Nikawiy-PSC integration
notes".

Grade floorplan
~~~~~~~~~~~~~~~

The partition's outline comes from the grade's synthesized partition, 56,603 um2 of
cells, at 50% starting utilization and 1.5:1: a core of 412.079 x 274.719 um and a
die of 416.079 x 278.719 um (115,969 um2). The top keeps the L at H = 2.2 mm with
the larger partitions, pins and macros placed as in release 1.2, and every channel
beside a partition at most 40 um (the pixel SRAM to its partition is 40 um, 50 um in
release 1.2). Spare clusters follow the rules of "Spare cells" in both levels.

Grade RTL freeze
~~~~~~~~~~~~~~~~

The grade's RTL is frozen from its first full pass at both levels (run G5), with
the two changes above (``grade/rtl.patch`` and, since the freeze,
``grade/link_rotation.patch`` on release 1.2's patched copy). From then on a
change to the grade's RTL needs a reason from a report, a review or a failing test,
and its commit names that reason.

One change followed the freeze. In G5 each cursor had a read of its own, eight
reads of each half's 32-entry table. Each of the 160 link flops then fanned out to
four read trees, and the read buses crossed the bin channel. The top's placed
congestion rose from 489 tracks (G3) to 1,600 (G5), 494 of them along the bin
channel. The rotation above gives one read a half, as in release 1.2, and removes
the bin channel's share ("Nikawiy-PSC 90 MHz grade closure").

==============================  ==========  ==========  ============  ====================
level                           cells       registers   area (um2)    outline (um)
==============================  ==========  ==========  ============  ====================
``psc_engine`` (grade)          4,502       1,876       56,603.0      416.079 x 278.719
``psc`` (grade, G5)             35,722      8,108       2,261,460.6   the L at H = 2.2 mm
``psc`` (grade, link rotation)  34,532      8,110       2,255,133.3   the L at H = 2.2 mm
==============================  ==========  ==========  ============  ====================

The counts are synthesis's standard cells at 11.111 ns, the SRAMs and partitions
apart (release 1.2's top has 34,013). The top's area counts the seven SRAMs
(1,910,504 um2) but not the partitions, so its own cells take 350,957 um2 in G5 and
344,629 um2 with the link rotation.
