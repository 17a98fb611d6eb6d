# expect: FAIL spare mix
# one island without its XOR2
odb::dbInst_destroy [[ord::get_db_block] findInst spare_5_xor2]
