lassign $argv out_dir runs
set summary $out_dir/summary.txt
set lines {}
set failed 0
set dev 0

proc ps {value} {
  if {![string is double -strict $value]} {
    return $value
  }
  return [format %.1f $value]
}

# slack, one line a run
lappend lines [format "%-6s %-6s %10s %11s %10s %11s  %s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" verdict]
set worst [dict create]
foreach run $runs {
  lassign [split $run _] mode corner
  set path $out_dir/flat_${mode}_${corner}.rows
  set slack {- - - -}
  set verdict missing
  if {[file readable $path]} {
    set channel [open $path]
    foreach line [split [read $channel] \n] {
      set fields [split $line \t]
      switch -- [lindex $fields 0] {
        dev { set dev 1 }
        slack { set slack [lrange $fields 1 4] }
        verdict { set verdict [lindex $fields 1] }
        budget {
          lassign [lrange $fields 1 end] label direction orientation copy high budget high_pin low floor low_pin untimed
          set key [list $label $direction $orientation]
          if {![dict exists $worst $key]} {
            dict set worst $key [dict create budget $budget floor $floor high "" low "" where_high "" where_low ""]
          }
          set entry [dict get $worst $key]
          if {$high ne "-" && ([dict get $entry high] eq "" || $high > [dict get $entry high])} {
            dict set entry high $high
            dict set entry where_high "$copy $mode $corner"
          }
          if {$low ne "-" && ([dict get $entry low] eq "" || $low < [dict get $entry low])} {
            dict set entry low $low
            dict set entry where_low "$copy $mode $corner"
          }
          dict set worst $key $entry
        }
      }
    }
    close $channel
  }
  if {$verdict ne "pass"} {
    set failed 1
  }
  lassign $slack setup_wns setup_tns hold_wns hold_tns
  lappend lines [format "%-6s %-6s %10s %11s %10s %11s  %s" $mode [string toupper $corner] \
    [ps $setup_wns] [ps $setup_tns] [ps $hold_wns] [ps $hold_tns] $verdict]
}

# slice port budgets, worst copy of each orientation over every run
lappend lines ""
lappend lines [format "%-56s %-6s %-3s %8s %8s %8s %8s  %-8s %s" ports dir or max budget min floor verdict "worst at (max; min)"]
foreach key [lsort [dict keys $worst]] {
  lassign $key label direction orientation
  set entry [dict get $worst $key]
  set high [dict get $entry high]
  set low [dict get $entry low]
  set verdict pass
  if {$high eq "" && $low eq ""} {
    set verdict untimed
  }
  if {($high ne "" && $high > [dict get $entry budget]) || ($low ne "" && $low < [dict get $entry floor])} {
    set verdict FAIL
    set failed 1
  }
  lappend lines [format "%-56s %-6s %-3s %8s %8s %8s %8s  %-8s %s" $label $direction $orientation \
    [expr {$high eq "" ? "-" : [ps $high]}] [ps [dict get $entry budget]] \
    [expr {$low eq "" ? "-" : [ps $low]}] [ps [dict get $entry floor]] $verdict \
    "[dict get $entry where_high]; [dict get $entry where_low]"]
}

lappend lines ""
if {$dev} {
  lappend lines "DEV RUN: trial inputs. NOT A SIGN-OFF FIGURE."
}
lappend lines "flat timing: [expr {$failed ? "FAIL" : "pass"}]"

set channel [open $summary w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit $failed
