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

The ECO database was then written from the one that the ECO saves right after
routing, because ``extract_parasitics`` drops the router's patches from the
database in memory, and the first sign-off of the new tile found their absence
(6,777 M2 minimum-area and 1,586 M3 corner-spacing violations, and 16,827 V1
enclosures in the DRC deck). The 163 swaps that the ECO recorded were applied
to that database, as the ECO now does itself, and the tile's abstract is also
written before extraction. The stream-out lost 6 nm of M2 on each of two wires
where the router had left a piece of 9 and 12 nm, which KLayout's DEF reader
joins into the wire it ends; the stream-out now draws every wire of such a net
again from the database (15 wires of 4 nets here).

The tile's whole ``signoff run`` then ended SIGNOFF PASS with 26 checks (runs/signoff.csv)::

  setup/func/SS   +7.1 ps   op_alu_valid to alu_valid_r
  hold/func/FF   +13.7 ps   reset_n to mac_run_w
  hold/shift/FF  +11.8 ps
  port_skew/func/SS  8.2 ps (at most 58.8)    clock skew 23.8 ps, latency 248.9 ps at SS
  ir drop/VDD  0.21% (at most 0.5)            power 8.6 mW, DRC 0 (11,309 stock-rule markers)

The project's checks on the same database: the scan flush passes (4 chains of
451 flops, 579 shift cycles), the SLVT share is 2.2% (624 of 28,598 cells)
and the floorplan check passes at 56.3% of the core in cells.

The top on the finished tile
----------------------------

The top ran with 10 threads on the tile's final views. The view now gives a
tile insertion of 183.5 ps at SS and 109.9 ps at FF, where the tile's own
sign-off measures a mean latency of 248.9 ps at SS with a driver on its clock
pin.

  stage                                   setup (ps)  hold (ps)  cells
  clock tree (237 delay buffers)              -750.5     -923.5  35,187
  constraints read again after the tree        -13.0     -112.7  35,187
  after repair (2,577 HB4 for hold, 362
  on paths across the tiles' edges)             +2.7       +8.4  39,977
  global route                                 -42.6      -49.3  39,977
  after repair (346 delay cells for hold)      -11.1      -15.9  40,356
  setup repair again                           +11.9      -15.9  40,358
  hold again (84 delay cells)                  +11.9       +9.8  40,442

Global routing found no overflow at the tile's adjustments with clock nets on
M4 and up. The stages took 21 s (floorplan), 195 s (global placement), 107 s
(placement) and 844 s (clock tree). Detailed routing's first iteration took
37.5 minutes and ended with 10,839 markers, most of them end-of-line keep-outs
and shorts on M2::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Short                0    681     23    134      8    480     17     71     23    257      7      3
  eolKeepOut           0   3063      0    273      0    583      0     27      0     12      0      0
  Recheck              7   1498      0    871      0    344      0    131      0     67      0      5

The second iteration took 43 minutes and left 1,687 markers, and the next
ones 1,129, 32 and 9. The last 9 stayed through all 64 iterations, and the
stage ended after 117 minutes with them. All lie on M5 at x = 655 um in the
channel beside tile 10, where the top's VDD strap meets the wires from the
tile's scan outputs to their lockup latches::

  violation type: Short
    srcs: net:VDD net:lane_scan_out\[42\]
    bbox = (654.9600, 38.0050) - (654.9840, 38.1050) on Layer M5
  violation type: Metal Spacing
    srcs: net:VDD net:scan_lockup_8_1_out
    bbox = (655.0320, 35.3170) - (655.0560, 35.4170) on Layer M5

With parasitics extracted from this routing, the top read -76.6 ps of setup
and -42.3 ps of hold (``flow/route_report.tcl``). The worst setup paths run
from the held register index of the AHB-Lite crossing (``u_handshake.held_index``)
to the compare registers of the predicate unit, under the crossing's
one-period bound; the worst hold paths run from the load-write registers of
the load control into tile 12, the paths into a tile that flat timing had
already shown short. The ECO, which would repair both and route the top again
(about two hours at this size), was stopped at this stop.

The ECO does not repair router markers, so the next run has to keep the scan
outputs' wires off that strap, for example by placing the lockup latches on
the pin's side of the channel or moving the tile's scan pins clear of the
channel straps. The ECO, finish and sign-off stages of the top did not run to
the end in this pass.

Flat timing on the clock-tree database
--------------------------------------

``make check-flat-timing`` with the top's clock-tree database (placement
parasitics, an estimate) and the finished tile's netlist with the tile
sign-off run's extracted parasitics::

  path                 launch capture  setup SS (ps)  hold SS (ps)  hold FF (ps)
  operation broadcast  top    tile            359.8          40.1         -37.3
  byte-active mask     top    tile            457.0          -7.5         -36.5
  compare bits         tile   top             295.2         127.3          94.9
  fault flags          tile   top             349.8          54.7          66.6
  gather               tile   top             436.3          60.1          66.5
  scatter              top    tile            329.8          11.1         -38.4
  lane enable          top    tile            424.9          65.1          -1.9
  load-write controls  top    tile            377.6         -19.4         -42.8
  core reset           top    tile            874.4          30.3         -11.2

The 60 ps margin on paths from the tiles holds them at 54.7 ps or more. Paths
into the tiles, repaired to 20 ps on the view, miss by up to 42.8 ps at FF
(374 endpoints), because the tile's registers are clocked later than the
view's insertion that the top's tree is balanced to (183.5 ps at SS on the
view, 248.9 ps of mean latency in the tile's sign-off run). The margin for
paths into a tile is now 65 ps; that setting has not run yet. Balancing the
tree to the tile's real insertion is the better cure and is still open. The
one setup miss at SS (-27.0 ps, ``iss_valid`` to a clock gate of the skid
buffer) is a port path, which the flat run times against the mean arrival of
all 33,000 registers instead of the top's own.

``make check-skew`` on the same inputs measured the flat skew::

  corner  all registers  top's own  tiles          port registers
  SS      88.7 ps        59.5 ps    23.8 ps each   67.0 ps
  FF      90.1 ps        84.7 ps    15.4 ps each   77.9 ps

The tiles' registers lie 903 to 932 ps from the ``clk`` pin at SS, later than
the top's (843 to 903 ps), by about the difference between the view's
insertion and the tile's real one.

``make check-regfile`` on the same inputs found every port of every tile
positive, as in the first pass: setup at least +220.8 ps at SS (MAC a) and
hold at least +31.0 ps at FF (load write), with 1,926.3 um2 of cells in the
register slice.
