DTB interface specification
===========================

The trace buffer (``dtb_top``) sits between the decoder and rename of one core.
It keeps the decoded micro-ops of each of eight threads from decode until
retirement, and on a memory-ordering flush it sends the younger micro-ops to
rename again from storage. Each thread has one partition
(``dtb_thread``, instances ``u_thread_0`` to ``u_thread_7``), a circular buffer
of ``ROWS`` rows (``dtb_pkg::ROWS``, 64). A row holds one decode group of up to
four micro-ops of 128 bits with its 12-bit sequence tag.

This document gives everything that is seen at the ports and registers of both
levels, cycle by cycle. The units, floorplan and clocking are in the DTB design
plan, and the rules for the decoder, rename and the retirement unit are
collected for chip integration in the DTB integration notes.

Cycle notation
--------------

All core-side ports are on ``core_clk`` (1.25 ns). "Port cycle n" is the
``core_clk`` cycle in which a value is on a top port and is sampled by the
rising edge that ends cycle n. An output is "on the port in cycle n" when it is
stable through cycle n, because a register loaded at the edge that starts
cycle n drives it. At the partition, "P1" is the cycle in which the partition's
input register holds an event. Decode, flush and retirement on the ports in
cycle n all reach P1 in cycle n+2, after two registers each, so a partition
sees events in the order in which they were on the ports.

A micro-op bus of 512 bits carries slot (or lane) s in bits 128s+127 to 128s.
Masks have bit s for slot s, and we write them with slot 0 on the right
(``0011`` means slots 0 and 1).

Top ports
---------

.. list-table:: Ports of ``dtb_top``
   :header-rows: 1
   :widths: 22 6 7 10 55

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.25 ns.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously.
   * - ``fab_clk``
     - in
     - 1
     -
     - Fabric clock, 2.5 ns, asynchronous to ``core_clk``.
   * - ``fab_rst_n``
     - in
     - 1
     - fab
     - AHB-Lite HRESETn, active low, synchronous to ``fab_clk``.
   * - ``dec_valid``
     - in
     - 1
     - core
     - A decode group is on the port.
   * - ``dec_thread``
     - in
     - 3
     - core
     - Thread of the group.
   * - ``dec_mask``
     - in
     - 4
     - core
     - Valid slots, contiguous from slot 0 (``0001``, ``0011``, ``0111``,
       ``1111``).
   * - ``dec_tag``
     - in
     - 12
     - core
     - Sequence tag of the group.
   * - ``dec_uop``
     - in
     - 512
     - core
     - Micro-ops.
   * - ``dec_ready``
     - out
     - 1
     - core
     - Registered. High when the block takes decode groups, flushes and
       retirements. Low while the top's core logic or any partition is in
       reset.
   * - ``dec_stall``
     - out
     - 8
     - core
     - Registered stall, one bit per thread.
   * - ``fl_valid``
     - in
     - 8
     - core
     - Bit t flushes thread t.
   * - ``fl_replay``
     - in
     - 8
     - core
     - Bit t is 1 for a memory-ordering flush (replay) and 0 for a
       misprediction.
   * - ``fl_tag``
     - in
     - 96
     - core
     - Tag named by thread t's flush, in bits 12t+11 to 12t.
   * - ``fl_slot``
     - in
     - 16
     - core
     - Stored slot of the flushed micro-op of thread t, in bits 2t+1 to 2t.
   * - ``ret_valid``
     - in
     - 1
     - core
     - Retire one row.
   * - ``ret_thread``
     - in
     - 3
     - core
     - Thread whose head row is retired.
   * - ``rpl_valid``
     - out
     - 1
     - core
     - A replay group is on the port.
   * - ``rpl_thread``
     - out
     - 3
     - core
     - Thread of the group.
   * - ``rpl_mask``
     - out
     - 4
     - core
     - Valid lanes, contiguous from lane 0. ``0000`` only for an empty group.
   * - ``rpl_first``
     - out
     - 1
     - core
     - First group of a replay.
   * - ``rpl_last``
     - out
     - 1
     - core
     - Last group of a replay.
   * - ``rpl_tag``
     - out
     - 12
     - core
     - Tag of the row the group was read from. For an empty group, the tag
       named by the flush.
   * - ``rpl_slot``
     - out
     - 2
     - core
     - Stored slot of the micro-op on lane 0. It is non-zero only on a
       shifted first group.
   * - ``rpl_uop``
     - out
     - 512
     - core
     - Micro-ops. Lanes outside ``rpl_mask`` are zero.
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - fab
     - AHB-Lite subordinate inputs. ``ahb_hburst`` and ``ahb_hprot`` are not
       used.
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - fab
     - AHB-Lite subordinate outputs.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. Low in functional operation.
   * - ``scan_in``
     - in
     - 34
     -
     - Chains 4t to 4t+3 are partition t's, chains 32 and 33 the top's.
   * - ``scan_out``
     - out
     - 34
     -
     - Same numbering as ``scan_in``.

Every ``rpl_`` output is zero in a cycle in which ``rpl_valid`` is low. Inputs
that a valid bit qualifies (``dec_thread``, ``dec_mask``, ``dec_tag``,
``dec_uop``, ``fl_replay``, ``fl_tag``, ``fl_slot``, ``ret_thread``) are
ignored while that bit is low.

Partition ports
---------------

Every partition input except ``rpl_gnt`` and ``rst_n`` is captured by an input
register at the partition's pins. All outputs come from registers, except
that ``rpl_req``, ``rpl_more``, ``rpl_first_new`` and ``rpl_empty`` pass one
AND gate after their registers, which forces them low in a cycle in which the
partition's flush input register holds a flush. The partition has one
netlist for all eight threads and does not know its thread number.

