# expect: FAIL lane table layout
# the lane table of another routed database
s/[0-9a-f]\{12\})/000000000000)/
