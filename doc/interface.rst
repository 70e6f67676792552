Figeac-VXU interface
====================

Figeac-VXU executes one ALU operation and one multiply-accumulate (MAC)
operation on a vector of ``VLEN = 32 * LANES`` bits in every cycle of the core
clock ``clk``. ``LANES`` is 16, so a vector is 512 bits, 64 bytes or 16 words.
This document gives everything that is seen at the ports and in the registers,
so that the unit can be verified from it. Widths are given for 16 lanes and
scale with ``LANES``.

Terms
-----

Byte ``b`` of a vector is bits ``8b+7:8b``. Lane ``i`` holds bytes ``4i`` to
``4i+3``. An operation has an element width ``ew`` of 1, 2 or 4 bytes, and
element ``e`` occupies bytes ``e*ew`` to ``e*ew+ew-1``. Its lowest byte is
``e*ew``.

The governing bit of byte ``b`` for an operation is

``g[b] = (predicated ? P[pg][b] : 1) & (b < LEN) & LANE_EN[b/4]``

where ``P[pg]`` is the operation's governing predicate register, ``LEN`` the
effective length in bytes and ``LANE_EN`` the applied lane enables. An element
is active when ``g`` of its lowest byte is 1. Every byte of an active element
is an active byte. All other elements are inactive.

An operation that writes a vector register writes its result into the active
elements. Its inactive elements are set to zero when the operation is zeroing,
and keep their old value when it is merging. A disabled lane is never written,
whatever the operation.

Ports
-----

All ports except the AHB-Lite group are synchronous to the rising edge of
``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 1,176 ps
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously
   * - ``iss_valid``
     - in
     - 1
     - An operation pair is offered
   * - ``iss_ready``
     - out
     - 1
     - The unit accepts the pair at this edge
   * - ``iss_op``
     - in
     - 96
     - ALU slot in bits 47:0, MAC slot in bits 95:48
   * - ``iss_scalar_a``, ``iss_scalar_b``
     - in
     - 64 each
     - Scalar operands of the pair
   * - ``sts_valid``
     - out
     - 1
     - ``sts_data`` holds at least one event
   * - ``sts_data``
     - out
     - 16
     - Status events, see below
   * - ``ld_valid``
     - in
     - 1
     - A load return is present
   * - ``ld_tag``
     - in
     - 4
     - Tag of the returned load
   * - ``ld_data``
     - in
     - 512
     - Load data, byte ``b`` in bits ``8b+7:8b``
   * - ``ld_fault``
     - in
     - 64
     - Fault flag of each byte
   * - ``st_valid``
     - out
     - 1
     - Store data is present
   * - ``st_data``
     - out
     - 512
     - Store data
   * - ``st_strb``
     - out
     - 64
     - Byte strobes of the store
   * - ``fclk``
     - in
     - 1
     - Fabric clock, 2,500 ps, asynchronous to ``clk``
   * - ``frst_n``
     - in
     - 1
     - Fabric reset, active low, asserted asynchronously
   * - ``hsel`` to ``hready``
     - in
     - AHB-Lite
     - Slave inputs, synchronous to ``fclk``
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - out
     - AHB-Lite
     - Slave outputs, synchronous to ``fclk``
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - Scan shift enable and test mode, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17 each
     - Scan chains 0 to 16

A transfer on the issue channel takes place at a rising edge of ``clk`` at
which ``iss_valid`` and ``iss_ready`` are both 1. ``iss_op``,
``iss_scalar_a`` and ``iss_scalar_b`` are sampled at that edge. The scheduler
may change or withdraw an offered pair at any edge at which it is not taken.
``iss_ready`` comes from a register and never depends on ``iss_valid`` in the
same cycle. The unit has a two-entry buffer at the channel, so ``iss_ready`` falls only
when both entries are full.

The load return and the store data have no back-pressure. ``ld_valid``,
``ld_tag``, ``ld_data`` and ``ld_fault`` are sampled at every edge.
``st_valid`` is 1 for one cycle for each store, and ``st_data`` and
``st_strb`` are valid in that cycle.

Operation pair
--------------

A pair holds one ALU-slot operation and one MAC-slot operation. Either slot
can be empty. Both operations of a pair read their sources before either
writes. Pairs take effect in the order in which they were accepted. The unit
may hold a pair for any number of cycles to resolve a dependency (see Holds),
and the result is always the result of executing the pairs one after another.

