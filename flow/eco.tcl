# FREE_MIN by ECO on the routed database of release 1.1

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set start_dir $::env(ECO_START_DIR)

# Open the routed start with its timing
read_libraries {ss ff}
read_db $start_dir/10_final.odb
set_mode flow
read_sdc $sdc_file
source $platform_dir/setRC.tcl
flow_barred_cells
add_test_modes {ss ff}

set db [ord::get_db]
set block [ord::get_db_block]
set start_nets [$block getNets]

# Take the filler cells out, and note where each stood
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}
puts "eco: [llength $fillers] filler cells taken out"

# Note the start's cells, fill left out
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}

# Route the changes incrementally over the start's routes
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_wire_rc -clock -layer M5
global_route -start_incremental

# Find the registers that the change reads and writes
# Names carry the synthesized cell kind after a dollar sign, so they are matched
# by the register's own name.
proc find_register {name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {[string first "$name\$" $plain] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  return [[$inst findITerm QN] getNet]
}

for {set bit 0} {$bit < 12} {incr bit} {
  set count_register($bit) [find_register "u_free_list.free_count_q\[$bit\]"]
  set read_register($bit) [find_register "u_ring_node.u_buffer_registers.read_data\[$bit\]"]
}
for {set bit 0} {$bit < 8} {incr bit} {
  set offset_n($bit) [output_net [find_register "u_ring_node.held_offset\[$bit\]"]]
}
set synced_n [output_net [find_register "u_ring_node.u_buffer_registers.u_request_sync.q"]]
set acknowledge_n [output_net [find_register "u_ring_node.u_buffer_registers.acknowledge_toggle"]]
set write_n [output_net [find_register "u_ring_node.held_write"]]

# Create a cell and connect its pins to nets
# The new gates and nets are named apart from the ring node's registers, whose D pins
# the crossing constraints select by name, and gates apart from nets, since a netlist
# holds both in one name space.
set prefix eco_free_min
set new_insts {}

proc add_cell {master name pins} {
  global db block new_insts
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net} $pins {
    connect_pin [$inst findITerm $pin] $net
  }
  lappend new_insts $inst
  return $inst
}

