Figeac-VXU specification
========================

Figeac-VXU is the integer vector execution unit of one server core. It
executes one ALU operation and one multiply-accumulate operation on a 512-bit
vector in every cycle of an 850 MHz clock, at the slow corner of ASAP7. It is
built from 16 identical hardened lane tiles (``vxu_lane``) and a top level
(``vxu``) that holds issue control, the predicate state, load control and the
cross-lane network. There are no SRAM macros. The ports, registers and
operations are defined in the Figeac-VXU interface.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Notes
   * - ``LANES``
     - 16
     - 16 or 12, nothing between
   * - ``VLEN``
     - ``32 * LANES``
     - 512 bits at 16 lanes, 384 bits at 12
   * - Element widths
     - 8, 16 and 32 bits
     - An element takes the predicate bit of its lowest byte
   * - Vector registers
     - 32 of ``VLEN`` bits
     - Flops in the tiles
   * - Predicate registers
     - 16, and ``FFR``
     - ``VLEN / 8`` bits each, one bit per byte

``LANES`` is fixed after the first synthesis at whichever of 16 and 12 brings
the whole unit nearer 400,000 cells. For a tile of ``T`` cells and a top of
17,000 cells at either count, 16 lanes are nearer while
``16 T + 17,000 - 400,000`` is less than ``400,000 - 12 T - 17,000``, that is
while ``T`` stays below about 27,360 cells, 14% above the tile estimate. At 12
lanes the vectors are 384 bits wide, the unit makes 48 int8 MACs per cycle,
and six tiles sit on each side of the centre column. Every width that follows
from ``LANES`` is written in terms of ``LANES`` in the RTL, the constraints and
the scripts.

Microarchitecture
-----------------

Pipeline
^^^^^^^^

Cycle ``k`` is the clock period that follows rising edge ``k``. A register
"loads at edge ``k``" and its output is valid in cycle ``k``. A pair issued in
cycle ``s`` passes through these stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Where
     - Work
   * - I0
     - before ``s``
     - top
     - The skid buffer accepts the pair
   * - I1
     - ``s``
     - top
     - Decode and hold check. The issued pair loads the broadcast registers at edge ``s+1``
   * - D
     - ``s+1``
     - north band
     - The broadcast registers drive the tiles, which load their operation registers at edge ``s+2``
   * - R
     - ``s+2``
     - tile
     - Register read through five read mux trees, with write-through of the writes made at edge
       ``s+3``, into the operand registers at edge ``s+3``
   * - E
     - ``s+3``
     - tile and top
     - Bypass selection, the ALU, or the first MAC stage. The top forms the byte-active masks and
       the tile loads them at edge ``s+4`` beside the ALU result and the compare register
   * - W
     - ``s+4``
     - tile
     - The ALU result is written at edge ``s+5``. The second MAC stage adds the accumulator into the
       MAC result register at edge ``s+5``. The top writes a compare's predicate at edge ``s+5``
   * - MW
     - ``s+5``
     - tile
     - The MAC result is written at edge ``s+6``

A store loads the tile's staging register at edge ``s+4`` from operand a after
the bypass, and ``st_data`` and ``st_strb`` at edge ``s+5``. The top loads
``st_valid`` at the same edge. ``st_data`` then holds until the next store,
while ``st_strb`` loads zero at every edge ``s+5`` that follows no store, so the
strobes are high only in the store's own cycle.

A compact or splice loads the tile's gather register at edge ``s+4``. The
network input register at the centre loads at edge ``s+5``, its output
register at edge ``s+6``, and the tile's scatter register at edge ``s+7``. The
result is written through the ALU write port at edge ``s+8``. Splice sends
operand a at edge ``s+4`` and operand b, held in the tile, at edge ``s+5``, so
each later step is one cycle later and the write is at edge ``s+9``.

A load return sampled at edge ``m`` (L0) passes through these steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Edge
     - Work
   * - L0
     - ``m``
     - Each tile loads its 32 data bits and 4 fault flags beside its pins. The top loads ``ld_valid`` and ``ld_tag``
   * - L1
     - ``m+1``
     - The fault flags reach the top's L1 register. The tag is compared with the oldest queue entry
   * - L2
     - ``m+2``
     - The top finds the first faulting active element and loads the load-write controls, ``FFR``, the
       status and the scoreboard. The queue entry is freed
   * - L3
     - ``m+3``
     - The tiles load the load-write controls into a register
   * - L4
     - ``m+4``
     - The tiles write the register

The tile carries the load data through registers at edges ``m`` to ``m+3``. A
load-write control that reached a clock-gate enable straight from the top would
break the rule that every cross-level path ends at a flop, so the controls are
registered in the tile for one cycle before the write.

Register slice and write ports
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each tile holds 32 registers of 32 bits. Each register byte has its own clock
gate, enabled when any write port writes that byte. There are three write
ports:

.. list-table::
   :header-rows: 1

   * - Port
     - Source
     - Write edge
   * - ALU
     - ALU result register, or scatter register for compact and splice
     - ``s+5``, or ``s+8`` and ``s+9``
   * - MAC
     - MAC result register
     - ``s+6``
   * - Load
     - L3 load data register
     - ``m+4``

When the ALU and MAC ports write the same byte at one edge, the ALU port wins,
because its operation is one pair younger. The holds keep the load port away
from a register that another port writes.

Byte enables of a result
^^^^^^^^^^^^^^^^^^^^^^^^

Every result that writes a vector register carries, per byte, a write enable
and a value. For a merging operation the enable is set on active bytes. For a
zeroing operation it is set on every byte, and the value of an inactive byte is
zero. The register slice and every bypass use the same pair, so a forwarded
value always equals what the register will hold.

Bypass
^^^^^^

