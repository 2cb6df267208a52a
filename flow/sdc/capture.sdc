# Scan capture mode

source flow/sdc/scan.sdc

# Hold scan enable low
# sample_valid is the scan enable pad, and it stays low for the capture cycles.
set_case_analysis 0 [get_ports sample_valid]
