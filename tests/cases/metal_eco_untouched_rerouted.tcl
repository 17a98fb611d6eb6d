# expect: net _021768_ changed, though the ECO did not touch it
# The wire of the cancel decision's net, which the ECO leaves as it is, is
# taken off before routing, so the router draws it again.
odb::dbWire_destroy [[$block findNet _021768_] getWire]