Each of the five read operands is selected per byte in E from the youngest
source that writes that byte:

1. the ALU result register (the ALU operation of the previous pair),
2. the MAC result register (the MAC operation two pairs back),
3. the operand register loaded in R, which already holds writes made at the end of R.

The accumulator of a MAC operation is selected again in its W cycle, per byte,
from the MAC result register (the previous pair's MAC operation) or else the
value selected in E. The ALU result register is never a source in W, because it
then holds the same pair's ALU result. A MAC result used as operand a or b, or
by any ALU-slot operation, in the very next pair is not yet computed, so issue
holds that pair for one cycle.

Store data and the gather bus take operand a after the bypass.

Masks
^^^^^

The top forms for each tile, in E, the governing bits ``g`` of the ALU-slot and
MAC-slot operations and the length and lane bits ``(b < LEN) & LANE_EN``, and
the tile loads them at edge ``s+4``. Most of the work is done a cycle earlier:
in R the top selects the value that ``P[pg]`` will hold after edge ``s+3``,
with any write at that edge, ANDs it with the length and lane bits of that
edge, and registers the result. A compare that writes ``P[pg]`` at edge
``s+3`` sends its bits from the tiles too late for R, so its term is added in
E from registered compare bits. E then holds only that register, one gate and
the wire to the tile. The tile expands the governing bits by the
element width, so every byte of an element takes the bit of its lowest byte.

For an operation governed by a predicate that a compare of the previous pair
writes, the top has not yet written the predicate. The top then tells the tile,
with the operation, to form the governing bits from its own compare register,
the compare's registered mask and the length and lane bits.

The top keeps its own copy of each compare's mask for the predicate write. It
forms it in W from the predicate registers, which by then hold any value that
the previous compare wrote.

Tile ports
^^^^^^^^^^

Every tile input goes straight to a flop, and every output comes from a flop,
except that the lane-enable flop forces ``cmp_bits``, ``fault_bits``,
``gather_data`` and ``st_strb`` to zero.

The compare register loads at every edge. At edge ``s+4`` of a compare it
takes each element's result at the element's lowest byte and zero at its
other bytes, and at every other edge it loads zero, so ``cmp_bits`` is zero in
every cycle that follows no compare. The gather register holds between the
compacts and splices that load it.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Loaded or launched at
   * - ``clk``
     - in
     - 1
     - north
     -
   * - ``core_rst_n``
     - in
     - 1
     - north
     - Synchronous reset from the top's reset synchronizer, registered in the tile
   * - ``lane_en``
     - in
     - 1
     - north
     - Lane-enable flop, on the ungated clock
   * - ``op_alu_valid``, ``op_alu_code[5:0]``, ``op_alu_ew[1:0]``, ``op_alu_zero``, ``op_alu_wen``, ``op_alu_local``,
       ``op_alu_vd[4:0]``, ``op_alu_vs1[4:0]``, ``op_alu_vs2[4:0]``
     - in
     - 27
     - north
     - Operation register, edge ``s+2``
   * - ``op_mac_valid``, ``op_mac_code[1:0]``, ``op_mac_zero``, ``op_mac_local``, ``op_mac_vd[4:0]``,
       ``op_mac_vs1[4:0]``, ``op_mac_vs2[4:0]``
     - in
     - 20
     - north
     - Operation register, edge ``s+2``
   * - ``mask_alu[3:0]``, ``mask_mac[3:0]``, ``mask_len[3:0]``
     - in
     - 12
     - north
     - Mask registers, edge ``s+4``
   * - ``ldw_valid``, ``ldw_vd[4:0]``, ``ldw_we[3:0]``, ``ldw_sel[3:0]``
     - in
     - 14
     - north
     - Load-write control register, edge ``m+3``
   * - ``cmp_bits[3:0]``
     - out
     - 4
     - north
     - Compare register, edge ``s+4``
   * - ``fault_bits[3:0]``
     - out
     - 4
     - south
     - L0 fault register, edge ``m``
   * - ``gather_data[31:0]``
     - out
     - 32
     - south
     - Gather register, edge ``s+4`` (and ``s+5`` for splice)
   * - ``scat_valid``, ``scat_vd[4:0]``, ``scat_we[3:0]``, ``scat_data[31:0]``
     - in
     - 42
     - south
     - Scatter register, edge ``s+7`` (``s+8`` for splice)
   * - ``ld_data[31:0]``, ``ld_fault[3:0]``
     - in
     - 36
     - south
     - L0 registers, edge ``m``
   * - ``st_data[31:0]``, ``st_strb[3:0]``
     - out
     - 36
     - south
     - Store registers, edge ``s+5``
   * - ``scan_en``
     - in
     - 1
     - west
     - Scan enable, also the test enable of every clock gate
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - 8
     - west
     - Scan chains

``op_alu_wen`` is set when the ALU-slot operation writes ``vd`` through the
ALU port (codes 0x00 to 0x0F, unless the MAC slot of the pair names the same
``vd``). ``op_alu_local`` and ``op_mac_local`` select the tile's own compare
register for the governing bits. ``ldw_we`` and ``ldw_sel`` are the byte write
enables and the choice between load data (1) and zero (0). ``scat_we`` are the
byte write enables of the compact or splice result, and ``scat_data`` already
holds zeros where the result is zeroed.

Issue control
^^^^^^^^^^^^^

The scoreboard records, for each vector register, the pending MAC write of the
previous pair, a pending load, and a pending compact or splice write with its
write edge. For each predicate register and for ``FFR`` it records a pending
writer, and for the length a pending ``SETLEN``. The hold rules are those in the
Holds section of the interface document. The ALU write port is reserved for the
edge at which a compact or splice writes, and an ALU-slot operation that writes a
vector register at that edge is held for one cycle.

A saturating operation completes in E like every other ALU operation, so no
operation is held behind it.

A lane-enable write from AHB-Lite sets a pending flag. Issue stops, and once
no operation is in flight and the load queue is empty, the new enables are
loaded and issue resumes. Every tile's pipeline is then empty, so its frozen
registers hold no valid operation when its clock gate closes.

Load control
^^^^^^^^^^^^

The load queue at the top holds 8 entries in issue order. An entry is written
at the issue edge ``s+1`` with the tag, ``vd``, the kind of load (``LD`` or
``LDFF``), the zeroing choice and the load's active bytes. The active bytes are
formed at issue from the predicate registers, ``LEN`` and ``LANE_EN``, which is
safe because a load waits at issue while its predicate or the length has a
writer in flight. The status register loads the issue report at the same edge.
A return sent in the cycle of that report is sampled at edge ``s+2`` at the
earliest and always finds its entry.

At L1 the tag of a return is compared with the oldest entry. At L2 the top
either drops the return or completes the oldest load under the fault rules of
the Loads section of the Figeac-VXU interface, chosen by the recorded kind. An
``LD`` with a fault on any active element clears every ``ldw_we``, so it
writes nothing and reports a fault. Completion at L2 also frees the entry and
the scoreboard's pending load. The tiles write two edges later, which is still
in time for a dependent operation, because its register read falls in cycle
``m+4`` at the earliest.

``RDFFR`` and ``SETFFR`` wait at issue until every older ``LDFF`` has
completed. Without that hold a ``SETFFR`` issued behind a first-fault load
would set ``FFR`` first and then lose part of it to the load's clear at L2.

Floorplan
---------

The unit is a strip with an aspect ratio of 6:1 between the scheduler on its
north side and the load-store unit on its south side, and its height is set by
the core floorplan. It is divided into a north band, a tile row and a south
band. Tiles 0 to 7 are placed west of the centre column and tiles 8 to 15 east
of it, all in R0, so that every tile lies directly above the load and store
pins of its own bytes.

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Contents
   * - Die
     - 856 × 142
     -
   * - North band
     - 856 × 14
     - Operation broadcast, byte-active masks, load-write controls, compare
       returns, lane enables, the core reset, the ``clk`` trunk, and the
       AHB-Lite slave at the west end
   * - Tile row
     - 856 × 106
     - Tiles 0 to 7, centre column, tiles 8 to 15
   * - South band
     - 856 × 22
     - Gather and scatter buses, fault-flag returns, and the load and store
       buses crossing from their pins to the tiles
   * - Tile
     - 49 × 106
     - One lane at 52% utilization
   * - Channel between tiles
     - 2
     - Placement blockage, power only
   * - Centre column
     - 40 × 142
     - Issue control, predicates, load control, the compact and splice
       network, status

The outline follows from the estimates of 24,000 cells and about 2,700 um2 of
cell area a tile, at the starting utilization of 52%, and 17,000 cells at the
top. A tile then needs 2,700 / 0.52 = 5,190 um2. The bands are 14 um and
22 um high, 14 channels of 2 um separate neighbouring tiles, and the centre
column is 40 um wide with a 2 um channel on each side. Tiles of height ``h``
therefore give a die of width ``16 × 5,190 / h + 72`` um and height
``h + 36`` um. A ratio of 6:1 gives ``h`` = 106 um, so a tile is 49 × 106 um
(5,194 um2) and the die 856 × 142 um. The top's cell area of about 2,500 um2 is
placed mostly in the centre column, whose 40 × 142 = 5,680 um2 would be 44%
used if it held all of it. The AHB-Lite slave and the repeaters of the long
wires are placed in the bands. These figures are set again from the first
synthesis.

The first synthesis set these figures again (runs/2026-12-19-lane-trial.rst and
runs/2026-12-20-top-congestion.rst). A tile holds 26,524 cells and about
3,150 um2 of placed cell area, 17% over the estimate, so at 52% it is
58.752 × 105.840 um (392 rows). The top's own logic is 23,606 cells. Global
routing of the trial floorplan overflowed in the north band west of the centre
column, where the issue and broadcast logic meets the buses to the west tiles,
and the north band was raised to 18.90 um (70 rows), for a die of 1,021.680 ×
147.960 um (6.91:1). That placement routed globally, but once the clock tree
and its hold buffers were in, the detailed router could not clear the region
round the centre column (runs/2026-12-20-top-backend.rst). Both bands were then
raised until the die is 6:1, the north band to 30.24 um (112 rows) and the
south band to 33.21 um (123 rows), which gives a die of 1,021.680 × 170.370 um.

.. list-table::
   :header-rows: 1

   * - Region
     - Planned (um)
     - Placed (um)
   * - Die
     - 856 × 142
     - 1,021.680 × 170.370
   * - North band
     - 14
     - 30.24
   * - South band
     - 22
     - 33.21
   * - Tile
     - 49 × 106
     - 58.752 × 105.840
   * - Centre column
     - 40
     - 40.176
   * - Channel between tiles
     - 2
     - 2.16

The band heights are checked against the horizontal wires beside the centre
column, where the wires of eight tiles meet. The top's horizontal wires run on
M4 (48 nm pitch) and M6 (64 nm pitch).

.. list-table::
   :header-rows: 1

   * - Band
     - Wires beside the centre column
     - M4 and M6 tracks
     - Use
   * - North
     - 25 per tile (masks, load-write enables and selects, compare bits, lane
       enable) for 8 tiles, about 55 shared (operation, ``ldw_valid``, ``ldw_vd``,
       core reset) and about 55 for the AHB-Lite crossing, about 310 in all
     - 291 + 218 = 509
     - about 61%
   * - South
     - 72 per tile (gather, scatter data and enables, fault flags) for 8
       tiles and 6 shared (``scat_valid``, ``scat_vd``), 582 in all
     - 458 + 343 = 801
     - about 73%

The rest of the tracks is left for the M6 power straps and for detours. The
south band is the tighter of the two, so its height is confirmed from global
routing of the trial floorplan.

Inside a tile the control pins are on the north edge and the data pins (load,
store, gather and scatter) on the south edge. The register slice is split into
four byte columns aligned with the byte slices of the ALU and the MAC unit,
with the read mux trees placed beside the register columns. The mask
registers and the register clock gates are placed near the north edge, where
the masks enter.

Pin placement
-------------

At both levels, pins on the north and south edges are on M5 and pins on the
west edge on M4. Every bus is placed with bit 0 at its west end, or at its
north end on the west edge. The unit's pins are placed as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Position
   * - North
     - ``iss_scalar_a``, ``iss_scalar_b``, ``iss_op``, ``iss_valid``,
       ``iss_ready``, ``sts_valid``, ``sts_data``
     - Centred on the centre column, at every third M5 track (about 35 um)
   * - South
     - For each byte ``b``: ``ld_data[8b+7:8b]``, ``ld_fault[b]``,
       ``st_data[8b+7:8b]``, ``st_strb[b]``
     - Below the column of byte ``b`` in tile ``b / 4``
   * - South
     - ``ld_valid``, ``ld_tag``, ``st_valid``
     - Below the centre column
   * - West
     - ``fclk``, ``frst_n``, the AHB-Lite inputs in the order of the port
       table of the Figeac-VXU interface, ``hrdata``, ``hreadyout``, ``hresp``,
       ``clk``, ``rst_n``
     - Along the north band, at every second M4 track (about 11 um)
   * - West
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - Along the south band

The tile pins are placed as follows. Tiles are identical and all in R0, so
every tile has the same order.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Position
   * - North
     - ``clk``
     - Middle of the edge
   * - North
     - For each byte ``k``: ``mask_alu[k]``, ``mask_mac[k]``, ``mask_len[k]``,
       ``ldw_we[k]``, ``ldw_sel[k]``, ``cmp_bits[k]``
     - Above the column of byte ``k``
   * - North
     - The ALU-slot operation fields, then ``lane_en``, ``core_rst_n``,
       ``ldw_valid``, ``ldw_vd`` and the MAC-slot operation fields
     - In the gaps between the byte groups, with the ALU slot west of ``clk``
       and the MAC slot east of it
   * - South
     - For each byte ``k``: ``ld_data[8k+7:8k]``, ``ld_fault[k]``,
       ``st_data[8k+7:8k]``, ``st_strb[k]``, ``gather_data[8k+7:8k]``,
       ``scat_data[8k+7:8k]``, ``scat_we[k]``, ``fault_bits[k]``
     - Below the column of byte ``k``, byte 0 at the west
   * - South
     - ``scat_valid``, ``scat_vd``
     - Middle of the edge
   * - West
     - ``scan_en``, ``scan_in``, ``scan_out``
     - South end of the edge

A tile's load and store pins lie directly above the unit's pins of the same
bits, so those wires cross the south band straight on M5. The tile's scan pins
sit at the south end of its west edge, so the top reaches them from the south
band and routes nothing in the channels.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Power
   * - ``vxu_lane``
     - M1 to M6
     - M1 and M2 rails, M5 straps, M6 straps as block pins
   * - ``vxu``
     - M1 to M7
     - M1 and M2 rails in the bands and the centre column, M5 and M6 straps
       there, M7 straps over the whole unit, M8 and M9 mesh

M8 and M9 carry power only. Even layers run horizontally and odd layers
vertically. The tiles block M1 to M6 to the top, so the top's horizontal wires
run in the bands on M4 and M6, and M7 is the only layer on which the top can
cross a tile.

The global router's layer adjustments follow the congestion each level showed.
In the tile, M2 and M3 carried most of the wire and most of the detailed
router's markers, so M2 keeps 0.5 of its tracks back, M3 0.4 and M4 to M6
0.15, which moved wire onto M4 and M5 (runs/2026-12-20-lane-backend.rst). On
the first die of the top the overflow lay round the centre column and in the
north band beside it after the clock tree's hold buffers, and it cleared only
with 0.1 on every layer, clock nets allowed from M2 up and the tree's double
spacing removed (runs/2026-12-20-top-backend.rst). On the 6:1 die the top
routes globally without overflow at the tile's adjustments, with clock nets on
M4 and up, which is the layer that the tree's wire estimate assumes
(runs/2026-12-20-top-closure.rst). The tile's abstract keeps its own shapes as
obstructions, so the top's router reaches the tile pins from outside the
tile's edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Clocks
   * - ``clk``
     - 1,176 ps (850 MHz)
     - The top's core-domain registers and every tile
   * - ``fclk``
     - 2,500 ps (400 MHz), asynchronous to ``clk``
     - The AHB-Lite slave and the fabric side of the crossings

Both clocks enter on the west edge in the north band, and both run at 10 ns in
``shift`` mode.

``clk`` runs from its pin along a trunk in the north band to the centre of the
strip. From there a balanced tree feeds the top's registers and the clock pin
of every tile. Each tile pin is reached earlier than the top's registers by
the tile's own insertion delay, so the registers of all tiles and of the top
are clocked together. The skew across all of them must be within 100 ps. The
sign-off measures skew within one level only, so a project script measures
it flat across both levels. Skew there is the spread of one edge of ``clk``
(rising, then falling) over every register clock pin of both levels, the
scan lockup latches included; each pin's arrival is the midpoint of its early
and late arrival. The latches open on the falling edge and the flops capture
on the rising one, and the tree's fall delays run longer than its rise delays,
so the spread of each pin's own triggering edge holds that difference as well:
the script reports it beside the skew, not as it.

Inside a tile the clock pin feeds the lane clock gate, which is closed while
the lane is disabled, and an ungated branch that clocks the lane-enable flop.
The reset register, the port registers, the pipeline and the 128 byte clock
gates of the register slice are clocked behind the lane gate. The lane-enable
flop is balanced with the port registers, because the sign-off's clocks check
holds every register on a port path close to their mean arrival.

The tile's tree is built by the tree builder from BUFx4, BUFx8 and BUFx12f
cells of the LVT flavor, with clock wires estimated on M5, whose resistance is
about a third of the platform's default estimate. Its mean insertion is
249 ps at SS and its skew 24 ps (tile sign-off run of 2026-12-20). The timing
views of the finished tile give the top its insertion as the clock-tree path
of the clock pin.

At the top, ``flow/vxu/clock.tcl`` places the trunk as five repeaters about
85 um apart from the ``clk`` pin to the centre of the north band, and from
there a binary tree in the north band to one buffer for each pair of tile clock
pins. Two register trees of the same shape, one in each band, start at the
centre and feed the top's registers and the 53 clock gates, whose own branches
the tree builder completes. Delay buffers bring each group's mean arrival,
summed over SS and FF, within 18 ps of its target, which for a tile pin is the
top's register mean less the tile's insertion from its view.

The nets of this designed structure are marked as clock nets, and balanced on
a wire model of M4's resistance (19.6 ohm/um) and 0.11 fF/um. Without the
mark the estimate gave their wires the signal resistance (32 ohm/um): on the
routed top of pass 14 the tile pins then arrived 130 ps earlier at SS than
balanced, and the top's registers spread over 170 ps. In that routing the
designed runs, on M4, read 0.073 fF/um where no wire ran beside them and up to
0.24 fF/um beside the tile row, so two runs of equal length took 30 and 58 ps.
The 275 nets of the structure are therefore routed at double spacing
(runs/2026-12-20-top-signoff.rst).

``fclk`` has a small tree of its own at the west end of the north band. No
path between the two clocks is timed except under the crossing rule below.

Hold at the top is repaired with the kit's delay cells (HB1xp67 to
HB4xp67), which the flow otherwise bars as slow buffers. The port budgets count
from a mean arrival near 870 ps at SS, so the 5% derates of both clock paths
ask about 90 ps of every input from the unit's pins. The tile's view gives each
output a single clock-to-output arc near its slowest path, which the top also
uses for hold, so the top reads too much hold slack where a tile output also
has a shorter path. The clock-tree stage therefore repairs paths that a tile
launches to 60 ps of hold slack on the view, and paths that a tile captures to
65 ps, because the tile's registers were clocked later than the insertion that
its view gave (183.5 ps at SS, against a mean latency of 248.9 ps in the
tile's sign-off run). Both margins come from flat timing
(runs/2026-12-20-top-closure.rst) against views that had been written without
the tile's wires; the views now carry them (clock-tree paths of 208.7 to
243.0 ps at SS). From the ECO on, the top also reads the tile's early views
for hold, in which each output arc takes the earliest arrival at the output:
with them, flat timing and the views agree within 3.6 ps on the outputs that
the lane-enable flop forces to zero, against up to 101.7 ps at SS without
them, and paths into the tiles keep 35 ps of hold slack on the views for the
largest difference left on an input (28.9 ps at SS,
runs/2026-12-21-early-views.rst).

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Synchronizer
   * - ``rst_n``
     - ``clk``
     - Two stages, in the centre column
   * - ``frst_n``
     - ``fclk``
     - Two stages, at the west end of the north band

