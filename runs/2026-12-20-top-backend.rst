Top back end, 2026-12-20
========================

First runs of ``vxu`` past placement, on the finished tile's views (lane run 9
after its ECO): ``make top-route`` with 8 threads through the clock tree, then
the routing, ECO and finish scripts with the Makefile's commands. Setup is at
SS, hold at SS and FF, with 5% derates and propagated clocks.

Placement
---------

The first placement with the stitched chains missed setup by 264 ps on the
scan inputs: ``scan_in[12]`` ran 700 um from the west edge to tile 12 as one
unbuffered wire (3,844 ps of slew at the tile pin), since no limit of the
tile's view binds there. Placement now caps wire length at 150 um, and met
setup by +15.7 ps (-98.6 ps with global-route parasitics).

Clock tree
----------

``flow/vxu/clock.tcl`` built the trunk and the balanced tree, and the tree
builder completed the leaves. After the constraints were read again with the
tree built, setup was -35.2 ps and hold -114.8 ps. Hold repair inserted 8,290
buffers, most of them on inputs from the unit's pins (``ld_data`` alone has
512), whose delays count from the mean arrival of about 873 ps at SS with no
common-path credit, so the 5% derates of both clock paths fall on them. The
stage ended at setup +2.6 ps and hold +7.3 ps with placement parasitics, and
41,922 cells. From the same database, ``scripts/top_clock_report.tcl`` gave
these arrivals, with each tile's registers at its pin plus the insertion of
its view (placement parasitics, an estimate):

.. list-table::
   :header-rows: 1

   * - Corner
     - Tile pins
     - Lead of the pins on the top's mean (view insertion)
     - Top registers, mean and spread
     - Flat skew
   * - SS
     - 662 to 667 ps
     - 206 to 211 ps (about 183 ps)
     - 873 ps, 63 ps
     - 70.6 ps
   * - FF
     - 468 to 473 ps
     - 86 to 90 ps (99 to 121 ps)
     - 559 ps, 56 ps
     - 57.8 ps

Global routing
--------------

With the tile's layer adjustments (0.5 on M2, 0.4 on M3) global routing still
overflowed after 30 extra iterations and began to drop the clock nets'
non-default rule. A five-iteration trial on the clock-tree database placed
the overflow round the centre column and in the north band beside it
(x = 400 to 600 um), most of it vertical on M3::

  M2   1461210   480485   32.88%   7 / 0 / 109
  M3   1799702   266516   14.81%   0 / 5 / 771
  M4   1404287   412834   29.40%   3 / 0 /  55

With clock nets allowed on M2 and M3 and without the double spacing the same
trial left 282 overflows, and the stage itself left 64 at an adjustment of
0.2 on M2 to M4, all in the north band at x = 450 to 500 um. At 0.1 on every
layer it routed without overflow, at -130.2 ps of setup and -60.0 ps of hold.

Hold repair with global-route parasitics then took over 20 minutes for each
call of ``repair_timing -hold``, and a buffer at a data pin whose setup slack
was read first took minutes each, so the top buffers only its scan inputs at
this stage: 933, 354 and 170 buffers in three rounds. The stage then read
-84.0 ps of setup and -25.7 ps of hold at global route.

Detailed routing
----------------

The first detailed routing stopped at pin access::

  [ERROR DRT-0073] No access point for gen_lane\[0\].u_lane/scan_en (vxu_lane).

The tile's abstract, written with ``-bloat_occupied_layers``, covered every
layer from M1 to M6 with one obstruction over the whole tile, so the pins on
the tile's edge lay inside it. The views are now written with the tile's own
shapes as obstructions (4,227 lines of obstruction in place of one
rectangle per layer), and the top was placed again from its floorplan on
them. Placement and the clock tree gave the same figures as before, global
routing again ended without overflow (-76.4 ps of setup, -53.2 ps of hold),
and after setup repair and the scan-input buffers (936, 267 and 121) the
stage read +2.5 ps of setup and -30.4 ps of hold at global route. Pin access
then passed.

