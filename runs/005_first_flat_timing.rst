005: first flat timing
======================

The routed top of commit 7c26f53 was timed flat for the first time, with the
routed partition netlist in each of the eight ``u_thread_N`` instances.
``make flat-timing`` runs ``scripts/flat_timing.py``, which times both modes at
the SS and FF corners in sta, one session for each mode and corner. Each
session reads the committed SDC of its mode after the clock tree, as the flow
does, with propagated clocks. The partition's parasitics came from sign-off's
extraction of the same layout (``build/signoff/dtb_thread/parasitics``) and
were read once for each instance with ``read_spef -path``. The top's came
from the router's ``5_route.spef``, because sign-off has not yet run on the
top's layout. The four sessions ran side by side with one thread each and took
252 to 290 s in three runs. A single session takes 186 to 276 s and about
2 GB.

Every path meets timing. The partition's port budgets do not: five of the nine
port groups overrun their budget in at least one placement. With two nets of
the top that have only part of their wires, the check fails.

.. list-table:: Flat slack (ps)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Mode, corner
     - Worst setup
     - Worst hold
     - Worst setup across a boundary
     - Worst hold across a boundary
   * - func, SS
     - +82.1
     - +29.9
     - +176.8
     - +97.5
   * - func, FF
     - +312.9
     - +4.9
     - +544.1
     - +33.9
   * - shift, SS
     - +973.9
     - +29.9
     - +8,926.8
     - +97.5
   * - shift, FF
     - +1,105.2
     - +4.9
     - +9,405.5
     - +33.9

No endpoint fails in any session. The worst setup path runs from ``dec_valid``
to the decode register's drop bits. Hold at FF is worst on a scan path of the
top's return register (+4.9 ps), so no path inside a partition reads below
that, against +3.8 ps in the partition's own sign-off. The worst path across a
boundary starts at a partition's flush input register and ends at the grant
registers, through the request outputs that the flush holds low.

Port budgets
------------

For each partition port we took the top's part of the path in each placement
and compared it with the budget in the partition's functional SDC. Both are
counted from the mean clock arrival at that partition's registers. For an
input, the top's part is the arrival at the pin. For an output, it is the time
from the pin to the top's register, which the top's required time gives. On
hold, the figure for an output is the mean less the time until which the top
needs the output held. The figures are taken at the partition's first and last
cells at the pin, so they include a few ps of the partition's own wire. The
table gives the worst placement for setup and the least one for hold.

.. list-table:: Top's part of the port paths, flat (ps)
   :header-rows: 1
   :widths: 30 10 20 20 20

   * - Ports
     - Budget (max, min)
     - Setup, SS
     - Hold, SS
     - Hold, FF
   * - ``enq_mask``, ``enq_tag``, ``enq_uop`` (in)
     - 750, 0
     - **775.4** (``u_thread_7``)
     - 113.9 (``u_thread_4``)
     - 48.7 (``u_thread_4``)
   * - ``enq_valid`` (in)
     - 850, 0
     - 530.8 (``u_thread_0``)
     - 163.0 (``u_thread_4``)
     - 79.7 (``u_thread_4``)
   * - ``fl_*``, ``ret_valid`` (in)
     - 750, 0
     - **763.3** (``u_thread_1``)
     - 165.0 (``u_thread_0``)
     - 82.7 (``u_thread_0``)
   * - ``rst_n`` (in)
     - 400, 0
     - **437.8** (``u_thread_0``)
     - 105.6 (``u_thread_6``)
     - 48.7 (``u_thread_6``)
   * - ``rpl_gnt`` (in)
     - 550, 0
     - 464.5 (``u_thread_7``)
     - 180.2 (``u_thread_5``)
     - 96.5 (``u_thread_5``)
   * - ``occ_rows`` (out)
     - 800, 0
     - 307.9 (``u_thread_0``)
     - **-8.5** (``u_thread_7``)
     - **-6.7** (``u_thread_7``)
   * - ``fl_nomatch``, ``ret_empty`` (out)
     - 800, 0
     - 566.0 (``u_thread_0``)
     - 3.4 (``u_thread_4``)
     - **-8.7** (``u_thread_4``)
   * - ``rpl_req``, ``rpl_more``, ``rpl_first_new``, ``rpl_empty`` (out)
     - 850, 0
     - 755.8 (``u_thread_0``)
     - 39.2 (``u_thread_4``)
     - 12.1 (``u_thread_3``)
   * - ``rpl_`` stage outputs (out)
     - 950, 0
     - 720.4 (``u_thread_0``)
     - 58.0 (``u_thread_4``)
     - 10.7 (``u_thread_3``)

