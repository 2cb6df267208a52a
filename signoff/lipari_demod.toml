include = "signoff/lipari_demod.limits.toml"
design = "design.json"
patience = 4

# Power case
# The slot-end peak by default. The memory BIST case runs with -D power_case=mbist -D power_from=mbist_start_ns -D power_to=mbist_end_ns.
[vars]
power_case = "workload"
power_from = "drain_start_ns"
power_to = "drain_end_ns"

[files]
synth = "build/flow/synth/1_synth.v"
odb = "build/flow/final/final.odb"
gds = "build/flow/final/final.gds"

# Layout decks
# The kit's extra rules are left out, as a release of this size leaves them out, because one of their runs took four hours on this die. They ran in full on the first routed pass and found only the slit rule on the 60 um supply pad straps, which are now split below 30 um.
[decks]
extra_rules = false

# Pad cells' Liberty beside the kit's standard cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/sram_models.sv"]

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/mbist.sdc"]

[power]
workload = "test=$power_case"
# The slot-end peak: both lanes on 16QAM and both ports at full rate, from the strobe to the last word. The BIST case: the March run on all twelve macros.
from_ns = "$power_from"
to_ns = "$power_to"

# Scan insertion
# Scan flops, chain wiring, the scan-in gates and the scan-out muxes come after synthesis. test_mode held low is the functional mode, in which the chains are cut off and every soft_data pad takes its functional driver.
[[inserted]]
hold = { test_mode = 0 }
ports = []
stage = "layout"
reason = "scan is stitched after placement"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the sample tree to the core tree, transparent only while the launching clock is low"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_banks.g_bank[*].u_collar.fail", "u_core.u_banks.g_pilot[*].u_collar.fail", "u_core.u_capture.u_fifo.write_*", "u_core.u_test.u_mbist_sequencer.bist_active", "u_core.u_test.u_mbist_sequencer.done", "u_core.u_test.u_tap_controller.test_logic_reset", "u_core.u_test.u_tap_registers.start_toggle"]
reason = "two-stage synchronizers: the sample FIFO's Gray write pointer into core_clk (its top bit equals the binary count's top bit, and synthesis keeps one register for both, named write_binary[2] or write_gray[2] from one run to the next, so the entry takes every write_ register that crosses), the TAP reset and the MBIST start toggle into core_clk, and the quasi-static BIST status into jtag_tck"

[[crossing]]
scheme = "other"
from = ["u_core.u_test.u_tap_controller.test_logic_reset", "u_core.u_test.u_tap_registers.start_toggle"]
modes = ["capture"]
reason = "capture leaves the scan enable free so that its change is timed, so the first stages of the TAP reset and MBIST start synchronizers also reach the next cell of their chain through its scan input; while the scan enable is high the first stage itself takes its own scan input and nothing from the TCK domain, and through a scan test jtag_tck is held low with the TAP in Test-Logic-Reset, so both sources are constant (test description, Setup); func, mbist and shift judge these synchronizers in full"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_core_reset.u_sync.u_stage1", "u_core.u_core_reset.u_sync.u_stage2"]
modes = ["func", "mbist"]
reason = "rst_n is asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core.u_core_reset.u_sync.u_stage2"]
to = ["u_core.u_sample_reset.u_sync.u_stage1", "u_core.u_sample_reset.u_sync.u_stage2"]
reason = "the core domain's synchronized reset is released into the sample domain through the sample reset synchronizer, so the sample port opens only after the core has left reset"

[[crossing]]
scheme = "other"
from = ["u_core.u_core_reset.u_sync.u_stage2"]
to = ["u_core.u_test.u_tap_registers.start_toggle"]
reason = "the core reset clears the MBIST start toggle asynchronously; the toggle's next state equals its state except at an Update-DR with the start bit, so its release on a TCK edge cannot change it"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_capture.u_fifo.g_entry[*].stored"]
to = ["u_core.u_capture.u_fifo.read_word"]
reason = "FIFO words, read on core_clk only after the synchronized Gray write pointer shows them written"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n", "rst_n"]
modes = ["capture"]
reason = "test mode bypasses the reset synchronizers so that the tester drives the resets, which stay inactive through shift and capture"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "IEEE 1149.1 TRST*, asserted asynchronously and released with TMS high, so the TAP stays in Test-Logic-Reset; the start synchronizer that it also clears holds no request then"

# Board load on the pads
[[timing.macro_pin]]
name = ["u_pad_soft_*.u_pad/pad", "u_pad_jtag_tdo.u_pad/pad"]
reason = "the 10 pF board load on the output pads' outside pins is inside their delay tables, which reach 15 pF, and 4.8 times their Liberty limit at the slow corner (2.095 pF)"
