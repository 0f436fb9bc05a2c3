Late change on the partition with spare cells (run E10)
=======================================================

The partition now carries 132 spare cells in 12 clusters named ``spare_*``,
among them 12 scan flops on the clock tree and in the chains. Run E10 made the
guard-zone floor as an ECO of that partition with ``make engine THREADS=4`` and
``make eco-engine THREADS=4`` at commit 4792d66. Sign-off figures come from
``signoff run signoff/psc_engine_eco.toml --only frozen,timing,electrical,equiv``,
and the frozen figures from ``--only timing`` on ``psc_engine`` in the same
build. The frozen partition of this build, with its spare cells, is not E5,
and its figures are the reference below.

Spare cells
-----------

The stage stopped before it changed anything::

    Error: 10_eco.tcl, 96 eco: register spare_c000_ff_clk is gone from the patched netlist, which this stage does not handle

The patched synthesis has no spare cells, so every spare flop looked like a
register that the patch had removed. The stage now treats every ``spare_*``
cell as a frozen cell outside the patch, by name. The register check and the
net pairing pass them by, and nets that a spare cell drives or that tie a
cluster are left out of the pairing. The sweep, the input buffers and the scan
stitching do not touch them, and the spare flops are held dont_touch through
the repairs. A spare cell that was removed, resized or moved stops the stage.
In E10 the final stage found all 132 spare cells, kind by kind as inserted.

Clock leaves
------------

With the spare cells passed by, the leaf choice of E9 still clocked new
registers up to 1.0 ns ahead of the mean (trial a, sign-off skew 1.099 ns).
That choice took any net of the tree with a register on it as a leaf, and it
counts clock gates as registers. Nets that feed clock gates lie upstream of
the gated trees, and four ``ceiling`` registers were put on two of them at 0.46
and 0.74 ns against a mean of 1.49 ns at ss (the flow's extraction).

The stage now measures every flip-flop's clock arrival on the frozen tree's
extracted wires at ss before it edits anything. A leaf is a net of the tree
that drives flip-flop clock pins and nothing else. Each new register takes the
nearest leaf whose frozen arrival lies within 0.05 ns of the mean and that has
fewer than two new sinks. The leaves are joined before the new cells are
spread, so the placer keeps each register near its leaf. A leaf driver goes
one size up only where the leaf's slew passes 0.21 ns at ss, first on the
placement estimate and then on the extracted wires in the setup rounds after
routing. The stage's log of E10::

    eco: frozen clock arrival 1.366 to 1.578 ns, mean 1.439 ns, skew 0.212 ns, slew at most 0.144 ns, 1846 flip-flops
    eco: 42 new registers on 21 clock leaves, frozen arrivals 1.401 to 1.476 ns, 0 outside the window
    eco: setup on the extracted wires -0.010 ns, 8 clock leaves over the slew limit
    eco: after routing: cells added 416, removed 88, resized 12, moved 10
    eco: clock arrival on the extracted wires 1.381 to 1.617 ns, mean 1.462 ns, skew 0.236 ns; ...

We reached this in five trials, each run through the ECO and the same sign-off
subset:

.. list-table::
   :header-rows: 1

   * - trial
     - leaf choice
     - skew (ns)
     - slew at tt (ps)
     - setup / hold (ns)
     - failed
   * - a
     - as in E9, the nearest net with a register, 3 a leaf, every driver
       sized up
     - 1.099
     - 138.6
     - +0.063 / +0.056
     - electrical (51.0 fF on ``_2538_/Y``)
   * - b
     - leaves within 0.05 ns of the mean, 3 a leaf, sized up over 0.18 ns
       on the estimate, joined after placement
     - 0.248
     - 162.2
     - +0.022 / +0.067
     - clocks (7 pins over 150 ps)
   * - c
     - as b, 2 a leaf, sized up over 0.15 ns
     - 0.244
     - 145.3
     - +0.074 / +0.064
     - electrical
   * - d
     - as c, one new sink for each 5 flops of a leaf, at least one
     - 0.234
     - 148.6
     - +0.031 / +0.070
     - electrical
   * - e
     - as c, sized up over 0.21 ns on the estimate and on the extracted
       wires
     - 0.228
     - 121.5
     - -0.043 / +0.065
     - slack, electrical
   * - E10
     - as e, leaves joined before placement
     - 0.233
     - 116.9
     - +0.069 / +0.077
     - none

The new sinks' wire is what loads a leaf. The small leaves of the ungated
tree (two to five flops on a ``buf_2`` or ``clkbuf_2``) had 16 to 40 um of
wire, and one new register 50 um away more than doubles it. In trials b to d
the sized-up drivers loaded the nets above them, and in c the descriptor
clock's net above its four sized-up leaves came 0.12 ns later at ss. In e the new sinks brought
100 to 240 um of wire to each of the descriptor clock's leaves, and the frozen
``desc_mask`` inputs kept 0.065 ns of hold at ff. Joined before placement, the
same leaves took 31 to 155 um, and none of them needed a bigger driver.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless marked)
     - frozen
     - trial a
     - E10
     - E9 (release)
   * - clock skew, ``clk``
     - 0.186 ns
     - 1.099 ns
     - 0.233 ns
     - 1.252 ns
   * - clock-leaf slew at tt
     - 84.1 ps
     - 138.6 ps
     - 116.9 ps
     - 147.6 ps
   * - port registers from the mean at ss
     - 0.062 ns
     - 0.101 ns
     - 0.160 ns (at most 0.3)
     - not recorded
   * - setup at ss
     - +0.071 ns
     - +0.063 ns
     - +0.069 ns
     - +0.247 ns
   * - hold at ff
     - +0.091 ns
     - +0.056 ns
     - +0.077 ns
     - +0.074 ns
   * - cells added / removed
     - none
     - 415 / 88 (ECO log)
     - 416 / 88
     - 426 / 89
   * - frozen cells resized / moved
     - none
     - 30 / 19 (ECO log)
     - 12 / 10, all clock-leaf drivers
     - 21 / 16
   * - setup / hold at tt, flow's own report
     - +1.923 / +0.159 ns
     - +2.001 / +0.114 ns
     - +1.927 / +0.141 ns
     - +2.136 / +0.169 ns

