# Spare-cell islands

source [file join [file dirname [info script]] common.tcl]
load_stage 4_global.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cells of one island: kit cell, function in the spare's name, count
set island_cells {
  SDFHx1_ASAP7_75t_R   flop  6
  INVx1_ASAP7_75t_R    inv1  6
  INVx3_ASAP7_75t_R    inv3  2
  BUFx2_ASAP7_75t_R    buf2  4
  BUFx4_ASAP7_75t_R    buf4  2
  HB1xp67_ASAP7_75t_R  hold1 4
  HB2xp67_ASAP7_75t_R  hold2 4
  NAND2x1_ASAP7_75t_R  nand2 4
  NOR2x1_ASAP7_75t_R   nor2  4
  AND2x2_ASAP7_75t_R   and2  2
  OR2x2_ASAP7_75t_R    or2   2
  AOI21x1_ASAP7_75t_R  aoi21 2
  OAI21x1_ASAP7_75t_R  oai21 2
  AOI22x1_ASAP7_75t_R  aoi22 2
  OAI22x1_ASAP7_75t_R  oai22 2
  AO21x1_ASAP7_75t_R   ao21  3
  AO22x1_ASAP7_75t_R   ao22  2
  XOR2x1_ASAP7_75t_R   xor2  2
  XNOR2x1_ASAP7_75t_R  xnor2 1
  MAJx2_ASAP7_75t_R    maj   2
  TIELOx1_ASAP7_75t_R  tielo 1
  TIEHIx1_ASAP7_75t_R  tiehi 1
}
set holding_tie TIELOx1_ASAP7_75t_R
set inputs_per_tie 16

# Islands: name, domain, register name patterns, number of parts
set islands {
  fabric_skid      fabric {u_skid*}                                    4
  fabric_arbiter   fabric {u_write_arb.*}                              1
  fabric_front     fabric {u_cell_queue.* u_front_*}                   1
  fabric_registers fabric {u_ring_node.u_fabric_registers.* u_fabric_*} 1
  buffer_front     buffer {u_cell_queue.* u_front_*}                   1
  buffer_drain     buffer {u_drain.*}                                  2
  buffer_queue     buffer {u_queue_mgr.* u_free_list.*}                2
  buffer_scheduler buffer {u_scheduler.*}                              1
  buffer_registers buffer {u_ring_node.u_buffer_registers.* u_buffer_*} 1
  ring_node        ring   {u_ring_node.* u_ring_*}                     1
}

# Find each domain's registers by the clock net that reaches them
# A register hangs on its controller's output or behind a register clock gate on it.
set domain_nets [dict create]
foreach {controller domain} {u_fabric_occ fabric u_buffer_occ buffer u_ring_clock_mux ring} {
  dict set domain_nets [[controller_net $controller] getName] $domain
}

proc clock_domain {inst} {
  global domain_nets
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return ""
  }
  set net [$clock getNet]
  if {[dict exists $domain_nets [$net getName]]} {
    return [dict get $domain_nets [$net getName]]
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set root [[[$driver getInst] findITerm CLK] getNet]
      if {[dict exists $domain_nets [$root getName]]} {
        return [dict get $domain_nets [$root getName]]
      }
    }
  }
  return ""
}

