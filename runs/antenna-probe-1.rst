antenna-probe-1: the kit's antenna deck and a stricter variant on the final GDS
================================================================================

Sign-off's antenna group judges the routed database with OpenROAD's ``check_antennas``, which
reads each pin's gate and diffusion area from the LEF. It does not run the kit's KLayout antenna
deck on the GDS. This probe ran that deck, and a stricter variant of it, on the final GDS of
signoff-5 (layout of commit d206025, ``build/flow/finish/tsi24.gds``), whose placement and routing
the release run rebuilt unchanged (runs/release-1.rst). It is a probe, run by hand, not a make
target and not part of any sign-off verdict.

Commands
--------

Both ran with KLayout 4 threads, niced beside the release run, on 2026-12-21::

   D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
   klayout -b -r $D/antenna.drc -rd input=tsi24.gds -rd topcell=tsi24 -rd report=kit.lyrdb -rd threads=4

   sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
       -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
   klayout -b -r strict.drc -rd input=tsi24.gds -rd topcell=tsi24 -rd report=antenna.lyrdb -rd threads=4

The kit's deck decides per net whether a protection diode is present once every layer is joined,
so it credits a diode that only a higher metal connects. The variant, whose ``sed`` edit is the
one given in the sign-off command's notes on closing (``signoff help closing``), credits a diode
on a layer only if the layers up to that one already join it, and judges every other net against
the limit without a diode (Ant.b, 200). The variant is stricter than the kit's rules and is not
one of them.

Results
-------

- Kit deck: 0 markers, 2,842 s.
- Stricter variant: 2,827 s, 90 markers on 19 gate shapes, which are 9 gates, all under Ant.b
  (cumulative ratio without a diode, limit 200) from Metal3 or Metal4 up to TopMetal2:

.. list-table::
   :header-rows: 1

   * - ratio
     - gate at (um)
     - instance, and the pin or net
   * - 266.5
     - 1,788.4, 1,616.2
     - ``u_core.u_dsk_store.u_dsk1.u_sram``, inside the macro, nearest pin ``B_ADDR[2]``
   * - 233.6
     - 947.7, 2,383.7
     - ``u_core.u_slot_map.u_map0.u_sram``, inside the macro, nearest pin ``A_CLK``
   * - 207.8
     - 1,882.3, 2,379.8
     - ``u_core.u_slot_map.u_map1.u_sram``, inside the macro, nearest pin ``A_CLK``
   * - 203.8
     - 1,713.8, 2,236.9
     - ``hold38688`` (``sg13g2_dlygate4sd3_1``), its input
   * - 203.5
     - 1,163.2, 2,356.7
     - ``u_core.u_slot_map.u_map0.u_sram``, nearest pin ``A_DIN[47]``
   * - 201.2
     - 1,275.6, 2,356.7
     - ``u_core.u_slot_map.u_map0.u_sram``, nearest pin ``A_DIN[57]``
   * - 200.8
     - 1,264.4, 2,358.5
     - ``u_core.u_slot_map.u_map0.u_sram``, nearest pin ``A_DIN[56]``
   * - 200.1
     - 1,064.0, 2,284.0
     - ``wire34734`` (``sg13g2_buf_4``), its input
   * - 200.0
     - 1,028.4, 2,356.7
     - ``u_core.u_slot_map.u_map0.u_sram``, nearest pin ``A_DIN[35]``

The instance of each gate was found by position in the final database. For the seven gates inside
a macro, the pin is only the nearest pin along the macro's pin edge by x position (0.1 to 0.4 um
away); the macro's internal wiring from pin to gate was not traced.

Reading
-------

The kit's own antenna deck passes the GDS. Of the stricter variant's findings, the sign-off
command's notes say that a ratio up to 220, against the limit of 200, may stand. Two gates are
above that: 266.5 at
an address input of the deskew macro ``u_dsk1`` and 233.6 at the clock input of the slot-map macro
``u_map0``. The other seven are between 200.0 and 207.8.

Release 1.0 is not changed for this. A later layout would put an ``sg13g2_antennanp`` beside the
macros' inputs before global routing, as the sign-off notes suggest for blocks whose abstract has
no antenna values (the kit's SRAM LEFs do carry antenna values, which ``check_antennas`` used), and
run this probe again. The finding is listed among the weaknesses in the README and among the known
limits in the integration notes.
