# Top resizing, after

# Hold scan_mode at 0 again for the rest of this step's reports
set_case_analysis 0 [get_ports scan_mode]
