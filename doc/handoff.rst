DTB hand-off notes
==================

These notes go with the views of the trace buffer that the core's integration
receives: the strip ``dtb_top`` with its eight ``dtb_thread`` partitions, placed
between the decoder and rename of each core. The views come from the databases
with the late change, that is the frozen RTL with the change as an ECO on the
routed partition and the eight changed partitions in the top. The rules that the
decoder, rename and the retirement unit must keep are in the DTB integration
notes, and the ports, registers and cycle timing in the DTB interface
specification. These notes are of version 1.3.1. The figures below are from
the release run of 1.3.1 (run 031) unless another run is named.

What is delivered
-----------------

``make handoff`` writes the views to ``build/handoff`` with a manifest
(``MANIFEST``: SHA-256, size in bytes and path of each file). It reads the
sign-off runs of the late change, whose SPEF and timing the SPEF and SDC views
come from, so ``make signoff`` must have run on the same files first.
``doc/handoff_manifest.txt`` is that manifest as ``make handoff`` wrote it in
run 031, for the layouts of commit ``2e0a60e`` and that run's sign-off runs.
The layouts of both levels repeat byte for byte at a fixed thread count: runs
027 to 031 gave the same GDS, and version 1.3.1 has the layouts of 1.3.
The kit has one extraction corner, so each level has one SPEF, which serves the
three timing corners.

.. list-table:: Views
   :header-rows: 1
   :widths: 22 38 40

   * - View
     - Files
     - Source
   * - GDS
     - ``gds/dtb_top.gds``, ``gds/dtb_thread.gds``
     - The changed partition's final database, and the top's final database
       with the changed partition's GDS merged in
   * - LEF
     - ``lef/dtb_top.lef``, ``lef/dtb_thread.lef``
     - Outline, pins, keep-outs and supply pins of each level
   * - Liberty
     - ``lib/dtb_top_{ss,tt,ff}.lib``, ``lib/dtb_thread_{ss,tt,ff}.lib``
     - Timing views by corner, each written in a session of its own, without
       on-chip derates
   * - Netlists
     - ``netlist/dtb_top.v``, ``netlist/dtb_thread.v``
     - Final netlists; the top's instantiates ``dtb_thread`` eight times
   * - SPEF
     - ``spef/dtb_top.spef``, ``spef/dtb_thread.spef``
     - Sign-off's own extraction of the routed databases, which its timing
       reads at every corner
   * - SDC
     - ``sdc/dtb_top.{func,shift}.sdc``, ``sdc/dtb_thread.{func,shift}.sdc``
     - The constraints of both modes as sign-off timed them, written out of a
       timing session with every reference register named (see "Constraints")

The corners are SS (0.63 V, 100 C) for setup, FF for hold, and TT for power.
Figures through an SRAM rest on the kit's typical SRAM model and are estimates.

Outline and pins
----------------

The strip is 726.84 um wide and 181.71 um tall. It routes signals on M2 to M7,
and its M8 and M9 carry power alone. The partitions stand in one row at a pitch
of 60.048 um, 2.808 um apart, each 57.24 um by 128.25 um. A 2 um keep-out
surrounds each SRAM column inside the partitions.

.. list-table:: Pins of dtb_top by edge
   :header-rows: 1
   :widths: 12 30 12 14 32

   * - Edge
     - Ports
     - Count
     - Layers
     - Placement
   * - north
     - ``dec_*``, ``core_clk``, ``core_rst_n``
     - 543
     - M3 and M5
     - 308.5 to 418.3 um from the west edge, about 0.2 um apart
   * - south
     - ``rpl_*``
     - 536
     - M3 and M5
     - 308.5 to 418.3 um from the west edge, about 0.2 um apart
   * - west
     - ``fl_*``, ``ret_*``
     - 132
     - M4 and M6
     - 2.8 to 178.9 um from the south edge, about 1.3 um apart
   * - east
     - ``ahb_*``, ``fab_clk``, ``fab_rst_n``, ``scan_*``
     - 164
     - M4 and M6
     - 2.7 to 179.0 um from the south edge, about 1.1 um apart

The table is ``make pin-spans`` of run 031. Pins are 0.3 um long and
alternate between the two layers of their edge. The decoder must reach the
north pins and rename the south pins in the middle of the strip, where the
decode and return registers stand.

Port timing
-----------

