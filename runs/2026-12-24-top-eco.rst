Bus monitor, fabric resets during transfers, the repaired top's ECO
===================================================================

This record covers two additions to the top's bench, a change to the
interface's data-phase bound that the first of them showed, and the ECO
stages on the fifth build of the repaired top (routed as given in
runs/2026-12-23-reset-repair.rst, on the same machine and build folder).

Data-phase bound
----------------

No run checked the bound that the interface gives a core-domain data phase.
The bench now has a bus monitor beside its AHB-Lite driver. It times every
transfer from the ``fclk`` edge that takes its address phase to the edge that
samples ``hreadyout`` high: a fabric-domain access and an IDLE or BUSY
transfer must end at the next edge, and a core-domain access within five
``fclk`` and three ``clk`` periods, or six of each inside the handshake's
return window, with one ``fclk`` more when the core refuses it in reset. A
transfer cut by a fabric reset is left out. Each run ends with a summary
line, for instance from ``ahb``::

  ahb data phases: 21 zero-wait, 309 core-domain, the longest okay 6 fclk cycles alone and 8 behind a core-domain access

A probe (a core-domain read, a pipelined ``ID`` read, a core-domain read)
found that the interface's old wording did not hold: "six cycles of each
clock when the access follows another core-domain access" did not cover the
third access, which waits for the first handshake's return to zero and took
7 ``fclk`` cycles in 15 of 36 placements, over five and three. The RTL
follows the handshake described in the specification: the request falls one
``fclk`` before the data phase ends, the core drops the acknowledge at the
third ``clk`` edge after, and the fabric side sees that two ``fclk`` edges
later, so an access whose address phase comes less than one ``fclk`` and
three ``clk`` periods after the end of a core-domain access can wait. The
interface now states that window, and the ``ahb`` run drives core-domain,
fabric-domain, core-domain reads back to back and with one and two idle
cycles between.

Failures on broken copies of the RTL, run outside the repository:

.. list-table::
   :header-rows: 1

   * - Copy
     - Run
     - First failure
   * - one more wait state after the handshake (``vxu_ahb``)
     - ``ahb,lane_pulse,read_pulse``
     - ``ahb data phase at 08 ended 7 fclk cycles and 15 clk edges after its
       address phase, over the bound of 5 fclk and 3 clk cycles``; 11 of the
       12 runs fail, and all 12 pass on that copy with the bench before the
       monitor
   * - the unchanged RTL, monitor with the old wording
     - ``ahb,lane_pulse,read_pulse``
     - ``ahb data phase at 14 ended 7 fclk cycles and 15 clk edges after its
       address phase``, the two failures both in the new back-to-back reads
   * - a third acknowledge stage
     - ``ahb,lane_pulse,read_pulse``
     - ``ahb data phase at 14 behind a core-domain access ended 9 fclk
       cycles and 19 clk edges``

Fabric reset during a transfer
------------------------------

``fabric_pulse`` pulsed an idle bus, because the bench's driver saw a fabric
reset only at ``fclk`` edges. The driver now abandons its transfer on any
change of ``frst_n`` since its address phase, and the new run
``fabric_transfer_pulse`` (chained behind ``fabric_reset,fabric_pulse``)
puts 400 ps pulses in the high and the low phase of ``fclk`` and across a
rising edge, swept through the data phase of ``LANE_EN`` writes with the core
idle, ``LENGTH`` reads with core traffic, and ``SCRATCH`` and ``ID``
accesses. After each pulse ``hreadyout`` must stay 0 until edge 3 of
``fclk``, the next access must be taken at edge 4 and end within its bound,
``LANE_EN`` must read exactly the old or the new value, ``SCRATCH`` 0, and
the core must keep its state. Each round has a limit of 40 ``fclk`` cycles.
On the RTL, of the cut writes 2 kept the old enables and 10 took the new
ones, and 12 reads were cut. With ``hreadyout`` gated by the raw ``frst_n``
pin (a broken copy) the run fails with ``LANE_EN write cut by a fabric reset
14.1 ns into its data phase: hreadyout 1 at 468.661 ns, 0 fclk edges after
frst_n rose``; with the fabric state register unreset it fails on its limit.

