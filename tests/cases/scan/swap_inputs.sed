# Scan inputs 3 and 7 trade places wherever the netlist connects them.
# expected: FAIL chain 3 starts at scan_in[7]
# expected: scan_out[3] delivers the pattern of scan_in[7]
# expected: scan_out[7] delivers the pattern of scan_in[3]
# expected: SHIFT FAIL: 2 of 16 chains
s/scan_in\[3\]/scan_in_swapped/g
s/scan_in\[7\]/scan_in[3]/g
s/scan_in_swapped/scan_in[7]/g