.. list-table:: Ports of ``dtb_thread``
   :header-rows: 1
   :widths: 20 6 7 67

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's reset pipeline register.
   * - ``enq_valid``
     - in
     - 1
     - A legal group of this thread. The top has already applied the drop
       rules.
   * - ``enq_mask``
     - in
     - 4
     - Valid slots of the group.
   * - ``enq_tag``
     - in
     - 12
     - Tag of the group.
   * - ``enq_uop``
     - in
     - 512
     - Micro-ops of the group.
   * - ``occ_rows``
     - out
     - 7
     - Rows in use after the updates of the previous cycle (0 to ``ROWS``).
   * - ``fl_valid``
     - in
     - 1
     - Flush of this thread.
   * - ``fl_replay``
     - in
     - 1
     - 1 for a memory-ordering flush, 0 for a misprediction.
   * - ``fl_tag``
     - in
     - 12
     - Tag named by the flush.
   * - ``fl_slot``
     - in
     - 2
     - Stored slot named by the flush.
   * - ``ret_valid``
     - in
     - 1
     - Retire the head row.
   * - ``fl_nomatch``
     - out
     - 1
     - One-cycle pulse in P1+1. The flush matched no live row and was not the
       last freed row.
   * - ``ret_empty``
     - out
     - 1
     - One-cycle pulse in P1+1. The retirement found the buffer empty and was
       ignored.
   * - ``rpl_req``
     - out
     - 1
     - At least one group of the current replay is still to be taken.
   * - ``rpl_more``
     - out
     - 1
     - At least two groups are still to be taken.
   * - ``rpl_first_new``
     - out
     - 1
     - High in the one cycle in which ``rpl_req`` first rises for a replay.
   * - ``rpl_empty``
     - out
     - 1
     - With ``rpl_first_new``, the group due is an empty group.
   * - ``rpl_gnt``
     - in
     - 1
     - From the top's grant register. The top takes the stage register in this
       cycle.
   * - ``rpl_first``, ``rpl_last``
     - out
     - 1 each
     - Stage register: first and last group of the replay.
   * - ``rpl_mask``
     - out
     - 4
     - Stage register: lanes, contiguous from lane 0, ``0000`` for an empty
       group.
   * - ``rpl_tag``
     - out
     - 12
     - Stage register: tag.
   * - ``rpl_slot``
     - out
     - 2
     - Stage register: stored slot of lane 0.
   * - ``rpl_uop``
     - out
     - 512
     - Stage register: micro-ops, zero outside ``rpl_mask``.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``scan_in``
     - in
     - 4
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 4
     - Scan chain outputs.

The stage register outputs matter only in a cycle with ``rpl_gnt`` high.

Decode and enqueue
------------------

A group is taken from the decode port in a cycle with ``dec_valid`` and
``dec_ready`` high. In port cycle n+1 it is in the decode input register, where
the drop rules are applied, and the group is broadcast to all partitions with
``enq_valid`` high only at the partition of ``dec_thread``. In P1 (n+2) the
partition writes it at its tail row: the tag, slot-valid bits equal to the
mask, and the valid slots into the SRAMs. The tail then advances by one row.
A group takes a whole row, however many slots it has.

Drop rules
~~~~~~~~~~

A group of thread t on the port in cycle n is dropped, and counted once in
``COUNT_t_1``, when any of these holds:

* ``dec_stall[t]`` was high in cycle n-1.
* Thread t is replaying in cycle n (see `Replaying state`_).
* ``dec_mask`` is not ``0001``, ``0011``, ``0111`` or ``1111`` (``0000``
  included).

Any other group is legal and is passed to partition t. A disabled thread is
handled through ``dec_stall`` alone, so the enable bit is not a drop rule. A
legal group on the port in the same cycle as a misprediction flush of its
thread is discarded by the partition. It is neither enqueued nor counted as
dropped. Decode groups, flushes and retirements on the ports in a cycle with
``dec_ready`` low are ignored and not counted.

Stall
~~~~~

For each thread the top keeps a free-row estimate,

  free_est = ``ROWS`` - ``occ_rows`` - (legal groups taken but not yet
  reflected in the ``occ_rows`` value used).

``dec_stall[t]`` for cycle m+1 is computed at the end of cycle m and counts
every legal group of t on the port in cycles up to m-1. It uses ``occ_rows`` of
cycle m-1, so a retirement or misprediction flush on the port in cycle n first
shows in ``dec_stall`` in n+5. ``dec_stall[t]`` is high when any of these holds:

* free_est is at or below the watermark (the core copy of ``WATERMARK``),
* ``ENABLE[t]`` is 0 (the core copy),
* the replay term of t is set (see `Replaying state`_).

Retirements and misprediction flushes only free rows, so the estimate never
counts more free rows than there are.

Smallest safe watermark
~~~~~~~~~~~~~~~~~~~~~~~

The smallest watermark at which a decoder that keeps the link rules never
finds a thread full is 2. We derive it from the stall timing above. A legal
group of t on the port in cycle n needs ``dec_stall[t]`` low in n-1, so the
estimate computed at the end of n-2 was at least W+1, for watermark W. That
estimate counted all groups up to n-3. The groups of cycles n-2 and n-1 were
not counted, and the port carries at most one group per cycle, so at most two
more rows can have been filled when the group of cycle n reaches P1. The
group therefore finds at least (W+1) - 2 = W-1 free rows, and it needs one,
which holds for W of 2 or more. The ``WATERMARK`` register clamps smaller
values to it.

In the example below thread 1 has 58 rows in use, no retirements come, and the
decoder sends a group in each cycle that the link rules allow, with a
watermark of 2.

.. list-table:: Stall at the smallest watermark (``ROWS`` = 64)
   :header-rows: 1
   :widths: 12 16 20 22 14 16

   * - Port cycle n
     - ``dec_stall[1]`` in n
     - Legal group in n
     - Groups counted at end of n
     - free_est at end of n
     - ``dec_stall[1]`` in n+1
   * - 0
     - 0
     - yes
     - 0
     - 6
     - 0
   * - 1
     - 0
     - yes
     - 1
     - 5
     - 0
   * - 2
     - 0
     - yes
     - 2
     - 4
     - 0
   * - 3
     - 0
     - yes
     - 3
     - 3
     - 0
   * - 4
     - 0
     - yes
     - 4
     - 2
     - 1
   * - 5
     - 1
     - yes (stall low in 4)
     - 5
     - 1
     - 1
   * - 6
     - 1
     - no
     - 6
     - 0
     - 1

The group of cycle 5 is written in cycle 7 into the last free row, and the
thread is then full. With a watermark of 1 the stall would have stayed low in
cycle 5, a seventh group would have been legal in cycle 6, and it would have
found no free row. A watermark at or above ``ROWS`` keeps the thread stalled
for good, because free_est never exceeds ``ROWS``.

Retirement
----------

