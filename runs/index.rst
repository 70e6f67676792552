Runs
====

One row per run that decided something. Timing is at SS with 5% derates and
the specification's uncertainty, with ideal clocks, since no clock tree has
been built yet. "GR" figures use global-route parasitics. Top figures time the
tiles by the Liberty view of the placed tile, so they are estimates. Hold,
DRC and IR drop are not measured before routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - WNS GR (ps)
     - Overflow
     - Cell area (um2)
     - Record
   * - 2026-12-19 lane 1
     - vxu_lane
     - global route (estimate)
     - -86.8
     - -2,636
     - -80.3
     - 0
     - 3,197
     - runs/2026-12-19-lane-trial.rst
   * - 2026-12-19 lane 2
     - vxu_lane
     - global route (estimate)
     - -25.9
     - -713
     - -56.6
     - 0
     - 3,214
     - runs/2026-12-19-lane-trial.rst
   * - 2026-12-19 lane 3
     - vxu_lane
     - global route (estimate)
     - -19.9
     - -526
     - -28.8
     - 0
     - 3,218
     - runs/2026-12-19-lane-trial.rst
   * - 2026-12-19 lane 4
     - vxu_lane
     - global route (estimate)
     - -25.5
     - -652
     - -35.3
     - 0
     - 3,189
     - runs/2026-12-19-lane-trial.rst
   * - 2026-12-20 lane 5
     - vxu_lane
     - global route (estimate)
     - -25.6
     - -645
     - -34.0
     - 0
     - 3,149
     - runs/2026-12-19-lane-trial.rst
   * - 2026-12-20 lane 6
     - vxu_lane
     - global route (estimate)
     - +22.8
     - 0
     - -14.1
     - 0
     - 3,150
     - runs/2026-12-19-lane-trial.rst
   * - 2026-12-19 top 1
     - vxu
     - global route (estimate)
     - n/a
     - n/a
     - n/a
     - 49
     - n/a
     - runs/2026-12-19-top-trial.rst
   * - 2026-12-19 top 2
     - vxu
     - global route (estimate)
     - -482.7
     - -60,749
     - -551.9
     - 569
     - 3,870
     - runs/2026-12-19-top-trial.rst
   * - 2026-12-20 top 3
     - vxu
     - global route (estimate)
     - +33.4
     - 0
     - -213.6
     - 108
     - 3,870
     - runs/2026-12-19-top-trial.rst
   * - 2026-12-20 top 4
     - vxu
     - global route (estimate)
     - n/a
     - n/a
     - -240.2
     - 1,137
     - n/a
     - runs/2026-12-19-top-trial.rst
   * - 2026-12-20 top 6
     - vxu
     - global route (estimate)
     - +4.3
     - 0
     - -113.6
     - 776
     - n/a
     - runs/2026-12-20-top-congestion.rst
   * - 2026-12-20 top 7
     - vxu
     - global route (estimate)
     - +61.3
     - 0
     - -80.2
     - 63
     - n/a
     - runs/2026-12-20-top-congestion.rst
   * - 2026-12-20 top 8
     - vxu
     - global route (estimate)
     - +17.3
     - 0
     - -28.9
     - 0
     - n/a
     - runs/2026-12-20-top-congestion.rst
   * - 2026-12-20 top 9
     - vxu
     - global route (estimate)
     - +75.1
     - 0
     - -22.3
     - 78
     - n/a
     - runs/2026-12-20-top-congestion.rst
   * - 2026-12-20 top 10
     - vxu
     - global route (estimate)
     - +91.5
     - 0
     - -5.4
     - 0
     - n/a
     - runs/2026-12-20-top-congestion.rst
