# Memory BIST mode

source flow/sdc/mission.sdc

# Hold the BIST mode register high
# The sequencer owns every macro port while the register is set.
set_case_analysis 1 $bist_mode