The first iteration of detailed routing took 28.7 minutes with 8 threads and
ended with 18,853 markers, most of them on M2, where global routing at an
adjustment of 0.1 had filled the tracks::

  Viol/Layer     M2     M3     M4
  EOL          1136    278    232
  Short        2543    584    803
  eolKeepOut   5082    939   1141

The later iterations were faster, and the markers fell to 4,620, 3,942, 411,
146, 134, 131 and 126 in the next seven iterations (1 hour 19 minutes in all),
after which each iteration removed only a few. The routing had not ended when
this pass closed, so no routed top, GDS or sign-off run of the top exists
yet. The cause is the density round the
centre column once the clock tree's hold buffers are in: global routing met
the overflow only by handing the detailed router nearly every M2 track. The
next run has to relieve that region at placement (a wider north band or
centre column, or a lower density there) and keep the adjustments near 0.25.
A lower clock latency at the top would also cut the 8,290 hold buffers, most of
which the 5% derates of an 873 ps tree put on the unit's input ports.

Flat skew could not be measured on this database either: the top's clock
buffers and their output nets had the same names (310 of them), which makes
node names in a parasitics file ambiguous, and the skew script stopped on the
reader's warnings, as it should::

  Warning 1652: parasitics/SS.spef line 438101, pin clk_centre:3 not found.

``flow/vxu/clock.tcl`` now names each buffer after its net with ``_buf``
appended.

Flat skew at the clock tree
---------------------------

A clock-tree run with the renamed buffers gave the same figures, and
``make check-skew`` then read its netlist with placement-estimated
parasitics, and the routed tile's netlist with the tile sign-off run's
extracted parasitics on all 16 instances (an estimate, since the top is not
routed)::

  level                    sinks    min ps    max ps spread ps
  vxu                       4627     839.6     937.0      97.4
  gen_lane[0].u_lane        1804     903.4     927.1      23.8
  gen_lane[15].u_lane       1804     898.3     922.1      23.8
  port registers            1574     864.6     914.2      49.6
  all                      33491     839.6     937.0      97.4
  skew 97.4 ps, port registers 49.6 ps, limit 100 ps

At FF the skew was 83.7 ps and the port registers' spread 63.9 ps. The tiles
sit inside the top's own spread, which alone almost fills the 100 ps, so the
top's register trees are where skew must come from next.

Flat timing and the register-file table at the clock tree
---------------------------------------------------------

On the same inputs (an estimate, with the top unrouted), ``make
check-flat-timing`` met setup at FF and missed it by 3.5 ps at SS on four
top paths, and missed hold across the levels, by up to 17.0 ps at SS and
42.4 ps at FF. Setup on every cross-level row is met with 149 to 816 ps to
spare at SS; at FF the rows launched by top registers miss hold::

  path                 launch capture  setup ps   hold ps   (FF)
  operation broadcast  top    tile        661.2      -9.0
  byte-active mask     top    tile        750.4     -38.1
  scatter              top    tile        682.7     -30.2
  load-write controls  top    tile        698.9     -42.4
  core reset           top    tile        987.7     -27.5

The top's clock reaches these launching registers earlier than the tiles'
registers by more than the 30 ps minimum the tile's constraints assume, and
the top's tree targets the insertion of the tile's view, which is written
without a driver on the clock pin. The top's hold repair sees these paths
only through the view's hold arcs, so the next top run has to pad them at the
top side, and the balance target should take the tile's insertion behind a
real driver.

``make check-regfile`` passed on every tile and port at both corners. The
worst slacks are the same in all 16 tiles, since each tile's own paths are
timed with its own extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup (port)
     - Worst hold (port)
     - Register slice cell area
   * - SS
     - +220.8 ps (MAC a)
     - +72.6 ps (load write)
     - 1,926.3 um2
   * - FF
     - +587.4 ps (MAC b)
     - +31.0 ps (load write)
     - 1,926.3 um2
