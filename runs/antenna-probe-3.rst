antenna-probe-3: the strict antenna probe by make, its gates matched to pins, and a diode trial
==============================================================================================

antenna-probe-1 and antenna-probe-2 ran the stricter variant of the kit's antenna deck by hand and
placed its gates by position only. Commit feb73be makes the probe a make target,
``make antenna-probe`` (``scripts/antenna_probe.mk``): it writes the variant from the kit's
``antenna.drc`` with the ``sed`` edit given in the sign-off command's notes on closing, runs it on
the streamed layout before fill (``finish/patched.gds``; fill and seal ring join no net), matches
every gate shape to its instance and pin with ``scripts/antenna_gates.py``, and fails if a gate's
cumulative ratio is over 220, the ratio that those notes allow to stand against the rule's 200.
The probe is not one of the kit's rules and not part of the sign-off command's verdict.

``scripts/antenna_gates.py`` finds the instance that holds a gate from the DEF's components, cuts
a window of that master's own GDS from the kit (400 um wide, from the pin edge to 200 um above the
gate), extracts poly, contacts, Metal1 to Metal4 and their vias flat with KLayout, and names the
pin whose Metal2 or Metal1 label lies on the gate's net. Before use it was tried on the kit's
``RM_IHPSG13_1P_64x64_c2_bm_bist``: from a poly shape on the nets of ``A_DIN[5]`` and
``A_ADDR[3]`` it named those pins, and from a point on no poly it named none. A marker whose
report gives no cumulative ratio, or a gate that it cannot match, makes it fail; the first
version read the ratios from the values' text, read none, and that rule was added.

Runs
----

Both at 4 KLayout threads, niced, beside the release-2 build (``--release`` sign-off run at 14
jobs), on 2026-12-22.

probe3, the layout of 41c9e95 as release-2 rebuilt it (``patched.gds`` SHA-256 fcded224bd6cfefc),
``make antenna-probe ANTENNA_DIR=... ANTENNA_GDS=... ANTENNA_DEF=...`` on copies of that run's
files: strict deck 1,313 s, 48 markers on 10 gate shapes, 5 gates, all matched:

.. list-table::
   :header-rows: 1

   * - ratio
     - instance
     - pin
     - first rule
   * - 277.6
     - ``u_core.u_dsk_store.u_dsk0.u_sram``
     - ``A_ADDR[7]``
     - Ant.b_Metal3
   * - 232.4
     - ``u_core.u_dsk_store.u_dsk1.u_sram``
     - ``B_ADDR[9]``
     - Ant.b_Metal4
   * - 226.3
     - ``u_core.u_dsk_store.u_dsk0.u_sram``
     - ``A_ADDR[4]``
     - Ant.b_Metal3
   * - 218.7
     - ``u_core.u_dsk_store.u_dsk2.u_sram``
     - ``B_ADDR[9]``
     - Ant.b_Metal3
   * - 202.2
     - ``u_core.u_slot_map.u_map0.u_sram``
     - ``A_DIN[41]``
     - Ant.b_Metal3

The ratios and positions equal antenna-probe-2's, so release-2 rebuilt signoff-7's routing. Verdict
as printed: ``antenna-probe: 5 gates over 200, 3 over 220``, exit 1, which is also the probe
seen to fail on a bad input. In each gate the cumulative ratio is mostly one layer's: for
``A_DIN[41]`` of ``u_map0``, 187.7 of its 202.2 is Metal3 that reaches the pin through Metal2
while the driver joins only through Metal4. The macros' LEF gives each input 0.20085 um2 of gate
area, and OpenROAD's ``check_antennas`` (sign-off's antenna group) passes the same nets.

probe4, a trial of the new stage ``eco_antenna`` (``flow/eco_antenna.tcl``) with 3 of the 5 gates
listed (``A_ADDR[7]`` and ``A_ADDR[4]`` of ``u_dsk0``, ``A_DIN[41]`` of ``u_map0``, matched from
probe-2's positions before probe3 had ended), on a copy of release-2's ``eco_scan_in`` database,
``FLOW_THREADS=4``: 3 diodes placed 4 to 15 um from their first position outside the 40 um halo,
3 nets routed again, 0 router violations, ``check_antennas`` 0; stage 492 s. Strict deck on its
``patched.gds`` (SHA-256 0b35b1d819fe19eb): 1,201 s, 18 markers on 4 shapes, 2 gates, the two not
listed, with the same ratios (232.4 and 218.7); no new gate. Verdict as printed:
``antenna-probe: 2 gates over 200, 1 over 220``.

The committed ``flow/antenna_gates.txt`` is probe3's output, all 5 gates. A release run of feb73be
builds the stage at 8 threads and runs the probe on its own layout (release-3).
