Clock edges at the top, the tile's own bench, a fourth build
============================================================

This record covers the work after the third build's sign-off
(runs/2026-12-22-rebuild.rst): the tile's own bench, three runs of a clock
trim on both edges of ``clk`` in ``eco_fix``, a reading of the load return's
flat setup miss, and a fourth build of both levels from the committed files
on a new machine.

The tile's own bench
--------------------

``tb/vxu_lane_tb.sv`` drives the tile's ports and checks every output in
every cycle against a model written from the specification's tile port table
and pipeline. It is an extra bench of the tile's sign-off
(``[[extra_bench]]`` in ``signoff/vxu_lane.toml``) with 11 runs.
``signoff run signoff/vxu_lane.toml --only design,bench,coverage,mutants
--out build/signoff-tilebench -j 2`` caught all 50 of the tile's mutants
(46 with the unit bench alone). A twelfth run, ``+test=store_hold``,
expects ``st_strb`` to hold between stores; it fails on the RTL, which loads
zero strobes at every edge without a store (the specification now says so),
and stays in the bench as a listed miss, outside the sign-off's runs.

The falling edge of ``clk``
---------------------------

On the third build's sign-off netlists and parasitics, ``make check-skew``
read 84.8 ps of skew on the rising edge of ``clk`` and 110.5 ps on the
falling edge at SS. The ECO's clock balance and ``eco_fix``'s clock trim
balance rising arrivals only. From the same check's arrivals, the falling
edge reaches a sink after its rising edge (its lag) by 65 to 77 ps behind
the top's clock gates (the network's output words), 38 to 60 ps at the
top's other registers and 37 to 50 ps at the tiles' registers, so a tree
balanced on its rising edge spreads its falling edge wider. The tiles'
registers sit 223.4 to 244.4 ps behind their clock pin on the rising edge
and 233.5 to 266.9 ps on the falling edge, where the ECO's settings take
232.0 to 259.2 ps for the rising edge.

``flow/vxu/eco_fix_clock.tcl`` adds to ``eco_fix`` a trim and a balance of
both edges: threshold swaps on the clock cells of the latest sinks of each
edge, each kept if that edge's latest arrival falls, no edge's earliest
falls, hold's total negative slack does not worsen and setup keeps its
floor; then delay steps from the root down that bring each cell's earliest
sink of either edge into that edge's window below its latest, without
taking any sink of either edge past its edge's latest. The tiles'
registers are counted with the measured paths of each edge above.

Three runs of it on the third build's ECO database (previous machine,
``make top-final THREADS=14`` from ``eco_fix``; their logs were lost with
that machine, and the figures below are those that the runs printed):

.. list-table::
   :header-rows: 1

   * - Run
     - Window
     - Delay steps
     - Expected at SS (rise; fall)
     - On the extracted wires after routing
   * - 1
     - 90 ps, one pass
     - 8
     - 711.9 to 799.7 ps; 760.6 to 850.1 ps
     - rise 704.5 to 785.0 ps (80.5 ps), fall 744.7 to 855.5 ps (110.8 ps);
       setup +6.9 ps, hold -1.4 ps at FF on ``u_network.in_data[457]/SI``
   * - 2
     - 85 ps, two passes
     - stopped in its second pass
     - the second pass read the first pass's rerouted nets on placement
       estimates, which put the input gate's branches 45 ps earlier
     - not routed
   * - 3
     - 80 ps, one pass
     - 16
     - 723.0 to 799.7 ps; 773.4 to 850.1 ps (76.7 ps each)
     - setup -28.8 ps (TNS -109.4 ps) and hold +3.1 ps on estimates after
       the steps; ended with the machine during its routing, no figure after
       routing

After run 1, ``eco_trim`` now swaps clock cells for hold where
``eco_fix``'s rerouting leaves a miss: on run 1 it swapped
``clkbuf_leaf_18_u_network.in_clk`` to SLVT, and hold went from -1.4 ps to
+0.5 ps. No sign-off and no own check ran on run 1's database. Its falling
edge stayed at 110.8 ps, as in the third build: each delay step's net is
routed again, and so is the net of its cell's parent, whose other branches
moved by up to 16 ps.

No run of the both-edge trim has given a database that was signed off, so
it is off in the committed flow (``eco_fix_clock_edges`` 0 in
``flow/vxu/eco_fix_clock.tcl``), and ``eco_fix`` keeps the third build's
rising-edge trim; the flat skew at SS stays open.

The load return's flat setup
----------------------------

