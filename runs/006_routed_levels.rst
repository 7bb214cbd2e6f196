006: both levels routed, the partition's whole sign-off
=======================================================

Commits ``7c26f53`` (flow), ``a1e91e9`` (partition run) and ``8af95a1`` (top subset).
Both levels went through the clock tree, hold repair at SS and FF, global and
detailed routing, fill and the GDS merge, at 4 threads.

The partition first stopped in detailed routing with DRT-0073: 832 SRAM pins
had no access point. The SRAMs of a column abutted at 28 um, which is not a
multiple of the 0.048 um M4 pitch, so two of every four had their M4 pins a
third of a track off. They now stand 28.08 um apart and the partition routes
with no violation in about 10 s.

The partition's first whole sign-off run failed only the static drop on VDD,
0.80014% against 0.8%, at the middle of each SRAM::

    fail drop/VDD: 0.80014 % (at most 0.8), 5.6 mV at u_sram_array.u_sram_0.u_macro (4.612, 78.72)

Every SRAM read about 5.5 mV while the grid around it read under 0.3 mV. The
analysis feeds an SRAM at the middle of its 0.096 um M4 pins, which have about
5 ohm per um, and the nearest M5 pair was 0.9 um away. A new M5 offset puts a
pair over the middle of every SRAM; the drop is now 0.682% (VDD) and 0.675%
(VSS). The second whole run passed every check but the record, whose stale
pending row has been removed.

At the top the tree builder takes each partition's clock pin as a sink with the
clock tree delay of its view, and the partitions' registers land 17 ps after
the top's registers' mean at SS. Hold repair added 6,450 buffers, most of them
because the clock estimates moved between the tree and global routing.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dtb_thread``
     - ``dtb_top``
   * - setup at SS, sign-off (ps)
     - +82.5
     - +72.9
   * - hold at FF, sign-off (ps)
     - +3.8
     - +2.3
   * - flush compare at SS, flow report after routing (ps)
     - +111.6
     -
   * - global route overflow (tracks)
     - 23 edges over adjusted capacity, none over real tracks
     - 113
   * - router violations
     - 0
     - 0
   * - IR drop, worst rail
     - 0.682%
     - not measured
   * - cells without fill and taps
     - about 10,100
     - 31,579 (limit 30,000 on the synthesized count, which is 19,384)

Not checked: the top's whole sign-off (drc, lvs, gate simulation, power, IR
and levels), flat timing across both levels, and the partition budgets against
it. Hold at FF is thin at both levels (+3.8 and +2.3 ps), and flat timing is
expected to read 4 to 6 ps worse inside a partition, so the partition's hold
margin is the first thing to raise.
