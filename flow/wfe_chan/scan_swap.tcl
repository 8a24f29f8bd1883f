# SCAN FLOPS
# Every plain flop becomes a scan flop with its enable on scan_en. The scan
# inputs stay open until placement stitches the chains by location.
swap_scan_flops $scan_flop_map $scan_enable_port