ALU slot, ``iss_op[47:0]``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``valid``
     - 0: the slot is empty
   * - 6:1
     - ``op``
     - Operation code, see the table of ALU operations
   * - 8:7
     - ``ew``
     - Element width: 0 byte, 1 halfword, 2 and 3 word
   * - 9
     - ``zero``
     - 1: inactive elements are zeroed, 0: merged
   * - 10
     - ``pred``
     - 1: governed by ``P[pg]``, 0: every element inside the length is active
   * - 14:11
     - ``pg``
     - Governing predicate register
   * - 19:15
     - ``vd``
     - Destination vector register
   * - 24:20
     - ``vs1``
     - First source vector register (operand a)
   * - 29:25
     - ``vs2``
     - Second source vector register (operand b)
   * - 33:30
     - ``pd``
     - Destination predicate register
   * - 37:34
     - ``tag``
     - Load tag
   * - 47:38
     -
     - Reserved, ignored

MAC slot, ``iss_op[95:48]``, bit numbers relative to bit 48:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``valid``
     - 0: the slot is empty
   * - 2:1
     - ``op``
     - 0 ``SDOT``, 1 ``UDOT``, 2 ``MLA16``, 3 reserved (the slot is empty)
   * - 3
     - ``zero``
     - 1: inactive elements are zeroed, 0: merged
   * - 4
     - ``pred``
     - As in the ALU slot
   * - 8:5
     - ``pg``
     - Governing predicate register
   * - 13:9
     - ``vd``
     - Accumulator, read and written
   * - 18:14
     - ``vs1``
     - Operand a
   * - 23:19
     - ``vs2``
     - Operand b
   * - 47:24
     -
     - Reserved, ignored

ALU operations
--------------

``a``, ``b`` and ``d`` are the elements of ``vs1``, ``vs2`` and ``vd`` at the
operation's element width. Arithmetic wraps unless it saturates. A shift
amount is ``b`` modulo the element width in bits. An operation code not listed
leaves the slot empty.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Result
   * - 0x00
     - ``ADD``
     - ``d = a + b``
   * - 0x01
     - ``SUB``
     - ``d = a - b``
   * - 0x02
     - ``SADD``
     - Signed saturating ``a + b``
   * - 0x03
     - ``UADD``
     - Unsigned saturating ``a + b``
   * - 0x04
     - ``SSUB``
     - Signed saturating ``a - b``
   * - 0x05
     - ``USUB``
     - Unsigned saturating ``a - b`` (zero when ``b > a``)
   * - 0x06, 0x07
     - ``MIN``, ``MINU``
     - Signed and unsigned minimum
   * - 0x08, 0x09
     - ``MAX``, ``MAXU``
     - Signed and unsigned maximum
   * - 0x0A, 0x0B, 0x0C
     - ``AND``, ``OR``, ``XOR``
     - Bitwise
   * - 0x0D, 0x0E, 0x0F
     - ``SLL``, ``SRL``, ``SRA``
     - Shift left, shift right logical and arithmetic
   * - 0x10 to 0x15
     - ``CMPEQ``, ``CMPNE``, ``CMPLT``, ``CMPLTU``, ``CMPLE``, ``CMPLEU``
     - Compare ``a`` with ``b`` into ``P[pd]``
   * - 0x20
     - ``LD``
     - Load into ``vd`` with tag ``tag``
   * - 0x21
     - ``LDFF``
     - First-fault load into ``vd`` with tag ``tag``
   * - 0x22
     - ``ST``
     - Store ``vs1``
   * - 0x23
     - ``SETLEN``
     - ``LEN = min(scalar_a, 64 / ew) * ew``
   * - 0x24
     - ``WHILELT``
     - Predicate generation into ``P[pd]``
   * - 0x25
     - ``PCNT``
     - Count active elements into the status
   * - 0x26
     - ``COMPACT``
     - Compact ``vs1`` into ``vd``
   * - 0x27
     - ``SPLICE``
     - Splice ``vs1`` and ``vs2`` into ``vd``
   * - 0x28
     - ``RDFFR``
     - ``P[pd] = FFR``
   * - 0x29
     - ``SETFFR``
     - ``FFR`` = all ones

Codes 0x00 to 0x0F write ``vd`` under the zeroing or merging rule. When the
ALU and MAC slots of one pair both name the same ``vd``, the ALU slot's write
is dropped and the register receives the MAC result. The same holds for a
load, compact or splice in the ALU slot. Such a load still completes, reports
done or fault and updates ``FFR``, but writes nothing. An empty slot names no
register.

A compare writes every bit of ``P[pd]``. The bit at the lowest byte of an
active element is the result of the comparison. Every other bit, including
those of inactive elements, of disabled lanes and past the length, is 0.

