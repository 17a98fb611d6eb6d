# expect: spare_40_nand2/A is not on spare_40_tie_high
# expect: spare_40_oai21 stands at 66528 92880 R0, where the metal ECO found it at 66582 92880 R0
# expect: spare_40_inv_x1 is PLACED, where the metal ECO found it FIXED
# expect: spare_35_tie_low is TIELOx1_ASAP7_75t_R, where the metal ECO found TIELOx1_ASAP7_75t_L
# expect: spare_40_xor2 is listed as used but is tied and open
# expect: listed spare spare_90_nand2 is not in the database
# the metal ECO's list with one used spare left out, one placed elsewhere,
# one of another status, one of another master, and two that it never used
/^spare_40_nand2 /d
s/^\(spare_40_oai21 [^ ]*\) 66528 /\1 66582 /
s/^\(spare_40_inv_x1 .*\) PLACED$/\1 FIXED/
s/^spare_35_tie_low TIELOx1_ASAP7_75t_R /spare_35_tie_low TIELOx1_ASAP7_75t_L /
$a\
spare_40_xor2 XOR2x1_ASAP7_75t_R 67014 93420 R0 PLACED\
spare_90_nand2 NAND2x1_ASAP7_75t_R 0 0 R0 PLACED
