Reset repair, hand-off views of the top, a fifth build
======================================================

This record covers the repair of the outputs that a reset forces and of the
core-register handshake across a core reset (commit 1244a27), the bench runs
that show both faults, the top's hand-off views, and a fifth build of both
levels from the committed files on a new machine (an AMD EPYC; the build
folder was empty again).

Outputs released during reset
-----------------------------

``iss_ready``, ``sts_valid``, ``st_valid`` and ``hreadyout`` were gated by the
raw reset pins, and ``sts_data`` not at all. After a reset pulse with no clock
edge inside it the gate opened as soon as the pin rose, while the reset
synchronizer still held the logic in reset through edge 2: the flops behind
the gate still held their values from before the pulse, and the skid buffer,
in reset at edge 1, dropped the pair that ``iss_ready`` had accepted. The
gate now takes the synchronizer's output of each domain, which falls with the
pin and rises at edge 2, and ``sts_data`` passes the core's gate too.

The bench's new runs and their first failure on the RTL before the repair
(commit a031258), each run alone with ``+period_ns=1.176``:

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Before the repair
     - After
   * - ``core_pulse``
     - a store offered through a 300 ps ``rst_n`` pulse between edges
     - ``iss_ready`` 1 as ``rst_n`` rose; the store taken before edge 3, then
       ``BENCH FAIL drain stalled``
     - PASS
   * - ``status_pulse``
     - the same pulse with a ``PCNT`` count (0x00C0) on the status
     - the count on ``sts_valid`` again after the pulse
     - PASS
   * - ``status_fall``
     - ``rst_n`` falling inside a cycle that holds a count
     - ``status 00c0 not low at once``
     - PASS
   * - ``fabric_pulse``
     - a 400 ps ``frst_n`` pulse between ``fclk`` edges
     - ``hreadyout 1 ... 0 fclk edges after frst_n rose``
     - PASS
   * - ``lane_pulse``
     - ``LANE_EN`` writes of 0x118F against core resets of 0.5, 0.9 and 1.3 ns
       from 300 ps after the address phase (109 placements)
     - ``error, but LANE_EN 0000118f``
     - PASS: 48 ERROR with 0xFFFF, 27 OKAY with 0x118F, 34 resets after the
       write
   * - ``read_pulse``
     - ``LENGTH`` reads against short core resets
     - ``error, exp okay``
     - PASS

The sign-off allows 12 bench runs and all were taken, so the new tests run in
chains behind ``core_reset``, ``fabric_reset`` and ``ahb``. With the chains,
the unchanged ``core_reset`` also fails before the repair, since the reset
monitor now holds ``sts_data`` at 0 from the fall of ``rst_n``.

Core-register handshake across a core reset
-------------------------------------------

The fabric side answered ERROR from a copy of the core's reset state two
``fclk`` edges late, while the core performed every request that its
synchronizer showed once it left reset: a write of ``LANE_EN`` met by a short
core reset ended with ERROR and took effect (27 of 27 placements before the
repair). The request synchronizer was cleared by ``rst_n`` and the
acknowledge by the synchronized reset, so a request from before a reset
could be taken again and reload the read data while the fabric side loaded
``hrdata`` from it.

The request synchronizer (``vxu_sync_free``) and the acknowledge now have no
core reset, so the acknowledge follows the request in reset too. The core
decides once, at the edge at which it first sees the request, and in reset
performs nothing and loads ``result_error`` beside the read data; the fabric
side answers ERROR from that flag. The core-up synchronizer and the abort
are gone, with their constraint and crossing entries, and the read-data
exception and crossing reason state the new holding rule (the flag matches
the same ``u_handshake.result*`` pattern).

Function checks on the repaired RTL
-----------------------------------

