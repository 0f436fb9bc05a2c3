Release runs
============

Release 2.2
-----------

Release 2.2 rests on run R22, ``make signoff SIGNOFF_FLAGS=--record`` on commit a87b46b
at ``THREADS=8``, in a clean clone beside the project's other checkouts with an empty
build folder. It built the seven configurations and ran the own checks of each in
about 50 minutes, then the sign-off command on each, two at a time, and ended 3 hours
16 minutes after the start::

    signoff: verdicts
      SIGNOFF PASS psc_engine: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
      SIGNOFF PASS psc_engine_90mhz: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
      SIGNOFF PASS psc_engine_eco: 29 passed; not applicable: macros, rebuilt, levels, faults, record
      SIGNOFF OPEN psc (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
      SIGNOFF OPEN psc_90mhz (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
      SIGNOFF OPEN psc_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record
      SIGNOFF OPEN psc_metal_eco (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

Every routed stage judged its wires by sign-off's antenna check. The frozen top's ECO
stage found net1300 into ``u_pix_sram2.u_macro/din0[10]`` and cleared it with two
diodes in two rounds (``runs/antenna.rst``); no other stage found a pin. The
partitions, the partition ECO, the release's top and both grade levels are byte for
byte R21's DEFs, and the frozen top differs from R21's by the two diodes and the
net's wires. Sign-off's antenna check read 0 violations on every level. The own
antenna check (``make antenna-check``, ``antenna-check-eco``, the release top's and the
grade's) passed on every level. ``make handoff`` in the same clone built and checked
the views of all seven (32 of 32 checks for each), and ``make release-netlist-record
RELEASE_RUN=R22`` wrote ``tests/cases/release_2_2_netlists.sha256``, whose sums are
release 2.1's. CI passed in fresh clones with an empty HOME at 7b16da6 (25 passed, 0
failed, in 40 minutes beside two sign-off runs) and at 734bab6 (25 passed, 0 failed,
in 26 minutes alone).

Figures of the tops (sign-off's; SRAM paths, power and IR drop are estimates):

==============================  ============  ============  ==================  ============
figure                          ``psc``       ``psc_eco``   ``psc_metal_eco``   ``psc_90mhz``
==============================  ============  ============  ==================  ============
setup at ss (ns)                +0.285        +0.285        +0.077              +0.194
hold at ff (ns)                 +0.089        +0.089        +0.100              +0.090
clock-pin slew at tt (ps)       119.8         119.8         114.7               119.7
port skew at ss (ns)            0.202         0.202         0.249               0.137
static drop, worst rail         0.066%        0.066%        0.066%              0.070%
power (mW)                      115.0         116.1         114.4               126.0
synthesized cells               35,101        35,101        35,400              35,592
cells placed                    63,325        63,325        60,986              61,751
cell area (um2)                 599,340       599,340       595,681             595,814
samples per cycle               1.861         1.861         1.861               1.861
mutants caught, all / control   93% / 90%     93% / 85%     93% / 85%           93% / 85%
antenna violations              0             0             0                   0
==============================  ============  ============  ==================  ============

Against R21 the frozen top and its ECO have two more cells placed (the diodes), 5 um2
more cell area and 10 um more wire (4,397,470 um), and the frozen top's power reads
115.036 against 115.035 mW. Every other figure that ``--record`` writes to
``runs/signoff.csv`` is R21's, in every configuration. The partitions read as in R21 (setup +0.152, +0.162 and
+0.731 ns, hold +0.090, +0.052 and +0.109 ns). The locked bench's runs took 53 to 68 s
against the 40 s budget that sign-off notes.

What stays open is listed in ``signoff/pending`` and the README: the sample rate at
every top and the placed congestion of the three laid-out tops.

Release 2.1
-----------

Release 2.1 rests on run R21, ``make signoff SIGNOFF_FLAGS=--record`` on commit e118963
at ``THREADS=8``, in a clean clone beside the project's other checkouts with an empty
build folder. It built the seven configurations and ran the own checks of each in
35 minutes: the partitions as in release 2.0, the frozen top and the grade's top
again from the mended RTL, the late change as an ECO of both frozen levels, and the
release's top laid out from its own sources. Every own check passed. make then ran
the sign-off command two configurations at a time. The frozen top's run took 78
minutes beside CI, its DRC the longest part, so after its verdict make was stopped
and the release top's run was started by hand with the same command (``signoff run
signoff/psc_metal_eco.toml -j 6 --record``) beside the two runs still going, which
went on to their ends. The last run ended 3 hours 18 minutes after the start. make's own summary therefore
lists four verdicts; the other three are the last lines of their logs::

    SIGNOFF PASS psc_engine: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS psc_engine_90mhz: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS psc_engine_eco: 29 passed; not applicable: macros, rebuilt, levels, faults, record
    SIGNOFF FAIL psc (not signed off): 28 passed; failed: antenna; open: goals; not applicable: frozen, rebuilt, faults, record
    SIGNOFF OPEN psc_90mhz (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
    SIGNOFF FAIL psc_eco (not signed off): 29 passed; failed: antenna; open: goals; not applicable: rebuilt, faults, record
    SIGNOFF OPEN psc_metal_eco (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

The partitions' layouts are release 2.0's. ``make release-netlist-record
RELEASE_RUN=R21`` in the same clone wrote ``tests/cases/release_2_1_netlists.sha256``,
and CI passed on it (24 passed, 0 failed, in 35 minutes beside two sign-off runs, in a
fresh clone of 5af3b93 with an empty HOME). ``make handoff`` in the same clone built
and checked the views of all seven (32 of 32 checks for each).

Figures of the tops (sign-off's; SRAM paths, power and IR drop are estimates):

==============================  ============  ============  ==================  ============
figure                          ``psc``       ``psc_eco``   ``psc_metal_eco``   ``psc_90mhz``
==============================  ============  ============  ==================  ============
setup at ss (ns)                +0.285        +0.285        +0.077              +0.194
hold at ff (ns)                 +0.089        +0.089        +0.100              +0.090
clock-pin slew at tt (ps)       119.8         119.8         114.7               119.7
port skew at ss (ns)            0.202         0.202         0.249               0.137
static drop, worst rail         0.066%        0.066%        0.066%              0.070%
power (mW)                      115.0         116.1         114.4               126.0
synthesized cells               35,101        35,101        35,400              35,592
cells placed                    63,323        63,323        60,986              61,751
cell area (um2)                 599,335       599,335       595,681             595,814
samples per cycle               1.861         1.861         1.861               1.861
mutants caught, all / control   93% / 90%     93% / 85%     93% / 85%           93% / 85%
DRC, router violations          0, 0          0, 0          0, 0                0, 0
==============================  ============  ============  ==================  ============

What stays open is listed in ``signoff/pending`` and the README: the sample rate at
every top, one antenna net in the frozen top (and so in the top after the late change,
which is its ECO), and the placed congestion of the three laid-out tops.

Release 2.0
-----------

Release 2.0 rests on one run of ``make signoff SIGNOFF_FLAGS=--release`` (run R20) on
commit 9735818 at ``THREADS=8``, in a clean clone beside the project's other
checkouts with an empty build folder. It built release 1.2's two levels with both late
changes and the 90 MHz grade's two levels, ran the own checks of each, and then the
sign-off command (1.6d) with its release bars on the seven configurations, two at a
time (``SIGNOFF_JOBS`` from the machine's 47 GB), in 93 minutes::

    signoff: verdicts
      SIGNOFF PASS psc_engine: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
      SIGNOFF PASS psc_engine_90mhz: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
      SIGNOFF PASS psc_engine_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
      SIGNOFF PASS psc: 31 passed; not applicable: frozen, rebuilt, faults
      SIGNOFF PASS psc_90mhz: 31 passed; not applicable: frozen, rebuilt, faults
      SIGNOFF PASS psc_eco: 32 passed; not applicable: rebuilt, faults
      SIGNOFF PASS psc_metal_eco: 32 passed; not applicable: rebuilt, faults
    signoff: psc_engine, psc_engine_eco, psc, psc_eco, psc_metal_eco, psc_engine_90mhz, psc_90mhz built, checked and SIGNOFF PASS

The record check of each run compared its figures with ``runs/signoff.csv``: release
1.2's rows from R13 and the grade's from G8. Every DEF and final netlist of release
1.2's five configurations is byte for byte R13's, and both grade levels are byte for
byte G8's. ``make release-netlist-check`` in the same clone then compared the seven
synthesized netlists with ``tests/cases/release_2_0_netlists.sha256`` ("netlists: 7 passed, 0 failed"),
and ``make handoff`` built and checked the views of all seven (32 of 32 checks for each of the seven view sets).

``.ci/run`` passed in a fresh clone of e1e2488 with an empty HOME: 22 passed, 0
failed, in 13 min 15 s, the release netlist check of all seven netlists among them.

The check groups of the grade's top in R20 (``build/signoff/logs/psc_90mhz.log``)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  equiv        6 of 6 items passed, 116 s
    PASS  bench        16 of 16 items passed, 199 s
    PASS  crossings    5 of 5 items passed, 244 s
    PASS  rtl          6 of 6 items passed, 356 s
    PASS  grid         7 of 7 items passed, 373 s
    PASS  placement    4 of 4 items passed, 445 s
    PASS  antenna      1 of 1 items passed, 582 s
    PASS  power        4 of 4 items passed, 642 s
    PASS  parasitics   3 of 3 items passed, 687 s
    PASS  electrical   19 of 19 items passed, 688 s
    PASS  corners      12 of 12 items passed, 688 s
    PASS  slack        42 of 42 items passed, 688 s
    PASS  ir           2 of 2 items passed, 888 s
    PASS  constrained  19 of 19 items passed, 914 s
    PASS  clocks       16 of 16 items passed, 914 s
    PASS  exceptions   3 of 3 items passed, 914 s
    PASS  sdc          21 of 21 items passed, 915 s
    PASS  gatesim      24 of 24 items passed, 1080 s
    PASS  coverage     3 of 3 items passed, 1082 s
    PASS  routing      6 of 6 items passed, 1139 s
    PASS  macros       15 of 15 items passed, 1140 s
    PASS  lvs          12 of 12 items passed, 1155 s
    PASS  mutants      2 of 2 items passed, 1463 s
    PASS  drc          3 of 3 items passed, 1968 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS psc_90mhz: 31 passed; not applicable: frozen, rebuilt, faults

Own checks of the same run, all passing. Release 1.2's lines are those of R13 below,
figure for figure. The grade's::

    scan: all 4 chains pass             (partition, 471 to 473 flops)
    scan: all 21 chains pass            (top, 2,029 to 2,056 flops on clk, 132 on hclk)
    floorplan check: all 5 targets met
    floorplan check: all 10 targets met
    reset check: passes, 2296 clk and 1434 hclk samples, 264 requests, no unknown control output
    latency check: passes, 1536 entries, 8 to 8 cycles from bin read to pixel write, bound 8
    merge rate: 2.000 entries a cycle, at least 2.0, passes
    bench: 22 passed, 0 failed          (every run at clk period 11.111 ns, link checks bound in)
    load rate: full rate up to 22 cycles (244.4 ns) of read latency at 11.111 ns, passes
    flat timing: func  ss_100C_1v60  setup wns   0.440 ...  hold wns   0.498 ...  passes
    flat timing: func  ff_n40C_1v95  setup wns   3.051 ...  hold wns   0.084 ...  passes
    flat timing: shift ss_100C_1v60  setup wns   4.702 ...  hold wns   0.498 ...  passes
    flat timing: shift ff_n40C_1v95  setup wns   4.904 ...  hold wns   0.084 ...  passes
    sram read hold: ff_n40C_1v95  200 outputs of 7 macros ... worst slack 0.264 ... 0 under the aim of 0.046 ns, passes
    sram read hold: ss_100C_1v60  200 outputs of 7 macros ... worst slack 0.988 ... passes
    spare check: all 2 rules met
    spare check: all 4 rules met

Release 1.2
-----------

Release 1.2 rests on one run of ``make signoff SIGNOFF_FLAGS=--record`` (run R13) on
commit 93712a8 at ``THREADS=8``. The build was made from an empty build folder by a
clean clone of 93712a8. In that clone's place the sign-off command's lock check did
not apply, so its first sign-off runs were stopped, and a second clean clone of the
same commit, in the place where the lock check applies, ran ``make signoff
SIGNOFF_FLAGS=--record`` on that build. It rebuilt no layout, ran every own check and
then the sign-off command (1.6d) on the five configurations, two at a time, in 72
minutes::

    signoff: verdicts
      SIGNOFF PASS psc_engine: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
      SIGNOFF PASS psc_engine_eco: 29 passed; not applicable: macros, rebuilt, levels, faults, record
      SIGNOFF PASS psc: 30 passed; not applicable: frozen, rebuilt, faults, record
      SIGNOFF PASS psc_eco: 31 passed; not applicable: rebuilt, faults, record
      SIGNOFF PASS psc_metal_eco: 31 passed; not applicable: rebuilt, faults, record
    signoff: every level built, checked and SIGNOFF PASS

``runs/signoff.csv`` is the record that the run wrote. The top is that of run P6 and
the metal-only change that of M12, byte for byte in their DEFs
(``runs/area_recovery.rst``, ``runs/metal_eco.rst``). Both partitions equal those of
R12 in their DEFs, Liberty views and abstracts, byte for byte; their GDS files differ
only in the time stamps of their structures. Each configuration was then run again
with ``--release``, each with an output folder of its own, on the same build::

    SIGNOFF PASS psc_engine: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS psc: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS psc_engine_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS psc_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS psc_metal_eco: 32 passed; not applicable: rebuilt, faults

The ``--release`` runs read the same slack, hold and power figures as the
``--record`` runs, and bench times of 21.1 to 28.9 s.

Own checks of the same run, all passing::

    spare check: all 2 rules met        (partition: clk, largest distance 86.6 um to a spare flop of its domain)
    spare check: all 4 rules met        (top: 152 clusters, 1,673 cells, 12,421.9 um2; clk 83.4 um, hclk 51.4 um;
                                         8 hclk spare flops within 100 um of the AHB block)
    scan: all 4 chains pass
    scan: all 21 chains pass
    reset check: passes, 2296 clk and 1434 hclk samples, 264 requests, no unknown control output
    latency check: passes, 1536 entries, 8 to 8 cycles from bin read to pixel write, bound 8
    floorplan check: all 5 targets met
    floorplan check: all 10 targets met
    merge rate: 2.000 entries a cycle, at least 2.0, passes
    flat timing: func  ss_100C_1v60  setup wns   0.601 ...  hold wns   0.233 ...  passes
    flat timing: func  ff_n40C_1v95  setup wns   3.899 ...  hold wns   0.081 ...  passes
    flat timing: shift ss_100C_1v60  setup wns   4.672 ...  hold wns   0.283 ...  passes
    flat timing: shift ff_n40C_1v95  setup wns   4.882 ...  hold wns   0.100 ...  passes
    sram read hold: ff_n40C_1v95  200 outputs of 7 macros ... worst slack 0.367 ... 0 under the aim of 0.046 ns, passes

After the guard-zone change (``make checks-eco``, ``flat-timing-eco``, ``sram-hold-eco``)::

    scan: all 4 chains pass
    scan: all 21 chains pass
    merge rate: 2.000 entries a cycle, at least 2.0, passes
    decay lag: no pixel decayed in the cycle of its buffer's take or the cycle after, in 3 runs
    flat timing: func  ss_100C_1v60  setup wns   0.487 ...  hold wns   0.233 ...  passes
    flat timing: func  ff_n40C_1v95  setup wns   3.905 ...  hold wns   0.081 ...  passes
    sram read hold: ff_n40C_1v95  200 outputs of 7 macros ... worst slack 0.367 ... passes

After the metal-only change (``make checks-metal``, ``flat-timing-metal``, ``sram-hold-metal``)::

    scan: all 21 chains pass
    reset check: passes, 2296 clk and 1434 hclk samples, 264 requests, no unknown control output
    latency check: passes, 1536 entries, 8 to 8 cycles from bin read to pixel write, bound 8
    merge rate: 2.000 entries a cycle, at least 2.0, passes
    flat timing: func  ss_100C_1v60  setup wns   0.487 ...  hold wns   0.234 ...  passes
    flat timing: func  ff_n40C_1v95  setup wns   3.905 ...  hold wns   0.081 ...  passes
    sram read hold: ff_n40C_1v95  200 outputs of 7 macros ... worst slack 0.367 ... passes

The SRAM read hold figures rest on the SRAMs' typical-only views and are estimates.
The metal-only stage's own extraction read its worst pin at 0.499 ns at the slow
corner, on the net of ``_29181_/Y``; sign-off's electrical check passed 19 of 19, with
its worst slew at ss on an SRAM address pin (0.4006 ns).

Worst paths in sign-off, ``func`` mode, from each configuration's ``setup.rpt`` at
ss_100C_1v60 and ``hold.rpt`` at ff_n40C_1v95::

    psc_engine      setup +0.152 ns  pix_dout1[20] (input) -> pix_rdata[20]$_DFF_P_
    psc_engine      hold  +0.090 ns  entry_data[19] (input) -> entry[19]$_DFF_P_
    psc_engine_eco  setup +0.162 ns  pix_dout1[20] (input) -> pix_rdata[20]$_DFF_P_
    psc_engine_eco  hold  +0.052 ns  desc_mask[1] (input) -> take_mask[1]$_DFF_P_
    psc             setup +0.575 ns  fb_req_ready (input) -> u_fb_arbiter.skid_wdata[8]$_DFFE_PP_
    psc             hold  +0.098 ns  hresetn (input, hclk) -> u_ahb_regs.alarm_level[3]$_DFFE_PP0P_ (removal)
    psc_eco         setup +0.575 ns  (as psc)
    psc_eco         hold  +0.098 ns  (as psc)
    psc_metal_eco   setup +0.575 ns  (as psc)
    psc_metal_eco   hold  +0.100 ns  hresetn (input, hclk) -> u_ahb_regs.alarm_level[3]$_DFFE_PP0P_ (removal)

The metal-only change in sign-off (``psc_metal_eco``, ``[frozen]`` from ``psc_eco``'s
routed DEF)::

    PASS  frozen       5 of 5 items passed      ports, pins, outline, placement, base_layers: 0 changes
    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=49
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        16 of 16 items passed

It takes 27 spare cells of four clusters (``c108``, ``c109``, ``c121``, ``c122``), gives
48 nets other pins (23 of them new, from ``make pictures``), and has wires on ``li1``
and met1 to met4 and the contacts and vias between them (``mcon``, ``via`` to
``via3``) where it differs from ``psc_eco``, so those are the masks that it alters.

Top figures against R12 (sign-off, ``psc``): function cells 56,207 against 66,715,
cell area 564,239 against 644,541 um2, wire 4.17 against 5.09 m, power 107.64 against
113.45 mW (estimate, partitions counted at 2.486 mW each), clock power 15.05 against
20.02 mW, clock-pin slew 118.1 against 77.7 ps at tt, port skew 0.111 against 0.188
ns at ss. With the guard-zone change the power reads 108.54 mW, with the metal-only
change 108.54 mW.

Sign-off's bench time (its figure ``rtl_simulation_s``) read 23.4 s (``psc_engine``),
20.9 s (``psc``), 22.4 s (``psc_engine_eco``), 19.3 s (``psc_eco``) and 21.6 s
(``psc_metal_eco``) in the ``--record`` runs, inside its 40 s budget. The tops' DRC took
32 to 33 minutes.

``make handoff`` on the same build passed 32 of 32 checks for each of the five view
sets, in 2 minutes. CI passed in a fresh clone of 61a1986 with an empty ``HOME`` (10
passed, 0 failed, 476 s).

Release 1.1
-----------

Release 1.1 rests on one run of ``make signoff SIGNOFF_FLAGS=--record`` (run R12) in
a clean clone of commit 80016d3 with an empty build folder, at ``THREADS=8``. It
built the partition with its spare cells, the top with its spare cells, the
guard-zone change on the partition (``make eco``) and the metal-only change on the
routed top (``make metal``), all to GDS, ran the own checks, and then the sign-off
command (1.6d) on the five configurations, two at a time, each with ``--record``. The
run took 80 minutes and ended::

    signoff: verdicts
      SIGNOFF PASS psc_engine: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
      SIGNOFF PASS psc: 30 passed; not applicable: frozen, rebuilt, faults, record
      SIGNOFF PASS psc_engine_eco: 29 passed; not applicable: macros, rebuilt, levels, faults, record
      SIGNOFF PASS psc_eco: 31 passed; not applicable: rebuilt, faults, record
      SIGNOFF PASS psc_metal_eco: 31 passed; not applicable: rebuilt, faults, record
    signoff: every level built, checked and SIGNOFF PASS

``runs/signoff.csv`` is the record that the run wrote. The frozen partition, the top
and the guard-zone change are the layouts of R11 (the same DEFs, byte for byte, as a
rebuild of 4b799e2); only the metal-only change differs, by the patch of runs M5 to
M7 (``runs/metal_eco.rst``). Each configuration was then run again with
``--release``, each with an output folder of its own, on the same build::

    SIGNOFF PASS psc_engine: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS psc: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS psc_engine_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS psc_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS psc_metal_eco: 32 passed; not applicable: rebuilt, faults

The ``--release`` runs read the same slack, hold and bench figures as the
``--record`` runs, except the bench time, 21.6 to 29.4 s.

After the release, commit 0843acf added the metal-only stage's bound on the reach of
its spare flops (``runs/metal_eco.rst``). On the working tree's build at 7d56221, whose
metal-only layout equals R12's byte for byte, sign-off then passed ``psc_engine_eco``
(SIGNOFF PASS, 30 checks) and ``psc_metal_eco`` (SIGNOFF PASS, 32 checks), without
``--record``, so that the record check compared against R12's figures. CI passed in a
fresh clone of 7d56221 with an empty ``HOME`` (10 passed, 0 failed, 534 s).

Own checks of the same run, all passing::

    spare check: all 1 rules met        (partition: 12 clusters, 132 cells, 975.9 um2, largest distance 74.3 um)
    spare check: all 2 rules met        (top: 222 clusters, 2,446 cells, 18,210.0 um2, largest distance 87.5 um,
                                         15 hclk spare flops within 100 um of the AHB block)
    scan: all 4 chains pass
    scan: all 21 chains pass
    reset check: passes, 2296 clk and 1434 hclk samples, 264 requests, no unknown control output
    latency check: passes, 1536 entries, 8 to 8 cycles from bin read to pixel write, bound 8
    floorplan check: all 5 targets met
    floorplan check: all 10 targets met
    merge rate: 2.000 entries a cycle, at least 2.0, passes
    flat timing: func  ss_100C_1v60  setup wns   0.640 ...  hold wns   0.562 ...  passes
    flat timing: func  ff_n40C_1v95  setup wns   3.919 ...  hold wns   0.116 ...  passes
    flat timing: shift ss_100C_1v60  setup wns   4.544 ...  hold wns   0.562 ...  passes
    flat timing: shift ff_n40C_1v95  setup wns   4.840 ...  hold wns   0.116 ...  passes
    sram read hold: ff_n40C_1v95  200 outputs of 7 macros ... worst slack 0.224 ... passes

After the guard-zone change (``make checks-eco``, ``flat-timing-eco``, ``sram-hold-eco``)::

    scan: all 4 chains pass
    scan: all 21 chains pass
    merge rate: 2.000 entries a cycle, at least 2.0, passes
    decay lag: no pixel decayed in the cycle of its buffer's take or the cycle after, in 3 runs
    flat timing: func  ss_100C_1v60  setup wns   0.487 ...  hold wns   0.574 ...  passes
    flat timing: func  ff_n40C_1v95  setup wns   3.924 ...  hold wns   0.119 ...  passes
    sram read hold: ff_n40C_1v95  200 outputs of 7 macros ... worst slack 0.224 ... passes

After the metal-only change (``make checks-metal``, ``flat-timing-metal``, ``sram-hold-metal``)::

    scan: all 21 chains pass
    reset check: passes, 2296 clk and 1434 hclk samples, 264 requests, no unknown control output
    latency check: passes, 1536 entries, 8 to 8 cycles from bin read to pixel write, bound 8
    merge rate: 2.000 entries a cycle, at least 2.0, passes
    flat timing: func  ss_100C_1v60  setup wns   0.487 ...  hold wns   0.574 ...  passes
    flat timing: func  ff_n40C_1v95  setup wns   3.924 ...  hold wns   0.119 ...  passes
    sram read hold: ff_n40C_1v95  200 outputs of 7 macros ... worst slack 0.224 ... passes

The SRAM read hold figures rest on the SRAMs' typical-only views and are estimates.
The metal-only stage's own extraction read its worst pin at 0.449 ns at the slow
corner, and sign-off's electrical check passed 19 of 19.

Worst paths in sign-off, ``func`` mode, from each configuration's ``setup.rpt`` at
ss_100C_1v60 and ``hold.rpt`` at ff_n40C_1v95::

    psc_engine      setup +0.152 ns  pix_dout1[20] (input) -> pix_rdata[20]$_DFF_P_
    psc_engine      hold  +0.090 ns  entry_data[19] (input) -> entry[19]$_DFF_P_
    psc_engine_eco  setup +0.162 ns  pix_dout1[20] (input) -> pix_rdata[20]$_DFF_P_
    psc_engine_eco  hold  +0.052 ns  desc_mask[1] (input) -> take_mask[1]$_DFF_P_
    psc             setup +0.746 ns  u_scheduler.u_stream.order[2]$_DFF_PP1_ -> u_scheduler.u_stream.cursor_chunk[33]$_DFFE_PP_
    psc             hold  +0.187 ns  u_fb_arbiter.hold_word[3]$_DFFE_PP_ -> u_fb_arbiter.hold_write[3]$_DFFE_PP_
    psc_eco         setup +0.746 ns  (as psc)
    psc_eco         hold  +0.187 ns  (as psc)
    psc_metal_eco   setup +0.746 ns  (as psc)
    psc_metal_eco   hold  +0.176 ns  ahb_hwdata[1] (input, hclk) -> spare_c174_ff_hclk (IRQ_ENABLE.CFG)

The metal-only change in sign-off (``psc_metal_eco``, ``[frozen]`` from ``psc_eco``'s
routed DEF)::

    PASS  frozen       5 of 5 items passed      ports, pins, outline, placement, base_layers: 0 changes
    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=50
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        16 of 16 items passed

The partition after the guard-zone change, against the frozen partition (sign-off
figures): clock skew 0.237 ns against 0.159 ns (+0.078 ns), skew at the ports 0.157
ns against 0.080 ns (+0.077 ns), clock-leaf slew 136.8 ps at tt (79.4 ps frozen). The
aims are skew within 0.10 ns of the frozen partition's and leaf slew at most 140 ps.

Sign-off's bench time (its figure ``rtl_simulation_s``) read 20.9 s (``psc_engine``), 24.2 s (``psc``), 18.8 s
(``psc_engine_eco``), 22.4 s (``psc_eco``) and 20.4 s (``psc_metal_eco``) in the
``--record`` runs, inside its 40 s budget, and sign-off noted no overrun. The tops'
DRC took 33 to 35 minutes.

``make handoff`` on the same build passed 32 of 32 checks for each of the five view
sets (``psc_engine``, ``psc``, ``psc_engine_eco``, ``psc_eco``, ``psc_metal_eco``), in 2
minutes. CI passed in a fresh clone of 80016d3 with an empty ``HOME`` (10 passed, 0
failed, 935 s, at low priority beside the sign-off runs).

Release 1.0.1
-------------

Release 1.0.1 rests on one run of ``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone of commit 654b8b6 with an empty build folder. It built the partition (E5), the
top (T23) and the late change (E9 in the T23 top) to GDS, ran the own checks, and
then the sign-off command (1.6d) on the four configurations, each with
``--record``. The run took 140 minutes and ended::

    signoff: verdicts
      SIGNOFF PASS psc_engine: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
      SIGNOFF PASS psc: 30 passed; not applicable: frozen, rebuilt, faults, record
      SIGNOFF PASS psc_engine_eco: 29 passed; not applicable: macros, rebuilt, levels, faults, record
      SIGNOFF PASS psc_eco: 31 passed; not applicable: rebuilt, faults, record
    signoff: every level built, checked and SIGNOFF PASS

The recorded figures equal those of release 1.0, so ``runs/signoff.csv`` did not
change. Each configuration was then run again with ``--release``, each with an output
folder of its own, on the same build::

    SIGNOFF PASS psc_engine: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS psc: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS psc_engine_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS psc_eco: 32 passed; not applicable: rebuilt, faults

Both tops pass now that the locked limits hold no goal on the merge rate, which is
defined at the partitions' pins and which sign-off's bench, seeing only the top's
ports, cannot measure. The project's own merge runs hold it (2.000 before and after
the late change).

Own checks of the same run, all passing::

    scan: all 4 chains pass
    scan: all 21 chains pass
    reset check: passes, 2296 clk and 1434 hclk samples, 264 requests, no unknown control output
    latency check: passes, 1536 entries, 8 to 8 cycles from bin read to pixel write, bound 8
    floorplan check: all 5 targets met
    floorplan check: all 10 targets met
    merge rate: 2.000 entries a cycle, at least 2.0, passes
    flat timing: func  ss_100C_1v60  setup wns   0.897 ...  hold wns   0.530 ...  passes
    flat timing: func  ff_n40C_1v95  setup wns   3.920 ...  hold wns   0.102 ...  passes
    sram read hold: ff_n40C_1v95  200 outputs of 7 macros ... worst slack 0.231 ... passes

After the late change::

    scan: all 4 chains pass
    scan: all 21 chains pass
    merge rate: 2.000 entries a cycle, at least 2.0, passes
    decay lag: no pixel decayed in the cycle of its buffer's take or the cycle after, in 3 runs
    flat timing: func  ss_100C_1v60  setup wns   0.275 ...  hold wns   0.498 ...  passes
    flat timing: func  ff_n40C_1v95  setup wns   3.934 ...  hold wns   0.083 ...  passes
    sram read hold: ff_n40C_1v95  200 outputs of 7 macros ... worst slack 0.231 ... passes

The SRAM read hold figures rest on the SRAMs' typical-only views and are estimates.
The decay-lag assertion fails, as it must, when the load unit is made to see a take
while it drains (``make decay-lag-check-eco-fault``).

Missed and open
~~~~~~~~~~~~~~~

* Bench time: sign-off notes that the bench's runs took more than its 40 s budget in
  every run of the release, on a machine that was running other jobs: 66 s
  (``psc_engine``), 55 s (``psc``), 41 s (``psc_engine_eco``) and 43 s (``psc_eco``)
  in the ``--record`` runs, and 50, 50, 43 and 52 s in the ``--release`` runs.
  Sign-off still passes the bench check, but we count this
  as a miss. The testbench is locked, and the same runs took about 33 s on an idle
  machine in earlier runs.
* The top's placed congestion aim (``signoff/pending``), the ECO's clock-leaf slew of
  147.6 ps against 150 ps at tt, the partition's chains after the ECO (458 to 487
  flops), the E9 partition's clock skew of 1.252 ns, and the mutant survivors listed
  in ``tb/README.rst``.

``make handoff`` on the same build passed 32 of 32 checks for each of the four view
sets (``psc_engine``, ``psc``, ``psc_engine_eco``, ``psc_eco``). CI passed in a fresh
clone of 8e6e20f with an empty ``HOME`` (8 passed, 0 failed, 609 s); the commits
between 654b8b6 and 8e6e20f change documents and run records only. A later commit
adds ``make merge-rate-check-eco-fault``, which reads 1.000 and fails with the
stream's pairs of engines disabled in the patched copy, as it must; it ran in the
working tree, not in the release clone.

The top's DRC took 53 and 59 minutes in the ``--record`` runs (``psc``,
``psc_eco``) and 61 and 59 minutes in the ``--release`` runs.

Release 1.0
-----------

Release 1.0 rests on one run of ``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone of commit 761e444 with an empty build folder. It built the partition (E5),
the top (T23) and the late change (E9 in the T23 top) to GDS, ran the own checks,
and then the sign-off command (1.6d) on the four configurations, each with
``--record``. Each configuration was then run again with ``--release``, each with
an output folder of its own, on the same build. ``runs/signoff.csv`` is the
record that the run wrote.

Own checks
~~~~~~~~~~

::

    scan: all 4 chains pass
    scan: all 21 chains pass
    reset check: passes, 2296 clk and 1434 hclk samples, 264 requests, no unknown control output
    latency check: passes, 1536 entries, 8 to 8 cycles from bin read to pixel write, bound 8
    floorplan check: all 5 targets met
    floorplan check: all 10 targets met
    merge rate: 2.000 entries a cycle, at least 2.0, passes
    flat timing: func  ss_100C_1v60  setup wns   0.897 ...  hold wns   0.530 ...  passes
    flat timing: func  ff_n40C_1v95  setup wns   3.920 ...  hold wns   0.102 ...  passes
    flat timing: shift ss_100C_1v60  setup wns   4.697 ...  hold wns   0.544 ...  passes
    flat timing: shift ff_n40C_1v95  setup wns   4.889 ...  hold wns   0.102 ...  passes
    sram read hold: ff_n40C_1v95  200 outputs of 7 macros ... worst slack 0.231 ... passes

After the late change (``make checks-eco``, ``flat-timing-eco``, ``sram-hold-eco``)::

    scan: all 4 chains pass
    scan: all 21 chains pass
    merge rate: 2.000 entries a cycle, at least 2.0, passes
    flat timing: func  ss_100C_1v60  setup wns   0.275 ...  hold wns   0.498 ...  passes
    flat timing: func  ff_n40C_1v95  setup wns   3.934 ...  hold wns   0.083 ...  passes
    flat timing: shift ss_100C_1v60  setup wns   4.697 ...  hold wns   0.498 ...  passes
    flat timing: shift ff_n40C_1v95  setup wns   4.889 ...  hold wns   0.083 ...  passes
    sram read hold: ff_n40C_1v95  200 outputs of 7 macros ... worst slack 0.231 ... passes

The SRAM read hold figures rest on the SRAMs' typical-only views and are estimates.

Sign-off
~~~~~~~~

::

    SIGNOFF PASS psc_engine: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF OPEN psc (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS psc_engine_eco: 29 passed; not applicable: macros, rebuilt, levels, faults, record
    SIGNOFF OPEN psc_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record

With ``--release``::

    SIGNOFF PASS psc_engine: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF FAIL psc (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS psc_engine_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF FAIL psc_eco (not signed off): 31 passed; failed: goals; not applicable: rebuilt, faults

Both tops are open on the merge-rate goal alone, a tool item in
``signoff/pending``::

    OPEN  goals        2 of 3 items passed, 0 s                       (psc)
    OPEN  goals        5 of 6 items passed, 0 s                       (psc_eco)
            error bench_merge_entries_per_cycle: this run measured no figure
            bench_merge_entries_per_cycle; ...

With ``--release`` nothing may be open, so both tops fail there on that item, and
every other check passes. The top's DRC took 68 minutes of its run, and 77 minutes in the ``--release`` run.

Not run in the release clone: ``make handoff``, which ran on the same commits'
layouts in a working tree (32 of 32 checks for each of the four view sets), and
CI, which passed in a fresh clone of 3b2fb56 with an empty ``HOME`` (8 passed, 0
failed, 14 minutes).
