Top ECO and eco_fix on the corrected tile views
===============================================

The ECO of the top built on the rebuilt tile's corrected views
(runs/2026-12-21-rebuild.rst) was stopped with its session in its rerouting.
It ran again from ``build/vxu/route.odb`` with the Makefile's command,
``make top-final THREADS=14``, started 00:48 UTC, which went on to
``eco_fix`` and finish. Figures from ``build/vxu/logs/eco.log`` and
``build/vxu/logs/eco_fix.log``; SS setup, hold at SS and FF in the flow's
mode, hold from the tiles on their early views.

ECO
---

Its steps before the rerouting repeated those of the stopped run figure for
figure (runs/2026-12-21-rebuild.rst): on the extracted wires setup -28.2 ps,
hold -66.9 ps, 49 slew and capacitance violations; 20 clock slew buffers;
clock balance from 666.0 to 802.2 ps at SS to 710.4 to 798.9 ps expected
(9 delay buffers in two passes); ``repair_design`` 97 buffers, setup
+6.7 ps; 22 tile-input delay cells and 188 hold buffers, 210 cells
legalized.

The full rerouting took 2 h 15 min with 14 threads (the stopped run's first
iteration had taken 63 min beside a one-thread CI run, this one's 49 min):

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - markers
     - 12,518
     - 1,729
     - 1,175
     - 48
     - 1
     - 1
     - 0
   * - minutes
     - 49.2
     - 62.7
     - 13.2
     - 8.5
     - 1.0
     - 0.1
     - 0.7

On the new wires, extracted: setup +4.5 ps, hold -67.2 ps, 41,359 cells,
104,646.8 um2 of cells; the stage took 8,657 s. 82 hold endpoints miss
(``build/vxu/reports/eco_hold_endpoints.rpt``), the worst -67.2 ps into
``u_network.in_data[244]/D``, then -40.5 ps into the scan input of
``in_data[281]``, and the scan inputs of ``u_network.gen_out[2]``'s
registers from -26.1 ps.

The rerouting moved the clock: ``eco_fix`` reads the flat arrivals of
``clk`` at 683.0 to 805.3 ps at SS where the ECO expected 720.4 to 798.9 ps
before the rerouting, the earliest now the registers of
``u_network.gen_out[7]`` and the latest those of ``u_network.in_data``. The
rerouting lays every clock wire again after the balance, so the balance
cannot hold to the few ps that it was set on.

eco_fix
-------

Read on the ECO's extracted parasitics: setup -14.8 ps, hold -67.2 ps, 11
slew and capacitance violations (the setup figure is read with the early
views in, against +4.5 ps in the ECO's own last report).

- Hold swaps on capture-only clock cells: 38 cells to SLVT, hold from
  -67.2 ps (TNS -539.8 after the first) to -9.7 ps, setup -0.3 ps.
- Slew swaps: 7 drivers to SLVT, 11 to 2 violations.
- Clock trim: 2 swaps, flat arrivals 683.0 to 799.7 ps at SS (116.8 ps);
  5 delay buffers at the earliest branches, 711.9 to 799.7 ps expected;
  setup +2.5 ps, hold -28.3 ps on the new nets' estimates.
- One slew buffer (``_34610_/A2``, 336.4 ps); the other pin's net,
  ``eco_fix_slew_net_025084`` of ``_34633_/A2``, has no routed wire and was
  left.
- 7 tile-input delay cells (under 35 ps on the views) and 45 hold buffers
  (under 3 ps): 58 new cells, each kept one site from its neighbours, hold
  +3.3 ps on the changed nets' estimates.
- Incremental global and detailed routing of the nets that the new cells
  cut. The detailed router's iterations each worked over the whole die
  where they ran: 2 h 33 min with 14 threads in all, no DRT-1231 (the
  access-point error of the first try on pass 15):

  .. list-table::
     :header-rows: 1

     * - iteration
       - 0
       - 1
       - 2
       - 3
       - 4
     * - markers
       - 1,613
       - 1,158
       - 1,148
       - 8
       - 0
     * - minutes
       - 70.2
       - 64.3
       - 8.9
       - 8.9
       - 1.0

- On the new wires, extracted: setup +6.9 ps, hold +1.2 ps, no setup or
  hold endpoint under zero (``eco_fix_setup_endpoints.rpt``,
  ``eco_fix_hold_endpoints.rpt``); one slew pin over 320 ps at SS,
  ``u_network.gen_out[0].word[8]/D`` at 320.06 ps (``eco_fix_drv.rpt``), no
  capacitance pin. Flat ``clk`` arrivals 707.3 to 792.1 ps at SS (84.8 ps),
  with the tiles' registers at their pins' arrival plus 232.0 to 259.2 ps.
  41,417 cells, 104,652.8 um2; the 47 threshold swaps written to
  ``build/vxu/eco_fix.odb``. The stage took 10,056 s.
- Finish (fill, GDS) 111 s. Its picture (``flow/image.tcl`` at
  ``STAGE=final``, reduced to 16 colours) is ``runs/vxu_rebuild_final.png``.

Own checks on the final databases (``make -k check-scan-top check-slvt
check-floorplan-top`` with the rebuilt tile's and this top's final
databases, ``TOP_CHAINS=17``), beside the sign-off run:

- ``check-scan-top``: PASS, 17 chains of 96 to 2,089 flops, 33,519 in all,
  2,217 shift cycles, the tiles as shift models from their chain list.
- ``check-slvt``: PASS, tile 487 of 28,600 cells (1.7%), top 233 of 35,249
  (0.7%), whole 8,025 of 492,849 (1.6%).
- ``check-floorplan-top``: PASS, 1,555 ports on their edges, 17 chains of
  96 to 285 top flops, 4,655 of 4,655 top scan flops on a chain.

The whole sign-off, ``signoff run signoff/vxu.toml -j 11 --record``, started
on these final files at 06:05 UTC. By 06:27 UTC lock, size, structure,
design, rtl, mutants (the same two survivors of the top), placement and
grid had passed; the run had not ended when this record was written and is
not recorded here.

Next
----

- The whole sign-off and the own checks on this database.
- Keep the clock's wires through the ECO's rerouting, or balance after it:
  the full rerouting moved the flat arrivals by up to 37 ps here (the
  earliest from 720.4 ps expected to 683.0 ps) and 20 ps on pass 15, so a
  balance before it cannot hold a window of a few ps.
- Measure the tiles' clock offsets on this build (``eco_tile_clock_paths_ps``,
  232.0 to 259.2 ps from pass 15) with the flat skew check, against the
  237.8 to 256.8 ps that the rebuilt tile reads alone.

Sign-off on the rebuilt top (second run)
----------------------------------------

The first sign-off run on these final files ended with its session. It ran
again, ``signoff run signoff/vxu.toml -j 12 --record``, 06:39 to about
08:40 UTC (log ``build/lead/signoff_top.log``), and wrote
``runs/signoff.csv``:

- SIGNOFF FAIL: 26 checks passed; failed ``slack`` (only because the
  pending row ``vxu:slack`` no longer covers a miss: setup and hold are met
  in both modes at every corner, setup +6.869 ps, hold +1.237 ps) and
  ``clocks`` (3 of 4,729 clock pins over the 60 ps clock-pin slew limit at
  TT, the worst ``u_network.gen_out[1].word[29]/CLK`` at 60.342 ps); open
  ``electrical`` (1 pin over the 320 ps slew limit at SS,
  ``u_network.gen_out[0].word[8]/D`` at 320.1 ps). drc, routing, grid,
  power (145.07 mW), parasitics, sdc, corners, levels and goals passed.
- The pending row ``vxu:slack`` is removed; ``vxu:electrical`` carries the
  one slew pin and a new row ``vxu:clocks`` the clock-pin slew at TT.

Own checks on this run's netlists and parasitics (``make -k -j3 check-skew
check-flat-timing check-regfile STA_DIR=build/lead/sta0622 STA_THREADS=1
FLAT_TIMING_STRICT=0``):