A retirement on the port in cycle n frees the head row of ``ret_thread`` in
P1 (n+2). The partition clears the row's slot-valid bits, copies its tag into
the last freed tag, and advances the head by one row. One ``ret_valid`` frees
one stored row, whatever its number of slots. If the thread is empty, the
retirement is ignored, ``ret_empty`` pulses in n+3, and ``COUNT_t_5`` counts
it. The last freed tag is then unchanged.

Flush
-----

A flush on the port in cycle c names, for each thread t with ``fl_valid[t]``
high, a tag T and a stored slot s. The threads of one flush act independently
and at the same time. In P1 (c+2) each named partition compares T with the
tag of each row that is live at the start of the cycle. A row is live when its slot 0 is valid.

Within one P1 cycle the partition applies, in this order, the retirement, the
flush and the enqueue held in its input registers.

The first younger micro-op
~~~~~~~~~~~~~~~~~~~~~~~~~~

The flush acts from the first micro-op younger than the one it names.

.. list-table:: Start of a flush
   :header-rows: 1
   :widths: 40 60

   * - Compare result
     - First younger micro-op
   * - T matches live row m, s < 3 and slot s+1 of row m is valid
     - (m, s+1), inside row m.
   * - T matches live row m, and s = 3 or slot s+1 of row m is not valid
     - (m+1, 0). This may be the tail, with nothing younger.
   * - No live row matches, and T equals the last freed tag from before a
       retirement in the same P1
     - (head, 0), with the head taken after the retirement of the same cycle.
   * - Neither
     - Unmatched. ``fl_nomatch`` pulses in c+3, ``COUNT_t_4`` counts it, and
       the start is the tail (nothing younger).

A live match takes precedence over the last freed tag. The last freed tag is
set only by retirements. A misprediction frees rows without changing it, and
it is invalid after reset. The tags of the live rows of a thread must differ
from one another, as stated in the DTB integration notes.

Misprediction
~~~~~~~~~~~~~

A misprediction flush (``fl_replay[t]`` = 0) removes all micro-ops from the
first younger one onward. When the start is inside row m, slots above s of row
m are cleared and the tail becomes m+1. Otherwise the tail becomes the start
row. The rows from the new tail up to the old tail are freed. A replay of the thread
in progress is ended. A legal group of the thread in the same port cycle is
discarded, also when the flush is unmatched and removes nothing else.

Memory-ordering flush
~~~~~~~~~~~~~~~~~~~~~

A memory-ordering flush (``fl_replay[t]`` = 1) removes nothing. It ends any
replay of the thread in progress and starts a new one, from the first younger
micro-op to the tail after the enqueue of the same cycle, so a legal group in
the flush's port cycle is enqueued and replayed last. When that range is
empty, the replay is one empty group. An unmatched memory-ordering flush also
replays one empty group, and a group in its port cycle is enqueued but not
replayed.

Every memory-ordering flush ends with one ``rpl_last`` for its thread, unless
a later flush of the same thread or a core reset ends its replay first. A
replay ended by a flush can still show one group in the cycle after that flush
(see `Ended replay`_), and an ``rpl_last`` on that group releases nothing.

Replay
------

A replay sends one stored row per group, in row order, from the start row to
the youngest row.

* The first group is shifted so that the first younger micro-op is on lane 0.
  ``rpl_mask`` is shifted alike, and ``rpl_slot`` is the stored slot of lane
  0. Rename maps lane i of this group to stored slot ``rpl_slot`` + i.
* Later groups are the stored rows unshifted, with ``rpl_slot`` = 0. A first
  group that starts at slot 0 of a row is unshifted too.
* ``rpl_first`` is set on the first group and ``rpl_last`` on the last. A
  replay of one group, and an empty group, carry both.
* An empty group has ``rpl_mask`` = ``0000``, ``rpl_slot`` = 0, ``rpl_uop``
  zero, and ``rpl_tag`` equal to the tag named by the flush.
* ``rpl_tag`` of any other group is the tag of the row it was read from.

A full row gives four micro-ops per cycle. A replay that starts inside a row
sends fewer on its first group, because groups reproduce the stored rows.

Flush to replay timing
~~~~~~~~~~~~~~~~~~~~~~

The first group of a memory-ordering flush on the port in cycle c is on
``rpl_`` in cycle c+6 (L = 6) when the arbiter grants it in c+4, empty groups
included. A flush that names several threads sends one first group then and
the others later. The first group itself can leave up to two cycles later,
when first groups of earlier flushes go ahead of it or a grant for it is lost
to a later flush of its thread. `Latency bound`_ gives the limit of eight
cycles.

.. list-table:: Flush to first replayed group, flush on the port in cycle c
   :header-rows: 1
   :widths: 10 18 72

   * - Cycle
     - Place
     - What happens
   * - c
     - west edge
     - ``fl_valid[t]``, ``fl_replay[t]`` = 1, ``fl_tag``, ``fl_slot`` on the
       port. Taken into the west flush register at the end of c.
   * - c+1
     - south band
     - The west flush register holds the flush. Partition t's fields go to its
       flush input register, loaded at the end of c+1. The arbiter does not
       grant t, and the south register does not load a group of t at the end
       of c+1.
   * - c+2
     - partition (P1)
     - Retirement, compare and pointer update, enqueue. The replay start is
       registered at the end of c+2. ``rpl_req``, ``rpl_more``,
       ``rpl_first_new`` and ``rpl_empty`` are forced low.
   * - c+3
     - partition
     - The SRAM read address of the first row is presented. ``rpl_req`` is low.
       ``fl_nomatch`` and ``occ_rows`` show the result of c+2.
   * - c+4
     - partition
     - SRAM data are aligned into the stage register at the end of c+4.
       ``rpl_req`` and ``rpl_first_new`` are high (``rpl_empty`` too for an
       empty group, ``rpl_more`` when two or more groups are due). The arbiter
       computes its grant and registers it.
   * - c+5
     - south band
     - ``rpl_gnt`` of partition t is high. The return mux passes the stage
       register, and the south register loads it at the end of c+5.
   * - c+6
     - south edge
     - First group on ``rpl_`` with ``rpl_first`` high.

Request and grant
~~~~~~~~~~~~~~~~~

