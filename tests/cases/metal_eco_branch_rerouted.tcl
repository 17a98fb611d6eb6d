# expect: net net5647 lost its shape
# The wire of a net that only gains a pin is taken off before routing, so
# the router draws the net again whole instead of adding a branch.
odb::dbWire_destroy [[$block findNet net5647] getWire]
