Nikawiy-PSC interface
=====================

Nikawiy-PSC takes radar spokes on a stream port, keeps a persistent 1024 x 1024
image in an external frame-buffer memory through a 64-bit request port, and is
configured by an AHB-Lite slave with one interrupt. The core runs on ``clk``
(80 MHz) and the slave on ``hclk`` (50 MHz), asynchronous to each other, each with
its own reset. This note gives what is seen at the ports. The image layout, the
scan counting and the reference result are in "Nikawiy-PSC specification",
sections "Image and memory layout" and "Spokes and scans".

Ports
-----

=========================  =====  ====  =========  ==================================================
port                       width  dir   clock      meaning
=========================  =====  ====  =========  ==================================================
``clk``                    1      in               core clock, 80 MHz
``rst_n``                  1      in    async      core reset, active low
``hclk``                   1      in               fabric clock, 50 MHz
``hresetn``                1      in    ``hclk``   fabric reset, active low, released on ``hclk``
``spoke_valid``            1      in    ``clk``    a spoke beat is offered
``spoke_ready``            1      out   ``clk``    the beat is taken
``spoke_first``            1      in    ``clk``    header beat
``spoke_last``             1      in    ``clk``    last beat of the spoke
``spoke_data``             16     in    ``clk``    azimuth (header) or two samples
``fb_req_valid``           1      out   ``clk``    a frame-buffer request is offered
``fb_req_ready``           1      in    ``clk``    the memory takes it
``fb_req_write``           1      out   ``clk``    1 for a write, 0 for a read
``fb_req_addr[31:3]``      29     out   ``clk``    beat address
``fb_req_wdata``           64     out   ``clk``    write data, all 8 bytes written
``fb_rsp_valid``           1      in    ``clk``    a read response is offered
``fb_rsp_ready``           1      out   ``clk``    the response is taken
``fb_rsp_rdata``           64     in    ``clk``    read data
``ahb_hsel``               1      in    ``hclk``   slave select
``ahb_haddr``              12     in    ``hclk``   byte address
``ahb_htrans``             2      in    ``hclk``   transfer type
``ahb_hwrite``             1      in    ``hclk``   write
``ahb_hsize``              3      in    ``hclk``   transfer size, 2 (word) is the only one taken
``ahb_hwdata``             32     in    ``hclk``   write data
``ahb_hready``             1      in    ``hclk``   the previous transfer on the bus has ended
``ahb_hreadyout``          1      out   ``hclk``   this slave ends its data phase
``ahb_hresp``              1      out   ``hclk``   0 OKAY, 1 ERROR
``ahb_hrdata``             32     out   ``hclk``   read data
``irq``                    1      out   ``hclk``   interrupt, active high level
``scan_en``                1      in               scan shift enable
``test_mode``              1      in               test mode
``scan_in``                21     in               scan chain inputs
``scan_out``               21     out              scan chain outputs
=========================  =====  ====  =========  ==================================================

``scan_en`` and ``test_mode`` must be 0 in functional use.

Spoke stream
------------

A beat moves in a cycle with ``spoke_valid`` and ``spoke_ready`` both high. Only
accepted beats count, so the source may lower ``spoke_valid`` or change the beat
before it is taken. ``spoke_ready`` comes from a register and does not depend on
``spoke_valid`` in the same cycle. The beat format is that of "Nikawiy-PSC
specification", section "Spokes and scans".

* A header always starts a new spoke. A spoke whose last beat never came ends at
  the next header, with the samples it had.
* A sample beat outside a spoke (after a core reset, or after ``spoke_last``) is
  dropped, and so is every beat up to the next header. Dropped beats are still
  accepted.
* ``spoke_ready`` is low while the core is in reset, then until the core holds a
  configuration and has cleared the tile-age SRAM (at least 1,024 ``clk`` cycles
  after ``rst_n`` rises).
* Afterwards ``spoke_ready`` falls when the input buffer fills, for example while
  a bin SRAM has no free chunk or a header waits for its step vector (16 cycles,
  hidden behind a previous spoke of at least 16 sample beats).
