Runs
====

One row per run that decided something. Setup is at SS with 5% derates and
the specification's uncertainty, hold at SS and FF. Runs before the clock
tree have ideal clocks. "GR" figures use global-route parasitics, and routed
figures parasitics extracted by OpenRCX, or by the sign-off run where the row
says so. Top figures time the tiles by their Liberty view. "n/m" marks a
figure that the stage does not measure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - WNS GR (ps)
     - Hold (ps)
     - DRC
     - Overflow
     - Cell area (um2)
     - Record
   * - 2026-12-19 lane 1
     - vxu_lane
     - global route (estimate)
     - -86.8
     - -2,636
     - -80.3
     - n/m
     - n/m
     - 0
     - 3,197
     - runs/2026-12-19-lane-trial.rst
   * - 2026-12-19 lane 2
     - vxu_lane
     - global route (estimate)
     - -25.9
     - -713
     - -56.6
     - n/m
     - n/m
     - 0
     - 3,214
     - runs/2026-12-19-lane-trial.rst
   * - 2026-12-19 lane 3
     - vxu_lane
     - global route (estimate)
     - -19.9
     - -526
     - -28.8
     - n/m
     - n/m
     - 0
     - 3,218
     - runs/2026-12-19-lane-trial.rst
   * - 2026-12-19 lane 4
     - vxu_lane
     - global route (estimate)
     - -25.5
     - -652
     - -35.3
     - n/m
     - n/m
     - 0
     - 3,189
     - runs/2026-12-19-lane-trial.rst
   * - 2026-12-20 lane 5
     - vxu_lane
     - global route (estimate)
     - -25.6
     - -645
     - -34.0
     - n/m
     - n/m
     - 0
     - 3,149
     - runs/2026-12-19-lane-trial.rst
   * - 2026-12-20 lane 6
     - vxu_lane
     - global route (estimate)
     - +22.8
     - 0
     - -14.1
     - n/m
     - n/m
     - 0
     - 3,150
     - runs/2026-12-19-lane-trial.rst
   * - 2026-12-19 top 1
     - vxu
     - global route (estimate)
     - n/a
     - n/a
     - n/a
     - n/m
     - n/m
     - 49
     - n/a
     - runs/2026-12-19-top-trial.rst
   * - 2026-12-19 top 2
     - vxu
     - global route (estimate)
     - -482.7
     - -60,749
     - -551.9
     - n/m
     - n/m
     - 569
     - 3,870
     - runs/2026-12-19-top-trial.rst
   * - 2026-12-20 top 3
     - vxu
     - global route (estimate)
     - +33.4
     - 0
     - -213.6
     - n/m
     - n/m
     - 108
     - 3,870
     - runs/2026-12-19-top-trial.rst
   * - 2026-12-20 top 4
     - vxu
     - global route (estimate)
     - n/a
     - n/a
     - -240.2
     - n/m
     - n/m
     - 1,137
     - n/a
     - runs/2026-12-19-top-trial.rst
   * - 2026-12-20 top 6
     - vxu
     - global route (estimate)
     - +4.3
     - 0
     - -113.6
     - n/m
     - n/m
     - 776
     - n/a
     - runs/2026-12-20-top-congestion.rst
   * - 2026-12-20 top 7
     - vxu
     - global route (estimate)
     - +61.3
     - 0
     - -80.2
     - n/m
     - n/m
     - 63
     - n/a
     - runs/2026-12-20-top-congestion.rst
   * - 2026-12-20 top 8
     - vxu
     - global route (estimate)
     - +17.3
     - 0
     - -28.9
     - n/m
     - n/m
     - 0
     - n/a
     - runs/2026-12-20-top-congestion.rst
   * - 2026-12-20 top 9
     - vxu
     - global route (estimate)
     - +75.1
     - 0
     - -22.3
     - n/m
     - n/m
     - 78
     - n/a
     - runs/2026-12-20-top-congestion.rst
   * - 2026-12-20 top 10
     - vxu
     - global route (estimate)
     - +91.5
     - 0
     - -5.4
     - n/m
     - n/m
     - 0
     - n/a
     - runs/2026-12-20-top-congestion.rst
   * - 2026-12-20 lane 7
     - vxu_lane
     - clock tree
     - +3.2
     - 0
     - -0.8
     - -39.7
     - n/m
     - 0
     - 3,295.8 (placement estimate)
     - runs/2026-12-20-lane-backend.rst
   * - 2026-12-20 lane 8
     - vxu_lane
     - detailed route, no chains
     - +8.0 (extracted)
     - 0
     - -1.5
     - -15.4
     - 0
     - 0
     - 3,307.4
     - runs/2026-12-20-lane-backend.rst
   * - 2026-12-20 lane 9
     - vxu_lane
     - detailed route
     - +6.1 (extracted)
     - 0
     - +2.9
     - -15.4
     - 0
     - 0
     - 3,373.0
     - runs/2026-12-20-lane-backend.rst
   * - 2026-12-20 lane 9 ECO
     - vxu_lane
     - sign-off (OPEN)
     - -2.9 (sign-off, func SS)
     - -2.9
     - n/a
     - +16.4
     - 0
     - 0
     - 3,339.7
     - runs/2026-12-20-lane-backend.rst, runs/signoff.csv
   * - 2026-12-20 top 11
     - vxu
     - clock tree
     - +2.6
     - 0
     - -130.2
     - +7.3
     - n/m
     - 961 at the tile's adjustments, 0 at 0.1
     - 104,583.2
     - runs/2026-12-20-top-backend.rst
   * - 2026-12-20 top 12
     - vxu
     - detailed route, eighth iteration (not finished in this pass)
     - n/m
     - n/m
     - +2.5
     - -30.4 (GR)
     - 126 router markers after the eighth iteration
     - 0
     - 104,686.1
     - runs/2026-12-20-top-backend.rst
   * - 2026-12-20 lane 10
     - vxu_lane
     - detailed route (rebuilt from synthesis)
     - +6.1 (extracted)
     - 0
     - +2.9
     - -17.1
     - 0
     - 0
     - 3,373.0
     - runs/2026-12-20-top-closure.rst
   * - 2026-12-20 lane 10 ECO
     - vxu_lane
     - sign-off (PASS)
     - +7.1 (sign-off, func SS)
     - 0
     - n/a
     - +11.8
     - 0
     - 0
     - 3,339.7
     - runs/2026-12-20-top-closure.rst, runs/signoff.csv
   * - 2026-12-20 top 13
     - vxu
     - global route after repair, on a view of the tile's tree (estimate)
     - +11.0 (GR)
     - 0
     - +11.0
     - +10.1 (GR)
     - n/m
     - 0
     - 104,540.5
     - runs/2026-12-20-top-closure.rst
   * - 2026-12-20 top 14
     - vxu
     - detailed route, 64 iterations
     - +2.7 (clock tree)
     - 0
     - +11.9
     - +9.8 (GR)
     - 9 router markers (M5 at the channel beside tile 10)
     - 0
     - 104,542.0
     - runs/2026-12-20-top-closure.rst
   * - 2026-12-20 top 14 sign-off
     - vxu
     - whole sign-off run on the routed database of top 14, finished without an ECO (FAIL, 7 checks pass)
     - -76.6 (sign-off, func SS)
     - n/m
     - n/a
     - -38.4 (sign-off, FF)
     - 9 (4 shorts, 5 spacing, M5 beside tile 10); deck clean on 371 sampled windows
     - 0
     - 104,542.0
     - runs/2026-12-20-top-signoff.rst, runs/signoff.csv
   * - 2026-12-20 top 15
     - vxu
     - detailed route (0 markers after 5 iterations), finished without an ECO; whole sign-off run (FAIL: slack, clocks, electrical open)
     - -47.3 (sign-off, func SS)
     - n/m
     - -7.2
     - -9.0 (sign-off, shift SS); func met
     - 0
     - 0
     - 104,646.3
     - runs/2026-12-20-top-signoff.rst, runs/signoff.csv
   * - 2026-12-21 top 15 ECO
     - vxu
     - ECO on top 15 (clock slew buffers, clk balanced on extracted wires, whole top routed again, 0 markers); eco_fix stopped (DRT-1231); whole sign-off run (FAIL: slack (hold), electrical open; setup and clocks pass)
     - +32.9 (sign-off, func SS)
     - 0
     - n/a
     - -11.1 (sign-off, func SS); -20.9 func FF; -28.6 shift FF
     - 0
     - 0
     - 104,657.2
     - runs/2026-12-21-top-eco.rst, runs/signoff.csv
   * - 2026-12-21 top 15 second ECO
     - vxu
     - ECO on top 15 again (changed nets on placement estimates, clk balanced in two passes, whole top routed again, 0 markers); eco_fix by threshold swaps only; whole sign-off run (OPEN, not signed off: 1 hold endpoint, 4 slew pins; setup, func hold and clocks pass)
     - +20.1 (sign-off, func SS)
     - 0
     - n/a
     - -2.2 (sign-off, shift FF, 1 endpoint); func met (+11.4 FF)
     - 0
     - 0
     - 104,672.8
     - runs/2026-12-21-top-eco-estimates.rst, runs/signoff.csv
   * - 2026-12-21 lane rebuilt
     - vxu_lane
     - built again from the committed files on a new machine, through its ECO (whole tile routed again) and views; whole sign-off run (PASS)
     - +5.4 (sign-off, func SS)
     - 0
     - n/a
     - +7.0 (sign-off, shift FF)
     - 0
     - 0
     - 3,340.2
     - runs/2026-12-21-rebuild.rst, runs/signoff.csv
   * - 2026-12-21 top rebuilt
     - vxu
     - built again on the rebuilt tile's first views (timed without wires) through its clock tree; routing stopped for the corrected views
     - +14.8 (clock tree, placement estimates)
     - 0
     - n/m
     - +8.8
     - n/m
     - n/m
     - 104,521.7
     - runs/2026-12-21-rebuild.rst
   * - 2026-12-21 top on corrected views
     - vxu
     - built again from the floorplan on the tile views timed with their wires, through detailed routing (7 iterations, 3 h 32 min with 12 threads); the ECO's rerouting not ended when recorded
     - -28.2 (routed, extracted; hold on the tiles' early views)
     - -46.7
     - -9.6
     - -66.9 (routed, early views)
     - 0 router markers
     - 0
     - 104,606.1
     - runs/2026-12-21-rebuild.rst, runs/2026-12-21-early-views.rst
   * - 2026-12-22 top ECO on corrected views
     - vxu
     - ECO with full rerouting (7 iterations, 2 h 15 min with 14 threads), ``eco_fix`` with incremental routing of its 58 new cells (5 iterations, 2 h 33 min), finish; hold -67.2 ps on 82 endpoints after the ECO
     - +6.9 (``eco_fix``, extracted)
     - 0.0
     - n/m
     - +1.2 (``eco_fix``, extracted, early views)
     - 0 router markers
     - n/m
     - 104,652.8
     - runs/2026-12-22-top-eco.rst
   * - 2026-12-22 top sign-off on corrected views
     - vxu
     - whole ``signoff run`` on the final files after ``eco_fix``: SIGNOFF FAIL, 26 checks passed; clock-pin slew at TT 60.342 ps on 3 of 4,729 pins (60 ps limit), one data pin at 320.1 ps at SS (320 ps limit)
     - +6.869 (sign-off, every mode and corner)
     - 0.0
     - n/m
     - +1.237 (sign-off, every mode and corner)
     - clean on the windows drawn
     - n/m
     - n/m
     - runs/2026-12-22-top-eco.rst
   * - 2026-12-22 tile, third build
     - vxu_lane
     - synthesis to views again from the committed files on a new machine; every flow figure repeats the previous build's
     - -16.9 (ECO, flow's mode; shift paths)
     - -36.1
     - -5.7
     - +7.1
     - 0 router markers
     - 0
     - 3,374.2
     - runs/2026-12-22-rebuild.rst
   * - 2026-12-22 top, third build
     - vxu
     - synthesis to GDS again from the committed files, ``eco_trim`` at TT (2 SLVT swaps), whole ``signoff run``: SIGNOFF PASS, 29 checks passed; flat skew 110.5 ps at SS on the falling edge (own check)
     - +6.869 (sign-off, every mode and corner)
     - 0.0
     - -9.6
     - +1.237 (sign-off, every mode and corner)
     - 0 router markers; sign-off drc and routing pass
     - 0
     - 104,652.8
     - runs/2026-12-22-rebuild.rst
   * - 2026-12-23 tile, fourth build
     - vxu_lane
     - synthesis to views again from the committed files on a slower machine; every flow figure repeats the third build's; whole ``signoff run`` with the tile's own bench: SIGNOFF PASS, 26 checks passed
     - +5.358 (sign-off, every mode and corner)
     - 0.0
     - -5.7
     - +6.955 (sign-off, every mode and corner)
     - 0 router markers; sign-off drc passes
     - 0
     - 3,374.2
     - runs/2026-12-23-clock-edges.rst
   * - 2026-12-23 top, fourth build
     - vxu
     - global route and its repairs, figures as the third build's; detailed routing stopped in its first iteration (longer than a session on this machine)
     - +3.0 (after the tree)
     - 0.0
     - -9.6
     - +8.2 (after the tree)
     - n/m
     - 0
     - 104,606.1
     - runs/2026-12-23-clock-edges.rst
   * - 2026-12-23 top tree trials A and B
     - vxu
     - clock tree only, on the fourth build's placement, delay steps of BUFx4f (A) and of INVx2 pairs (B): falling-edge lag of the top's registers 24.3 to 52.5 ps (A) and -10.7 to 16.3 ps (B), against 35.1 to 76.0 ps with BUFx4
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - runs/2026-12-23-clock-edges.rst
   * - 2026-12-23 top tree trial C
     - vxu
     - clock tree with BUFx4f delay steps and its timing repair, then global route and its repairs, on the fourth build's placement; top registers' falling-edge lag 24.5 to 52.8 ps
     - +1.8 (after the tree)
     - -25.7 (global route)
     - -12.5
     - -6.7 (global route)
     - n/m
     - 0
     - 104,635.8
     - runs/2026-12-23-clock-edges.rst
   * - 2026-12-23 lane, fifth build
     - vxu_lane
     - final and views, then SIGNOFF PASS (26 checks), figures as the third build's
     - -16.9 (after the ECO)
     - -36.1
     - n/m
     - +7.1
     - 0
     - 0
     - 3,374.2
     - runs/2026-12-23-reset-repair.rst
   * - 2026-12-23 top, fifth build (reset repair)
     - vxu
     - detailed route, extracted (after the tree +2.2; at global route after its repairs -8.2, hold -20.0, then hold +8.4)
     - -34.1
     - -76.4
     - -8.2
     - -43.3
     - 0
     - 0
     - 104,660.6
     - runs/2026-12-23-reset-repair.rst
   * - 2026-12-24 top, fifth build, ECO stages
     - vxu
     - ECO (-51.7 after its rerouting), eco_fix, eco_trim and finish, read afresh; sign-off timing and logic pass but for two slew pins
     - +0.9
     - 0.0
     - n/m
     - +3.1
     - 0
     - 0
     - 104,702.5
     - runs/2026-12-24-top-eco.rst
   * - 2026-12-24 top, fifth build, eco_patch
     - vxu
     - eco_patch (two slew buffers, a clock leaf driver to SLVT with 24 setup swaps, their nets routed again) and finish; sign-off parasitics, corners, slack and electrical pass (setup +20.0, hold +3.1)
     - +20.0
     - 0.0
     - n/m
     - +3.1
     - 0
     - 0
     - 104,702.7
     - runs/2026-12-24-top-eco.rst
   * - 2026-12-24 top, fifth build, eco_skew
     - vxu
     - eco_skew (12 SLVT swaps on clock paths, flat falling-edge skew 102.4 to 95.0 ps at SS), finish, views; whole sign-off SIGNOFF PASS (29 checks, 145.2 mW)
     - +20.0
     - 0.0
     - n/m
     - +3.1
     - 0
     - 0
     - 104,702.7
     - runs/2026-12-24-top-eco.rst
