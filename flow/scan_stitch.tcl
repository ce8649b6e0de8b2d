# Scan chain stitch

source [file join [file dirname [info script]] scan_domains.tcl]

set chain_count 16
set enable_fanout 32
set domains {fabric buffer ring}

if {[info exists ::scan_chain_file]} {
  set chain_file $::scan_chain_file
} elseif {[info exists ::env(SCAN_CHAIN_FILE)]} {
  set chain_file $::env(SCAN_CHAIN_FILE)
} else {
  error "scan stitch: set SCAN_CHAIN_FILE to the path of the chain description"
}

set db [ord::get_db]
set block [ord::get_db_block]

# Place a point on a Hilbert curve over a square grid of side 2^order
proc scan::hilbert {order x y} {
  set d 0
  for {set s [expr {1 << ($order - 1)}]} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr d [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$s - 1 - ($x & ($s - 1))}]
        set y [expr {$s - 1 - ($y & ($s - 1))}]
      }
      lassign [list $y $x] x y
    }
  }
  return $d
}

proc scan::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split placed pins into groups of at most fanout, cutting along the longer side
proc scan::split_groups {sinks fanout} {
  set count [llength $sinks]
  if {$count <= $fanout} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set groups [expr {($count + $fanout - 1) / $fanout}]
  set cut [expr {$count * ($groups / 2) / $groups}]
  return [concat [scan::split_groups [lrange $sorted 0 [expr {$cut - 1}]] $fanout] \
                 [scan::split_groups [lrange $sorted $cut end] $fanout]]
}

# Find the scan flops and their domains
set flops [dict create]
set flop_domain [dict create]
set faults {}
foreach domain $domains {
  dict set flops $domain {}
}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set domain [scan::clock_domain [$inst findITerm CLK]]
  if {![dict exists $flops $domain]} {
    lappend faults "[$inst getName] is clocked from $domain"
    continue
  }
  dict lappend flops $domain $inst
  dict set flop_domain [$inst getName] $domain
}
if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  error "scan stitch: [llength $faults] scan flops lie outside the three domains"
}

# Find the registers that take data from another domain, and the register each one feeds
set receivers [dict create]
set follower [dict create]
set taken [dict create]
foreach domain $domains {
  foreach inst [dict get $flops $domain] {
    set crossing 0
    foreach source [scan::source_registers [$inst findITerm D] 3] {
      if {[scan::domain_name [scan::clock_domain [$source findITerm CLK]]] ne $domain} {
        set crossing 1
      }
    }
    if {!$crossing} {
      continue
    }
    set name [$inst getName]
    dict set receivers $name 1
    set candidates {}
    foreach load [scan::load_registers [$inst findITerm QN] 2] {
      set load_name [$load getName]
      if {$load_name ne $name && [dict exists $flop_domain $load_name]
          && [dict get $flop_domain $load_name] eq $domain && ![dict exists $taken $load_name]} {
        lappend candidates $load
      }
    }
    if {[llength $candidates] == 1} {
      set second [lindex $candidates 0]
      dict set follower $name $second
      dict set taken [$second getName] 1
    }
  }
}

