# Map 0 moved 20 um to the left, over its lane's top-edge pins.
read_db $::env(BAD_INPUT)
set map [[ord::get_db_block] findInst u_map_0.u_sram]
lassign [$map getLocation] x y
$map setPlacementStatus PLACED
$map setLocation [expr {$x - [ord::microns_to_dbu 20.0]}] $y
$map setPlacementStatus FIRM
write_db $::env(BAD_OUTPUT)
