# Chain 6 loses its scan input, which every cell it fed now reads as 0.
# expected: FAIL chain 6 is cut at net 1'b0
# expected: scan_out[6] delivers no scan input's pattern
# expected: SHIFT FAIL: 1 of 16 chains
s/(scan_in\[6\])/(1'b0)/g
