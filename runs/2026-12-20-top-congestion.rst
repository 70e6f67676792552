Top congestion, 2026-12-20
==========================

Placements of ``vxu`` through ``make top-floorplan top-place-global top-place``
with 6 threads, to remove the global-routing overflow beside the centre column
and the wire detours behind the worst setup path. Timing is at SS with ideal
clocks and the Liberty view of the placed tile, so every figure is an
estimate. "GR" figures use global-route parasitics. Each run was judged at
global routing, which ``flow/place.tcl`` runs after setup repair.

Start
-----

Run 5 of the top trial was the starting point: tiles of 59.184 um, a die of
1,028.592 x 143.100 um, a centre column of 40.2 um, a north band of 52 rows
(14.04 um) and a south band of 82 rows (22.14 um). Placement met setup at
+33.4 ps, global routing left 108 overflows, and the worst path with
global-route parasitics was -213.6 ps::

  M2             1345970        403183           29.95%             2 /  0 / 42
  M4             1286178        365079           28.38%             2 /  0 / 48
  M6              793168        197152           24.86%             1 /  0 / 18

  violation type: Horizontal congestion
    srcs: ... net:iss_op[11] net:iss_op[14] ... net:iss_valid ...
    comment: capacity:25 usage:27 overflow:2
    bbox = (481.6500, 142.5000) - (482.2200, 143.1000) on Layer -

  1    6.9   43.9  357.0  471.4 ^ wire18233/Y (BUFx6f_ASAP7_75t_L)

Every overflow was horizontal and lay in the north band between x = 440 and
495 um, over tile 7 next to the centre column. The nets named there are the
scheduler's ``iss_op`` bits, the masks and operation broadcast, and the
predicate and issue logic. Two causes were found:

- The scheduler pins were spread 20 um beyond each side of the centre column,
  so part of ``iss_op`` entered the band over tiles 7 and 8 and ran along it
  to the skid buffer.
- The top's logic filled the north band from x = 400 to 560 um at the
  placement density (137 to 147 um2 of cells in each 20 um of band, about
  50%), while the centre column was about 35% full in the tile row. A count of
  the placed nets gave 365 that cross x = 440 um with every pin in the north
  band or on the tiles' north edge, where the track table of the
  specification plans about 310 wires for the band.

The 357 ps wire of the worst path was a detour round that congestion. A
global-route trial on the same placement with layer adjustments of 0.35 on
M2, 0.25 on M3 and 0.15 on M4 to M7 left 71 overflows and -110.3 ps, and the
resistance-aware layer assignment of ``global_route`` then made the worst path
worse (-174.3 ps), so neither was a cure.

Changes and findings
--------------------

Run 6 took the new tile views (58.752 um wide), placed the scheduler pins at
every third M5 track centred on the centre column (35 um, as the Pin
placement section of the specification gives, in its order), placed the west
pins in the specification's order at every second M4 track, widened the
centre column to 48 um, and put soft blockages at 20% density over both bands
for 60 um on each side of the column. The placer then stacked the displaced
logic just beyond the blockages, between x = 360 and 430 um, and its wires
to the centre crossed the whole junction. 424 of the 776 overflows lie on
gcells of no capacity over tiles 6 and 7, where the router gave up::

  violation type: Horizontal congestion
    srcs: net:_06420_
    comment: capacity:0 usage:1 overflow:1
    bbox = (452.0100, 53.0100) - (452.5800, 53.5800) on Layer -

Soft blockages at 10% over the whole length of both bands (run 7a) stopped
global placement at an overflow of 0.79 after 3,860 iterations::

  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

Run 7 dropped the blockages and kept the rest. It left 63 overflows at the
same place. The column's north half was about 50% full, while between
y = 40 and 70 um it held 2 to 5% of cells, since nothing there connects to
either end. The worst path with global-route parasitics started at the
request synchronizer of the AHB-Lite crossing, which the placer had put at
x = 89.5 um near the slave, so the synchronized request reached the centre
through three repeaters::

  1   16.3  158.7   74.2  144.7 v _24931_/Y (NOR2x1_ASAP7_75t_L)
  1   21.7   33.1   90.5  235.2 v place15825/Y (BUFx6f_ASAP7_75t_L)
  1   21.1   42.5  117.7  352.9 v place15824/Y (BUFx5_ASAP7_75t_L)
  2   24.1   86.2  114.8  467.6 v place15823/Y (BUFx3_ASAP7_75t_L)
  ...
  -80.2   slack (VIOLATED)   u_pred.compare_alu[28]$_DFF_P_/D

Run 8 added two fixes. The north band grew to 70 rows, which brings the
band's 310 or so wires beside the centre column to 45% of its M4 and M6 tracks
(61% at 52 rows). ``flow/vxu/anchors.tcl`` fixes the request synchronizer and
the acknowledge register at the west side of the centre column, so the long
wire lies on the crossing, which ``set_max_delay`` bounds to one core period.
Global routing then found no overflow and the worst path was -28.9 ps. A
global-route trial on that placement with the flow's default adjustment of
0.25 gave the same result (no overflow, -30.7 ps), so the layer adjustments
were dropped.