The top's budgets by interface are those of the DTB integration notes, section
"Port timing", with a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load. The top's
sign-off meets them at every corner: the worst setup at SS is +152.7 ps
(``dec_valid`` into the drop register ``u_decode_in.drop[7]``), the worst
output setup at SS +251.6 ps (``scan_out[7]``), the worst output hold at FF
+57.1 ps (``rpl_uop[0]``), and the ``core_clk`` port registers stand within
20.3 ps of their clock's mean at SS, against 62.5 ps allowed. The partition's
budgets, which a reuse of the partition in another top must keep, are in the
DTB design plan, section "Partition port budgets". They count from the mean
clock arrival at the partition's registers and rest on a bound on the skew
between the top's registers that exchange data with a partition and that
partition's registers: at most 15 ps after their mean and at most 40 ps before
it. Flat timing measures it in every placement. At SS the top's registers lie
from 26.1 ps to 2.2 ps before their partition's mean, and at FF from 18.1 ps
before to 4.7 ps after it.

.. list-table:: Clock insertion delay to the registers' mean (ps), routed
   :header-rows: 1
   :widths: 52 16 16 16

   * - Path
     - SS
     - FF
     - Source
   * - ``dtb_thread`` ``core_clk`` pin to its registers, in its views
     - 165.9
     - 106.6
     - views of the changed partition, ideal pin
   * - the same in flat timing, at each placement's pin slew
     - 168.5 to 169.2
     - 108.2 to 108.5
     - flat timing, run 027
   * - ``dtb_top`` ``core_clk`` port to the partitions' clock pins
     - 207.3 to 213.2
     - 133.7 to 138.2
     - flow, run 027
   * - ``dtb_top`` ``core_clk`` port to the partitions' registers
     - 380.4 (376.7 to 381.9)
     - 244.6 (242.6 to 246.9)
     - flow, run 027
   * - ``dtb_top`` ``core_clk`` port to its own registers
     - 359.1
     - 233.5
     - flow, run 027
   * - ``dtb_top`` ``fab_clk`` port to its registers
     - 200.4
     - 122.4
     - flow, run 027

Constraints
-----------

The project's own SDCs count every port budget from the mean clock arrival at
the level's registers, which a procedure of the sign-off installation
(``at_mean_arrival``) finds in the routed layout. An integrator's timer has
neither the procedure nor the layout, so the hand-off carries SDCs that were
written out of timing sessions instead. ``make handoff-sdc`` runs
``scripts/handoff_sdc.tcl`` in OpenROAD once for each level and mode. Like
sign-off, the session reads the final layout from its DEF, the kit's libraries
and the partition's views at SS, and sign-off's SPEF. It then sources the
project's SDC with the clock tree marked as built and writes the constraints
back with ``write_sdc``. The result is plain SDC. Each budget names its
reference register with ``-reference_pin``, the clocks are propagated, the
shift mode's lists of functional crossing ends are written out pin by pin, and
nothing is sourced. Times are in ps and capacitances in fF, the units of the
kit's libraries. The top's SDCs derate the SRAM's library cell
(``fakeregfile_64x64``), so a session of the top must read the SRAM's library
too, or the timer warns that it finds no such library.

