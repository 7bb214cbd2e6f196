DTB design plan
===============

The decoded micro-op trace buffer sits in each core of the server processor,
in a strip between the decoder and rename. It holds the decoded micro-ops of
each of the core's eight threads from decode until retirement. On a
memory-ordering flush it replays the micro-ops younger than the flushed one
from its own storage, so the front end does not have to fetch them again. On
a branch misprediction it only invalidates the younger entries, and the front
end refetches. The block is built in ASAP7 for a 0.8 GHz core clock.

What the block does
-------------------

* Decode writes one group of up to four micro-ops of one thread per cycle,
  with its slots contiguous from slot 0 and a 12-bit sequence tag. Each group
  takes one row of its thread's buffer.
* Retirement frees one row, up to four micro-ops, per cycle.
* One flush can name any set of threads in the same cycle, each with its own
  tag, slot and kind (misprediction or memory ordering).
* A replay sends one stored row per cycle to rename, four micro-ops for a
  full row. The first replayed group reaches rename six cycles after the
  flush, against a limit of eight.
* Each thread can be disabled, the stall watermark can be set, and six
  counters per thread can be read, through an AHB-Lite port on the 400 MHz
  fabric clock.

Every port and register is specified cycle by cycle in the DTB interface
specification.

Two levels
----------

The top level, ``dtb_top``, holds eight instances of one hardened partition,
``dtb_thread`` (``u_thread_0`` to ``u_thread_7``), and logic of its own. A
partition serves one thread. It is a circular buffer of ``ROWS`` rows, each a
four-slot decode group with its tag. The 128-bit micro-ops are held in eight
64x64 two-port SRAMs (``fakeregfile_64x64`` behind ``dtb_sram_64x64``), two per
slot. SRAM i holds slot i/2, with bits 63 to 0 of the micro-op when i is even
and bits 127 to 64 when it is odd. Tags, slot-valid bits, pointers and the
enqueue and replay registers are flops.

All eight partitions use the same netlist and the same abstract. A partition
does not know its thread number, and the top sends each one only the fields
of its thread. The sizes planned in the requirements are 22,000 cells for a
partition and 15,000 for the top's own logic, with 64 SRAMs in all.

Units
-----

.. list-table:: Partition units
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``dtb_row_state``
     - Row tags and slot-valid bits, head and tail, the last freed tag, the
       flush compare and the pointer update. This is the one-cycle compare
       loop.
   * - ``dtb_replay_seq``
     - Replay pointer, SRAM read control, and the request outputs
       (``rpl_req``, ``rpl_more``, ``rpl_first_new``, ``rpl_empty``).
   * - ``dtb_replay_align``
     - Shift of the first group to lane 0, lane zeroing, and the replay stage
       register.
   * - ``dtb_sram_array``
     - The eight SRAM wrappers ``u_sram_0`` to ``u_sram_7``.

.. list-table:: Top units
   :header-rows: 1
   :widths: 22 18 60

   * - Unit
     - Place
     - Function
   * - ``dtb_decode_in``
     - north middle
     - Registers ``dec_``, applies the drop rules and broadcasts the group
       east and west with one ``enq_valid`` per partition.
   * - ``dtb_stall``
     - north middle
     - Free-row estimate per thread, ``dec_stall`` and ``dec_ready``.
   * - ``dtb_reset_ctrl``
     - north middle, and north band at each partition
     - Core reset synchronizer and one reset pipeline register next to each
       partition's pins.
   * - ``dtb_flush_dist``
     - west end
     - Registers ``fl_`` and ``ret_`` and sends each partition its fields.
   * - ``dtb_replay_arb``
     - south middle
     - Replay arbiter and its one-hot grant register.
   * - ``dtb_replay_return``
     - south band
     - AND gates at each partition's south pins, two OR chains from the strip
       ends to the middle, and the south register that drives ``rpl_``.
   * - ``dtb_ahb_regs``
     - east end
     - AHB-Lite subordinate and the fabric registers, on ``fab_clk``.
   * - ``dtb_config_cdc``
     - east end
     - Configuration and counter snapshot crossings, on both clocks.
   * - ``dtb_counters``
     - east end
     - Six 32-bit counters per thread, on ``core_clk``.

The wrappers ``dtb_sram_64x64``, ``dtb_clock_gate`` (``ICGx1_ASAP7_75t_R``),
``dtb_sync`` (two flops) and ``dtb_reset_sync`` (two flops, asynchronous
assertion) hold all SRAMs, clock gates and synchronizers.

