# Every load of the scan_en port is tied low, which the trace cannot see.
# expected: TRACE PASS
# expected: SHIFT FAIL: 16 of 16 chains
s/(scan_en)/(1'b0)/g