``signoff run signoff/vxu.toml --only lock,design,bench,mutants,coverage -j 3``
with an ``--out`` folder of its own (beside the tile's ECO):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 235 s
           note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 261 s
   PASS  mutants      2 of 2 items passed, 909 s

Mutants 30 of 30 and 20 of 20 in control logic, coverage 732 of 732 lines
and 315 of 315 branches. ``make check-reset-x``: 210 checks, 10 in reset, no
unknown output, PASS. ``signoff run signoff/vxu.toml --early
build/vxu/synth.v``: lock, exceptions, constrained and sdc PASS, without the
tile's Liberty (not yet built at that time).

Hand-off views of the top
-------------------------

``make top-views`` runs ``flow/views.tcl`` on ``build/vxu/final.odb`` once
for each corner, SS and FF, in a session of its own, with the ``func``
constraints and without port drivers, and ``make handoff`` collects
``vxu.lef``, ``vxu_ss.lib`` and ``vxu_ff.lib``. On a copy of the fifth
build's tree database (a trial outside the flow, with extraction left out,
since that database has no wires) the script wrote the LEF (1,021.68 x
170.37 um, 1,557 pins) and the SS model in about a minute. The model carries
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk`` and
``fclk``; on that unrouted tree they read 380.2 and 550.3 ps rising on
``clk``, which are not hand-off figures. No final database of the repaired
top exists yet, so neither the views nor the insertion figures of the
integration notes have been produced.

Fifth build
-----------

Tile, from the committed files (``make lane-final lane-views THREADS=8``,
beside the function checks above and other bench runs): synthesis
28 s, floorplan 7 s, global placement 180 s, placement 63 s, clock tree
191 s, routing 3,768 s, ECO 3,928 s, ``eco_fix`` 58 s, finish 28 s, the
timing views 53 to 63 s and the early views 31 to 37 s. The machine is about
1.6 times as slow as the third build's (routing 2,272 s there). Every flow
figure repeats the earlier builds': after the ECO setup -16.9 ps (TNS
-36.1 ps), hold +7.1 ps, 29,766 cells, 3,374.2 um2.

Its whole sign-off (``signoff run signoff/vxu_lane.toml -j 3 --record``,
18:44 to 19:31 UTC, beside the top's stages) ends SIGNOFF PASS, 26 checks
passed, with the earlier figures: setup +5.358 ps, hold +6.955 ps,
8.5934 mW, 3,340.2 um2 of cells; ``runs/signoff.csv`` did not change.

Top, repaired RTL (``make top-synth THREADS=3``, then ``make top-route
THREADS=12``): synthesis 43 s, 23,902 cells (23,606 before the repair);
floorplan 55 s, global placement 403 s, placement 155 s, clock tree 843 s.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
     - Third build
   * - after the tree's timing repair
     - +2.2
     - 0.0
     - +8.0
     - 40,555
     - +3.0, hold +8.2, 40,392 cells
   * - global route, after its repairs
     - -8.2
     - -8.2
     - -20.0
     - 41,332
     - -9.6 (TNS -28.4), hold -13.6, 41,023 cells

After the tree the worst setup path is the new one from ``rst_n`` through the
``scan_mode`` bypass of the core reset synchronizer and the output gate to
``st_valid`` (+2.2 ps against the reset pin's 1,176 ps bound less the
output's 470 ps budget).

Global route had no overflow on any layer (M2 23.3%, M4 20.7% of the
resources used; 853,380 um of wire), and its hold repair took hold to
+8.4 ps with 41,671 cells. Detailed routing left 12,977, 2,033, 1,509, 75,
5 and 0 markers in its iterations (12,558 and 1,815 in the first two on the
third build), and no antenna violation; the routing stage took 9,928 s
(6,706 s on the third build's machine), the route report 118 s. On the
extracted wires (late views of the tiles):

.. code-block:: text

   detailed route: wns -34.1 ps, tns -76.4 ps, hold -43.3 ps, cells 41671, area 104660.6 um2

against setup -28.2 ps and hold -23.8 ps on the third build at the same
point, which its ECO, ``eco_fix`` and ``eco_trim`` then closed to +6.9 and
+1.2 ps.

Continuous integration
----------------------

``.ci/run`` on a clone of commit 0a5c6d6 with an empty ``HOME``
(``THREADS=2 SIGNOFF_JOBS=2``, beside the top's routing): PASS in 1,431 s,
and on commit d966eeb in 1,340 s.

Not run
-------

The top's ECO, ``eco_fix``, ``eco_trim``, finish, timing views and sign-off,
and the project's own checks on its final database (scan flush, SLVT,
floorplan, flat timing, skew, register-file table), did not run on the
repaired RTL in this session.
