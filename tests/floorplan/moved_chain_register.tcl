read_db $::env(CHECK_DB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] .. .. flow chain_edge.tcl]

# the registers of chain_in_slot[1] move 40 um south, away from the north edge
lassign [chain_edge_cells [$block findBTerm {chain_in_slot[1]}]] cells registers
foreach inst $registers {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y - [ord::microns_to_dbu 40]}]
}

write_db $::env(BAD_DB)
