# Scan shift mode

source flow/sdc/scan.sdc

# Hold scan enable high
# sample_valid is the scan enable pad, and it stays high for a whole shift.
set_case_analysis 1 [get_ports sample_valid]
