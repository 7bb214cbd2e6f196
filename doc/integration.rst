DTB integration notes
=====================

One trace buffer (``dtb_top``) sits in each core, in a strip between the
decoder to its north and rename to its south. Flushes and retirements arrive
on the west edge from the retirement unit across the core, and the AHB-Lite
port on the east edge connects to the fabric. Rename receives every decode
group from the decoder directly. The buffer keeps a copy of each group until
retirement and sends micro-ops to rename only when it replays them.

Because the buffer and rename each keep a view of each thread, the
decoder, rename and the retirement unit must keep the rules below. A group
that the buffer drops would still be held by rename, and from then on every
retirement of that thread would free the wrong row. The ports, registers and
cycle timing are specified in the DTB interface specification, which these
notes follow.

Decode link
-----------

* Send at most one group per cycle, of one thread, in a cycle with
  ``dec_ready`` high. Its valid slots are contiguous from slot 0
  (``dec_mask`` is ``0001``, ``0011``, ``0111`` or ``1111``).
* Send no group of thread t in the cycle after one in which ``dec_stall[t]``
  was high. ``dec_stall`` is registered, so the decoder sees it one cycle
  before it applies.
* Send no group of thread t while t replays, that is, from the cycle after a
  memory-ordering flush of t until the ``rpl_last`` of the replay that this
  flush starts. The replaying state is defined in the DTB interface
  specification, section "Replaying state". ``dec_stall`` also covers the
  replay, but from two cycles after the flush, so the decoder holds the
  thread on the flush itself.
* A misprediction flush of t ends t's replaying state. The decoder then
  refetches and sends groups as ``dec_stall`` allows.
* Give the live rows of one thread distinct tags. With sequential 12-bit tags
  and at most ``ROWS`` rows in flight this always holds.

A group that breaks one of these rules is dropped and counted in the thread's
dropped counter (``COUNT_t_1``). In correct operation that counter stays at
zero. A disable takes effect through ``dec_stall`` only.

Flush and retirement
--------------------

* One flush may name any set of threads in one cycle, each with its tag,
  slot and kind (``fl_replay``).
* ``fl_slot`` is always the stored slot, the slot that the micro-op had on
  ``dec_``, never a replay lane. For a micro-op that came back on lane i of a
  first replay group, the stored slot is ``rpl_slot`` + i.
* The buffer acts on flushes, retirements and decode groups in the order in
  which they are on its ports. A delay added outside the block on one of
  these paths alone changes that order.
* ``ret_valid`` retires one stored row of ``ret_thread``. The retirement unit
  sends it once per stored row, and only after every valid slot of the row
  has completed, including slots that were replayed as a separate, shifted
  group.

For example, row tag ``0x100`` holds A, B, C and D, and a memory-ordering
flush names (``0x100``, slot 1). A and B stay in the core, and C and D come
back from the buffer as a group with tag ``0x100``, ``rpl_slot`` 2 and mask
``0011``. Rename numbers them as stored slots 2 and 3. The row is retired
with one ``ret_valid``, after D has completed. Two pulses, one for each rename
group, would free the next live row as well.

A retirement on an empty thread is ignored and counted in ``COUNT_t_5``. The
frozen design has an erratum when a flush names the row that retires in the
same cycle, described in the DTB interface specification, section "Erratum
of the frozen design".

Replay to rename
----------------

* A replay sends one stored row per group. ``rpl_first`` marks the first
  group and ``rpl_last`` the last. Only the first group can be shifted, and
  rename maps its lane i to stored slot ``rpl_slot`` + i.
* An empty group (``rpl_mask`` ``0000``, ``rpl_first`` and ``rpl_last``
  high, ``rpl_tag`` equal to the flushed tag) ends a memory-ordering flush
  that has nothing to replay. Rename takes it as the end of that replay.
* A group of thread t on ``rpl_`` in the cycle after a flush of t belongs to
  the replay that the flush ended. Rename drops it, and an ``rpl_last`` on it
  releases nothing.
* A memory-ordering flush whose replay a later flush of its thread ends has
  no ``rpl_last`` of its own. The thread is released by the ``rpl_last`` of
  the latest memory-ordering flush, or by a later misprediction flush.
* The first group of a memory-ordering flush leaves six cycles after the
  flush when no first group of an earlier flush is still due, and never more
  than eight cycles after it, with the exception given in the DTB interface
  specification, section "Latency bound". For a flush that names several
  threads, a first group with micro-ops leaves first, and the others follow.

Port timing
-----------

