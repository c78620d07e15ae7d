# Every clock tree buffer swapped to the weakest buffer
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clkbuf_} [$inst getName]] && [$inst swapMaster $weak]} {
    incr swapped
  }
}
puts "bad case: $swapped clock buffers swapped to BUFx2"