Let G(k) be the number of groups of the current replay that have not been
taken at the start of cycle k. It is counted from P1+2 on (c+4), when the
first group's data are due in the stage register, and it is zero before then
and after a flush ends the replay.

.. list-table:: Partition request outputs in cycle k
   :header-rows: 1
   :widths: 22 78

   * - Output
     - Value
   * - ``rpl_req``
     - G(k) >= 1.
   * - ``rpl_more``
     - G(k) >= 2.
   * - ``rpl_first_new``
     - 1 only in P1+2, the cycle in which ``rpl_req`` first rises for the
       replay.
   * - ``rpl_empty``
     - 1 when the group due in the stage register is an empty group (only
       with ``rpl_first_new``).

All four are low in a cycle in which the flush input register holds a flush.
The arbiter grants t in cycle k only if ``rpl_req`` is high and either
``rpl_gnt`` is low or ``rpl_more`` is high in k. ``rpl_gnt`` in k+1 then means
that the top takes the stage register in k+1. A grant therefore always finds a
valid stage register. After a grant the stage register reloads at the end of
the same cycle with the next row, which the SRAM output already holds, so one
partition can be granted in consecutive cycles and send one group per cycle.

Arbiter
~~~~~~~

In each cycle the arbiter considers the partitions that are eligible: those
with ``rpl_req`` high, leaving out a partition granted in this cycle whose
``rpl_more`` is low, and leaving out a thread whose flush is in the west flush
register.

Every partition raises ``rpl_first_new`` four cycles after its flush, so the
first groups of one flush become new in the same cycle, and only those. We call
them a cohort. A cohort is open for three cycles, from c+4 to c+6 for a flush
in cycle c, because a grant in c+6 is the last one that puts a group on
``rpl_`` by c+8. A grant is lost when its thread is flushed in the cycle of the
grant (the south register does not load the group) or in the next cycle
(rename drops the group, see `Ended replay`_). An open cohort counts as served
as follows.

* In c+5 it is served when it was granted in c+4 and that thread is not
  flushed in c+4.
* In c+6 it is served only when its grant of c+4 has also outlived a flush in
  c+5. A grant of c+5 cannot be confirmed in time, so the cohort is granted
  again in c+6 if it still has a first group waiting.

The arbiter grants one eligible partition by the first rule that applies,
lowest thread first within a rule.

1. A first group of the cohort in its third cycle (c+6), if that cohort is not
   served: one with micro-ops, and otherwise an empty one.
2. The same for the cohort in its second cycle (c+5).
3. A new first group (``rpl_first_new``), one with micro-ops
   (``rpl_empty`` low) before an empty one.
4. A first group still waiting in its stage register (``rpl_first`` high, not
   granted in this cycle) whose cohort is served or closed, with micro-ops
   (``rpl_mask`` not zero) before an empty one.
5. Round-robin, starting after the most recently granted thread, whichever rule
   granted it. After a core reset the search starts at thread 0.

Groups after the first are granted only by rule 5, so a replay in progress has
no bound on its wait while first groups come in every cycle.

A partition that was flushed again has left its old cohort, because it is
not eligible for the next three cycles and the cohort registers follow the
eligible partitions. The grant register is one-hot. It drives ``rpl_gnt`` of
each partition, the return mux and ``rpl_thread``.

.. list-table:: Registers of the arbiter
   :header-rows: 1
   :widths: 22 10 68

   * - Register
     - Width
     - Contents
   * - ``grant``
     - 8
     - One-hot grant, taken by the south register in the next cycle.
   * - ``cohort_aged``
     - 8
     - The cohort that was new in the previous cycle (eligible partitions
       with ``rpl_first_new``).
   * - ``cohort_due``
     - 8
     - The same cohort one cycle later: its threads that were still eligible
       in its second cycle, without the one granted in its first.
   * - ``early_kept``
     - 8
     - The thread granted in the cohort's first cycle, if that grant was not
       cut. The cohort counts as served in its third cycle when this thread
       was not flushed in the cycle after the grant either.
   * - ``last``
     - 8
     - Most recently granted thread, for round-robin. Reset to thread 7.

Latency bound
~~~~~~~~~~~~~

For a memory-ordering flush on the port in cycle c, a first group of the flush
is on ``rpl_`` by cycle c+8. It carries micro-ops when any named thread that
is not flushed again by c+7 has micro-ops to replay. A group on ``rpl_`` in the
cycle after a flush of its thread belongs to an ended replay and does not
count. The one exception is a flush for which the arbiter's grant in c+6 is
lost to a flush of the granted thread in c+6 or c+7. No grant after c+6 can
reach ``rpl_`` by c+8, and the flush's other first groups follow as waiting
first groups. For such a flush the requirement of eight cycles is missed.

Such a flush has no bound. Its waiting first groups go after every new first
group, and each later cycle in which a flush of another thread brings a new
first group can delay them by one more cycle. The lost grant alone gives 9
cycles: a flush of threads 0, 1 and 2 in c, of thread 3 in c+1, of thread 0
again in c+5 and of thread 1 in c+6, all with micro-ops. With one more flush
with micro-ops in each of c+2 to c+4 (threads 4, 5 and 6) and c+7 to c+12
(threads 7, 3, 0, 4, 5 and 6), thread 2's first group, which is also the
flush's first micro-op, leaves in c+19. The testbench counts every flush in
its latency figures, and the largest that its latency search (run
``flush_latency``) finds is 20 cycles, to the first group and to the first
micro-op: a flush of threads 2 to 5 with micro-ops whose grants go to thread 2
in c+4 (cut in c+4), thread 3 in c+5 (dropped by a flush in c+6) and thread 4
in c+6 (cut in c+6), with a flush of threads 6, 7, 0 and 1 in turn in every
cycle from c+1 to c+12, sends thread 5's first group in c+20. These are the
largest found, not limits.

A design that keeps the bound must choose the group in the return cycle from
the flushes on the port in that cycle. The DTB design plan, section "Lost
grants", gives the three such designs that were built and why none could be
used.

The bound follows from the rules. In c+6 the cohort of the flush is the oldest
open one and goes ahead of every other request, so it is granted then unless
it is already served. Older cohorts are closed by then and cannot take that
cycle. A cohort is granted a group with micro-ops whenever it has one, so an
empty group serves it only when none of its threads with micro-ops is
eligible.

