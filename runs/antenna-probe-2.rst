antenna-probe-2: the antenna probe of antenna-probe-1 on the clock-gated design's GDS
=====================================================================================

The two decks of runs/antenna-probe-1.rst, the kit's ``antenna.drc`` and the stricter variant
made from it by the ``sed`` edit given there, were run with KLayout at 4 threads (niced, beside a
CI trial) on the GDS of the drc8 run (runs/signoff-6.rst): signoff-7's layout with the four
TopMetal2 pockets filled, commit 116224a, ``build/flow/finish/tsi24.gds`` whose SHA-256 starts
4f761777f3d84f2e.

Results
-------

- Kit deck: 0 markers, 1,777 s.
- Stricter variant: 1,646 s, 48 markers on 10 gate shapes, which are 5 gates (two shapes each),
  all under Ant.b (cumulative ratio without a diode, limit 200) from Metal3 up to TopMetal2. The
  largest cumulative ratio of each gate, by the lower left corner of its first shape:

.. list-table::
   :header-rows: 1

   * - ratio
     - gate at (um)
   * - 277.6
     - 1,046.4, 1,614.7
   * - 232.4
     - 1,778, 1,608
   * - 226.3
     - 1,022.5, 1,612.7
   * - 218.7
     - 993, 1,212
   * - 202.2
     - 1,088.1, 2,341.3

The figures were read from the report's values (``sum_m1_m3`` and the later sums) by a short
script, which was not committed. The gates were not matched to instances in the database this
time, so whether they lie inside the macros, as seven of the nine of antenna-probe-1 did, is not
known. Against antenna-probe-1 (9 gates over 200, worst 266.5), there are fewer gates over the
limit, but the worst is higher, and three of the five stand above the ratio of 220 that the
sign-off command's notes allow to stand. Sign-off's antenna group (``check_antennas`` on the
routed database) passed in signoff-6 and signoff-7.
