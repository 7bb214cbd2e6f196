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
of its thread.

The requirements planned 22,000 cells for a partition and 15,000 for the
top's own logic, about 191,000 cells with 64 SRAMs in all. Synthesis gives
far fewer, and the planned size is corrected to the measured one below.
``ROWS`` is already at its upper bound of 64 (see `Rows per thread`_), and no
function is padded or cut to reach a size.

.. list-table:: Cell counts from synthesis
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Planned
     - First synthesis (RTL of 944a473)
     - Synthesis at f09b348
   * - ``dtb_thread``, with its 8 SRAMs
     - 22,000
     - 8,694
     - 8,917
   * - ``dtb_top``, with the 8 partition instances
     - 15,000
     - 12,399
     - 19,398
   * - Whole block, standard cells
     - about 191,000
     - 81,879
     - 90,662

The whole block is 8 x 8,909 + 19,390, about 90,700 standard cells, and 64
SRAMs. Between the two syntheses, synthesis began to map the core clock 250 ps
tighter than its period (commit 792cfbf), and each return chain stage became a
kept module of its own (commit c855b86). After detailed placement (f09b348) a
partition holds 11,016 standard cells and the top 31,916, taps, tie cells and
repair buffers included, about 120,000 for the block before the clock tree.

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
     - north middle, and south band at each partition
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
     - A copy of the grant register and the AND gates at each partition's
       south pins, two OR chains from the strip ends to the middle, and the
       south register that drives ``rpl_``. Each chain stage is a kept module
       (``dtb_return_stage``).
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
late change to the compare fits without a new stage, and a cluster of spare
cells that can build that change stands next to it (see `Spare cells`_).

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
the two return chains, the flush and retirement wires, the requests and the
partition resets, with the arbiter and south register at its middle and a
copy of the grant register beside each partition. The west end holds the flush and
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
(slots 2 and 3) along the east core edge. Each column is flush with its core
edge. In each column the slot that more replay lanes read stands at the south
end, next to the alignment, so from south to north the columns hold
``u_sram_2``, ``u_sram_3``, ``u_sram_0``, ``u_sram_1`` (west) and
``u_sram_6``, ``u_sram_7``, ``u_sram_4``, ``u_sram_5`` (east). The macro has
its signal pins on one long side, so the west column is mirrored to make both
columns face the middle. The four SRAMs of a column stand 28.08 um apart, the
28 um macro and 0.08 um, so that every SRAM's M4 pins lie on the M4 tracks and
wide M4 clears the gap between them. One keep-out of 2 um goes around the
column.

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
     - ``enq_``, ``occ_rows``, ``core_clk``, ``scan_``.
   * - south
     - ``fl_``, ``ret_valid``, ``rpl_`` (requests, grant and stage register),
       ``fl_nomatch``, ``ret_empty``, ``rst_n``.

The scan pins are on the north edge because the top's scan ports are at its
east end and the north band carries fewer wires than the south band. ``rst_n``
is on the south edge beside the flush pins, because the top's reset register
for the partition sits in the south band.

Sizes and margins
-----------------

The sizes below are set from the first synthesis, which ran on the RTL of
commit 944a473 before synthesis had its timing margin, and checked against the
placements of both levels at commit f09b348. The outlines stand in the
flow's settings from commit 2b1dbec on and were frozen with the RTL (see
`Frozen outlines`_). The few figures that still rest on an estimate are
marked as such.

Partition area
~~~~~~~~~~~~~~

The partition core is sized for 53% utilization at the final layout, counting
cells, taps and SRAMs over the core area. Most of that area is now measured.
The clock tree, the hold buffers in front of the SRAMs and the timing repair
after the tree are still estimates.

.. list-table:: Partition flops, synthesis at f09b348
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
   * - Pointers, last freed tag, replay sequencer, outputs (the remainder)
     - 100
   * - Total
     - 2,202

The first synthesis had 2,191 flops, and the plan had estimated 2,162.

.. list-table:: Partition area at 53% utilization
   :header-rows: 1
   :widths: 64 36

   * - Step
     - Result
   * - Synthesized cells at their LEF sizes (first synthesis, 8,686 cells)
     - 1,310 um²
   * - Scan swap, 2,191 flops at 0.073 um² more each (``DFFHQNx1`` to
       ``SDFHx1``)
     - 160 um²
   * - Repair at placement, tie cells and spare cells (measured)
     - 65 um²
   * - Clock tree, about 120 buffers (estimate)
     - 20 um²
   * - Hold buffers, 8 SRAMs x 78 inputs x 5 ``BUFx2`` (estimate)
     - 228 um²
   * - Timing repair after the clock tree, 5% of the logic (estimate)
     - 75 um²
   * - Tap cells, 1,190 (measured)
     - 35 um²
   * - SRAMs, 8 of 8.36 x 28 um
     - 1,873 um²
   * - Area at the final layout
     - 3,766 um²
   * - Core area at 53%
     - 7,106 um²
   * - Width, 1,044 sites of 0.054 um (from the partition pitch, below)
     - 56.376 um
   * - Height, 7,106 um² / 56.376 um rounded up to 467 rows of 0.27 um
     - 126.09 um
   * - Utilization of the 56.376 x 126.09 um core
     - 53.0%
   * - Die, with core margins of 0.432 um east and west and 1.08 um north
       and south
     - 57.24 x 128.25 um

The width comes from the partition pitch at the top. The pitch must be a
whole number of the top's vertical strap pitches, 10.008 um for M7 and
20.016 um for the M9 straps of each rail, so that every placement sees the
same grid. It must also be a multiple of 0.144 um, so that the partitions'
M3 and M5 pins land on the top's tracks in every placement. We take 60.048 um
(six M7 pitches, three M9 pitches). With channels of at most 10 um the die is
then 50 to 60 um wide, and a core of 1,044 sites gives a die of 57.24 um and a
channel of 2.808 um. The plan first had an 80 um pitch, a multiple of the
40 um pad grid, but with the measured cell area that pitch would have left
the partition at 46.6% utilization. The cost of 60.048 um is in the feeds
(see `Power`_).

The height clears the 116.24 um that a column of four SRAMs (112.24 um at
their pitch) needs with its keep-out of 2 um above and below. Across the width the two
columns with their keep-outs take 20.72 um, which leaves a middle span of
35.66 um for the logic and the pins.