# Connect a pin, also to a net that is held dont_touch
# Scan enable and clock nets of the start are held so that repair leaves them alone.
proc connect_pin {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc new_net {name} {
  global block
  return [odb::dbNet_create $block $name]
}

# Take the buffer reset from the nearest branch of its tree
# The tree has inverters, so only branches with the reset's own polarity qualify.
set reset_source [[[$block findInst u_buffer_reset_sync.u_reset_or] findITerm Y] getNet]
set target [[$count_register(6) getBBox] xMin]
set target_y [[$count_register(6) getBBox] yMin]
set branches [list [list $reset_source 0]]
set reset_net $reset_source
set nearest 1e18
while {[llength $branches]} {
  lassign [lindex $branches 0] net inverted
  set branches [lrange $branches 1 end]
  if {!$inverted} {
    set driver [[$net getFirstOutput] getInst]
    set distance [expr {abs([[$driver getBBox] xMin] - $target) + abs([[$driver getBBox] yMin] - $target_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set reset_net $net
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend branches [list [[[$iterm getInst] findITerm Y] getNet] $inverted]
    } elseif {[regexp {^INV} $master]} {
      lappend branches [list [[[$iterm getInst] findITerm Y] getNet] [expr {!$inverted}]]
    }
  }
}
puts "eco: buffer reset taken from [$reset_net getName], [expr {$nearest / 1000.0}] um from the count registers"

# Buffer the reset for the new cells
set reset [new_net ${prefix}_reset]
add_cell BUFx2_ASAP7_75t_R ${prefix}_reset_buffer [list A $reset_net Y $reset]

# Decode a taken access to offset 0x39, and a write there (a restart)
# Offset bits 1, 2, 6 and 7 are 0, bits 0, 3, 4 and 5 are 1.
set access [new_net ${prefix}_access]
set offset_low [new_net ${prefix}_offset_zeros]
set offset_high_n [new_net ${prefix}_offset_ones_n]
set access_low_n [new_net ${prefix}_access_zeros_n]
set select_read [new_net ${prefix}_select_read]
set restart [new_net ${prefix}_restart]
add_cell XOR2x1_ASAP7_75t_R ${prefix}_access_xor [list A $synced_n B $acknowledge_n Y $access]
add_cell AND4x1_ASAP7_75t_R ${prefix}_offset_zeros_and [list A $offset_n(1) B $offset_n(2) C $offset_n(6) D $offset_n(7) Y $offset_low]
add_cell OR4x1_ASAP7_75t_R ${prefix}_offset_ones_or [list A $offset_n(0) B $offset_n(3) C $offset_n(4) D $offset_n(5) Y $offset_high_n]
add_cell NAND2x1_ASAP7_75t_R ${prefix}_access_zeros_nand [list A $access B $offset_low Y $access_low_n]
add_cell NOR3x1_ASAP7_75t_R ${prefix}_select_read_nor [list A $offset_high_n B $access_low_n C $reset Y $select_read]
add_cell NOR3x1_ASAP7_75t_R ${prefix}_restart_nor [list A $offset_high_n B $access_low_n C $write_n Y $restart]

# Tap each count register through a buffer beside it
# The count's own paths, the worst of the buffer domain, then see one input pin and
# a short wire more, not two pins across the new logic.
set anchored [dict create]
for {set bit 0} {$bit < 12} {incr bit} {
  set count_n($bit) [new_net ${prefix}_count_n_$bit]
  set tap [add_cell BUFx2_ASAP7_75t_R ${prefix}_count_tap_$bit [list A [output_net $count_register($bit)] Y $count_n($bit)]]
  dict set anchored $tap $count_register($bit)
}

# Registers and their true outputs
for {set bit 0} {$bit < 12} {incr bit} {
  set kind [expr {$bit == 11 ? {SDFFE_PP1P} : {SDFFE_PP0P}}]
  set next($bit) [new_net ${prefix}_next_$bit]
  set value_n($bit) [new_net ${prefix}_value_n_$bit]
  set value($bit) [new_net ${prefix}_value_$bit]
  set register($bit) [add_cell SDFHx1_ASAP7_75t_R "u_ring_node.u_buffer_registers.free_min\\\[$bit\\\]\$_${kind}_" [list D $next($bit) QN $value_n($bit)]]
  add_cell INVx1_ASAP7_75t_R ${prefix}_value_inverter_$bit [list A $value_n($bit) Y $value($bit)]
}

# Compare FREE_COUNT < FREE_MIN by the borrow of FREE_COUNT - FREE_MIN
set borrow(0) [new_net ${prefix}_borrow_0]
add_cell AND2x2_ASAP7_75t_R ${prefix}_borrow_and_0 [list A $count_n(0) B $value(0) Y $borrow(0)]
for {set bit 1} {$bit < 12} {incr bit} {
  set borrow($bit) [new_net ${prefix}_borrow_$bit]
  add_cell MAJx2_ASAP7_75t_R ${prefix}_borrow_majority_$bit [list A $count_n($bit) B $value($bit) C $borrow([expr {$bit - 1}]) Y $borrow($bit)]
}

# Load FREE_COUNT on a restart or a new low, else hold
set load [new_net ${prefix}_load]
set hold [new_net ${prefix}_hold]
add_cell OR2x2_ASAP7_75t_R ${prefix}_load_or [list A $restart B $borrow(11) Y $load]
add_cell NOR2x1_ASAP7_75t_R ${prefix}_hold_nor [list A $restart B $borrow(11) Y $hold]

# Next value, cleared by the reset to 2048
for {set bit 0} {$bit < 11} {incr bit} {
  add_cell AOI221x1_ASAP7_75t_R ${prefix}_next_aoi_$bit [list A1 $load A2 $count_n($bit) B1 $hold B2 $value_n($bit) C $reset Y $next($bit)]
}
set kept(11) [new_net ${prefix}_kept_11]
add_cell AOI22x1_ASAP7_75t_R ${prefix}_kept_aoi_11 [list A1 $load A2 $count_n(11) B1 $hold B2 $value_n(11) Y $kept(11)]
add_cell OR2x2_ASAP7_75t_R ${prefix}_next_or_11 [list A $kept(11) B $reset Y $next(11)]

# Read FREE_MIN at offset 0x39
# The old read logic gives 0 at this unlisted offset, so its next value is ORed in.
# Each OR stands beside its register: the old logic carries the reset's paths from
# the ports, which have the least room, and the new bit has a whole cycle.
for {set bit 0} {$bit < 12} {incr bit} {
  set pin [$read_register($bit) findITerm D]
  set old_next [$pin getNet]
  set read_next [new_net ${prefix}_read_next_$bit]
  $pin disconnect
  connect_pin $pin $read_next
  set read_or [add_cell AO21x1_ASAP7_75t_R ${prefix}_read_or_$bit [list A1 $select_read A2 $value($bit) B $old_next Y $read_next]]
  dict set anchored $read_or $read_register($bit)
}

# Clock each new register from the leaf net of its count register
for {set bit 0} {$bit < 12} {incr bit} {
  connect_pin [$register($bit) findITerm CLK] [[$count_register($bit) findITerm CLK] getNet]
}

# Give the new registers a scan-enable leaf of their own
# The leaves near the count registers drive 31 or 32 scan flops, against a limit of 32,
# so a new buffer takes the scan enable from the net that feeds their leaf buffer.
set count_leaf [[$count_register(6) findITerm SE] getNet]
set leaf_buffer [[$count_leaf getFirstOutput] getInst]
if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
  error "eco: the scan-enable leaf [$count_leaf getName] is driven by [[$leaf_buffer getMaster] getName], not a buffer"
}
set enable_trunk [[$leaf_buffer findITerm A] getNet]
set scan_enable [new_net ${prefix}_scan_enable]
set enable_buffer [add_cell BUFx2_ASAP7_75t_R ${prefix}_scan_enable_buffer [list A $enable_trunk Y $scan_enable]]
for {set bit 0} {$bit < 12} {incr bit} {
  connect_pin [$register($bit) findITerm SE] $scan_enable
}
puts "eco: scan enable of the new registers from [$enable_trunk getName], beside [$leaf_buffer getName]"
puts "eco: [llength $new_insts] cells added to the netlist"

# Legalize the new cells alone
# Start cells are locked meanwhile, and return to their own status after.
proc place_new_cells {} {
  global block start_cells
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Centre and distance of cells
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Put each new cell among the cells that it connects to
# Nets of more than 16 pins (clock, scan enable, reset, the selects) do not pull.
# A few rounds let the cells that connect only to new cells settle between them.
foreach inst $new_insts {
  $inst setLocation {*}[[$count_register(6) getBBox] xMin] [[$count_register(6) getBBox] yMin]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    set x 0.0
    set y 0.0
    set n 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer ne $inst} {
          set box [$peer getBBox]
          set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
          set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
          incr n
        }
      }
    }
    if {$n} {
      $inst setLocation [expr {round($x / $n)}] [expr {round($y / $n)}]
    }
  }
  dict for {inst anchor} $anchored {
    $inst setLocation {*}[$anchor getLocation]
  }
}
foreach inst $new_insts {
  $inst setPlacementStatus PLACED
}
global_connect
place_new_cells

