# deliberate fault for eco-load-reset-bad: a resized and a moved cell of
# cluster c00, which a change on the metal layers must refuse
set block [ord::get_db_block]
set resized [$block findInst spare_c00_buf_1_0]
$resized setDoNotTouch 0
$resized swapMaster [[ord::get_db] findMaster sg13g2_buf_2]
set moved [$block findInst spare_c00_nor2_1_0]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 480}] $y