* A header that starts a scan also waits while the background walk's round has
  spanned 32 scan starts. A round takes 4,096 cycles (four a tile) and about 256
  more for each tile that it visits, so scans wait while 32 of them take less than a
  round: scans shorter than about 128 cycles on average, and up to about 8,300
  cycles while every tile is 128 scans old. The port then takes at most two more
  headers (the azimuth queue's depth) or fills its FIFO.

A bin closes only by the rules of "Nikawiy-PSC specification", section "Entries and
bins", so entries of the last spokes stay in open bins when the stream stops. To
bring the image up to date, the source sends ``PASS_SPOKES`` headers without samples
(``spoke_first`` and ``spoke_last`` both 1) at the last azimuth. Every open bin then
closes as passed and is visited, and the port goes quiet once the visits are
written back. After scans that wait (above), a scan start can still wait for the
walk's round with beats behind it in the FIFO, and the port can stay quiet for up to
one round (4,096 cycles and about 256 for each tile that it visits) before they move.

Frame-buffer port
-----------------

Requests and responses are two valid/ready channels on ``clk``. A request moves in a
cycle with ``fb_req_valid`` and ``fb_req_ready`` both high, and a response in a
cycle with ``fb_rsp_valid`` and ``fb_rsp_ready`` both high.

* Each request is one 64-bit beat. A write (``fb_req_write`` = 1) writes all 8
  bytes of the beat at ``fb_req_addr`` and gets no response. A read gets exactly one
  response.
* ``fb_req_valid`` stays high with its request unchanged until the request is
  accepted.
* The memory completes requests in the order it accepted them, reads and writes
  together, so a read returns the data of every write accepted before it. Read
  responses come back in request order.
* ``fb_rsp_ready`` can be low in any cycle, and the memory then holds its
  response.
* Addresses lie in the 1 MiB image at ``FB_BASE``: ``fb_req_addr[31:20]`` is the
  core's copy of ``FB_BASE[31:20]`` when the request is issued, bits 19:10 the tile
  and bits 9:3 the beat in the tile. Pixel (x, y) is the byte at
  ``FB_BASE + 1024 * {y[9:5], x[9:5]} + 32 * y[4:0] + x[4:0]``, with byte 0 in bits
  7:0 of a beat.
* The memory side is in the core reset domain. When ``rst_n`` is asserted it
  discards every request it has accepted and every response it has not delivered.
  Writes it has already made stay in memory.

The port has no IDs and no write response, so the last rule is what keeps a
response from before a core reset out of a later visit.

AHB-Lite slave
--------------

The slave takes a transfer when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are high at a rising edge of ``hclk`` (NONSEQ and SEQ alike, each beat of a burst as
a single transfer). IDLE and BUSY get an OKAY response and do nothing.

* Word transfers (``ahb_hsize`` = 2) get OKAY with no wait state. ``ahb_haddr[1:0]``
  is not decoded.
* A transfer of any other size gets a two-cycle ERROR (``ahb_hreadyout`` low and
  ``ahb_hresp`` high, then both high) and changes nothing.
* A write takes effect at the edge that ends its data phase, so a read that follows
  it returns the new value.
* ``ahb_hrdata`` is defined only in the data phase of a read.
* Addresses 0x028 to 0xFFC read 0 and ignore writes, with OKAY.
* While ``hresetn`` is low, ``ahb_hreadyout`` is high, ``ahb_hresp`` is OKAY and no
  transfer is taken. The slave is reset by ``hresetn`` directly, so a transfer
  whose address phase is in the first cycle after ``hresetn`` rises is taken.

Registers
---------

Every register is 32 bits. Bits not listed read 0 and ignore writes, and so do
writes to RO registers.

======  ===============  ======  ===========  ==================================================
offset  name             access  reset        fields
======  ===============  ======  ===========  ==================================================
0x000   ID               RO      0x50534301   constant
0x004   FB_BASE          RW      0x00000000   bits 31:20 image base; bits 19:0 read 0
0x008   THRESHOLD        RW      0x00000010   bits 7:0 video threshold
0x00C   DECAY_STEP       RW      0x00000001   bits 7:0 decay per scan
0x010   ALARM_LEVEL      RW      0x00000000   bits 7:0 guard-zone alarm level
0x014   PASS_SPOKES      RW      0x00000008   bits 7:0 spokes without a touch before a bin
                                              passes (0 acts as 1)
0x018   STATUS           RO      0x00000000   bit 0 CFG_SYNCED: no transfer pending and
                                              the core holds the registers' values
0x01C   IRQ_STATUS       W1C     0x00000000   bit 0 SCAN, and bit 1 CFG in ``psc_metal_eco``
                                              (see "Interrupts")
0x020   IRQ_ENABLE       RW      0x00000000   the same bits as ``IRQ_STATUS``
0x024   SCAN_COUNT       RO      0x00000000   bits 7:0 scans started since the fabric reset
======  ===============  ======  ===========  ==================================================

``FB_BASE``, ``THRESHOLD``, ``DECAY_STEP``, ``ALARM_LEVEL`` and ``PASS_SPOKES`` are
the configuration. A write to any of them, whatever its value, makes a
configuration transfer to the core pending. The core takes the five together, as
described in "Nikawiy-PSC specification", section "Configuration crossing".

``CFG_SYNCED`` is 1 when no transfer is pending or in progress, the core holds a
configuration, and the last transfer carried the registers' present values. It is 0
while the core asks for its configuration after a core reset. After a fabric reset
alone it reads 1 only if the last transfer started carried the reset values. That is
the core's configuration unless the reset cut the transfer before the core took it
("Nikawiy-PSC specification", section "CFG_SYNCED after a cut transfer"), so
software writes the configuration again after a fabric reset, while no spokes flow,
because the first write's transfer carries the reset values of the registers not yet
written.

The reference result holds for a configuration that stays constant during a run.
The core uses a new configuration from the cycle it takes it: the threshold for the
samples that follow, the decay step and alarm level for the descriptors that follow,
``PASS_SPOKES`` for the headers that follow, and ``FB_BASE`` for every request that
follows. A visit in flight when ``FB_BASE`` changes can therefore load from one
image and store to the other, so ``FB_BASE`` is changed only while no spokes flow and
the port is quiet, or while ``rst_n`` is low. A lowered ``PASS_SPOKES`` also closes
the bins that have already counted that many headers, without waiting for another.

Interrupts
----------

``irq`` comes from a register on ``hclk`` and is high while any bit of
``IRQ_STATUS & IRQ_ENABLE`` is set, one ``hclk`` cycle after either changes. The
interrupt registers come in two versions. Releases 1.0 and 1.0.1, and the
configurations ``psc`` and ``psc_eco``, have the SCAN bit only:

==============  =====  ======  ==============================================
register        bits   access  field
==============  =====  ======  ==============================================
``IRQ_STATUS``  0      W1C     SCAN: a scan has started in the core
\               31:1   RO      read 0
``IRQ_ENABLE``  0      RW      SCAN
\               31:1   RO      read 0
==============  =====  ======  ==============================================

The configuration ``psc_metal_eco`` (release 1.1) also has the CFG bit:

==============  =====  ======  ==============================================
register        bits   access  field
==============  =====  ======  ==============================================
``IRQ_STATUS``  0      W1C     SCAN: a scan has started in the core
\               1      W1C     CFG: the core has taken the registers' values
\               31:2   RO      read 0
``IRQ_ENABLE``  0      RW      SCAN
\               1      RW      CFG
\               31:2   RO      read 0
==============  =====  ======  ==============================================

Each scan start in the core toggles a flag that is synchronized to ``hclk``. Each
change seen sets ``IRQ_STATUS.SCAN`` and adds 1 to ``SCAN_COUNT`` (8 bits,
wrapping).

* Scan starts are at least 16 ``clk`` cycles apart, one step vector a header, so each
  one is counted.
* A scan start and a write of 1 to ``IRQ_STATUS.SCAN`` in the same cycle leave the
  bit set.
* A core reset counts no scan start, and neither does a fabric reset.
* No scan start is counted while the core has no configuration. None can happen
  then, because ``spoke_ready`` is low.

In ``psc_metal_eco``, ``IRQ_STATUS.CFG`` is set when ``STATUS.CFG_SYNCED`` reads 1 in
two ``hclk`` cycles in a row after reading 0, that is once a transfer has brought the
registers' values to the core. A write of an unchanged value also makes a transfer,
and sets the bit once it ends.

* A single cycle of ``CFG_SYNCED`` at 1 sets nothing. One can occur at a core reset
  just after a transfer's capture, while the core has no configuration.
* A fabric reset makes no rise, so ``CFG_SYNCED`` at 1 from the release of
  ``hresetn`` on sets nothing.
* A rise and a write of 1 to ``IRQ_STATUS.CFG`` in the same cycle leave the bit
  set.

Resets
------

Each domain can be reset alone, and both can be reset together in any order. No
port takes a transfer while the logic behind it is in reset.

Core reset alone
~~~~~~~~~~~~~~~~

While ``rst_n`` is low:

* ``spoke_ready``, ``fb_req_valid`` and ``fb_rsp_ready`` are low.
* Every open bin, closed bin, visit, entry, request and spoke beat in flight inside
  the core is discarded, and the memory side discards its accepted requests and
  undelivered responses.
* The scan count returns to 0, the rise flag is cleared and the next header only
  sets the previous azimuth.
* The core's configuration is dropped and it asks for a new one.

The AHB registers, ``IRQ_STATUS`` and ``SCAN_COUNT`` keep their values, and
``CFG_SYNCED`` falls. After ``rst_n`` rises the core is released two ``clk`` edges
later, takes a new configuration transfer and writes 0 to all 1,024 tile ages. Then
``spoke_ready`` rises, and the first beat taken must be a header for its spoke to
count. The image in memory is what the memory holds: a tile whose write-back was
cut is partly old and partly new, and the reference model starts again from those
contents with every tile's last scan at 0.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

While ``hresetn`` is low the registers hold their reset values, ``irq`` is low and
the slave takes no transfer. A configuration transfer in progress is cut, and the
core ends with either the configuration it had or the complete copy that was being
sent, never a mix. No transfer is started by the reset, so the core keeps running
with the configuration it holds, and spokes, visits and frame-buffer traffic go on
as before.

After ``hresetn`` rises the first transfer is taken. The next configuration
transfer starts after a write to a configuration register, or when the core asks
after a core reset, and no earlier than the second ``hclk`` edge after the release.

Both domains
~~~~~~~~~~~~

With both resets asserted and released in any order, ``spoke_ready`` rises only
after both domains are running, a transfer has brought the registers' values to the
core and the tile-age clear is done. Software can program the registers while
``rst_n`` is still low, so that the first transfer already carries its values.

Where requests meet
-------------------

==================================================  ===========================================
case                                                outcome
==================================================  ===========================================
a closed bin for a tile whose earlier visit is in   the bin waits, and so do the bins closed
an engine or whose write-back is in the arbiter     after it, until the earlier visit has
                                                    left the engine and its last write has left
                                                    the arbiter. Its load then returns the
                                                    write-back's data
visits of different tiles                           the order in which they reach the port and
                                                    finish is free
a frame-buffer read after a write to the same       the read returns the written data. The
beat                                                memory must complete in acceptance order
back-to-back entries to one pixel word              each painted pixel ends at the largest of
                                                    its old value and all their intensities,
                                                    one entry a cycle with no stall
two samples of one beat in one tile                 one bin, one entry in each bin SRAM. A
                                                    pixel painted by both takes the larger
                                                    intensity, and their order is free
two samples of one beat in two new tiles            two bins open in the same cycle
a sample of a later scan in a tile with an open     the open bin closes as passed and a new
bin of an earlier scan                              bin opens. The earlier scan's visit comes
                                                    first, also where the earlier bin closed
                                                    in the background and waits for queue
                                                    space
a tile touched 128 scans or more after its last     the bin's visit decays the tile by every
visit, before the walk reaches it                   scan since that visit, then merges
the background walk and a bin of one tile           the walk leaves the tile alone while the
                                                    bin is open or on its way to the
                                                    scheduler, and ages are looked up and
                                                    updated in order, so the same scans are
                                                    never decayed twice and none is missed
scan starts faster than the background walk         a header that starts a scan waits in the
                                                    spoke FIFO while the walk's round has
                                                    spanned 32 scan starts, until the round
                                                    ends. The port takes at most two more
                                                    headers, or fills the FIFO, whichever
                                                    comes first
AHB write during a configuration transfer           the register takes the new value at once
                                                    and reads return it. The core gets it in
                                                    the next transfer, and ``CFG_SYNCED`` stays
                                                    0 until that one ends
two writes to one configuration register in a row   the register and, after the last transfer,
                                                    the core hold the second value
a scan start, or a rise of ``CFG_SYNCED`` in        the bit stays set
``psc_metal_eco``, and a write of 1 to that bit of
``IRQ_STATUS`` in one cycle
a read of ``SCAN_COUNT`` as it changes              the old or the new value
core reset during a configuration transfer          the core does not use the cut transfer. It
                                                    asks again and takes the next one
fabric reset during a configuration transfer        the core keeps its old configuration or
                                                    takes the complete new one. ``CFG_SYNCED``
                                                    can read 1 on the old one, so software
                                                    writes the configuration again while
                                                    no spokes flow
core reset with reads outstanding                   the memory discards them, so no response
                                                    from before the reset reaches a later visit
core reset in mid-spoke                             the spoke's remaining beats are dropped up
                                                    to the next header
first cycle after ``hresetn`` rises                 an AHB transfer is taken
first cycle after ``rst_n`` rises                   ``spoke_ready`` is low, and stays low until
                                                    the configuration is back and the tile-age
                                                    clear is done. No request is issued
                                                    before the first visit
during core reset                                   ``fb_rsp_ready`` and ``fb_req_valid`` are
                                                    low
==================================================  ===========================================

Test
----

``test_mode`` = 1 holds every asynchronous reset inside inactive, ``rst_n`` and
``hresetn`` included, and opens every clock gate. With ``scan_en`` = 1 as well, each
chain shifts one bit per rising edge of its clock, ``scan_in[k]`` into its first
flop and its last flop onto ``scan_out[k]``:

===========  ==========  ==========================================
bits         clock       chains
===========  ==========  ==========================================
4k to 4k+3   ``clk``     the four chains of ``u_engine``\ k
16 to 19     ``clk``     the top's core chains
20           ``hclk``    the fabric chain
===========  ==========  ==========================================

Both clocks run at 40 ns in shift. Chain lengths come with the netlist. The SRAMs
are in no chain. While ``test_mode`` is 1 the functional outputs, ``fb_req_valid``
included, carry scan data, so the frame-buffer memory is held in its own reset
during test. After test, both resets must be applied before functional use.
