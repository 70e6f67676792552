Both levels built a third time, eco_trim at TT, sign-off
========================================================

The build folder did not survive a second change of machine, so both levels
are built again from the committed files with the Makefile's commands, as in
runs/2026-12-21-rebuild.rst: ``make lane-final lane-views THREADS=8`` (the
top's synthesis beside it with 4 threads), then ``make top-route
THREADS=12`` and ``make top-final THREADS=14``. The machine has 15 cores of
an AMD EPYC.

Before the build, the continuous-integration command ran on a clone of
commit 010fb9a with an empty ``HOME`` (``THREADS=3``): PASS in 950 s.

Tile
----

Stage times (wall clock, 8 threads): synthesis 14 s, floorplan 5 s, global
placement 79 s, placement 32 s, clock tree 110 s, routing 2,272 s, ECO
2,368 s, ``eco_fix`` 28 s, finish 13 s, the three timing views 21 to 26 s
and the three early views 15 to 16 s each: about 2.3 times as fast as the
previous machine (routing 5,253 s, ECO 4,598 s there).

Every figure of the flow repeats the previous build's
(runs/2026-12-21-rebuild.rst): routed and extracted setup +6.1 ps and hold
-17.1 ps; after the ECO's rerouting setup -36.8 ps and hold +13.9 ps; 26
threshold swaps, then setup -16.9 ps (TNS -36.1 ps, the scan inputs that the
sign-off times in ``shift``) and hold +7.1 ps; ``eco_fix`` found nothing to
do; 29,766 cells, 3,374.2 um2.

Tile sign-off
-------------

``signoff run signoff/vxu_lane.toml -j 3 --record`` on the third build's
final files (log ``build/lead/signoff_lane.log``, 1,491 s beside the top's
stages) ends SIGNOFF PASS, 26 checks passed. Its figures are those of the
previous build's sign-off, and ``runs/signoff.csv`` did not change: setup
+5.358 ps, hold +6.955 ps, 8.5934 mW on the bench workload, 3,340.2 um2 of
cells, 155,970 um of wire, 26,401 cells after synthesis. drc ran its deck on
36 of the die's 66 windows (11,280 markers in 11 rules that stock blocks
break too, not judged); mutants: the same survivors.

Top
---

Stage times: synthesis 19 s (4 threads, beside the tile), then with 12
threads floorplan 36 s, global placement 177 s, placement 99 s, clock tree
546 s, routing 6,706 s (detailed routing in seven iterations, 12,558,
1,815, ... 3, 1, 0 markers as in the previous build), route report 56 s.

The figures repeat the previous build's (runs/2026-12-21-rebuild.rst):
after the tree's timing repair setup +3.0 ps and hold +8.2 ps, 40,392
cells; at global route after its repairs setup -9.6 ps and hold -13.6 ps,
41,023 cells, no overflow on any layer (M2 23.5%, M4 20.6% of the resources
used); routed and extracted setup -28.2 ps and hold -23.8 ps (late views;
the ECO reads hold on the tiles' early views), no router marker.

The tile's own checks on its final database (``make -k check-scan-lane
check-floorplan-lane`` with ``LANE_SCAN_ODB`` and ``LANE_PLACED_ODB`` at
``build/vxu_lane/final.odb``, ``LANE_CHAINS=4``): scan flush PASS, 4 chains
of 451 flops, 1,804 in all, 579 shift cycles; floorplan PASS, 56.3% of the
core in cells (plan 52% +- 5), 239 of 239 ports on their edges.

The top's ECO (``make top-final THREADS=14``, from 18:44 UTC) again read
the same figures before its rerouting: flat ``clk`` arrivals 710.4 to
798.9 ps at SS after the second balance pass, 2 delay buffers, setup +6.7 ps
and hold -73.1 ps after the electrical repair, 22 tile inputs under 35 ps of
hold on the views given a delay cell. Its full rerouting's first two
iterations left 12,518 and 1,729 markers.
The ECO ended (4,861 s) as in the previous build: after its rerouting
setup +4.5 ps and hold -67.2 ps, 41,359 cells, 104,646.8 um2.

