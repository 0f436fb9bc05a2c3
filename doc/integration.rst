Nikawiy-PSC integration notes
=============================

Nikawiy-PSC is delivered as one hard block, ``psc``, with its four tile engines and
seven SRAMs inside. Its outline is an L, 4.4 x 2.2 mm with the north-east quarter
(2.2 x 1.1 mm) notched out for the display controller. These notes list what the
chip must provide around it. The ports and their protocols are in "Nikawiy-PSC
interface".

Placement and pins
------------------

==============================================  ===================================
pins                                            edge
==============================================  ===================================
``spoke_*``                                     west
``fb_*``, ``clk``, ``rst_n``                    south, centred on x = 2.2 mm
``scan_en``, ``test_mode``, ``scan_in``,        south, west of the frame-buffer
``scan_out``                                    pins
``ahb_*``, ``irq``, ``hclk``, ``hresetn``       the notch's inner vertical edge
                                                (x = 2.2 mm, y = 1.1 to 2.2 mm)
==============================================  ===================================

The AHB pins face the notch so that the fabric bridge can sit there, next to the
display controller. The block's routing uses met1 to met5, with met5 straps over the
whole die, so nothing of the chip routes across it.

Clocks
------

=========  =================  ================================================
clock      functional         notes
=========  =================  ================================================
``clk``    80 MHz (12.5 ns)   50% duty cycle; enters at the south edge
``hclk``   50 MHz (20 ns)     asynchronous to ``clk``; enters at the notch edge
=========  =================  ================================================

Both clocks run at 25 MHz (40 ns) in scan shift. The block is timed with 0.35 ns
setup and 50 ps hold uncertainty, and the chip's jitter and the skew of its clock
to the block's pins must fit in them. The SRAMs deliver read data after the falling
edge of ``clk`` and the capturing flops take it at the next rising edge, so any
distortion of the duty cycle comes straight off those half-cycle paths and must be
counted in the uncertainty too.

Port timing
-----------

The block is closed with these external delays, relative to the clock at the
block's pin. The chip's logic and wire on the other side must fit in them.

==========================  =========  ==========  ===========
ports                       clock      input ns    output ns
==========================  =========  ==========  ===========
``spoke_*``                 ``clk``    4.4         4.4
``fb_*``                    ``clk``    6.5         6.5
``ahb_*``                   ``hclk``   9.0         9.0
``irq``                     ``hclk``               8.0
``hresetn``                 ``hclk``   9.0
==========================  =========  ==========  ===========

``spoke_ready`` is the only spoke output, and it is budgeted like the inputs.
``rst_n`` is asynchronous and has no timing at the pin.

Resets
------

``rst_n`` resets the core and may be asserted and released at any time, without
a clock. Inside it is released through a synchronizer two ``clk`` edges later.
``hresetn`` resets the AHB slave directly, so it must be released synchronously to
``hclk`` within the input budget above, as AHB requires. Its assertion may be
asynchronous.

The two resets are independent, and each may be applied alone in operation.
After power-up the core asks for its configuration and takes it from the AHB
registers, so we recommend this order:

#. assert both resets, start both clocks;
#. release ``hresetn`` and program the registers over AHB;
#. release ``rst_n``.

The first configuration transfer then carries the programmed values, and
``spoke_ready`` rises about 1,024 ``clk`` cycles after ``rst_n``, once the tile ages
are cleared. ``STATUS.CFG_SYNCED`` reads 1 from the end of that transfer.

Frame-buffer memory
-------------------

The memory controller behind the ``fb_`` port must:

* take single 64-bit beats with no byte enables, and send no write response;
* complete requests in the order it accepted them, reads and writes together, and
  return read data in request order;
* be in the core reset domain: when ``rst_n`` is asserted, discard every request
  it has accepted and every response it has not delivered;
* hold a response while ``fb_rsp_ready`` is low.

The image is 1 MiB at the 1 MiB-aligned base in ``FB_BASE``, stored tile by tile
(32 x 32 pixels, 1 KiB a tile). Pixel (x, y) is the byte at
``FB_BASE + 1024 * {y[9:5], x[9:5]} + 32 * y[4:0] + x[4:0]``. The display controller
must read it in that order, and can see a tile between a visit's load and its
write-back.

The port issues at most one request a cycle. Each engine has at most 16 reads
outstanding and drains a beat in two cycles, so a loading engine keeps its full
rate while the read latency, from acceptance to response, is at most about 20
cycles (250 ns). A longer latency L lowers it to about 16 beats per L + 11 cycles.
Up to 64 reads can be outstanding in all.

AHB-Lite
--------

The slave takes word transfers only and answers every other size with ERROR. It
decodes 12 address bits, so the chip's decoder gives it a 4 KiB window, and it has
no ``HBURST``, ``HPROT`` or ``HMASTLOCK`` inputs. ``irq`` is an active-high level
on ``hclk`` and goes to the chip's interrupt controller without further
synchronization when that runs on ``hclk``.

Scan
----

The block has 21 scan chains on ``scan_in[20:0]`` and ``scan_out[20:0]``. Bits 0 to
19 shift on ``clk`` and bit 20 on ``hclk``. The chip's test controller drives
``scan_en`` and ``test_mode``, which must both be 0 in functional use. In shift
both are 1 and both clocks run at 25 MHz. The chain lengths come with the hand-off
netlist. ``test_mode`` also holds the block's asynchronous resets inactive, so the
frame-buffer memory must be kept in its own reset during test.

Power
-----

The block has one supply and one ground, with its supply pins on the met5 straps
that cross the whole die. The chip connects its grid to them at the block's edges.
The block's static IR-drop limit is 3% per rail, from those pins to every cell and
macro inside (2% in the top's grid and 1% in each engine), so the chip's own drop up
to the pins comes on top. Each of the seven SRAMs is taken at 5 mW when active
(35 mW in all), an estimate from typical-only models. The logic's power will come
from the testbench's workload run.

Hand-off views
--------------

The Makefile builds these views of ``psc`` from the routed database, for the
frozen design and again after the late change.

=========  ============================================================================
view       content
=========  ============================================================================
GDS        the block with its engines and SRAMs merged in, for DRC and LVS at the chip
LEF        outline (the L), pins with their layers, and routing blockages met1 to met5
Liberty    timing model at the slow (ss, 1.60 V, 100 C) and fast corners, port arcs
           and constraints in both modes
netlist    routed Verilog netlist with scan stitched, engines and SRAMs as instances
SPEF       extracted parasitics of the top, for flat timing with the engines' SPEF
SDC        the block's constraints by mode (``func`` and ``shift``)
=========  ============================================================================

Every figure that rests on the SRAMs' timing or power, the Liberty arcs through
them included, is an estimate, because the macros come with typical-corner models
only and are derated by 10% for the slow corner. The engine partition's own GDS and
budgets are handed over with the block.
