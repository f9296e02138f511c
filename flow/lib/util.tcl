proc snap {value grid} {
  return [expr {round(double($value) / $grid) * $grid}]
}

proc find_insts_by_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc find_insts_by_name {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

# supply stripes of one net on a placed macro, as {layer xmin ymin xmax ymax} in dbu
proc supply_stripes {inst net} {
  set stripes {}
  foreach geometry [[$inst findITerm $net] getGeometries] {
    lassign $geometry layer rect
    lappend stripes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $stripes
}

# x position of the net's first M4 stripe centre, modulo the pitch, in um
proc stripe_phase {inst net pitch} {
  set centres {}
  foreach stripe [supply_stripes $inst $net] {
    lassign $stripe layer x0 y0 x1 y1
    if {$layer ne "M4"} {
      continue
    }
    if {$x1 - $x0 >= $y1 - $y0} {
      error "[$inst getName]: $net stripes on M4 are not vertical ([$inst getOrient])"
    }
    lappend centres [expr {($x0 + $x1) / 2}]
  }
  set first [ord::dbu_to_microns [lindex [lsort -integer $centres] 0]]
  return [expr {fmod($first, $pitch)}]
}

# every signal pin of a macro must lie on the named side of its outline
proc check_macro_pin_side {inst side} {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set ok [switch $side {
      north {expr {[$pin yMax] == [$box yMax]}}
      south {expr {[$pin yMin] == [$box yMin]}}
      east {expr {[$pin xMax] == [$box xMax]}}
      west {expr {[$pin xMin] == [$box xMin]}}
    }]
    if {!$ok} {
      error "[$inst getName] [[$iterm getMTerm] getName] is not on the $side edge"
    }
  }
}

# block pins of each named port in bit order; every signal pin must be named
proc expand_port_order {names} {
  set block [ord::get_db_block]
  set ordered {}
  foreach name $names {
    set bits {}
    foreach bterm [$block getBTerms] {
      set pin [$bterm getName]
      if {$pin eq $name} {
        lappend bits [list -1 $pin]
      } elseif {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]$" $pin -> index]} {
        lappend bits [list $index $pin]
      }
    }
    if {$bits eq {}} {
      error "port $name not found"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ordered [lindex $bit 1]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $ordered} {
      error "port [$bterm getName] has no place in the pin order"
    }
  }
  return $ordered
}
