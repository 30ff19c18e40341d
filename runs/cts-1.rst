cts-1: the crossing bound caught the scan inputs
================================================

After the clock tree and global route (commit 40ace78), ``func`` setup at the slow corner read
-9.225 ns with a TNS of -155 ns, all in the ``path delay`` group::

   Startpoint: ing_data[7] (input port clocked by ing_clk)
   Endpoint: u_core.u_spi_regs.decrement_count[44]$_DFFE_PN0P_
   ...
   12.500   12.500 v input external delay
    ...
   18.379 v u_core.u_spi_regs.decrement_count[44]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)
   -9.225   slack (VIOLATED)

``ing_data[7]`` is the scan input of chain 7, whose head is a ``core_clk`` register. The crossing
bound (``set_max_delay 9.645`` from ``ing_clk`` to ``core_clk``) counts the input port as an
``ing_clk`` startpoint, and the kit's scan flop checks ``SCD`` with no condition on ``SCE``, so the
bound applied to a pin that the functional mode never selects. Hold repair for ``scan_shift`` had
also put four delay cells on each such path.

Fix (commit 8702e63): ``func`` and ``mbist`` exclude paths from the ingress pads to ``core_clk``.
The pads reach ``core_clk`` registers only at chain heads, and the scan enable is held low in
those modes through ``test_mode``. The ``scan_shift`` mode keeps its own port budgets on them.

.. list-table::
   :header-rows: 1

   * - run
     - func WNS (ns)
     - func TNS (ns)
   * - cts-1
     - -9.225
     - -155.2
   * - cts-2 (same database, new SDC)
     - +0.090
     - 0

The cts-2 figures come from a timing session on the global-route database with placement
estimates, not extracted parasitics.
