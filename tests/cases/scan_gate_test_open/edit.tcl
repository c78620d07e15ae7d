# Test enable of the first clock gate by name left open. The chains stay whole, so only the
# clock-gate model in the simulation can see it.
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates [$inst getName]
  }
}
if {![llength $gates]} {
  error "case: the level holds no clock gate"
}
set gate [[ord::get_db_block] findInst [lindex [lsort $gates] 0]]
[$gate findITerm SE] disconnect
puts "case: [$gate getName]/SE disconnected"
