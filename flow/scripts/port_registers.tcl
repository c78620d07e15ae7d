# A plane link or egress port register stands in the edge column beside its own pin, so that no
# port net crosses a slice. The placer keeps them fixed, and they are freed for legalization after.
proc port_register {term} {
  set net [$term getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 2} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && ($pin eq "D" || $pin eq "QN")} {
        return $inst
      }
      if {[regexp {^(BUF|INV)x} $master]} {
        set other [expr {[$term getIoType] eq "INPUT" ? "Y" : "A"}]
        if {$pin ne $other} {
          set next [[$inst findITerm $other] getNet]
        }
      }
    }
    set net $next
  }
  return "NULL"
}

proc anchor_port_registers {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set row_height 270
  set pitch 1728
  set anchored {}
  foreach term [$block getBTerms] {
    if {![regexp {^(plane|egress)} [$term getName]]} {
      continue
    }
    set register [port_register $term]
    if {$register eq "NULL" || $register in $anchored} {
      continue
    }
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
    set column [expr {[llength $anchored] % 4}]
    if {[$box xMin] <= [$die xMin]} {
      set x [expr {[$core xMin] + 216 + $column * $pitch}]
    } else {
      set x [expr {[$core xMax] - 216 - 1350 - $column * $pitch}]
    }
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    lappend anchored $register
  }
  puts "port registers anchored in the edge columns: [llength $anchored]"
  return $anchored
}
