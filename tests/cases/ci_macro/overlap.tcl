# Second payload macro pushed 2 um into the first
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend memories $inst
  }
}
set memories [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $memories]
set moved [lindex $memories 1]
lassign [[lindex $memories 0] getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 2 * [[ord::get_db_block] getDbUnitsPerMicron]}] $y
$moved setPlacementStatus FIRM
