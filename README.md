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
MAC and pipeline around it (tile sign-off run of 2026-12-20).

**The design is not signed off.** The tile is routed and its whole
`signoff run` ends SIGNOFF OPEN, with one input register 2.9 ps short of
setup at SS. The top is placed with its clock structure and globally routed;
its detailed routing did not end in this pass, and its sign-off is open, as
listed in the status below.

## Targets and measured results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Lanes | 16, or 12 if synthesis comes in over | 16: 26,401 cells a tile and 23,606 at the top after synthesis | `signoff run` on the tile, `make top-synth` |
| Sustained ALU operations a cycle | 1.0 | 1.000 | `signoff run`, bench `+test=workload` |
| int8 MACs a cycle | 64 (4 a lane) | 64.000 | `signoff run`, bench `+test=workload` |
| Core clock, tile | 1,176 ps at SS, 5% OCV, 35 ps uncertainty | setup -2.9 ps at SS (one input register), +62.5 ps at FF; hold +16.4 ps | tile sign-off run, runs/2026-12-20-lane-backend.rst |
| Core clock, top | as above, and 2,500 ps on `fclk` | +2.6 ps after the clock tree with placement parasitics, +2.5 ps at global route after repair; not detail-routed yet | runs/2026-12-20-top-backend.rst |
| Hold at SS and FF | 8 ps uncertainty | tile +21.0 ps at SS, +16.4 ps at FF (shift), +17.5 ps at FF (func); top +7.3 ps after the clock tree, -30.4 ps at global route | tile sign-off run; runs/2026-12-20-top-backend.rst |
| Core clock skew across all tiles and the top | 100 ps | tile alone 23.8 ps; flat 97.4 ps at SS and 83.7 ps at FF over 33,491 registers, the top's own spread being 97.4 ps (an estimate: the top's clock-tree database with placement parasitics, the routed tiles with their extracted ones) | tile sign-off run; `make check-skew` on those inputs, runs/2026-12-20-top-backend.rst |
| Static IR drop | 3% a rail: 0.5% tile, 2.5% top | tile 0.21%; top not measured yet | tile sign-off run |
| SLVT share | at most 25% | tile 1.6%; top and whole not measured on the routed top yet | `scripts/check_slvt.py` on the final databases |
| Tile starting utilization | 52% | 52% set; 56.3% of the core in cells after routing | `scripts/check_floorplan.py` on the tile's final database |
| Tile cells | about 24,000 | 26,401 after synthesis, 28,598 placed | tile sign-off run |
| Top cells, tiles excluded | about 17,000 | 23,606 after synthesis, 41,922 after the clock tree with 8,290 hold buffers | `make top-synth`, runs/2026-12-20-top-backend.rst |
| Outline | 6:1 strip | 1,021.7 x 148.0 um (6.91:1), not met: the tile's cell area is 17% over the estimate at the required 52%, and the north band grew to 18.9 um to route | top run 10, runs/2026-12-20-top-congestion.rst |
| Register-file ports | worst slack on each of 5 read and 3 write ports positive in every tile | setup at least +220.8 ps at SS and hold at least +31.0 ps at FF in all 16 tiles; slice 1,926.3 um2 of cells (an estimate with the top unrouted) | `make check-regfile`, runs/2026-12-20-top-backend.rst |
| Cross-level paths | the plan's budget table | setup met on every row at SS; hold missed at FF by up to 42.4 ps on the rows that top registers launch (an estimate with the top unrouted) | `make check-flat-timing`, runs/2026-12-20-top-backend.rst |
| Tile power | | 8.6 mW on the bench workload | tile sign-off run |
| DRC and LVS | no class of error beyond a stock block's | tile clean (0 violations, 11,309 markers in stock-block rules); top not measured yet | tile sign-off run |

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

    make lane-synth lane-floorplan lane-place-global lane-place lane-cts lane-route lane-eco lane-final lane-views
    make top-synth top-floorplan top-place-global top-place top-cts top-route top-eco top-final
    make THREADS=8 ...      # threads of every tool, pinned

`make signoff` builds both levels from a clean checkout to GDS, runs
`signoff run` on the tile and then on the top, and runs the project's own
checks: the scan flush of every chain (`check-scan-lane`, `check-scan-top`),
the SLVT share and floorplan checks on the final databases, the four-state
reset check (`check-reset-x`), flat timing across both levels at SS and FF
with the cross-level budget table (`check-flat-timing`), the flat core clock
skew (`check-skew`) and the register-file port table (`check-regfile`).
`make handoff` collects the hand-off views under `build/handoff/`.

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
design review row or a failing test.