In E10 the skew is 0.047 ns over the frozen partition's, inside the aim of
0.10 ns, and the worst leaf pin is ``u_load.u_decay.ceiling[1][8]`` at 116.89 ps.
All 42 new flops are in the chains (461, 462, 492 and 473 flops). The ECO's
netlist proves ``EQUIVALENT`` against the patched RTL, and the frozen netlist
against it fails as it must (``NOT-EQUIVALENT``, exit 1). ``make
scan-check-engine-eco`` passes on all 4 chains. Sign-off passed equiv, frozen,
parasitics, corners, electrical, slack, constrained, clocks, exceptions and
sdc, and ``--only placement,frozen,goals`` passed the goals with the bounds of
``signoff/psc_engine_eco.toml`` (moved at most 11, resized at most 13).

Open items
----------

* Hold at ff is +0.077 ns on ``desc_mask[14]`` into ``take_mask[14]``, 2 ps over
  the aim of 0.075 ns. The frozen path had +0.099 ns, and the two new
  ``take_alarm_level`` sinks on its leaf take the rest.
* Setup at ss on the frozen ``pix_dout1`` paths depends on which register the
  port budgets count from, the one nearest the mean clock arrival. Every ECO
  moves the mean. In E10 it rose by 0.02 ns at ss, mostly because the frozen
  tree's nets pick up capacitance from the new wires beside them
  (``clknet_0__0001_`` went from 44.7 to 49.0 fF in the flow's extraction at
  the same length). In trial e the reference moved to a register whose falling
  edge came 0.16 ns later, and setup fell to -0.043 ns. E10 keeps +0.069 ns with
  yet another reference register.
* The flow's own report at ss reads -0.009 ns at ``pix_rdata[25]``, where the
  frozen partition reads -0.026 ns in the same view.
* Not run: the whole sign-off and ``--release``, the top with this partition (``make eco-top``
  and ``psc_eco``), flat timing and SRAM read hold after the ECO, the top's scan
  check, the merge rate and decay lag runs, and the GDS checks (drc, lvs). The
  README and the integration notes still quote E9's clock figures.

Run E11: the partition of the release build
-------------------------------------------

The release 1.1 flow places the spare cells after the timing-driven placement
(``runs/spares.rst``), so the partition that the late change starts from is not
E10's. On it (build SP3) the E10 settings left setup short in the stage's own
rounds, and the stage carried on::

    eco: setup on the extracted wires -0.056 ns, 3 clock leaves over the slew limit
    eco: setup on the extracted wires after round 1 -0.080 ns, 2 clock leaf drivers sized up, ...
    eco: setup on the extracted wires after round 2 -0.098 ns, 0 clock leaf drivers sized up, ...

Flat timing of the top with that partition failed by the same amount, on
``u_engine2/u_load.read_pointer[2]`` to ``u_load.write_data[30]`` through the
patched decay gates, whose capture leaf sits 0.47 ns ahead of its launch. The
stage now stops when setup is still missed after its rounds, and it repairs
harder: a placement margin of 0.6 ns (0.4), an aim of 0.30 ns (0.15) on the
extracted wires and three rounds (two).

The higher aim lies above the slack of the frozen pixel read-data paths, and the
first release build (R11a) showed the cost: repair put a buffer on
``pix_dout1[15]`` 25 um from its pin, and sign-off's electrical check failed on
that port's net at 10.73 fF against 10 fF. The port nets are now held as routed
through both setup repairs (R11b)::

    eco: setup on the extracted wires after round 3 0.014 ns, 0 clock leaf drivers sized up, 1 clock leaves over the slew limit
    eco: after routing: cells added 532, removed 86, resized 4, moved 2
    eco: clock arrival on the extracted wires 1.600 to 1.842 ns, mean 1.693 ns, skew 0.243 ns; ...

A sign-off subset on R11b (``--only electrical,frozen,slack,clocks``) passed, with
setup +0.162 ns and hold +0.052 ns. Flat timing of the top with it reads +0.487 ns
setup at ss and +0.119 ns hold at ff. The cells-added bound of the configuration
follows the new count (590, for 532).
