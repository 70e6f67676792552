Tile back end, 2026-12-20
=========================

First runs of ``vxu_lane`` past placement, through ``make lane-route`` and
``make lane-eco`` (clock tree, global and detailed routing, ECO), with 6 or 8
threads. Timing is at SS for setup and at SS and FF for hold, with 5% derates
and propagated clocks. "Routed" figures use parasitics extracted by OpenRCX
with the kit's rules; the others use placement or global-route estimates.

Run 7: clock tree, hold at the lane-enable flops
------------------------------------------------

The stock tree on M5 (``set_wire_rc -clock -layer M5``, BUFx4, BUFx8 and
BUFx12f) gave an insertion of about 275 ps at SS, with the register-slice
flops behind two clock gates and the lane-enable flops on the ungated branch
balanced to them by 12 delay buffers. One call of ``repair_timing -hold`` left
161 endpoints and stopped at the lane-enable flop::

  0 |  0 |  0 |  0 | +0.0% | -40.368 | -5067.902 | u_enable_north/lane_on$_DFF_P_/D
  final |  0 |  0 |  0 | +0.7% | -40.368 | -1248.743 | u_enable_north/lane_on$_DFF_P_/D
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

A second call in a fresh session repaired most of the rest, so the clock-tree
stage now repeats the repair while the total hold slack improves, and then
puts a buffer at each remaining data pin whose setup slack can pay for it
(``flow/hold_fix.tcl``). The enable flop's input had 29 ps of setup slack
against a hold miss of 13 ps at SS: its port delay counts from the mean clock
arrival, and 5% of a 275 ps tree on each side leaves little window at an
input with a minimum delay of 0 ps.

Run 8: first routed tile, no scan chains
----------------------------------------

Global routing left no overflow, and detailed routing went from 6,530 markers
to none in seven iterations (27.5 minutes with 6 threads). Layer use at global
routing showed most wire on M2 and M3, which also held most markers::

  M2   158697   70768   44.59%
  M3   213467  129657   60.74%
  M4   163629   14339    8.76%
  M5   157530   43771   27.79%
  M6   100030      60    0.06%

With extracted parasitics setup was met by 8.0 ps, and hold missed by up to
15.4 ps at FF on 115 input registers (``scatter_data``, ``mask_*``,
``alu_code_r``). A trial of the ECO stage on this database could buffer only
3 of them, because the others had under 25 ps of setup slack: the 150 ps that
the tile keeps behind those inputs does not hold both edges at a minimum delay
of 0 ps. Inputs that a top register launches now have a minimum delay of 30 ps,
as the specification's tile port budgets explain. The same trial showed that
a fresh session has no guides of the first routing, so ``detailed_route``
laid every net again over its old wires (522,332 markers at 60%); the ECO
stage now removes the signal wires and routes the locked placement anew.
``signoff run --only drc,lvs`` passed on this database after the finish stage.

Run 9: chains stitched, scan pins at the south end
--------------------------------------------------

The chains were stitched by location after global placement (4 chains of 451
flops), the scan pins moved to the south end of the west edge, the hold margin
of the clock-tree stage rose from 10 to 25 ps, and the global router's layer
adjustments became 0.5 on M2, 0.4 on M3 and 0.15 on M4 to M6. Hold repair at
the tree inserted 2,110 buffers, mostly between a flop's output and the next
flop's scan input. Layer use moved up::

  M2   105323   56493   53.64%
  M3   163593  108687   66.44%
  M4   182569   35314   19.34%
  M5   176116   66692   37.87%
  M6   114166     126    0.11%

Detailed routing went from 5,305 markers to none in seven iterations (34
minutes with 8 threads). With extracted parasitics setup was met by 6.1 ps
and four scan inputs missed hold by up to 15.4 ps at FF. The flow times scan
inputs at the functional period, so their setup slack was too small for the
hold buffers of the clock-tree stage; the ECO stage buffers scan inputs
without that limit, since they carry data only in shift, at 10 ns.

.. list-table::
   :header-rows: 1

   * - Stage (run 9)
     - WNS (ps)
     - Hold (ps)
     - Cells
     - Cell area (um2)
   * - Placement, global route estimate
     - -10.7
     - 10.2
     - 27,137
     - 3,093.0
   * - Clock tree, after repair
     - 1.6
     - -9.5
     - 29,753
     - 3,372.1
   * - Global route, after repair
     - 2.9
     - -14.1
     - 29,754
     - 3,373.0
   * - Detailed route, extracted
     - 6.1
     - -15.4
     - 29,754
     - 3,373.0

ECO and sign-off of run 9
-------------------------

The ECO stage put two BUFx2 cells before each of the four scan inputs and one
hold buffer elsewhere, locked every other cell, and routed the tile again
(5,291 markers to none in eight iterations, 23.6 minutes with 8 threads).
With extracted parasitics hold rose from -17.1 to +16.4 ps, and setup fell
from +6.1 to -9.8 ps on input registers whose wires the new routing changed.
The flow times scan inputs at the functional period, where the second buffer
put them 51 ps short; they carry data only in shift.

The whole ``signoff run signoff/vxu_lane.toml`` on the finished tile then
failed setup at SS in func on the same four scan inputs (-44.1 ps), because
the timer does not apply the scan enable that conditions the ``SI`` checks in
the Liberty, and on ``alu_code_r[0]`` (-2.9 ps). The ``func`` constraints now
leave out the paths to the scan inputs, which ``shift`` times, and the second
run ended SIGNOFF OPEN with 25 checks passed::

  fail setup/func/SS: -0.002852 ns (at least 0), op_alu_code[0] to alu_code_r[0]$_DFF_P_/D;
       1 of 1933 endpoints miss, by 0.002852 ns in all
  SIGNOFF OPEN vxu_lane (not signed off): 25 passed; open: slack

.. list-table::
   :header-rows: 1

   * - Figure (tile sign-off run, recorded in runs/signoff.csv)
     - Value
   * - Setup at SS, TT, FF (func)
     - -2.9, +39.6, +62.5 ps
   * - Hold at SS, TT, FF
     - +21.0, +20.6, +16.4 ps
   * - Clock latency at SS, skew, port-register spread
     - 249 ps, 23.8 ps, 8.3 ps
   * - Clock-pin slew at TT
     - 35.7 ps
   * - Static IR drop
     - 0.21% (1.5 mV)
   * - Power on the bench workload
     - 8.6 mW, 1.1 mW of it in the clock tree
   * - Placed cells, cell area, utilization
     - 28,598, 3,339.7 um2, 56.9%
   * - DRC, LVS
     - 0 violations (11,309 markers in rules that stock blocks break), clean

The project's own checks on the finished tile pass: the scan flush
(4 chains of 451 flops, 579 shift cycles), the SLVT share (1.6%), the
floorplan and chain check (56.3% of the core in cells) and the four-state
reset check.

The ECO stage does not yet follow its new routing with threshold swaps,
which would recover the 2.9 ps without touching a wire.