Pipeline
--------

Decode, flush and retirement each pass two registers before the partition
acts on them. A decode group is registered in ``dtb_decode_in`` at the north
middle, and a flush or retirement in ``dtb_flush_dist`` at the west end. Each
then goes into the partition's input register at its pins. In the next cycle,
which we call P1, the partition applies the retirement, the flush and the
enqueue, in that order, and writes the SRAMs at the end of the cycle. Because
the three paths have equal latency, a partition sees events in port order.

The compare loop is the hardest part of the design. In P1 the flush tag is
compared with the tag of every live row and with the last freed tag, and the
match, the slot and the pointers give the new tail and the replay start. The
loop closes through the pointers and valid bits that it updates, so it cannot
be pipelined. It keeps at least 100 ps of setup slack at sign-off so that the
late change to the compare fits without a new stage, and spare cells for that
change are placed next to it from the first floorplan.

A replay reads the first row in the cycle after P1, aligns it into the stage
register one cycle later, and raises its request one cycle ahead of the data.
The top's registered grant selects one partition per cycle through the
AND-OR return mux into the south register. A partition keeps its next row at
the SRAM output, so it can be granted in consecutive cycles.

If placement ever needs a pipeline station, it goes on the return path, or on
the decode, flush and retirement paths together. A station on the flush path
alone would let a flush and a later retirement reach P1 together, which
reverses their order.

Floorplan
---------

Top
~~~

The top is a strip of 4:1 with its long edges north and south. The eight
partitions stand in one row, thread 0 at the west end, all in the same
orientation so that one abstract serves every placement. The channels between
them are at most 10 um wide. Above the row the north band carries the decode
broadcast and the occupancy returns, with the decode register, the stall unit
and the reset synchronizer at its middle. Below the row the south band carries
the two return chains, the flush and retirement wires and the grants, with
the grant and south registers at its middle. The west end holds the flush and
retirement registers. The east end holds the AHB-Lite logic, the counters and
the crossings.

.. list-table:: Top port edges
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Ports
   * - north
     - ``dec_``, ``dec_ready``, ``dec_stall``, and ``core_clk`` and
       ``core_rst_n`` at the middle.
   * - south
     - ``rpl_``, at the middle.
   * - west
     - ``fl_``, ``ret_``.
   * - east
     - ``ahb_``, ``fab_clk``, ``fab_rst_n``, ``scan_``.

Partition
~~~~~~~~~

The eight SRAMs stand in two columns of four, ``u_sram_0`` to ``u_sram_3``
(slots 0 and 1) along the west core edge and ``u_sram_4`` to ``u_sram_7``
(slots 2 and 3) along the east core edge, in index order from north to south.
Each column is flush with its core edge. The macro has its signal pins on one
long side, so the west column is mirrored to make both columns face the
middle. The four SRAMs of a column abut, and one keep-out of 2 um goes around
the column.

The enqueue input register lies along the north edge under the ``enq_`` pins,
and the replay alignment and stage register along the south edge over the
``rpl_`` pins. The row state and compare loop sit in the middle, near the
flush pins on the south edge. Slots 0 and 1 use the west half of each bus and
slots 2 and 3 the east half, so the uop pins line up with their SRAM column.

.. list-table:: Partition pin edges
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins
   * - north
     - ``enq_``, ``occ_rows``, ``rst_n``, ``core_clk``.
   * - south
     - ``fl_``, ``ret_valid``, ``rpl_`` (requests, grant and stage register),
       ``fl_nomatch``, ``ret_empty``, ``scan_``.

Sizes and margins
-----------------

Every figure in this section that depends on the cell area is an estimate.
The first synthesis replaces the cell estimate, and the outline of each level
is fixed from it at RTL freeze.

Partition area
~~~~~~~~~~~~~~

The partition core is sized for 53% utilization, counting cells, taps and
macros over the core area. The SRAM area comes from the macro's LEF. The flop
count follows from the widths of the design, and the rest of the cell area is
an estimate.

The width follows from the partition pitch (width plus channel), which must be
a multiple of the 40 um pitch of the top's M9 straps (see `Power`_). Of those
multiples only 80 um suits a 4:1 strip. At 40 um the partitions would be at least
205 um tall and the strip far longer than its row of partitions, and at 120 um
they would be lower than an SRAM column. With channels of at most 10 um, the
width is 1,297 placement sites of 0.054 um, 70.04 um.

