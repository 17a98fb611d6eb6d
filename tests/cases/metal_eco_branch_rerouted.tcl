# expect: net _016637_ lost its shape
# The wire of a net that only gains a pin (the error flag's QN) is taken off
# before routing, so the router draws the net again whole instead of adding
# a branch.
odb::dbWire_destroy [[$block findNet _016637_] getWire]
