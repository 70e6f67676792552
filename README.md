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

**The design is not signed off.** The tile's whole `signoff run` ends
SIGNOFF PASS. The top is placed on a 6:1 die with its clock structure and
globally routed without overflow; its detailed routing ended with 9 markers,
and it has no GDS and no sign-off run from this pass, as listed in the status
below.

## Targets and measured results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Lanes | 16, or 12 if synthesis comes in over | 16: 26,401 cells a tile and 23,606 at the top after synthesis | `signoff run` on the tile, `make top-synth` |
| Sustained ALU operations a cycle | 1.0 | 1.000 | `signoff run`, bench `+test=workload` |
| int8 MACs a cycle | 64 (4 a lane) | 64.000 | `signoff run`, bench `+test=workload` |
| Core clock, tile | 1,176 ps at SS, 5% OCV, 35 ps uncertainty | setup +7.1 ps at SS, +64.5 ps at FF | tile sign-off run (lane 10 ECO), runs/2026-12-20-top-closure.rst |
| Core clock, top | as above, and 2,500 ps on `fclk` | +2.7 ps after the clock tree with placement parasitics, +11.9 ps at global route after repair, -76.6 ps with parasitics extracted from the detailed routing (no ECO yet) | top 14, runs/2026-12-20-top-closure.rst |
| Hold at SS and FF | 8 ps uncertainty | tile +21.0 ps at SS, +13.7 ps at FF (func), +11.8 ps at FF (shift); top +8.4 ps after the clock tree, +9.8 ps at global route after repair, -42.3 ps routed (no ECO yet) | tile sign-off run; top 14 |
| Core clock skew across all tiles and the top | 100 ps | tile alone 23.8 ps; flat 88.7 ps at SS and 90.1 ps at FF over 33,491 registers, the top's own spread being 59.5 ps and 84.7 ps (an estimate: the top's clock-tree database with placement parasitics, the finished tile with its extracted ones) | tile sign-off run; `make check-skew` on those inputs, runs/2026-12-20-top-closure.rst |
| Static IR drop | 3% a rail: 0.5% tile, 2.5% top | tile 0.21%; top not measured yet | tile sign-off run |
| SLVT share | at most 25% | tile 2.2% (624 of 28,598 cells); top and whole not measured on a routed top yet | `scripts/check_slvt.py` on the tile's final database (lane 10 ECO) |
| Tile starting utilization | 52% | 52% set; 56.3% of the core in cells after routing | `scripts/check_floorplan.py` on the tile's final database (lane 10 ECO) |
| Tile cells | about 24,000 | 26,401 after synthesis, 28,598 placed | tile sign-off run |
| Top cells, tiles excluded | about 17,000 | 23,606 after synthesis, 40,442 at global route with 2,577 delay cells for hold at the clock tree | `make top-synth`, top 14 |
| Outline | 6:1 strip | 1,021.7 x 170.4 um (5.997:1): both bands raised until the die is 6:1 | top 14, runs/2026-12-20-top-closure.rst |
| Register-file ports | worst slack on each of 5 read and 3 write ports positive in every tile | setup at least +220.8 ps at SS and hold at least +31.0 ps at FF in all 16 tiles; slice 1,926.3 um2 of cells (an estimate on the top's clock-tree database with the finished tile) | `make check-regfile`, runs/2026-12-20-top-closure.rst |
| Cross-level paths | the plan's budget table | setup met on every row at SS (at least +295.2 ps); rows that tiles launch hold at least +54.7 ps; rows that top registers launch miss hold by up to 19.4 ps at SS and 42.8 ps at FF (an estimate on the top's clock-tree database, before the 65 ps margin for them) | `make check-flat-timing`, runs/2026-12-20-top-closure.rst |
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
- The tile from synthesis to GDS and SIGNOFF PASS: scan chains stitched by
  location, its own clock tree, routing, an ECO for hold with threshold swaps
  that keep every wire, fill, GDS and the timing views at SS, TT and FF, each
  written in a session of its own. The scan flush, SLVT and floorplan checks
  pass on its final database.
- The top's floorplan at 6:1, its designed clock structure, hold repair with
  the kit's delay cells and its global routing without overflow at the tile's
  layer adjustments (runs/2026-12-20-top-closure.rst).
- The project's own checks: scan flush, four-state reset, SLVT share,
  floorplan and chains, flat timing, flat skew and the register-file table,
  each with a self-test on bad inputs.

Open, each also listed in `signoff/pending` where sign-off judges it:
- The top's detailed routing on the 6:1 die went from 10,839 markers after
  its first iteration to 9 after its fifth and ended there after 64
  iterations (117 minutes with 10 threads). All 9 are shorts and spacing on
  M5 where the VDD strap in the channel beside tile 10 meets the wires from
  the tile's scan outputs to their lockup latches. With extracted parasitics
  the routed top reads -76.6 ps of setup (the AHB-Lite crossing's held index
  to the compare registers, under its one-period bound) and -42.3 ps of hold
  (load-write registers into tile 12). The top has no ECO, GDS or sign-off run
  from this pass, and the flat timing, flat skew and register-file scripts
  have not run on two finished levels.
- Flat timing and skew across both levels rest on the top's clock-tree
  database with placement parasitics, so they are estimates.
- The tile's view gives every output one clock-to-output arc, its slowest,
  which the top also times hold with, and an insertion of 183.5 ps at SS where
  the tile's sign-off measures 248.9 ps. The top repairs paths from a tile to
  60 ps of hold slack on the view, which held them at +54.7 ps in flat
  timing. Paths into a tile, repaired to 20 ps, missed by up to 42.8 ps at FF;
  their margin is now 65 ps, which has not run yet. Balancing the top's tree
  to the tile's real insertion is the better cure and is not done.
- The register slice is not held in four byte columns: one region per byte
  stopped global placement (GPL-0301).
- Cell counts are over the estimates at both levels (see above).
- The build stamps of the tile's clock-tree, routing and ECO stages predate
  later edits of the shared flow scripts, so the next `make` rebuilds the tile
  from its clock tree. The tile's ECO and the top's stages in this pass ran
  with the Makefile's commands. The tile's ECO database was written once from
  the database that the ECO saved before extraction, with the 163 threshold
  swaps that its own run recorded, which the ECO script now does itself.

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