In the worst case every first group leaves exactly eight cycles after its
flush. The sequence below gets there with flushes in consecutive cycles and two
cut grants. Threads 0 to 5 have rows to replay, and threads 6 and 7 are
flushed at their youngest micro-op and send empty groups. R marks a
memory-ordering flush.

.. list-table:: Flushes in consecutive cycles with two cut grants
   :header-rows: 1
   :widths: 10 28 20 42

   * - Cycle
     - Flush on ``fl_``
     - Grant
     - First group on ``rpl_``
   * - c
     - R of threads 0, 1 and 2
     -
     -
   * - c+1
     - R of threads 3 and 4
     -
     -
   * - c+2
     - R of threads 5 and 6
     -
     -
   * - c+3
     - R of thread 7
     -
     -
   * - c+4
     - R of thread 0
     - 0 (cohort c, new)
     -
   * - c+5
     - R of thread 1
     - 1 (cohort c, its grant of c+4 cut)
     -
   * - c+6
     -
     - 2 (cohort c, its grant of c+5 cut)
     -
   * - c+7
     -
     - 3 (cohort c+1, third cycle)
     -
   * - c+8
     -
     - 5 (cohort c+2, third cycle)
     - 2, flush c
   * - c+9
     -
     - 7 (cohort c+3, third cycle)
     - 3, flush c+1
   * - c+10
     -
     - 0 (cohort c+4, third cycle)
     - 5, flush c+2
   * - c+11
     -
     - 1 (cohort c+5, third cycle)
     - 7 (empty), flush c+3
   * - c+12
     -
     - 4 (waiting)
     - 0, flush c+4
   * - c+13
     -
     - 6 (waiting, empty)
     - 1, flush c+5

Every flush of the sequence has its first group on ``rpl_`` exactly eight
cycles after it. The arbiter before the cohort rules granted new first groups
ahead of waiting ones, so the same sequence put the first micro-ops of the
flush in c on ``rpl_`` in c+9 and the empty group of the flush in c+3 in
c+14, eleven cycles after that flush. An empty-only flush could wait there as
long as flushes with micro-ops followed it in every cycle.

A lost grant in an earlier cycle is retried within the window. A flush in
cycle c names threads 0, 2, 3, 5, 6 and 7, of which 0, 5 and 7 have micro-ops
to replay, and a flush in c+4 names threads 0, 6 and 7. Thread 0's first
group, granted in c+4, is cut at the south register. In c+5 the cohort is not
served, and thread 5 is its only eligible thread with micro-ops, so its first
group leaves in c+7 even when flushes in c+1 to c+3 have new first groups
ready in c+5 to c+7.

Ended replay
~~~~~~~~~~~~

A flush of thread t on the port in cycle c ends t's replay in progress. A
group of t on ``rpl_`` in c+1 may still appear. It belongs to the ended replay,
rename drops it, and an ``rpl_last`` on it releases nothing. From c+2 on no
group of the ended replay appears, because the south register does not load a
group of t at the end of c+1, the arbiter does not grant t in c+1, and the
partition's requests are low in c+2 and c+3. Groups of t on ``rpl_`` in cycle
c or earlier were sent before the flush.

Replaying state
~~~~~~~~~~~~~~~

Thread t is replaying in port cycle n when its latest flush on the port in a
cycle c < n was a memory-ordering flush and no ``rpl_last`` of t has been on
``rpl_`` in a cycle from c+2 to n-1. A misprediction flush of t in cycle c
ends the replaying state from c+1.

The replay term of ``dec_stall[t]`` is high from c+2 to r for a
memory-ordering flush in cycle c whose replay ends with ``rpl_last`` in cycle
r, and low from r+1 unless another term holds. A misprediction flush of t in
cycle c' clears it from c'+2. Taken together with the drop rules, the first
legal group of t after a replay that ends in r is on the port in r+2, and
after a misprediction in c' that ends a replay it is in c'+3.

Occupancy
---------

``occ_rows`` in cycle k+1 is the number of live rows after all P1 updates of
cycle k. A group on the port in cycle n is reflected in ``occ_rows`` from n+3,
and so are retirements and flushes.

Worked examples
---------------

The examples start from thread 2 holding the rows below, with head 10, tail
14 and last freed tag ``0x09F``. The flush is on the port in cycle 100 unless
stated. R marks a memory-ordering flush and M a misprediction, written as
(kind, tag, slot). No other thread replays unless stated.

.. list-table:: Thread 2 before cycle 100
   :header-rows: 1
   :widths: 15 20 25 40

   * - Row
     - Tag
     - Slot-valid
     - Micro-ops in slots 0 to 3
   * - 10
     - ``0x0A0``
     - ``1111``
     - A0 A1 A2 A3
   * - 11
     - ``0x0A1``
     - ``1111``
     - B0 B1 B2 B3
   * - 12
     - ``0x0A2``
     - ``0011``
     - C0 C1
   * - 13
     - ``0x0A3``
     - ``1111``
     - D0 D1 D2 D3

A group on ``rpl_`` is written as cycle, micro-ops on lanes 0 upward,
``rpl_mask``, ``rpl_slot``, ``rpl_tag`` and flags.