``eco_fix`` (from 20:06 UTC, 14 threads) repeated the previous build's
steps and figures before its routing: read on the ECO's extracted wires
setup -14.8 ps and hold -67.2 ps with 11 slew and capacitance violations;
hold swaps to -9.7 ps, slew swaps to 2 violations, the clock trim and 5
delay steps (setup +2.5 ps, hold -28.3 ps on the new nets' estimates), then
58 new cells (hold +3.3 ps on estimates, no slew or capacitance violation).
Its incremental detailed routing's first iteration took 38 min (70.2 min
on the previous machine) and left 1,613 markers, as before.
Its later iterations left 1,158, 1,148, 8 and 0 markers, and the stage
ended after 5,496 s with the previous build's figures on its extracted
wires: setup +6.9 ps, hold +1.2 ps, one slew pin at 320.06 ps, flat ``clk``
arrivals 707.3 to 792.1 ps at SS, 41,417 cells, 104,652.8 um2.

eco_trim at TT
--------------

``flow/eco_trim.tcl`` now loads TT beside SS and FF (the Makefile's
``CORNERS="SS TT FF"`` for the stage) and reads the slew at every clock pin
at TT (``report_slews -corner TT``: each register clock pin and the tiles'
``clk`` pins, 4,761 in all, where the sign-off counts 4,729). A pin over the
sign-off's 60 ps clock-pin bound less a 1.5 ps margin gets its leaf driver,
then the cell that drives that, swapped to the SLVT twin, kept only where
the pin's slew falls by more than 0.05 ps, hold's total negative slack does
not fall and setup stays at the floor. Before the top reached it, the
mechanism ran once on the tile's clock-tree database with a trial bound of
25 ps (a probe outside the flow): 16 swaps, the clock-pin slews there from
about 29 ps to 26 ps.

Its first run on the top stopped after 57 s: it took the clock buffer's
name from the timer, without the escapes that the database keeps for a
buffer named after a bus bit, and found no such instance. Fixed (candidates
by their database names) and run again (``make top-final THREADS=14``,
61 s), on ``eco_fix``'s extracted wires:

- The slew pin ``u_network.gen_out[0].word[8]/D``: the swap of
  ``place14455`` (a cell at its driver's input) to SLVT, 320.06 to
  319.80 ps; the swaps of ``_38330_`` and ``_38331_`` changed nothing and
  were undone. The 2 ps margin was not reached.
- Clock pins: 5 of 4,761 over 58.5 ps at TT, all loads of the leaf net of
  ``u_network.gen_out[1].out_clk``. The swap of its leaf buffer
  ``clkbuf_2_3__f_u_network.gen_out[1].out_clk`` to SLVT brought the worst,
  ``u_network.gen_out[1].word[29]/CLK``, from 60.342 to 59.436 ps (the
  sign-off's extraction read the same 60.342 ps before); the swap of the
  buffer ahead of it gained 0.01 ps and was undone. No clock pin over 60 ps
  at TT is left, none over 58.5 ps was not tried.
- Setup +6.9 ps, hold +1.2 ps, unchanged; 2 threshold swaps written to
  ``build/vxu/eco_trim.odb``. Finish (fill, GDS) 69 s.

The pending rows ``vxu:electrical`` and ``vxu:clocks`` were removed before
the sign-off run below, on these figures.

Own checks on the third build
-----------------------------

On the final databases (``make -k check-scan-top check-slvt
check-floorplan-top`` with the tile's and the top's ``final.odb``,
``TOP_CHAINS=17``), beside the sign-off run:

- ``check-scan-top``: PASS, 17 chains of 96 to 2,089 flops, 33,519 in all,
  2,217 shift cycles.
- ``check-slvt``: PASS, tile 487 of 28,600 cells (1.7%), top 235 of 35,249
  (0.7%), whole 8,027 of 492,849 (1.6%).
- ``check-floorplan-top``: PASS, 1,555 of 1,555 ports on their edges, 1,152
  load and store pins below their tile, 17 chains of 96 to 285 top flops,
  4,655 of 4,655 top scan flops on a chain.

On the sign-off run's netlists and parasitics of both levels (``make -k
-j3 check-skew check-flat-timing check-regfile STA_DIR=build/lead/sta1222
STA_THREADS=1 FLAT_TIMING_STRICT=0``):

- ``check-skew``, now per edge of ``clk`` over all 33,491 register clock
  pins: FAIL at SS, 110.5 ps on the falling edge against the 100 ps target,
  84.8 ps on the rising edge; the spread of each pin's own triggering edge
  (the previous measure) reads 113.4 ps, as on the previous build. The
  falling edge's spread is the top's own (745.7 to 856.2 ps at its 4,627
  registers, against 707.3 to 792.1 ps on the rising edge): the earliest
  falling arrival is 38.4 ps after the earliest rising one and the latest
  64.1 ps after the latest, so the tree's fall delays outrun its rise
  delays by different amounts on different branches, while the tiles' registers spread 30.7 ps each on the falling edge
  (18.9 ps rising). The ECO's clock balance and ``eco_fix``'s clock trim
  balance rising arrivals only. At FF: 92.7 ps (fall), 80.9 ps (rise).
  Port registers: 57.9 ps at SS, 72.0 ps at FF.
- ``check-flat-timing`` (reported only): SS setup -14.7 ps (TNS -89.0 ps)
  on 10 endpoints of the load return into tile 7 (``ld_data[239]`` to
  ``gen_lane[7].u_lane/load_l0[15]``), hold +27.0 ps; FF setup +133.1 ps,
  hold +1.2 ps. In the cross-level table the load return's top side takes
  290.5 ps at SS against a 40 ps budget: the ECO stages' delay cells at the
  tile inputs, put in to keep 35 ps of hold on the tiles' early views, while
  flat timing reads that row's hold at +56.6 ps at FF with them. The
  scatter's top side is 2.9 ps over its 700 ps budget at SS (setup
  +300.8 ps); every other row is within its budgets.