Sign-off times one corner a session, and the register nearest the mean arrival
need not be the same at every corner. OpenSTA keeps one reference register for
each port and clock edge, the last one that it reads, so a second register for
the minimum delays would be lost there, and the hand-off SDCs name sign-off's
SS registers alone (``enq_uop_q[29]`` for the partition's ports, and at the
top ``u_replay_return.rpl_uop[256]`` for ``core_clk`` and
``u_ahb_regs.snap_select[9]`` for ``fab_clk``). Setup at SS then counts from the
same registers as in sign-off, and hold at FF from registers whose clock
differs from sign-off's FF register. In the partition that is a fraction of a
picosecond. At the top a port group's hold at FF can differ from sign-off's
by a few picoseconds (up to 2.2 ps on ``core_clk`` and 3.0 ps on ``fab_clk``
on run 014's hand-off), optimistic for inputs and pessimistic for outputs, so
the hand-off SDC check compares the port groups at SS and only the levels'
worst hold at FF. OpenSTA
also lacks the layout database through which ``at_mean_arrival`` leaves SRAMs
and partitions out of the mean.

The SDCs are written only from sign-off runs of the files in the build. Every
input that the report of ``dtb_thread.eco`` and ``dtb_top.eco`` lists must still
have the SHA-256 recorded there, and the three SPEFs of each run must be equal.
A change of the project's SDCs therefore needs the sign-off runs of the late
change again before ``make handoff``.

Each exception in the hand-off SDCs is one of these:

.. list-table:: Exceptions in the hand-off SDCs
   :header-rows: 1
   :widths: 38 14 48

   * - Exception
     - Modes
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en``
     - func
     - Scan shift is timed in its own mode. In shift mode ``scan_en`` is not
       held: it has the scan ports' budget against the shift clock, so its
       tree to every scan flop's and clock gate's ``SE`` pin is timed for
       setup and hold.
   * - ``set_max_delay -ignore_clock_latency 1250`` from ``core_rst_n``, with
       ``set_false_path -hold``
     - func, shift (top)
     - The reset asserts asynchronously and is released through the reset
       synchronizer, so only its wire needs a bound, and removal is taken again
       by the two synchronizer flops.
   * - ``set_max_delay -ignore_clock_latency 1250`` between ``core_clk`` and
       ``fab_clk``, with ``set_false_path -hold``
     - func (top)
     - The clocks are asynchronous, and every crossing is a handshake flag into
       a two-flop synchronizer or data held until its flag has passed one. One
       core period keeps the held data settled before it is sampled.
   * - The same bound and false hold path to the receiving registers' D pins
     - shift (top)
     - Both clocks come in phase from the tester, so the scan links between
       them are timed both ways. The functional crossings keep their functional
       bound. Their hold is not checked: the D pins take data only in a
       capture cycle, and capture pulses ``core_clk`` and ``fab_clk`` in
       separate cycles, as for any two asynchronous clocks, so no crossing is
       launched and captured by the same edge. The test program must keep
       that rule (see `Scan`_).

Checking the constraints
~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-sdc-check`` reads each hand-off SDC with the hand-off's
netlists, Liberty views and SPEF, and the kit's standard-cell and SRAM
libraries, in a new OpenSTA session for each level, mode and corner. It times
with on-chip variation and with recovery, removal and clock gating checks, as
sign-off does, and an integrator's timer should be set up alike. The worst
setup slack at SS and the worst hold slack at FF must come within 1 ps of the
figures in the sign-off report of the late change. A missing figure or file, an
error or warning of the timer other than the tap cells' missing view, and an SDC
that reads another file or names a path of the build machine fail too.

A budget or an exception away from the worst path does not move those two
figures, so the check also compares the constraints group by group at SS. The
session that writes a hand-off SDC times the project's SDC right after, and
records for each port group (the ports of one bus, such as ``ahb_hrdata`` or
``rpl_uop``, by the clock of their budget) and each pair of clocks the worst
setup and hold slack and the number of failing endpoints, with the endpoints
that have no check at all. The hand-off SDC must give the same groups, each
within 1 ps, with the same endpoint counts. A group on one side alone fails, as
does a lost output budget, which leaves its outputs unconstrained. The
comparison is made at SS because both sides count the budgets from the same SS
registers there.

``make handoff-sdc-check-case`` takes one constraint out of a copy of the
hand-off in each of three cases, timed at SS, and passes only if the check
fails each of them on the group named and passes the rest:

.. list-table:: Failing cases of the hand-off SDC check
   :header-rows: 1
   :widths: 30 36 34

   * - Case (``tests/cases/``)
     - Constraint taken out
     - Must fail
   * - ``handoff_sdc_no_budget.sed``
     - Setup budget of ``enq_valid``, the start of the partition's worst
       setup path, in the partition's functional SDC
     - The partition's worst setup, and the ``enq_valid`` group
   * - ``handoff_sdc_no_ahb_budget.sed``
     - Budgets of ``ahb_hrdata`` in the top's functional SDC
     - The ``ahb_hrdata`` group, and 32 unconstrained outputs
   * - ``handoff_sdc_no_shift_exception.sed``
     - Bound of one core period from ``core_clk`` to the ``fab_clk`` D pins
       in the top's shift SDC
     - The setup of the ``core_clk`` to ``fab_clk`` pair

The last two leave the top's worst setup and hold as they are, so only the
comparison by group finds them.

The figures below are from ``make handoff-sdc-check`` in run 031, whose
sign-off reports give the sign-off column. Every figure is within 1 ps, the
shift mode included, since the shift SDCs no longer hold ``scan_en``
constant. The comparisons by port group and clock pair came out within
0.000 ps in both levels and modes, with no failing or unconstrained
endpoint.

.. list-table:: Worst slack of the hand-off SDCs against sign-off (ps)
   :header-rows: 1
   :widths: 16 10 16 16 16 14 12

   * - Level
     - Mode
     - Check
     - Hand-off
     - Sign-off
     - Difference
     - Result
   * - ``dtb_thread``
     - func
     - setup, SS
     - +97.978
     - +97.978
     - 0.000
     - pass
   * - ``dtb_thread``
     - func
     - hold, FF
     - +11.491
     - +11.491
     - 0.000
     - pass
   * - ``dtb_thread``
     - shift
     - setup, SS
     - +6570.841
     - +6570.841
     - 0.000
     - pass
   * - ``dtb_thread``
     - shift
     - hold, FF
     - +11.491
     - +11.491
     - 0.000
     - pass
   * - ``dtb_top``
     - func
     - setup, SS
     - +152.651
     - +152.651
     - 0.000
     - pass
   * - ``dtb_top``
     - func
     - hold, FF
     - +15.520
     - +15.520
     - 0.000
     - pass
   * - ``dtb_top``
     - shift
     - setup, SS
     - +846.493
     - +846.493
     - 0.000
     - pass
   * - ``dtb_top``
     - shift
     - hold, FF
     - +15.520
     - +15.520
     - 0.000
     - pass

In version 1.0 the shift SDCs held ``scan_en`` at 1, and the check missed three
shift figures: the kit's clock gate (``ICGx1_ASAP7_75t_R``) gives its ``CLK``
to ``GCLK`` arc a ``when`` condition, and with ``SE`` constant the timer
disables that arc, so the registers behind clock gates lost their clock. With
``scan_en`` free that does not arise, and an integrator who times shift mode
with the kit's libraries gets sign-off's figures.

The worst hold path at FF of both levels is a scan link between two of their
registers (``u_replay_seq.more`` to ``u_replay_seq.group_tag[4]`` in the
partition, ``u_decode_in.enq_uop[49]`` to ``enq_uop[56]`` at the top), which
counts from no reference register, so both give the same figure. A path from
an input port would count from the SS register, whose early arrival at FF can
differ from that of sign-off's FF register by a fraction of a picosecond (0.051
ps in the partition of 1.2.1).
TT is not checked.