# Share the chains out by flop count so that lengths come out near equal
set shares [dict create]
set total 0
foreach domain $domains {
  set count [llength [dict get $flops $domain]]
  dict set shares $domain [expr {$count > 0 ? 1 : 0}]
  incr total [dict get $shares $domain]
}
if {$total == 0} {
  error "scan stitch: the design has no scan flops"
}
while {$total < $chain_count} {
  set longest ""
  set longest_length -1
  foreach domain $domains {
    set share [dict get $shares $domain]
    if {$share == 0} {
      continue
    }
    set length [expr {double([llength [dict get $flops $domain]]) / $share}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr shares $longest
  incr total
}

# Order each domain's flops along a Hilbert curve over the die
set die [$block getDieArea]
set side [expr {max([$die dx], [$die dy])}]
set order 10
set cell [expr {double($side) / (1 << $order)}]
set chains {}
foreach domain $domains {
  set units {}
  foreach inst [dict get $flops $domain] {
    set name [$inst getName]
    if {[dict exists $taken $name]} {
      continue
    }
    # a synchronizer's second stage follows its first, so the unsettled output feeds no other flop
    set members [list $inst]
    if {[dict exists $follower $name]} {
      lappend members [dict get $follower $name]
    }
    lassign [scan::center $inst] x y
    set gx [expr {min(int(($x - [$die xMin]) / $cell), (1 << $order) - 1)}]
    set gy [expr {min(int(($y - [$die yMin]) / $cell), (1 << $order) - 1)}]
    lappend units [list [scan::hilbert $order $gx $gy] $members]
  }
  set units [lsort -integer -index 0 $units]

  # cut the curve into the domain's chains
  set share [dict get $shares $domain]
  set domain_total [llength [dict get $flops $domain]]
  set index 0
  set done 0
  for {set part 0} {$part < $share} {incr part} {
    set limit [expr {round(double($domain_total) * ($part + 1) / $share)}]
    set segment {}
    while {$index < [llength $units] && ($done < $limit || [llength $segment] == 0)} {
      set members [lindex $units $index 1]
      lappend segment $members
      incr done [llength $members]
      incr index
    }
    if {$part == $share - 1} {
      while {$index < [llength $units]} {
        lappend segment [lindex $units $index 1]
        incr index
      }
    }
    lappend chains [list $domain $segment]
  }
}

# Stitch each chain from scan_in to scan_out
set report {}
set description {}
set chain_index 0
foreach chain $chains {
  lassign $chain domain segment
  set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
  set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan stitch: the design has no scan_in\[$chain_index\] or scan_out\[$chain_index\] port"
  }

  # turn the chain so that it starts next to its scan input
  set in_pins [$scan_in getBPins]
  if {[llength $in_pins] > 0} {
    set in_box [[lindex $in_pins 0] getBBox]
    lassign [scan::center [lindex $segment 0 0]] x0 y0
    lassign [scan::center [lindex $segment end end]] x1 y1
    set to_first [expr {abs($x0 - [$in_box xMin]) + abs($y0 - [$in_box yMin])}]
    set to_last [expr {abs($x1 - [$in_box xMin]) + abs($y1 - [$in_box yMin])}]
    if {$to_last < $to_first} {
      set segment [lreverse $segment]
    }
  }

  # end on a register that takes no data from another domain, since scan_out is not synchronized
  if {[dict exists $receivers [[lindex $segment end end] getName]]} {
    set moved 0
    for {set index [expr {[llength $segment] - 2}]} {$index >= 0} {incr index -1} {
      if {![dict exists $receivers [[lindex $segment $index end] getName]]} {
        set segment [concat [lreplace $segment $index $index] [list [lindex $segment $index]]]
        set moved 1
        break
      }
    }
    if {!$moved} {
      error "scan stitch: chain $chain_index holds only registers that take data from another domain"
    }
  }
  set order_list [concat {*}$segment]

  # connect scan_in to the first flop
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain_index\]"]
    $scan_in connect $net
  }
  set wire 0
  set previous ""
  foreach inst $order_list {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
    if {$previous ne ""} {
      lassign [scan::center $previous] xa ya
      lassign [scan::center $inst] xb yb
      set wire [expr {$wire + abs($xa - $xb) + abs($ya - $yb)}]
    }
    set previous $inst
  }

  # drive scan_out from the last flop in place of the constant that synthesis left
  set inversions 0
  set out_net [$scan_out getNet]
  set sink ""
  set tie ""
  while {$out_net ne "NULL"} {
    set driver [scan::driver $out_net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE} $master]} {
      set tie $inst
      break
    }
    if {[scan::is_inverter $master]} {
      incr inversions
    } elseif {![scan::is_buffer $master]} {
      error "scan stitch: scan_out\[$chain_index\] is driven by $master [$inst getName], not a constant"
    }
    set sink [$inst findITerm A]
    set out_net [$sink getNet]
  }
  if {$sink eq ""} {
    if {[$scan_out getNet] ne "NULL"} {
      $scan_out disconnect
    }
    $scan_out connect $net
  } else {
    $sink disconnect
    $sink connect $net
  }
  if {$tie ne ""} {
    foreach pin [$tie getITerms] {
      if {[$pin isOutputSignal]} {
        set tie_net [$pin getNet]
      }
    }
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }

  set length [llength $order_list]
  set inverted [expr {($length + $inversions) % 2}]
  lappend report [format "  %5d  %-7s %6d  %8.1f" $chain_index $domain $length [expr {double($wire) / [$block getDbUnitsPerMicron]}]]
  lappend description "chain $chain_index $domain $length $inverted scan_in\[$chain_index\] scan_out\[$chain_index\]"
  set position 0
  foreach inst $order_list {
    lappend description "cell $chain_index $position [$inst getName]"
    incr position
  }
  incr chain_index
}