.. list-table:: Flush cases of thread 2
   :header-rows: 1
   :widths: 18 17 10 25 30

   * - Case
     - Flush and other events
     - Start
     - Buffer after P1 (cycle 102)
     - Groups on ``rpl_``
   * - Inside a full row
     - (R, ``0x0A1``, 1)
     - (11, 2)
     - Unchanged.
     - 106: B2 B3, ``0011``, 2, ``0x0A1``, first. 107: C0 C1, ``0011``, 0,
       ``0x0A2``. 108: D0 to D3, ``1111``, 0, ``0x0A3``, last.
   * - Inside a full row
     - (M, ``0x0A1``, 1)
     - (11, 2)
     - Row 11 keeps slots 0 and 1, rows 12 and 13 are freed, tail 12.
       ``occ_rows`` is 2 from 103.
     - None.
   * - Last slot of a partial group
     - (R, ``0x0A2``, 1)
     - (13, 0)
     - Unchanged.
     - 106: D0 to D3, ``1111``, 0, ``0x0A3``, first and last.
   * - Last slot of a partial group
     - (M, ``0x0A2``, 1)
     - (13, 0)
     - Row 13 is freed, tail 13.
     - None.
   * - Youngest micro-op
     - (R, ``0x0A3``, 3)
     - (14, 0), the tail
     - Unchanged.
     - 106: empty group, ``0000``, 0, ``0x0A3``, first and last.
   * - Youngest micro-op with a group in the same cycle
     - (R, ``0x0A3``, 3), and a legal group E0 (``0x0A4``, ``0001``) on
       ``dec_`` in 100
     - (14, 0)
     - E0 is written into row 14, tail 15.
     - 106: E0, ``0001``, 0, ``0x0A4``, first and last.
   * - Youngest micro-op with a group in the same cycle
     - (M, ``0x0A3``, 3), and the same group E0
     - (14, 0)
     - Unchanged. E0 is discarded.
     - None.
   * - Last freed row
     - Retirement of thread 2 in 99 (row 10 freed, head 11, last freed
       ``0x0A0``), then (R, ``0x0A0``, 1)
     - (11, 0)
     - Rows 11 to 13 as before.
     - 106: B0 to B3, ``1111``, 0, ``0x0A1``, first. 107: C0 C1. 108: D0 to
       D3, last.
   * - Last freed row
     - Same retirement, then (M, ``0x0A0``, 1)
     - (11, 0)
     - Rows 11 to 13 are freed, the thread is empty.
     - None.
   * - Unmatched
     - (R, ``0x123``, 0)
     - none
     - Unchanged. ``fl_nomatch`` pulses in 103.
     - 106: empty group, ``0000``, 0, ``0x123``, first and last.
   * - Unmatched after a later retirement
     - Retirements of thread 2 in 95 and 97 (rows 10 and 11, last freed
       ``0x0A1``), then (R, ``0x0A0``, 1)
     - none
     - Rows 12 and 13. ``fl_nomatch`` pulses in 103.
     - 106: empty group, ``0x0A0``, first and last.
   * - Enqueue, retirement and flush in one cycle
     - Legal group E0 to E3 (``0x0A4``, ``1111``), retirement of thread 2 and
       (R, ``0x0A1``, 3), all in 100
     - (12, 0)
     - Row 10 is freed (head 11, last freed ``0x0A0``), E is written into row
       14. ``occ_rows`` is 4 from 103.
     - 106: C0 C1, ``0011``, 0, ``0x0A2``, first. 107: D0 to D3. 108: E0 to
       E3, ``0x0A4``, last.
   * - Enqueue, retirement and flush in one cycle
     - The same with (M, ``0x0A1``, 3)
     - (12, 0)
     - Row 10 is retired, rows 12 and 13 are freed, tail 12, E is discarded.
       ``occ_rows`` is 1 from 103.
     - None.

In the first case ``dec_stall[2]`` is high from 102 to 108, thread 2 is
replaying from 101 to 108, and the decoder may send thread 2's next group in
cycle 110.

Flush during a replay of the same thread. The first case runs, and a second
flush (R, ``0x0A0``, 3) of thread 2 is on the port in cycle 106. Its start is
(11, 0).

.. list-table:: Flush in cycle 106 during the replay of the flush in 100
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Thread 2 on ``rpl_``
   * - 106
     - B2 B3, first (ended replay, sent before the flush).
   * - 107
     - C0 C1 (ended replay). Rename drops it.
   * - 108 to 111
     - None. The group D, with ``rpl_last``, never appears.
   * - 112
     - B0 to B3, ``1111``, 0, ``0x0A1``, first.
   * - 113
     - C0 C1, ``0011``, 0, ``0x0A2``.
   * - 114
     - D0 to D3, ``1111``, 0, ``0x0A3``, last.

``dec_stall[2]`` stays high from 102 to 114.

Flushes of one thread in consecutive cycles. (R, ``0x0A1``, 1) in 100 and
(R, ``0x0A2``, 0) in 101. The second flush reaches P1 in 103 and ends the first
replay before it raises a request, so the first flush sends no group and no
``rpl_last``. The second starts at (12, 1) and sends C1 on lane 0
(``0001``, ``rpl_slot`` 1, ``0x0A2``, first) in 107, then D0 to D3 with
``rpl_last`` in 108. If the first flush is instead (M, ``0x0A1``, 1), it frees
rows 12 and 13 in 102. The second flush then finds row 12 neither live nor
last freed, so it is unmatched, ``fl_nomatch`` pulses in 104, and an empty
group with tag ``0x0A2`` leaves in 107. Flushes of different threads in
consecutive cycles do not interact while no grant is lost, and each first
group leaves six cycles after its flush.

A flush naming several threads. In cycle 100 one flush names thread 2 with
(R, ``0x0A1``, 1), thread 5 with (R, T5, 3) where T5 is the tag of thread 5's
youngest full row, and thread 7 with a misprediction. In 104 threads 2 and 5
both raise ``rpl_first_new``, and thread 2 wins because its group has
micro-ops. In 105 the cohort is served, and thread 5's waiting empty group
goes ahead of round-robin.

.. list-table:: Replay of a flush naming threads 2, 5 and 7
   :header-rows: 1
   :widths: 12 18 70

   * - Cycle
     - Thread
     - Group on ``rpl_``
   * - 106
     - 2
     - B2 B3, first.
   * - 107
     - 5
     - Empty group, tag T5, first and last.
   * - 108
     - 2
     - C0 C1.
   * - 109
     - 2
     - D0 to D3, last.

Retirement on an empty thread. Thread 4 is empty and ``ret_valid`` with
``ret_thread`` = 4 is on the port in 100. The retirement is ignored,
``ret_empty`` of partition 4 pulses in 103, and ``COUNT_4_5`` counts it. A
legal group of thread 4 in the same cycle is still written, because the
retirement is handled first.

Where requests meet
-------------------

