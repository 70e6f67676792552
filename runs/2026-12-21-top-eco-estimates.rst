Top: ECO on pass 15 again, with the changed nets estimated
============================================================

This record follows runs/2026-12-21-top-eco.rst. The ECO ran again on top
pass 15's routed database after the causes that record found were fixed:
the nets that the ECO changes are now timed on placement estimates instead
of without wires, and the clock balance reads its arrivals in two passes.

Causes read before the run
--------------------------

Analysis and trial sessions in OpenROAD on a copy of pass 15's routed
database with the parasitics that the earlier ECO extracted from it (outside
the flow; the scripts are not committed):

Nets without wires
  OpenSTA drops a net's extracted parasitics when its pins change, and the
  resizer estimates a changed net only when the session holds estimated
  parasitics. The ECO read the extraction alone, so each net that it
  changed was timed without wires, and the balance read the leaves that those buffers
  split as early, which came out latest after the rerouting.

Estimate against extraction on the clock tree
  With every net estimated from the placement and the clock layer's
  resistance and capacitance (M5), the inputs of the 1,139 cells on the
  tree of ``clk`` and the 16 tile clock pins arrived 16.1 to 158.6 ps later
  at SS than on the extraction, 98.2 ps on average (the designed trunk
  alone gains 13 to 16 ps a segment). With the designed structure's balance
  model (``clock_balance_rc``, 0.0196 kohm/um and 0.11 fF/um) they arrived
  -25.7 to +45.2 ps from it, 8.6 ps on average, a few ps per net.

Dummy loads
  The STA-0101 warnings (``object 'NULL' not found``, 207 of them) in the
  ECO's balance came from the tree's dummy loads (``clkload*``), which drive
  no net; the tree walk skipped them already and now does so without the
  warning.

Changes
-------

- ``flow/eco_procs.tcl``: ``read_extracted`` estimates every net from the
  placement before it reads the extraction, so the resizer re-estimates each
  net that a later buffer or cell changes and the extraction stays on every
  other net; clock nets are estimated with ``clock_balance_rc`` where a level
  sets it.
- ``flow/vxu/eco_clock.tcl``: the balance runs in two passes, the second
  reading every arrival again after the first pass's steps, and each pass
  names its five earliest and latest sinks.
- ``flow/eco.tcl``: ``repair_design`` aims 15% under the slew limit and 10%
  under the capacitance limit (``eco_slew_margin``, ``eco_cap_margin``), since
  every wire is laid again after it; on pass 15, 37 pins came out over the
  slew limit after the rerouting, all but one within 17% of it.
- ``flow/vxu/backend.tcl``: the top's ECO hold margin is 10 ps (was 5), for
  the estimates' few ps per net and the rerouting.

Trial (``ECO_TRIAL``, stopping before the rerouting) on the copy: the first
pass read 611.9 to 759.8 ps at SS, put in 16 delay steps and expected 675.6
to 759.8 ps; read again, the sinks arrived at 664.0 to 759.0 ps, and the
second pass put in 8 steps for 677.7 to 759.0 ps expected. The sinks of the
clock slew buffers read 12.2 to 60.3 ps of slew at SS, where the earlier
trial, without wires, read 11.7 to 54.2 ps.

ECO on pass 15, second run
--------------------------

``flow/eco.tcl`` at commit 04b67c5 ran on pass 15's routed database with the
Makefile's command (12 threads, 94 min):

- Extracted: setup -47.3 ps, hold -8.6 ps, 39 slew and capacitance
  violations, as in the first run.