set registers [dict create fabric {} buffer {} ring {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set domain [clock_domain $inst]
  if {$domain eq ""} {
    continue
  }
  set box [$inst getBBox]
  dict lappend registers $domain [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
dict for {domain found} $registers {
  puts "spares: $domain domain, [llength $found] registers"
}

# Halve a group of registers across the longer side of their box into parts
proc split_parts {items parts} {
  if {$parts <= 1} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set first [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $first / $parts}]
  return [concat [split_parts [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_parts [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

# Find each island's anchor, the register nearest to its part's centroid
set anchors {}
foreach {island domain patterns parts} $islands {
  set members {}
  foreach register [dict get $registers $domain] {
    foreach pattern $patterns {
      if {[string match $pattern [lindex $register 0]]} {
        lappend members $register
        break
      }
    }
  }
  if {[llength $members] < $parts} {
    error "spares: $island finds [llength $members] registers in the $domain domain"
  }
  set index 0
  foreach part [split_parts $members $parts] {
    set sum_x 0
    set sum_y 0
    foreach register $part {
      incr sum_x [lindex $register 1]
      incr sum_y [lindex $register 2]
    }
    set centre_x [expr {$sum_x / [llength $part]}]
    set centre_y [expr {$sum_y / [llength $part]}]
    set anchor ""
    set anchor_distance 1e30
    foreach register $part {
      set distance [expr {abs([lindex $register 1] - $centre_x) + abs([lindex $register 2] - $centre_y)}]
      if {$distance < $anchor_distance} {
        set anchor $register
        set anchor_distance $distance
      }
    }
    lappend anchors [list ${island}_$index $domain [llength $part] {*}$anchor]
    incr index
  }
}

# Move the anchors of each domain to shorten the longest distance to a spare flop
# Coverage counts from a register to the nearest spare flop of its domain, whichever
# island holds it, and centroids leave outlying registers far away (the drain's
# output registers in the east channel stood 60.4 um from their island). A round of
# centring gives every register of the domain to its nearest anchor and moves each
# anchor to the register nearest the middle of its registers' spread along both
# diagonals, the point that minimises their longest Manhattan distance. Centring
# alone stops with anchors crowded together, so each step also tries moving every
# anchor in turn onto the farthest register, centres again, and keeps the best.
proc longest_distance {members points} {
  set longest 0
  set farthest ""
  foreach register $members {
    set x [lindex $register 1]
    set y [lindex $register 2]
    set nearest 1e30
    foreach point $points {
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $longest} {
      set longest $nearest
      set farthest $register
    }
  }
  return [list $longest $farthest]
}

proc centre_anchors {members points rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    # Give each register to its nearest anchor
    set groups [lrepeat [llength $points] {}]
    foreach register $members {
      set nearest 1e30
      set choice 0
      set number 0
      foreach point $points {
        set distance [expr {abs([lindex $register 1] - [lindex $point 0]) + abs([lindex $register 2] - [lindex $point 1])}]
        if {$distance < $nearest} {
          set nearest $distance
          set choice $number
        }
        incr number
      }
      lset groups $choice end+1 $register
    }

    # Move each anchor to the register nearest its group's middle
    set moved {}
    foreach group $groups point $points {
      if {![llength $group]} {
        lappend moved $point
        continue
      }
      set sum_low 1e30
      set sum_high -1e30
      set difference_low 1e30
      set difference_high -1e30
      foreach register $group {
        set sum [expr {[lindex $register 1] + [lindex $register 2]}]
        set difference [expr {[lindex $register 1] - [lindex $register 2]}]
        set sum_low [expr {min($sum_low, $sum)}]
        set sum_high [expr {max($sum_high, $sum)}]
        set difference_low [expr {min($difference_low, $difference)}]
        set difference_high [expr {max($difference_high, $difference)}]
      }
      set sum_middle [expr {($sum_low + $sum_high) / 2.0}]
      set difference_middle [expr {($difference_low + $difference_high) / 2.0}]
      set centre_x [expr {($sum_middle + $difference_middle) / 2.0}]
      set centre_y [expr {($sum_middle - $difference_middle) / 2.0}]
      set nearest 1e30
      foreach register $group {
        set distance [expr {abs([lindex $register 1] - $centre_x) + abs([lindex $register 2] - $centre_y)}]
        if {$distance < $nearest} {
          set nearest $distance
          set chosen $register
        }
      }
      lappend moved [lrange $chosen 1 2]
    }
    set points $moved
  }
  return $points
}

set coverage_steps 12
foreach domain [dict keys $registers] {
  set members [dict get $registers $domain]
  set indices {}
  set points {}
  for {set index 0} {$index < [llength $anchors]} {incr index} {
    set anchor [lindex $anchors $index]
    if {[lindex $anchor 1] eq $domain} {
      lappend indices $index
      lappend points [lrange $anchor 4 5]
    }
  }
  if {![llength $indices]} {
    continue
  }
  lassign [longest_distance $members $points] start farthest
  set points [centre_anchors $members $points 3]
  lassign [longest_distance $members $points] best farthest
  for {set step 0} {$step < $coverage_steps} {incr step} {
    set improved 0
    for {set number 0} {$number < [llength $points]} {incr number} {
      set trial [centre_anchors $members [lreplace $points $number $number [lrange $farthest 1 2]] 2]
      lassign [longest_distance $members $trial] longest trial_farthest
      if {$longest < $best} {
        set best $longest
        set best_trial $trial
        set best_farthest $trial_farthest
        set improved 1
      }
    }
    if {!$improved} {
      break
    }
    set points $best_trial
    set farthest $best_farthest
  }

  # Give each island the point nearest its own registers' centroid
  set pairs {}
  foreach index $indices {
    set anchor [lindex $anchors $index]
    foreach point $points {
      lappend pairs [list [expr {abs([lindex $anchor 4] - [lindex $point 0]) + abs([lindex $anchor 5] - [lindex $point 1])}] $index $point]
    }
  }
  set given [dict create]
  set taken {}
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance index point
    if {![dict exists $given $index] && $point ni $taken} {
      dict set given $index $point
      lappend taken $point
    }
  }

  # Anchor each island at the register under its point
  foreach index $indices {
    set point [dict get $given $index]
    set name ""
    foreach register $members {
      if {[lindex $register 1] == [lindex $point 0] && [lindex $register 2] == [lindex $point 1]} {
        set name [lindex $register 0]
        break
      }
    }
    lset anchors $index [list {*}[lrange [lindex $anchors $index] 0 2] $name {*}$point]
  }
  puts [format "spares: %s domain, longest distance to an anchor %.1f um at the centroids, %.1f um after %d steps" \
    $domain [expr {$start / double($dbu)}] [expr {$best / double($dbu)}] $step]
}

# Build one island at its anchor
# The cells are set out in five rows of about 6 um centred on the anchor, inside the
# core, and the detailed placer legalizes them with the rest. Every input goes to a
# holding tie net of the island, and every output stays open.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_width [expr {6 * $dbu}]
set core [$block getCoreArea]
set spare_count 0
set spare_area 0.0
set report [open $reports_dir/spares.txt w]
puts $report "Spare-cell islands"
puts $report ""
puts $report [format "%-22s %-7s %9s %-58s %7s %7s" island domain registers anchor cells "um2"]

foreach item $anchors {
  lassign $item island domain part_size anchor_name anchor_x anchor_y
  set clock_net [controller_net [dict get {fabric u_fabric_occ buffer u_buffer_occ ring u_ring_clock_mux} $domain]]
  set prefix spare_$island

  set cells {}
  foreach {master_name function count} $island_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name in the libraries"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [odb::dbInst_create $block $master ${prefix}_${function}_$index]
    }
  }

  # Tie the inputs, in groups of at most 16 to one holding tie
  set inputs {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        lappend inputs $iterm
      }
    }
  }
  set ties {}
  set tie_master [$db findMaster $holding_tie]
  for {set first 0} {$first < [llength $inputs]} {incr first $inputs_per_tie} {
    set number [llength $ties]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$number]
    set net [odb::dbNet_create $block ${prefix}_low_$number]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $inputs_per_tie - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend ties $tie
  }

  # Keep every cell but the flops from repair; the flops stay free for the tree builder
  foreach inst [concat $cells $ties] {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }

  # Set the island out in rows around its anchor
  set left [expr {min(max($anchor_x - $row_width / 2, [$core xMin]), [$core xMax] - $row_width)}]
  set bottom [expr {min(max($anchor_y - 2 * $row_height, [$core yMin]), [$core yMax] - 5 * $row_height)}]
  set bottom [expr {$bottom - ($bottom - [$core yMin]) % $row_height}]
  set x $left
  set y $bottom
  set area 0.0
  foreach inst [concat $cells $ties] {
    set master [$inst getMaster]
    if {$x - $left + [$master getWidth] > $row_width} {
      set x $left
      incr y $row_height
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }

  set placed [expr {[llength $cells] + [llength $ties]}]
  incr spare_count $placed
  set spare_area [expr {$spare_area + $area}]
  set anchor_text [format "%s (%.1f, %.1f)" $anchor_name [expr {$anchor_x / double($dbu)}] [expr {$anchor_y / double($dbu)}]]
  puts $report [format "%-22s %-7s %9d %-58s %7d %7.2f" $island $domain $part_size $anchor_text $placed $area]
  puts [format "spares: %s in the %s domain, %d cells at (%.1f, %.1f) um" $island $domain $placed \
    [expr {$anchor_x / double($dbu)}] [expr {$anchor_y / double($dbu)}]]
}
puts $report ""
puts $report [format "spare cells: %d in %d islands, %.2f um2" $spare_count [llength $anchors] $spare_area]
close $report
puts [format "spares: %d cells in %d islands, %.2f um2" $spare_count [llength $anchors] $spare_area]

global_connect
save_stage 4_spares