``make check-flat-timing`` on the third build read -14.7 ps of setup at SS
on ``ld_data[239]`` to ``gen_lane[7].u_lane/load_l0[15]``, where the top's
view-based timing in ``eco_trim``'s session read +49.9 ps on the same path
(a probe on ``eco_trim``'s database, outside the flow). Of the 64.6 ps
between them, 42.9 ps come from the input delay's reference: the
constraints count an input's delay from the mean clock arrival of the
registers that the analysis sees, the flat mean over all 33,000 or so
registers at 805.4 ps at SS, against 762.5 ps over the top's registers
alone in the top's view-based timing (the top's rising-edge mean 730.4 ps,
the tiles' registers' midpoint 754.8 ps). The other 21.8 ps come from the
tile view's setup arc, which does not carry the OCV of the tile's own clock
and data paths. On the tile's FF view that path holds +80 ps, so the delay
cell that the ECO put there for 35 ps of hold on the views is more than the
path needs. Not changed.

Fourth build
------------

The build folder was lost with a third change of machine. Both levels are
built again from the committed files with the Makefile's commands (commit
944698d, with the both-edge trim off): ``make lane-final lane-views
THREADS=8`` with ``make top-synth THREADS=4`` beside it, then ``make
top-route THREADS=12`` and ``make top-final THREADS=14``. The
continuous-integration command ran beside the tile on a clone of 944698d
with an empty ``HOME`` (``THREADS=2 SIGNOFF_JOBS=2``).

The machine is an Intel Xeon at 2.0 GHz with 15 cores, where the third
build's was an AMD EPYC: CI took 1,286 s (PASS on 944698d, beside the tile's build; PASS again in 1,388 s on 9aecdf9, beside trial C),
and the tile's detailed routing 2.4 times as long as there.

Tile stage times (wall clock, 8 threads; the continuous-integration run
beside the first hour): synthesis 43 s, floorplan 12 s, global placement
235 s, placement 74 s, clock tree 237 s, routing 5,518 s, ECO 4,989 s,
``eco_fix`` 63 s, finish 27 s, the three timing views 54 to 60 s and the
three early views 35 to 40 s each.

Every figure of the tile's flow repeats the third build's: at global route
after its repairs setup +2.9 ps and hold -14.1 ps; after the ECO's electrical
repair setup +6.1 ps and hold -17.1 ps; after its rerouting setup -36.8 ps
(TNS -126.2 ps) and hold +13.9 ps; 26 threshold swaps, then setup -16.9 ps
(TNS -36.1 ps) and hold +7.1 ps; ``eco_fix`` found nothing to do; 29,766
cells, 3,374.2 um2.

Top stage times (12 threads, beside the tile's sign-off run): floorplan
76 s, global placement 593 s, placement 237 s, clock tree 1,255 s. Its
figures repeat the third build's: after the tree's timing repair setup
+3.0 ps and hold +8.2 ps, 40,392 cells, 210 delay buffers; at global route
after its repairs setup -9.6 ps and hold -13.6 ps, 41,023 cells, no
overflow on any layer (M2 23.5%, M4 20.6% of the resources used). Its
detailed routing (6,706 s on the third build's machine, about 4.5 hours
here at the tile's slowdown) was stopped in its first iteration: it could
not end before the session did, and a stopped routing starts again from
the tree's database.

Tile sign-off with its own bench
--------------------------------

``signoff run signoff/vxu_lane.toml -j 3 --record`` on the fourth build's
final files (log ``build/lead/signoff_lane.log``, 3,248 s beside the top's
stages) ends SIGNOFF PASS, 26 checks passed. It is the first whole tile
sign-off run with the tile's own bench as an extra bench: bench 15 of 15
items; mutants 30 of 30 caught and 20 of 20 control mutants (100%), of
which the unit bench alone catches 93.3% and 90.0%; coverage 100% of lines
and branches. Its figures are the third build's, and ``runs/signoff.csv``
did not change: setup +5.358 ps, hold +6.955 ps, 8.5934 mW on the bench
workload, 3,340.2 um2 of cells, 155,970 um of wire, 26,401 cells after
synthesis. drc ran its deck on 36 of the die's 66 windows (11,280 markers
in 11 rules that stock blocks break too, not judged).

Where the falling edge falls behind
-----------------------------------

``scripts/clock_edge_report.tcl`` (``make report-clock-edges``, a report
with no limit) reads one corner and prints, for each cell master of the
top's ``clk`` tree, the lag (falling less rising arrival, both counted from
their own source edge) that its cells and the wires into them add, and the
lag at every register clock pin of the top and at the tiles' ``clk`` pins.
On the fourth build's clock-tree database (``build/vxu/cts.odb``, after the
tree's timing repair, wires estimated from placement as in that stage),
at SS:

.. list-table::
   :header-rows: 1

   * - Master
     - Cells
     - Lag added, cells and wires (ps)
     - Per cell (ps)
   * - BUFx4 (the tree's delay steps)
     - 210
     - 848.4
     - 4.04
   * - BUFx12f (designed structure, CTS)
     - 600
     - 680.8
     - 1.13
   * - BUFx8 (CTS)
     - 90
     - 160.8
     - 1.79
   * - ICGx2 (clock gates)
     - 53
     - 162.3
     - 3.06

The sinks: the top's 1,447 registers that no clock gate drives lag by 40.7
to 76.0 ps, its 3,180 gated registers by 35.1 to 62.1 ps, the 16 tile pins
by 17.1 to 17.4 ps. The most lag is on the centre column's registers
(``u_pred.compare_alu[55]`` and the like, 76.0 ps), behind 14 delay steps
(5 at the register root, 9 at the column), which add 59 ps of it. The
tiles' pins are reached over BUFx12f repeaters alone, and the tiles'
registers add about 10 to 22 ps of their own (the third build's measured
paths, 223.4 to 244.4 ps rising and 233.5 to 266.9 ps falling). The
balance steps a branch's rising arrival only, so each step that brings a
branch up to the tiles' rising arrival takes its falling arrival about
4 ps further: the cause of the flat falling-edge spread. These are the
tree stage's figures on placement estimates; the ECO stages add BUFx4 steps
of their own (``eco_clock_delay_buffer``) and their rerouting moves the
arrivals again, which is why the final database's most lagging sinks (the
network's output words, above) are not the tree's (the centre column).

Two trials of the clock-tree stage on the fourth build's placement, each
with a copy of the flow in its own build folder (``build/trial_a``,
``build/trial_b``; the stage cut after the tree, before its timing repair;
2 threads, SS and FF), read by the same report:

.. list-table::
   :header-rows: 1

   * - Delay step
     - Steps
     - Lag per step cell (ps)
     - Top registers' lag (ps)
     - Top registers rising (ps)
     - Top registers falling (ps)
   * - BUFx4 (the flow)
     - 210
     - 4.04
     - 35.1 to 76.0
     - 805.4 to 856.1
     - 850.2 to 906.7
   * - A: BUFx4f
     - 304
     - 1.69
     - 24.3 to 52.5
     - 794.2 to 858.5
     - 841.7 to 893.1
   * - B: two INVx2 by odb
     - 304 pairs
     - -0.38
     - -10.7 to 16.3
     - 830.1 to 888.9
     - 835.7 to 892.7

With the tiles' registers at an estimated 27 to 39 ps of lag (17 ps at the
pin and their own 10 to 22 ps), the lag over all sinks spreads by about
49 ps with BUFx4 steps, 28 ps with BUFx4f (A), and 50 ps with inverter
pairs (B), where the top's registers now lag less than the tiles'. A
matches the top's lag to the tiles' best. Neither trial went further than
the tree; the rising spreads above are before the ECO's balance on
extracted wires, which sets the final window.

A third trial, C, ran the whole clock-tree stage with BUFx4f steps (its
timing repair included) and then the routing stage through global route
and its repairs (``build/trial_c``, 10 threads, where the flow's runs use
12; the stage cut before detailed routing), beside the continuous-integration
run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth build (BUFx4)
     - Trial C (BUFx4f)
   * - After the tree's timing repair: setup, hold, cells
     - +3.0 ps, +8.2 ps, 40,392
     - +1.8 ps, +8.5 ps, 40,473
   * - Top registers' lag at SS (report, after the repair)
     - 35.1 to 76.0 ps
     - 24.5 to 52.8 ps
   * - Global route, before its repairs: setup, hold
     - -137.9 ps, -42.7 ps
     - -126.3 ps, -37.3 ps
   * - Global route, after its repairs: setup (TNS), hold, cells
     - -9.6 ps (-28.4 ps), -13.6 ps, 41,023
     - -12.5 ps (-25.7 ps), -6.7 ps, 41,273
   * - Global-route overflow
     - 0
     - 0

The BUFx4f steps cost nothing that global route shows beyond 2.9 ps of
worst setup, with less total negative setup and 6.9 ps more hold.

Not changed in the flow: the delay step stays BUFx4 (in the tree and in the
ECO stages' ``eco_clock_delay_buffer``), so that the committed flow builds
the signed-off third build. BUFx4f steps in the tree and the ECO stages,
with the balance on the mean of both edges, are for the next top build,
which on this machine takes longer than a session (routing alone about
4.5 hours at the tile's measured slowdown).

Next
----

- The next top build: delay steps of BUFx4f in the tree (``clock.tcl``)
  and in the ECO stages, and a balance on both edges; judge the flat
  falling-edge spread after the ECO on extracted wires.
- The load return's tile-input delay cells, from flat hold.
- The top's later stages and sign-off need more than one session on a
  machine of this speed: routing, the ECO and ``eco_fix`` took 6,706 s,
  4,861 s and 5,496 s on the third build's machine.