- Clock slew: 10 nets over 60 ps at SS, 24 BUFx8, as before.
- Clock balance, first pass: flat arrivals 611.9 to 759.8 ps at SS, 16 delay
  steps (``clk_north_buf`` 3, ``clk_column_buf`` and the south band's first
  repeater 2 each, two gate-tree nets 2 each, the branches of two slew
  buffers 2 and 1, two clock gates of the network 1 each), 675.6 to
  759.8 ps expected. Second pass: read 664.0 to 759.0 ps, 8 more steps (five
  more gates of the network, a third gate-tree net, one of the first pass's
  steps, the network's input-clock branch), 677.7 to 759.0 ps expected. Hold
  then read -9.2 ps and setup -26.3 ps.
- ``repair_design`` with its margins: 104 buffers in 97 nets and 3 resized
  cells; 53 threshold swaps; hold cells at 54 and then 1 data pins: hold
  +10.1 ps and setup +0.1 ps before the rerouting (the same steps in a trial
  session on the copy).
- The whole top routed again: 12,258, 1,685, 1,197, 31, 1, 1 and 0
  violations after seven iterations (88 min).
- Extracted again: setup -4.4 ps and hold -7.3 ps; 19 threshold swaps took
  setup to +20.1 ps. Hold misses on 4 endpoints, the worst -7.3 ps at FF into
  the scan input of ``u_network.in_data[283]``; the others the scan inputs of
  ``u_pred.early_data[57]`` and ``[3]`` (-4.7, -4.4 ps at SS) and
  ``u_network.in_data[180]/D`` from tile 5's gather output (-2.9 ps at SS).
  The rerouting moved these paths by at least 13 to 17 ps from the slack of
  10 ps or more that the ECO left before it. 13 slew violations at SS, none of
  capacitance.

Where the slew pins came from (an analysis session on the ECO's database and
parasitics, outside the flow): 3 of the 10 worst sit on nets of
``u_network.in_data`` register outputs (SDFHx1) that took a hold cell after
``repair_design``, up to 351 ps at SS; the worst, 427 ps, is an OAI21x1
driving tile 5's ``mask_mac[1]`` input. A second ``repair_design`` with the
same margins after the hold cells, tried in a trial session, found 2 nets
within its margins and changed nothing, so the estimate before the rerouting
does not see these; it is not in the flow.

eco_fix without routing
-----------------------

The ``eco_fix`` stage's incremental routing is off at the top
(``eco_fix_routing 0``). A first version only passed the database on (38 s).
The stage now repairs hold and slew by threshold swaps that keep every wire
(``swap_hold_clocks`` and ``swap_slew_drivers`` in ``flow/eco_procs.tcl``);
its second run (commit 949ba3c's scripts, 4 threads, 225 s) on the ECO's
database:

- Hold: 4 SLVT swaps of clock buffers on capture-only branches
  (``clkbuf_leaf_20_u_network.in_clk`` and three of ``u_pred.early_clk``'s
  tree): hold TNS from -19.3 ps on 4 endpoints to -2.2 ps at the flow's SS
  and FF corners, one endpoint left, the scan input of ``u_network.in_data[283]`` at FF (-2.2
  ps), whose remaining capture-only cells and register made hold worse
  elsewhere when swapped and were undone.
- Slew: 5 drivers to SLVT (three ``u_network.in_data`` registers, an OAI21
  and an AND3): 13 to 3 violations. Left: ``_28875_/Y`` 427.2 ps (the
  OAI21x1 into tile 5's ``mask_mac[1]``), ``_31970_/B`` 349.5 ps and
  ``wire18198/A`` 340.0 ps at SS, whose drivers' SLVT twins did not bring
  them under the limit.
- Setup +20.1 ps, unchanged. The finish then ran on it (88 s).

Sign-off runs
-------------

A first ``signoff run signoff/vxu.toml -j 10 --record`` on the ECO's
database, before the ``eco_fix`` swaps, was stopped after 4,404 s, since the
finish of the swapped database replaced its final files while its last
checks were still to run; it recorded nothing. Of the checks that had ended
before the files changed: setup met everywhere (+20.1 ps at SS); hold met in
func at TT and FF and missed at SS by 2.9 ps (1 endpoint, tile 5's gather
output into ``u_network.in_data[180]``), in shift by 4.7, 4.0 and 7.3 ps at
SS, TT and FF (3, 2 and 2 endpoints); 13 slew pins at SS (worst 427.2 ps),
1 at TT, no capacitance pin; clocks, DRC, LVS, power and the rest passed.

The whole run on the final database (``eco_fix`` swaps in),
``signoff run signoff/vxu.toml -j 10 --record``, 5,162 s with a
light own-check session beside it, ends SIGNOFF OPEN (not signed off) with 27
checks passed and two open, slack and electrical; nothing that it reads was edited while it ran.

- slack: setup met in both modes at every corner (+20.1 ps at SS in func,
  +86.3 in shift, +119.0 at TT, +133.1 at FF). Hold met in func at every corner (+11.5, +12.7 and
  +11.4 ps) and in shift at SS and TT (+2.6 and +3.6 ps); in shift at FF
  1 of 11,895 endpoints misses by 2.2 ps, the scan input of
  ``u_network.in_data[283]`` from ``in_data[287]``.
- electrical: 3 pins over the 320 ps slew limit at SS (``_28875_/Y``
  427.2 ps, ``_31970_/B`` 349.5 ps, ``wire18198/A``) and 1 at TT
  (``wire18198/A`` 325.9 ps), none at FF; no capacitance pin.
- Also passed: clocks (clock slew and port skew), capacitance, structure,
  design, bench, equiv, coverage, crossings, gatesim, rtl, mutants, LVS,
  placement, grid, macros, DRC (the deck clean on the 371 windows that the
  run drew), power (145.2 mW), IR drop (1.03% on VDD, 1.35% on VSS),
  parasitics, corners, constrained, exceptions, sdc, routing, levels and
  goals. The figures went to ``runs/signoff.csv``.

Own checks on this run's netlists and parasitics
------------------------------------------------

With the tile's sign-off netlist and parasitics on each tile instance
(``make -k -j3 check-skew check-flat-timing check-regfile``, 3 threads
each, started once the run had written the top's parasitics):

- ``check-skew``: FAIL, 114.8 ps at SS (119.2 after the first ECO) and
  94.5 ps at FF (108.0). At SS the top's registers arrive at 664.0 to
  778.8 ps, where the ECO expected 677.7 to 759.0 ps before its rerouting,
  and the tiles' at 707.6 (tile 15) to 764.6 ps (tile 7). Port registers
  spread 70.1 ps at SS.
- ``check-flat-timing`` (not strict): at SS setup +20.1 ps and hold
  +15.1 ps, every cross-level row met; the scatter row's top side takes
  725.3 ps of its 700 ps budget and the load return's 202.4 ps of 40. At FF
  setup +133.1 ps and hold -35.6 ps, on the load-write controls into tile 15;
  the other rows that the top launches into a tile hold +2.7 ps (operation
  broadcast), +3.8 (scatter), +7.4 (byte-active mask) or more, against
  -18.3 to -4.9 ps after the first ECO.
- ``check-regfile``: every port of every tile positive, setup at least
  +220.8 ps at SS and hold at least +31.0 ps at FF, as before; slice
  1,926.3 um2 of cells.
- On the final database: ``make check-scan-top`` PASS (17 chains, 33,519
  flops); ``make check-slvt`` PASS, top 232 of 35,486 cells (0.7%), whole
  10,216 of 493,054 (2.1%); ``make check-floorplan-top`` PASS.

The clock-tree stage, run again
-------------------------------

``flow/cts.tcl`` with the current scripts ran on a copy of pass 15's placed
database (3 threads): the same tree as pass 15's (the 1,108 cells named
``clk*``, ``clkbuf*`` and ``clkload*`` with the same masters and places,
compared cell by cell in an analysis session), the same figures after the
tree, then setup -22.3 ps instead of -10.9 ps after the constraints were read
again and 40,405 cells instead of 40,401 after its timing repair: the
constraints changed (``scan_mode`` freed) after pass 15's clock-tree stage
ran. The moving of the tile view's reading into ``flow/vxu/tile_view.tcl``
left the tree as it was.

Next
----

- The ECO's full rerouting moves hold paths by 17 ps or more and the clock by
  up to 20 ps, so a margin before it cannot make the result: the last
  repairs need routing that keeps every other wire. Find why the
  incremental detailed routing of ``eco_fix`` lost a flop's access point
  (DRT-1231), for instance by keeping its new cells off their neighbours'
  pins, and buffer the three slew pins and the last hold endpoint with it.
- Balance at the clock-tree stage on the tiles' measured insertion instead
  of the view's, so that the ECO's balance has less to add and its
  rerouting less to move.
- Hold of the load-write controls into the tiles at FF in the flat check
  (-35.6 ps).
