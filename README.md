# Figeac-VXU

Figeac-VXU is the 512-bit integer vector execution unit of a server core. In
every cycle of an 850 MHz clock it executes one ALU operation and one
multiply-accumulate operation on the full vector (64 int8 MACs a cycle). It is
built in ASAP7 from 16 identical hardened lane tiles (`vxu_lane`), each with a
32-bit slice of the 32 vector registers in flops, an ALU, a MAC unit and the
bypass network, and a top level (`vxu`) with issue control, 16 predicate
registers, load control, the compact and splice network and an AHB-Lite slave
on its own clock. There are no SRAM macros.

![Routed lane tile](runs/vxu_lane_final.png)

The routed lane tile, 58.8 x 105.8 um: the register slice in green, the ALU,
MAC and pipeline around it (tile sign-off run of 2026-12-20, lane 10 ECO in
runs/index.rst).

**Both levels end SIGNOFF PASS.** The tile's whole `signoff run` ends
SIGNOFF PASS on the tile built a fifth time from the committed files
(runs/2026-12-23-reset-repair.rst). The top, built from the repaired RTL
(commit 1244a27) and taken through the ECO stages `eco`, `eco_fix`,
`eco_trim`, `eco_patch` and `eco_skew`, ends its whole `signoff run`
SIGNOFF PASS: 29 checks passed, setup +20.0 ps and hold +3.1 ps in both
modes at every corner, 145.2 mW (runs/2026-12-24-top-eco.rst,
runs/signoff.csv). The project's own checks pass on the same databases,
among them the flat skew (95.0 ps at SS, on the falling edge of `clk`) and
flat timing across both levels. Still open: the register slice is not held
in byte columns, the cell counts are over their estimates, and the
weaknesses listed under Status.

![Routed top](runs/vxu_final.png)

The routed top, 1,021.7 x 170.4 um: its wires on M4 to M7, the 16 tiles'
own shapes in the middle row, the centre column between tiles 7 and 8 (the
repaired top's final database after `eco_skew`, drawn by `flow/image.tcl`
at `STAGE=final` and reduced to 16 colours; runs/2026-12-24-top-eco.rst).

