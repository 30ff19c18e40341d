signoff-12: whole run of release 2.0 with the J1 check of every member (first attempt)
========================================================================================

A clean clone of commit 1321763 (the RTL of aba2224, with the J1 check of every member of a
running path, the spare budget of 15,000 um2 and the IDCODE version twins brought back beside
their ties after legalization), with ``build/`` linked to an empty folder under /var/cache, a copy
of the locked limits beside the checkout and an empty HOME: one
``make signoff FLOW_THREADS=10 THREADS=14 SIGNOFF_FLAGS=--record`` from 06:47 UTC. It was meant
to renew the ``tsi24`` rows of ``runs/signoff.csv``. It did not pass, and was stopped; its
records were not committed.

Flow
----

The GDS was written at 08:21:40. The stages' times in seconds:

.. code-block:: text

   synth 52, gpl 82, place 47, cts 144, route_global 223, route_detail 839, eco 922,
   eco_size 491, eco_shift 428, eco_setup 484, eco_setup_2 231, eco_scan_in 242,
   antenna probe 738, eco_antenna 395, finish 17

Placement gave 53.93 % utilization with the spares (``check_floorplan`` passes), and
``repair_design`` added 7,786 cells. The spare report at placement found six endpoints where a
spare costs more than their slack (least: ``u_ptr_gen.path_pointer[74]``, +0.334 ns of slack, its
nearest cluster 134 um away).

The flow's antenna probe on its own routing found six gates over a ratio of 200:

.. code-block:: text

   269.2  u_dsk0 B_ADDR[7]
   253.5  u_map1 A_ADDR[4]
   233.4  u_map0 A_ADDR[4]
   217.1  u_dsk2 A_ADDR[9]
   201.7  hold11081/A
   200.6  fanout8270/A

and ``eco_antenna`` put one diode beside each. Its stage report gave setup +0.234 ns at slow,
hold +0.041 ns at fast and +0.088 ns at slow.

Sign-off
--------

The sign-off command ran on that GDS from 08:21. Every group that had finished when the run was
stopped passed, except ``electrical``:

.. code-block:: text

   electrical: FAIL, 25 of 28 items
   slew at u_dsk2/A_ADDR[9], slow corner: 0.6019 ns against the macro's limit of 0.5952 ns,
     in func, scan_shift and mbist

The pin's net (``u_core.dsk_write_address[29]``) is driven by a scan flip-flop
(``sg13g2_sdfrbpq_1``) whose output also feeds the next flip-flop's SCD, and the diode that
``eco_antenna`` put beside the SRAM's pin added the load that took the slew 6.7 ps over the
limit. With ``electrical`` failed the run could not pass, so it was stopped at about 08:38, before
``drc`` and the groups after it had finished; their results are not known. No record row was
written into ``runs/signoff.csv``.

Fix
---

Commit 83dc35c: ``eco_antenna`` now takes the size-1 driver of each diode net to size 2 (a cell
marked do-not-touch is left as it is), leaves it free for the diodes' legalization, and routes its
nets again with the diode nets. The stage lists each resized driver in ``diodes.txt`` and prints
``diode net drivers resized: N``. The fix was first run in signoff-13 (:doc:`signoff-13`), which passed; a
resume of this build from ``eco_antenna`` with the fix was cut off when the machine stopped, and
gave no result.