After detailed placement at f09b348 the partition reads 3,454 um² and 48.6%
utilization. With the three estimates above (323 um²) it comes to 53.1% at
the final layout, which the floorplan check holds to 53% within 2 points.
Synthesis at f09b348 gives 1,323.2 um² of cells, 13 um² more than the
derivation used, which the outline absorbs.

The partition's pins are on M3 and M5 in the middle span. The south edge
carries 557 pins (532 of the stage register, 5 requests and grant, 17 flush
and retirement, 2 pulses and ``rst_n``) and the north edge 546 (529 ``enq_``,
7 ``occ_rows``, ``core_clk`` and 9 scan). With two M5 pitches between
neighbours on one layer the south pins need at least 27 um of the 35.66 um.

Bands
~~~~~

The bands run east and west on M4 (pitch 48 nm) and M6 (pitch 64 nm), which
give 36.46 tracks per um of band height together. At 70% use that is 25.52
wires per um. We count the wires from the pin counts of the synthesized
netlists, at the worst cut of each band, just inside partition 0 or 7.

.. list-table:: North band, worst cut
   :header-rows: 1
   :widths: 70 30

   * - Wires
     - Count
   * - Enqueue bus (micro-ops, tag, mask)
     - 528
   * - ``enq_valid`` of four partitions
     - 4
   * - ``occ_rows`` of four partitions
     - 28
   * - Partition scan pins passed on the way from the east end, and
       ``scan_en``
     - 33
   * - Total
     - 593

.. list-table:: South band, worst cut
   :header-rows: 1
   :widths: 70 30

   * - Wires
     - Count
   * - Return chain (micro-ops, tag, mask, slot, first, last)
     - 532
   * - Flush and retirement fields of the seven partitions beyond partition 0,
       17 each
     - 119
   * - Requests, grant, ``fl_nomatch`` and ``ret_empty`` of partition 0
     - 7
   * - ``rst_n`` of partition 0
     - 1
   * - Total
     - 659

The north band needs 593 / 25.52 = 23.2 um and the south band 659 / 25.52 =
25.8 um. We take 90 and 100 rows (24.3 and 27.0 um), which leaves room for
the return mux cells and the registers at the middle.

.. list-table:: Band cuts after placement
   :header-rows: 1
   :widths: 28 18 18 36

   * - Band
     - Planned
     - Placed
     - Source
   * - North, 24.3 um
     - 593
     - 566 to 604
     - trial placement of commit c855b86
   * - South, 27.0 um
     - 659
     - 637 to 725
     - trial placement of commit c855b86

The worst south cut uses about 74% of the tracks, more than the 70% planned.
Global routing of the top placement at f09b348 overflows by 61 tracks, 42 of
them in the south band and 19 in the north band.

Strip outline
~~~~~~~~~~~~~

.. list-table:: Strip outline
   :header-rows: 1
   :widths: 64 36

   * - Step
     - Result
   * - Height: core margins, south band, partition, north band
       (1.08 + 27.0 + 128.25 + 24.3 + 1.08 um)
     - 181.71 um
   * - Width at 4:1
     - 726.84 um
   * - Partition pitch
     - 60.048 um
   * - Partition row: 7 pitches and one partition of 57.24 um
     - 477.58 um
   * - Channel between partitions (60.048 - 57.24 um)
     - 2.808 um
   * - West end, flush and retirement registers
     - 124.56 um
   * - East end, AHB-Lite logic, counters and crossings
     - 124.70 um

The row of partitions is centred, so that the decode register at the north
middle and the south register at the south middle are equally far from both
ends of the row.

The north and south ports stand in a span centred on the strip, over the
decode register and the south register. Each register is placed eight rows
deep in the order of its ports, so two neighbours in a row are eight ports
apart and must clear the 1.35 um scan flop. At 0.2 um a port they are 1.6 um
apart. Each span is its edge's port count at that step, rounded up to whole
10 um: the 543 north ports and the 536 south ports both get 110 um.

Frozen outlines
~~~~~~~~~~~~~~~

The RTL was frozen at commit 9c01765, and the outlines with it. From then on
an RTL change needs a reason from a report, a review finding or a failing
test, and the late change goes in as an ECO on the routed partition
(``eco/late_change.patch`` and ``flow/eco_thread.tcl``, built by ``make
eco``). The outlines follow from the derivations above: the partition core
from 53% utilization and the SRAM columns, the strip from the 4:1 ratio, the
bands' track counts and the partition pitch. The flow's settings hold them.

.. list-table:: Frozen outlines (um)
   :header-rows: 1
   :widths: 16 24 30 30

   * - Level
     - Die
     - Core
     - Placed in the top
   * - ``dtb_thread``
     - 57.24 x 128.25
     - 56.376 x 126.09, from (0.432, 1.08)
     - ``u_thread_t`` at (124.56 + 60.048 t, 28.08), R0
   * - ``dtb_top``
     - 726.84 x 181.71
     - 724.68 x 179.55, from (1.08, 1.08)
     - south band 100 rows (27.0), north band 90 rows (24.3), channels
       2.808

The routed partition of the freeze reaches 51.3% utilization, 3,649 um² of
the 3,766 um² that sized the core at 53% (run 007). The clock tree, the hold
buffers and the repair after the tree took less than their estimate.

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
it the latency would be 7. The two spare cycles are the arbiter's, as
described below the figures, so a pipeline station on the return path would
narrow its window to two cycles. The return chain is the longest one-cycle wire
of the top.

.. list-table:: Workload run, testbench of commit 0509686 on the RTL of f09b348
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Result
   * - ``flush_to_replay_cycles``
     - 6
   * - ``flush_to_first_uop_cycles``
     - 6
   * - ``enqueue_uops_per_cycle``
     - 4.000
   * - ``replay_uops_per_cycle``
     - 4.000
   * - ``replay_uops_per_cycle_mid_group``
     - 3.974

The arbiter serves the first groups of each flush as a cohort, oldest first,
in the three cycles from c+4 to c+6, so the first group of every flush leaves
within 8 cycles, with micro-ops when the flush has any. The one exception is a
grant of c+6 that is lost to a flush of its thread, which no arbiter can
foresee. The DTB interface specification gives the
rules and the worst case in its sections "Arbiter" and "Latency bound".