``SETLEN`` treats ``scalar_a`` as an unsigned element count, so ``LEN`` is
always a multiple of ``ew`` between 0 and 64. It is not predicated.

``WHILELT`` writes the bit at the lowest byte of element ``e`` with
``(scalar_a + e < scalar_b)``, computed on signed 64-bit scalars without
overflow, for each element ``e`` whose lowest byte lies below ``LEN`` and in an
enabled lane. Every other bit of ``P[pd]`` is 0. It is not predicated.

``PCNT`` counts the active elements at width ``ew`` and reports the count in
the status.

``RDFFR`` copies all bits of ``FFR`` into ``P[pd]``. It is not predicated, and
neither is ``SETFFR``.

The governing bits of ``ST``, ``COMPACT``, ``SPLICE``, ``PCNT``, ``LD`` and
``LDFF`` follow the general rule. The result of a compare, of ``WHILELT`` and
of ``RDFFR`` is written whole, with no zeroing or merging choice.

Compact and splice
^^^^^^^^^^^^^^^^^^

Compact and splice work on words whatever ``ew`` holds, so element ``i`` is
lane ``i``. A disabled lane contributes a zero word. Let ``A`` be the list of
active elements of ``vs1`` in increasing order.

``COMPACT`` gives element ``j`` the value ``A[j]`` for ``j < |A|`` and zero
above.

``SPLICE`` takes the elements of ``vs1`` from the first active element to the
last, inclusive, and places them from element 0 upward, followed by elements
0, 1, 2 and so on of ``vs2`` until all 16 elements are filled. With no
active element the result is ``vs2``.

The result is then written into element ``j`` of ``vd`` when ``j`` lies
inside the length, and elsewhere zeroed or merged. Word ``j`` lies inside the
length when byte ``4j`` is below ``LEN``. The predicate selects the
source elements and does not mask the write.

MAC operations
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Name
     - Element width
     - Result
   * - ``SDOT``
     - 4
     - ``d += a.b0*b.b0 + a.b1*b.b1 + a.b2*b.b2 + a.b3*b.b3``, signed bytes, wrapping
   * - ``UDOT``
     - 4
     - As ``SDOT`` with unsigned bytes
   * - ``MLA16``
     - 2
     - ``d += a * b``, low 16 bits, wrapping

Here ``a.bk`` is byte ``k`` of the word element of ``a``. Inactive elements
are zeroed or merged.

Loads
-----

``LD`` and ``LDFF`` send nothing to the load-store unit. The scheduler gives
the same tag to the load-store unit, which returns the data on ``ld_valid``,
``ld_tag``, ``ld_data`` and ``ld_fault``.

When a load operation issues, the unit records in its load queue the tag,
``vd``, the kind of load, the zeroing choice and the active bytes of the load.
The queue holds 8 loads, and a load operation is held while it is full. The
unit reports the issue in the status with the tag (``sts_data[8]``). The
load-store unit must not return a load's data before the cycle in which that
report is on ``sts_data``. Loads return in the order in which they issued,
which is the order of acceptance.

A return is matched to the oldest queue entry. When ``ld_tag`` differs from
that entry's tag, or the queue is empty, the return is dropped, nothing is
written and the status reports the drop (``sts_data[15]``). A matched return
completes the oldest load as follows. An element faults when any of its bytes
has its ``ld_fault`` bit set.

.. list-table::
   :header-rows: 1

   * - Load
     - Faulting active element
     - Effect
   * - ``LD`` or ``LDFF``
     - none
     - Active elements take the data, inactive ones are zeroed or merged. Status: done
   * - ``LD``
     - any
     - Nothing is written. Status: fault
   * - ``LDFF``
     - the first active element
     - Nothing is written, ``FFR`` is unchanged. Status: fault
   * - ``LDFF``
     - a later active element ``f``
     - Active elements below ``f`` take the data. Elements from ``f`` upward are
       treated as inactive and zeroed or merged. ``FFR`` bits from the lowest
       byte of ``f`` upward are cleared. Status: done

Faults on inactive elements are ignored. A load's active bytes are those at the
time of its issue, and a later change of a predicate or of the length does not
change them.

Stores
------

``ST`` drives ``vs1`` on ``st_data`` and the active bytes on ``st_strb`` in the
same cycle, with ``st_valid`` set. In a disabled lane ``st_strb`` is 0 and
``st_data`` keeps its earlier value.

Status
------

