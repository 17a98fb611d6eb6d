# expect: FAIL PHY slow model pins
# receive lane 2's valid pin left out of the PHY's abstract
/^ *PIN d2d_rx2_valid *$/,/^ *END d2d_rx2_valid *$/d
