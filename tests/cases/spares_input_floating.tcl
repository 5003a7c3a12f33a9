# Spare input left floating: input B of the first NAND2 of group g05. The NAND2 leaves dont_touch for the edit
# alone.
set block [ord::get_db_block]
set inst [$block findInst spare_g05_nand2_0]
$inst setDoNotTouch 0
[$inst findITerm B] disconnect
$inst setDoNotTouch 1