``sts_data`` collects the events of one cycle. ``sts_valid`` is 1 when any
event bit is set. Count and tag bits are 0 when their valid bit is clear, and
``sts_data`` is 0 while ``sts_valid`` is 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 6:0
     - ``count``
     - Result of a ``PCNT``, when bit 7 is set
   * - 7
     - ``count_valid``
     - A ``PCNT`` completed
   * - 8
     - ``ld_issued``
     - A load operation issued, with its tag in bits 12:9
   * - 12:9
     - ``ld_issued_tag``
     - Tag of that load
   * - 13
     - ``ld_done``
     - The oldest load completed and wrote its register
   * - 14
     - ``ld_fault``
     - The oldest load completed with a fault and wrote nothing
   * - 15
     - ``ld_drop``
     - A load return was dropped

Events of ``PCNT`` come in the order of the operations, and load completions
in the order of the loads.

Holds
-----

The unit holds a pair at issue, without changing its result, in these cases.
Throughput depends on them, correctness does not.

.. list-table::
   :header-rows: 1

   * - Case
     - Hold
   * - A source of the ALU slot, or operand a or b of the MAC slot, is written by the MAC slot of the previous pair
     - One cycle
   * - A source or the destination is the destination of a load that has not completed
     - Until the load completes
   * - A source or the destination is the destination of a compact or splice in flight
     - Until it is written
   * - The ALU slot writes a vector register in the cycle in which a compact or splice writes its result
     - One cycle
   * - A compact or splice follows another that is still in flight
     - Until the first has left the network
   * - A load's destination has an ALU, MAC, compact or splice write in flight
     - Until the write is done
   * - A load, compact, splice or ``PCNT`` reads a predicate that a compare or ``WHILELT`` in flight has yet to write
     - Until it is written
   * - A load follows a ``SETLEN`` in flight
     - Until the length is written
   * - ``RDFFR`` or ``SETFFR`` follows a first-fault load that has not completed
     - Until the load completes
   * - The load queue is full and the pair holds a load
     - Until an entry is freed
   * - A lane-enable change is pending
     - Until it is applied

A MAC operation whose accumulator is the destination of the MAC slot of the
previous pair is not held. An ALU or MAC operation governed by a predicate that
a compare of the previous pair writes is not held either.

Concurrent requests on one resource
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ALU and MAC slots of one pair name the same ``vd``
     - The MAC result is written and the ALU result is dropped
   * - A load write and an ALU or MAC write reach the same register in one cycle
     - Cannot occur: the holds keep a load and any other writer of its
       destination apart. Writes to different registers in one cycle all take effect
   * - An ALU write and a MAC write of different pairs reach the same register in one cycle
     - Each byte takes the value of the younger pair's write where that write enables it
   * - Two operations write one predicate register
     - The later operation in issue order determines the final value
   * - A first-fault load and ``SETFFR`` in flight together
     - They take effect in issue order
   * - A lane-enable write while operations or loads are in flight
     - Issue stops, and the new enables apply once the pipeline and the load
       queue are empty. Pairs issued before the write reaches the core domain see
       the old enables, and every later pair waits and sees the new ones
   * - A load return with no queue entry or the wrong tag
     - Dropped, reported in ``sts_data[15]``, counted in ``CTRL_STATUS``
   * - An AHB-Lite access to a core-domain register meets a core reset
     - The core decides once, at the first ``clk`` edge at which it sees the
       request. If it is in reset at that edge, the access has no effect and
       ends with ERROR, and a read leaves ``hrdata`` unchanged. Otherwise the
       access takes effect whole at that edge, a read returns the register's
       value at that edge, and the access ends OKAY. A core reset after that
       edge resets the registers as any later reset does. The core never
       performs a request twice
   * - Two AHB-Lite writes to ``LANE_EN`` before the first is applied
     - The second replaces the first
   * - A status event and a drop in the same cycle
     - Both bits are set in one ``sts_data`` word. Drops are not ordered against
       load completions, since a dropped return belongs to no queued load

AHB-Lite registers
------------------

