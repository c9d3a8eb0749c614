# SCAN CHAINS
# Chains are stitched by location once the cells have their global places.
source $::env(SCAN_STITCH_TCL)

# Cells that stitching adds take their supplies here.
global_connect
estimate_parasitics -placement
