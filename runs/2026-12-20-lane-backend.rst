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

Not run in these records: the clock tree's slew at the typical corner, and
the IR drop, which the sign-off run of the finished tile measures.