Clocks, resets and crossings
----------------------------

``core_clk`` (1.25 ns) enters at the middle of the north edge and ``fab_clk``
(2.5 ns, asynchronous to ``core_clk``) at the east end. In shift mode both run
at 10 ns in phase from the tester. ``core_rst_n`` asserts asynchronously and is
released through a synchronizer; ``fab_rst_n`` is the AHB-Lite HRESETn and
must be released synchronously to ``fab_clk``. What each reset does alone is in
the DTB interface specification, section "Resets", and the integration notes
give the core's part.

The configuration crosses from ``fab_clk`` to ``core_clk`` by a request and
acknowledge handshake with its data held, the counters are read through a
snapshot handshake, and the core's reset state reaches ``fab_clk`` through a
two-flop synchronizer as the reset-seen flag, which gives the ERROR response
and sends the configuration again. The integrator sees these only as wait
states and ERROR responses on ``ahb_``.

The link rules of the decode, flush, retirement and replay interfaces are in
the DTB integration notes, sections "Decode link", "Flush and retirement" and
"Replay to rename", and in the DTB interface specification. The ones that break
the buffer when they are broken:

* one ``ret_valid`` per stored row, after every valid slot of the row completed;
* no group of thread t in the cycle after ``dec_stall[t]`` was high, and none
  while t replays;
* ``fl_slot`` is the stored slot, never a replay lane;
* decode, flush and retirement reach the block with the same delay, so a
  station added outside the block goes on all three together.

Scan
----

The block has 34 chains: four in each partition, on ``scan_in[4t]`` to
``scan_in[4t+3]`` for partition t, and two at the top on ``scan_in[32]`` and
``scan_in[33]``. ``scan_en`` selects shift in every scan flop and enables every
clock gate. Chain 32 starts on ``fab_clk`` flops and passes the lockup latch
``scan_lockup_0`` before its ``core_clk`` flops.

