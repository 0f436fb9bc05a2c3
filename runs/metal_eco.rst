Metal-only change: the CFG interrupt (runs M1 to M3, release build R11)
======================================================================

The CFG interrupt ("Nikawiy-PSC specification", "Metal-only change") is made on
the routed top of ``psc_eco`` by ``flow/top/metal_eco.tcl``, from the patch in
``flow/top/metal_patch.tcl``. The stage reconnects spare cells, tie cells and
existing nets, routes the touched nets again (incremental global route, then
detailed route), checks antennas, and writes the database, DEF and netlist; the
GDS is streamed from that DEF. Fill stays as placed, since no cell moves.

Writing the patch
-----------------

The patched RTL's synthesis remaps the whole AHB block, so a netlist comparison
gives no patch. We wrote it by hand from the frozen netlist's cones, which
showed two things:

* No net of the frozen netlist equals ``CFG_SYNCED``. Synthesis folded the
  ``STATUS`` select (``data_index`` = 6) into the AND tree of the 44-bit compare,
  so the patch builds ``~CFG_SYNCED`` again from the tree's six other inputs
  (two ``nand4`` cells, ``remap43912`` and ``remap57346``) with four ``nand2``, a
  ``nor2`` and an inverter.
* The write strobes and decodes that the patch needs exist as synthesis nets:
  the clear of ``IRQ_STATUS`` (``_37995_``, ``_29188_``), the write of
  ``IRQ_ENABLE`` (``_52187_``), its read select (``_29181_``, ``_29171_``) and
  ``irq``'s AND (``_52343_``). Bit 1 of the read data had no term for either
  register, so ``read_bit``, a ``mux2``, goes in front of the output buffer of
  ``ahb_hrdata[1]``.

The patch uses 23 spare gates (12 ``nand2``, 5 ``nor2``, 2 ``inv``, 3 ``mux2``
and 1 ``a21oi``) and four ``hclk`` spare flops, and it names the kind of
every cell it reads, so the stage stops on another database before it edits.

Runs
----

M1 (a draft of the stage, on build SP1) placed the patch on a top whose AHB block had
only three clusters within 130 um, and the greedy choice took gates up to 813 um
away. That, and the review's row 6, led to the grid after the timing-driven
placement, where 15 clusters lie within reach of the AHB block.

M2 (on build SP3, e73772c) was the first run of the patch as it stands, with a
sign-off subset of ``psc_metal_eco`` (``--only design,frozen,equiv,rtl,goals,structure``):
equiv 6 of 6, rtl 6 of 6, frozen 5 of 5 (ports, pins, outline, placement, base
layers) and structure 7 of 7 passed. The design check failed on its bench list,
18 runs against the command's limit of 12, so the configuration runs the eleven
runs of ``psc_eco`` and ``cfg_clear`` (the same-cycle set and clear), and the
other new runs stay in ``make metal-bench``.

M3 is the release build R11 (1f698aa). From the stage's log::

    metal: anchor at 2172.7 1791.4 um, the centre of the 11 cells that the patch reads or moves
    metal: history is spare_c159_ff_hclk
    metal: history2 is spare_c174_ff_hclk
    metal: cfg_status is spare_c175_ff_hclk
    metal: cfg_enable is spare_c160_ff_hclk
    metal: 27 spare cells used, 52 nets touched, no cell added, removed, resized or moved
    [INFO GRT-0302] Inserted 1 jumpers for 1 nets.
    spares: count and mix equal those inserted

The used spares lie 41 to 123 um from the anchor. The detailed router left no
violation, and the one antenna fault was mended by a jumper, in metal. Between
``psc_eco``'s DEF and this one, 55 nets differ (23 new), with wires on ``li1`` and
met1 to met5.
