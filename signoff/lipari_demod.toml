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

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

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