.. list-table:: Chain lengths (flops)
   :header-rows: 1
   :widths: 40 60

   * - Chains
     - Length
   * - Each partition's four chains
     - 552, 553, 552 and 553
   * - Top chain 32
     - 1,569
   * - Top chain 33
     - 1,570

The chains hold the spare flops too: eight in each partition and ten at the
top.

The shift test (``make scan-shift-dtb_thread scan-shift-dtb_top``) shifts a
pattern through every chain of the final netlists and checks it at
``scan_out``; ``make signoff`` runs it on the frozen and the changed netlists.

``scan_en`` is timed as data in shift mode against the 10 ns shift clock, with
an input delay of 2.5 ns at the top's port (3 ns at a partition's). Across both
levels its tree has 21,445 loads and 1,448 buffers and inverters, and its
latest arrival at a load is 3652.6 ps at SS (flat timing). At the top alone it
reaches 3,137 scan flops, 66 clock gates, the reset synchronizer's two flops and
the eight partitions, through 288 buffers and inverters, with +6635.5 ps of
setup at SS and +52.2 ps of hold at FF; in a partition it reaches 2,210 scan
flops and 70 clock gates through 145, with +6570.8 ps and +17.4 ps (``make
scan-en-report`` on the hand-off views).

The shift timing of the hand-off rests on two rules of the DTB integration
notes, which the integrator's test program must keep:

* A capture cycle pulses ``core_clk`` and ``fab_clk`` in separate tester
  cycles, never together (section "Scan"). The top's shift SDC checks no hold
  from either clock into the other clock's D pins, so a capture edge on both
  clocks at once can corrupt a crossing that no timing report shows.
* ``core_rst_n`` is held high during shift, because it resets the
  synchronizer flops asynchronously (section "Resets").

Power
-----

The block has one supply pair, VDD and VSS. The partitions' supply pins are
their M6 straps; the top connects them through M7 to M8 and M9, which carry
power alone. The IR analysis assumes feeds from the core's grid through pads of
16 um on a 40 um grid for each rail, over every other M9 strap of the rail (the
M9 straps of each rail are 20.016 um apart). Each feed is the set of M9 strap
segments under its pad. The limit of 3% per rail is split into 2.2% for the top
and 0.8% for a partition.

Spare cells
-----------

Both levels hold spare cells for a change in metal alone. They stand in
clusters among the registers of the logic that they serve, clear of the
macros, the top's channels and the band rows next to the partitions. The DTB
design plan (section "Spare cells") gives each cluster's mix and why.

.. list-table:: Spare clusters
   :header-rows: 1
   :widths: 12 14 40 14 20

   * - Level
     - Cluster
     - Serves
     - Cells
     - Flops (clock)
   * - ``dtb_thread``
     - ``compare``
     - flush compare, last freed and retiring tags
     - 65
     - 2 (``core_clk``)
   * - ``dtb_thread``
     - ``pointers``
     - head, tail, occupancy, replay sequencer
     - 35
     - 2 (``core_clk``)
   * - ``dtb_thread``
     - ``enqueue``
     - enqueue register
     - 19
     - 2 (``core_clk``)
   * - ``dtb_thread``
     - ``replay``
     - replay stage register
     - 19
     - 2 (``core_clk``)
   * - ``dtb_top``
     - ``flush``
     - flush and retirement distribution
     - 28
     - 2 (``core_clk``)
   * - ``dtb_top``
     - ``decode``
     - decode input stage and stall
     - 29
     - 2 (``core_clk``)
   * - ``dtb_top``
     - ``return``
     - replay arbiter and south register
     - 29
     - 2 (``core_clk``)
   * - ``dtb_top``
     - ``counters``
     - status counters
     - 24
     - 2 (``core_clk``)
   * - ``dtb_top``
     - ``fabric``
     - AHB-Lite registers and crossings
     - 22
     - 2 (``fab_clk``)

A spare is found by name: ``spare_CLUSTER_CELL_N`` (``spare_compare_XNOR2x1_3``,
or ``spare_fabric_SDFHx1_0`` for a flop), with the tie-low cells ``spare_CLUSTER_tie_N`` driving the nets
``spare_CLUSTER_tie_N_low``. Every spare gate's inputs are on a tie-low net and
its output is open, so a gate is free while its output has no net. Each cluster
has one unconnected tie-high cell. Spare flops are scan flops on the cluster's
clock with their data input tied low. They are sinks of the clock tree and
links of the scan chains, so a change that uses one keeps both.