Lost grants
~~~~~~~~~~~

The requirement is missed for one kind of flush. A grant in c+6 is the last
one that reaches ``rpl_`` by c+8, and a flush of the granted thread in c+6 or
c+7 loses it: the south register does not load the group, or rename drops it.
Another first group of the same flush then leaves in c+9 at the earliest. With
later flushes of other threads it can wait longer, so the design has no bound
for such a flush. The DTB interface specification gives the behaviour in its
section "Latency bound". We count a first group only when rename keeps it. A
group that rename drops belongs to an ended replay and restarts no micro-op,
so a design that sent the cut group anyway would meet the figure without
helping the core.

A grant of c+5 can be lost in the same way, by a flush in c+5 or c+6, and the
arbiter cannot see the second of these when it chooses in c+6. It therefore
counts a cohort as served in c+6 only by a grant of c+4 that has outlived both
flushes, and grants the cohort again in c+6 otherwise. Only the grant of c+6
is left without a retry.

To keep the bound, a design has to choose the group in its return cycle from
the flushes on the port in that cycle, because a flush may name any set of
threads in any cycle and can always cut a group that was chosen a cycle
ahead. It also has to offer every waiting first group of a flush in the
flush's last return cycle, c+7, because older flushes can take the earlier
return cycles at their own deadlines. For example, a flush in c names threads
5, 6 and 7, and the offered thread is flushed again in c+5 and in c+6, so
thread 7 takes c+7, the last cycle of that flush. A flush in c+2 of threads 0,
1 and 2 then has only c+8 and c+9 left, and if one group is offered in each
and flushed again, its third thread leaves in c+11. A return chain carries one
group at a time, and the south band has room for one chain on each side of
the middle, so the choice among the waiting groups of one side has to be made
at that side's stages, from flush bits that enter at the west edge.

We built three designs on the RTL of 1.1 and took each through synthesis and
placement of the top (run 016). The slack is the placed top's worst setup
slack at SS with ideal clocks, where the flush ports' delay of 685 ps leaves
482 ps to the south register.

.. list-table:: Designs of the replay choice (run 016)
   :header-rows: 1
   :widths: 44 32 24

   * - Design
     - Bound
     - Setup slack at placement
   * - 1. Every return stage takes its own group in the return cycle when its
       thread is not flushed on the port or in the west register and the
       grant is lost, so the chains become multiplexer chains. The cohort's
       other waiting first groups are offered beside the grant.
     - Kept. Every waiting first group is offered in c+7.
     - -298.2 ps, ``fl_valid[6]`` through the east end's stage
   * - 2. As design 1 for the five western stages (threads 0 to 4). The east
       chain carries one group chosen a cycle ahead, and the middle chooses
       between the chains.
     - Missed. Threads 0, 5, 6 and 7 are flushed in c, thread 0 again in
       c+5, thread 5 in c+6 and thread 6 in c+7. Thread 7 leaves in c+9.
     - -138.8 ps, ``fl_valid[6]`` through stage 1
   * - 3. Each chain carries one group chosen a cycle ahead, and the south
       register chooses between the chains in the return cycle.
     - Missed. Threads 0 to 3 are flushed in c, thread 0 again in c+5,
       thread 1 in c+6 and thread 2 in c+7. Thread 3 leaves in c+9.
     - +24.1 ps

Design 1 is the only one that keeps the bound, and its path cannot be
closed. A flush bit enters at the west edge, crosses the strip to partition
7's stage at the east end (267 ps of repeaters at placement),
fans out to 532 multiplexers (90 ps) and returns along three chain stages and
the final selection (251 ps). With the port's 24 ps that already misses the
482 ps by 149 ps before any selection logic. The clock tree takes about 60 ps
more, because the flush ports' reference pin is clocked after the south
register. Design 2 keeps the choice on the western half, nearer the flush
pins, and still misses by 138.8 ps. Only flush pins at the middle of the strip
or a second return chain on each side would give the time or the wires. The
requirements put the flush pins on the west edge, and the outline and the
bands are frozen. We keep the arbiter of 1.1 and record the requirement as
missed.

IR drop
~~~~~~~

The static drop limit is 3% per rail, and the drops of the two levels add
along the path from a feed to a cell. We split it into 2.2% for the top, from
the feeds to the partitions' M6 pins, and 0.8% for a partition, from its pins
to its cells and SRAM pins.

The first plan counted the SRAMs at 1.5 mW each and about 30 mW of logic, so
126 mW in all. The routed block draws 403 mW at the workload, 49 mW in each
partition, so each partition takes about 70 mA, or about 15 mA for each 40 um
pad cell over it. A partition's own drop is 0.68% at sign-off. The top's first
grid (M8 and M9 straps of 1.6 um every 20 um for each rail) read 2.94% on VDD
and 2.84% on VSS at its sign-off, 18 to 21 mV over the partitions and 3 mV at
the ends of the strip.

We split that drop by layer with the sign-off run's own IR script, run again
with the resistance of one group of layers set near zero. The share of a
group is the worst drop less the drop without that group's resistance, so the
shares overlap and do not add up to the total. On the first grid M8 and M9
held most of it: an M8 strap between two pad rows drew its current through
10 to 14 um of M9 (2.5 to 3.5 ohm), and the M8 and M9 mesh read about 5 ohm a
square each way. The worst point was a top cell in the north band right above
a partition, far from the M6 straps, hence the share of M6 and the layers
below it.

.. list-table:: Worst VDD drop and the share of each group of layers (mV)
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - First grid
     - Present grid
   * - All layers (worst drop)
     - 20.6
     - 9.7
   * - M9
     - 5.6
     - 3.1
   * - V8 (M8 to M9)
     - 0.8
     - 0.4
   * - M8
     - 6.7
     - 4.7
   * - V7 (M7 to M8)
     - 0.3
     - 0.4
   * - M7
     - 3.9
     - 3.0
   * - V6 (M6 to M7)
     - 0.1
     - 0.3
   * - M6
     - 5.1
     - 5.4
   * - M1 to M5 and their vias
     - 7.0
     - 0.3

