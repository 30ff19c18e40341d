synth-1: first synthesis and the group context count
=====================================================

The integrated RTL was synthesized with ``make synth`` (Yosys, slow Liberty, ABC with the
team's script) at commit c4449c4. ``build/flow/synth/cells.rpt``::

   group_contexts 8
   logic_cells 45258
   buffers 13062
   ties 2

The count has 8,496 flip-flops. The largest modules are ``grp_align`` (7.1k cells), ``spi_regs``
(5.4k), ``dsk_read`` (4.6k) and ``ptr_gen`` (4.5k). The same RTL with ``GROUP_CONTEXTS=4``
(``make synth GROUP_CONTEXTS=4 FLOW_BUILD=build/gc4``) gave 45,397 logic cells, so the parameter
does not move the size: the alignment state is kept per head slot (24 entries), and the group
contexts only gate provisioning and alarms.

.. list-table::
   :header-rows: 1

   * - GROUP_CONTEXTS
     - logic cells
   * - 8
     - 45,258
   * - 4
     - 45,397

``GROUP_CONTEXTS`` stays at 8, the nearer of the two to 31,000 cells. The design is 46% above the
planned 31,000 cells and below the 62,000-cell ceiling. The core was sized from this count at
53% utilization (``flow/settings.tcl``).