# Give scan_en its own buffer tree
# The repair steps rebuild buffers that a script put in, so the tree is marked dont_touch
# to keep its fanout and the placement by location.
set scan_enable [$block findBTerm scan_en]
set root_net [$scan_enable getNet]
set sinks {}
set vts [dict create]
foreach domain $domains {
  foreach inst [dict get $flops $domain] {
    lassign [scan::center $inst] x y
    lappend sinks [list [$inst findITerm SE] $x $y]
    regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt
    dict incr vts $vt
  }
}
set vt [lindex [lsort -stride 2 -index 1 -integer -decreasing $vts] 0]
set leaf_master [$db findMaster BUFx4f_ASAP7_75t_$vt]
set upper_master [$db findMaster BUFx12f_ASAP7_75t_$vt]
if {$leaf_master eq "NULL" || $upper_master eq "NULL"} {
  error "scan stitch: the LEF masters BUFx4f_ASAP7_75t_$vt and BUFx12f_ASAP7_75t_$vt are not both loaded"
}

# Drive the upper levels harder
# An upper buffer feeds 32 leaf buffers spread over up to 100 um, and repair leaves the
# tree alone. With BUFx4f there, the leaf buffers' inputs reached 340 ps of slew at SS,
# over the kit's 320 ps (run H4).
set level 0
set buffer_count 0
set tree {}
while {[llength $sinks] > $enable_fanout} {
  set next {}
  set group_index 0
  foreach group [scan::split_groups $sinks $enable_fanout] {
    set name "scan_enable_${level}_$group_index"
    set buffer [odb::dbInst_create $block [expr {$level == 0 ? $leaf_master : $upper_master}] "${name}_buffer"]
    set leaf_net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $leaf_net
    lappend tree $buffer $leaf_net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink pin x y
      $pin disconnect
      $pin connect $leaf_net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr group_index
    incr buffer_count
  }
  set sinks $next
  incr level
}
foreach sink $sinks {
  set pin [lindex $sink 0]
  if {[$pin getNet] ne $root_net} {
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $root_net
  }
}
foreach object $tree {
  $object setDoNotTouch 1
}
if {[llength [$block getGlobalConnects]] > 0} {
  global_connect
}

# Write the chain description
file mkdir [file dirname $chain_file]
set channel [open $chain_file w]
puts $channel "# scan chains: chain index domain length inverted scan_in scan_out, then cell chain position instance"
puts $channel [join $description "\n"]
close $channel

# Report the chains
puts "scan stitch: [llength $chains] chains, $buffer_count scan enable buffers in $level levels"
puts "scan stitch: [dict size $receivers] flops take data from another domain, [dict size $follower] of them lead the flop they feed"
puts "  chain  domain  length  wire (um)"
puts [join $report "\n"]
puts "scan stitch: chain description in $chain_file"
