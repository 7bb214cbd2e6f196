011: layout geometry read from the design
=========================================

Several figures that the design itself holds were typed into the flow: the SRAM's size in the
partition floorplan and the floorplan check, the partition's outline and the row's west end in
the top's settings, the centre of the M7 pair over the partition's west SRAM column, and the 432
IR feed points of the top's two sign-off configurations. A new partition outline would have left
them all behind. The flow now reads them as follows.

* The SRAM's width and height come from the master ``fakeregfile_64x64`` in the database.
* The partition's width and height come from the SIZE of ``dtb_thread`` in its abstract, the LEF
  that the top reads. The row's west end is the centred row rounded down to 0.144 um.
* The M7 pair centre follows from the partition's core margin and the SRAM's width. The pair over
  the west column and the pair five M7 pitches on stand equally far outside the two column
  middles (1.012 um).
* ``scripts/feed_points.py`` writes the feed points from the top's M9 straps and the pad model
  into ``signoff/dtb_top.feeds.toml``, which both top configurations include.

The floorplans log what they read::

    srams: fakeregfile_64x64 8.360 x 28.000 um, columns from x 0.432 and 48.448
    power: M7 pair centred 1.012 um west of the west SRAM column's middle

The top's own pin spans (``pin_span_north`` and ``pin_span_south``, 110 um) stay typed. They
set the spacing of the top's ports over the decode and return registers (about 0.2 um a port),
and no rule from the partition's outline or pins gives them.

Layouts
-------

Both levels were rebuilt at commit ``fc31b5c`` with ``make final-dtb_thread`` and ``make
final-dtb_top`` at ``LAYOUT_THREADS=3``, in a build folder copied from the release build of main,
and the late change with ``make eco eco-views``. Each file was compared byte for byte with the release build.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - File
     - SHA-256 (first 12)
     - Against the release build
   * - ``dtb_thread/6_final.def``
     - ``051f79648054``
     - equal
   * - ``dtb_thread/6_final.gds``
     - ``ec8b0cd864a9``
     - equal
   * - ``dtb_thread/views/dtb_thread.lef`` and the three Liberty views
     -
     - equal
   * - ``dtb_top/6_final.def``
     - ``24b890459fb9``
     - equal
   * - ``dtb_top/6_final.gds``
     - ``90617d6f4540``
     - equal
   * - ``eco/dtb_thread/6_final.def``
     - ``e275a56a0957``
     - equal
   * - ``eco/dtb_thread/6_final.gds``
     - ``6211ea061410``
     - equal
   * - ``eco/dtb_top/6_final.gds``
     - ``de6f4f5f2476``
     - equal
   * - LEF and Liberty views of both changed levels
     -
     - equal

Both GDS files were streamed again from their DEF before the comparison. The floorplan checks
of both placed levels pass, and ``make check-floorplan-case`` still rejects its bad case.

Feed points
-----------

The hand list and the generated one hold 216 points a rail in the same order, and 396 of the 432
are equal. Two rows moved.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Points
     - Hand list (um)
     - Generated (um)
     - Count
   * - Lowest point of each pad in the VDD row at y = 20 um
     - y = 12.28
     - y = 12.00
     - 18
   * - Highest point of each pad in the VSS row at y = 160 um
     - y = 163.88
     - y = 168.00
     - 18

The hand list stopped these points at strap ends that the present grid does not have. Its M9
straps run from 7.08 to 179.08 um for VDD and from 2.08 to 174.08 um for VSS, so both pads lie
wholly over their straps and their own ends count. At commit ``4a2b368``, ``make
check-feed-points`` compared the committed list with the rebuilt top's DEF::

    feed_points: signoff/dtb_top.feeds.toml equals the list of build/dtb_top/6_final.def (VDD 216, VSS 216 points)

``make check-feed-points-case`` (in CI) fails a list with one point moved and a strip with a
missing and a bent VDD or VSS strap.

The top's power and IR checks were run on the generated list, on the rebuilt top, as
``signoff run signoff/dtb_top.toml --only power,ir -j 3`` (33 minutes in all). The power is
the same, 402.63 mW, and the worst drop rises by 0.002 mV on VDD and 0.006 mV on VSS, at the
same places::

    PASS  ir           2 of 2 items passed, 1988 s
        note: static, with ideal supplies: VDD at the 216 points of power.sources; VSS at the 216 points of power.sources

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Rail
     - Hand list (runs 009 and 010)
     - Generated list
   * - VDD
     - 1.3819%, 9.67 mV at ``u_thread_4`` (393.372, 92.157)
     - 1.3821%, 9.67 mV at ``u_thread_4`` (393.372, 92.157)
   * - VSS
     - 1.2691%, 8.88 mV at ``u_thread_5`` (453.42, 91.773)
     - 1.2699%, 8.89 mV at ``u_thread_5`` (453.42, 91.773)

Both stay well inside the top's share of 2.2%, and with the partition's 0.68% and 0.67% the two
levels still add up to 2.06% and 1.94%.

Not run or open
---------------

* The IR check of the changed top (``dtb_top.eco``) was not run on the generated list, nor any
  whole sign-off run. ``runs/signoff.csv`` and the README keep the figures of run 009.
* CI cannot compare the feed points, since it builds no top layout. ``make signoff`` does, beside
  the equivalence proofs.
* ``make ci`` was not run whole. Of its steps, ``check-floorplan-dtb_thread``,
  ``check-floorplan-case`` and ``check-feed-points-case`` were run, and the lock check and
  ``signoff validate`` passed on the changed top configurations.
* The floorplan checks were first run with the default of four layout threads, which placed both
  levels again at that count. The placed DEFs came out the same, and the layouts were then
  brought back to three threads before the comparison above.
