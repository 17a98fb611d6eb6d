# expect: spare_50_nor2/A is not on spare_50_tie_high
# expect: spare_50_oai21 stands at 21870 129870 R180, where the metal ECO found it at 21924 129870 R180
# expect: spare_50_flop_0 is PLACED, where the metal ECO found it FIXED
# expect: spare_50_aoi21 is AOI21x1_ASAP7_75t_R, where the metal ECO found AOI21xp5_ASAP7_75t_R
# expect: spare_50_xor2 is listed as used but is tied and open
# expect: listed spare spare_90_nand2 is not in the database
# the metal ECO's list with one used spare left out, one placed elsewhere,
# one of another status, one of another master, and two that it never used
/^spare_50_nor2 /d
s/^\(spare_50_oai21 [^ ]*\) 21870 /\1 21924 /
s/^\(spare_50_flop_0 .*\) PLACED$/\1 FIXED/
s/^spare_50_aoi21 AOI21x1_ASAP7_75t_R /spare_50_aoi21 AOI21xp5_ASAP7_75t_R /
$a\
spare_50_xor2 XOR2x1_ASAP7_75t_R 21708 129600 MY PLACED\
spare_90_nand2 NAND2x1_ASAP7_75t_R 0 0 R0 PLACED