The slave decodes ``haddr[7:0]`` and ignores the higher bits. Every register
is 32 bits wide and accessed with ``hsize`` = 2. An access with another size,
or to an address not listed, gets an ERROR response. Writes to read-only
registers are ignored. ``hburst``, ``hprot`` and ``hmastlock`` are ignored, and
IDLE and BUSY transfers get a zero-wait OKAY response.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - fabric
     - RO
     - 0x56580010
     - 0x5658 followed by ``LANES`` in bits 15:0
   * - 0x04
     - ``SCRATCH``
     - fabric
     - RW
     - 0
     - Free for software
   * - 0x08
     - ``LANE_EN``
     - core
     - RW
     - 0xFFFF
     - Write: requested lane enables, bit ``i`` for lane ``i``. Read: applied enables
   * - 0x0C
     - ``CTRL_STATUS``
     - core
     - RO
     - 0x00000002
     - Bit 0 lane-enable change pending, bit 1 idle (no pair buffered or in flight,
       and load queue empty), bits 5:2 load queue occupancy, bits 15:8 dropped returns,
       saturating at 255
   * - 0x10
     - ``LENGTH``
     - core
     - RO
     - 64
     - ``LEN`` in bits 6:0
   * - 0x14
     - ``FFR_LO``
     - core
     - RO
     - 0xFFFFFFFF
     - ``FFR[31:0]``
   * - 0x18
     - ``FFR_HI``
     - core
     - RO
     - 0xFFFFFFFF
     - ``FFR[63:32]``

Register bits not listed read as 0. A fabric-domain access completes
without wait states. A core-domain access crosses into ``clk`` by a request
and acknowledge handshake, and ``hreadyout`` stays low until it completes. The
data phase ends at most five ``fclk`` and three ``clk`` cycles after the address
phase. A core-domain access whose address phase comes less than one ``fclk`` and three
``clk`` cycles after the end of another core-domain access waits for that
handshake to return to zero, and its data phase ends at most six cycles of each
clock after its address phase. An access that the core refuses because it is in reset
ends with the two-cycle ERROR response one ``fclk`` cycle later than an OKAY
would.

The request rises at the first ``fclk`` edge after the address phase, or
later while an earlier handshake is still returning to zero. It reaches the
core through a two-stage synchronizer, and the core sees it at the third
rising edge of ``clk`` after it rises. The handshake needs ``clk`` to run, also
while the core is in reset. The outcome of an access that meets a core reset
is given in the table of concurrent requests.

Resets
------

Each reset may be asserted alone, at any time, asynchronously.

``iss_ready``, ``sts_valid`` and ``st_valid`` are 0 from the moment ``rst_n``
falls until edge 3 of ``clk`` after it rises (edges are numbered as in the
table below), also after a pulse of ``rst_n`` with no ``clk`` edge inside it.
While ``rst_n`` is 0, ``ld_valid`` is ignored, and the skid buffer, the
pipeline and the load queue are emptied. After ``rst_n`` rises, ``LEN`` is 64,
``LANE_EN`` is all ones, ``FFR`` is all ones and every predicate register is
zero. The vector registers are not reset and hold unknown values until
written. The AHB-Lite slave keeps working through a core reset. A return on
``ld_valid`` sampled in the first three edges after ``rst_n`` rises is
ignored.

``frst_n`` is the HRESETn of the unit's AHB-Lite bus, so the master is reset
with it. ``hreadyout`` is 0 from the moment ``frst_n`` falls until edge 3 of
``fclk`` after it rises, also after a pulse with no ``fclk`` edge inside it.
The core keeps running and keeps all of its registers. A core-register access
in flight is abandoned. A write abandoned by a fabric reset takes effect, if at
all, by the second ``clk`` edge after the first ``fclk`` edge of the reset, or
the third when a ``clk`` edge falls within a setup time of that ``fclk`` edge.
It never takes effect in part. ``SCRATCH`` returns to 0.

First cycles after a reset, with the reset rising at least a setup time before
the next rising edge of its clock (edge 1):

.. list-table::
   :header-rows: 1

   * - Port
     - First accepted
   * - ``iss_valid``
     - ``iss_ready`` is 1 after edge 3 of ``clk``, and a pair is accepted at edge 4
   * - ``ld_valid``
     - Sampled from edge 4 of ``clk``. With the queue empty, a return is dropped
   * - AHB-Lite, after a fabric reset
     - ``hreadyout`` is 1 after edge 3 of ``fclk``, and an address phase is accepted at
       edge 4. A core-domain access waits in addition until the core has
       dropped the acknowledge of any handshake from before the reset
   * - AHB-Lite, core-domain access after a core reset
     - Performed when the core sees the request at edge 3 of ``clk`` or later.
       Refused with ERROR when the core sees it at edge 2 or earlier

Timing of results
-----------------

With a pair accepted at edge ``n`` into an empty unit and issued without a hold,
results appear in the cycle that follows the given number of further edges. These figures hold for an unloaded unit and are
given for testbench alignment, not as a contract.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle after edge ``n``
   * - ``sts_data[8]`` for a load
     - 1
   * - ``st_valid`` for a store
     - 5
   * - ``sts_data[7]`` for a ``PCNT``
     - 5
   * - A load's status, after the return is sampled at edge ``m``
     - 2 after edge ``m``
