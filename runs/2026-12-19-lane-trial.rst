Lane tile trial placement, 2026-12-19
=====================================

The first placements of ``vxu_lane`` from its RTL, through ``make lane-place
lane-views`` with ``constraints/vxu_lane.sdc`` in its flow mode (``scan_en``
free) and 6 threads. Timing is at SS with ideal clocks, before the clock tree.
The RTL changed slightly between runs 2 and 3 (cell area after the scan swap
3,070 and 3,092 um2), so run 3 is not a pure test of its own change.

Run 1: lane-enable flop at the north edge
-----------------------------------------

Synthesis gave 26,241 cells and 2,938 um2, 1,803 flops and 129 clock gates,
with 17,674 cells and 1,960 um2 in the register slice. The tile came out at
58.752 x 105.840 um at 52% of the scan netlist's cell area.

Setup repair left every register-to-register path met and missed only ports::

  lane_on$_DFF_P_ at 29916 103140
  2    1.9   35.7   62.5   62.5 v lane_on$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
  3   20.9   20.7   32.7   95.1 v place6344/Y (BUFx10_ASAP7_75t_SL)
  2    3.9   16.2   62.5  157.6 v rebuffer6414/Y (BUFx6f_ASAP7_75t_SL)
  ...
  1    4.1   19.3   24.3  236.6 ^ output1987/Y (BUFx3_ASAP7_75t_SL)
  -86.8   slack (VIOLATED)      gather_data[27], output delay 991 ps

The lane-enable flop is loaded from ``lane_en`` on the north edge and gates
44 outputs, 40 of them on the south edge (``gather_data``, ``fault_bits``,
``st_strb``). The placer kept it beside its input pin, 103 um from the
outputs, and the wire across the tile cost about 100 ps of the 150 ps that the
gather bus has inside the tile.

Run 2: flop anchored below the middle
-------------------------------------

``flow/vxu_lane/anchors.tcl`` finds the flop by its connection to ``lane_en``
and fixes it at the tile's centre line, 30% of the height from the south edge.
Its input path then kept 41 ps of slack. The gather outputs improved to
-25.9 ps. With parasitics from global routing the multiply-accumulate paths
appeared (``mac_result_m[24]`` at -56.6 ps, ``u_mac.term[63]`` at -40.2 ps),
which the placement estimate had shown at +2 ps.

Run 3: setup margin in repair
-----------------------------

``repair_timing`` got a setup margin of 40 ps to cover the step from the
placement estimate to routed wires. The MAC paths then stood at -11.1 ps with
global-route parasitics, and the gather outputs at -19.9 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS placed (ps)
     - TNS placed (ps)
     - WNS global route (ps)
     - TNS global route (ps)
     - SLVT
   * - 1
     - none
     - -86.8
     - -2,636
     - -80.3
     - -3,276
     - not counted
   * - 2
     - lane-enable flop anchored
     - -25.9
     - -713
     - -56.6
     - -2,041
     - 0.4%
   * - 3
     - 40 ps setup margin
     - -19.9
     - -526
     - -28.8
     - -719
     - 0.7%
   * - 4
     - signal routing from M2 in the floorplan
     - -25.5
     - -652
     - -35.3
     - -957
     - 0.7%

Run 3 in figures: 28,338 cells after placement, of them 1,807 tie cells on
the scan inputs, 2,492 buffers, 1,803 scan flops and 129 clock gates. The
register slice holds 17,261 cells and 1,971 um2. Cell area is 3,184 um2 in a
core of 5,974 um2 (53.3%). Global routing on M2 to M6 found no overflow (M2
45%, M3 59%, M5 24%). Synthesis took 22 s, the floorplan 7 s, placement with
its reports 211 s and the views 6 s.