The port budgets hold at the block's pins. Each budgeted port is timed with
a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load. Minimum input and output
delays are zero.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 20 12 40 14 14

   * - Interface
     - Edge
     - Ports
     - Input delay
     - Output delay
   * - Decode link
     - north
     - ``dec_valid``, ``dec_thread``, ``dec_mask``, ``dec_tag``,
       ``dec_uop``, ``dec_ready``
     - 625 ps
     - 500 ps
   * - Stall
     - north
     - ``dec_stall``
     -
     - 500 ps
   * - Flush
     - west
     - ``fl_valid``, ``fl_replay``, ``fl_tag``, ``fl_slot``
     - 685 ps
     -
   * - Retirement
     - west
     - ``ret_valid``, ``ret_thread``
     - 685 ps
     -
   * - Replay
     - south
     - ``rpl_``
     -
     - 560 ps
   * - AHB-Lite, ``fab_clk``
     - east
     - ``ahb_``
     - 1.2 ns
     - 1.2 ns
   * - Scan, shift mode
     - east
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 2.5 ns
     - 2.5 ns

``core_rst_n`` is asynchronous and has no input budget. ``fab_rst_n`` is timed
as a synchronous input of ``fab_clk``.

Power
-----

The block has one supply pair, VDD and VSS, and takes them from the core's
grid above it. The feeds are pads of 16 um on a 40 um grid for each rail, and
each feed is the set of the block's M9 strap segments under its pad. The M9
straps of each rail run north and south every 20.016 um. The block must be
placed so that every pad of a rail lies over at least one strap of that rail;
the feed points of the IR analysis are the straps under the pads as the top's
sign-off configuration gives them (a first estimate until the pad plan of the
core is known). The feed segments are the M9
supply pin shapes in the block's LEF. The block's static IR limit of 3% per
rail counts from the feed segments inward, and its split between the levels
is derived in the DTB design plan, section "IR drop".

Clocks
------

``core_clk`` (1.25 ns) enters at the middle of the north edge and ``fab_clk``
(2.5 ns) at the east end. In shift mode both run at 10 ns, in phase, from the
tester. The top's tree balances its registers against the partitions,
using each partition's insertion delay from its timing views. The delays below
go to the mean of the registers, on the routed layouts of run 008, with the
on-chip derates.

.. list-table:: Clock insertion delay (ps)
   :header-rows: 1
   :widths: 50 25 25

   * - Path
     - SS
     - FF
   * - ``dtb_thread`` ``core_clk`` pin to its registers, in its views (no derates, ideal pin)
     - 172.3
     - 112.6
   * - ``dtb_top`` ``core_clk`` port to its ``core_clk`` registers
     - 350.9
     - 232.5
   * - ``dtb_top`` ``fab_clk`` port to its ``fab_clk`` registers
     - 179.5
     - 110.8

Resets
------

The two resets are independent. Either can be asserted alone, and at power-up
both are asserted and may be released in either order. At power-up ``fab_clk``
must run for at least one edge with ``fab_rst_n`` low before ``core_rst_n`` is
released.

* ``core_rst_n`` is asserted asynchronously and released through the block's
  synchronizer. Assert it whenever the decoder, rename or the retirement
  unit of the core is reset, because a core reset empties all buffers. A
  pulse of any length is enough. Hold it high during scan shift, because it
  resets the synchronizer flops asynchronously.
* ``fab_rst_n`` is the AHB-Lite HRESETn. It must be asserted and released
  synchronously to ``fab_clk``.

After a core reset the block raises ``dec_ready`` by itself, and the fabric
sends the stored configuration to the core again. Software need not rewrite
it, but counter reads get an ERROR response until ``STATUS[0]`` reads 0. After
a fabric reset the registers hold their reset values, which are also sent to
the core, so software writes its configuration again.

Scan
----

Scan shift is enabled by ``scan_en``. The chains are stitched by location, and
their lengths are taken from the stitched netlists. ``scan_en`` is timed as
data in shift mode at both levels, with 2.5 ns of input delay at the top's port
against the 10 ns shift clock, so it may change at any edge of a shift
sequence. A capture cycle must pulse ``core_clk`` and ``fab_clk`` in separate
cycles, as for any two asynchronous clocks: the paths between them have no
hold check in either mode.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 25 25 50

   * - ``scan_in``, ``scan_out`` bits
     - Level
     - Chains
   * - 4t to 4t+3
     - partition t
     - The four chains of ``u_thread_t``, of equal length within one flop.
   * - 32, 33
     - top
     - The top's own chains. A chain that passes from ``fab_clk`` to
       ``core_clk`` flops has a lockup latch there.

AHB-Lite port
-------------

The block is an AHB-Lite subordinate on ``fab_clk`` with a 12-bit address and
32-bit data. It supports 32-bit transfers only, and any other size gets an
ERROR response. ``ahb_hburst`` and ``ahb_hprot`` are not used, so a burst is
served as a sequence of single transfers. The block inserts wait states on a
configuration write while an earlier configuration transfer to the core is
pending, and on each counter read. Counter reads get an ERROR response while
the core domain is down. The register map and the responses are in the DTB
interface specification, section "AHB-Lite registers".
