Spare cells in both levels (builds SP1 to SP4, release build R11)
=================================================================

Both levels carry clusters of spare cells for a late fix in metal alone
("Nikawiy-PSC specification", "Spare cells"). Five builds decided how they are
placed and kept. SP1 to SP4 were built in working trees at the commits named
below; R11 is the release build (``make signoff SIGNOFF_FLAGS=--record`` from a
clean checkout of 1f698aa). Distances come from the own check
(``scripts/spare_check.py``, straight line between cell centres to the nearest
cluster), counts from the final stage's report.

SP1: grid on the first placement (8ec5c70)
------------------------------------------

The grid was built on the quick placement that stitching uses, with a cluster in
each 130 um square of at least 20 cells and the clusters held FIRM through the
timing-driven placement. Three faults showed:

* The first top build stopped in its final stage::

      Error: final.tcl, 11 spares: the spare cells left (... ) differ from those inserted (...)

  The top's ECO stage had removed the 140 spare buffers behind tie cells
  (design review row 2). It now passes ``spare_*`` by name.
* The partition's equivalence proof in CI ended INCONCLUSIVE
  (``unmatched-registers``): an unused spare flop has no register in the RTL. The
  proof's copy now joins each chain past its unused spare flops.
* The spare check read 299.0 um at the top against 100 um, with 942 of 8,064
  registers beyond it (``u_scheduler.u_dispatch.candidate_scan[2]``). Between the
  first placement and the final layout the registers moved 91 um at the median
  and up to 913 um, so a grid on the first placement says little. The partition
  read 72.7 um.

SP2: grid after the timing-driven placement (efbb046)
-----------------------------------------------------

The spares are now inserted after the timing-driven placement, a cluster goes to
every square with a register, and each spare flop joins the chain behind the
nearest rising-edge flop of its domain. Two more faults:

* The partition's clusters moved by up to 70 um in the clock-tree stage, where
  repair places cells again to shorten wires (``DPL-9527``) and a spare has no
  wire but its ties. The clusters are held FIRM from detailed placement on.
* One register (``u_ahb_regs.held_copy[1]``) read 189 um, because the first
  placement had left it in the notch, where its square's cluster found no row
  and went to the nearest row in y only. A cluster now goes to the nearest row
  in both directions.

With both fixed the check read 76.5 um (partition) and 90.6 um (top). A first
sign-off of ``psc`` on this build passed drc, lvs, equiv, rtl, bench, gatesim,
slack and electrical, and failed three checks:

* crossings: ``rst_n (asynchronous) to spare_c178_ff_clk (clk)``, a spare flop that
  had taken the raw reset of the core reset synchronizer as its nearest
  register's (review row 13);
* levels: that build's partition sign-off had failed, since its GDS was older
  than the layout (we had rebuilt the databases without the GDS);
* record: cell area, power and excepted endpoints differ from release 1.0.1, as
  they must with spares.

SP3: after the review (f36443d)
-------------------------------

The review of the new specification sections (design review rows 6 to 16) gave
the bounding-box centre, the merged last column, the reset-synchronizer
exclusion and the equivalence copy's test for an unused flop. The partition's
late change on this build ended setup at -0.098 ns, which led to run E11
(``runs/engine_eco_spares.rst``). The own SRAM read hold check read +0.039 ns at
ff, at ``u_bin_sram1.u_macro/dout1[0]`` to ``u_scheduler.u_stream.read_data[32]``,
against the release's aim of +0.046 ns; every other output had +0.167 ns or more.

SP4 and R11: SRAM read hold margin (1f698aa)
--------------------------------------------

The hold repair on the global routes keeps 0.25 ns in place of 0.20 ns. The SRAM
read hold then reads +0.224 ns at ff, and the design is otherwise unchanged up to
the repair. The cost is about 4,900 hold buffers at the top (61,825 final function
cells in SP2, 66,715 in R11). The routed top of SP4 and that of a clean build at
the release commit are identical, so R11 is SP4.

.. list-table::
   :header-rows: 1

   * - build
     - clusters (partition / top)
     - spare cells (partition / top)
     - largest distance (partition / top)
     - ``hclk`` spare flops near the AHB block
   * - SP1
     - 12 / 141
     - 132 / 1,543
     - 72.7 / 299.0 um
     - 4
   * - SP2
     - 12 / 219
     - 132 / 2,413
     - 76.5 / 90.6 um
     - 14
   * - R11
     - 12 / 222
     - 132 / 2,446
     - 74.3 / 87.5 um
     - 15

Not run: a check of the distance to the nearest spare flop of the register's own
domain (review row 10).