.. list-table:: Outcomes where events meet
   :header-rows: 1
   :widths: 35 65

   * - Events
     - Outcome
   * - Enqueue, retirement and flush of one thread in one port cycle
     - Retirement, then flush, then enqueue, all in one P1. A misprediction
       discards the group. A memory-ordering flush replays it last.
   * - Retirement and flush of the same row in one port cycle
     - Frozen erratum, see `Erratum of the frozen design`_.
   * - Flush of the row freed by an earlier retirement
     - Acts from the head if that row is still the last freed row, otherwise
       unmatched.
   * - Flush of a thread with a replay in progress
     - The replay is ended as in `Ended replay`_. A memory-ordering flush
       starts a new one, whose first group leaves as for any other flush
       (`Latency bound`_).
   * - Misprediction flush of a replaying thread
     - The replay is ended, the replaying state ends from c+1 and the replay
       term of ``dec_stall`` from c+2. No ``rpl_last`` follows.
   * - ``rpl_last`` of t in the port cycle of a flush of t, or in the next
       cycle
     - It completes the earlier replay and releases nothing for the new flush.
   * - Two flushes of one thread in consecutive cycles
     - The later one ends the replay of the earlier one before any group is
       sent. One ``rpl_last`` follows, for the later flush.
   * - Flushes of different threads in consecutive cycles
     - Each first group leaves six cycles after its flush, unless first
       groups of the earlier flushes go first (`Arbiter`_).
   * - One flush naming several threads
     - Each named partition acts on its fields in the same P1. The first
       groups form one cohort, those with micro-ops ahead of empty ones.
   * - Flush at the youngest micro-op
     - Nothing is removed. A memory-ordering flush replays the group of its
       port cycle if there is one, and otherwise sends one empty group. A
       misprediction discards that group.
   * - Unmatched flush
     - Nothing is removed and ``fl_nomatch`` pulses. A memory-ordering flush
       sends one empty group, and a group of its port cycle is enqueued but not
       replayed. A misprediction discards that group.
   * - Flush at the last slot of a partial group
     - The start is slot 0 of the next row.
   * - Retirement on an empty thread
     - Ignored and counted. An enqueue in the same cycle is written.
   * - Retirement of a row while the thread replays
     - The replay continues unchanged. The retirement unit must not retire a
       row before its replayed slots complete (DTB integration notes).
   * - Several partitions request in one cycle
     - The arbiter rules decide, one grant per cycle.
   * - Enqueue and replay read of one row
     - Never in one cycle. The only write during a replay is the group of the
       flush's port cycle, written at the end of P1, and reads start one
       cycle later.
   * - Group breaking several link rules
     - Dropped and counted once.
   * - Group that breaks a link rule in the port cycle of a misprediction of
       its thread
     - Dropped and counted as dropped.
   * - Any port input in a cycle with ``dec_ready`` low
     - Ignored and not counted.
   * - Disabled thread
     - Only ``dec_stall`` changes. Its flushes, retirements and replays go on.
   * - Watermark or enable changed under traffic
     - ``dec_stall`` follows a new ``ENABLE`` copy from the cycle after it
       arrives, and a new ``WATERMARK`` copy one cycle later.
       A group that was legal under the old value is never dropped.
   * - Configuration write while a transfer is pending
     - Wait states until the pending transfer is acknowledged, then the write
       takes effect and starts a new transfer.
   * - Counter increment in the cycle of the snapshot copy
     - The snapshot holds either value. The order is free.
   * - Counter read while the core domain goes down
     - The read returns its value or an ERROR response. The order is free.

Erratum of the frozen design
----------------------------

When a retirement frees a row in the same P1 as a flush that names that row's
tag, the compare still sees the retiring row as live. With a retirement and a
flush of one thread on the ports in the same cycle, this happens whenever the
flush names the head row. For a memory-ordering flush with s < 3 and slot s+1
of that row valid, the replay then starts inside the freed row at (m, s+1). In
all other cases the result equals that of a flush of the last freed row,
because the start falls on the new head. A misprediction gives the same
buffer either way, because the rows from the new head are freed in both.
So a test of the collision must use a memory-ordering flush whose slot has a
younger valid slot in the retiring row, for example slot 0 of a full row; at
the last valid slot, or as a misprediction, the frozen and the fixed design
give the same result.

Example. Thread 2 as above, with a retirement of thread 2 and (R, ``0x0A0``,
1) on the port in cycle 100. Row 10 is freed and the head moves to 11 in 102.
The frozen design starts at (10, 2) and sends A2 A3 (``0011``, ``rpl_slot`` 2,
``0x0A0``, first) in 106, B0 to B3 in 107, C0 C1 in 108 and D0 to D3 with
``rpl_last`` in 109. Rename receives micro-ops of a row that has already
retired.

The random traffic of the frozen testbench leaves this collision out. It never
puts a retirement and a flush of one thread that names the retiring row on the
ports in the same cycle. The late change fixes the erratum by feeding the
retiring row's tag into the compare beside the last freed tag, so that the
flush acts from the new head like any flush of a retired row. The example then
sends B0 to B3 (first) in 106, C0 C1 in 107 and D0 to D3 (last) in 108.

AHB-Lite registers
------------------