The present grid is described under `Power`_. Its figures above are from the
layout of run 008 with the power of the previous sign-off run, and the sign-off
figures are in the README. On the present grid the worst point is a
partition's supply, and most of the M6 share is the partitions' own M6 supply
pins, along which the top's analysis spreads each partition's current.

Power
-----

Partitions have M1 rails along the cell rows, M5 straps running north and
south, and M6 straps running east and west. Over each SRAM column the M5
straps cross the macros' M4 supply pins, which run east and west across each
macro, and connect to them. The partition's supply pins are its M6 straps.

The top has M7 straps running north and south on a pitch of 10.008 um, which
land on the partitions' M6 pins. The SRAM columns of a partition stand
48.016 um apart, 2.024 um short of five M7 pitches, so one VDD and VSS pair
lies over each column, 1 um from its middle, in every placement. Over each
partition a grid of its own adds a pair half way between each two of these,
so the partition sees a pair every 5.004 um, while the bands keep their M7
tracks for signals. M8 and M9 carry power alone, so their straps are 2 um
wide, the widest the kit allows. The M9 straps of each rail are 20.016 um
apart, and the M8 straps of each rail 10 um apart, so that every pad has two
M8 straps of its rail under it. In the bands an M6 pair runs in the first rows
next to the partitions. The partition pitch of 60.048 um is six M7 pitches and
three M9 pitches, so every placement sees the same grid.

Each M5 strap drops a stack of vias to every rail that it crosses, and the
stack's M4 pads take the M4 tracks beside the strap. In the 15 um of each band
next to the partitions, where global route packs the bands' horizontal wires,
that column of pads is where the route overflowed (run 013). Keeping only
every other stack of each rail in those rows, where the M6 pair also feeds the
straps, took the overflow from 4 tracks to 1 (run 017). It also moved the
placement and with it the tree, and flat timing then found the top's registers
0.6 ps past the early bound between the levels against partitions 6 and 7
(run 018). The grid keeps every stack, and the 4 tracks stay open.

The block is fed from the core's grid above it through pads of 16 um on a
40 um grid for each rail. Each feed is the set of M9 strap segments under its
pad, which is how the IR analysis applies it and how the DTB integration notes
state it. Until the core's pad plan is known, the VDD pads are centred on odd
multiples of 20 um in both directions and the VSS pads 20 um north of them,
and every pad that lies wholly over the strip counts. The feed points are read
from the routed top's M9 straps, three along each pad (its two ends and its
middle, held to the strap where the strap ends under the pad). The pad grid
drifts from the M9 straps by 0.032 um a pad, which the 16 um pads absorb over
the whole strip. The partitions do not repeat with the pads, though. Two
partition pitches (120.096 um) make three pad pitches, so the feeds alternate
between two positions relative to the partitions, and even and odd partitions
see different distances to their feeds. An 80 um pitch would have kept one
position, but it leaves the partition at 46.6% utilization. The IR analysis
must cover both positions, and until it has, this stays open (design review,
finding 10).

The partition's timing views carry no power tables, so at the top each
partition counts with the power of its own run, SRAMs included.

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
its registers and, through a buffer of its own in the first row over each
pin, the clock pin of each partition. Each partition counts as a sink with
the clock tree delay of its timing views, so the top's tree balances its
registers against the partitions' registers. Inside a partition the SRAM
clock pins hang on the register tree, not on a separate macro tree.
``fab_clk`` stays at the east end, where all its registers are.