.. list-table:: Partition flops
   :header-rows: 1
   :widths: 60 40

   * - Registers
     - Flops
   * - Row tags and slot-valid bits, 64 rows of 16
     - 1,024
   * - Enqueue input register (valid, mask, tag, micro-ops)
     - 529
   * - Replay stage register (first, last, mask, tag, slot, micro-ops)
     - 532
   * - Flush and retirement input register
     - 17
   * - Pointers, last freed tag, replay sequencer, outputs (estimate)
     - 60
   * - Total
     - 2,162

.. list-table:: Partition area at 53% utilization
   :header-rows: 1
   :widths: 62 38

   * - Step
     - Result
   * - SRAMs, 8 of 8.36 x 28 um
     - 1,873 um²
   * - Scan flops, 2,162 of 1.35 x 0.27 um (``SDFHx1``)
     - 788 um²
   * - Other cells, 19,838 at 0.083 um² on average (estimate)
     - 1,647 um²
   * - Tap cells (estimate)
     - 40 um²
   * - Placed area
     - 4,347 um²
   * - Core area at 53%
     - 8,202 um²
   * - Width, from the 80 um pitch
     - 70.04 um
   * - Height, 8,202 um² / 70.04 um rounded up to 434 rows of 0.27 um
     - 117.18 um
   * - Utilization of the 70.04 x 117.18 um core
     - 52.97%

The SRAM columns set a lower bound on the height. Four abutted SRAMs are
112 um tall and the keep-out adds 2 um above and below, so the core must be at
least 116 um tall. The estimate gives 117.18 um, which clears it. If the first
synthesis gives less cell area, the height stays at the 116 um bound (430
rows, 116.1 um) and the utilization falls below 53%. If it gives more, the
height grows and the width stays. Across the width the two columns with
their keep-outs take 20.72 um, which leaves 49.32 um for the logic in the
middle.

The partition's north and south pins are on M5, which has a pitch of 48 nm, so
an edge of 70.04 um has 1,459 tracks. The north edge carries 538 pins (529
``enq_``, 7 ``occ_rows``, ``rst_n`` and ``core_clk``) and the south edge 565
(17 flush and retirement, 532 replay stage, 5 requests and grant, 2 pulses and
9 scan). Both fit with a pin on every second track.

Bands
~~~~~

The bands run east and west on M4 (pitch 48 nm) and M6 (pitch 64 nm), which
give 36.46 tracks per um of band height together. At 70% use that is 25.52
wires per um. We count the wires at the worst cross-section of each band.

.. list-table:: North band, east of the middle
   :header-rows: 1
   :widths: 70 30

   * - Wires
     - Count
   * - Enqueue bus (micro-ops, tag, mask)
     - 528
   * - ``enq_valid`` of the four partitions on that side
     - 4
   * - ``occ_rows`` of those four partitions
     - 28
   * - Core copies of enable and watermark, from the east end to the stall unit
     - 15
   * - Enqueue and drop events, to the counters
     - 16
   * - Synchronized core reset
     - 1
   * - Total
     - 592

.. list-table:: South band, between partitions 0 and 1
   :header-rows: 1
   :widths: 70 30

   * - Wires
     - Count
   * - Return chain (micro-ops, tag, mask, slot, first, last)
     - 532
   * - Flush and retirement fields of partitions 1 to 7, 17 each
     - 119
   * - Requests and grant of partition 0
     - 5
   * - ``fl_nomatch`` and ``ret_empty`` of partition 0, to the counters
     - 2
   * - Scan of partition 0 (4 in, 4 out, ``scan_en``)
     - 9
   * - Flush events, from the west register to the counters
     - 8
   * - Total
     - 675

The north band needs 592 / 25.52 = 23.2 um and the south band 675 / 25.52 =
26.4 um. We round them up to 25 um and 30 um (estimates). The rounding leaves
room for the via stacks of the band cells and for the rows of the decode,
grant and south registers, and the return mux gates.

Strip outline
~~~~~~~~~~~~~

.. list-table:: Strip outline (estimate)
   :header-rows: 1
   :widths: 62 38

   * - Step
     - Result
   * - Height: south band, partition, north band (30 + 117.18 + 25 um)
     - 172.18 um
   * - Width at 4:1
     - 688.72 um
   * - Partition row: 7 pitches of 80 um and one partition of 70.04 um
     - 630.04 um
   * - Channel between partitions (80 - 70.04 um)
     - 9.96 um
   * - West end, flush and retirement registers
     - 24.00 um
   * - East end, AHB-Lite logic, counters and crossings (the remainder)
     - 34.68 um