Function checks
---------------

``signoff run signoff/vxu.toml --only lock,design,bench,mutants,coverage
-j 1``, started 00:27 UTC beside the top's ``eco_fix`` (14 threads): lock,
design, coverage (732 of 732 lines, 315 of 315 branches), bench (16 of 16
items, the runs 40 s in all) and mutants (30 of 30, control 20 of 20) pass.
Gate-level runs did not run, since no final netlist of the repaired top
exists yet.

ECO on the repaired top
-----------------------

``make top-final THREADS=14`` from the fifth build's routed database
(22:11 UTC). The ECO stage (``flow/eco.tcl``) took 7,426 s:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold (ps)
     - Cells
   * - routed, extracted
     - -34.1 (TNS -76.4)
     - -47.5
     - 41,671
   * - clock balance: 11 delay steps, flat ``clk`` 664.3 to 816.6 ps at SS
       before, 723.3 to 808.9 ps expected
     - +10.5
     - -28.6
     - 41,703
   * - slew and capacitance: 86 buffers on 83 nets
     - +10.5
     - -28.6
     - 41,789
   * - 10 tile-input delay cells, 184 hold buffers
     -
     -
     - 41,983
   * - every signal wire laid again, extracted
     - -51.7 (TNS -835.0)
     - -48.1
     - 41,983
   * - 228 threshold swaps, in the same session
     - +1.0
     - -48.1
     - 41,983

Its detailed routing took 111.5 minutes in seven passes (13,048, 1,798,
1,371, 30, 1, 1 and 0 markers; the first three 38.9, 53.5 and 10.6
minutes).

The ``eco_fix`` stage read the written database and its parasitics afresh and
found setup at -26.8 ps (TNS -355.6 ps), not +1.0 ps. The worst path is the
load return ``ld_data[248]`` into tile 7's ``ld_data[24]`` through three
delay cells for hold (one each from the tree stage, the routing stage and the
ECO, 77.5, 82.4 and 84.0 ps at SS), none of them swapped. The cause is the
constraints' port reference: ``at_mean_arrival`` picks, when the constraints
are read, the register clock pin nearest the mean ``clk`` arrival and times
every port from it. The ECO read them on the routed database, before its
clock balance moved the arrivals, and kept that pin as the reference through
its swaps, while a fresh session (and the sign-off) picks a pin near the new
mean, 851.0 ps at SS here. The swaps were chosen against the old reference.
Reading the constraints again after each change to the clock tree, in the
ECO and in ``eco_fix``, is the fix for the next top build; it was not made in
this one, since a change to ``flow/eco.tcl`` runs the ECO again.

``eco_fix`` (7,368 s) on the ECO's database, read afresh:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold (ps)
     - Cells
   * - read
     - -26.8 (TNS -355.6)
     - -48.1
     - 41,983
   * - 25 hold swaps on clock paths, 4 slew swaps
     - -14.4 (TNS -76.6)
     - -0.7
     - 41,983
   * - clock trim: 11 swaps, flat ``clk`` 727.9 to 818.5 ps at SS before,
       727.9 to 805.5 ps after
     - -14.4
     - -0.7
     - 41,983
   * - 9 slew buffers, 6 tile-input delay cells, 9 hold cells, on
       estimates
     - -14.4
     - +3.1
     - 42,007
   * - the 24 cells' nets routed again, extracted
     - -18.6 (TNS -90.1)
     - +3.1
     - 42,007
   * - 83 threshold swaps (123 in the stage)
     - 0.0
     - +3.1
     - 42,007

