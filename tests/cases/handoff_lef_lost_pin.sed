# expect: FAIL abstract pins
# transmit lane 1's valid pin left out of the abstract
/^  PIN d2d_tx1_valid$/,/^  END d2d_tx1_valid$/d