The registers are on ``fab_clk`` and follow the AMBA AHB-Lite specification.
An access is an address phase with ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` high. Addresses are word aligned. ``ahb_hrdata`` is zero
except in the data phase of a read, and it is valid in the cycle in which
``ahb_hreadyout`` is high.

.. list-table:: Responses
   :header-rows: 1
   :widths: 50 50

   * - Transfer
     - Response
   * - IDLE or BUSY
     - OKAY, no wait states.
   * - ``ahb_hsize`` other than ``010``, any address
     - ERROR.
   * - Read of ``ENABLE``, ``WATERMARK`` or ``STATUS``
     - OKAY, no wait states.
   * - Write of ``ENABLE`` or ``WATERMARK``, no transfer pending
     - OKAY, no wait states. The register takes the value at the end of the
       data phase and a configuration transfer starts.
   * - Write of ``ENABLE`` or ``WATERMARK``, a transfer pending
     - Wait states until the pending transfer is acknowledged, then as above.
   * - Write of ``ENABLE`` or ``WATERMARK`` while ``STATUS[0]`` is 1
     - OKAY, no wait states. The value is stored and reaches the core with the
       configuration that is sent when the core comes back.
   * - Read of a counter while ``STATUS[0]`` is 0
     - Wait states until the snapshot is acknowledged, then OKAY.
   * - Read of a counter while ``STATUS[0]`` is 1
     - ERROR.
   * - Write of ``STATUS`` or a counter
     - OKAY, no wait states. The write is ignored.
   * - Unmapped address
     - OKAY, no wait states. Reads return zero, and writes are ignored.
   * - Any transfer while ``fab_rst_n`` is low
     - ``ahb_hreadyout`` high, ``ahb_hresp`` low.

An ERROR response takes two cycles, first ``ahb_hreadyout`` low with
``ahb_hresp`` high, then both high. Its read data are zero.

.. list-table:: Register map
   :header-rows: 1
   :widths: 20 14 8 10 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000``
     - ``ENABLE``
     - RW
     - ``0xFF``
     - [7:0] enable of thread t in bit t.
   * - ``0x004``
     - ``WATERMARK``
     - RW
     - 4
     - [6:0] stall watermark in rows. A written value below 2 is stored as 2.
   * - ``0x008``
     - ``STATUS``
     - RO
     -
     - [0] core domain down: in reset, or the configuration not yet sent again
       after a core reset. [1] configuration transfer pending, or still to be
       sent after a reset. It falls when the handshake is idle again, a few
       cycles after bit 0.
   * - ``0x100`` + ``0x20``\*t + 4\*k
     - ``COUNT_t_k``
     - RO
     - 0
     - 32-bit counter k of thread t, wrapping, for k from 0 to 5.

Bits not listed read as zero. The addresses with k = 6 and 7 are unmapped.

.. list-table:: Counters of thread t
   :header-rows: 1
   :widths: 8 92

   * - k
     - Counts
   * - 0
     - Groups enqueued: legal groups written into the buffer, leaving out those
       discarded by a misprediction in the same cycle.
   * - 1
     - Groups dropped by the drop rules.
   * - 2
     - Flushes: ``fl_valid[t]`` taken with ``dec_ready`` high.
   * - 3
     - Replayed groups: groups of t on ``rpl_``, empty groups and groups of an
       ended replay included.
   * - 4
     - Unmatched flushes (``fl_nomatch``).
   * - 5
     - Retirements on an empty thread (``ret_empty``).

The counters are on ``core_clk`` and are cleared by a core reset only. An
event reaches its counter a fixed number of core cycles after its port cycle,
at most 8.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

``ENABLE`` and ``WATERMARK`` are sent together to their core copies by a
request and acknowledge handshake, with the data held in the fabric until the
core acknowledges. ``STATUS[1]`` is high while a transfer is pending or still
to be sent after a reset. Once a read of ``STATUS`` shows bit 1 low after a
write, the core copies hold the written values. Reads of ``ENABLE`` and
``WATERMARK`` always return the fabric registers.

Counter reads
~~~~~~~~~~~~~

A counter read holds ``ahb_hreadyout`` low in its data phase while the core
copies the counter into a held snapshot register and acknowledges. The value
returned is the counter's value in one core cycle between the address phase
and the end of the wait states. Reading does not clear a counter.

Resets
------

The two clock domains have separate resets, and each can be asserted alone.
No port accepts a transfer while the logic behind it is in reset.

``core_rst_n`` asserts the reset synchronizer at once. The top's core logic is
reset at the next ``core_clk`` edge, and each partition one edge later through
its reset pipeline register. On release the synchronizer takes two edges, and
the partitions again follow the top by one cycle. Groups, flushes and
retirements on the ports in the cycle in which ``core_rst_n`` falls may be
lost with the rest of the state. ``fab_rst_n`` is sampled by ``fab_clk`` like
any synchronous reset, without a synchronizer.

.. list-table:: Reset of one clock domain alone
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Core reset alone (``core_rst_n``)
     - Fabric reset alone (``fab_rst_n``)
   * - Buffers, last freed tags, replays
     - Emptied, invalid, idle. A replay in progress ends without ``rpl_last``.
     - Unchanged. Traffic continues.
   * - ``occ_rows``, pulses, requests
     - Zero.
     - Unchanged.
   * - ``dec_ready``, ``dec_stall``, ``rpl_valid``
     - Low, all zeros, low.
     - Unchanged.
   * - Counters
     - Cleared.
     - Unchanged.
   * - Core copies of ``ENABLE`` and ``WATERMARK``
     - ``0xFF`` and 4 until the fabric sends its registers again.
     - Unchanged until the transfer after the reset delivers ``0xFF`` and 4.
   * - Fabric ``ENABLE`` and ``WATERMARK``
     - Unchanged. Writes are accepted and stored.
     - ``0xFF`` and 4.
   * - AHB-Lite
     - ``STATUS[0]`` reads 1 and counter reads get ERROR.
     - ``ahb_hreadyout`` high and ``ahb_hresp`` low while ``fab_rst_n`` is
       low.

The core domain keeps a reset-seen flag, which any core reset sets however
short it is, and which stays set until the fabric acknowledges it. The fabric
sees the flag through a synchronizer and then treats the core as down: it
returns both handshakes to their idle state, abandons a pending transfer, and
answers counter reads with ERROR. A configuration write that was waiting
then ends its wait states with OKAY and is stored. When the core is out of
reset and the fabric has acknowledged the flag, the fabric sends the current
``ENABLE`` and ``WATERMARK`` once, and ``STATUS[0]`` falls when that transfer
is acknowledged. After a fabric reset alone the fabric sends its reset values
once, starting seven ``fab_clk`` cycles after ``fab_rst_n`` rises. The wait lets
an acknowledge that the reset cut return first, which holds with ``core_clk``
at its rated period.

The first cycle after each reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset, ``dec_stall`` stays all zeros while ``dec_ready`` is low
and takes its normal value in the cycle in which ``dec_ready`` rises. In that
first cycle a decode group, a flush and a retirement are all taken as usual. A
flush finds an empty thread with no last freed row and is unmatched, and a
retirement is ignored and counted. The testbench must wait for ``dec_ready``
rather than count cycles. The configuration in the core is the
reset value until ``STATUS[0]`` falls.

An access in the first ``fab_clk`` cycle after ``fab_rst_n`` rises is served
normally. A read of ``ENABLE`` or ``WATERMARK`` returns the reset value, a
counter read returns the running count, and a configuration write waits for
the transfer of the reset values, which is then pending, before it takes
effect.

Scan and test
-------------

``scan_en``, ``scan_in`` and ``scan_out`` exist at both levels. In functional
operation ``scan_en`` is low. In shift mode both clocks come from the tester in
phase with a period of 10 ns, and the clock gates are open because their SE
pins follow ``scan_en``. In the RTL ``scan_out`` is tied low, and the chains
exist in the netlists after stitching. Chain numbering is in the DTB
integration notes.
