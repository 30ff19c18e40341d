reset-latency-1: egress start after rst_n and after DATAPATH_RESET
=================================================================

The interface's Resets table gives the time from the release of ``rst_n``, and from the SPI write
that clears DATAPATH_RESET, to row 0 word 0 on the egress bus. Both were measured in RTL
simulation at commit 279d045 (Verilator 5.046, core period 9.645 ns). The measuring task
(``reset-latency-1/measure_latency.sv``) took the place of the tests in a copy of
``tests/extra/tsi24_extra_tb.sv`` and was not added to the bench. The egress is idle (all zero)
during either reset, so the first non-zero ``egr_data`` is row 0 word 0 (A1 bytes).

``rst_n`` was released at six offsets after a rising ``core_clk`` (0.3 to 9.3 ns)::

   LAT rst_n offset 0.3 ns: egress leaves idle after 11 core edges
   LAT rst_n offset 9.3 ns: egress leaves idle after 11 core edges

All six gave the 11th rising edge, which lies 10.0 to 11.0 core periods after the release. The
reset synchroniser's first stage can take one edge more when the release meets an edge, so the
interface gives 10 to 12 core cycles.

DATAPATH_RESET was cleared six times, the SPI frames falling at different phases of ``core_clk``::

   LAT datapath reset: egress leaves idle 136.13 ns = 14.11 core periods after the 24th rising spi_sck
   LAT datapath reset: egress leaves idle 141.28 ns = 14.65 core periods after the 24th rising spi_sck

The 15th rising edge after the 24th rising ``spi_sck`` sends the word, 14 to 15 periods after
it, and one more edge for the ``spi_sck`` synchroniser gives the interface's 14 to 16 core cycles.
The output pads' delay is not included. No gate-level or post-layout simulation was run.