Its detailed routing took 104.1 minutes in five passes (1,373, 821, 820, 17
and 0 markers, the first two 45.2 and 49.7 minutes), although only 24 cells
were new. Flat ``clk`` arrivals on its extracted wires: 728.1 to 805.7 ps at
SS (77.6 ps, rising edge).

``eco_trim`` (95 s) read ``eco_fix``'s database afresh at setup +0.9 ps and
hold +3.1 ps, 42,007 cells, 104,702.5 um2. Two slew pins were over the 320 ps
limit at SS: ``eco_fix_slew_025336/A`` at 436.6 ps, the input of one of
``eco_fix``'s own slew buffers, and ``wire17639/A`` at 328.9 ps (two swaps at
its driver's input took it from 339.9 ps). Two clock pins were over the 60 ps
limit at TT, ``gen_lane[6].u_lane/clk`` at 60.403 ps (a swap of its leaf
driver ``clk_tile_011_buf`` to SLVT gave 58.438 ps, and was undone because
setup fell below the stage's floor of +0.9 ps) and ``gen_lane[7].u_lane/clk``
at 59.732 ps. Finish (114 s) then wrote a final database and GDS with these
four misses, and ``make top-views`` wrote the LEF and the SS and FF models
from it (158 s and 118 s).

``eco_fix``'s slew buffers stand at the end of the net's longest segment
next to the failing pin. On ``net13813`` (``place13814`` at x 756.4 um to the
buffer at x 965.0 um, one load) that left the driver with 211 um of wire and
39.6 fF. A new stage, ``eco_patch``, reads ``eco_trim``'s database: a slew
pin on a two-pin net gets a buffer half-way between driver and pin, and a
clock pin over the TT limit gets its leaf driver's SLVT twin, with threshold
swaps on the paths that then fail setup, kept only where the slew falls,
setup stays at zero or above and hold does not fall below zero. Only the
nets that the new cells cut are routed again. Its trial run (``ECO_TRIAL=1``,
stops before routing, 172 s): the clock swap with 24 setup swaps (TT slew
60.403 to 58.438 ps, setup +9.7 ps, hold +3.1 ps), buffers at x 860.9 um on
``net13813`` and at x 238.5 um on ``net17128`` (moved 53.8 um from the
half-way point, which lies inside a tile, to the north band), then setup
+20.4 ps and no slew or capacitance pin over its limit on placement
estimates.

Views of the final database before ``eco_patch``
------------------------------------------------

``make top-views THREADS=4`` (one corner a session, ``func`` constraints
without port drivers). The clock tree path arcs of the models, in ps:

.. list-table::
   :header-rows: 1

   * - Pin
     - SS min
     - SS max
     - FF min
     - FF max
   * - ``clk``
     - 484.1
     - 798.8
     - 437.2
     - 529.5
   * - ``fclk``
     - 214.3
     - 303.9
     - 146.3
     - 185.0

The model treats each tile as a cell, so the minimum of ``clk`` is at the
tiles' ``clk`` pins; the tiles' registers lie a further tile insertion
behind them, which the tile's own model gives. These figures are of the
database that ``eco_patch`` replaces, and are not in the integration notes.

Sign-off checks on the final database before ``eco_patch``
----------------------------------------------------------

``signoff run signoff/vxu.toml --only timing,logic -j 11`` (02:28 to
03:30 UTC) ends SIGNOFF FAIL with 12 checks passed and one failed: size,
structure, equiv, rtl, crossings, parasitics, corners, slack (36 of 36
items), clocks (16 of 16), exceptions, constrained and sdc pass, frozen is
N/A, and electrical fails on the two slew pins above, and on no capacitance
pin. The sign-off's clock check passes the clock pin of tile 6 that the
flow's extraction reads at 60.403 ps at TT.

::

::

  fail slew/func/SS: 2 pins over; worst eco_fix_slew_025336/A 0.4366 ns (at most 0.32), wire17639/A 0.3289 ns (at most 0.32)
  fail slew/func/TT: 1 pins over; worst eco_fix_slew_025336/A 0.4241 ns (at most 0.32)
  figures: synth_cells=23886 period_ns=1.176 setup_slack_ns=0.009671 hold_slack_ns=0.003074 timed_endpoints=20337 exceptions=18 excepted_endpoints=10043 max_delays_ns=1.176

Worst slack in its timing reports (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - +9.7
     - +203.7
     - +302.4
     - +25.2
     - +11.4
     - +5.7
   * - ``shift``
     - +20.6
     - +65.2
     - +89.9
     - +18.4
     - +9.4
     - +3.1

The worst setup endpoint is ``u_load_ctrl.ldw_we[60]`` at SS in ``func``, and
the worst hold a scan input (``u_network.in_data[371]``) at FF in ``shift``.

``eco_patch`` on the final database
-----------------------------------

``make top-final THREADS=12`` from ``eco_trim``'s database (02:49 to 04:45
UTC); ``eco_patch`` took 6,890 s:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold (ps)
     - Cells
   * - read
     - +0.9
     - +3.1
     - 42,007
   * - ``clk_tile_011_buf`` to SLVT, ``gen_lane[6].u_lane/clk`` 60.403 to
       58.438 ps at TT, 24 setup swaps
     - +9.7
     - +3.1
     - 42,007
   * - slew buffers ``eco_patch_slew_025360`` (BUFx6f, at 860.868, 142.020 um
       on ``net13813``) and ``eco_patch_slew_125361`` (at 238.518, 140.130 um
       on ``net17128``, legalized 53.8 um from the half-way point, which lies
       inside a tile)
     - +20.4
     - +3.1
     - 42,009
   * - the changed nets routed again, extracted
     - +20.0
     - +3.1
     - 42,009

Its detailed routing took about 105 minutes in five passes (551, 470, 470, 1
and 0 markers; the first two 47.0 and 48.2 minutes). At the end no slew or
capacitance pin is over its limit and no clock pin is over 60 ps at TT (4,760
pins read); area 104,702.7 um2. Finish took 133 s.

Views of the patched final database
-----------------------------------

``make top-views THREADS=2``, one corner a session. Clock tree path arcs of
the models, in ps:

.. list-table::
   :header-rows: 1

   * - Pin
     - SS min
     - SS max
     - FF min
     - FF max
   * - ``clk``
     - 484.2
     - 798.6
     - 437.2
     - 529.4
   * - ``fclk``
     - 214.3
     - 303.9
     - 146.4
     - 185.0

The tile's models (fifth build) give 208.7 to 243.0 ps at SS and 126.8 to
146.9 ps at FF from its ``clk`` pin to its registers.

Sign-off timing checks on the patched final database
----------------------------------------------------

``signoff run signoff/vxu.toml --only parasitics,corners,slack,electrical -j
12 --out build/lead/so_patch`` (1,918 s) ends with all four checks passed:
parasitics 3 of 3, corners 11 of 11, slack 36 of 36 and electrical 13 of 13.

::

  figures: period_ns=1.176 setup_slack_ns=0.020019 hold_slack_ns=0.003074

The picture ``runs/vxu_final.png`` is of this database (``flow/image.tcl`` at
``STAGE=final``, reduced to 16 colours).

Whole top sign-off on the patched final database
------------------------------------------------

``signoff run signoff/vxu.toml -j 12 --record`` (06:41 to 08:49 UTC, the
project's own checks and CI beside it) ends SIGNOFF PASS with 29 checks
passed and frozen, antenna, rebuilt, faults and record not applicable; the
pending file is empty. Its figures went to ``runs/signoff.csv``::

  figures: bench_lanes=16 bench_alu_ops_per_cycle=1 bench_int8_macs_per_cycle=64 bench_cycles=2751 synth_cells=23886 die_area_um2=1.7406e+05 core_area_um2=1.7259e+05 cell_area_um2=5030.4 wire_length_um=7.9697e+05 power_mw=145.22 period_ns=1.176 setup_slack_ns=0.020019 hold_slack_ns=0.003074 timed_endpoints=20337 exceptions=18 excepted_endpoints=10043 max_delays_ns=1.176 int8_macs_per_lane_cycle=4 lanes_between_planned_sizes=0
  SIGNOFF PASS vxu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Among its items: bench 16 of 16, gate-level runs 24 of 24, mutants 30 of 30
and control 20 of 20, slack 36 of 36, clocks 16 of 16, electrical 13 of 13;
IR drop 1.04% on VDD (7.25 mV) and 1.34% on VSS (9.41 mV) from the 180 bump
sites of each rail; DRC 0 violations on the 371 of 1,854 windows that the run
drew (201,125 markers in 20 rules that stock blocks break too); the GDS's
wires traced to the cells' pins (7 of 7); routing 6 of 6; 145.2 mW on the
bench workload at TT. Its log and report are kept in the build folder
(``build/lead/signoff_top_patch.log``).

Own checks on the patched final database
----------------------------------------

On the sign-off's extraction of the patched database (``build/lead/so_patch``)
and the tile's (``signoff run signoff/vxu_lane.toml --only parasitics``,
298 s), ``make -k -j3 check-skew check-flat-timing check-regfile
STA_THREADS=1 FLAT_TIMING_STRICT=0`` with ``FLAT_TOP_DIR`` and
``FLAT_LANE_DIR`` set to those folders:

::

  clock_skew: 102.4 ps across 33492 sinks at SS (rise edge 77.6, fall edge 102.4; triggering edges mixed 117.9), port registers 86.3 ps
  clock_skew: FAIL, skew 102.4 ps at SS, over the 100 ps limit
  clock_skew: 95.9 ps across 33492 sinks at FF (rise edge 78.5, fall edge 95.9; triggering edges mixed 84.4), port registers 70.4 ps
  flat_timing: setup 20.0 ps, hold 25.8 ps at SS
  flat_timing: setup 273.9 ps, hold 5.5 ps at FF
  regfile_table: 16 tiles, 8 ports at SS
  regfile_table: 16 tiles, 8 ports at FF

Flat timing meets setup and hold at both corners; on the cross-level table
every row is within its budgets but the load return, whose top side takes
196.1 ps at SS against 40 ps (31.0 ps of setup slack on the whole path). The
register-file ports keep at least +214.8 ps of setup at SS and +37.0 ps of
hold at FF in every tile. ``make check-scan-top``, ``check-slvt`` and
``check-floorplan-top`` on the final databases pass: 17 chains of 96 to
2,090 flops, 33,522 in all, flushed with no wrong bit; SLVT 1.5% of the
top's 35,841 cells and 1.7% of the whole unit's 493,441.

The falling edge misses the 100 ps target at SS. ``make
report-clock-edges`` on the same database and extraction: the top's
registers fall 788.3 to 875.9 ps, those behind clock gates lagging their
rising edge by 50.7 to 76.3 ps, and the latest, ``u_network.gen_out[1]``,
sit behind one more BUFx4 delay step than their neighbours, while tile 15's
registers fall from 773.5 ps.

``eco_skew`` on the patched database
------------------------------------

A new stage, ``eco_skew`` (``make top-eco-skew THREADS=2``, 229 s), reads
``eco_patch``'s database and parasitics and swaps cells on the clock paths
of the latest falling top registers, leaf first, to their SLVT twins, which
keep every wire. A swap stays where the register's falling edge comes
earlier, the earliest falling register pin of either level (a tile's as its
pin plus 234.8 ps, the flat offset above) comes no earlier, setup stays at
5 ps or more and hold at 1 ps or more; the stage stops at a spread of 95 ps
at SS. It kept 12 swaps, the leaf buffers and one branch buffer of the
output gates of ``u_network.gen_out[1]``, ``[2]`` and ``[5]``:

::

  eco_skew: falling edge at SS from 773.5 ps to 875.9 ps (u_network.gen_out[1].word[21]$_SDFF_PP0_/CLK), spread 102.4 ps, target 95.0 ps
  eco_skew: 12 swaps, falling edge at SS from 773.5 ps to 868.5 ps (u_load_ctrl.ldw_we[24]$_DFF_P_/CLK), spread 95.0 ps, was 102.4 ps
  stage skew swaps: wns 20.0 ps, tns 0.0 ps, hold 3.1 ps, cells 42009, area 104702.7 um2
  eco_skew: 0 clock pins over 60.0 ps at TT

Finish, views and own checks after ``eco_skew``
-----------------------------------------------

``make top-final THREADS=12`` ran finish alone on ``eco_skew``'s database
(139 s), and ``make top-views THREADS=2`` wrote the views again (202 s and
146 s). Their clock tree path arcs are those of the patched database but
for ``clk`` at FF, whose maximum is 529.5 ps (was 529.4 ps): ``clk`` 484.2
to 798.6 ps at SS and 437.2 to 529.5 ps at FF, ``fclk`` 214.3 to 303.9 ps
and 146.4 to 185.0 ps.

On the extraction of the second whole sign-off run below (its SS and FF
files copied once written) and the tile's, ``make -k -j3 check-skew
check-flat-timing check-regfile STA_THREADS=1 FLAT_TIMING_STRICT=0``:

::

  clock_skew: 95.0 ps across 33492 sinks at SS (rise edge 77.6, fall edge 95.0; triggering edges mixed 117.9), port registers 86.3 ps
  clock_skew: 94.9 ps across 33492 sinks at FF (rise edge 78.7, fall edge 94.9; triggering edges mixed 84.4), port registers 70.4 ps
  flat_timing: setup 20.0 ps, hold 25.8 ps at SS
  flat_timing: setup 274.0 ps, hold 5.5 ps at FF
  regfile_table: 16 tiles, 8 ports at SS
  regfile_table: 16 tiles, 8 ports at FF

The flat skew now meets the 100 ps target at both corners; the earliest
falling register is still tile 15's (773.5 ps at SS) and the latest a top
register of ``u_load_ctrl`` (868.5 ps), as the stage read them. Flat rising
arrivals: 728.0 to 805.6 ps at SS, 451.4 to 530.1 ps at FF. The load return
keeps +31.2 ps of setup at SS with its top side at 196.1 ps against 40 ps;
the register-file table is unchanged (+214.8 ps setup at SS, +37.0 ps hold
at FF). ``make check-scan-top``, ``check-slvt`` and ``check-floorplan-top``
pass on the new final databases: 17 chains flushed with no wrong bit; SLVT
533 of the top's 35,841 cells (1.5%) and 8,325 of 493,441 (1.7%) in all.

Whole top sign-off on the final database after ``eco_skew``
-----------------------------------------------------------

``signoff run signoff/vxu.toml -j 12 --record`` (from 09:07 UTC) ends
SIGNOFF PASS with 29 checks passed, the pending file empty::

  figures: bench_lanes=16 bench_alu_ops_per_cycle=1 bench_int8_macs_per_cycle=64 bench_cycles=2751 synth_cells=23886 die_area_um2=1.7406e+05 core_area_um2=1.7259e+05 cell_area_um2=5030.4 wire_length_um=7.9697e+05 power_mw=145.22 period_ns=1.176 setup_slack_ns=0.020019 hold_slack_ns=0.003074 timed_endpoints=20337 exceptions=18 excepted_endpoints=10043 max_delays_ns=1.176 int8_macs_per_lane_cycle=4 lanes_between_planned_sizes=0
  SIGNOFF PASS vxu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

IR drop 1.04% on VDD (7.25 mV) and 1.34% on VSS (9.41 mV); DRC 0 violations
on 371 of 1,854 windows (201,125 markers in 20 stock-block rules). This is
the top's sign-off of record. ``make handoff`` was not run on it in this
session.