The broken budgets, from ``build/flat_timing/summary.txt``::

    FAIL: func SS setup budget of enq_mask, enq_tag, enq_uop broken at u_thread_6/enq_uop[88]: 751.8 ps against 750.0
    FAIL: func SS setup budget of enq_mask, enq_tag, enq_uop broken at u_thread_7/enq_uop[109]: 775.4 ps against 750.0
    FAIL: func SS setup budget of fl_*, ret_valid broken at u_thread_1/fl_replay: 763.3 ps against 750.0
    FAIL: func SS setup budget of fl_*, ret_valid broken at u_thread_6/fl_tag[5]: 754.6 ps against 750.0
    FAIL: func SS setup budget of rst_n broken at u_thread_0/rst_n: 437.8 ps against 400.0
    FAIL: func SS setup budget of rst_n broken at u_thread_1/rst_n: 435.0 ps against 400.0
    FAIL: func SS hold budget of occ_rows broken at u_thread_7/occ_rows[1]: -8.5 ps against 0.0
    FAIL: func FF hold budget of occ_rows broken at u_thread_7/occ_rows[1]: -6.7 ps against 0.0
    FAIL: func FF hold budget of fl_nomatch, ret_empty broken at u_thread_4/fl_nomatch: -8.7 ps against 0.0

At FF, ``occ_rows[3]`` of ``u_thread_2``, ``u_thread_5`` and ``u_thread_6``
is also below zero on hold, by 1.5 to 6.4 ps.

These are overdrawn shares, not failing paths. The top was signed off through
the partition's timing view, which checks only the sum of the two shares, and
the partition uses much less than its own. The path from the decode register
to ``enq_uop_q[109]`` in ``u_thread_7`` has 278 ps of flat slack although the
top takes 25 ps more than its 750. The setup overruns are at the ends of the
row, far from the decode register at the north middle (``enq_*``), and at the
west end near the flush and reset registers, where ``rst_n`` leaves its
register 150 ps after the clock edge. On hold the top has almost nothing after
the pin. The stall unit's register for ``occ_rows[1]`` of ``u_thread_7`` is
clocked about 30 ps after that partition's registers and sits 1.7 ps of wire
from the pin, so it relies on the partition's clock-to-output time, which the
``-min 0`` budget does not grant. In the flat view the partitions' registers
are clocked at 382.1 to 410.3 ps at SS, around the mean of the top's own
registers (405.5 ps). The flow's report after routing, which goes through the
partitions' timing views, put them at 405.6 to 433.9 ps, so the views' clock
tree delay reads about 23 ps longer than the partition's tree in place.

No fix was made in this run. The budgets are still the first values of run
002, which the design plan says are to be derived again from a repaired top
layout, the far placement for setup and the near one for hold. The figures
above are that input. The alternative is to hold the top to the present
budgets, with hold delay after the ``occ_rows`` and ``fl_nomatch`` pins and
shorter wires or earlier registers for the others.

Parasitics
----------

Every loaded net has its wires except two in the top, so the check fails
every session on them::

    FAIL: 2 nets have only part of their parasitics: {u_reset_ctrl.u_reset_sync.meta$_DFF_PN0__scan_en_n/Y} {u_reset_ctrl.u_reset_sync.rst_sync_n$_DFF_PN0__scan_en_n/Y}

The scan swap (``flow/scan_swap.tcl``) gives the inverter that it puts in
front of each asynchronous-reset flop's scan mux the same name as the
inverter's output net. The timer then reads the net's inner nodes in the SPEF
(``NAME:1``) as pins of that instance, finds none and drops the resistors, so
the driver is cut off from its load. Both nets carry ``scan_en`` inverted,
which is constant in both modes, so no timed path uses them. The fix is a net
name of its own in the scan swap, and it has not been made yet. The 248
unannotated drivers that the timer also lists drive no load. They are the 30
spare cells of each partition and one unused carry output in each.

Not checked
-----------

* The TT corner, and port budgets in the shift mode, which the run does not
  time.
* The scan ports of the partition, which have budgets but are not among the
  groups above.
* In a flat session the top's own port budgets count from the mean over all
  registers, the partitions' included. The means are close (405.5 ps at the
  top's own registers and 382.1 to 410.3 ps at the partitions' at SS), so
  this moves the top's port paths by a few ps only.
* The 16,471 tap cells have no timing view and are left out.
* Paths through an SRAM rest on its typical-only view, derated by 10% each
  way, so their slack is an estimate.
* The top's parasitics are the router's extraction, not sign-off's.
