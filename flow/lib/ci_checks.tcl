source $::env(FLOW_LIB)/setup.tcl

set failures {}

# unconstrained endpoints
check_setup -unconstrained_endpoints -verbose > $reports_dir/ci_unconstrained.txt
if {[file size $reports_dir/ci_unconstrained.txt] > 0} {
  lappend failures "unconstrained endpoints, see ci_unconstrained.txt"
}

# macros inside the core, placed and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    lappend failures "macro [$inst getName] is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    if {[$other getName] <= [$inst getName]} {
      continue
    }
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] &&
        [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# every supply pin on its net, and each grid whole
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$unconnected > 0} {
  lappend failures "$unconnected supply pins are not connected"
}
# Cells are not legal before detailed placement, so the grid is checked without them.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $reports_dir/ci_grid_$net.txt} message]} {
    lappend failures "power grid $net: $message"
  }
}

set report [open $reports_dir/ci_checks.txt w]
puts $report "macros: [llength $macros]"
puts $report "failures: [llength $failures]"
foreach failure $failures {
  puts $report "  $failure"
}
close $report
puts [read [open $reports_dir/ci_checks.txt]]
if {[llength $failures] > 0} {
  exit 1
}