Closed:
- Specification, interface and design review, reference model, full RTL at 16
  lanes, self-checking bench (12 runs, all passing), mutants of both levels,
  100% line and branch coverage, which CI now runs.
- Constraints by level and mode, sign-off configuration, CI.
- The tile from synthesis to GDS: scan chains stitched by location, its own
  clock tree, routing, an ECO for hold, fill, GDS and the timing views at SS,
  TT and FF, each written in a session of its own.
- The project's own checks: scan flush, four-state reset, SLVT share,
  floorplan and chains, flat timing, flat skew and the register-file table,
  each with a self-test on bad inputs.

Open, each also listed in `signoff/pending` where sign-off judges it:
- The tile's sign-off is OPEN: `alu_code_r[0]` misses setup at SS by 2.9 ps
  after the ECO's rerouting. The ECO stage does not yet follow its rerouting
  with threshold swaps, which keep every wire.
- The top is placed with its designed clock structure and globally routed
  without overflow, but only at a layer adjustment of 0.1. Detailed routing
  went from 18,853 markers after its first iteration to 126 after its eighth,
  most on M2 round the centre column, and was still running when this pass
  closed. Its routing, ECO, finish, GDS and whole `signoff run` did not
  end in this pass, so the flat timing, flat skew and register-file scripts
  have not run on two finished levels either. The density round the centre
  column after the tree's 8,290 hold buffers is the cause to work on
  (runs/2026-12-20-top-backend.rst).
- The top's clock buffers shared their names with their output nets, which
  makes a parasitics file ambiguous; `flow/vxu/clock.tcl` now names them apart.
- At the top, hold repair with global-route parasitics was too slow, so only
  scan inputs are buffered for hold at global route. The ECO stage has not run
  on the top.
- The 6:1 outline (6.91:1 measured, see above).
- The register slice is not held in four byte columns: one region per byte
  stopped global placement (GPL-0301).
- The build stamps of this session's runs predate the last edits of the
  constraints (their `func` and `shift` branches only) and of the ECO and
  routing scripts, so the next `make` rebuilds both levels from the floorplan.
  The top's routing, ECO and finish stages ran from `build/` with the
  Makefile's commands while the stamps of the earlier stages were stale.

Mutant survivors (`signoff run --only bench,mutants` at both levels,
2026-12-20). On the top, 48 of 50 are caught, against 45 before the bench
took the fabric reset through the `scan_mode` bypass and checked that a load
waits at issue behind an ALU or MAC write to its destination. Two survive,
each removing the core reset from one stage of the request synchronizer of the
AHB-Lite handshake. Neither changes a value that the interface fixes: a
core-register read that meets a core reset of one to three `clk` cycles may
complete with the value from before the reset or the reset value, and the
design itself returns either, depending on where the reset falls (a sweep of
`LENGTH` reads against 1,500 reset placements, run once outside the bench).

On the tile, 46 of 50 are caught, as before. The bench sees a tile only
through the unit, and none of the four survivors changes an output of the
unit. One sets bit 1 of the compare register while no compare is in W, and the
top takes `cmp_bits` only in a compare's W cycle. One removes the reset of the
tile's load-write valid bit, which loads `ldw_valid` at every edge, and the top
clears `ldw_valid` one edge before the tile enters reset. Two let other
ALU-slot operations take the splice second pass, which changes the gather
register only after the network input register has sampled it.

Coverage by `signoff run --only coverage` on the top (2026-12-20): 100% of
lines (736) and of branches (318).

Weaknesses found by probes and not covered by a test:

- With `scan_mode` at 1, a fabric reset of one `fclk` edge leaves the
  core-up synchronizer, which has no bypass, low for two more `fclk` edges, so
  a core-register access in that window gets an ERROR response although the
  core is running. No mode defines AHB-Lite accesses with `scan_mode` at 1, so
  the case stays out of the bench; the probe that showed it failed with
  `ahb read of 00000010: error response`.
- Between the fall of `rst_n` and the next `clk` edge, `sts_data` keeps its
  old value while `sts_valid` is already forced low. The interface forces only
  the valid signals at once.
