007: budgets from flat timing, the top's first whole run, RTL freeze
=====================================================================

Commits ``9fee2ee`` (budgets, hold margin, scan mux names), ``9c01765`` (RTL) and
``7175806`` (top configuration). Both levels were rebuilt from synthesis at 4 threads:
the partition in about 90 s to GDS, the top in about 10 minutes.

Budgets
-------

Flat timing of the routed levels of ``ee2e7ad`` (run 005's script on the routed
databases) broke five of the nine budget groups::

    budget enq_mask, enq_tag, enq_uop: setup 775.4 against 750.0 at u_thread_7/enq_uop[109]
    budget fl_*, ret_valid: setup 763.3 against 750.0 at u_thread_1/fl_replay
    budget rst_n: setup 437.8 against 400.0 at u_thread_0/rst_n
    budget occ_rows: ... hold -8.5 against 0.0 at u_thread_7/occ_rows[1]
    budget fl_nomatch, ret_empty: ... hold -8.7 against 0.0 at u_thread_4/fl_nomatch

The setup misses are the long wires to the partitions at the ends of the row. The
hold misses are outputs whose capturing top registers are clocked up to 10 ps
after the partition's mean, behind short wires. The partition had 170 to 260 ps of
setup slack on these input paths at SS, so the budgets moved to the top's side:
850 ps on the enqueue and flush inputs, 500 ps on ``rst_n``, and minimum output
delays of -25 ps (occupancy, events) and -15 ps (requests, stage outputs). The
table is in the DTB design plan, section "Partition port budgets".

The top's first whole run
-------------------------

