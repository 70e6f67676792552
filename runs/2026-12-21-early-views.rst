Tile early views (2026-12-21)
=============================

What was run
------------

On the top's clock-tree database built on the rebuilt tile's corrected views
(``build/vxu/cts.odb``, runs/2026-12-21-rebuild.rst), written as a netlist
(``wv.tcl``), hold slack was taken at every pin of tiles 0 and 1 in two ways
(``vf.tcl``): with the tiles as their Liberty views, and flat, with the tile's
sign-off netlist and the parasitics of the tile's sign-off run on each tile
instance. The top's wires were left out in both, so the two differ only in
how the tile is modelled. Constraints: the unit's, mode ``func``, clocks
propagated. The scripts are in ``runs/2026-12-21-early-views/``; the table
below is ``table.py``'s output.

- FF: the view-based run over all 16 tiles; the flat run with every tile's
  parasitics, stopped after tiles 0 and 1 (and 107 pins of tile 2, not used)
  because the flat queries would have taken about 3 hours for all 16 tiles
  (2 threads).
- SS: both runs over tiles 0 and 1, the flat run with the parasitics of tiles
  0 and 1 only (see the load and store rows below).

Finding: the views' clock-to-output arcs are late arcs
------------------------------------------------------

``write_timing_model`` gives each output one clock-to-output arc, which the
timer takes for early and late analysis alike. Tile alone, with the views'
constraints and parasitics (``tile_out.tcl``, ``viewarc.py``, FF, 4 fF), the
FF view's arcs lie 10.4 to 13.4 ps under the latest arrival at every output,
and 17.7 to 71.0 ps over the earliest: 51.5 to 65.4 ps on ``fault_bits``,
37.5 to 65.0 ps on ``gather_data``, 52.8 to 71.0 ps on ``st_strb`` and 32.3
to 42.1 ps on ``cmp_bits``, the outputs that the lane-enable flop forces to
zero, whose earliest path starts at that flop. A top timed on the views alone
therefore reads hold on paths from the tiles up to about 100 ps better than
flat timing at SS.

Change: ``flow/views_early.tcl`` writes an early view at each corner
(``vxu_lane_{ss,tt,ff}_early.lib``, made with the views by ``make
lane-views``): the late view with each output arc's delays replaced by the
earliest arrival at the output at each load of its table, from the same
database, constraints and parasitics. Input pins keep the late view's checks.
The top's ECO stages read it with ``read_liberty -min`` before the database
(``flow/early_views.tcl``). Read after the design was linked and timed, the
same command changed no slack (checked on tile 0's ``fault_bits[0]``, 47.9 ps
before and after); read before, it gave -16.2 ps there over SS and FF, in
OpenSTA and in OpenROAD.

Hold at the tile pins, flat less view-based, ps (tiles 0 and 1)
---------------------------------------------------------------

"late": the tile's views alone; "early": with its early views for min.
A negative figure means that flat timing reads less hold slack.

