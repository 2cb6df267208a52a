# Scan capture mode

source flow/sdc/scan.sdc

# Scan enable
# sample_valid is the scan enable pad. It is left free here, so that its change between the last shift and the capture cycle, within the scan input budget of scan.sdc, is timed from the pad to every scan flop and clock gate.
