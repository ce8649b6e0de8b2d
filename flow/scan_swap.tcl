# Scan flop swap

source [file join [file dirname [info script]] scan_domains.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: the design has no scan_en port"
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

# Sort the registers by clock domain
set to_swap {}
set counts [dict create]
set faults {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![scan::is_register $master]} {
    continue
  }
  set domain [scan::clock_domain [$inst findITerm CLK]]
  set scanned [expr {$domain in {fabric buffer ring}}]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> size vt] && $scanned} {
    lappend to_swap [list $inst SDFHx${size}_ASAP7_75t_$vt $domain]
    dict incr counts "$domain swapped"
  } elseif {[regexp {^SDFH} $master] && $scanned} {
    dict incr counts "$domain already scan"
  } elseif {[regexp {^DFFASRHQN} $master]} {
    # Asynchronous capture stages of the reset synchronizers. No scan flop has an
    # asynchronous clear, and in test modes their output is bypassed by the reset port.
    dict incr counts "$domain reset synchronizer"
  } elseif {[regexp {^port:} $domain]} {
    # Clocked straight from a clock pin, ahead of the controller's scan gate. These are
    # the controllers' own enable synchronizers and pulse counters, which scan_clk never
    # reaches, so they cannot shift with the chains.
    dict incr counts "$domain controller"
  } else {
    lappend faults "[$inst getName] ($master, clock from $domain)"
  }
}
if {[llength $faults] > 0} {
  puts "scan swap: [llength $faults] registers have no scan twin or no known clock domain:"
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  error "scan swap: registers left that cannot be scanned"
}

# Replace each flop by its scan twin
foreach item $to_swap {
  lassign $item inst twin_name domain
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan swap: no LEF master $twin_name is loaded"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set keep [$inst isDoNotTouch]

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  if {$status ne "NONE"} {
    $scan_flop setPlacementStatus $status
  }
  $scan_flop setDoNotTouch $keep
}

# Tie the new cells to the supplies where the grid's rules exist already
if {[llength [$block getGlobalConnects]] > 0} {
  global_connect
}

# Report the swap
puts "scan swap: registers by clock domain"
foreach key [lsort [dict keys $counts]] {
  puts [format "  %-40s %6d" $key [dict get $counts $key]]
}
puts "scan swap: [llength $to_swap] flops now have a scan twin, scan inputs open until the stitch"
