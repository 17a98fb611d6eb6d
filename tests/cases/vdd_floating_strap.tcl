# a piece of VDD strap on M3 that nothing joins to the grid
set block [ord::get_db_block]
set net [$block findNet VDD]
set wire [odb::dbSWire_create $net ROUTED]
set layer [[ord::get_db_tech] findLayer M3]
odb::dbSBox_create $wire $layer 20000 40000 20072 46000 STRIPE