Each reset is asserted asynchronously and released through its synchronizer,
whose output falls with the reset pin and rises at the second rising edge
after the pin rises. Control flops take a synchronous reset from the
synchronizer output, because the ASAP7 scan flops have no asynchronous reset.
Register-slice and pipeline data flops are not reset. ``iss_ready``,
``sts_valid``, ``st_valid`` and every bit of ``sts_data`` pass one AND gate
with the output of the core reset synchronizer after their flop, and
``hreadyout`` one with the output of the fabric reset synchronizer. They fall
as soon as the reset is asserted and stay 0 until the flops behind them have
left reset, also after a reset pulse with no clock edge inside it.

Each tile receives the core reset on ``core_rst_n`` from a flop of its own at
the top, and registers it again, so a tile enters and leaves reset two edges
after the top. In that edge a
tile can still complete a write already accepted into its pipeline, which
does no harm because the vector registers are not defined after a reset. A
tile drops every operation, load write and scatter write presented while its
reset register holds zero, and accepts them again from the cycle in which it
first holds one. The lane clock gate is held open
while the tile is in reset, so a disabled lane clears its valid bits as well.

Either reset can be asserted alone, and the other domain keeps running.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_n``
     - The skid buffer, the pipeline and the load queue are emptied. ``LEN``,
       ``LANE_EN``, ``FFR`` and the predicate registers return to their reset
       values, and the vector registers are left undefined. The AHB-Lite slave
       keeps working, and a core-register access that reaches the core while
       it is in reset is refused with ERROR.
   * - ``frst_n``
     - The AHB-Lite slave, ``SCRATCH`` and the fabric side of the crossings
       are reset, and a core-register access in flight is abandoned. The core
       keeps running with all of its state.

