metal-trial-1: IDCODE version bit set in metal alone
====================================================

The metal-only trial of the spare plan, on the final database of signoff-9 (commit 4f2fed2's
flow), run by hand with the steps of ``make metal-trial`` except the GDS stream:
``flow/metal_trial.tcl`` with ``TRIAL_BIT=28``, then ``flow/trial_config.py`` and
``signoff run build/metal_trial/trial.toml --only frozen``.

.. code-block:: text

   IDCODE bit 28: 1 loads moved from u_core.u_tap.u_version_bit_28.tie (sg13g2_tielo) to
   u_core.u_tap.u_version_bit_28.twin (sg13g2_tiehi) on net u_core.u_tap.u_version_bit_28.value_trial
   [INFO DRT-0199]   Number of violations = 0.
   PASS  frozen       6 of 6 items passed, 76 s
   base_layers 0 changes, placement 0 changes, ports 0 changes, pins 0 changes,
   pin_order 0 changes, outline 0 changes

The change moved the one load of the bit's tie (the capture gate of ``data_shift[28]``) to a new
net from the twin beside it, released and restored the pair's dont_touch, and rerouted four nets
incrementally. The database then holds the same 184,344 instances in the same places; the frozen
group's figures count one cell added and one removed, which is the tie and its twin trading the
driven net in the netlist comparison, since ``base_layers`` and ``placement`` find no change.
The version-tie check fails on the trial's database, as it must for a changed version
(``FAIL bit 28: u_core.u_tap.u_version_bit_28.twin drives 1, IDCODE_VALUE has 0``); the IDCODE
then reads 0x35424001.

The GDS of the trial was not streamed in this run, and the trial's timing, DRC and LVS were not
run; ``make signoff`` now ends with the whole ``make metal-trial``, which streams it.

On the same database ``make check-clock-headroom`` passed (2,168 leaves under 1,246 nets, at most
seven loads each), ``check_version_ties`` passed, and ``make gating-equiv`` proved 21,679 of
21,679 cells in 94 s.
