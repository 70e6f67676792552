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
