fold-1: release 1.2's function folded into the sources
======================================================

ECO 1's patches (``eco/design.patch``, ``model.patch``, ``rtl.patch``, ``tb.patch`` and
``xprop.patch`` as of 9fcf34f) were applied with ``patch -p1`` to the working tree at 210e483,
whose ``rtl/``, ``tb/``, ``model/``, ``tests/`` and ``design.json`` equal those of 9fcf34f
(``git diff --stat 9fcf34f 210e483`` lists none of them).

The result was compared with the patched copy that ``make eco1-src`` made in a clone checked out
at 9fcf34f (``build/eco1/src``):

.. code-block:: text

   diff -r rtl, tb, model, tests      equal (48 files)
   design.json                        equal once the copy's path prefix build/eco1/src/ is removed
   diff -r tb against the locked bench equal

The copy's ``design.json`` names its files under ``build/eco1/src/``, which is the only difference,
so the folded ``design.json`` names them under ``rtl/`` and ``tb/`` as before. The folded model's
own test (``python3 -B model/test_model.py``) passes 26 tests.

``signoff run signoff/tsi24.toml -j 4 --only lock,design,bench,mutants,coverage`` on the folded
sources: lock, design, bench (17 of 17) and coverage (lines 99.2%, branches 95.0% by the design's
own bench) passed. The runs of the bench took 64 s.
