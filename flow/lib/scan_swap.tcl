source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/util.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# scan enable
set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL"} {
  error "no scan_en port"
}
set scan_en_net [$scan_en getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en connect $scan_en_net
}

# DFFHQN to SDFH of the same drive
# Scan inputs are tied low in groups of 64 flops, in name order, until the chains are
# stitched after placement.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie_group 64
set swapped 0
set counts [dict create]
foreach inst [find_insts_by_master DFFHQNx*_ASAP7_75t_*] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    error "$name: unexpected flop $master"
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "$name: no scan flop for $master"
  }

  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst

  # The scan flop has more pins, so it replaces the flop rather than swapping its master,
  # and takes over its fence.
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net

  if {$swapped % $tie_group == 0} {
    set tie_index [expr {$swapped / $tie_group}]
    set tie [odb::dbInst_create $block $tie_master scan_tie_$tie_index]
    set tie_net [odb::dbNet_create $block scan_tie_low_$tie_index]
    [$tie findITerm L] connect $tie_net
    if {$group ne "NULL"} {
      $group addInst $tie
    }
  }
  [$scan_inst findITerm SI] connect $tie_net

  dict incr counts "$master -> [$scan_master getName]"
  incr swapped
}

# no plain flop may remain
set plain [find_insts_by_master DFF*]
set report [open $reports_dir/scan_swap.txt w]
puts $report "flops swapped: $swapped"
dict for {pair count} $counts {
  puts $report "  $pair: $count"
}
puts $report "plain flops left: [llength $plain]"
foreach inst [lrange $plain 0 19] {
  puts $report "  [$inst getName] [[$inst getMaster] getName]"
}
close $report
puts "scan swap: $swapped flops swapped, [llength $plain] plain flops left"
if {[llength $plain] > 0} {
  error "[llength $plain] plain flops left after the scan swap"
}

save_stage 2_scan
