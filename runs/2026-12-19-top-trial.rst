Top trial placement, 2026-12-19
===============================

The first placements of ``vxu`` with its 16 tiles as hard macros, through
``make top-place`` with ``constraints/vxu.sdc`` in its flow mode and 6
threads. In runs 1 and 2 that mode left ``scan_en`` and ``scan_mode`` free.
The tiles are timed by the Liberty view of the placed tile from the lane trial
of the same day, with ideal clocks, so every figure here is an estimate.

Floorplan
---------

The tile came out at 59.184 x 105.840 um at 52% starting utilization, 10 um
wider than planned, so the die is 1,028.592 x 143.100 um (7.19:1) rather than
855 x 142 um. The tiles stand in R0 at a pitch of 61.344 um (channels of
2.16 um under placement blockage), with a centre column of 40.2 um between
tiles 7 and 8 (494.208 to 534.384 um). The south band is 82 rows (22.14 um)
and the north band 52 rows (14.04 um). Synthesis gave 22,817 cells of the
top's own and 2,962 um2, with 4,365 flops and 53 clock gates. With 26,524
cells in each tile the unit holds about 447,000 cells, 12% over the estimate
of 400,000. Twelve lanes would give about 340,000, so 16 stays the nearer
count.

Run 1: routability-driven placement
-----------------------------------

Global placement took 17 minutes, most of it in the routability loop, which
reported 65% of its tiles overflowed and reverted to its snapshot more than
once. Global routing then needed all 50 of its extra iterations and left 49
overflows, all on horizontal layers. The stage took 41 minutes.

Run 2: timing-driven placement only
-----------------------------------

Global placement took 4 minutes. Global routing was held to 15 extra
iterations for the estimate and left 569 overflows (M2 299, M4 195, M6 66).
Every one of them lies between x = 430 and 495 um in the south band, where the
gather and scatter buses of tiles 0 to 7 converge on the west side of the
centre column::

  violation type: Horizontal congestion
  comment: capacity:21 usage:23 overflow:2
  bbox = (470.8200, 16.5300) - (471.3900, 17.1000) on Layer -

The stage took 13 minutes.

Timing of run 2 at placement, worst slack by endpoint kind:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst slack (ps)
     - Path
   * - Functional, clk
     - +7.8
     - ``scan_mode`` through the core reset bypass to ``core_rst_n`` of tile 15
   * - Functional, clk, registers
     - +46.1
     - ``u_status.sts_data[5]``
   * - ``scan_en`` of the tiles
     - -258.1
     - from the west pin along the strip to tile 15
   * - SE pins, fclk
     - -482.7
     - ``scan_en`` into ``u_handshake.held_index``
   * - fclk registers
     - -317.7
     - ``scan_mode`` into ``u_ahb.hrdata``

The stage summary gives WNS -482.7 ps and TNS -60,749 ps after setup repair,
and -551.9 ps with global-route parasitics. The misses are all on the scan
controls. ``scan_en`` and ``scan_mode`` carry an input delay on ``clk`` only,
so their paths into ``fclk`` registers are timed as crossings over a 20 ns
common window, and ``scan_en`` is timed at the core period across the whole
strip. Both are static in functional operation, and their timing in the flow
belongs to the constraints.

The census after repair: 31,059 cells (4,448 ties on the scan inputs,
5,569 buffers, 4,365 flops, 53 clock gates), 120 of them SLVT (0.4%), and
3,870 um2 of cells outside the tiles.

Run 3: scan controls held at 0
------------------------------

``constraints/vxu.sdc`` then held ``scan_en`` and ``scan_mode`` at 0 in the
flow mode as well, so placement and setup repair time functional paths only.
Global placement took 98 s and the repair stage 161 s. Setup repair ended at
+33.4 ps with no failing endpoint and no SLVT cell. With global-route
parasitics the worst paths were these::

  u_network.x_shift[62]$_DFFE_PP_/D   -213.6 (VIOLATED)
  sts_valid (output)                   -23.4 (VIOLATED)

The network path starts at ``u_network.w_select[1]``, and one buffered wire
on it takes 357 ps where routing detours round the congestion, ahead of 20
levels of logic. ``sts_valid`` is forced low by ``rst_n``, whose pin is on the
west edge, about 500 um from its output pin over the centre. Global routing
left 108 overflows (M2 42, M4 48, M6 18), now in the north band between x =
440 and 495 um, where the issue and broadcast logic meets the bus to the west
tiles.

Run 4: lower placement density
------------------------------

A target density of 0.35 in place of 0.55 spread the top's cells further
along the bands. It made routing worse (1,137 overflows, most of them in the
north band between x = 450 and 500 um) and the global-route WNS -240.2 ps,
so the density went back to 0.55. A fifth run with 0.55 repeated the figures
of run 3 exactly, in 25 s of synthesis, 21 s of floorplan, 179 s of global
placement and 217 s of repair and reports.

Not done
--------

Relief for the band congestion beside the centre column (a wider centre
column, taller bands, or the buses on M7 over the tiles) was not tried. The
picture of the top shows the tiles only, since its cells are below a pixel at
that width. The top's grid was not checked with
``check_power_grid`` after placement, and no hold, clock tree or routing was
run.
