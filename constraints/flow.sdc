# SCAN CONTROLS
# Placement and repair see scan_en and scan_mode free, so that the shift paths (Q to SI) get hold repair.
unset_case_analysis [get_ports {scan_mode scan_en}]

# Shift runs at 10 ns, so paths from the scan controls need hold repair only.
set_false_path -setup -from [get_ports {scan_en scan_mode}]