## Targets and measured results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Lanes | 16, or 12 if synthesis comes in over | 16: 26,401 cells a tile and 23,886 at the top after synthesis | `signoff run` on the tile, `make top-synth` |
| Sustained ALU operations a cycle | 1.0 | 1.000 | `signoff run`, bench `+test=workload` |
| int8 MACs a cycle | 64 (4 a lane) | 64.000 | `signoff run`, bench `+test=workload` |
| Core clock, tile | 1,176 ps at SS, 5% OCV, 35 ps uncertainty | setup +5.4 ps at SS, +66.2 ps at FF (+7.1 and +64.5 ps in the tile run that the recorded top used) | rebuilt tile sign-off run, runs/2026-12-21-rebuild.rst; lane 10 ECO, runs/2026-12-20-top-closure.rst |
| Core clock, top | as above, and 2,500 ps on `fclk` | setup met in both modes at every corner, +20.0 ps (func at SS) | top sign-off run of the repaired top, runs/2026-12-24-top-eco.rst |
| Hold at SS and FF | 8 ps uncertainty | tile +19.8 ps at SS, +15.9 ps at FF (func), +7.0 ps at FF (shift); top met in both modes at every corner, +3.1 ps at FF (shift, a scan input) | tile sign-off runs; top sign-off run of the repaired top |
| Core clock skew across all tiles and the top | 100 ps | tile alone 23.8 ps; flat over 33,492 register clock pins of both levels: 95.0 ps at SS on the falling edge of `clk` (77.6 ps on the rising edge), 94.9 ps at FF (78.7 ps rising) | tile sign-off run; `make check-skew` on the repaired top's sign-off netlist and parasitics after `eco_skew` (runs/2026-12-24-top-eco.rst) |
| Static IR drop | 3% a rail: 0.5% tile, 2.5% top | tile 0.21%; top 1.04% on VDD (7.25 mV) and 1.34% on VSS (9.41 mV) from the 180 bump sites of each rail | tile sign-off run; top sign-off run of the repaired top |
| SLVT share | at most 25% | tile 1.7% (487 of 28,600 cells), top 1.5% (533 of 35,841), whole 1.7% (8,325 of 493,441) | `make check-slvt` on the final databases (top after `eco_skew`) |
| Tile starting utilization | 52% | 52% set; 56.3% of the core in cells after routing | `scripts/check_floorplan.py` on the tile's final database (lane 10 ECO) |
| Tile cells | about 24,000 | 26,401 after synthesis, 28,598 placed | tile sign-off run |
| Top cells, tiles excluded | about 17,000 | 23,886 after synthesis, 42,009 after the ECO stages with the clock tree's delay buffers, the ECO's balance and slew buffers and the delay cells for hold; 35,841 counted by the SLVT check without fill, taps and tie cells | `make top-synth`; the repaired top's `eco_skew` stage |
| Outline | 6:1 strip | 1,021.7 x 170.4 um (5.997:1): both bands raised until the die is 6:1 | top 14, runs/2026-12-20-top-closure.rst |
| Register-file ports | worst slack on each of 5 read and 3 write ports positive in every tile | setup at least +214.8 ps at SS and hold at least +37.0 ps at FF in all 16 tiles; slice 1,926.5 um2 of cells | `make check-regfile` on the repaired top's sign-off netlist and parasitics |
| Cross-level paths | the plan's budget table | every path met at SS and FF (flat setup +20.0 ps and hold +25.8 ps at SS, setup +274.0 ps and hold +5.5 ps at FF); each row within its budgets but the load return, whose top side takes 196.1 ps at SS against 40 ps (the ECO stages' delay cells for hold; +31.2 ps of setup on the whole path) | `make check-flat-timing` on the repaired top's sign-off netlist and parasitics |
| Tile power | | 8.6 mW on the bench workload (8.59 mW) | rebuilt tile sign-off run |
| Top power | | 145.2 mW on the bench workload, each tile counted with its own 8.59 mW | top sign-off run of the repaired top |
| DRC and LVS | no class of error beyond a stock block's | tile clean (0 violations, 11,309 markers in stock-block rules); top: 0 violations on the 371 of 1,854 windows that the run drew (201,125 markers in the 20 stock-block rules), the GDS's wires traced to the cells' pins with no short and no open net (the kit has no LVS deck), routing passed | tile sign-off run; top sign-off run of the repaired top |

## Building and testing

The project needs the machine's `signoff` command (the sign-off tool; only its
SIGNOFF PASS counts as signed off), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout's Python module and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. The build folder `build/` may be a
link to a cache folder.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on both
levels, the flow through global placement of the tile, `signoff run --early`
on the tile's placed database and the top's netlist, the floorplan and SLVT
checks, and the self-tests in which each of the project's own checks (SLVT,
floorplan, GDS stream-out, scan flush, flat timing, skew and register-file
table) fails on a bad input from `tests/cases/`.

Flow targets, one script a stage under `flow/`, each stage redone only when the
content of its inputs changes:

    make lane-synth lane-floorplan lane-place-global lane-place lane-cts lane-route lane-eco lane-eco-fix lane-final lane-views
    make top-synth top-floorplan top-place-global top-place top-cts top-route top-eco top-eco-fix \
         top-eco-trim top-eco-patch top-eco-skew top-final top-views
    make THREADS=8 ...      # threads of every tool, pinned

`make signoff` builds both levels from a clean checkout to GDS, runs
`signoff run` on the tile and then on the top, and runs the project's own
checks: the scan flush of every chain (`check-scan-lane`, `check-scan-top`),
the SLVT share and floorplan checks on the final databases, the four-state
reset check (`check-reset-x`), flat timing across both levels at SS and FF
with the cross-level budget table (`check-flat-timing`), the flat core clock
skew (`check-skew`) and the register-file port table (`check-regfile`).
`make handoff` collects the hand-off views under `build/handoff/`.
`make report-clock-edges CLOCK_DB=...` (with `CLOCK_SPEF=...` on a routed
database) prints where the falling edge of `clk` falls behind the rising edge
along the top's tree, by cell master and sink; it is a report, with no limit.

## Documents

- `doc/spec.rst`: the specification, with the microarchitecture, floorplan,
  clocks, resets, power, budgets and sizes.
- `doc/interface.rst`: ports, operation encodings, status, register map,
  resets and the outcome of concurrent requests.
- `doc/design_review.rst`: faults found in the plan and later, with their
  fixes and covering runs.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs and a record of each run that decided something.