# Share the new registers out over the buffer domain's scan chains
# The five chains hold 630 or 631 flops, and a domain's chains may differ by two at
# most, so the shorter chains take three registers and the longer two or three.
# Each group goes in at the link of its chain where the detour is shortest.
set chains [dict create]
set chain_lines {}
set chain_in [open $start_dir/scan_chains.txt]
while {[gets $chain_in line] >= 0} {
  lappend chain_lines $line
  set words [split $line]
  if {[lindex $words 0] eq "chain"} {
    dict set chains [lindex $words 1] [dict create domain [lindex $words 2] length [lindex $words 3] \
      inverted [lindex $words 4] in [lindex $words 5] out [lindex $words 6] cells {}]
  } elseif {[lindex $words 0] eq "cell"} {
    dict with chains [lindex $words 1] {
      lappend cells [lindex $words 3]
    }
  }
}
close $chain_in

set buffer_chains {}
foreach index [dict keys $chains] {
  if {[dict get $chains $index domain] eq "buffer"} {
    lappend buffer_chains [list $index [dict get $chains $index length]]
  }
}
set buffer_chains [lsort -integer -index 1 $buffer_chains]
set group_sizes {3 3 2 2 2}
set ordered {}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11} {
  lappend ordered [list $register($bit) [lindex [centre $register($bit)] 1]]
}
set ordered [lmap entry [lsort -real -index 1 $ordered] {lindex $entry 0}]