.. list-table::
   :header-rows: 1

   * - pins
     - FF late
     - FF early
     - SS late
     - SS early
   * - ``core_rst_n`` (input)
     - -4.2 to -4.2
     - -4.2 to -4.2
     - -6.8 to -6.8
     - -6.8 to -6.8
   * - ``lane_en`` (input)
     - -4.5 to -4.4
     - -4.5 to -4.4
     - -7.9 to -7.7
     - -7.9 to -7.7
   * - ``ld_data`` (input)
     - -19.9 to -17.8
     - -19.9 to -17.8
     - -70.9 to -66.7
     - -70.9 to -66.7
   * - ``ld_fault`` (input)
     - -19.0 to -18.2
     - -19.0 to -18.2
     - -69.0 to -67.5
     - -69.0 to -67.5
   * - ``ldw_sel`` (input)
     - +2.7 to +3.5
     - +2.7 to +3.5
     - -0.3 to +1.8
     - -0.3 to +1.8
   * - ``ldw_valid`` (input)
     - +1.3 to +1.3
     - +1.3 to +1.3
     - -4.0 to -4.0
     - -4.0 to -4.0
   * - ``ldw_vd`` (input)
     - +0.3 to +2.3
     - +0.3 to +2.3
     - -5.7 to -2.0
     - -5.7 to -2.0
   * - ``ldw_we`` (input)
     - +2.6 to +3.5
     - +2.6 to +3.5
     - -0.1 to +1.6
     - -0.1 to +1.6
   * - ``mask_alu`` (input)
     - +2.1 to +3.4
     - +2.1 to +3.4
     - -1.2 to +0.5
     - -1.2 to +0.5
   * - ``mask_len`` (input)
     - +2.6 to +3.7
     - +2.6 to +3.7
     - -1.0 to +0.9
     - -1.0 to +0.9
   * - ``mask_mac`` (input)
     - +2.2 to +3.2
     - +2.2 to +3.2
     - -1.4 to +0.5
     - -1.4 to +0.5
   * - ``op_alu_code`` (input)
     - +0.6 to +2.4
     - +0.6 to +2.4
     - -5.0 to -1.2
     - -5.0 to -1.2
   * - ``op_alu_ew`` (input)
     - +0.2 to +1.2
     - +0.2 to +1.2
     - -6.4 to -4.0
     - -6.4 to -4.0
   * - ``op_alu_local`` (input)
     - +1.6 to +1.6
     - +1.6 to +1.6
     - -3.2 to -3.2
     - -3.2 to -3.2
   * - ``op_alu_valid`` (input)
     - +1.2 to +1.2
     - +1.2 to +1.2
     - -4.0 to -4.0
     - -4.0 to -4.0
   * - ``op_alu_vd`` (input)
     - -0.2 to +2.1
     - -0.2 to +2.1
     - -6.7 to -2.1
     - -6.7 to -2.1
   * - ``op_alu_vs1`` (input)
     - +0.0 to +1.9
     - +0.0 to +1.9
     - -6.1 to -2.2
     - -6.1 to -2.2
   * - ``op_alu_vs2`` (input)
     - +0.0 to +2.1
     - +0.0 to +2.1
     - -6.4 to -2.1
     - -6.4 to -2.1
   * - ``op_alu_wen`` (input)
     - +1.1 to +1.1
     - +1.1 to +1.1
     - -3.8 to -3.8
     - -3.8 to -3.8
   * - ``op_alu_zero`` (input)
     - +0.3 to +0.3
     - +0.3 to +0.3
     - -5.7 to -5.7
     - -5.7 to -5.7
   * - ``op_mac_code`` (input)
     - +1.1 to +1.1
     - +1.1 to +1.1
     - -4.5 to -4.3
     - -4.5 to -4.3
   * - ``op_mac_local`` (input)
     - -12.0 to -12.0
     - -12.0 to -12.0
     - -28.9 to -28.9
     - -28.9 to -28.9
   * - ``op_mac_valid`` (input)
     - +1.9 to +1.9
     - +1.9 to +1.9
     - -2.7 to -2.7
     - -2.7 to -2.7
   * - ``op_mac_vd`` (input)
     - -2.2 to +3.3
     - -2.2 to +3.3
     - -10.7 to -0.1
     - -10.7 to -0.1
   * - ``op_mac_vs1`` (input)
     - -2.8 to +3.2
     - -2.8 to +3.2
     - -11.9 to -0.3
     - -11.9 to -0.3
   * - ``op_mac_vs2`` (input)
     - -4.9 to +0.7
     - -4.9 to +0.7
     - -15.2 to -5.1
     - -15.2 to -5.1
   * - ``op_mac_zero`` (input)
     - -2.3 to -2.3
     - -2.3 to -2.3
     - -10.6 to -10.6
     - -10.6 to -10.6
   * - ``scat_data`` (input)
     - +2.5 to +3.6
     - +2.5 to +3.6
     - -1.0 to +0.5
     - -1.0 to +0.5
   * - ``scat_valid`` (input)
     - +0.3 to +0.3
     - +0.3 to +0.3
     - -6.1 to -6.1
     - -6.1 to -6.1
   * - ``scat_vd`` (input)
     - +1.0 to +2.3
     - +1.0 to +2.3
     - -4.4 to -1.8
     - -4.4 to -1.8
   * - ``scat_we`` (input)
     - +2.9 to +3.3
     - +2.9 to +3.3
     - -0.7 to +0.1
     - -0.7 to +0.1
   * - ``cmp_bits`` (output)
     - -37.8 to -26.9
     - -1.0 to -0.4
     - -56.7 to -41.6
     - +2.7 to +3.6
   * - ``fault_bits`` (output)
     - -61.1 to -47.7
     - -1.9 to -1.2
     - -101.7 to -77.4
     - +0.9 to +2.2
   * - ``gather_data`` (output)
     - -59.8 to -31.0
     - -3.0 to -0.5
     - -95.5 to -48.8
     - -0.7 to +3.4
   * - ``st_data`` (output)
     - -1.2 to +0.9
     - +15.9 to +18.9
     - +31.1 to +34.0
     - +63.1 to +68.9
   * - ``st_strb`` (output)
     - -49.9 to -31.6
     - +17.2 to +18.3
     - -51.1 to -19.3
     - +64.7 to +66.9