Run 9 repeated run 8 at the old 52 rows of north band and left 78 overflows
in the same place, so the taller band is needed. Run 10 repeated run 8 with
the centre column back at 40 um. It routed without overflow at -5.4 ps, so
the wider column was not needed either, since its middle had stayed unused.
Run 10 is the floorplan that the scripts now build.

Results
-------

Runs 6 to 10 used the tile views of 58.752 um. The top's RTL changed during
these runs, so synthesis gave 22,833 cells in run 5, 23,392 in run 6 and
23,606 in runs 7 to 10. Run times are those of global placement and of the
repair stage with its global routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - WNS / TNS placed (ps)
     - WNS / TNS GR (ps)
     - Time (s)
   * - 5
     - start
     - 108
     - +33.4 / 0
     - -213.6 / -3,325
     - 179 + 217
   * - 5, GR only
     - adjustments 0.35, 0.25, 0.15
     - 71
     - +33.4 / 0
     - -110.3 / -1,522
     - 160
   * - 5, GR only
     - as above, resistance-aware
     - 71
     - +33.4 / 0
     - -174.3 / -2,216
     - 149
   * - 6
     - pins, column 48 um, adjustments, soft blockages by the column
     - 776
     - +4.3 / 0
     - -113.6 / -1,245
     - 119 + 143
   * - 7a
     - soft blockages at 10% over the bands
     - not reached
     - not reached
     - not reached
     - 315, diverged
   * - 7
     - run 6 without blockages
     - 63
     - +61.3 / 0
     - -80.2 / -1,024
     - 150 + 125
   * - 8
     - north band 70 rows, crossing anchored
     - 0
     - +17.3 / 0
     - -28.9 / -97
     - 200 + 90
   * - 8, GR only
     - default adjustment 0.25
     - 0
     - +17.3 / 0
     - -30.7 / -114
     - 54
   * - 9
     - run 8, adjustment 0.25, north band 52 rows
     - 78
     - +75.1 / 0
     - -22.3 / -79
     - 168 + 133
   * - 10
     - run 8, adjustment 0.25, column 40 um
     - 0
     - +91.5 / 0
     - -5.4 / -5
     - 147 + 97

Run 10 in figures: 31,420 cells of the top's own after repair (4,748 ties,
4,953 buffers, 4,665 flops, 53 clock gates), none SLVT, 3,957 um2. Global
routing used 26% of M2, 26% of M4, 25% of M6 and 0.3% of M7, and took 72 s::

  M2             1471071        384383           26.13%             0 /  0 /  0
  M4             1411637        364323           25.81%             0 /  0 /  0
  Total          7736683       1240254           16.03%             0 /  0 /  0

The worst path with global-route parasitics is ``u_load_ctrl.l1_active[0]`` to
``u_load_ctrl.ldw_we[58]`` at -5.4 ps. The predicate count into
``u_status.sts_data`` is a path of about 30 gate levels without a long wire,
and it moved from -28.9 ps in run 8 to +29.1 ps in run 10 with the
placement. ``make check-floorplan-top`` passes on the run 10 database.

No run from 5 to 10 had an overflow in the south band, where the gather and
scatter buses of tiles 0 to 7 meet the centre column (the 569 overflows of
trial run 2), so its 82 rows were kept.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
   * - Die
     - 1,021.680 x 147.960, aspect 6.91:1
   * - North band
     - 18.90 (70 rows)
   * - Tile row
     - 105.84
   * - South band
     - 22.14 (82 rows)
   * - Tile
     - 58.752 x 105.840, pitch 60.912
   * - Centre column
     - 40.176 (490.752 to 530.928)

The 6:1 aspect does not hold with the tile as synthesized. At this height a
6:1 die is 887.8 um wide, which leaves tiles of about 50.4 um, so the tile
would start at about 61% utilization instead of the required 52% (3,080 um2
of cells after the scan swap). Keeping the tile, 6:1 needs a height of
170.3 um, 22.3 um more band than this floorplan, or about 22,800 um2 of die
with nothing to place in it. The die, the north band and its track figures
in the Floorplan section of the specification (856 x 142 um, 14 um, 61%) no
longer match this floorplan.

Not done
--------

M7 over the tiles is open to the top and carries 0.3% of its tracks. It was
not a lever here, because every overflow was horizontal and M7 runs
vertically. A region guide for the compact and splice network was not tried:
its gates have no hierarchical names in the flat netlist, and the network sat
in the centre column and the south band without overflow. The pin changes of run 6 were not tried one at a time. No clock
tree, hold repair, detailed routing or power-grid check was run, and the
picture of the top still shows only the tiles.