The east end gets the larger share because it holds most of the top's
flops, the 1,536 counter bits among them.

Flush-to-replay latency
~~~~~~~~~~~~~~~~~~~~~~~

The requirement allows 8 cycles from a flush to the first replayed group at
rename. The plan takes 6.

.. list-table:: Flush to first replayed group, flush in cycle c
   :header-rows: 1
   :widths: 12 20 68

   * - Cycle
     - Place
     - Step
   * - c
     - west edge
     - Flush on ``fl_``, into the west flush register.
   * - c+1
     - south band
     - To partition t, into its flush input register.
   * - c+2
     - partition
     - Tag compare and pointer update (P1).
   * - c+3
     - partition
     - SRAM read address of the first replayed row. Request registered.
   * - c+4
     - partition
     - SRAM data and alignment into the stage register. ``rpl_req`` high.
   * - c+5
     - south band
     - Registered grant, return mux into the south register.
   * - c+6
     - south edge
     - First group on ``rpl_``.

Raising the request one cycle ahead of the data saves one cycle, and without
it the latency would be 7. The two spare cycles are kept for one pipeline
station, if placement needs it. The return chain is the longest one-cycle wire
of the top.

IR drop
~~~~~~~

The static drop limit is 3% per rail, and the drops of the two levels add
along the path from a feed to a cell. We split it into 2.2% for the top, from
the feeds to the partitions' M6 pins, and 0.8% for a partition, from its pins
to its cells and SRAM pins.

The SRAMs are counted at 1.5 mW each, so the 64 SRAMs draw 96 mW. With about
30 mW of logic (estimate, replaced by the power report of the first routed
run) the block draws about 126 mW, or 180 mA at the nominal 0.7 V. All of it
passes through the top's M9, M8 and M7 straps, and the SRAM current is
concentrated under the columns. A partition carries only its current
(12 mW of SRAMs and about 3.5 mW of logic, estimate) over short M5 and M6
straps. A hand estimate puts its drop near 0.2%, which leaves a margin of four
within its share, so the top gets the larger share. Each level is checked
against its share at sign-off, and the project's script adds the worst drop of
both levels per rail.

Power
-----

Partitions have M1 rails along the cell rows, M5 straps running north and
south, and M6 straps running east and west. Over each SRAM column the M5
straps cross the macros' M4 supply pins, which run east and west across each
macro, and connect to them. The partition's supply pins are its M6 straps.

The top has M7 straps running north and south that land on the partitions'
M6 pins, with a VDD and a VSS strap over every SRAM column. M8 and M9 straps
cover the whole strip, and the M9 straps of each rail are 40 um apart. The M7
pattern repeats with the partition pitch of 80 um, which is twice the M9
pitch, so every placement sees the same grid and the same distance to the
feeds.

The block is fed from the core's grid above it through pads of 16 um on a
40 um grid for each rail. Each feed is the set of M9 strap segments under its
pad, which is how the IR analysis applies it and how the DTB integration notes
state it. The partition's timing views carry no power tables, so at the top
each partition counts with the power of its own run, SRAMs included.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 16 14 24 32

   * - Clock
     - Functional period
     - Shift period
     - Uncertainty (setup, hold)
     - Source
   * - ``core_clk``
     - 1.25 ns
     - 10 ns
     - 40 ps, 8 ps
     - North edge, middle.
   * - ``fab_clk``
     - 2.5 ns
     - 10 ns
     - 75 ps, 8 ps
     - East end, local tree.

The two clocks are asynchronous in functional mode, and in shift mode both
come from the tester in phase. Timing is signed off at SS (0.63 V, 100 C) with
5% OCV, and hold also at FF. The SRAM has a typical-only timing view, so
slack figures on paths through an SRAM are estimates.

``core_clk`` enters at the middle of the north edge. The top's tree reaches
its registers and the clock pin of each partition. Each partition pin
counts as a sink with the insertion delay taken from that partition's timing
views, so the top's tree balances its registers against the partitions'
registers. Inside a partition the SRAM clock pins hang on the register tree,
not on a separate macro tree. ``fab_clk`` stays at the east end, where all its
registers are.

Resets
------

``core_rst_n`` is asynchronous. It is synchronized by ``dtb_reset_sync``
(asserted at once, released after two edges), and the synchronized reset
resets the top's ``core_clk`` logic synchronously. It reaches each partition's
``rst_n`` through one pipeline register next to the partition's pins, so the
partitions follow the top by one cycle and the reset wire is not timed across
the whole strip. ``fab_rst_n`` is the AHB-Lite HRESETn, released synchronously
to ``fab_clk``. It resets the fabric flops directly, with its own input
budget. We use no synchronizer on it, because one would lose an access in the
first cycle after the reset. The core domain keeps a reset-seen flag so that
the fabric notices any core reset, however short, and sends the
configuration again. What each reset alone does at the ports is in the DTB
interface specification.