set changed_nets {}
set first 0
foreach entry $buffer_chains size $group_sizes {
  set index [lindex $entry 0]
  set group [lrange $ordered $first [expr {$first + $size - 1}]]
  incr first $size
  set cells [dict get $chains $index cells]
  set best -1
  set best_detour 1e18
  for {set k 0} {$k < [llength $cells] - 1} {incr k} {
    set before [$block findInst [lindex $cells $k]]
    set after [$block findInst [lindex $cells [expr {$k + 1}]]]
    set detour [expr {[distance $before [lindex $group 0]] + [distance [lindex $group end] $after] - [distance $before $after]}]
    if {$detour < $best_detour} {
      set best $k
      set best_detour $detour
    }
  }
  set after [$block findInst [lindex $cells [expr {$best + 1}]]]
  set link [[$after findITerm SI] getNet]
  lappend changed_nets $link
  [$after findITerm SI] disconnect
  set previous $link
  foreach flop $group {
    connect_pin [$flop findITerm SI] $previous
    set previous [[$flop findITerm QN] getNet]
  }
  connect_pin [$after findITerm SI] $previous
  set names [lmap flop $group {$flop getName}]
  dict set chains $index cells [linsert $cells [expr {$best + 1}] {*}$names]
  dict set chains $index length [expr {[dict get $chains $index length] + $size}]
  dict set chains $index inverted [expr {([dict get $chains $index inverted] + $size) % 2}]
  puts "eco: chain $index takes $size registers after [lindex $cells $best], [format %.1f [expr {$best_detour / 1000.0}]] um longer"
}

# Write the chain description again
set chain_out [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_out [lindex $chain_lines 0]
foreach index [lsort -integer [dict keys $chains]] {
  dict with chains $index {
    puts $chain_out "chain $index $domain $length $inverted $in $out"
    set position 0
    foreach cell $cells {
      puts $chain_out "cell $index $position $cell"
      incr position
    }
  }
}
close $chain_out

# Note the start nets that gained or lost a pin
for {set bit 0} {$bit < 12} {incr bit} {
  lappend changed_nets [output_net $count_register($bit)] [[$read_register($bit) findITerm D] getNet] \
    [[$register($bit) findITerm CLK] getNet] [[$register($bit) findITerm SE] getNet]
}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend changed_nets [[[$block findInst ${prefix}_read_or_$bit] findITerm B] getNet]
}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend changed_nets $offset_n($bit)
}
lappend changed_nets $synced_n $acknowledge_n $write_n $reset_net $enable_trunk
set changed_nets [lsort -unique $changed_nets]
puts "eco: [llength $changed_nets] start nets gained or lost a pin"

# Route them again from scratch, with the new nets
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports_dir/eco_congestion.rpt

# Hold the start's cells and nets
# Repair can then only size new cells and buffer new nets.
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net $start_nets {
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

# Repair the new nets on the global routes, in every mode at both corners
estimate_parasitics -global_routing
report_clock_slacks $reports_dir/eco_setup_placed.txt "ECO placement, both corners"
report_clock_slacks $reports_dir/eco_hold_placed.txt "ECO placement, both corners" min
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
place_new_cells
global_route -end_incremental -congestion_report_file $reports_dir/eco_congestion_repair.rpt
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

estimate_parasitics -global_routing
report_clock_slacks $reports_dir/eco_setup.txt "ECO global route, both corners"
report_clock_slacks $reports_dir/eco_hold.txt "ECO global route, both corners" min
foreach mode $test_modes {
  report_clock_slacks $reports_dir/eco_setup_$mode.txt "ECO global route, both corners" max $mode
  report_clock_slacks $reports_dir/eco_hold_$mode.txt "ECO global route, both corners" min $mode
}

# Put the filler cells back where no new cell stands
# Each keeps its name, and filler placement then fills the sites left between.
set rows [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set restored 0
set removed {}
foreach filler $fillers {
  lassign $filler name master x y orient status
  set width [[$db findMaster $master] getWidth]
  set clear 1
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set clear 0
        break
      }
    }
  }
  if {$clear} {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
  } else {
    lappend removed $name
  }
}
puts "eco: [llength $removed] filler cells stay out under the new cells, $restored put back"
filler_placement -prefix ECO_FILLER_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
report_cell_counts $reports_dir/cells_eco.txt "ECO placement"

save_stage 11_eco_place
