Metal-only change: the CFG interrupt (runs M1 to M7)
====================================================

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
  ``STATUS`` select (``data_index`` = 6) into the AND tree of the 44-bit compare
  (two ``nand4`` cells, ``remap43912`` and ``remap57346``, the select at
  ``remap57346/C``). Up to run M3 the patch built ``~CFG_SYNCED`` again from the
  tree's six other inputs; from run M5 it moves the select out of the tree
  instead (below).
* The write strobes and decodes that the patch needs exist as synthesis nets:
  the clear of ``IRQ_STATUS`` (``_37995_``, ``_29188_``), the write of
  ``IRQ_ENABLE`` (``_52187_``), its read select (``_29181_``, ``_29171_``) and
  ``irq``'s AND (``_52343_``). Bit 1 of the read data had no term for either
  register, so ``read_bit``, a ``mux2``, goes in front of the output buffer of
  ``ahb_hrdata[1]``.

Up to run M3 the patch used 23 spare gates (12 ``nand2``, 5 ``nor2``, 2 ``inv``,
3 ``mux2`` and 1 ``a21oi``) and four ``hclk`` spare flops. From run M7 it uses 20
spare gates (8 ``nand2``, 4 ``nor2``, 1 ``inv``, 4 ``mux2``, 1 ``a21oi`` and 2
``buf_4``) and the four flops. It names the kind of every cell it reads, so the
stage stops on another database before it edits.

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

Sign-off of M3 failed its electrical check at the slow corner: 36 pins over the
0.5 ns slew limit, the worst 1.029 ns at ``spare_c159_nand2_1_0/A`` and
``remap43912/D`` (5 pins at the typical corner, worst 0.586 ns). The stage had
taken the spares nearest one anchor, the centre of all the cells the patch
reads, so gates that read the AND tree sat 100 to 140 um from it, on nets driven
by ``xnor2_1`` and ``xor2_1`` cells sized for a few microns of wire. Every other
check of that run passed.

Slew repair by choice of spares (runs M4 to M7)
-----------------------------------------------

