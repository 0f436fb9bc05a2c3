Late changes
============

The frozen RTL and testbench of release 1.0.1 stay as they are, and each late change
is kept here as a pair of patches, one for the RTL and one for the testbench. The
guard-zone change (``rtl.patch``, ``bench.patch``) is applied by ``eco.mk`` to a copy
of ``rtl/``, ``tb/`` and ``tests/`` under ``build/eco/src``. The configuration
interrupt (``metal_rtl.patch``, ``metal_bench.patch``) applies on top of it and is
applied by ``metal_src.mk`` to a copy of that copy under ``build/metal/src``.

Configuration interrupt
-----------------------

The second change is made on the routed top with metal and vias alone, by
reconnecting spare cells. It adds bit 1, ``CFG``, to ``IRQ_STATUS`` (write 1 to clear)
and to ``IRQ_ENABLE`` in the AHB register block. ``CFG`` is set when ``CFG_SYNCED``
reads 1 in two ``hclk`` cycles in a row after reading 0, and ``irq`` stays the
register it was, high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set. A rise and
a write of 1 in the same cycle leave the bit set, as for ``SCAN``.

The change adds four flops, all on ``hclk`` with an asynchronous reset to 0 on the
fabric reset, and nothing else:

.. list-table::
   :header-rows: 1

   * - register
     - holds
   * - ``cfg_history_n``
     - ``CFG_SYNCED`` one cycle back, inverted
   * - ``cfg_history2_n``
     - ``CFG_SYNCED`` two cycles back, inverted
   * - ``cfg_status``
     - ``IRQ_STATUS.CFG``
   * - ``cfg_enable``
     - ``IRQ_ENABLE.CFG``

A single cycle of ``CFG_SYNCED`` sets nothing. The acknowledge and valid synchronizers
take inputs that change together, and they can resolve one cycle apart. When a core
reset falls just after a capture and the valid synchronizer resolves last,
``CFG_SYNCED`` reads 1 for the one cycle between the two falls.

The history must read 1 after a fabric reset, so that the release of ``hresetn`` is no
rise. The spare flops reset to 0, so the history is stored inverted.

Synthesized with the frozen top's script and settings (``make metal-synth-top``), the
patched top has 34,078 cells and 8,068 flip-flops, against 34,013 and 8,064 for the
frozen top at the same thread count. The four new flops are ``dfrtp_1`` cells under
their RTL names. The rest of the netlist is mapped afresh and differs from the frozen
one throughout, so the change on the routed top cannot be read from a comparison of
the two netlists.

Testbench
~~~~~~~~~

The patched bench keeps every run of the locked bench under its own name. Two of them
read ``IRQ_STATUS`` or ``IRQ_ENABLE`` after a transfer and now expect ``CFG`` there:

* ``registers``: the first transfer after the resets sets ``CFG``, a write of
  0xFFFFFFFE to ``IRQ_ENABLE`` reads back 0x2, and ``IRQ_STATUS`` reads 0x3 after each
  scan start and 0x2 after the write of 1 to ``SCAN``.
* ``jitter``: ``IRQ_STATUS`` reads 0x3 after the scan start.

The new runs are listed below. Every one starts with both resets and the first
transfer, with no spokes except in ``cfg_cut``.

