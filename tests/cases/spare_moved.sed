# spare_17_nand2x1_5 moved to another place
/^ *- spare_17_nand2x1_5 /s/+ \(FIRM\|FIXED\) ( [0-9]* [0-9]* )/+ \1 ( 100008 21870 )/
