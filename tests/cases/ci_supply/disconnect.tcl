# One scan flop left off VDD, as after a cell added without global_connect
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    puts "case: [$inst getName]/VDD disconnected"
    break
  }
}
