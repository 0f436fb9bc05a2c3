Runs
====

One row for each run that reached a stage worth recording. Setup and hold are
the worst slack at ss_100C_1v60 and ff_n40C_1v95, from the flow's own timer
(placed runs: wires estimated from placement, ideal clocks, SRAM figures are
estimates from typical-only views). Overflow is the global router's count of
tracks over the capacity it reserves for detailed routing. Area is the standard
cell area after repair.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - E1
     - psc_engine
     - 17aa4fa
     - detailed placement
     - +1.407
     - 0
     - -0.042 (ss), +0.032 (ff), before hold repair
     - 0
     - not run
     - 52,399 (65%)
     - :doc:`engine_placement`
   * - T1 to T14
     - psc
     - before 17aa4fa
     - global route
     - +0.67 to +2.11
     - 0
     - not recorded
     - 124 to 518,150
     - not run
     - not recorded
     - :doc:`top_placement`
   * - T15
     - psc
     - 17aa4fa
     - global route
     - +1.082
     - 0
     - +0.108 (ff), before hold repair
     - 124
     - not run
     - 30% of the L's core
     - :doc:`top_placement`
   * - E2 to E5
     - psc_engine
     - a1ada78 to 65ea87d
     - GDS and full sign-off
     - +1.640 to +0.238 (sign-off, ss)
     - 0
     - +0.086 to +0.092 (sign-off)
     - 0
     - 0 (router and KLayout)
     - 70,998 to 73,691
     - :doc:`engine_routed`
   * - T16
     - psc
     - 48458ce
     - GDS and full sign-off
     - +0.962 (sign-off, ss)
     - 0
     - +0.106 (sign-off)
     - 16 over the held-back share, 0 over the physical tracks
     - 0 (router and KLayout)
     - 487,928
     - :doc:`top_routed`
   * - T17
     - psc
     - 1bc6dd6
     - ECO by the layout tool's own repair; sign-off stopped in drc
     - +0.962 (sign-off, ss)
     - 0
     - +0.106 (sign-off)
     - 16 over the held-back share, 0 over the physical tracks
     - 0 (router)
     - 487,928
     - :doc:`top_routed`
   * - T18
     - psc
     - 84b5ffa, b83f63d
     - ECO in OpenROAD's commands, GDS and full sign-off
     - +0.963 (sign-off, ss)
     - 0
     - +0.100 (sign-off)
     - 16 over the held-back share, 0 over the physical tracks
     - 0 (router and KLayout)
     - 488,920
     - :doc:`top_routed`
   * - B32, B48, B56
     - psc
     - a6628f4 (``NUM_BINS`` 32, 48, 56)
     - detailed placement, cells counted
     - not recorded
     - not recorded
     - not recorded
     - 16, 56 and 431 over the held-back share
     - not run
     - 47,012, 57,412 and 62,269 cells placed
     - :doc:`bins`
   * - T19
     - psc
     - 3e65d4c, 1dd0684 (48 bins)
     - ECO on the extracted wires, GDS, sign-off slack and electrical
     - +0.917 (sign-off, ss)
     - 0
     - +0.082 (sign-off)
     - 56 over the held-back share, 0 over the physical tracks
     - 0 (router)
     - see :doc:`top_bins48`
     - :doc:`top_bins48`
   * - E6
     - psc_engine
     - ECO flow, this record's commit
     - ECO of E5 for the late change; sign-off in parts, clocks open
     - +0.094 (sign-off, ss)
     - 0
     - +0.064 (sign-off)
     - not recorded
     - 0 (router)
     - 78,549
     - :doc:`engine_eco`
   * - T20 to T23
     - psc
     - 91111a2 to 5b5e595 (paired stream)
     - SRAM read hold repair, ECO rounds judged 5% under the limit, GDS; sign-off
       slack and electrical (T23)
     - +0.964 (sign-off, ss)
     - 0
     - +0.152 (sign-off)
     - 123 over the held-back share, 0 over the physical tracks
     - 0 (router)
     - see :doc:`top_bins48`
     - :doc:`top_bins48`
   * - E7
     - psc_engine
     - cd78465, 5b5e595
     - ECO of E5 with the leaf drivers one size up; sign-off clocks, slack,
       electrical
     - +0.103 (sign-off, ss)
     - 0
     - +0.072 (sign-off)
     - not recorded
     - 0 (router)
     - 76,810
     - :doc:`engine_eco`
   * - E8
     - psc_engine
     - d703520
     - ECO of E5 with inputs buffered at their pins and setup repaired on extracted
       wires; whole sign-off PASS
     - +0.221 (sign-off, ss)
     - 0
     - +0.075 (sign-off)
     - not recorded
     - 0 (sign-off)
     - 76,730
     - :doc:`engine_eco`
   * - E9
     - psc_engine
     - 41060f9, 761e444
     - ECO of E5 with the new flops scanned; whole sign-off PASS, and the top with it
       in the release run
     - +0.247 (sign-off, ss)
     - 0
     - +0.074 (sign-off)
     - not recorded
     - 0 (sign-off)
     - 77,090
     - :doc:`engine_eco`
   * - M1
     - psc
     - T23's databases, this record's commit
     - the binner's cells and wire by slot-table read, and the placed congestion by
       net class; a draft pipeline for the binner, reviewed and not built
     - not run
     - not run
     - not run
     - 123 over the held-back share (T23), 10 of them on slot-table reads
     - not run
     - binner 321,628 of 556,661 placed
     - :doc:`binner_structure`
   * - C1 to C12
     - psc
     - 7a62dfe to 88e4c63 (branch ``congestion-trial``)
     - detailed placement, global route of the placed top; not adopted
     - -0.066 to +1.208
     - not read
     - -0.143 to +0.528 (ss, before hold repair)
     - 20 to 1,107 over the held-back share; best C4, 20 on 20 edges
     - not routed
     - not read
     - :doc:`top_congestion`
   * - C4-seeds
     - psc
     - cf901e0 (branch ``congestion-trial``), ``place_seed`` 2, 3 and 4
     - detailed placement, global route of the placed top; a check of C4's spread,
       not a layout
     - +0.948, +1.144, +1.038
     - 0
     - +0.181, +0.248, +0.384 (ss); +0.078, +0.107, +0.139 (ff), before hold repair
     - 34 on 32 edges, 49 on 39, 29 on 28
     - not routed
     - 555,055, 555,818, 559,682
     - :doc:`top_congestion`
   * - S1
     - psc
     - 45320b4 (branch ``binner-onehot``)
     - detailed placement, global route of the placed top, seeds 1 and 2; the binner's
       selects as one-hot registers; not adopted
     - +0.745, +0.166
     - 0
     - +0.517, +0.144 (ss); +0.141, +0.072 (ff), before hold repair
     - 45 on 37 edges, 105 on 96
     - not routed
     - 567,679, 565,823
     - :doc:`binner_structure`
   * - S1-routed
     - psc
     - 45320b4 (branch ``binner-onehot``), seed 1
     - GDS and sign-off: SIGNOFF FAIL, 27 passed; one slew pin (0.5031 ns), the
       partition not signed off in that build, figures not T23's; not adopted
     - +0.718
     - 0
     - +0.160
     - 45 on 37 edges
     - 0
     - 606,581
     - :doc:`binner_structure`
   * - S2
     - psc
     - de97a1c (branch ``binner-read-bound``)
     - detailed placement, global route of the placed top, seeds 1 and 2; registered
       binner reads as a bound, not a working design; not adopted
     - +1.257, +0.468
     - 0
     - +0.490, +0.201 (ss); +0.129, +0.098 (ff), before hold repair
     - 101 on 99 edges, 19 on 14
     - not routed
     - 562,899, 563,850
     - :doc:`binner_structure`
   * - F1, F2
     - psc
     - T23's netlist (F2 resynthesized at 25 ns), branch ``flow-trial``, not kept
     - detailed placement; F1 without repair during placement, F2 with the core clock
       at 25 ns
     - +0.822 (F1), +4.850 at 25 ns (F2)
     - 0
     - +0.107, +0.382 (ss); +0.055, +0.159 (ff), before hold repair
     - 316 on 270 edges (F1), 593 on 524 (F2)
     - not routed
     - not recorded (F1), 544,926 (F2)
     - :doc:`binner_structure`
   * - T23 seed 2
     - psc
     - 925ccc1, ``place_seed`` 2
     - detailed placement, global route of the placed top, placement seed 2; a check
       of the congestion's spread, not a layout
     - +0.989
     - 0
     - +0.435 (ss), +0.135 (ff), before hold repair
     - 65 on 61 edges
     - not routed
     - 553,993
     - :doc:`binner_structure`
   * - E10
     - psc_engine
     - 6d7ef41, b02437e
     - ECO of the partition with spare cells, new registers on leaves near the
       mean clock arrival, and sign-off frozen, timing, electrical and equiv
     - +0.069 (sign-off, ss)
     - 0
     - +0.077 (sign-off)
     - not recorded
     - 0 (router)
     - 80,000
     - :doc:`engine_eco_spares`
   * - SP1
     - both
     - 8ec5c70
     - routed and streamed, with spare cells on a grid over the first placement
     - top +0.732 (after the routed ECO stage)
     - 0
     - not recorded
     - not recorded
     - not checked
     - not recorded
     - :doc:`spares`
   * - SP2
     - both
     - efbb046
     - routed, spares after the timing-driven placement; sign-off of ``psc``
       (failed crossings, levels, record)
     - top +0.530 (flow, after the tree)
     - 0
     - +0.100 (flow)
     - not recorded
     - 0 (sign-off drc)
     - 630,900 (sign-off)
     - :doc:`spares`
   * - SP3
     - both
     - f36443d, e73772c
     - routed with the review's fixes, the late change and the metal-only change;
       sign-off subset of ``psc_metal_eco``; own checks
     - flat -0.099 after the late change (failed)
     - -0.395 (flat)
     - +0.116 (flat, ff)
     - not recorded
     - not checked
     - not recorded
     - :doc:`spares`, :doc:`metal_eco`
   * - E11
     - psc_engine
     - 4b799e2
     - late change on the partition of R11, setup aim 0.30 ns over three rounds,
       port nets held
     - +0.162 (sign-off subset, ss)
     - 0
     - +0.052 (sign-off subset, ff)
     - not recorded
     - 0 (router)
     - not recorded
     - :doc:`engine_eco_spares`
   * - M3
     - psc_metal_eco
     - 4b799e2
     - metal-only change of the CFG interrupt on the routed top of R11
     - see R11
     - see R11
     - see R11
     - not recorded
     - 0 (router)
     - as R11's top
     - :doc:`metal_eco`
   * - R11
     - all five
     - 4b799e2
     - release build: ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone;
       ``psc_metal_eco`` failed electrical (36 slew pins at ss, worst 1.029 ns),
       the other four passed
     - top +0.746, partition +0.152 (+0.162 after the late change) (sign-off)
     - 0
     - top +0.187, partition +0.090 (+0.052) (sign-off)
     - 47 tracks at placement
     - 0 (sign-off)
     - 644,541 (sign-off)
     - :doc:`spares`, :doc:`metal_eco`
   * - M4 to M7
     - psc_metal_eco
     - 2d0036e (M7)
     - metal-only change on a rebuild of R11's top, slew repaired by the choice of
       spares and a change of the patch; own extraction at ss
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 0 (router)
     - as R11's top
     - :doc:`metal_eco`
   * - R12
     - all five
     - 80016d3
     - release 1.1: ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone, all five
       SIGNOFF PASS; then ``--release`` on each
     - top +0.746, partition +0.152 (+0.162 after the late change) (sign-off)
     - 0
     - top +0.187 (+0.176 after the metal-only change), partition +0.090 (+0.052)
       (sign-off)
     - 47 tracks at placement
     - 0 (sign-off)
     - 644,541 (sign-off)
     - :doc:`release`
   * - P1 to P6
     - psc
     - 388cbce (P1), 6b26b54 (P2 to P5), e327227 (P6)
     - area and power recovery of the top, same RTL and partitions: hold margin by
       class, density 0.65, the placer's later repair pass, clock slew 0.18 ns;
       routed with the ECO stage
     - +0.36 to +0.78 (own extraction at ss); sign-off +0.575 (P6)
     - 0
     - sign-off +0.076 to +0.125 (P3 to P6); +0.098 (P6)
     - 47 (P1) to 1,900 (P2) tracks at placement; 489 (P6)
     - 0 (router)
     - 564,239 (P6), from 623,891 (P1)
     - :doc:`area_recovery`
   * - A2 to A12
     - psc
     - not committed
     - trials of the area recovery, each against one row of the cause table
     - not recorded
     - not recorded
     - not recorded
     - 1,301 to 1,635 tracks where measured
     - 0 (router), A5 and A12 stopped in the ECO stage
     - not recorded
     - :doc:`area_recovery`
   * - M8 to M12
     - psc_metal_eco
     - f943a39, 45ccea6 (M11), 93712a8 (M12)
     - the metal-only patch written again for the top of P5 (M8 to M11) and run on
       that of P6 (M12); own extraction at ss
     - sign-off +0.534 (M11)
     - 0
     - sign-off +0.125 (M11)
     - as P5 and P6
     - 0 (router)
     - as the top
     - :doc:`metal_eco`

   * - R13
     - all five
     - 93712a8
     - release 1.2: ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone's build,
       all five SIGNOFF PASS; then ``--release`` on each
     - top +0.575, partition +0.152 (+0.162 after the late change) (sign-off)
     - 0
     - top +0.098 (+0.100 after the metal-only change), partition +0.090 (+0.052)
       (sign-off)
     - 489 tracks at placement
     - 0 (sign-off)
     - 564,239 (sign-off)
     - :doc:`release`, :doc:`area_recovery`
   * - G1
     - psc_engine, psc (release 1.2 at 11.111 ns)
     - 324991a
     - R13's routed levels timed with the grade's SDCs, no new layout; pixel read
       clock measured flat
     - top -0.871, partition -0.749 (extracted, ss)
     - not recorded
     - not timed
     - as R13
     - as R13
     - as R13
     - :doc:`grade_90mhz`
   * - G2
     - psc_engine_90mhz, psc_90mhz
     - 324991a
     - partition routed; top placed, routed, stopped in the ECO stage
     - partition +0.989 placed, +0.745 routed; top -0.909 placed, -0.905 routed
     - top -22.182 placed
     - partition +0.098 (ff)
     - top 474 tracks at placement
     - 0 (router)
     - partition 78,448
     - :doc:`grade_90mhz`
   * - G3, G4
     - psc_90mhz
     - 67a607f, d4edb79
     - G3: repair trading area for slack, stopped in the ECO stage; G4: on to GDS
       and flat timing
     - -0.156 placed, -0.337 routed, -0.473 flat
     - -1.530 placed, -6.650 flat
     - +0.093 flat (ff)
     - 489 tracks at placement (G3)
     - 0 (router)
     - not recorded
     - :doc:`grade_90mhz`
   * - G5
     - psc_engine_90mhz, psc_90mhz
     - 9001987 (RTL), 5ee79e6
     - link prefetch; both levels to GDS, own checks, flat timing, sign-off
       ``--record``
     - top +1.112 placed, +0.239 routed, +0.236 flat; partition +0.745 routed
     - 0
     - top +0.080 flat (ff), partition +0.098 (ff)
     - top 1,600 tracks at placement
     - 0 (router)
     - top 604,151, partition 76,597 (sign-off)
     - :doc:`grade_90mhz`
   * - G6
     - psc_90mhz
     - not committed
     - G5 without the repair's trade of area for slack
     - +0.857 placed, +0.096 routed
     - 0
     - not recorded
     - 1,891 tracks at placement
     - 0 (router); the ECO stage stopped on six slew misses
     - not recorded
     - :doc:`grade_90mhz`
   * - G7
     - psc_90mhz
     - c2537ce (RTL), G5's settings
     - link reads by rotation; placed
     - +1.088 placed
     - 0
     - not recorded
     - 1,106 tracks at placement (1,355 at seed 2)
     - not routed
     - not recorded
     - :doc:`grade_closure`
   * - K1, K2
     - psc_90mhz
     - not committed
     - G7 without the port cluster (K1), without the repair's trade (K2); placed
     - +1.218 (K1), +0.942 (K2) placed
     - 0
     - not recorded
     - 516 (K1), 554 (K2) tracks at placement
     - not routed
     - not recorded
     - :doc:`grade_closure`
   * - K3 to K5
     - psc_90mhz
     - not committed
     - G7 with placement density 0.55 (K3), the binner padded by 4 sites (K4, seeds
       1 to 3) and by 5 (K5); placed
     - +0.823 (K3), +1.191 / +1.076 / +0.946 (K4), +1.054 (K5) placed
     - 0
     - not recorded
     - 193 (K3), 176 / 127 / 169 (K4), 225 (K5) tracks at placement
     - not routed
     - not recorded
     - :doc:`grade_closure`
   * - M1 to M5
     - psc_90mhz
     - not committed; M5 as a125d1d
     - the ECO stage on G6's routed database: stage margin 25% (M1), pre-route
       margin 20% (M2), wires cut at 600 um (M3), the router's own repair (M4), slow
       two-pin wires split halfway (M5)
     - +0.097, +0.120, -0.001, +0.096, +0.096 (own extraction)
     - not recorded
     - not recorded
     - as G6
     - slew misses left: 3, 3, 3, 2, 0
     - not recorded
     - :doc:`grade_closure`
   * - T1, T2
     - psc_90mhz
     - not committed
     - K4 with G3's trade (T1) and without it (T2), to GDS and flat timing
     - +1.191 / +0.948 placed, +0.694 / +0.444 routed, +0.745 / +0.440 flat
     - 0
     - +0.104 / +0.084 flat (ff)
     - 176 / 151 tracks at placement
     - 0 (router)
     - not recorded
     - :doc:`grade_closure`
   * - G8
     - psc_engine_90mhz, psc_90mhz
     - 63f5270
     - the grade as released: both levels to GDS, own checks, flat timing, sign-off
       ``--record``
     - top +0.948 placed, +0.444 routed, +0.536 sign-off, +0.440 flat; partition as G5
     - 0
     - top +0.089 sign-off, +0.084 flat (ff); partition +0.109
     - top 151 tracks at placement
     - 0 (router, sign-off)
     - top 580,428, partition 76,597 (sign-off)
     - :doc:`grade_closure`
   * - R20
     - all seven configurations
     - 9735818
     - release 2.0: ``make signoff SIGNOFF_FLAGS=--release`` from an empty build
       folder, then ``make handoff`` and ``make release-netlist-check``
     - release 1.2 as R13, grade as G8 (byte for byte)
     - 0
     - as R13 and G8
     - as R13 and G8
     - 0 (sign-off)
     - as R13 and G8
     - :doc:`release`
   * - W0 to W3
     - psc (RTL)
     - 8a5a6d2, 5115f40, 0afacfc, d44acc3
     - the locked testbench's workload at seeds 1 to 4 with the sample-rate counters:
       release 2.0's binner (W0), chunk mark 24 (W1), with steering (W2), chunks of
       8 entries (W3)
     - ``samples_per_cycle`` 1.854 to 1.864 (W0), 1.962 to 1.978 (W1), 1.968 to 1.981
       (W2), 2.000 (W3)
     - not run
     - not run
     - not run
     - not run
     - synthesized top 34,013 (W0), 33,997 (W2), 36,606 (W3) cells
     - :doc:`binner_rate`
   * - X0, X1
     - psc
     - b9546d7 (X0), not committed (X1, W3 on X0)
     - top to detailed placement at 6 threads
     - +0.619 (X0), -0.318 (X1) placed
     - 0, -6.165
     - not recorded
     - 540 and 2,182 tracks at placement
     - not run
     - synthesized 34,822 and 37,040 cells
     - :doc:`binner_rate`
   * - V1 to V4
     - psc, psc_metal_eco, psc_90mhz (RTL)
     - 86428a2 (V1), cf78cc7 (V2), 020ca27 (V3), not committed (V4)
     - the visit runs before (V1) and after (V2) the mend; the late change's
       ``floor`` run with 16 (V3) and 32 (V4) scan starts a walk round
     - V1 30 of 30 runs fail, V2 30 of 30 pass; ``floor`` over its 40,000-cycle
       watchdog (V3), 25,770 cycles (V4)
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`visit_order`
   * - B21
     - psc (RTL)
     - cf78cc7
     - the locked testbench's eleven runs at seed 1, with and without the partition
       watch, for the testbench notes
     - ``samples_per_cycle`` 1.861; 309,843 and 330,285 cycles in all
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``tb/README.rst``
   * - R21
     - all seven configurations
     - e118963
     - release 2.1: ``make signoff SIGNOFF_FLAGS=--record`` from an empty build
       folder (the release top's sign-off started by hand beside make's runs), then
       ``make handoff`` and ``make release-netlist-record``
     - tops +0.285 (``psc``, ``psc_eco``), +0.077 (``psc_metal_eco``), +0.194
       (``psc_90mhz``); partitions +0.152, +0.162, +0.731 (sign-off)
     - 0
     - tops +0.089, +0.100, +0.090 (ff); partitions +0.090, +0.052, +0.109
     - 1,427 (``psc``), 824 (``psc_metal_eco``), 1,597 (``psc_90mhz``) tracks at
       placement
     - 0 (router, sign-off)
     - tops 599,335, 595,681, 595,814 um2 (sign-off)
     - :doc:`release`, :doc:`visit_order`
   * - D1 to D6
     - psc_metal_eco (D1 to D3), psc_90mhz (D4 to D6) (RTL)
     - fc17ad8
     - the locked testbench's workload at seed 1 with the sample-rate counters, over
       192 spokes, 384 spokes and a whole turn (2,048); ``make rate-workload``
     - ``samples_per_cycle`` 1.861, 1.538, 1.571; over the turn 1.19 to 1.26 in
       windows of 64 spokes near the diagonals, 1.83 to 1.93 near the axes
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`binner_rate`
   * - D7 to D9
     - psc_metal_eco, psc_90mhz (RTL)
     - fc17ad8
     - the partial-visit scene (``tests/partial_visit_tb.sv``): 20% at seeds 1 to 6
       in the release (D7) and the grade (D8), 1% to 100% at seed 1 in both (D9);
       ``make rate-partial``
     - worst window of 25 spokes (azimuth 500 to 548) 1.232 to 1.296 at 20%; 2.000
       at 2%, 1.734 at 5%, 0.481 at full density
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`binner_rate`
   * - D10
     - psc_metal_eco, psc_90mhz (RTL)
     - fc17ad8
     - D3 (profiled by 64 spokes) on the release's copy and D7, D8 at seed 1 in the
       four-state simulator
     - every window as in Verilator; the turn 1.571, one beat and one cycle more
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`binner_rate`
   * - D11
     - psc_metal_eco, psc_90mhz (RTL)
     - f558dfd
     - the partial-visit scene at 20% at seeds 1 to 30 with windows from azimuth 100
       and from 116 (``+window_offset=8``), and D9's densities at seed 1, in both;
       ``make rate-partial``
     - azimuth 500 to 548 1.170 to 1.364 and 150 to 198 1.859 to 1.973 over 30
       seeds; 516 to 564 1.143 to 1.363; worst window of a run 1.143 to 1.346; the
       release and the grade alike
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`binner_rate`
   * - D12
     - psc_metal_eco, psc_90mhz (RTL)
     - f558dfd
     - D11's seeds 11 and 13 (windows from azimuth 100) and 8 and 10 (from 116) in
       the four-state simulator
     - every window, figure, verdict and last cycle as in Verilator
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`binner_rate`
   * - A1
     - psc
     - 8e2ac63
     - the antenna stage by hand on R21's ECO database of the frozen top, judged by
       sign-off's check, at four threads
     - not run
     - not run
     - not run
     - not run
     - net1300 cleared in two rounds of one diode each (met4 side area 434.53, then
       1,105.47, then 115.87 against 400)
     - not run
     - :doc:`antenna`
   * - R22
     - all seven configurations
     - a87b46b
     - release 2.2: ``make signoff SIGNOFF_FLAGS=--record`` from an empty build
       folder, then ``make handoff`` and ``make release-netlist-record``
     - tops +0.285 (``psc``, ``psc_eco``), +0.077 (``psc_metal_eco``), +0.194
       (``psc_90mhz``); partitions +0.152, +0.162, +0.731 (sign-off)
     - 0
     - tops +0.089, +0.100, +0.090 (ff); partitions +0.090, +0.052, +0.109
     - 1,427 (``psc``), 824 (``psc_metal_eco``), 1,597 (``psc_90mhz``) tracks at
       placement
     - 0 (router, sign-off); antenna 0 on every level
     - tops 599,340, 595,681, 595,814 um2 (sign-off)
     - :doc:`release`, :doc:`antenna`
   * - R23
     - all seven configurations
     - 2554e3b
     - ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder, with the
       partial-visit bench's window offset and the CI lanes; 2 h 59 min
     - as R22
     - 0
     - as R22
     - as R22
     - 0 (router, sign-off); antenna 0 on every level
     - as R22: every final DEF and the frozen levels' netlists byte for byte R22's,
       and ``runs/signoff.csv`` written unchanged
     - :doc:`release`
