include = "signoff/tsi24.limits.toml"
design = "design.json"

# The 2.8 mm die takes the decks well past their default time-outs.
patience = 3

[files]
synth = "build/flow/synth/tsi24.v"
odb = "build/flow/finish/tsi24.odb"
gds = "build/flow/finish/tsi24.gds"

# The extra bench drives the cases that the locked bench leaves out: low above high, a
# realignment ahead of row 3 in a justification frame, a path that waits beside paths that can
# never align, a slot leaving LOP on the third NEW frame after an INVALID run, groups at both ends
# of the skew limits, the TAP left in a test state across rst_n with trst_n high and tck idle,
# slots enabled onto paths that ran unseen, group contexts taken out of use at a swap, the stop
# of every member on a J1 mismatch, and J1 flags out of place on members that no slot shows, moved
# earlier or later, beside upstream justifications of such a member and a decrement from pointer 0.
[[extra_bench]]
top = "tsi24_extra_tb"
files = ["tb/tsi24_tb_pkg.sv", "tb/fabric_source.sv", "tb/egress_monitor.sv", "tb/spi_master.sv",
         "tb/tap_driver.sv", "tests/extra/tsi24_extra_tb.sv"]
plusargs = ["+test=justification", "+test=waiting", "+test=lop_exit", "+test=skew_limit",
            "+test=tap_powerup", "+test=late_enable", "+test=unprovision", "+test=stop_timing",
            "+test=hidden_member", "+test=hidden_single", "+test=hidden_moves"]

# pad views beside the kit's cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# macros, with the kit's views at every corner and the testbench's models
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

# scan shift budgets at the pins, 40% of the 50 ns tester period
[[timing.port]]
name = ["ing_data*", "ing_j0j1", "ing_par", "spi_sck", "spi_cs_n", "spi_mosi"]
modes = ["scan_shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["egr_clk", "egr_data*", "egr_spe", "egr_j0j1", "egr_par", "spi_miso"]
modes = ["scan_shift"]
output_ns = [0.0, 20.0]

# The output pads drive the 5 pF board load, above their Liberty limit of
# about 2.2 pF, though their delay tables reach 30 pF.
[[timing.macro_pin]]
name = ["u_pad_egr_*/pad", "u_pad_spi_miso/pad", "u_pad_tdo/pad"]
reason = "output pads drive the 5 pF board load, which their delay tables cover"

# crossings, ingress to core
[[crossing]]
scheme = "synchroniser"
from = ["*u_sync_pointer.d"]
reason = "Gray-coded write pointers (synthesis names their registers after the synchroniser input), one bit changes per byte written"

[[crossing]]
scheme = "synchroniser"
from = ["*j1_toggle"]
reason = "J1 address toggles, flipped at most once a frame"

[[crossing]]
scheme = "qualified"
from = ["*j1_address"]
reason = "J1 addresses held for a frame and sampled when the synchronised toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["*slot_absent", "*slot_ais", "*slot_lop", "*slot_ci", "*ingress_in_frame"]
reason = "ingress state bits, each static for a frame and synchronised per bit"

[[crossing]]
scheme = "synchroniser"
from = ["*ingress_active"]
reason = "ingress reset state, low while the ingress domain is held in reset"

[[crossing]]
scheme = "synchroniser"
from = ["*increment_toggle", "*decrement_toggle", "*parity_error_toggle", "*lof_toggle"]
reason = "ingress event toggles for the SPI counters, one flip per event"

[[crossing]]
scheme = "synchroniser"
from = ["*writer_stopped"]
reason = "MBIST writer stop acknowledge, a level held until rst_n"

# crossings, core to ingress
[[crossing]]
scheme = "synchroniser"
from = ["*ingress_soft_reset"]
reason = "CONTROL INGRESS_RESET, a level synchronised into the ingress reset"

[[crossing]]
scheme = "synchroniser"
from = ["*datapath_hold"]
reason = "MBIST writer stop request, the same register as the datapath hold, a level held until rst_n"

# crossings, tap and core
[[crossing]]
scheme = "synchroniser"
from = ["*mbist_request"]
reason = "TAP MBIST start request, held until the core acknowledges it"

[[crossing]]
scheme = "qualified"
from = ["*mbist_algorithm"]
reason = "algorithm field held by the TAP while its request is up"

[[crossing]]
scheme = "synchroniser"
from = ["*mbist_acknowledge", "*mbist_done"]
reason = "MBIST acknowledge and done levels back to the TAP"

[[crossing]]
scheme = "qualified"
from = ["*mbist_pass", "*mbist_fail"]
reason = "MBIST status, stable once done is set and read only after the synchronised done"

# inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "chip reset, released through a reset synchroniser in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["spi_sck", "spi_cs_n", "spi_mosi"]
reason = "SPI pins sampled by core_clk through two stages"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "TAP reset, applied to the TAP registers directly and released while tck is idle"

# scan
[[inserted]]
hold = { "sg13g2_sdf*/SCE" = 0, "*u_scan_out_mux*/A1" = 0 }
stage = "layout"
reason = "scan flops replace the functional ones after the floorplan, and each chain end is wired to its output mux"

# release 1.1: virus power, release 1.0 at 126.11 mW, 85 mW aimed for
[[goal]]
figure = "power_mw"
max = 100.0