## Status

The RTL is frozen at commit 9298a6a; a later RTL change cites a report, a
design review row or a failing test. The reset repair (commit 1244a27) cites
the bench runs `core_pulse`, `status_pulse`, `status_fall`, `fabric_pulse`,
`lane_pulse` and `read_pulse`, each of which fails on the RTL before it.

Closed:
- Specification, interface and design review, reference model, full RTL at 16
  lanes, self-checking bench (12 runs, three of them chains of reset tests,
  all passing), the tile's own bench (11
  of its 12 runs in the tile's sign-off, all passing), mutants of both levels,
  100% line and branch coverage, which CI now runs.
- Constraints by level and mode, sign-off configuration, CI.
- The tile from synthesis to GDS and SIGNOFF PASS: scan chains stitched by
  location, its own clock tree, routing, an ECO for hold with threshold swaps
  that keep every wire, fill, GDS and the timing views at SS, TT and FF, each
  written in a session of its own, with an early view at each corner whose
  clock-to-output arcs take the earliest arrival (for hold; the late views'
  arcs lie near the latest path, runs/2026-12-21-early-views.rst). The scan
  flush, SLVT and floorplan checks pass on its final database.
- The top's floorplan at 6:1, its designed clock structure, hold repair with
  the kit's delay cells, global routing without overflow, detailed routing
  with no router marker, and its ECO stages on the routed database: the ECO
  (`eco`) splits clock nets over the slew limit, balances `clk` again with
  the tiles' measured insertion, repairs slew and hold and routes the top
  again; `eco_fix` repairs by threshold swaps, clock delay steps and hold
  cells whose nets alone are routed again; `eco_trim` swaps for the last
  slew and TT clock-pin misses; `eco_patch` puts a slew buffer half-way along
  a long two-pin net and swaps a clock leaf driver to SLVT, with only the
  changed nets routed again; `eco_skew` swaps cells on the clock paths of
  the latest falling top registers to SLVT until the falling edge of `clk`
  spreads within 95 ps over both levels; then fill and GDS. On the repaired
  RTL's fifth build its whole sign-off run ends SIGNOFF PASS with all 29
  checks passed (runs/2026-12-24-top-eco.rst, runs/signoff.csv), as it did
  on the same database before `eco_skew`. The scan flush, SLVT, floorplan,
  flat timing, flat skew and register-file checks pass on its final
  database.
- The top's hand-off views (`make top-views`, collected by `make handoff`):
  its abstract LEF and timing models at SS and FF, each corner written in a
  session of its own from constraints without port drivers; the integration
  notes give the clock insertion from them and from the flat check.
- The project's own checks: scan flush, four-state reset, SLVT share,
  floorplan and chains, flat timing, flat skew and the register-file table,
  each with a self-test on bad inputs.
- Reset repair: the outputs that a reset forces are gated by the reset
  synchronizers' outputs, so they stay 0 until the logic behind them has left
  reset, also after a pulse with no clock edge inside it; a core-register
  access that meets a core reset is decided once in the core domain (ERROR
  with no effect, or OKAY with its effect whole). On the repaired RTL
  `signoff run --only lock,design,bench,mutants,coverage` on the top passes
  (runs/2026-12-23-reset-repair.rst), and so does the four-state reset check.

Open, each also listed in `signoff/pending` where sign-off judges it (the
file is empty):
- The ECO and `eco_fix` read the constraints once, before they change the
  clock tree, so the port reference pin that the constraints choose near the
  mean `clk` arrival is the old tree's: the ECO's last swaps read +1.0 ps in
  its own session and -26.8 ps afresh (runs/2026-12-24-top-eco.rst).
  `eco_fix` starts from the fresh figure and closed it here. Reading the
  constraints again after each change to the tree is proposed for the next
  top build; it is not in the flow, since it would run the ECO again.
- The flat skew holds with 5.0 ps to spare at SS only through `eco_skew`'s
  12 SLVT swaps: the top's tree delays the falling edge of `clk` by about
  3.9 ps a BUFx4 delay step against 1.4 ps a BUFx12f, and the balance puts
  its steps on the top's branches only, so the falling edge spread 102.4 ps
  before the stage (77.6 ps rising). A tree with BUFx4f delay steps (1.7 ps
  each), tried on the fourth build up to global route
  (runs/2026-12-23-clock-edges.rst), is proposed for the next top build.
