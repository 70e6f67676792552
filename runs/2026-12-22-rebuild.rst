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
