Partition to GDS and sign-off (runs E2 to E5)
=============================================

The partition was taken from placement through clock tree, routing, fill and GDS,
and the sign-off command was run on it in full after each fix below. Figures are
the command's own, from ``build/signoff/psc_engine/report.json``.

E2, first routed run (commit a1ada78)
-------------------------------------

Every timing, layout and deck check passed at once: setup +1.64 ns at ss, hold
+0.10 ns at ff, 82 ps of skew, 0 router violations and 0 KLayout DRC markers. Two
DRC markers (npc.2) and one slew miss had been fixed in the flow before it:

* ``and2_0`` and ``conb_1`` leave a 0.16 um npc notch beside some cells. Both now
  get one free site on each side (a scan of every cell pair found no other).
* The tied ``pix_web0`` output had a ``buf_1`` that repair treats as never
  switching, at 0.403 ns against the 0.30 ns limit. It is sized to ``buf_4``.

The misses were gatesim (one random start, a bench check that judged the first
clock edge before the reset had acted), mutants (25 of 30) and the record.

E3, 16 read credits (commit 993ad70)
------------------------------------

The response buffer grew to 16 beats (4,245 cells). The clocks check then failed::

    fail slew/func/tt_025C_1v80: 171.46 ps (at most 150), u_load.g_slot[24].word[10]$_DFF_P_/CLK; 19 of 1834 pins over

The tree had been built to 0.20 ns at ss on the assumption that the typical corner
would stay well under 150 ps. A leaf inverter drove 33 clock pins of one buffer
word spread over the partition. Building the tree to 0.12 ns passed the check.
Upsizing the clock gates was tried first and changed nothing, so it was dropped.

E4, SRAM read hold (commit ee3b283)
-----------------------------------

The flat SRAM read hold check (see ``flat_timing``) failed on the pixel SRAMs by up
to 0.121 ns at ss. The partition's SDC now also checks ``pix_dout1`` against a change
0.7 ns before its mean clock arrival, and hold repair adds the delay inside.

.. list-table::
   :header-rows: 1

   * - figure
     - E2
     - E3
     - E4
   * - setup slack at ss (ns)
     - +1.640
     - +1.654
     - +0.238
   * - hold slack (ns)
     - +0.086
     - +0.090
     - +0.092
   * - clock-pin slew at tt
     - pass
     - 171 ps, fail
     - pass
   * - cell area (um2)
     - 70,998
     - not recorded
     - 73,691
   * - power (mW)
     - 2.12
     - not recorded
     - 2.34

In E4 every check but mutants passed (26 passed); the figures are in
``runs/signoff.csv``. Mutants caught 21 of 30 because the partition's bench listed
only the workload run, so the partition now runs all eleven tests (run E5 below).