The first whole ``signoff run`` of the top, on the layout of ``ee2e7ad``, was
stopped after 20 minutes in DRC, once these had shown::

    OPEN  rtl  error run: yosys exited with 1: .../final.v:128422: ERROR: Cannot add cell
          `\u_reset_ctrl.u_reset_sync.meta$_DFF_PN0__scan_en_n' because a signal with the same name was already created
    fail synth/test=workload: fails from ones: %Error: dtb_row_state.sv:312: Assertion failed in
          dtb_tb.dut.u_u_thread_0.u_row_state.a_tags_unique

The scan swap named the inverter of each scan mux after its own output net, which
broke the reading of the netlist for rtl, structure, crossings, equiv and the
final gate simulation, and also left two nets without parasitics in flat timing.
The inverter now has a name of its own. The second line is the top's gate
simulation from all ones: the top's reset pipeline holds the partitions' ``rst_n``
high for the first edge, and the partition's RTL, which the top simulates, asserted
on the garbage state before its reset. The partition's assertions now start at the
first reset (RTL commit ``9c01765``).

A second whole run, on the top rebuilt with these fixes, found two faults of the
configuration, both fixed in ``7175806``: the scan lockup latch was not listed,
and the snapshot crossing named ``snap_index``, which the RTL had renamed to
``snap_select``. Every other check that finished passed, and each passing check
that ``signoff/pending`` still listed as open failed on its stale row. The checks
it reached before it was stopped for the new routing settings: size, design,
bench, coverage, mutants, equiv, rtl, placement, macros, grid, lvs, drc, power,
electrical, parasitics, corners and slack (42 items: every mode and corner, both
partitions' views). Its worst hold was +2.7 ps at FF, on ``dec_uop[248]`` into
the decode register.

Top routing
-----------

Global routing of the rebuilt top left 110 tracks of overflow, one or two on each
of 108 gcell edges of M2 and M4, all in the bands within 5 um of the partitions'
north and south edges. Detailed routing cleared them with no violation. M2 and M4
carry under a fifth of the demand at the top, so they now keep back fewer tracks
than in the partition:

.. list-table::
   :header-rows: 1

   * - M2 and M4 adjustment
     - halo along the partitions
     - overflow (tracks)
     - router violations
     - setup at SS, flow (ps)
   * - 0.5, 0.2
     - 2 rows
     - 110
     - 0
     - +122.6
   * - 0.4, 0.15
     - 2 rows
     - 60
     - 0
     - +139.7
   * - 0.4, 0.15
     - 6 rows
     - 40
     - 0
     - +98.5
   * - 0.35, 0.1
     - 6 rows
     - 12
     - 0
     - +96.4
   * - 0.3, 0.1
     - 6 rows
     - 11
     - 0
     - +86.9
   * - 0.3, 0.1
     - 2 rows
     - 11
     - 0
     - +70.0

The wider halo also made the clock tree 80 ps longer at SS, so the top keeps its
two rows and takes 0.3 and 0.1. The remaining 11 tracks lie at the ends of the
partitions' pin spans in the bands, one track on each edge but one; they are
listed as open.

Partition
---------

Hold repair now aims 15 ps past zero. The kept nets of the late change
(``any_hit``, ``hit_inside``, ``freed_hit``, ``retire``) are marked do-not-touch
from global placement on: the timing-driven placer had removed ``any_hit`` with
the inverter pair around it.

.. list-table::
   :header-rows: 1

   * - ``dtb_thread`` sign-off figure
     - run 006 (``a1e91e9``)
     - this run
   * - setup at SS (ps)
     - +82.5
     - +102.5
   * - hold at FF (ps)
     - +3.8
     - +12.2
   * - cell area (um²)
     - 1,660.1
     - 1,741.5
   * - utilization
     - 50.9%
     - 51.3%
   * - IR drop, worst rail
     - 0.682%
     - 0.682%
   * - power (mW)
     - 48.9
     - 49.1

The first whole run on this layout passed every check but the record, which had
the cell area of run 006 (1,741.5 against 1,660.1, 4.9% apart). The next whole
run took ``--record``.

Reset registers
---------------

Flat timing of the top with these settings met every path but broke the budget
of ``rst_n`` at partition 0::

    FAIL: func SS setup budget of rst_n broken at u_thread_0/rst_n: 504.2 ps against 500.0

The registers that pipeline the reset to the partitions stood where the placer put
them. Partition 0's was at x = 333 um, 180 um from its pin, where the plan places
each next to its partition. The floorplan now puts each FIRM in
the first row of the south band under its partition's ``rst_n`` pin (commit
``95ad8ed``). Flat timing, with the flow's extraction of the top, then met every
budget in the functional mode (least margins 12.6 ps for setup, on ``occ_rows`` of
partition 0, and 10.7 ps for hold), and global route left 18 tracks of overflow.

Late change
-----------

``make eco`` applied ``eco/late_change.patch`` to a copy of the sources,
synthesized the changed partition (8,804 cells) and ran ``flow/eco_thread.tcl``
on the signed-off partition in about 10 s: 20 cells added next to their
drivers, 48 nets routed again, no router violation, the flush compare at
+160.9 ps at SS as before. Its first sign-off run stopped on a netlist that the
reader refused, because the new cells and nets shared names; the nets now carry a
prefix of their own. The second failed only ``frozen``, on an exception for fill
cells that matched no change. The third passed all 28 checks, ``frozen``
included: no cell of the signed-off partition moved or went, and its outline,
pins and clock tree are the same. ``make eco-collision`` then failed the
collision run on the frozen partition netlist with 7 errors and passed it on the
changed one.

The top's first sign-off of the change stopped at once, since a ``[frozen]``
table that compares the top's DEF with itself is refused. The top keeps its
frozen DEF and netlist, so its configuration has no such table.

Sign-off of both levels
-----------------------

The whole runs of the top on ``95ad8ed``, frozen and with the eight changed
partitions, each took about 2 hours at 6 cores side by side. Both failed the
static drop alone::

    FAIL  ir           0 of 2 items passed, 7407 s
            fail drop/VDD: 2.9391 % (at most 2.2), 20.6 mV at rebuffer3545 (313.416, 157.41)
            fail drop/VSS: 2.8357 % (at most 2.2), 19.8 mV at u_thread_4 (393.372, 91.773)

The drop is 18 to 21 mV over the partitions in the middle of the strip and about
3 mV at its ends, with the top's 404 mW fed at 216 points a rail. The path from
the M9 feeds down through M8 and M7 to the partitions' M6 pins is too resistive
where the partitions draw most; the design review had estimated 2.9% for the
top alone. The grid over the partitions is the next work, and both top runs
follow it. Every other check passed, ``levels`` included, which takes the
partition's own passing run in each case.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dtb_thread``
     - ``dtb_thread.eco``
     - ``dtb_top`` and ``dtb_top.eco``
   * - setup at SS (ps)
     - +102.5
     - +100.6
     - +109.8
   * - hold at FF (ps)
     - +12.2
     - +12.3
     - +10.9
   * - power (mW)
     - 49.1
     - 49.1
     - 403.3, partitions included
   * - IR drop, worst rail
     - 0.682%
     - 0.682%
     - 2.94% (limit 2.2%)
   * - cells (placed, with taps and fill left out at the top)
     - 11,802
     - 11,822
     - 30,123 of the top's own

Flat timing with the changed partition and sign-off's extraction of both
levels met every path and every budget in all eight placements::

    func SS: passed in 334 s
      worst setup slack 83.9 ps, dec_thread[1] to u_decode_in.drop[0]$_SDFF_PP0_/D, 0 failing ends
      budgets: least setup margin 10.9 ps (occ_rows, 789.1 against 800.0 at u_thread_0/occ_rows[5]), ...
    func FF: passed in 339 s
      worst hold slack 10.9 ps, u_ahb_regs.snap_select[8]$_DFF_P_/QN to u_ahb_regs.read_data[12]$_DFF_P_/SI, 0 failing ends
    flat timing: 4 passed, 0 failed in 359 s (4 sessions at once, one thread each)

Flat timing of the frozen design with sign-off's extraction of both levels
passed too (setup +84.0 ps at SS, hold +10.9 ps at FF, least budget margin
12.6 ps, for hold on ``occ_rows``). The IR drop added over both levels
(``make check-targets``) is 3.62% on VDD and 3.51% on VSS against 3%, frozen
and changed alike; SLVT is 9.19% in the partition and 3.84% at the top.
