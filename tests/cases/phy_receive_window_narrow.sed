# expect: FAIL receive lane 0 hold at slow
# receive data changes 150 ps after the lane clock edge, not 400 ps
s/values ("400\.0")/values ("150.0")/