- ``check-skew``: FAIL, 113.4 ps at SS (80.9 ps at FF) against the 100 ps
  target. Without the 64 scan lockup latches the flops span 707.3 to
  792.1 ps (84.8 ps); the latches are timed on their falling edge, which
  reaches the same leaf about 55 ps after the rising edge (scan_lockup_4_2
  to 7_2 at 820.7 ps beside scat_we[4..6] at 765 ps on the same leaf
  net). Not repaired.
- ``check-flat-timing`` (reported only): SS setup -14.3 ps on 10
  endpoints, all on the load return input into tile 7
  (``ld_data[239]`` to ``load_l0[15]``, behind three top hold cells), hold
  +27.0 ps; FF setup +133.1 ps, hold +1.2 ps (the FF hold miss of pass 15
  on the load-write controls is gone).
- ``check-regfile``: 16 tiles, 8 ports at SS and FF, reports written.

eco_trim
--------

A new scripted stage after ``eco_fix`` on the top (``flow/eco_trim.tcl``,
``make top-eco-trim``), threshold swaps only, so no wire moves: for a slew
pin whose driver is already SLVT, the cells at the driver's inputs go to
their SLVT twins one at a time, each kept only where the pin's slew falls,
hold's total negative slack does not fall and setup stays at the floor. Its
first run (86 s) swapped ``place14455`` and read the pin at 319.80 ps on
eco_fix's parasitics, setup +6.9 ps, hold +1.2 ps unchanged. That run
printed its figures scaled by 1e12 (the property is already in ps), which
the committed script no longer does; the committed script has not run
again. finish now reads eco_trim's database; the top's finish and sign-off
have not run on it. The tile's finish stamp was written again by hand
after ``flow/finish.tcl`` gained the stage choice, which leaves the tile's
own finish unchanged (it still reads eco_fix).
