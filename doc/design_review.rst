Figeac-VXU design review
========================

The plan was reviewed before any design work by reviewers who had no part in
it, and who worked concrete cases through it to find faults they could show.
Each finding below has the fix that was made, or the reason for none, and the
test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 12 46 8 40 20

   * - No.
     - Found in
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Plan review
     - A merging ``ADD`` to ``v3`` under a predicate with element 3 inactive is
       followed in the next pair by ``SUB v6 = v3 - v7``. The bypass hands the
       new sum for element 3 instead of the old ``v3``. The same happens at
       distance 2, for zeroing operations and past the effective length.
     - high
     - The top forms each operation's byte-active mask in E and the tile
       registers it. Every bypass selects per byte, taking the result where
       the byte is active and zero or the consumer's own register read
       elsewhere.
     - ``+test=predicate``
   * - 2
     - Plan review
     - ``v8 += v0.v1``, ``v9 += v2.v3``, ``v8 += v4.v5`` in consecutive pairs.
       The third reads ``v8`` in R while the first is still in its second MAC
       stage, and the only forward holds the sum for ``v9``.
     - high
     - Every result in flight reaches the accumulator input, and the
       accumulator is selected again in W from the MAC result register.
     - ``+test=forward``, ``+test=workload``
   * - 3
     - Plan review
     - ``v8 += ...`` followed by ``v10 = v8 >> 7`` in the next pair reads the
       old ``v8``. ``v8 = v8 xor v8`` followed by ``v8 += ...`` reads the old
       accumulator.
     - high
     - Results are forwarded in both directions between the ALU and the MAC
       unit. An ALU-slot operation, or a MAC operand a or b, that uses the
       MAC result of the previous pair waits one cycle.
     - ``+test=forward``
   * - 4
     - Plan review
     - A store of ``v1`` in the pair after an ``ADD`` to ``v1`` stores the old
       value. Strobes taken from the W-stage write enables miss the 671 ps
       output deadline and leave one cycle after their data.
     - high
     - Store and gather data are taken from operand a after the bypass.
       ``st_data`` and ``st_strb`` are loaded at the same edge, the strobes
       from the store's registered mask.
     - ``+test=forward``
   * - 5
     - Plan review
     - With the length at 64, ``LD v1`` issues, then the length is set to 20
       and ``LD v2`` issues. ``v1`` returns after the second length write and
       loses bytes 20 to 63.
     - high
     - The load's active bytes and zeroing choice are recorded in its queue
       entry at issue. A load waits at issue while its predicate or the
       length has a writer in flight.
     - ``+test=loads``
   * - 6
     - Plan review
     - Loads A and B are outstanding when the core alone is reset. Load C is
       accepted in the first cycle after the reset, and B's return arrives.
       ``v9`` gets B's data and every later load is one return behind.
     - high
     - ``ld_tag`` echoes the tag of the load operation. A return whose tag
       differs from the oldest entry's, or that finds the queue empty, is
       dropped and reported in the status.
     - ``+test=core_reset``
   * - 7
     - Plan review
     - A store with all bytes active is followed by disabling lane 5 and a
       second store. The frozen register of tile 5 still drives
       ``st_strb[23:20]`` as 1111. A lane-enable write can also land in the
       middle of an operation.
     - high
     - The lane enable is captured in a flop on the ungated clock branch,
       which forces the lane's strobes, compare bits, fault flags and gather
       data to zero. New lane enables are applied only with issue stopped and
       the pipeline and the load queue empty.
     - ``+test=lanes``
   * - 8
     - Plan review
     - A saturating add to ``v1`` that takes two cycles and an independent
       ``ADD`` to ``v4`` in the next pair finish in the same cycle.
     - high
     - Saturating forms complete in E like every other ALU operation, so no
       two ALU results meet and no operation is held behind them.
     - ``+test=predicate``, ``+test=workload``
   * - 9
     - Plan review
     - ``rst_n`` falls 200 ps after an edge at which ``iss_ready`` and
       ``iss_valid`` are both 1. The scheduler counts a transfer at the next
       edge while the skid buffer is being reset.
     - medium
     - ``iss_ready``, ``sts_valid``, ``st_valid`` and ``hreadyout`` pass one
       gate after their flop that forces them inactive as soon as their
       domain's reset is asserted.
     - ``+test=core_reset``, ``+test=fabric_reset``
   * - 10
     - Plan review
     - A first-fault load whose element 0 is active and faults clears
       ``FFR`` from element 0 and reports nothing, so the software loop never
       advances.
     - high
     - Such a load writes nothing, leaves ``FFR`` unchanged and reports a
       fault in the status.
     - ``+test=loads``
   * - 11
     - Plan review
     - ``frst_n`` is pulsed for one ``fclk`` cycle during a write handshake.
       The fabric side leaves reset before the acknowledge falls, and a read
       in the first cycle after completes on the stale acknowledge.
     - medium
     - After its reset the fabric side starts no transfer until it sees the
       acknowledge low.
     - ``+test=fabric_reset``
   * - 12
     - Plan review
     - Write enables split 55% and 35% of the period between the levels
       leave 118 ps for 35 ps of uncertainty, 100 ps of skew, 30 ps of OCV and
       a clock gate clocked 40 ps early, about 87 ps short.
     - high
     - Every cross-level path is budgeted from about 1,010 ps and ends at a
       flop. The split is 700 ps on the top side and 150 ps on the tile side,
       or 650 ps and 200 ps for the compare bits and fault flags.
     - Flat timing script at SS and FF (``make check-flat-timing``), not yet
       run on the finished top
   * - 13
     - Plan review
     - The lane-enable port ends at the tile's root clock gate, which is
       clocked about 100 ps before the tile's other port registers and so
       falls outside the sign-off's rule for port registers.
     - medium
     - The lane enable is captured in a flop first. Every tile input goes
       straight to a flop and every tile output comes from one.
     - ``vxu_lane`` sign-off, clocks check: port registers within 8.3 ps of
       their mean at every corner (tile sign-off run of 2026-12-20)
   * - 14
     - Plan review
     - A tile of 26,000 cells gives 407,000 cells at 15 lanes, the count
       nearest 400,000, but only 16 lanes, or 12 if synthesis comes in over,
       are accepted.
     - medium
     - ``LANES`` is 16 or 12, whichever brings the unit nearer 400,000 cells.
     - First synthesis run record, and ``+test=workload`` (``FIGURE lanes``)
   * - 15
     - Second plan review
     - The load-store unit returns a load's data before the load operation
       has issued. The return finds the queue empty and is dropped, and the
       load never completes, so the unit hangs.
     - high
     - The status reports each load's issue with its tag, and the load-store
       unit returns data only in or after the cycle of that report.
     - ``+test=loads``
   * - 16
     - Second plan review
     - A merging result is forwarded while an older MAC result, or an ALU
       write at the end of R, has also written its inactive bytes. The
       bypass fills those bytes from the stale register read.
     - high
     - Every bypass selects per byte from the youngest writer of that byte,
       and the register read in R includes the writes made at its end.
     - ``+test=predicate``, ``+test=forward``
   * - 17
     - Second plan review
     - An ordinary load faults on an active element after the first. The
       plan treats every load as a first-fault load, so it writes the bytes
       below the fault and reports completion, and the data is lost silently.
     - high
     - The queue entry records the kind of load. An ``LD`` with a fault on
       any active element writes nothing and reports a fault.
     - ``+test=loads``
   * - 18
     - Second plan review
     - A compact or splice result reaches the ALU write port at the same edge
       as the result of a later ALU operation, and one of them is lost.
     - high
     - The ALU write port is reserved for the edge of the compact or splice
       write, and an ALU-slot operation that would write at that edge is held
       for one cycle.
     - ``+test=compact``
   * - 19
     - Writing the specification
     - The load-write controls from the top's L2 register drive the byte
       clock-gate enables in the tile directly. The gates are clocked earlier
       than the flops, so the path loses that offset from its budget.
     - medium
     - The tile registers the load-write controls at L3 and writes at L4.
     - Flat timing script at SS and FF, ``+test=loads``
   * - 20
     - Writing the specification
     - ``LDFF`` issues and ``SETFFR`` issues behind it. ``SETFFR`` sets
       ``FFR`` first and the older load's return then clears part of it, so
       the two take effect out of issue order.
     - high
     - ``RDFFR`` and ``SETFFR`` are held at issue until every older
       first-fault load has completed.
     - ``+test=loads``
   * - 21
     - Flat timing against the tile's views (runs/2026-12-21-early-views.rst)
     - The tile's Liberty views give each output one clock-to-output arc near
       its latest path, and the timer uses it for hold too. On the outputs
       that the lane-enable flop forces to zero the earliest path is up to
       71.0 ps shorter at FF, so the top read hold from the tiles up to
       101.7 ps better than flat timing at SS.
     - high
     - An early view per corner with each output arc at the earliest arrival
       (``flow/views_early.tcl``), read with ``read_liberty -min`` by the
       top's ECO stages; the clock-tree stage keeps its 60 ps margin on the
       late views.
     - The flat-against-view comparison of the record, 3.6 ps or less on
       those outputs with the early views; ``make check-flat-timing``
   * - 22
     - Flat timing against the tile's views (runs/2026-12-21-early-views.rst)
     - The unit's port budgets count from the register that the constraints
       take as the mean clock arrival: a top register where the tiles are
       views, a tile register flat. At SS flat timing read 46.0 ps less hold
       on a load-data input and 29.0 ps less setup on a store-data output
       than the flow's view-based timing.
     - low
     - None so far: sign-off times flat, so its figures stand, and these
       paths keep wide slack (hold 152.7 ps and setup 554.8 ps or more at SS
       in the record, top wires left out). The flow's own figures on port
       paths can be off by this shift.
     - Sign-off timing; ``make check-flat-timing``
   * - 23
     - Bench probe (runs/2026-12-24-top-eco.rst)
     - A core-domain read, a pipelined ``ID`` read and another core-domain
       read: the third waits for the first handshake's return to zero and
       takes 7 ``fclk`` cycles, over the five ``fclk`` and three ``clk``
       cycles that the interface allowed an access that did not directly
       follow a core-domain access.
     - low
     - The interface gives the longer bound to every core-domain access whose
       address phase comes less than one ``fclk`` and three ``clk`` cycles
       after the end of another. The RTL is unchanged.
     - The bench's bus monitor in every run; ``+test=ahb``
   * - 24
     - The repaired top's ECO (runs/2026-12-24-top-eco.rst)
     - The ECO reads the constraints before its clock balance, and the port
       reference pin that they choose near the mean ``clk`` arrival stays the
       old tree's. Its last threshold swaps read +1.0 ps in its own session
       and -26.8 ps afresh, on the load return into tile 7.
     - medium
     - ``eco_fix`` starts from the fresh reading and closed it. Reading the
       constraints again after each change to the tree is proposed for the
       next top build.
     - ``eco_fix``'s first report; sign-off slack
   * - 25
     - Flat skew on the third build (runs/2026-12-22-rebuild.rst) and the
       repaired top (runs/2026-12-24-top-eco.rst)
     - The top's tree delays the falling edge of ``clk`` more than the rising
       one, about 3.9 ps a BUFx4 delay step against 1.4 ps a BUFx12f, and the
       clock balance adds its steps to the top's branches only. Over both
       levels the falling edge spread 110.5 ps at SS on the third build and
       102.4 ps on the repaired top, over the plan's 100 ps, while the rising
       edge kept within 85 ps.
     - medium
     - The ``eco_skew`` stage swaps cells on the clock paths of the latest
       falling top registers to their SLVT twins, which keep every wire, until
       the falling edge spreads within 95 ps at SS; delay steps of BUFx4f
       (1.7 ps of lag each) are proposed for the next top build.
     - ``make check-skew``
