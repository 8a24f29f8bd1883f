# SCAN CHAINS
# Stitched by location after the first placement, in bands of 20 rows.
stitch_scan_chains $scan_chains $synchronizer_first_stage [expr {20 * $row_height}]
