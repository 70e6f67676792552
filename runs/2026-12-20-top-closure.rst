Top closure, 2026-12-20
=======================

Second pass of ``vxu`` past placement, after the detailed routing of the first
pass stopped with 126 markers round the centre column
(runs/2026-12-20-top-backend.rst). The machine's build folder was empty, so
both levels were built again from synthesis. Setup is at SS, hold at SS and
FF, with 5% derates and propagated clocks.

Trials on an early tile view
----------------------------

While the tile was routed, its clock-tree database gave a view (Liberty at
SS, TT and FF, and an abstract with every layer bloated, good enough for
global routing), and the top ran through its clock tree on it with 6 threads.
These figures rest on that view and on placement or global-route parasitics,
so they are estimates.

Floorplan. Both bands were raised until the die is 6:1: the north band from
70 to 112 rows and the south band from 82 to 123 rows, for a die of
1,021.680 x 170.370 um (5.997:1). Placement left no global-routing overflow
with M2 at 21% of its capacity. On the clock-tree database, global routing
left no overflow at any of three settings::

  trial  adjustments                    clock layers  overflow  setup (ps)  hold (ps)
  A      0.3 M2-M3, 0.2 M4-M7           M2 and up            0      -116.7      -75.8
  B      0.5 M2, 0.4 M3, 0.15 M4-M7     M2 and up            0      -106.9      -64.8
  C      0.5 M2, 0.4 M3, 0.15 M4-M7     M4 and up            0       -62.4      -69.8

The first pass needed 0.1 on every layer. The flow now uses the tile's
adjustments (B) and keeps clock nets on M4 and up (C), which the tree's
wire estimate assumes.

Hold with delay cells. The 5% derates of both clock paths ask about 90 ps of
every input from the unit's pins, since port budgets count from the mean
arrival of about 870 ps at SS. The first pass filled that with 8,290 BUFx2.
The kit's delay cells are barred from the flow as slow buffers; freed for
hold repair alone, repair_timing chose HB4xp67 (56 ps at SS for 1.4 times the
area of BUFx2) and inserted 4,218 of them. The stage ended at +3.4 ps of
setup and +7.7 ps of hold with 39,576 cells, against 41,922 before.

Paths across a tile's edge. Flat timing (``make check-flat-timing``) on the
top's clock-tree database and the tile's clock-tree netlist, both with
placement parasitics, missed hold where the top, timing the view, had
repaired it to its 10 ps margin::

  path                launch capture  hold SS (ps)  hold FF (ps)
  gather              tile   top            -44.4           0.1
  fault flags         tile   top            -16.9         -12.3
  byte-active mask    top    tile            62.8          -1.7
  load-write controls top    tile            55.0          -4.6

The view gives each output a single clock-to-output arc, its slowest: for
``gather_data[6]`` the view's arc is 398.4 ps at SS, where the shortest path
in the flat netlist takes 340 ps from the tile's clock pin. The top therefore
reads too much hold slack on every path that a tile launches. The clock tree
stage now puts delay cells on paths from a tile below 60 ps of hold slack and
on paths into a tile below 20 ps, read on the view; on the trial database
that was 925 HB4xp67 in 26 s.

Hold at global route. The clock nets' global routes moved the capture clock
of the register slices behind the top's clock gates by up to 34 ps on one
leaf net, and hold at global route read -69.8 ps. One call of
``repair_timing -hold`` with global-route parasitics ran for over ten minutes
and was stopped. A delay cell at each failing data pin, with every pin's
setup slack read before the first insertion, took hold to -4.2 ps in 709
insertions and 11 minutes for the whole repair at global route. The same
trial left -101.0 ps of setup on the reset pin's path to the ready outputs,
which a further setup repair on a new global route took to +11.5 ps, so the
stage now repairs setup once more after the hold cells, and hold once more
after that.

The tile
--------

The tile was built again with 8 threads through ``make lane-views``:
synthesis 26 s, floorplan 6 s, global placement 100 s, placement 38 s, clock
tree 129 s and routing 41.5 minutes.

  stage                         setup (ps)  hold (ps)  cells
  clock tree, after repair           +1.6       -9.5   29,753
  global route, after repair         +2.9      -14.1   29,754
  routed (extracted)                 +6.1      -17.1   29,754

The ECO put in one hold buffer at a data pin and eight buffers at four scan
inputs, then routed the whole tile again (0 markers), which read -51.0 ps of
setup and +16.4 ps of hold. Its threshold swaps after the new routing then
stopped at once, because ``repair_timing -sequence`` takes ``vt_swap`` and
not the name that the stage gave. With the name corrected, the same call also
sized 19 cells up on the finished routing, which the finish stage stopped on
as overlaps, and it removed the wires of the 533 nets that it touched, which
the sign-off run then found open::

  fail opens: 533 of 28751 nets open: scan_in[0] (hold6223/A on M1 at 1.224 1.422 um
    does not reach port scan_in[0]), ...
  fail SS: 533 of 28747 loaded nets have no or partial parasitics (unrouted or open?)

A trial of routing only the 15 nets that the ECO touched gave the router every
net's guides over the old wires (337,941 markers in its first iteration), and
was stopped. The ECO therefore keeps its whole new routing, and after it swaps
each LVT cell of a failing path for the SLVT cell of the same size with
``swapMaster``, which keeps every wire (checked on one net's DEF before and
after). The tile's ECO was run again from its routed database with that
change.
