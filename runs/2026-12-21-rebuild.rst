Both levels built again from the committed files
=================================================

The build folder of the earlier runs did not survive the change of machine,
so both levels are built again from the committed files with the Makefile's
commands: ``make lane-final lane-views THREADS=8`` (the top's synthesis beside
it with 4 threads), then ``make top-final THREADS=12``. The machine has 15
cores of an Intel Xeon at 2.0 GHz.

Tile
----

Stage times (wall clock, 8 threads): synthesis 36 s, floorplan 11 s, global
placement 224 s, placement 87 s, clock tree 234 s, routing 5,253 s, ECO
4,598 s, ``eco_fix`` 45 s, finish 20 s, the three timing views 23 to 28 s
each. Detailed routing took 82 min (5,305 markers to none in seven
iterations) where the recorded tile run took 23.6 min with 8 threads, and the
ECO's full rerouting 73 min.

Figures of the flow (SS setup, SS and FF hold, the flow's mode):

- Routed, extracted: setup +6.1 ps, hold -17.1 ps, as in the recorded run.
- After the ECO's hold cells and its full rerouting: setup -36.8 ps, hold
  +13.9 ps; 26 threshold swaps, then none left to make: setup -16.9 ps
  (TNS -36.1 ps on 4 endpoints), hold +7.1 ps. All four failing endpoints
  are scan inputs (``st_data_reg[4]`` -16.9 ps, ``load_l0[10]`` -8.5,
  ``scatter_vd[1]`` -8.5, ``load_l2[23]`` -2.3), which the flow's mode times
  at the functional period with ``scan_en`` free; the sign-off times them in
  ``shift`` at 10,000 ps and sets them false in ``func``.
- ``eco_fix``: no hold, slew or capacitance miss, nothing to do. Its copy of
  the ECO's database kept the source's date, so the next ``make`` ran the
  stage again; the copy is now dated when it is written (commit 0174e48),
  and the stage was run once more with ``make lane-eco-fix`` (same database,
  70 s).
- The SS view gives clock tree paths of 165.8 to 201.1 ps and the FF view
  99.1 to 120.8 ps, as the recorded tile's SS view did (165.8 to 201.1 ps).

Tile sign-off
-------------

``signoff run signoff/vxu_lane.toml -j 3 --record`` on the rebuilt tile
(2,974 s beside the top's stages) ends SIGNOFF PASS, 26 checks passed; the
figures went to ``runs/signoff.csv``:

- Setup +5.4 ps at SS in func (``scat_data[3]`` into ``scatter_data[3]``;
  the recorded run +7.1 ps), +46.8 ps at TT and +66.2 ps at FF; in shift
  +8,811 ps at SS on the scan input of ``st_data_reg[4]``, the endpoint that
  the flow's mode reads at -16.9 ps.
- Hold +19.8, +18.6 and +15.9 ps at SS, TT and FF in func; in shift +19.8,
  +12.6 and +7.0 ps (recorded: +11.8 ps at FF in shift), the last on the
  scan input of ``load_l2[23]`` from ``scan_in[3]``.
- Power 8.59 mW on the bench workload (recorded 8.61 mW), cell area
  3,340.2 um2, wire 155,971 um; IR drop, DRC (the deck clean on the 36
  windows that it drew; 11,280 markers in stock-block rules, not judged),
  LVS, equivalence, gate-level simulation and mutants (the same four
  survivors) pass.

Top on the first views
----------------------

Stage times (12 threads): synthesis 49 s (4 threads), floorplan 69 s, global
placement 420 s, placement 173 s, clock tree 1,133 s.

- Placement: setup +48.3 ps on placement estimates, -3.8 ps on global-route
  estimates, hold +12.8 ps, 33,990 cells.
- Clock tree: the tile pins at 795.4 ps and the top's registers at 1,089.4
  ps against 1,088.8 ps, summed over SS and FF, with 183 delay buffers
  (pass 15: 189); 269 nets of the designed structure at double spacing.
  After the timing repair setup +14.8 ps and hold +8.8 ps, 40,247 cells
  (pass 15 with the current scripts: 40,405).

The routing stage started at 16:31 UTC and was stopped at 17:35, when the
tile's views were found to be timed without wires (below).

Tile views without wires
------------------------

The tile's sign-off run times the port registers' clock at 254.8 ps at the
latest and 246.1 ps on average at SS (its port-skew item, with the tile's
constraints' driving cell at ``clk``), where the SS view gave clock tree
paths of 165.8 to 201.1 ps and the flat skew check on top pass 15 read the
tile's registers 232.0 to 259.2 ps behind the pin. Analysis sessions on the
rebuilt tile's final database (outside the flow; the scripts are not
committed), the midpoint of early and late arrival at its 1,804 register
clock pins at SS:

- extracted as ``flow/views.tcl`` did, from an ideal edge at the pin:
  172.3 to 198.2 ps; with 20 to 160 ps of input transition at the pin,
  178.1 to 221.3 ps at most, so the pin's slew does not make the gap;
- with the constraints' driving cell at the pin: 184.8 to 210.7 ps;
- the same with the sign-off's SS parasitics read from their file: 237.8 to
  256.8 ps. The sign-off's file and the flow's extraction written to a file
  hold the same values (they differ only in the hierarchy divider), and
  setting the kit's via resistance on the cut layers before extraction
  changed no value in the file;
- the flow's extraction written to a file and read back: 237.8 to 256.8 ps.

The timer takes OpenRCX's extraction only through a parasitics file, and
``flow/views.tcl`` wrote the views after extracting without reading it back,
so every arc of the tile's views was timed without wires. The views now read
the file back (commit f5ae1ac): the rebuilt tile's clock tree paths are
208.7 to 243.0 ps at SS, 156.5 to 180.5 ps at TT and 126.8 to 146.9 ps at FF
(99.1 to 120.8 ps before). The ECO stages and the routing report already
read their extraction back. This is the gap that the top's clock balance
(``eco_tile_clock_paths_ps``) and its hold margins on paths into and out of
the tiles (``tile_hold_margins_ps``, ``eco_fix_tile_hold_margin_ps``) were
set against; they are kept for the next build and are to be set again from
a flat check on it.

Top on the new views
--------------------

The top's routing stage on the earlier views was stopped, and the top ran
again from its floorplan (``make top-final THREADS=12``, started 17:36 UTC):
floorplan 48 s, global placement 393 s, placement 198 s, clock tree 1,176 s.

- Placement: setup +33.5 ps on placement estimates (+48.3 ps on the first
  views), -50.8 ps on global-route estimates (-3.8 ps), hold +12.9 ps.
- Clock tree: the views' clock tree paths of 208.7 to 243.0 ps at SS and
  126.8 to 146.9 ps at FF; the tile pins at 812.4 ps and the top's registers
  at 1,177.3 ps against 1,175.1 ps, summed over SS and FF, with 210 delay
  buffers (183 on the first views); 296 nets of the designed structure.
  After the constraints were read again setup -98.9 ps and hold -105.7 ps;
  after the timing repair setup +3.0 ps (+14.8 ps) and hold +8.2 ps
  (+8.8 ps), 40,392 cells (40,247). The worst setup paths run from the
  ``rst_n`` port to the tile reset registers of tiles 15 and 14 (+3.0 and
  +4.8 ps), then to tile 13's (+23.9 ps).
- The routing stage started at 18:09 UTC; this record was written before it
  ended, and the stop of the session ends it. On global-route estimates it
  read setup -137.9 ps and hold -42.7 ps, then -45.8 and -20.7 ps after its
  repair, +10.7 ps setup after the second setup repair, and setup -9.6 ps
  with hold -13.6 ps after the hold repair that follows it, 41,023 cells (on
  the first views the same steps ended at setup +4.9 ps and hold -8.0 ps).
  The stage's third repair and detailed routing had not run.

Routing on the new views
------------------------

The stage ran again from ``build/vxu/cts.odb`` in the next session
(``make top-final THREADS=12``, started 18:48 UTC) and repeated the figures
above at every step of global routing and its repairs (setup -9.6 ps, hold
-13.6 ps, 41,023 cells at global-route estimates). Global routing left no
overflow on any layer (M2 23.5%, M4 20.6% of the resources used). Antenna
repair found no violation before or after detailed routing.

Detailed routing took 3 h 32 min with 12 threads; the markers after each
iteration and its time:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - markers
     - 12,558
     - 1,815
     - 1,347
     - 31
     - 3
     - 1
     - 0
   * - minutes
     - 85.6
     - 92.2
     - 18.4
     - 8.8
     - 1.6
     - 0.6
     - 5.1

The stage took 13,941 s in all and wrote ``build/vxu/route.odb`` with no
router marker. Its picture (``flow/image.tcl`` at ``STAGE=route``, reduced to
16 colours) is ``runs/vxu_route_rebuild.png``: wires on M4 to M7, the tiles'
own shapes in the middle row. The ECO stages' settings had moved out of
``flow/vxu/backend.tcl`` meanwhile (runs/2026-12-21-early-views.rst), so the
clock-tree and routing stamps were written again by hand and the two
databases marked current, as that record says. The ECO started from it at
22:48 UTC with 14 threads.

ECO on the new views
--------------------

The ECO (``make top-final THREADS=14`` from ``build/vxu/route.odb``, started
22:48 UTC) read the tiles' early views for hold
(runs/2026-12-21-early-views.rst). Its figures before the rerouting, from
``build/vxu/logs/eco.log``:

- On the extracted wires of the routing: setup -28.2 ps, hold -66.9 ps, 49
  slew and capacitance violations, 41,023 cells.
- Clock: 9 nets with sinks over 60 ps of slew at SS got 20 buffers. The flat
  arrivals of ``clk`` (tile registers at the pins' arrival plus 232.0 to
  259.2 ps) spread from 666.0 to 802.2 ps at SS (136.1 ps); the first
  balance put in 7 delay buffers (setup -6.2 ps, hold -73.3 ps), and the
  second, from 710.4 to 798.9 ps (88.5 ps), 2 more.
- ``repair_design`` resized 6 cells and put in 97 buffers for 99 slew
  violations: setup +6.7 ps, hold -73.1 ps, 41,149 cells.
- 22 tile inputs under 35 ps of hold on the views got a delay cell, and 188
  endpoints under 10 ps a hold buffer; 210 new cells were legalized.

Every wire was then removed and the top routed again; the session's stop
ends that routing if it has not finished (about 3.5 hours at the routing
stage's pace).

Next
----

- The ECO, ``eco_fix``, finish, and the whole sign-off and the own checks of
  the top on the rebuilt tile.
- Set the ECO's tile clock offsets (``eco_tile_clock_paths_ps``) again from
  the flat checks on that build.