.. list-table::
   :header-rows: 1

   * - run
     - drives
     - checks
   * - ``cfg_write``
     - three ``THRESHOLD`` writes with ``CFG`` cleared before each, then two
       ``DECAY_STEP`` writes in a row with ``CFG`` still set
     - ``STATUS`` 0 right after a write, ``CFG`` clear while ``STATUS`` reads 0,
       ``CFG`` set and ``irq`` high once ``STATUS`` reads 1 twice; ``CFG`` stays set
       through the next transfer
   * - ``cfg_core_reset``
     - two core resets of 48 cycles, with ``IRQ_ENABLE.CFG`` set
     - ``STATUS``, ``CFG`` and ``irq`` low during the reset and while the core asks
       again; ``CFG`` and ``irq`` set once the configuration is back, and still set
       after the tile-age clear
   * - ``cfg_pulse``
     - the valid synchronizer one ``hclk`` cycle late; a core reset 0 to 6 ``hclk``
       cycles after a ``THRESHOLD`` write, before the transfer could end
     - ``CFG`` clear during every reset; one or more resets make a one-cycle high of
       ``CFG_SYNCED`` (4 of the 7 do); ``CFG`` set once the configuration is back
   * - ``cfg_fabric_reset``
     - two fabric resets with the core at the reset values, two with ``THRESHOLD``
       0x60 in the core, then a write
     - ``STATUS`` 1 and ``CFG`` clear after the first two, ``STATUS`` 0 and no
       transfer after the others, 16 and 32 cycles on; the write sets ``CFG``
   * - ``cfg_cut``
     - a write of 0x10 (the reset value) to ``THRESHOLD`` over a core that holds
       0x60, cut by a fabric reset 0.5 ns after the request rises and at least 3 ns
       before the next ``clk`` edge; a spoke of 48 samples of 0x50
     - ``STATUS`` 1, ``CFG`` clear, and the image as for threshold 0x60 (no entries);
       the same write again reaches the core and sets ``CFG``
   * - ``cfg_clear``
     - the write of 1 to ``IRQ_STATUS.CFG`` at -2 to +2 cycles from the set edge of a
       first transfer, each transfer started at the same phase of ``hclk`` against
       ``clk`` (within 0.04 ns)
     - from ``irq``, where each clear fell: before or with the rise, ``CFG`` stays set;
       after it, ``CFG`` clears and ``irq`` falls one cycle later; one clear falls in
       the cycle of the rise
   * - ``cfg_enable``
     - ``IRQ_ENABLE`` at 0, ``SCAN``, ``CFG`` and both; writes of 0 and of ``SCAN`` to
       ``IRQ_STATUS``; the clear of ``CFG``; a new transfer
     - ``irq`` only with ``IRQ_ENABLE.CFG``, one cycle after each change of the enable
       or the bit; ``CFG`` kept by the other writes
   * - ``cfg_reset_access``
     - reads of ``IRQ_STATUS`` and ``IRQ_ENABLE``, each first in turn, in the first
       ``hclk`` cycle after each reset ends; a write of ``IRQ_ENABLE`` there after a
       fabric reset
     - reset values after ``hresetn`` with the core at the reset values, kept values
       after ``rst_n``, the write taken
   * - ``cfg_reset_handshake``
     - a write of ``THRESHOLD`` over a core that holds 0x20, of 0x10 (the reset
       value) or of 0x30, and a fabric reset of four ``hclk`` cycles after the core
       raises its acknowledge: 4.3 ns after the first, second and third ``hclk``
       edge, and for 0x10 also 0.3 ns after the ``clk`` edge that shows the
       acknowledge, at ten phases of the write; then the five registers written,
       ``CFG`` cleared and enabled. Last, a reset of one ``hclk`` cycle for each
       value
     - the acknowledge down within three ``clk`` cycles of the reset and
       ``acknowledge_sync`` within two ``hclk`` cycles after it, 0 at the release;
       ``CFG_SYNCED`` 1 for 0x10 and 0 for 0x30, ``CFG`` and ``IRQ_ENABLE`` 0 and no
       transfer 32 cycles on; after the writes, ``CFG`` clear until the transfer
       ends, then set with ``irq``; at least one ``acknowledge_sync`` fall in the last
       ``hclk`` cycle of a reset. After the short resets ``acknowledge_sync`` is 1 at
       the release, and ``CFG`` is set for 0x10 only

``cfg_pulse`` and ``cfg_reset_handshake`` are the only runs that reach into the
design. They need ``tb/psc_tb_late_sync.sv``, which forces the output of the register
block's valid synchronizer to a copy one cycle behind, counts the one-cycle highs of
``synced``, and copies ``request``, ``acknowledge_sync``, ``synced``, the core's
acknowledge and its threshold into the bench. The patched ``tb/files.f`` lists it
after the partition watch's binding. A sign-off configuration of the patched bench
must leave out both files and both runs, which fail without the module.

Running
~~~~~~~

The bench is built in Verilator from the patched ``tb/files.f``, as sign-off's bench
check builds it. The bench's main process compiles to one C++ function of some 70,000
lines, which takes two to three minutes with optimization, so ``metal_src.mk`` builds
it at -O0 in about 30 to 50 s. The runs then take three to seven times as long as in an
optimized build.

* ``make metal-bench`` runs every run of the locked bench, the workload at
  ``+alarm_level=96`` included, and the new runs, and fails if any fails.
* ``make metal-bench-bit`` runs the new runs alone, in about a minute from a clean
  build folder.
* ``make metal-bench-fault`` plants each fault below in a copy of the patched RTL and
  passes only when the new runs fail on it with the line given.

Results
~~~~~~~

Every run passed on the patched RTL and bench, 22 of 22. The times are from one
serial ``make metal-bench`` on a machine with a load average of about 5.5.

