release-6: sign-off of release 2.0 with the release bars
=========================================================

The layout is signoff-13's (:doc:`signoff-13`): one ``make signoff FLOW_THREADS=10 THREADS=14
SIGNOFF_FLAGS=--record`` from a clean clone of 83dc35c, in which the sign-off command passed every
group and every later part of ``make signoff`` passed on the same build. Its ``tsi24`` rows of
``runs/signoff.csv`` were committed in 45f66be.

A clean clone of 0caf69f, with a copy of the locked limits beside it, an empty HOME and ``build/``
linked to signoff-13's build folder, then ran the sign-off command alone with the release bars:

.. code-block:: text

   signoff run signoff/tsi24.toml -j 14 --release --out build/signoff/release

from 12:19 to 12:54 UTC (34:57 of wall time). Between 83dc35c and 0caf69f no file under
``rtl/``, ``flow/``, ``constraints/``, ``tb/``, ``scripts/``, nor ``design.json`` or the
``Makefile``, changed (``git diff --stat`` printed nothing). The configuration of 0caf69f adds the
extra-bench run ``hidden_moves`` (runs/j1-check-2.rst), which the bench, coverage and mutant
groups therefore ran. A CI trial of 830903d (``.ci/run`` on a clean clone, empty HOME, beside
this run) passed in 1,950 s.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS tsi24: 30 passed; not applicable: frozen, rebuilt, levels, faults

``not_run`` is empty and ``release`` is true in ``report.json``. The record group compared its 19
figures with signoff-13's rows and passed them all. DRC ran the 591 rules of a release of over
10,000 cells and density (1,846 s); the kit's extra rules were left out by the command, and ran
clean on the same GDS in signoff-13.

.. code-block:: text

   setup at slow +0.234 ns, hold at fast +0.058 ns (all modes as in signoff-13)
   virus power 73.07 mW, static IR 3.76 mV on VDD (0.31 %)
   43,990 logic cells, 8,913 registers
   mutants 90.0 % (27 of 30; survivors 15, 23, 30), control 90.0 % (18 of 20; survivors 101, 106),
     both by the design's own bench alone, which binds at a release
   lines 99.24 %, branches 95.09 %; bench RTL runs 83 s together
   bench 17 of 17, gatesim 24 of 24, LVS 24 of 24, electrical 28 of 28

What this run is not
--------------------

It is not one ``make signoff SIGNOFF_FLAGS=--release`` from a single clean clone: the layout and
the project's own scripts come from signoff-13's build of 83dc35c, and only the sign-off command
ran again, from 0caf69f. No flow input differs between the two commits, and signoff-11's pair of
clean builds was equal byte for byte through ``finish`` at a fixed thread count, but a rebuild at
0caf69f was not made here. ``make signoff FLOW_THREADS=10 THREADS=14 SIGNOFF_FLAGS=--release`` at
0caf69f or later repeats the whole release.
