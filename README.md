# Figeac-VXU

Figeac-VXU is the 512-bit integer vector execution unit of a server core. In
every cycle of an 850 MHz clock it executes one ALU operation and one
multiply-accumulate operation on the full vector (64 int8 MACs a cycle). It is
built in ASAP7 from 16 identical hardened lane tiles (`vxu_lane`), each with a
32-bit slice of the 32 vector registers in flops, an ALU, a MAC unit and the
bypass network, and a top level (`vxu`) with issue control, 16 predicate
registers, load control, the compact and splice network and an AHB-Lite slave
on its own clock. There are no SRAM macros.

![Placed lane tile](runs/vxu_lane_place.png)

The placed lane tile, 58.8 x 105.8 um: the register slice in green, the ALU,
MAC and pipeline around it (lane run 6 of 2026-12-20 in `runs/index.rst`).

**The design is not signed off.** It is placed at both levels with ideal
clocks. Scan stitching, clock trees, routing, GDS and the full sign-off run
are open, as listed below.

## Targets and measured results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Lanes | 16, or 12 if synthesis comes in over | 16: 26,524 cells a tile and 23,606 at the top give about 448,000; 12 lanes would give about 342,000, further from 400,000 | `make lane-synth top-synth`, runs/2026-12-19-top-trial.rst |
| Sustained ALU operations a cycle | 1.0 | 1.000 | bench `+test=workload`, signoff `--only bench` |
| int8 MACs a cycle | 64 (4 a lane) | 64.000 | bench `+test=workload` |
| Core clock | 1,176 ps at SS, 5% OCV, 35 ps uncertainty | tile WNS +22.8 ps placed, -14.1 ps with global-route parasitics; top +91.5 ps placed, -5.4 ps with global-route parasitics (tiles by their Liberty view, an estimate); ideal clocks | lane run 6 and top run 10, `runs/index.rst` |
| Cross-level budgets | 700 ps top side for top-launched paths, 650 ps for tile-launched ones | all 9 rows within; worst top side 658 ps (operation broadcast) and 565 ps (compare bits), an estimate from the placed top with the tile's view | `scripts/cross_level.tcl` on top run 10 |
| Tile cells | about 24,000 | 26,524 after synthesis | `make lane-synth` |
| Top cells, tiles excluded | about 17,000 | 23,606 after synthesis | `make top-synth` |
| Tile starting utilization | 52% | 52.6% after placement | `make check-floorplan-lane` on lane run 6 |
| SLVT share | at most 25% | tile 0.6%, top 0.0%, whole 0.6% | `make check-slvt` on lane run 6 and top run 10 |
| Outline | 6:1 strip | 1,021.7 x 148.0 um (6.91:1), not met: the tile's cell area is 17% over the estimate at the required 52%, and the north band grew to 18.9 um to route | top run 10, runs/2026-12-20-top-congestion.rst |
| Hold at SS and FF, skew, IR drop, DRC, LVS | see the specification | not measured yet (no clock tree or routing) | |

## Building and testing

The project needs the machine's `signoff` command (the sign-off tool; only its
SIGNOFF PASS counts as signed off), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. The build folder `build/` may be a link to a cache folder.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,mutants` on both levels, the flow
through global placement of the tile, `signoff run --early` on the tile's
placed database and the top's netlist, the floorplan and SLVT checks, and a
self-test in which each of the project's own checks fails on a bad input from
`tests/cases/`.

Flow targets, one script a stage under `flow/`, each stage redone only when the
content of its inputs changes:

    make lane-synth lane-floorplan lane-place-global lane-place lane-views
    make top-synth top-floorplan top-place-global top-place
    make THREADS=8 ...      # threads of every tool, pinned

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

Closed:
- Specification, interface and design review, reference model, full RTL at 16
  lanes, self-checking bench (12 runs, all passing), mutants of both levels.
- Constraints by level and mode, sign-off configuration, CI.
- Synthesis and placement of both levels.

Open, each also listed in `signoff/pending` where sign-off judges it:
- Scan stitching (flops are scan flops with their inputs tied low), clock
  trees, hold repair, detailed routing, GDS, the tile's final views and every
  sign-off check that needs them. No full `signoff run` has been made.
- The 6:1 outline (6.91:1 measured, see above).
- The tile misses by -14.1 ps with global-route parasitics on the MAC
  accumulate stage, and the top by -5.4 ps on a load-write control; both are
  met at placement.
- The tile's views are written from its placed database. Their clock-tree path
  carries the unbuilt clock net (1.7 ns), which the top subtracts from every
  clock-to-output arc while its clocks are ideal, so the top's slack on
  tile-launched paths reads too high. `scripts/cross_level.tcl` reads those
  arcs directly.
- The register slice is not held in four byte columns: one region per byte
  stopped global placement (GPL-0301).
- Coverage is not in CI yet.
- The skew script, the scan shift simulation and the register-file port table
  are not written yet. The four-state reset check runs with
  `make check-reset-x` and passes.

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