The behaviour at the ports during each reset, and the first cycle in which
each port accepts after it ends, are given in the Resets section of the
Figeac-VXU interface, and the outcome of a core-register access that meets a
core reset in its table of concurrent requests. The implementation rests on
these points:

- The core takes each request once, at the first ``clk`` edge at which the
  synchronized request is high and the acknowledge is still low. At that edge
  it performs the access only if its synchronized reset is high, and it loads
  the read data and a flag that the access was refused, beside the rise of
  the acknowledge. The fabric side answers ERROR when the flag is set.
- Neither the request synchronizer nor the acknowledge is reset by the core
  reset. A core reset therefore never cuts a handshake, and the core never
  takes a request a second time.
- The core writes a register from an AHB-Lite access whole, in one edge, from
  data that the fabric side holds in flops without reset. A fabric reset in
  mid-handshake therefore leaves the write either done whole or not done.
- After its reset the fabric side starts no transfer until it sees the
  acknowledge low, so a short reset cannot complete a new access on a stale
  acknowledge.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Scheme
   * - Core-register request (register, write flag, write data)
     - ``fclk`` to ``clk``
     - Four-phase request and acknowledge, with the data held in the fabric
       domain until the acknowledge
   * - Read data and the refusal flag
     - ``clk`` to ``fclk``
     - Loaded in the core domain with the rise of the acknowledge and held
       until the core takes the next request
   * - ``rst_n`` and ``frst_n``
     - Pin to synchronizer
     - Asynchronous assertion, synchronized release

