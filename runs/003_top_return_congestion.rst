003: top return congestion
==========================

This top placement ran before commit c855b86, with the return mux flattened
into the rest of ``dtb_replay_return``. Global routing overflowed by 212,769
tracks, 10.4% of the die was above 100% of its routing capacity, and the
worst spot stood at 415%. ``core_clk`` read -604 ps before setup repair.

The return mux is planned as AND gates beside each partition's south pins
and two OR chains, one 532-bit OR stage per partition, from the ends of the
strip to the middle. That shape puts one 532-bit bus in the south band at
every cut. Synthesis saw the whole chain at once and merged the grant-gated
groups of two and three partitions into wide gates, 1,024 ``AO332`` and 512
``AO221``. Each such gate needs the groups of partitions that stand apart, so
whole groups ran along the band to it. We counted up to 1,955 nets through the
south band between partitions 4 and 5, where about 660 were planned.

The fix makes each return chain stage a kept module of its own
(``dtb_return_stage``, commit c855b86). Synthesis can no longer merge across
stages, and the chain keeps its planned shape. The same step repeated the grant
register beside each partition, so that ``rpl_gnt`` no longer goes out to the
partition and the group back to the middle in one cycle. That change is in the
RTL from commit 944a473.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Merged mux
     - Kept stages, trial
     - Kept stages, f09b348
   * - South band, nets at the worst cut
     - 1,955
     - 637 to 725
     - not counted
   * - North band, nets at a cut
     - not counted
     - 566 to 604
     - not counted
   * - Global route overflow
     - 212,769 tracks
     - 67 tracks
     - 61 tracks
   * - Die above 100%
     - 10.4%
     - not recorded
     - 0.1%
   * - Worst spot
     - 415%
     - not recorded
     - 104%
   * - ``core_clk`` worst setup slack
     - -604 ps, before setup repair
     - +155.7 ps
     - +153.4 ps

The congestion summary of the top's global route at f09b348
(``build/dtb_top/logs/3_4_report.log``) puts what is left on the horizontal
layers of the bands, most of it on M4::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2             2021109        354085           17.52%             1 /  0 / 13
    M4             1949055        400725           20.56%             1 /  0 / 47
    M6             1252255        256826           20.51%             1 /  0 /  1
    Total         11777337       1450494           12.32%             3 /  0 / 61

The reports of the run before the fix are not among those in the build
folder, so its figures come from the notes taken at the time.

Not checked
-----------

* The worst south cut of 725 nets uses about 74% of the band's tracks, more
  than the 70% the band was sized for. 42 of the 61 overflowing tracks at
  f09b348 are in the south band and 19 in the north band.
* Detailed routing has not run, so it is not known whether the remaining
  overflow clears.
* The band cuts were not counted again at f09b348.