The views give as clock tree delay the mean of the partition's registers after
its clock pin (172.7 ps at SS and 112.9 ps at FF at an ideal pin in run 014,
rising with the pin's slew), since port budgets count from that mean. They are written
without the on-chip derates, which the top applies to the view's arcs itself,
and without a driving cell on the clock pin. Flat timing shows what the
partition's tree does in place (see `Flat timing`_). The first views gave the
latest register instead, derated a second time at the top, and the two
partitions on one leaf net of 80 um were estimated 20 to 25 ps early by the
tree builder, so the partitions' registers were clocked 23 to 28 ps after the
top's. With the pin buffers, the routed top of run 014 clocks the partitions'
registers 22.5 ps after the mean of the top's own registers at SS and 13.4 ps
after it at FF (flow timing). The partition's budgets rest on a narrower
figure, the skew between a partition's registers and the top registers that
exchange data with it, which flat timing measures in every placement (see
`Partition port budgets`_): in run 014 the top's registers came at most 38.4 ps
before and 7.0 ps after a partition's at SS, and 28.5 ps and 8.1 ps at FF,
within the bounds of 40 ps and 15 ps.

Hold at the top
~~~~~~~~~~~~~~~

The top repairs setup alone after the tree and at global route, and repairs
hold once, on the extracted wires of the routed top (stage ``5_hold``). The
estimates after the tree and at global route put the top's registers 50 to
60 ps away from where routing put them, and unevenly so, and the first flow,
which repaired hold at both stages, added 4,951 hold buffers that stayed: 3,136
at the decode register's inputs, 690 at the flush registers', 352 on the
scan chains and the rest spread. The top then had 30,123 cells after
routing, against its ceiling of 30,000.

The ports whose registers stand right at the pins need hold delay whatever
the estimates, because their minimum input delay is zero: the clock's spread
under the derates is about 45 ps at FF between the reference register's early
arrival and a port register's late one. The data fields of the decode and
flush ports that go straight into their register and nowhere else
(``dec_uop``, ``dec_tag``, ``fl_tag``, ``fl_slot``, ``fl_replay``) therefore
have the kit's largest delay cell (``HB4xp67``, 35 to 40 ps at FF) as their port
buffer, where the other ports have ``BUFx2``. ``dec_mask`` had it in version
1.0, although it feeds the drop rule before its register, and the delay cell
with two hold cells took the top's worst setup path to +58.1 ps (run 014). The
routed repair builds its delay from the two largest delay cells alone, since
given the plain buffers it took those for nine cells in ten.

.. list-table:: Hold cells at the top, by the endpoints they pad
   :header-rows: 1
   :widths: 46 18 18 18

   * - Endpoints
     - Repair at tree and global route
     - Routed repair, all buffers
     - Routed repair, delay cells
   * - Decode register inputs
     - 3,136
     - 1,291
     - 530
   * - Flush and retirement registers
     - 690
     - 283
     - 121
   * - Scan chains (SI)
     - 352
     - 597
     - 394
   * - Others
     - 773
     - 1,034
     - 572
   * - All
     - 4,951
     - 3,205
     - 1,617

The middle column counts the routed repair with every buffer and delay cell
allowed and a hold margin of 15 ps, the right one the present rule with a
margin of 12 ps (flow runs of run 008). The last layout of run 008 has 2,033
hold cells and 27,411 cells of the top's own after routing. Of its hold cells,
654 padded the scan links into the status counters. The chains were stitched by
location, and the counters of the 48 clock-gated groups are placed together, so
most of these links joined flops of two groups and saw the skew between two
gated branches of the tree. With the flops of each clock gate kept together in
a chain (see `Scan`_), the flow's layout had 1,304 hold cells, 11 of them on
the counters' links, and 26,688 cells of the top's own (run 012). The layout of
version 1.1, with ``dec_mask`` off the delay cells and the tree built to 30 ps,
has 1,260 hold cells (533 at the decode register inputs, 153 at the flush and
retirement registers, 28 on scan links of which 4 into the counters, 532 at the
replay outputs and return registers, 8 in the stall unit, 6 others) and 26,711
cells of the top's own (run 014).

Most of those cells padded ends that already met the margin. The repair by
default keeps a reserve: it pads every end whose hold slack at FF is under
about 40 ps, 28 ps past the margin, and in run 014 only 78 ends were under the
margin. Before the repair the replay outputs had 15.6 to 37.6 ps of hold at FF
and 52.9 to 97.7 ps at SS, against a minimum output delay of zero. The south
register is clocked within 3.4 ps of the registers' mean arrival at both
corners. On the tightest output (``rpl_uop[116]`` at FF) the reference
register's late clock came 35.4 ps after the south register's early one, and
the clock-to-output time and the output inverter (55.0 ps) covered that, the
8 ps of uncertainty and 15.6 ps more. So no output needed a cell, and each of
the 532 came from the reserve. The decode register inputs also have a minimum
delay of zero, and only their port buffer and wire (20 to 40 ps at FF) stand
against the same spread. The decode registers were clocked up to 7.4 ps after
the mean at FF (229.6 against 222.2 ps), so 16 of their 552 ends fell under
12 ps, ``dec_mask`` worst at -14.7 ps, since its port buffer is a plain one.
The other 517 cells came from the reserve. The decode class follows that
offset from layout to layout: on the layout of run 017 the decode registers
came up to 13.3 ps after the mean and 441 of them needed a cell at 15 ps.
Clocking them earlier would remove the class at its cause, but it would take
them further ahead of the partitions, whose early bound has the least room of
all (see `Partition port budgets`_).

The routed repair therefore pads only the ends under its margin
(``-hold_missed_only``). Since the repair then aims at the margin itself, the
margin carries what sign-off reads under the flow: on the inputs' hold paths
sign-off came 3.0 ps lower (``fl_slot[9]``, 9.2 against 12.2 ps), so the margin
is 15 ps for the top's 10. The repair keeps 113 ps of setup slack, the top's
goal of 105 ps at sign-off and the 8.4 ps by which sign-off read the top's worst
setup path under the flow (``fl_valid[4]``, 140.2 against 148.6 ps). The input
ports' own nets are left alone, so a cell goes after the port buffer, on the
branch to the register that needs it, and never delays the port's other loads,
as ``hold9256`` did on the worst path of run 014. The stage writes each new
cell with the ends that it pads and the hold path that forced it to
``reports/5_hold.cells.txt``. Run 017 has the counts by class.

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
equal length within one flop, and the top has two. In the placements at
f09b348 the partition's chains hold 550, 551, 550 and 551 flops and the top's
1,552 and 1,553. The chains are stitched by location after global placement. At
the top, the flops behind one clock gate follow each other in a chain, and the
groups are placed in the chain by their centres, because every link between
two gated branches of the tree needs hold delay in shift. Chains 4t to
4t+3 of ``scan_in`` and ``scan_out`` are partition t's, and chains 32 and 33
the top's. A top chain that passes from ``fab_clk`` flops to ``core_clk``
flops does so through a lockup latch. No chain ends on the first stage of a
synchronizer. ``scan_en`` gets a buffer tree. In the RTL the scan ports
exist at both levels, with ``scan_out`` tied low until stitching.

During shift every clock gate is open and the registers hold chain data, which
means nothing until the functional resets. So the RTL's assertions are off
while ``scan_en`` is high, and each module's checks start again only when the
next reset of its clock domain has acted. The testbench's fabric reset run
takes the RTL through a shift with its assertions on and then resets both
domains.

Clock gating
------------

Each group of registers that loads under one enable has a ``dtb_clock_gate``,
whose SE pin is tied to ``scan_en``. Examples are the 512-bit enqueue input
register (on ``enq_valid``), each row's tag, the replay
stage register, and each counter. The south register loads every cycle and
has no gate.

Rows per thread
---------------

``ROWS`` (``dtb_pkg::ROWS``) was planned at 64 and may be set from 48 to 64.
It was to be chosen at the first synthesis to come nearest 22,000 cells per
partition. At 64, its upper bound, the first synthesis gave 8,694 cells with
the SRAMs, so ``ROWS`` stays at 64 and the planned size in this document is
corrected to the measured one (see `Two levels`_). No function is padded or
cut to meet a size.

``ROWS`` changes the row-state flops (16 per row), the compare and select
logic of each row (together roughly 50 cells per row, estimate), the pointer
wrap, the range of ``occ_rows`` and of the free-row estimate, and the replay
window, which is how far back a memory-ordering flush can reach. It changes
neither throughput nor latency. The SRAMs stay 64x64, with the rows above
``ROWS`` unused, the ports keep their widths, and the outline stays as frozen.

Partition port budgets
----------------------

Each partition port gets an input or output budget for the partition's
sign-off. A path between a partition register and its top register has
1,210 ps (the period less the setup uncertainty), counted from the mean clock
arrival at the registers. The top's share is the input or output delay in the
partition's functional SDC, and the partition keeps the rest. For example,
``enq_uop`` leaves 850 ps to the top's wire from the decode register to the
partition pin, and 360 ps to the partition from its pin to its input
register.

The budgets come from flat timing across both levels with all eight
partitions and their parasitics (see `Flat timing`_). Each is the worst of
the eight placements, the latest arrival for setup and the earliest for hold,
with room left for the top. A minimum delay is the earliest that the top may
take a partition input, or the latest that it may take an output.

The minimum delays rest on a bound on the skew between the levels. Every top
register that launches into a partition or takes one of its outputs is clocked
at most 15 ps after the mean of that partition's registers and at most 40 ps
before it. The partition's functional SDC states both figures
(``level_skew`` and ``level_skew_early``), and flat timing measures both in
every placement at SS and FF and fails above either (see `Flat timing`_).

* Late, 15 ps. A top register that takes an output may be clocked 15 ps after
  the partition's registers, so the output must hold its value 15 ps past the
  edge and its minimum delay is -15 ps. Where the top register takes the output
  straight into its D pin (``occ_rows`` into the stall unit, ``fl_nomatch``
  and ``ret_empty`` into the counters), the partition also covers that
  register's hold time and uncertainty (10 ps), so the minimum is -25 ps. The
  requests and the stage outputs pass the arbiter's logic or the return mux's
  gates first, which cover it. A top register that launches into the
  partition may be clocked 15 ps late too, so the top's flow holds its paths
  into the partitions to each input budget less 15 ps.
* Early, 40 ps. A top register clocked ahead of the partition's registers
  leaves the top less of an output path's period, which the maximum output
  delays leave room for, and brings its data to an input earlier. An input's
  minimum delay stays zero: the launching register's clock-to-output time and
  the wire to the pin cover the early clock, and flat timing checks every
  input's earliest arrival against that zero.

The top's clock tree is built to a skew target of 30 ps, twice the late bound.
The tree builder keeps about 45 ps of its target back for what legalizing and
routing add. At a target of 15 ps, the late bound itself, it reported that this
took up the whole limit and built a tree of 17 levels whose registers' mean came
130 ps later, and flat timing found top registers up to 27 ps after a
partition's registers. At 55 ps, the span of both bounds, it found them up to
46 ps before. At 30 ps both bounds held (run 014).

The tree alone leaves little room. The top registers that exchange data with
one partition span 21 to 33 ps at SS by themselves, from the flush unit's
retirement flags and the return registers, which the tree clocks early, to the
stall unit's occupancy registers and the counters' event registers, and the
partitions' own clocks lay 21 ps apart, so the layout of run 019 kept 1.3 ps to
the early bound at SS and 6.9 ps to the late one at FF. Moving the partitions'
clocks by new wires or by a tree of their own moved the rest of the flow with
them (runs 017 and 020).

So the routed stage trims the tree instead, before its hold repair
(``flow/clock_trims.tcl``). Every clock buffer and clock gate on the way to
those registers and to the partitions' clock pins may take the R, L or SL
version of its cell, which has the same layout, so no wire is drawn again. A
slower version adds about three times as much delay at SS as at FF (a leaf
``BUFx12f`` from SL to R: +10.8 ps at SS, +3.5 ps at FF), which is what the
bounds need, since the top's registers lie further ahead of the partitions at
SS. The script measures each cell's shift at both corners and changes one cell
at a time while the room to both bounds, counted up to 15 ps for each
partition and corner, grows. On the layout of run 019 it trimmed 13 cells and
took the least room from 1.5 to 14.7 ps by the flow's extraction, and flat
timing with sign-off's extraction measured 15.1 ps to the early bound and
10.7 ps to the late one (run 022).

The two extractions differed by up to 8.6 ps at single registers, always in
the same direction. Sign-off extracts in OpenROAD, which puts the whole
coupling of a wire segment on its far node and keeps a straight run as one
segment, while the router spreads the coupling along the run, so a long clock
wire reads later in sign-off's file (run 025). The routed stage therefore takes
its parasitics from OpenROAD's extraction of its DEF (``flow/extract.tcl``),
and the trims and the hold repair see sign-off's arrivals.

With spares in the layout the binding case became partition 4 at FF, late,
with its clock buffer already at the slowest threshold voltage. A partition's
clock buffer may therefore also take a smaller drive (``BUFx10``, ``BUFx8`` or
``BUFx6f``) at the same origin, which delays that partition alone. The smaller
drives' input pin covers that of ``BUFx12f``, so the tree's wire still lands
on it, and only the short stub to the partition's pin is routed again; routing
the leaf net again made it up to 34 um longer and moved the partition 14 ps
(run 026). The decode input registers come later with the rest, so their
inputs take more hold cells (461 in 1.2.1 against 205 in 1.2, and 527 with
the spares, run 025).

.. list-table:: Partition port budgets (ps) and the flat timing that set them
   :header-rows: 1
   :widths: 34 22 10 10 12 12

   * - Ports
     - Top end
     - Maximum
     - Minimum
     - Flat, latest
     - Flat, earliest
   * - ``enq_valid``, ``enq_mask``, ``enq_tag``, ``enq_uop`` (in)
     - decode input register
     - 850
     - 0
     - 775.4
     - 48.7
   * - ``fl_valid``, ``fl_replay``, ``fl_tag``, ``fl_slot``, ``ret_valid``
       (in)
     - west flush register
     - 850
     - 0
     - 763.3
     - 82.7
   * - ``rst_n`` (in)
     - reset pipeline register
     - 500
     - 0
     - 437.8
     - 48.7
   * - ``rpl_gnt`` (in)
     - grant register
     - 550
     - 0
     - 464.5
     - 96.5
   * - ``occ_rows`` (out)
     - stall unit
     - 800
     - -25
     - 307.9
     - -8.5
   * - ``fl_nomatch``, ``ret_empty`` (out)
     - counters
     - 800
     - -25
     - 566.0
     - -8.7
   * - ``rpl_req``, ``rpl_more``, ``rpl_first_new``, ``rpl_empty`` (out)
     - arbiter
     - 850
     - -15
     - 755.8
     - 12.1
   * - ``rpl_first``, ``rpl_last``, ``rpl_mask``, ``rpl_tag``,
       ``rpl_slot``, ``rpl_uop`` (out)
     - south register, through the return chain
     - 950
     - -15
     - 720.4
     - 10.7

The flat columns are from the routed layouts of commit ee2e7ad, at SS for the
latest and at the worse of SS and FF for the earliest. The first budgets,
750 ps on the enqueue and flush inputs, 400 ps on ``rst_n`` and minimum
delays of zero, were set from the first placements. Flat timing of the routed
top broke five of them, by 2 to 38 ps for setup and by up to 8.7 ps for hold,
and the budgets above replaced them. The partition meets them with room to
spare: its tightest input paths, from ``enq_valid`` to the enqueue clock gate,
and its stage outputs keep more than 80 ps of setup slack at SS.

Flat timing
-----------

The partitions are hardened, so each level's sign-off times the other through
a view. Flat timing checks the two together: sta reads both final netlists,
the top's parasitics and the partition's parasitics for each of the eight
instances, and times every path at SS and FF in both modes (``make
flat-timing``). It also measures, at the pins of each of the eight partitions,
what the top gives each port group, and compares that with the budgets above:
the latest arrival or required time for setup and the earliest for hold. A
copy of the partition's SDC with the enqueue and occupancy budgets cut makes it
fail in all eight placements (``make flat-timing-case``). ``make flat-timing-eco`` does the
same with the changed partition.

With the late change, on the layouts of commit 5b331cf and sign-off's
extraction of both levels (``make flat-timing-eco``, run 009), every path meets:
setup +45.8 ps at SS and hold +12.3 ps at FF in the functional mode, and more in
shift mode. Every budget holds in all eight placements:

.. list-table:: Flat timing against the budgets (ps), functional mode
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Ports
     - Latest at SS
     - Maximum
     - Earliest
     - Minimum
   * - ``enq_mask``, ``enq_tag``, ``enq_uop``
     - 667.0
     - 850
     - 31.0
     - 0
   * - ``enq_valid``
     - 527.7
     - 850
     - 60.0
     - 0
   * - ``fl_*``, ``ret_valid``
     - 658.5
     - 850
     - 62.0
     - 0
   * - ``rst_n``
     - 220.8
     - 500
     - 28.9
     - 0
   * - ``rpl_gnt``
     - 248.8
     - 550
     - 46.6
     - 0
   * - ``occ_rows``
     - 353.1
     - 800
     - -7.1
     - -25
   * - ``fl_nomatch``, ``ret_empty``
     - 529.3
     - 800
     - -3.5
     - -25
   * - ``rpl_req``, ``rpl_more``, ``rpl_first_new``, ``rpl_empty``
     - 729.3
     - 850
     - 38.7
     - -15
   * - stage outputs (``rpl_uop`` and the rest)
     - 771.7
     - 950
     - 31.7
     - -15

The tightest setup margin is 120.7 ps, on the requests of partition 5, and the
tightest hold margin 17.9 ps at SS and 21.5 ps at FF, on ``occ_rows`` and
``fl_nomatch``, whose capturing registers take them straight into their D pins.
An output's top-side figure counts only the top's loads on the pin's net, since
the partition's last cell before the pin can also feed the partition's own logic.
The earliest figures are the worse of SS and FF.

Spare cells
-----------

Both levels carry spare cells, so that a change found after the base layers
are cut can go in on metal alone. Spares stand in clusters, each at the
registers of the logic that it serves, because a change is wired from the
nearest spare of each kind and the wires from a distant cluster would cost the
changed path its slack. The clusters are made after global placement
(``flow/spares.tcl``, stage ``3_2_spare``) and are legalized with the rest of
the cells at detailed placement.

A cluster holds gates, two scan flops, one tie-high cell and a tie-low cell for
every ten cells. The tie-low cells drive every gate input and every spare
flop's data input of their group, and gate outputs are left open. The tie-high
cell is unconnected and gives a change a constant 1. Gates are LVT, so that a
change on a timed path costs little, and the flops are the design's RVT scan
flop. The kit has no two-input multiplexer, so an AO22 with an inverter stands
in for one.

Each mix follows the changes that its logic can need. A term in a control
equation takes an AND, OR, NAND or NOR gate, an AO21 or OA21 and an
inverter. An enable that must be gated takes an AND2, or an AO22 and an
inverter that hold the register's value. A register stage takes the two flops
and a buffer. The partition's compare cluster is sized from the late change,
which needs 12 XNOR2, 4 AND4, 2 AND2, one OR2 and one inverter (see `Late
change`_), and holds 16, 6, 4, 4 and 4 of them beside a set of the common
kinds. The top's mixes come from its units: tag and thread compares in the
flush distribution, AND and XOR gates for the counters' increments, AO22 for
the AHB-Lite read multiplexer, and the common kinds everywhere.

.. list-table:: Spare clusters of the partition
   :header-rows: 1
   :widths: 14 40 30 16

   * - Cluster
     - Placed among
     - Gates and flops
     - Cells and area
   * - ``compare``
     - ``head_tag``, ``fl_tag_q``, ``fl_slot_q``, ``last_freed_*`` and the
       drivers of ``retire``, ``any_hit``, ``hit_inside`` and ``freed_hit``
     - 16 XNOR2, 6 AND4, 4 each of AND2, OR2, NAND2, NOR2, XOR2 and INV, 2
       each of AO21, OA21, AO22, AOI22 and BUF, 2 flops
     - 65 cells, 7.80 um²
   * - ``pointers``
     - head, tail and occupancy registers and the replay sequencer
     - 4 each of NAND2, NOR2 and INV, 2 each of AND2, OR2, XOR2, XNOR2,
       AO21, OA21, AO22 and BUF, 2 flops
     - 35 cells, 3.66 um²
   * - ``enqueue``
     - the enqueue mask and tag registers along the north edge
     - 2 each of NAND2, NOR2, INV, AND2, OR2, AO22 and BUF, 2 flops
     - 19 cells, 2.06 um²
   * - ``replay``
     - the replay stage's mask, tag and slot registers along the south edge
     - as ``enqueue``
     - 19 cells, 2.06 um²

.. list-table:: Spare clusters of the top
   :header-rows: 1
   :widths: 14 40 30 16

   * - Cluster
     - Placed among
     - Gates and flops
     - Cells and area
   * - ``flush``
     - the flush and retirement distribution at the west end
     - 3 each of NAND2, NOR2 and INV, 2 each of AND2, OR2, XNOR2, AO21, AO22
       and BUF, one XOR2, 2 flops
     - 28 cells, 3.02 um²
   * - ``decode``
     - the decode input stage's valid, mask, drop and stall registers and the
       stall logic
     - 3 each of NAND2, NOR2 and INV, 2 each of AND2, OR2, XOR2, AO21, OA21,
       AO22 and BUF, 2 flops
     - 29 cells, 3.05 um²
   * - ``return``
     - the arbiter and the south register's control bits
     - 3 each of NAND2, NOR2 and INV, 2 each of AND2, OR2, AO21, OA21, AO22,
       AOI22 and BUF, 2 flops
     - 29 cells, 2.99 um²
   * - ``counters``
     - the status counters
     - 3 each of XOR2 and AND2, 2 each of NAND2, NOR2, OR2, INV, AO21 and
       BUF, 2 flops
     - 24 cells, 2.62 um²
   * - ``fabric``
     - the AHB-Lite registers and the crossings, on ``fab_clk``
     - 3 AO22, 2 each of NAND2, NOR2, INV, AND2, OR2, AO21 and BUF, 2 flops
     - 22 cells, 2.36 um²

The partition's 138 spare cells take 15.57 um², 0.22% of its core, and the
top's 132 take 14.04 um². They are counted apart from the synthesized cells in
this plan and the README, and they count in utilization and in the SLVT share
as placed (they hold no SLVT cell). With them the partition's final layout
reads 51.2% utilization in sign-off (cells, taps and SRAMs over the core area),
within the 53% for which its frozen outline was sized (run 027).

Placement
~~~~~~~~~

A cluster's centre is the mean of its anchors: registers found by name, and
for the compare cluster also the drivers of the four nets that the late change
joins. Its cells are dealt out kind by kind, so that every part of the cluster
has each kind near it, and laid along the rows at 30% density. The cluster then
takes the nearest place, searched in rings of 1 um, whose footprint lies in the
core and clear of the macros with their clearance, placement blockages and
every cell that the floorplan fixed, with 1 um (0.5 um in the partition) around
those. The clearance is the SRAM keep-out of 2 um in the partition. At the top
it is the channel width (2.808 um) across the row of partitions and twelve rows
(3.24 um) above and below it, so no cluster stands in a channel or in the band
rows next to the partitions, where the broadcast, the return mux and the
partition resets sit. In the north band the decode cluster therefore stands
just above those rows, the nearest clear place to its anchors.

Spare gates and tie cells are marked ``dont_touch``, and so are the tie nets,
so that repair neither removes nor buffers them. Spare flops are left free:
they go onto the clock tree as sinks from the tree's build on, so a change that
uses one does not touch the tree, and repair may size them. Stitching takes
them into the scan chains like any other flop, with ``scan_en`` on their scan
enable, so a change that uses one keeps scan coverage. The chains stay equal
within one flop.

Finding and using a spare
~~~~~~~~~~~~~~~~~~~~~~~~~

Spare cells are named ``spare_CLUSTER_CELL_N`` (``spare_compare_XNOR2x1_3``),
tie-low cells ``spare_CLUSTER_tie_N``, and their nets
``spare_CLUSTER_tie_N_low``. A spare gate is free while its output is
unconnected, and a spare flop while its QN drives only the next flop's scan
input. A change takes the free spare of each kind nearest to the cells that its
gate joins, moves the gate's inputs from the tie net to their nets, and routes
again only the nets whose pins changed. ``flow/eco_thread.tcl`` does this for
the late change, and the hand-off notes list the steps for any other.

The placement report (``build/LEVEL/reports/3_4_place.spares.txt``) gives each
cluster's cells, area and extent after legalization, and the routing use of M2
to M4 under it from a global route against that of the whole level.

Late change
-----------

After sign-off the partition takes one change. A flush that names the row
retiring in the same cycle replays that freed row in the frozen design. The
change compares the flush tag with the retiring row's tag (``head_tag``,
already a register) beside the last freed tag, so that such a flush acts from
the new head. In the changed RTL (``eco/late_change.patch``)::

    retiring_hit = retire && (head_tag == fl_tag)
    any_hit      = |hit && !retiring_hit
    hit_inside   = |(hit & later_slot) && !retiring_hit
    freed_hit    = (last_freed_valid && last_freed_tag == fl_tag) || retiring_hit

