Figeac-VXU integration notes
============================

Figeac-VXU is delivered as one hard block, ``vxu``, that contains its 16 lane
tiles (``vxu_lane``) already placed and routed. In each core it sits between
the scheduler on its north edge and the load-store unit on its south edge. Its
outline is about 856 × 142 um, an estimate that the first synthesis sets again
(Figeac-VXU specification, Floorplan). The meaning of every port and register
is given in the Figeac-VXU interface. Widths below are those of 16 lanes.

Ports and timing budgets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 40 12 8 13 13

   * - Group
     - Ports
     - Edge
     - Clock
     - Input delay
     - Output delay
   * - Issue
     - ``iss_valid``, ``iss_op[95:0]``, ``iss_scalar_a[63:0]``, ``iss_scalar_b[63:0]``
     - north
     - ``clk``
     - 470 ps
     -
   * - Issue
     - ``iss_ready``
     - north
     - ``clk``
     -
     - 530 ps
   * - Status
     - ``sts_valid``, ``sts_data[15:0]``
     - north
     - ``clk``
     -
     - 530 ps
   * - Load return
     - ``ld_valid``, ``ld_tag[3:0]``, ``ld_data[511:0]``, ``ld_fault[63:0]``
     - south
     - ``clk``
     - 590 ps
     -
   * - Store data
     - ``st_valid``, ``st_data[511:0]``, ``st_strb[63:0]``
     - south
     - ``clk``
     -
     - 470 ps
   * - AHB-Lite
     - ``hsel``, ``haddr[31:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``, ``hwdata[31:0]``, ``hready``
     - west
     - ``fclk``
     - 1,000 ps
     -
   * - AHB-Lite
     - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - west
     - ``fclk``
     -
     - 1,000 ps
   * - Clocks and resets
     - ``clk``, ``fclk``, ``rst_n``, ``frst_n``
     - west
     -
     -
     -
   * - Scan
     - ``scan_en``, ``scan_mode``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - west
     -
     -
     -

An input delay is the time after the clock edge by which the chip must deliver
the signal at the pin. An output delay is the time that the chip needs after
the pin, so an output is valid at the pin by the period less that delay and
less the setup uncertainty. Both count from the mean arrival of the clock at
the unit's port registers. Minimum delays are 0 ps at every port.

Every output comes from a flop, and the outputs that a reset forces to 0 (see
Clocks and resets) pass one AND gate after it with the synchronized reset of
their domain. No output depends on an input in the same cycle.

Bits ``32i`` to ``32i+31`` of ``ld_data`` and ``st_data``, and bits ``4i`` to
``4i+3`` of ``ld_fault`` and ``st_strb``, have their pins directly below tile
``i``, with bit 0 at the west end. ``ld_valid``, ``ld_tag`` and ``st_valid``
are below the centre of the strip, and the scheduler's pins are centred on the
north edge. The load-store unit should place its ends of the load and store
buses in the same order, so that the wires cross the boundary straight. The
order of every edge is given in the Pin placement section of the Figeac-VXU
specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Function
     - Frequency
   * - ``clk``
     - Core clock, shared with the scheduler and the load-store unit
     - 850 MHz (1,176 ps)
   * - ``fclk``
     - Fabric clock of the AHB-Lite interconnect, asynchronous to ``clk``
     - 400 MHz (2,500 ps)
   * - ``rst_n``
     - Core reset, active low
     -
   * - ``frst_n``
     - Fabric reset, active low
     -

In scan shift both clocks run at 10 ns. The unit builds its own clock tree
from each pin. The clock tree path arcs of its Liberty views (Hand-off views) give
the insertion delay from each clock pin, in ps (views written from the final
database of runs/2026-12-24-top-eco.rst):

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
     - 529.5
   * - ``fclk``
     - 214.3
     - 303.9
     - 146.4
     - 185.0

The views time each tile as a cell, so the minimum of ``clk`` is at the
tiles' ``clk`` pins. Behind each tile pin, the tile's own views add 208.7 to
243.0 ps at SS and 126.8 to 146.9 ps at FF to its registers.
Read flat over every register clock pin of both levels on that database's
sign-off parasitics (``make check-skew``), the rising edge of ``clk``
arrives 728.0 to 805.6 ps after the pin at SS and 451.4 to 530.1 ps at FF,
at the port registers 738.7 to 799.8 ps and 462.1 to 520.5 ps. The rising
edge spreads 77.6 ps at SS and 78.7 ps at FF over those pins, and the
falling edge, which only the scan chains' lockup latches use, 95.0 ps and
94.9 ps.
The port budgets count from the mean arrival at the unit's port registers, so
the chip balances the registers of the scheduler and the load-store unit
against it.

Each reset may be asserted alone and at any time, asynchronously. The unit
synchronizes the release. When a reset rises at least a setup time before a
rising edge of its clock, the ports first accept in the cycles given in the
Resets section of the Figeac-VXU interface. A release closer to the edge can
take effect one cycle later. During a core reset the unit accepts no pair,
returns no status and ignores load returns, so the scheduler and the
load-store unit can keep running through it.

``iss_ready``, ``sts_valid``, ``st_valid`` and every bit of ``sts_data`` go to
0 asynchronously when ``rst_n`` falls, and ``hreadyout`` when ``frst_n``
falls. A neighbour that keeps running through a reset of the unit alone
receives that reset from a flop on its own clock, or treats these outputs as
asynchronous while the reset is asserted.

Load-store unit
---------------

The load-store unit must follow these rules:

1. It returns loads in the order in which they issued, one return for each
   load operation.
2. It returns on ``ld_tag`` the tag that the scheduler gave it with the load,
   which is the ``tag`` field of the load operation.
3. It returns a load's data no earlier than the cycle in which the unit's
   issue report for that load is on ``sts_data`` (``sts_data[8]``, with the tag
   in ``sts_data[12:9]``).
4. It drives ``ld_valid``, ``ld_tag``, ``ld_data`` and ``ld_fault`` of one
   return in one cycle. There is no ready, and ``ld_valid`` is sampled at
   every edge.
5. It takes store data in the cycle in which ``st_valid`` is 1. There is no
   back-pressure, and a store is never repeated.
6. It sets the ``ld_fault`` bit of every byte that it cannot deliver. The unit
   ignores faults of inactive elements, so the load-store unit needs no
   predicate.

The status pins are on the north edge, beside the scheduler. A load can be
held at issue for any number of cycles, so no fixed latency meets rule 3. The
simplest arrangement is for the scheduler to pass a load to the load-store unit
only once it sees the load's issue report.

A return that breaks rule 1 or 2, or that belongs to a load lost in a core
reset, is dropped and reported in ``sts_data[15]``. The unit compares the tag
with its oldest load only, so a stale return from before a core reset is
caught only when its tag differs from that of the oldest new load. The
scheduler should therefore hand out tags in rotation through all 16 values and
continue the rotation through a core reset of the unit. With at most 8 loads
in the unit, the returns from before the reset then never carry the tag of the
oldest new load.

Scheduler
---------

The scheduler offers an operation pair with ``iss_valid``, and the pair is
taken at an edge at which ``iss_ready`` is also 1. ``iss_ready`` comes from a
flop and never depends on ``iss_valid`` in the same cycle. The unit buffers
two pairs and resolves every dependency between pairs itself, so the
scheduler tracks none. The layout of ``iss_op`` is given in the Operation pair
section of the Figeac-VXU interface. The scheduler gives every load operation
a tag in its ``tag`` field and the same tag to the load-store unit.

Status returns with no back-pressure, and the scheduler must take the events
of every cycle. They are the count of a ``PCNT``, the issue of a load, and the
completion, fault or drop of a load. A load fault is the scheduler's cue to
take the exception.

A lane-enable change stops issue until the pipeline and the load queue are
empty, so ``iss_ready`` can stay low while the outstanding loads return.

AHB-Lite
--------

The unit is an AHB-Lite slave on ``fclk`` with 32-bit data. It decodes
``haddr[7:0]`` only, so the interconnect gives it a region of at least 256
bytes. Only word accesses are accepted. The registers and their responses are
given in the AHB-Lite registers section of the Figeac-VXU interface. A
fabric-domain register answers without wait states. A core-domain register
answers after a crossing into ``clk``. The bound on its data phase, its need
of a running ``clk`` and its response when it meets a core reset are given in
the same section.

To change the enabled lanes, software writes ``LANE_EN`` and polls
``CTRL_STATUS`` until bit 0 reads 0. ``LANE_EN`` then reads back the applied
enables.

Power
-----

The unit has one supply net, ``VDD``, and one ground net, ``VSS``. It is fed
from the chip's bumps over M9, with one ``VDD`` and one ``VSS`` site every
50 um along each of three rows over its length, and the chip must provide a
bump at each site. The unit uses M1 to M7 for its signals and M8 and M9 for
its power mesh, so it leaves no layer for chip wiring across it.

The static IR-drop limit of 3% on each rail counts from the bump sites down to
the cell rails, and it is shared between the top and the tiles (Figeac-VXU
specification, Power). The drop in the package and the bumps is outside it.
The unit is timed at 0.63 V at the slow corner and 0.77 V at the fast corner.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``scan_en``
     - Shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - Test mode, which bypasses the reset synchronizers
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - Chains 0 to 16

Two modes are delivered. In ``func`` both ``scan_en`` and ``scan_mode`` are 0.
In ``shift`` both are 1 and both clocks run at 10 ns. Chains 0 to 15 shift on
``clk`` and chain 16 on ``fclk``, so the tester pulses both clocks. Every flop
except the synchronizer stages is a mux-D scan flop. Capture is not a timed
mode, and the views give no timing for it. Chains 0 to 15 are estimated at
about 1,900 flops each and chain 16 at about 150, which the first synthesis
replaces with counts.

Hand-off views
--------------

``make handoff`` collects these under ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Corners or modes
   * - GDS
     - ``vxu`` with its tiles merged in, and ``vxu_lane``
     -
   * - LEF
     - Abstracts of ``vxu`` and ``vxu_lane``, with pins, power pins and their
       own shapes as obstructions
     -
   * - Liberty, late
     - Timing models of ``vxu`` and ``vxu_lane`` (``write_timing_model``), each
       written in a session of its own from constraints without port drivers,
       ``vxu`` in ``func``. The ``min_clock_tree_path`` and
       ``max_clock_tree_path`` arcs of ``clk`` and ``fclk`` give the insertion
       delay from each clock pin to the registers, in ``vxu`` up to the
       tiles' ``clk`` pins (Clocks and resets)
     - ``vxu`` at SS (0.63 V, 100 C) and FF (0.77 V, 0 C); ``vxu_lane`` at SS,
       TT (0.7 V, 25 C) and FF
   * - Liberty, early
     - The late model with each clock-to-output arc at the earliest arrival at
       the output, for ``read_liberty -min``; the late model's arcs lie near the
       latest path, up to 71.0 ps over the earliest at FF
       (runs/2026-12-21-early-views.rst)
     - SS, TT, FF
   * - Netlist
     - Verilog of ``vxu`` and ``vxu_lane``
     -
   * - SPEF
     - Extracted parasitics of ``vxu`` (its sign-off run) and ``vxu_lane``
     - ``vxu`` at SS, TT and FF; ``vxu_lane`` one file, as extracted
   * - SDC
     - Constraints of ``vxu`` and ``vxu_lane``
     - ``func`` and ``shift``

The port table is the Ports section of the Figeac-VXU interface, with the
Tile ports section of the Figeac-VXU specification for the tiles.
