Top to GDS and sign-off (runs T16 to T18)
=========================================

The top was taken from placement through its clock tree, routing, fill and GDS,
with the four partitions as their routed views and GDS, and the sign-off command
was run on it in full. Figures are the command's own, from
``build/signoff/psc/report.json``, unless a flow log is named.

T16, first routed run (commit 48458ce)
--------------------------------------

* Clock tree: ``clk`` has 6,499 sinks, the partitions' ``clk`` pins among them
  with their views' insertion delay, and 1,549 buffers; latency 3.3 to 4.9 ns
  (flow log ``7_cts``). ``hclk`` has 119 sinks and 27 buffers.
* Placement: timing-driven placement added about 92,000 um2 of repeaters (+86%
  over the synthesized area, flow log ``4_place_global``); utilization after the
  tree is 30.8% of the L's core.
* Routing: 0 router violations and 0 antenna violations after three rounds of
  antenna repair.
* Sign-off: every check but ``electrical`` passed (29 passed). One pin missed
  the 0.5 ns transition limit at ss, in both modes::

      load_slew28624/A  0.5003 ns (limit 0.5)

  The flow had judged that net on its global route; its detailed route came out
  longer.

T17, ECO stage on the routed database (commit 1bc6dd6)
------------------------------------------------------

A scripted ECO stage (``flow/top/10_eco.tcl``) now runs between detailed routing
and fill. In T17 it used the layout tool's own routed-timing repair, which found
that one net on its extraction and added two repeaters. ``signoff run --only
slack,electrical`` then passed ``electrical`` (19 of 20 items; the 20th was the
stale pending row, since removed) and ``slack`` (42 of 42), with the same setup and
hold slack as T16.

The full sign-off of T17 passed every check it finished but one. ``lvs`` stopped
with an error because the partition had not been signed off in that build::

    error inside/psc_engine: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The run was stopped during ``drc`` once the next change was ready. Mutants passed
with five survivors, which are listed in the README.

T18, ECO in OpenROAD's commands (commits 84b5ffa and b83f63d)
--------------------------------------------------------------

The layout scripts now keep to OpenROAD's commands. The clock tree's bounds and the
placer's seed come from the tool hooks, and extracted wires reach the timer through
SPEF files. Every stage up to detailed routing and every partition view came out
byte-identical to T17.

The ECO stage reports the misses on its own extraction, repairs slew and load on the
global routes against the 0.5 ns limit less 5%, destroys the wires of every net
whose pins changed or moved, routes them again, repairs antennas on the detailed
wires and fails if its extraction still finds a miss. Its first version (84b5ffa)
failed ``electrical``::

    fail slew/func/ss_100C_1v60: 3 pins over; worst engine_rst_n[3]$_DFF_PP0_/D 0.5265 ns (at most 0.5)

Repair had buffered the net of a tie cell into a chain of four buffers reaching
570 um east to ``engine_rst_n[2]`` and ``[3]``. The router's timer gives a tied net
no slew, so neither the repair nor the stage's own check saw it, while the sign-off
timer read 0.49 to 0.53 ns at the far end. Nets driven by tie cells are now kept as
routed during the ECO (b83f63d). The stage then resized 123 cells, added 156
buffers on 89 nets and rerouted 415 nets, with 0 router and 0 antenna violations
(flow log ``10_eco``), and ``signoff run --only slack,electrical`` passed both
checks (setup +0.963 ns, hold +0.100 ns).

The full sign-off of T18 then gave SIGNOFF PASS with 30 checks passed and 0 DRC
violations (``drc`` alone took 52 minutes of the 53). Its figures are in
``runs/signoff.csv``.

Weakness: the stage's own slew check cannot see tied nets, so only sign-off guards
them.

.. list-table::
   :header-rows: 1

   * - figure
     - T16
     - T18
   * - setup slack at ss (ns)
     - +0.962
     - +0.963
   * - hold slack (ns)
     - +0.106
     - +0.100
   * - slew misses at ss
     - 1 (0.5003 ns)
     - 0
   * - cell area (um2)
     - 487,928
     - 488,920
   * - power (mW, SRAMs estimated)
     - 108.6
     - 108.6
   * - verdict
     - FAIL (electrical)
     - PASS (30 checks)

Figures on paths through the SRAMs rest on their typical-only timing views and
are estimates.

Own checks on T18
-----------------

``make checks flat-timing sram-hold`` on the T18 databases:

* flat timing with both levels' routed netlists and extracted parasitics: func
  setup +1.033 / +4.000 ns and hold +0.397 / +0.075 ns at ss / ff; shift setup
  +4.727 / +4.900 ns and hold +0.519 / +0.075 ns; all pass. Hold at ff was
  +0.102 ns before the ECO, whose larger cells took 27 ps of it;
* SRAM read hold: worst +0.370 ns at ss and +0.046 ns at ff over 200 read
  outputs, 0 failing;
* scan shift: all 21 chains pass (16 in the partitions, four core chains of 1,620
  or 1,621 flops and one fabric chain of 119);
* four-state reset: no unknown control output; latency: 8 cycles from bin read to
  pixel write on 1,536 entries, bound 8;
* floorplan: all targets of both levels met.

Each of these checks was also run on a planted fault (``make checks-fault
flat-timing-fault sram-hold-fault``) and failed there.

Not met: placed congestion
--------------------------

The project's own aim for the placed top is that no gcell edge exceeds the
tracks left to global routing (the router keeps 60, 45, 20, 15 and 10% of met1 to
met5 back). The best placement, the one of T16 to T18, exceeds it by 16 tracks
on 13 edges; the router finds free physical tracks on each, and detailed routing
is clean. Nine of the edges lie below engine 2's south-west corner, where
repeaters crowd, and one each at the binner, the bin SRAMs' east corner and the
passage west of the bin stack. Four placements were tried on the same netlist
(placement and global route only):

.. list-table::
   :header-rows: 1

   * - change
     - tracks over
   * - none (T16 to T18)
     - 16
   * - routability-driven timing placement
     - 141
   * - sizing in placement held until overflow 0.15, with routability
     - 136
   * - sizing in placement held until overflow 0.15
     - 370
   * - two free sites each side of every inverter and buffer
     - 24

Soft blockages under the partitions' south pins had given 67 in the session
before. The aim stays open in ``signoff/pending``; ``make congestion-check-top``
runs it and fails.

Clean checkout
--------------

``make signoff`` was run in a fresh clone of commit b83f63d with an empty build
folder. It rebuilt both levels from RTL to GDS, ran the sign-off command on each and
then the own checks, and ended with ``signoff: every level built, signed off and
checked`` after 66 minutes on 8 threads::

    SIGNOFF PASS psc_engine: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS psc: 31 passed; not applicable: frozen, rebuilt, faults

The testbench change that followed (a bin half closed as full at its 129th entry,
in the ``merge`` run) was checked with ``signoff run --only
lock,design,bench,coverage,mutants,gatesim`` on the top, which passed all six, and
with the same checks but lock on the partition, which passed all five. A whole run
of either level was not repeated after it. The test command (``.ci/run`` in a fresh
clone with an empty ``HOME``) then gave ``8 passed, 0 failed`` in 11 minutes.