Scan
----

All flops become scan flops in the flow. Each partition has four chains of
equal length within one flop, about 540 flops each (estimate), and the top has
two. The chains are stitched by location after global placement. Chains 4t to
4t+3 of ``scan_in`` and ``scan_out`` are partition t's, and chains 32 and 33
the top's. A top chain that passes from ``fab_clk`` flops to ``core_clk``
flops does so through a lockup latch. No chain ends on the first stage of a
synchronizer. ``scan_en`` gets a buffer tree. In the RTL the scan ports
exist at both levels, with ``scan_out`` tied low until stitching.

Clock gating
------------

Each group of registers that loads under one enable has a ``dtb_clock_gate``,
whose SE pin is tied to ``scan_en``. Examples are the 512-bit enqueue input
register (on ``enq_valid``), each row's tag, the replay
stage register, and each counter. The south register loads every cycle and
has no gate.

Rows per thread
---------------

``ROWS`` is planned at 64 and may be set from 48 to 64
(``dtb_pkg::ROWS``). It is chosen at the first synthesis to come nearest
22,000 cells per partition. If the partition stays off that figure at either
bound, the planned size in this document is corrected. Function is never
padded or cut to meet it.

``ROWS`` changes the row-state flops (16 per row), the compare and select
logic of each row (together roughly 50 cells per row, estimate), the pointer
wrap, the range of ``occ_rows`` and of the free-row estimate, and the replay
window, which is how far back a memory-ordering flush can reach. It changes
neither throughput nor latency. The SRAMs stay 64x64, with the rows above
``ROWS`` unused, the ports keep their widths, and the outline stays as frozen.

Partition port budgets
----------------------

Each partition port gets an input or output budget for the partition's
sign-off. The budgets are derived from the top floorplan. For each port we
take the path between the partition pin and its top register in all eight
placements. The setup budget is the worst (far) placement, and the hold budget
is the nearest. Flat timing across both levels must agree with the budgets in
all eight placements. The figures are filled in from the first top placement.

.. list-table:: Partition port budgets
   :header-rows: 1
   :widths: 30 14 28 14 14

   * - Ports
     - Edge
     - Top register
     - Setup (far)
     - Hold (near)
   * - ``enq_``
     - north
     - decode input register
     - not yet derived
     - not yet derived
   * - ``occ_rows``
     - north
     - stall unit
     - not yet derived
     - not yet derived
   * - ``rst_n``
     - north
     - reset pipeline register
     - not yet derived
     - not yet derived
   * - ``fl_``, ``ret_valid``
     - south
     - west flush register
     - not yet derived
     - not yet derived
   * - ``rpl_req``, ``rpl_more``, ``rpl_first_new``, ``rpl_empty``
     - south
     - grant register
     - not yet derived
     - not yet derived
   * - ``rpl_gnt``
     - south
     - grant register
     - not yet derived
     - not yet derived
   * - ``rpl_`` stage register outputs
     - south
     - south register, through the return chain
     - not yet derived
     - not yet derived
   * - ``fl_nomatch``, ``ret_empty``
     - south
     - counters
     - not yet derived
     - not yet derived

Differences from the first plan
-------------------------------

1. A misprediction flush of a thread now ends that thread's replaying state
   and the replay term of its stall. A memory-ordering flush whose replay is
   ended by a later flush of the same thread sends no ``rpl_last`` of its own.
2. A new port, ``rpl_slot[1:0]``, at both levels gives the stored slot of the
   micro-op on lane 0. ``fl_slot`` always names the stored slot, never a
   replay lane.
3. The retirement unit sends one ``ret_valid`` per stored row, and only after
   every valid slot of that row has completed, replayed slots included.
4. A new partition port, ``rpl_empty``, lets the arbiter grant a first group
   with micro-ops ahead of an empty one. The testbench also reports the
   latency to the first group with a non-zero mask.
5. The core domain keeps a reset-seen flag until the fabric acknowledges it,
   so that a core reset of any length makes the fabric send the configuration
   again and realign its handshakes.

The partition also gained the outputs ``fl_nomatch`` and ``ret_empty``, which
feed the counters of unmatched flushes and of retirements on an empty thread.