The frozen RTL keeps ``any_hit``, ``hit_inside``, ``freed_hit`` and ``retire``
as named nets, and the layout leaves them untouched, so that the change finds
them in the routed database. The change is made in metal alone, on spare cells
(``flow/eco_thread.tcl``). It needs 20 gates: twelve XNOR gates on the QN
outputs of ``head_tag`` and ``fl_tag_q``, an AND tree with ``retire``, an
inverter, and one gate right after the driver of each of the three nets, which
keeps their loads. Each gate takes the free spare of its kind nearest to the
cells that it joins, and only the nets whose pins changed are routed again,
between the wires that stay. No cell is added, moved, resized or removed, and
the fill stays, so every base layer is as frozen, which the changed
partition's sign-off checks (``base_layers`` in its ``[frozen]`` table, with
the ports, pins, pin order, outline, placement and clock tree). Where no free
spare of a kind is left, the script stops and names the gate: ``make
eco-spares-case`` takes the XNOR2 spares out of the database and sees it stop
at the first XNOR gate.

The top's database and netlist stay as frozen, since the partition's pins and
timing at its ports do not change. Its GDS takes the changed partition's GDS,
and its sign-off the changed partition's views. ``signoff/dtb_thread.eco.toml``
and ``signoff/dtb_top.eco.toml`` sign the changed design off with the frozen
limits. The top is signed off on its frozen DEF and netlist themselves. The
testbench's run ``collision`` joins the run list with the patch, and ``make
eco-collision`` shows it failing on the frozen partition netlist and passing
on the changed one.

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
6. The arbiter serves the first groups of one flush as a cohort, the oldest
   cohort that has not been served first, for the three cycles in which its
   group can still leave within 8 cycles. A cut grant leaves the cohort
   unserved, so its next first group goes at once. Waiting first groups of
   served cohorts come next, then round-robin.

The partition also gained the outputs ``fl_nomatch`` and ``ret_empty``, which
feed the counters of unmatched flushes and of retirements on an empty thread.