Request and acknowledge each pass a two-stage synchronizer, and every
synchronizer is instantiated through its wrapper module. The request's
synchronizer in ``clk`` has no reset, for the reason given under Resets. Every
path that crosses between the domains, and every path from a reset pin to its
synchronizer, is constrained by ``set_max_delay -ignore_clock_latency`` of at
most 1,176 ps together with ``set_false_path -hold``. The bound is one period
of the faster clock. A request is acted on no earlier than one ``clk`` period
after the first synchronizer stage can capture it, and the read data and the
refusal flag are used two ``fclk`` edges after the acknowledge is first
captured, so data that settles within 1,176 ps of its launch is stable when it
is used. Hold is not checked on these paths because their data stays stable
for the whole handshake.

The read data and the refusal flag change only at the edge at which the core
takes a request. The next request rises only after the fabric side has used
them and dropped the request, and no core reset clears the acknowledge or the
request synchronizer, so a reset cannot make the core load them again in
between. The sign-off configuration declares them a crossing qualified by the
synchronized acknowledge on this ground.

Scan
----

Every flop except the synchronizer stages is a mux-D scan flop, and the unit
is scanned in full. Two modes are timed:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` at 1,176 ps, ``fclk`` at 2,500 ps
   * - ``shift``
     - 1
     - 1
     - Both at 10 ns

A tile has 4 chains, and the top has 17. Top chain ``c``, for ``c`` from 0 to
15, runs on ``clk`` and threads chain ``c mod 4`` of the tiles ``4 (c div 4)``
to ``4 (c div 4) + 3`` together with a share of the top's core-domain flops.
Chain 16 runs on ``fclk`` through the fabric-domain flops. A lockup latch,
transparent while ``clk`` is low, follows every tile scan output, so that a
shift from one tile into the next does not depend on the skew between them.

The flow stitches the chains after global placement (``flow/scan_stitch.tcl``).
It shares each clock's flops equally among that clock's chains, cut by
position along the strip, and orders each chain in a serpentine from its scan
input to its scan output. At the top a chain enters its four tiles first, and
each lockup latch is placed below its tile's scan output. A chain ends on a
flop, never on a synchronizer stage.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
   * - Tile chains 0 to 3
     - 451 each
   * - Top chains 0 to 15
     - 4 × 451 from the tiles and 284 or 285 of the top's, 2,088 or 2,089
       in all, with 4 lockup latches
   * - Top chain 16
     - 96

One load of the longest chain takes 2,089 shift cycles, or 20.9 us at 10 ns.
``make check-scan-lane`` and ``make check-scan-top`` shift a random pattern
through every chain of the finished netlist in Icarus and compare it at every
scan output after the chain's length, with the inversion of each flop's
``QN`` output.

With ``scan_en`` at 0 in ``func`` every scan flop takes ``D``, but the timer
still checks its ``SI`` input, because it does not apply the scan enable that
the Liberty gives as the condition of that check. The ``func`` constraints
therefore leave out the paths to every ``SI`` pin, to the lockup latches and to
the tiles' scan inputs. The ``shift`` mode times all of them. Equivalence
between the netlist and the RTL is checked with ``scan_en`` at 0, which shows
that no ``SI`` input reaches a function in ``func``.

In ``shift`` mode ``scan_en`` is also the test enable of every clock gate, so
the lane gates and all byte gates are open. ``scan_mode`` bypasses the reset
synchronizers, so that ``rst_n`` and ``frst_n`` drive the synchronized resets
directly in test. Each tile has ``scan_en`` only, because its reset comes
from the top.

Power
-----

Each level has its own grid. A tile's M6 straps are its power pins, and the
top's M7 straps, which run over the whole unit, join them. The top's M5
straps stop at the tiles; pdngen keeps one that starts on a tile's west edge,
over the tile's scan pins, so the floorplan cuts those 11 at the tile.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Static drop budget
   * - ``vxu_lane``
     - M1 and M2 rails, M5 straps, M6 straps as block pins
     - 0.5% of each rail
   * - ``vxu``
     - M1 and M2 rails in the bands and the centre column, M5 and M6 straps
       there, M7 straps over the whole unit, M8 and M9 mesh
     - 2.5% of each rail

The unit is fed from the chip's bumps over M9, with one ``VDD`` and one
``VSS`` site every 50 um along each of three rows across the length of the
strip, 20 sites of each net in a row. Each site sits over an M9 strap of its
net, and the top's analysis feeds the strap at three points under the 16 um
pad. ``scripts/bump_sources.tcl`` writes these points from the top's
floorplan into the top's sign-off configuration.

The tile's own drop is 0.21% (1.5 mV) on the bench workload (tile sign-off
run of 2026-12-20). The static drop on each rail is limited to 3% in all. A tile is analysed
with ideal supplies at its M6 pins, and the top with each tile drawing its
current at those pins. A cell inside a tile therefore sees the top's drop down
to the tile pins plus the tile's own drop from the pins to its rails, so the
two budgets must add up to no more than 3%. The tile gets 0.5% because its
path from the M6 straps to the rails is short and carries one lane's current.
The top gets 2.5% for the path from the bumps through M9, M8 and M7, which
carries the current of the whole unit.

Timing
------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Setup corner
     - SS, 0.63 V, 100 C
   * - Hold corners
     - SS, and FF at 0.77 V and 0 C
   * - On-chip variation
     - 5% derate, early and late, on cells and nets
   * - ``clk``
     - 1,176 ps, setup uncertainty 35 ps
   * - ``fclk``
     - 2,500 ps, setup uncertainty 75 ps
   * - Hold uncertainty
     - 8 ps on both clocks
   * - ``shift`` mode
     - Both clocks at 10 ns
   * - Skew of ``clk``
     - 100 ps across all tiles and the top
   * - SLVT cells
     - At most 25% of the cells of each level and of the whole unit

LVT is the base flavour of flops and clock buffers, and LVT cells are not
limited. The SLVT share of the whole unit is measured by a project script.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
     - Time left inside
   * - ``iss_valid``, ``iss_op``, ``iss_scalar_a``, ``iss_scalar_b``
     - ``clk``
     - 470 ps input
     - 671 ps
   * - ``iss_ready``, ``sts_valid``, ``sts_data``
     - ``clk``
     - 530 ps output
     - 611 ps
   * - ``ld_valid``, ``ld_tag``, ``ld_data``, ``ld_fault``
     - ``clk``
     - 590 ps input
     - 551 ps
   * - ``st_valid``, ``st_data``, ``st_strb``
     - ``clk``
     - 470 ps output
     - 671 ps
   * - AHB-Lite inputs and outputs
     - ``fclk``
     - 1,000 ps
     - 1,425 ps

The time left inside is the period less the external delay and the setup
uncertainty, counted from the mean clock arrival at the port registers.
Minimum delays are 0 ps. An input budget of 470 ps and an output budget of
530 ps leave no time for logic between them, so ``iss_ready`` is driven by the
skid buffer's flop and never by ``iss_valid`` or ``iss_op`` in the same cycle.

Budgets across the tile boundary
--------------------------------

A one-cycle path between a register of the top and a register of a tile has
the following time to share between the two levels.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Clock period
     - 1,176
   * - Setup uncertainty
     - -35
   * - Skew between the levels
     - -100
   * - OCV on the clock path that launch and capture do not share
     - about -30
   * - Left to share
     - about 1,010

The OCV figure is the 5% derate, late on the launching clock and early on the
capturing clock, over about 300 ps of clock path on each side that the other
does not share. It is checked again once the clock tree is built. Every such
path ends at a flop, never at a clock gate, because a gate is clocked earlier
than the flops of its level and would lose that offset from the budget.

.. list-table::
   :header-rows: 1

   * - Path across the tile boundary
     - Launch
     - Capture
     - Top side
     - Tile side
   * - Operation broadcast
     - Top broadcast register
     - Tile operation register
     - 700 ps
     - 150 ps
   * - Byte-active mask
     - Top mask register
     - Tile mask register
     - 700 ps
     - 150 ps
   * - Compare bits
     - Tile compare register
     - Top predicate register
     - 650 ps
     - 200 ps
   * - Fault flags
     - Tile L0 register
     - Top L1 register
     - 650 ps
     - 200 ps
   * - Gather
     - Tile gather register
     - Top network input register
     - 650 ps
     - 200 ps
   * - Scatter
     - Top network output register
     - Tile scatter register
     - 700 ps
     - 150 ps
   * - Lane enable
     - Top lane-enable register
     - Tile lane-enable flop
     - 700 ps
     - 150 ps
   * - Load-write controls
     - Top L2 register
     - Tile L3 register
     - 700 ps
     - 150 ps
   * - Core reset
     - Top tile-reset flop
     - Tile reset register
     - 700 ps
     - 150 ps

Tile side means the time from the clock to the tile's output pin, or from the
tile's input pin to its capturing flop, and top side the rest. The gather row
follows the rule for tile-launched paths, 650 ps and 200 ps, rather than the
700 ps and 150 ps of the architecture's table: the lane-enable gating of 32
outputs needs about 180 ps in the tile (run of 2026-12-20 in
runs/2026-12-19-lane-trial.rst), while the top side used 442 ps at placement.
Every row uses 850 ps, which leaves about 160 ps of the 1,010 ps unallocated. The
load-write controls end at the tile's L3 register and reach the byte clock-gate
enables only in the next cycle, which is why a load writes at L4, four edges
after L0. The tile port budgets derive from this table. The project's flat
timing script checks every row at SS and FF over the netlists of both levels.

The load and store buses have no register at the top. They run from the south
pins across the south band straight to the tile's L0 and store registers, so
the 551 ps and 671 ps left inside for them are shared between the wire across
the band and the tile.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Cell area (um2)
     - Area available
   * - ``vxu_lane``
     - about 24,000
     - about 1,700
     - about 2,700
     - 49 × 106 um, 5,194 um2, 52% used
   * - ``vxu``, own logic
     - about 17,000
     - about 3,400
     - about 2,500
     - Bands and centre column
   * - Whole unit
     - about 401,000
     - about 30,600
     - about 45,700
     - 856 × 142 um, 121,552 um2, 38% used

A tile's flops are the 1,024 of its register slice and about 700 pipeline and
port registers. The whole unit counts 16 tiles and the top. Every figure in
this table is an estimate, and the first synthesis run replaces it with the
counts that its run record gives. The sign-off's cell limits are twice the
estimates, 48,000 cells a tile and 34,000 at the top. The routed tile gives a
table of the worst slack on each of the five read and three write ports of the
register slice, all of which must be positive, with the slice's placed area.

Verification
------------

The unit is verified through its own ports. A self-checking top-level
testbench, written from this specification and the Figeac-VXU interface and
not from the RTL, drives the issue channel, the load return and the AHB-Lite
slave, and tests every tile where it stands. A reference model executes the
accepted pairs one after another as the interface defines them. The bench
compares the unit's stores, status events and AHB-Lite responses with the
model bit for bit, and sees register contents through stores. The result
timing given in the interface serves only to align the comparison.

The bench runs cover (run names are given in the design review table):

- a sustained workload of independent and dependent ALU and MAC pairs, which
  prints ``FIGURE lanes``, ``FIGURE alu_ops_per_cycle`` and
  ``FIGURE int8_macs_per_cycle`` over its steady window and gives the activity
  for power analysis
- predicates with zeroing and merging, with producers feeding consumers at
  distances 1 to 3
- the effective length
- disabled lanes, including all lanes disabled, and lane-enable changes with
  operations and loads in flight
- loads and first-fault loads, with faults on the first active element, on a
  later one, on inactive elements only and on none, and with returns in the
  cycle of the issue report
- compact and splice, including ALU-slot operations that would write at their
  write edge
- back-pressure on the issue channel
- AHB-Lite accesses to every register, with wrong sizes and addresses
- each reset alone in mid-traffic, with an access in the first cycle after it
  ends

The sign-off holds the workload to at least one ALU operation per cycle and
four int8 MACs per lane and cycle, and the lane count to 12 or 16. The
project's own scripts also run a scan shift simulation through every chain, a
short four-state simulation in which no control output is unknown after
reset, flat timing across both levels with the table of cross-level paths and
the flat skew, and the SLVT share of the whole unit. Figures in this
specification that no run names are estimates from before the layout.

The RTL is frozen at commit 9298a6a. The back-end runs of the first full pass
called for no RTL change, and the top's testbench then covered 100% of the
RTL's lines (736) and branches (318) (``signoff run --only coverage`` on the
top, 2026-12-20). Coverage runs in CI from the freeze on. A later RTL change
cites a report, a row of the design review or a failing test.

Tile port budgets
-----------------

The tile's constraints give each port the part of the cycle that the top does
not use. A port delay is 1,141 ps, the period less the setup uncertainty, less
the tile side of its path in the table of budgets across the tile boundary. It
counts from the mean clock arrival at the tile's registers.

Minimum delays are 30 ps on the inputs that a top register launches (the
operation broadcast, masks, lane enable, load-write controls, core reset and
scatter), because the register's clock-to-output time and the top's port
buffer come before the pin. All other minimum delays are 0 ps. With 0 ps on
those inputs, the tile alone could not meet both edges: the OCV on about
280 ps of tile clock tree and the hold uncertainty ask for more delay behind
the pin than the 150 ps tile side leaves at the slow corner. The top's
sign-off checks hold at these pins against the tile's timing view, and the
flat timing script checks the same paths across both levels.

.. list-table::
   :header-rows: 1

   * - Tile ports
     - Path
     - Tile side
     - Port delay
   * - ``op_alu_*``, ``op_mac_*``, ``mask_*``, ``lane_en``, ``ldw_*``,
       ``core_rst_n``
     - Operation broadcast, byte-active mask, lane enable, load-write
       controls, core reset
     - 150 ps
     - 991 ps input
   * - ``scat_*``
     - Scatter
     - 150 ps
     - 991 ps input
   * - ``cmp_bits``, ``fault_bits``, ``gather_data``
     - Compare bits, fault flags, gather
     - 200 ps
     - 941 ps output
   * - ``scan_in``
     - From a top flop or lockup latch
     - 150 ps
     - 991 ps input
   * - ``scan_out``
     - To a lockup latch
     - 200 ps
     - 941 ps output
   * - ``ld_data``, ``ld_fault``
     - From the unit's pins
     - 381 ps
     - 760 ps input
   * - ``st_data``, ``st_strb``
     - To the unit's pins
     - 501 ps
     - 640 ps output
   * - ``scan_en``
     - From the unit's pin
     - 541 ps
     - 600 ps input

The load and store buses meet no register at the top, so their tile delays
start from the unit's port budgets. Those count from the mean clock arrival at
the top's registers, and the tile's registers may be clocked up to the skew
and the OCV of the unshared clock path away from it. The wire across the south
band also passes the buffer that the top places at each pin.

.. list-table::
   :header-rows: 1

   * - Item
     - Load return
     - Store data
   * - Unit port budget
     - 590 ps
     - 470 ps
   * - Skew between the levels
     - 100 ps
     - 100 ps
   * - OCV on the unshared clock path
     - 30 ps
     - 30 ps
   * - Port buffer and about 22 um of band wire
     - 40 ps
     - 40 ps
   * - Tile port delay
     - 760 ps
     - 640 ps
   * - Left in the tile
     - 381 ps
     - 501 ps

``scan_en`` is held by case analysis in both sign-off modes and is timed only
in the flow, which leaves it free so that the shift paths get hold repair. The
top fans it out along the whole strip, so the tile keeps about half the cycle
for its own tree.

Every port at both levels is driven by ``BUFx4_ASAP7_75t_L`` and loaded with
4 fF, which stands for the first buffer beyond the pin and about 15 um of
wire. The tile's timing views are written without the drivers, because
``write_timing_model`` adds a port's driver into every arc from it.