- ``check-regfile``: 16 tiles, 8 ports: setup at least +214.8 ps at SS and
  +581.1 ps at FF, hold at least +79.1 ps at SS and +37.0 ps at FF; the
  slice holds 1,926.5 um2 of cells.

The changed ``scripts/clock_skew.tcl`` ran its self-test (``make
check-sta-selftest``) before any top run: the two-tile case still fails
over the limit (431.5 ps, rising and falling edges 431.5 and 430.4 ps) and
on a missing parasitics file, and the other flat checks' self-tests fail as
before.

Top sign-off on the third build
-------------------------------

``signoff run signoff/vxu.toml -j 14 --record`` on the final files after
``eco_trim`` and finish, from 21:40 UTC (log ``build/lead/signoff_top.log``).
By 22:35 UTC these checks had passed: lock, size, structure, design, equiv,
bench, coverage, gatesim, rtl, mutants (the same two survivors), crossings,
placement, power, parasitics, electrical (13 of 13 items: the slew pin is
under the limit), slack (36 of 36 items), corners, exceptions, clocks (16 of
16 items: no clock pin over 60 ps at TT), constrained, sdc, drc (3 of 3;
199,609 markers in 19 rules that stock blocks break too, not judged), grid,
lvs and macros. The least slack among the paths of its timing reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``): func setup +6.9,
+119.0 and +133.1 ps and hold +27.0, +15.8 and +1.2 ps at SS, TT and FF;
shift setup +14.8, +119.0 and +133.1 ps and hold +4.7, +7.1 and +1.2 ps.

The routing check ran the die in strips, one detailed-router check each.
The third strip (x 537.8 to 771.0 um) reported 3 ``Lef58EolKeepOut``
markers on M3 at (556.85, 32.15) um, all on ``net22128``, the net from the
hold cell ``hold22129`` to ``_22393_`` and ``route_hold_0_27224454``: wires
of ``eco_fix``, about 60 um from the nearer of the two cells that
``eco_trim`` swapped (``place14455`` at 495.9 um, the clock buffer at
470.8 um), whose SLVT twins keep the footprint. ``eco_fix``'s detailed
routing had ended with no marker. By 22:43 UTC ir had passed too (2 of 2
items, from the 180 points of power.sources), and the routing check had
run its strips on two grids: on the 17 um grid the first, second and third
strips held end-of-line markers on M3 (``_00437_`` at x 428.9 um,
``_11994_`` and ``net16120`` near x 498.5 to 509.0 um, ``net22128``), on the
21 um grid the first and second (``lane_scan_out[29]`` at x 429.9 um,
``_04058_``, ``_08093_`` and ``net15930`` near x 504.9 to 536.4 um), each set
in other places than the other grid's. The routing check then passed (6 of 6 items), and the run ended at
22:49 UTC: SIGNOFF PASS, 29 checks passed, not applicable frozen, antenna,
rebuilt, faults and record. Its figures went to ``runs/signoff.csv``:
setup +6.869 ps, hold +1.237 ps, 145.07 mW, 4,980.4 um2 of cells at the
top, 787,600 um of wire, 23,590 cells after synthesis.

Next
----

- Flat skew at SS on the falling edge: balance the top's clock on both
  edges (the tree's fall delays differ by branch by up to 26 ps).
- The load return's delay cells: time the tile-input hold margin on the
  port-driven inputs from flat timing, where hold reads +56.6 ps at FF.