A metal-only change cannot resize a driver, so each run changed where the patch's
cells sit, or which nets they read, and read the slews from the stage's own
extraction (the kit's maximum RC rules, slow corner), which put M3's worst pin at
1.06 ns against sign-off's 1.029 ns. All ran on a rebuild of 4b799e2's layout,
identical to R11's (66,715 cells, 2,446 spare cells).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - pins over 0.5 ns
     - worst pin
   * - M4
     - each cell on the spare that keeps its nets shortest, weighted by the
       driver's strength, by moves and swaps from the nearest spare
     - 19
     - 0.59 ns, ``remap57319/Y`` (``xnor2_1``, 53 um away)
   * - M5
     - the select moved out of the tree; index 7's decode (``_29188_``) read
       through one spare ``buf_4``; ``IRQ_ENABLE``'s write strobe read after its
       buffer (``rebuffer58136``)
     - 0
     - 0.494 ns, ``cfg_enable``'s spare flop, read in three clusters
   * - M6
     - a ``buf_4`` after each new register bit, and costs that grow faster than
       length, with a budget per driver; moves and swaps, then annealing
     - 4 to 11
     - 0.50 to 0.70 ns: ``nor2_1`` outputs across the gap between clusters, and
       ``_37995_/Y`` (``nand3_1``) read 60 um away
   * - M7
     - the spare of every cell given in the patch
     - 0
     - 0.449 ns, ``_37995_/Y`` (``nand3_1``)

The tree's select: ``remap57346/C`` moves onto the net of ``remap57346/A``, which makes
``remap57346`` a ``nand3`` of its three terms, so ``remap43912``, and after two
inverters ``rebuffer29399``, now carry ``~CFG_SYNCED``. A spare ``mux2`` gives
``_29175_/A1`` a 1 while the select (``remap42597/Y``) is low and the tree's output while
it is high, the value it had before. The history flop and the rise gate read
``rebuffer29399``, an ``inv_2`` that drove 117 um of wire already, so no small XOR gate
of the tree carries an added load.

M6 showed that a weighted sum of lengths does not rank the patch's choices well
enough: moves that shorten a long ``nor2_1`` output lengthen another net, and the
search settles where one net is over the limit. In M7 the patch gives each cell's
spare, from the positions of the clusters around the AHB block: the pair south of
its decode (``c159``, ``c174``, about 50 um) takes the status and enable bits and
the writes, the pair north of it (``c175``, ``c160``, about 60 um) the read of bit 1,
and the pair near the tree's output (``c158``, ``c173``) the history. A ``nor2``
output stays in its cluster, and the runs between clusters are driven by ``nand2``,
``mux2``, ``inv_2`` and ``buf_4``. The stage keeps its own choice for a cell that the
patch leaves out, and it now fails when its extraction finds a pin over a slew,
load or fanout limit. From M7's log::

    metal: 24 spare cells used, 47 nets touched, no cell added, removed, resized or moved
    metal:   0.449 ns at spare_c174_nor2_1_2/A
    metal:   0.418 ns at spare_c175_nand2_1_0/A
    metal: largest slew on the touched nets at the slow corner 0.449 ns, at spare_c174_nor2_1_2/A

After R12 the stage also bounds the reach of the spare flops it takes (design
review row 6): each must lie within the spares' reach, 100 um along x and y
between cell centres, of the gate that drives its D and of each cell of the patch
that reads it. On M7's patch it logs (the layout is unchanged, byte for byte)::

    metal: history on spare_c173_ff_hclk, farthest link 22.0 um, Q to spare_c158_ff_hclk
    metal: history2 on spare_c158_ff_hclk, farthest link 22.0 um, D from spare_c173_ff_hclk
    metal: cfg_status on spare_c159_ff_hclk, farthest link 22.5 um, D from spare_c159_nand2_1_1
    metal: cfg_enable on spare_c174_ff_hclk, farthest link 35.3 um, D from spare_c159_mux2_1_6

``make metal-reach-fault`` runs the stage with a bound of 15 um, and it stops
before it routes, as it must.

Release build R12
-----------------

R12 (80016d3, ``runs/release.rst``) built the change from a clean clone with the
patch of M7 and gave the same layout as M7, byte for byte. Sign-off of
``psc_metal_eco`` passed with 31 checks, with ``[frozen]`` taken from ``psc_eco``'s
routed DEF::

    PASS  frozen       5 of 5 items passed      (ports, pins, outline, placement, base_layers: 0 changes)
    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=50
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    figures: ... setup_slack_ns=0.74564 hold_slack_ns=0.17578 ...
    SIGNOFF PASS psc_metal_eco: 31 passed; not applicable: rebuilt, faults, record

Its worst hold path is the change's own: ``ahb_hwdata[1]`` to ``spare_c174_ff_hclk``
(``IRQ_ENABLE.CFG``) at +0.176 ns at ff, through the spare ``mux2`` of
``enable_next``. The DEFs before and after differ in 47 nets' pins (20 new nets, from
``make pictures``; sign-off counts 50 nets rerouted), whose wires lie on ``li1`` and
met1 to met4 before and after the change, with ``mcon`` and ``via`` to ``via3``.

.. image:: psc_metal_change.png
   :width: 600
   :alt: The AHB block's area after the metal-only change, with its 24 used spare cells
         in six clusters, 20 new nets and 27 other touched nets

Release 1.2 patch (runs M8 to M11)
----------------------------------

Runs M8 to M11 were made on the top of run P5 of the area recovery
(``runs/area_recovery.rst``), and M12 on that of P6, the release 1.2 settings.
That top keeps the synthesis netlist of 1.1 but has a new placement and new
repairs, so the cells named ``remap*`` and ``rebuffer*`` are new. M8 ran
the patch of M7 on it, and the stage stopped at its first check::

    metal: remap43912 is nand2, not nand4; the patch was written for another database

In the new netlist the ``CFG_SYNCED`` tree ends in ``remap42933`` (``nand3_2``),
whose output passes ``rebuffer41262`` (``clkinv_2``) and ``rebuffer41263``
(``inv_4``) to ``remap42935/A1`` (``a21oi_4``). Only the decode of
``data_index[1:0]`` is folded into the tree, at ``remap42897/C`` (``nand3_1``),
from ``remap42894``. ``data_index[3:2]`` and ``data_mapped`` act outside it.
``_29175_`` and ``rebuffer58136`` are gone, and ``_52343_`` is now an ``and2_0``.
The strobes and decodes ``_37995_``, ``_29188_``, ``_52187_``, ``_29171_`` and
``_29181_`` kept their names and functions. The patch now moves
``remap42897/C`` onto the net of its input A and ``remap42935/A1`` onto the
select mux. The history reads ``rebuffer41263/Y``, and the read of index 7
takes ``remap28651/Y`` (``~data_index[3] & data_index[2]``).