Placement was then split into a global stage (``make lane-place-global``,
which also fails on constraints that match nothing, unconstrained endpoints
and unconnected supply pins) and a repair stage. The repeated run gave the
same figures to the picosecond, in 170 s and 57 s. Each of its checks was
seen to fail once on a copy of the floorplan with a bad input::

  global place: constraints do not fit the design: Warning: There are 2154 unconstrained endpoints.
  global place: constraints do not fit the design: [WARNING STA-0366] port 'no_such_port' not found.
  global place: 1 supply pins without a net

Run 4 is the last rebuild of the day. The floorplan now sets signal routing
from M2, as placement already did, and global placement reads that setting,
so the result moved by a few picoseconds: 28,394 cells, 208 of them SLVT
(0.7%), 3,189 um2 of cells (53.4%). The worst paths are of the same kinds,
``gather_data[2]`` at -25.5 ps placed and -35.3 ps with global-route
parasitics, and ``mac_result_m[30]`` at -13.7 ps with global-route parasitics.

Remaining miss
--------------

The gather outputs miss the tile budget by 20 to 35 ps, and no placement can
close them. The path is the lane-enable flop (63 ps to QN), a buffer tree to
its 44 loads, the gating gate (22 ps) and the port buffer (24 ps), so it needs
about 154 ps of the 150 ps even with the flop beside its loads and no wire. A
copy of the flop at the south edge would move the miss to its input, which
has the same 150 ps from the north pin. The RTL has to take the gating off
this path, for example with a second enable register beside the south pins
loaded from the first, which forces the outputs one cycle later, or the
gather budget has to change.

Runs 5 and 6, 2026-12-20: a lane-enable flop at each edge
----------------------------------------------------------

The RTL now has two lane-enable flops, each in its own instance of
``vxu_lane_enable``, which synthesis keeps as a hierarchy: a plain duplicate
register was merged back into one flop by synthesis, even with a keep
attribute on its wire or on its process. ``flow/vxu_lane/anchors.tcl`` fixes
the north copy at 85% of the tile height, beside the root clock gate, and the
south copy at 8%, beside the south pins. The input of the south copy, 97 um
from the ``lane_en`` pin, met its 150 ps. Run 5 still missed on the gating
itself::

  u_enable_south/lane_on$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   69.4
  ... two inverters, two BUFx12f to 40 loads ...           147.4
  _11497_/Y (NOR2x2_ASAP7_75t_SL)                          163.6
  output1995/Y (BUFx6f_ASAP7_75t_SL)                       183.5
  -34.0   slack (VIOLATED)      gather_data[4], 150 ps inside the tile

The wire is negligible here: the flop, a fanout of 40, the gate and the port
buffer need about 180 ps. The gather bus is launched in the tile like the
compare bits and fault flags, for which the plan review set a split of 650 ps
at the top and 200 ps in the tile. Run 6 gives the gather bus that split; its
top side used 442 ps at placement, against 650 ps. The tile then placed at
+22.8 ps (TNS 0) and shows -14.1 ps with global-route parasitics, on
``mac_result_m[28]``, the accumulate stage of the MAC.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS placed (ps)
     - TNS placed (ps)
     - WNS global route (ps)
     - TNS global route (ps)
   * - 5
     - second lane-enable flop at the south edge
     - -25.6
     - -645
     - -34.0
     - -874
   * - 6
     - gather budget 200 ps in the tile
     - +22.8
     - 0
     - -14.1
     - -79

Run 6 in figures: 27,458 cells after placement (1,808 scan ties, 1,763
buffers, 1,804 flops, 129 clock gates), 198 SLVT (0.7%), 3,115 um2 of cells
in a core of 5,929 um2 (52.5%), and 17,247 cells and 1,970 um2 in the register
slice.

Not done
--------

An inclusive region for each register byte, to hold the slice in four byte
columns, stopped global placement::

  [ERROR GPL-0301] Utilization inf % exceeds 100%.

The placer treats every region as a fence for the cells outside it, and the
four columns covered the core. The byte columns are left to the placer. In
the placed tile bytes 0 and 1 form columns at the west, while bytes 2 and 3
share the east half one above the other. Hold, clock tree and routing were
not run.
