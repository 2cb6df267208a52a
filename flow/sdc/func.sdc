# Functional mode

source flow/sdc/mission.sdc

# Hold the BIST mode register low
# Functional traffic reaches the macros only while the sequencer is idle.
set_case_analysis 0 $bist_mode