With the early views, ``cmp_bits``, ``fault_bits`` and ``gather_data`` come
within -3.0 to +3.6 ps of flat timing at both corners. ``st_data`` and
``st_strb`` read 15.9 to 18.9 ps more hold flat than on the early views at FF,
on the safe side; they end at the unit's pins, whose budgets move with the
reference register described below.

Inputs from top registers keep the late view's checks: within -15.2 to +3.7 ps
of flat timing, except ``op_mac_local`` (-12.0 ps at FF, -28.9 ps at SS).
The margin for paths into the tiles goes from 65 ps, set against the views
that had been written without the tile's wires, to 35 ps
(``eco_tile_hold_margin_ps``), and the ECO now buffers the tile inputs to it
before its rerouting, where only ``eco_fix`` did so before, on the new wires
and with incremental routing.

Load and store buses (``ld_*`` in, ``st_*`` out) run between the unit's pins
and tile registers, and their port budgets count from the register that the
constraints take as the mean clock arrival (``at_mean_arrival``,
``mean.tcl``). View-based, that is a top register
(``u_network.gen_out[11].word[10]``); flat, with every tile's parasitics at
SS, a tile register (tile 0's ``u_regfile`` ``g_register[23].g_byte[0].value[3]``).
Flat timing at SS then read ``ld_data[23]`` of tile 0 with 46.0 ps less hold
(199.9 against 245.9 ps) and ``st_data[4]`` with 29.0 ps less setup (554.8
against 583.8 ps) than the view-based run. The SS rows of the table for these
pins come from the flat run with only tiles 0 and 1 annotated, which moved the
reference further (-66.7 to -70.9 ps on ``ld_data``); they are not the flat
figures of the whole unit. Sign-off times flat, so its figures for these ports
stand; the flow's own port figures are off by this shift, which is listed as
a weakness. No path of these ports is near its limit in these runs (worst
flat hold on ``ld_*`` 152.7 ps at SS, setup on ``st_*`` 554.8 ps at SS, top
wires left out).

Build folder
------------

``flow/eco.tcl`` and ``flow/eco_fix.tcl`` gained the early views, and the
ECO stages' settings of the top moved from ``flow/vxu/backend.tcl`` to
``flow/vxu/eco_settings.tcl``, which only those stages read. Neither changes
a value that the tile's ECO stages or the top's clock-tree and routing stages
read, but their build stamps hash whole files: the tile's ``eco`` and
``eco_fix`` stamps and the top's ``cts`` and ``route`` stamps were written
again by hand with the Makefile's own commands, and the stages' databases
marked current (``touch``), instead of running the stages again. The top's
routing stage was running from 18:48 on the unchanged files.