- The load return's top side takes 196.1 ps at SS against its 40 ps budget,
  with the ECO stages' delay cells for hold in it; the whole path meets
  setup by 31.2 ps flat.
- The routing check, run in strips on two grids, has printed end-of-line
  markers on M3 in some strips and passed; the top's DRC deck runs on a
  fifth of the die's windows each run (371 of 1,854).
- The ECO lays every wire again after its clock balance and hold cells: on
  the rebuilt top its rerouting moved the flat `clk` arrivals from the
  expected 720.4 to 798.9 ps to 683.0 to 805.3 ps at SS and left hold at
  -67.2 ps on 82 endpoints, which `eco_fix` repairs with threshold swaps,
  clock delay steps and hold cells whose nets alone are routed again
  (runs/2026-12-22-top-eco.rst).
- The register slice is not held in four byte columns: one region per byte
  stopped global placement (GPL-0301).
- Cell counts are over the estimates at both levels (see above).

Mutants on the top, repaired RTL, with the bus monitor and the
`fabric_transfer_pulse` run in the bench (`signoff run signoff/vxu.toml
--only lock,design,bench,mutants,coverage -j 1`, 2026-12-24,
runs/2026-12-24-top-eco.rst): 30 of 30 and 20 of 20 control mutants caught.

On the tile, all 50 are caught (`signoff run signoff/vxu_lane.toml --only
design,bench,coverage,mutants`, 2026-12-23), against 46 before; the fourth
build's whole tile sign-off run caught 30 of 30 and 20 of 20 control mutants,
93.3% and 90.0% by the unit bench alone. The four that
survived the unit bench change no output of the unit, only tile outputs in
cycles that the top does not sample. The tile's own bench (tb/vxu_lane_tb.sv,
an extra bench of the tile's sign-off with 11 runs) drives the tile's ports and
checks every output in every cycle, from the specification's tile port table
and pipeline. One of its runs, `+test=store_hold`, expects `st_strb` to hold
between stores and fails on the RTL, which loads zero strobes at every edge
without a store, as the specification now states. It is a listed miss and
is not among the sign-off's runs.

Coverage on the top, repaired RTL (the same run): 100% of lines (732) and
of branches (315).

Weaknesses found by analysis and not covered by a check:

- The unit's port budgets count from the register that the constraints take
  as the mean clock arrival: a top register in the flow, where the tiles are
  views, and a tile register in sign-off's flat timing. At SS flat timing
  read 46.0 ps less hold on tile 0's `ld_data[23]` and 29.0 ps less setup on
  its `st_data[4]` than the flow (runs/2026-12-21-early-views.rst, top wires
  left out). Sign-off's figures stand; the flow's own figures on the unit's
  port paths can be off by this shift.
- The reset tests of the bench work out the edge at which the core decides a
  core-register access from the bench's own timing of an isolated access,
  which the ports do not show.
- The bench's bus monitor holds every data phase to the interface's bound,
  and takes the looser bound of six cycles of each clock only within the
  handshake's return window after a core-domain access. A core-domain access
  abandoned by a fabric reset opens no such window, so the first access after
  the reset is held to five `fclk` and three `clk` cycles, which the interface
  does not state for that case (it only says that the access waits for the
  old acknowledge). Whether an access in the window waits depends on the
  phase of the two clocks, so the runs reach the longer wait (7 and 8 `fclk`
  cycles on the RTL) without requiring it, and one extra wait state inside
  the window is not shown to be caught. At this `clk` period an access two
  idle cycles after a core-domain access never waits, although the window
  allows it.
- A read cut by a fabric reset is checked only for its abandonment, a quiet
  `hreadyout` and the accesses after it, since the interface states no
  other outcome for it.
- A write abandoned by a fabric reset takes effect by the second `clk` edge
  after the reset's first `fclk` edge in the bench's zero-delay runs; with a
  `clk` edge within a setup time of that `fclk` edge it can be the third, as
  the interface states.
- The bench's RTL runs take about the 40 s that the design description
  gives the sign-off: 40 s in all in the run above, with the machine loaded
  by the top's `eco_fix`, and 44 s before the bus monitor was added
  (runs/2026-12-23-reset-repair.rst). Beyond 40 s the sign-off notes that
  gate-level and mutant runs take longer.