A metal-only change on either level goes in these steps, as
``flow/eco_thread.tcl`` takes them for the late change:

1. Read the routed database (``6_final.odb``) and the functional constraints.
2. Write the change as gates of the kit's kinds, on nets found by name.
3. For each gate, take the free spare of that kind nearest to the cells that it
   joins. Stop if none is left: a new cell would change the base layers.
4. Move the spare's inputs from its tie net to their nets and put its output on
   a new net, or, for a gate after a driver, move the driver to a new net and
   give the old net to the spare's output. Tie low, at the nearest tie cell,
   the inputs of any cell that the change leaves without loads.
5. Start an incremental global route, remove the wires of every net whose pins
   changed (tie nets included), end the incremental route and route those nets
   in detail. Leave the fill and every other wire as they are.
6. Write the database, DEF and netlist, extract, and sign off with
   ``base_layers`` in the ``[frozen]`` table.

Late change
-----------

A memory-ordering flush whose tag names the row that retires in the same cycle
replayed the freed row in the frozen design. The change feeds the retiring
row's tag into the one-cycle flush compare beside the last freed row's tag
(``dtb_row_state``), so such a flush acts from the new head. It is made in
metal alone on the partition's spare cells by ``flow/eco_thread.tcl``: 20
spares are used and no cell is added, removed, resized or moved, so the changed
partition's sign-off holds its base layers, outline, pins, placement and clock
tree to the frozen database. The directed test ``collision`` fails on the
frozen netlist and passes on the changed one (``make eco-collision``), and the
top was signed off again with the eight changed partitions.

Known limits and open items
---------------------------

* The requirement of at most 8 cycles from a flush to its first replayed
  group is missed. A memory-ordering flush whose grant in its sixth cycle is
  lost to a flush of the granted thread in that cycle or the next sends its
  first group later, and the design has no bound for such a flush; the largest
  that the testbench's search finds is 20 cycles (DTB interface specification,
  section "Latency bound"). The top's sign-off shows it as its two latency
  goals, open.
* The skew between the levels keeps 10.3 ps of room to its late bound at FF
  with sign-off's extraction, and 13.9 ps to its early bound at SS (run 027).
  The top's routed stage now extracts as sign-off does (run 025), so the
  flow's figure came within 0.3 ps of these.
* Global route leaves 4 single tracks of overflow at the top (3 on M2, 1 on
  M4), in the south band, and 2 in the partition (M2, M3); detailed routing
  clears them (``signoff/pending``, run 027).
* The top has 659 hold cells, 527 of them at the decode register inputs,
  which the tree clocks late against the level's mean at FF (run 025).
* The late change on spares costs the flush compare about 80 ps (+219.3 to
  +140.7 ps at SS on sign-off's extraction, run 027), most of it in the wire
  out to the spare AND2 after ``hit_inside``'s driver and back.
* Flat timing's timer leaves the lockup latch's paths unconstrained in shift
  mode; the flow's timer times them (``make lockup-report-dtb_top``: +71.6 ps
  of hold into the latch at FF), and sign-off finds no unconstrained endpoint
  in shift mode at either level.
* The SRAM write clock inverted is a partition mutant that no bench catches; the
  macro's timing makes it invisible to a cycle-based simulation of this design
  (run 014).
* The planned size of about 191,000 cells was an estimate; the block has 8,805
  cells in each partition and 19,561 of the top's own at synthesis, with 138
  and 132 spare cells beside them.

Rebuilding the views
--------------------

From a clean checkout, ``make handoff`` builds both levels, the late change and
the views, and it takes the SPEF and SDC views from the sign-off runs of the
late change, which ``make signoff`` makes. On a machine of 15 cores, with 4
threads for the layout, synthesis, both levels, the late change and the views
take about 9 minutes, and ``make signoff`` takes 75 to 90 minutes in all, with
the four whole sign-off runs, the hand-off and the project's own checks (4,494 s
in run 028, 5,226 s in run 031 on a newly installed machine).
The layouts repeat byte for byte at a fixed thread count.