Only four clusters lie within 100 um of the AHB block's decode: ``c109`` among
its cells, ``c108`` and ``c121`` about 65 um south by the tree's output, and
``c122`` 60 um north (``c107`` and ``c120`` lie 130 um away). They hold one mux
and two ``nand2`` each, against six muxes and eight ``nand2`` in the clusters
that 1.1 used. So three of the 1.1 gates were rebuilt. irq's old term is
buffered in ``c109`` and goes to an ``a21oi`` in ``c108``. Bit 1 of the read
data is ``read_new_n ? old : 1`` from one ``a21oi``, which replaces the ``mux2``
of index 8. An ``o21ai`` with A1 and A2 tied serves as a ``nand2``. The patch
takes 27 spares: 3 ``mux2``, 6 ``nand2``, 4 ``nor2``, 1 ``o21ai``, 2 ``a21oi``,
4 ``inv``, 3 ``buf_4`` and the four ``hclk`` flops.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - M8
     - the patch of M7
     - stops on ``remap43912``'s kind
   * - M9
     - the patch for the 1.2 top
     - stops before choosing spares: ``domain error``, because the cost weight
       divides by the driver's size, which is 0 for ``_52343_`` (``and2_0``).
       The stage now weighs a size-0 cell as half of a size-1 cell
   * - M10
     - the same patch, 25 spares
     - 0.580 ns at ``_29181_/Y`` (``nor2_1``), read by the ``o21ai`` 27 um away.
       Next worst 0.458 ns at ``_52187_/Y``
   * - M11
     - index 8's decode on the ``nand2`` 12 um from ``_29181_``, and index 7's
       decode on the ``o21ai`` with a local inverter, then inverted again in
       ``c122``
     - passes, 27 spares, 48 nets touched

From M11's log::

    metal: history on spare_c108_ff_hclk, farthest link 80.5 um, Q to spare_c109_ff_hclk
    metal: history2 on spare_c109_ff_hclk, farthest link 80.5 um, D from spare_c108_ff_hclk
    metal: cfg_status on spare_c121_ff_hclk, farthest link 29.6 um, Q to spare_c121_buf_4_8
    metal: cfg_enable on spare_c122_ff_hclk, farthest link 73.6 um, D from spare_c109_mux2_1_6
    metal: 27 spare cells used, 48 nets touched, no cell added, removed, resized or moved
    metal: largest slew on the touched nets at the slow corner 0.478 ns, at _29181_/Y

The history flops sit in ``c108`` and ``c109``, because the two southern flops
are the only ones near the tree. This puts the history link at 80.5 um, the
longest of the patch. The stage repeated M11 unchanged after a comment-only
edit of the patch. Sign-off subset of ``psc_metal_eco`` on M11 (``--only
design,frozen,equiv,rtl,structure,electrical,slack -j 4``)::

    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       5 of 5 items passed
    PASS  rtl          6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    figures: period_ns=12.5 setup_slack_ns=0.53376 hold_slack_ns=0.12502

Frozen counts 0 cells added, removed, resized or moved and 49 nets rerouted.
At sign-off's extraction the worst slew lies on an SRAM address pin (0.439 ns
at ss), not on the patch's nets. The slow corner's largest slew on the patch
is 0.478 ns, 22 ps inside the limit.

On M11's layout ``make checks-metal flat-timing-metal sram-hold-metal`` passed.
All 21 scan chains shift, and the reset, latency and merge-rate checks pass.
Flat timing gives 0.487 ns of setup and 0.241 ns of hold at ss, and 0.095 ns of
hold at ff (func). The worst SRAM read hold is 0.080 ns at ff. ``make
metal-reach-fault`` failed at the 15 um bound as it must. The first of its
misses is ``history (D from rebuffer41263, 44.3 um)``, and the stage stopped
before it routed. The other sign-off checks of ``psc_metal_eco`` were not run
on this patch.

M12 ran the patch of M11 unchanged on the top of P6, whose hold repair keeps
less margin and so differs in a few hundred hold buffers and the cells around
them. The patch's cells and spares are the same, with 27 spares, 48 nets
touched and the same reaches of the four flops. The stage's own extraction read
0.499 ns at ``_29183_/A1`` (the net of ``_29181_/Y``), 1 ps inside the limit,
against 0.478 ns on P5. Sign-off's ``electrical`` and ``slack`` checks of
``psc_metal_eco`` passed on it (19 of 19 and 42 of 42), with the worst slew at ss
on an SRAM address pin, 0.4006 ns, so sign-off's extraction reads the patch's
nets under that. Flat timing after the change gives +0.487 ns of setup at ss and
+0.081 ns of hold at ff (func), and SRAM read hold +0.367 ns at ff.