.. list-table::
   :header-rows: 1

   * - run
     - seconds
   * - ``cfg_write``
     - 0.13
   * - ``cfg_core_reset``
     - 0.93
   * - ``cfg_pulse``
     - 0.46
   * - ``cfg_fabric_reset``
     - 0.18
   * - ``cfg_cut``
     - 0.71
   * - ``cfg_clear``
     - 0.50
   * - ``cfg_enable``
     - 0.08
   * - ``cfg_reset_access``
     - 0.16
   * - ``cfg_reset_handshake``
     - 2.10
   * - the 13 runs of the locked bench
     - 131 together, ``workload_alarm96`` the longest at 22.8

.. list-table::
   :header-rows: 1

   * - planted fault
     - new runs that fail
     - line that the target looks for
   * - the bit is never set (``if (1'b0)`` for ``if (cfg_rise)``)
     - all 9
     - cfg_write: end of the transfer: register 01c reads 00000000
   * - a write of 1 wins over a rise in the same cycle
     - ``cfg_clear``
     - cfg_clear: offset 0, irq never rose after the transfer
   * - a fabric reset leaves ``IRQ_ENABLE.CFG`` set
     - ``cfg_reset_access``, ``cfg_reset_handshake``
     - cfg_reset_handshake: reset values, reset at edge 1 after the acknowledge:
       after the release: register 020 reads 00000002
   * - ``cfg_history_n`` follows ``CFG_SYNCED`` through a fabric reset, as a spare
       flop with its reset pin on the tie net would
     - ``cfg_reset_handshake``
     - cfg_reset_handshake: reset values, reset at edge 2 after the acknowledge:
       after the release: register 01c reads 00000002

The history fault shows only where ``acknowledge_sync`` falls at the last ``hclk`` edge
of the reset. The register then holds the 0 of ``CFG_SYNCED`` from before that edge, and
the release reads as a rise. In ``cfg_reset_handshake`` the fault sets ``CFG`` at exactly
those 8 of the 16 resets, at edge 2 and in the phase sweep, and at none of the others.

We also tried other faults by hand in scratch copies, none of which is kept:

* A rise taken from a single cycle of ``CFG_SYNCED`` fails ``cfg_pulse``, where
  ``CFG`` is set during the resets 3 and 5 cycles after the write, and also
  ``cfg_write`` and ``cfg_core_reset``.
* A history stored without the inversion, so that the release of ``hresetn`` reads
  as a rise, fails ``cfg_fabric_reset``, ``cfg_cut`` and ``cfg_reset_access``.
* Both history registers holding their values through a fabric reset fail ``cfg_cut``
  and ``cfg_reset_handshake``.
* Both history registers without reset fail ``cfg_reset_handshake`` alone, at 12 of
  its 13 resets of the reset values.

Notes on the interface
~~~~~~~~~~~~~~~~~~~~~~

In ``cfg_cut`` the held copy is loaded at the edge that raises the request, and the
fabric reset clears the request before the core samples it. The held copy has no
reset, so it then equals the reset registers, and ``CFG_SYNCED`` reads 1 while the
core keeps threshold 0x60. ``CFG_SYNCED`` is formed as in the frozen RTL, which
therefore behaves the same. No rise is seen, so ``CFG`` stays clear, and the next
write to a configuration register brings the core in line.

A fabric reset that falls inside the handshake, after the core has raised its
acknowledge, clears ``request`` at once. The core sees it low two ``clk`` edges later and
drops the acknowledge at the third, and ``acknowledge_sync`` follows two ``hclk`` edges
after that, at most 77.5 ns after the reset falls and by the fourth ``hclk`` edge inside
it. A reset of the four ``hclk`` cycles that the specification requires therefore ends
with ``acknowledge_sync`` at 0 and sets no ``CFG``. An earlier text of "CFG_SYNCED after
a cut transfer" had ``acknowledge_sync`` still 1 at the release and the following rise
set ``CFG``, which only a shorter reset does. The section now gives the bound.

In ``cfg_reset_handshake`` ``acknowledge_sync`` fell at most 76.0 ns after the reset, in
the phase sweep with the reset 4.0 ns after an ``hclk`` edge and 12.2 ns before a ``clk``
edge. It fell at the fourth ``hclk`` edge inside the reset in 8 of the 16 resets, each
80.1 ns long. After the two resets of one ``hclk`` cycle ``acknowledge_sync`` was 1 at
the release, and the rise that followed set ``CFG`` where the transfer carried the
reset values. The RTL is unchanged.
