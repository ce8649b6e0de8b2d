# STATUS single seen and write-one-to-clear from spare cells
#
# Sourced by the ECO stage on the routed base. The change rewires one spare island
# of the buffer domain and moves two existing pins: it adds no cell, removes none and
# moves none. Every cell and net is found from the base's register names, its scan
# chain list and its spare inventory.

# Layers of the change
# Every net that the change joins must lie within them in the base, and the router
# keeps the new and changed nets to them, so that the masks above stay as they are.
set eco_route_bottom M2
set eco_route_top M4
set eco_top_level [[[ord::get_db_tech] findLayer $eco_route_top] getRoutingLevel]

set dbu [$block getDbUnitsPerMicron]
set change_rows {}
set route_nets {}

# Note one line of the change list
proc note_change {kind object detail} {
  global change_rows
  lappend change_rows [list $kind $object $detail]
  puts "eco change: $kind $object $detail"
}

# Find a register of the base by its RTL name
proc register {name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {$inst_name eq $name || [string first "$name\$_" $inst_name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers match $name"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driver"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc expect_master {inst pattern what} {
  if {![string match $pattern [master_of $inst]]} {
    error "eco: $what is [master_of $inst] ([$inst getName]), not $pattern"
  }
}

# Cells on a net whose pin matches a pattern
proc loads_on {net {pin_pattern *}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match $pin_pattern [[$iterm getMTerm] getName]]} {
      lappend found [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return $found
}

# Highest routing level that a net's wire reaches
proc top_level {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set top 0
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layers [list [$via getTopLayer]]
    } else {
      set layers [list [$shape getTechLayer]]
    }
    foreach layer $layers {
      set level [$layer getRoutingLevel]
      if {$level > $top} {
        set top $level
      }
    }
  }
  return $top
}

proc within_layers {net} {
  global eco_top_level
  return [expr {[top_level $net] <= $eco_top_level}]
}

proc expect_within_layers {net what} {
  global eco_route_top
  if {![within_layers $net]} {
    error "eco: $what ([$net getName]) has wires above $eco_route_top"
  }
}

# Centre of a cell in um
proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Registers of the base
set double_seen [register u_queue_mgr.double_seen_q]
set read_bit [register {u_ring_node.u_buffer_registers.read_data[1]}]
set acknowledge [register u_ring_node.u_buffer_registers.acknowledge_toggle]
set request_synced [register u_ring_node.u_buffer_registers.u_request_sync.q]
set held_write [register u_ring_node.held_write]
set held_data0 [register {u_ring_node.held_data[0]}]
set held_data1 [register {u_ring_node.held_data[1]}]
set link_single [register u_queue_mgr.link_single_q]
set free_single [register u_free_list.single_pulse_q]
set reset_or [$block findInst u_buffer_reset_sync.u_reset_or]
if {$reset_or eq "NULL"} {
  error "eco: no buffer reset OR gate"
}

# Double seen: its next state is OA21 (error | seen) & !reset, with seen from an inverter
set double_seen_n [pin_net $double_seen QN]
set double_next [driver [pin_net $double_seen D]]
expect_master $double_next OA21* "the next state of double seen"
set double_keep_net [pin_net $double_next A2]
set double_keep_inverter [driver $double_keep_net]
expect_master $double_keep_inverter INV* "the seen term of double seen"
if {[pin_net $double_keep_inverter A] ne $double_seen_n} {
  error "eco: the seen term of double seen does not invert its register"
}

# Read data bit 1: its next state is the inverse of the read multiplexer's AND
set read_next_net [pin_net $read_bit D]
set read_next [driver $read_next_net]
expect_master $read_next INV* "the next state of read data bit 1"
set read_select_net [pin_net $read_next A]

# Access: the AO32 (ack & req) | (!ack & !req) of the acknowledge and the synchronized
# request reads !access
set acknowledge_n [pin_net $acknowledge QN]
set request_n [pin_net $request_synced QN]
proc inverts {net source} {
  set cell [driver $net]
  return [expr {[string match INV* [master_of $cell]] && [pin_net $cell A] eq $source}]
}
set access_n {}
foreach load [loads_on $acknowledge_n B1] {
  set cell [lindex $load 0]
  if {[string match AO32* [master_of $cell]] && [pin_net $cell B2] eq $request_n
      && [inverts [pin_net $cell A1] $acknowledge_n] && [inverts [pin_net $cell A2] $request_n]
      && [pin_net $cell A3] eq [pin_net $cell A2]} {
    lappend access_n [pin_net $cell Y]
  }
}
if {[llength $access_n] != 1} {
  error "eco: [llength $access_n] access compares found"
}
set access_n [lindex $access_n 0]

# Offset decode: the read-multiplexer term of double seen selects offset 0x28
# Its select is the NAND of the decodes of offset[7:4] and offset[3:0], whose inputs
# the change takes, since the select's own net reaches M5.
set select_nand {}
foreach load [loads_on $double_seen_n B2] {
  set cell [lindex $load 0]
  if {[string match OA332* [master_of $cell]] && [pin_net $cell B3] eq $double_seen_n} {
    lappend select_nand [driver [pin_net $cell B1]]
  }
}
if {[llength $select_nand] != 1} {
  error "eco: [llength $select_nand] read terms of double seen found"
}
set select_nand [lindex $select_nand 0]
expect_master $select_nand NAND2* "the offset 0x28 select"
set decode_high [pin_net $select_nand A]
set decode_low [pin_net $select_nand B]

# Held request bits
set held_write_n [pin_net $held_write QN]
set held_data0_n [pin_net $held_data0 QN]
set held_data1_n [pin_net $held_data1 QN]

# Corrected error: the NAND of the two single-error flags of the memories
set link_single_n [pin_net $link_single QN]
set free_single_n [pin_net $free_single QN]
set single_error {}
foreach load [loads_on $link_single_n] {
  set cell [lindex $load 0]
  if {![string match NAND2* [master_of $cell]]} {
    continue
  }
  set other [pin_net $cell [expr {[lindex $load 1] eq "A" ? "B" : "A"}]]
  while {$other ne $free_single_n && [string match BUF* [master_of [driver $other]]]} {
    set other [pin_net [driver $other] A]
  }
  if {$other eq $free_single_n} {
    lappend single_error [pin_net $cell Y]
  }
}
if {[llength $single_error] != 1} {
  error "eco: [llength $single_error] corrected-error terms found"
}
set single_error [lindex $single_error 0]

# Island: the buffer-domain island nearest to the cells that the change joins
set joined [list $double_next $double_seen $read_next $read_bit [driver $access_n] $select_nand \
  $held_write $held_data0 $held_data1 [driver $single_error]]
set inventory_file [file join $start_dir views ${design}_spares.csv]
set inventory [open $inventory_file]
set islands [dict create]
set spare_cells [dict create]
while {[gets $inventory line] >= 0} {
  if {[string match #* $line] || [string match name,* $line]} {
    continue
  }
  lassign [split $line ,] name cell function domain island x y orient inputs state
  if {$domain ne "buffer" || $state ne "unused"} {
    continue
  }
  dict lappend islands $island [list $x $y]
  dict lappend spare_cells $island/$function $name
}
close $inventory
set island {}
set best 1e9
foreach candidate [dict keys $islands] {
  set points [dict get $islands $candidate]
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set middle [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  set total 0.0
  foreach cell $joined {
    set total [expr {$total + [distance $middle [centre $cell]]}]
  }
  puts [format "eco: island %-22s %7.1f um to the joined cells" $candidate $total]
  if {$total < $best} {
    set best $total
    set island $candidate
    set island_middle $middle
  }
}
puts "eco: island $island"

# Reset: the inverter of the buffer reset with the fewest loads
# It reaches no layer above the change's, so that branching it moves no other mask.
set reset_net [pin_net $reset_or Y]
set reset_n {}
foreach load [loads_on $reset_net A] {
  set cell [lindex $load 0]
  if {![string match INV* [master_of $cell]]} {
    continue
  }
  set net [pin_net $cell Y]
  if {![within_layers $net]} {
    continue
  }
  set count [llength [loads_on $net]]
  if {$reset_n eq "" || $count < $reset_count} {
    set reset_n $net
    set reset_count $count
  }
}
if {$reset_n eq ""} {
  error "eco: no inverted buffer reset within the change's layers"
}

# Scan link: the shortest buffer-domain chain, opened at the direct link nearest to the
# island whose flops' scan-enable net lies within the change's layers
set chain_file $::env(SCAN_CHAIN_FILE)
set chains [open $chain_file]
set chain_lines [split [string trimright [read $chains] \n] \n]
close $chains
set chain_length [dict create]
set chain_cells [dict create]
foreach line $chain_lines {
  set fields [split $line " "]
  if {[lindex $fields 0] eq "chain"} {
    dict set chain_length [lindex $fields 1] [lrange $fields 2 4]
  } elseif {[lindex $fields 0] eq "cell"} {
    dict lappend chain_cells [lindex $fields 1] [string map {\\ {}} [lindex $fields 3]]
  }
}
set scan_chain {}
dict for {index fields} $chain_length {
  lassign $fields domain length inverted
  if {$domain eq "buffer" && ($scan_chain eq "" || $length < $scan_chain_length)} {
    set scan_chain $index
    set scan_chain_length $length
  }
}
set link {}
set best 1e9
set cells [dict get $chain_cells $scan_chain]
for {set position 0} {$position + 1 < [llength $cells]} {incr position} {
  set earlier [$block findInst [lindex $cells $position]]
  set later [$block findInst [lindex $cells [expr {$position + 1}]]]
  set link_net [pin_net $earlier QN]
  if {[pin_net $later SI] ne $link_net || ![within_layers $link_net]} {
    continue
  }
  set enable_net [pin_net $later SE]
  if {![within_layers $enable_net]} {
    continue
  }
  set gap [expr {[distance $island_middle [centre $earlier]] + [distance $island_middle [centre $later]]}]
  if {$gap < $best} {
    set best $gap
    set link [list $position $earlier $later $link_net $enable_net]
  }
}
if {$link eq ""} {
  error "eco: no direct link of chain $scan_chain within the change's layers"
}
lassign $link link_position link_earlier link_later link_net enable_net
puts "eco: chain $scan_chain opened after [$link_earlier getName] (position $link_position)"

# Every existing net that the change joins lies within its layers
foreach {net what} [list $double_seen_n "double seen" $double_keep_net "the seen term of double seen" \
    $read_select_net "the read select of bit 1" $read_next_net "the next state of read data bit 1" \
    $access_n "the access compare" $decode_high "the high offset decode" $decode_low "the low offset decode" \
    $held_write_n "held write" $held_data0_n "held data 0" $held_data1_n "held data 1" \
    $single_error "the corrected-error term"] {
  expect_within_layers $net $what
}

# Take the next free spare of a function from the island
set taken [dict create]
proc take_spare {function} {
  global island spare_cells taken block
  set names [lsort -dictionary [dict get $spare_cells $island/$function]]
  set count [expr {[dict exists $taken $function] ? [dict get $taken $function] : 0}]
  if {$count >= [llength $names]} {
    error "eco: island $island has no $function left"
  }
  dict set taken $function [expr {$count + 1}]
  set inst [$block findInst [lindex $names $count]]
  if {$inst eq "NULL"} {
    error "eco: spare [lindex $names $count] is not in the base"
  }
  $inst setDoNotTouch 0
  return $inst
}

# Move an input pin to a net, noting both nets
proc move_pin {inst pin net} {
  global changed_nets route_nets
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    lappend changed_nets $old
    lappend route_nets [$old getName]
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  if {[$net getWire] ne "NULL"} {
    lappend changed_nets $net
  }
  lappend route_nets [$net getName]
  note_change pin [$inst getName]/$pin "[expr {$old ne "NULL" ? [$old getName] : "open"}] -> [$net getName]"
}

# Give a spare's output a new net
proc new_output {inst pin name} {
  global block route_nets
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  [$inst findITerm $pin] connect $net
  lappend route_nets $name
  note_change net $name "made, driven by [$inst getName]/$pin"
  return $net
}

proc use_spare {function inputs output_pin output_name purpose} {
  set inst [take_spare $function]
  foreach {pin net} $inputs {
    move_pin $inst $pin $net
  }
  set net [new_output $inst $output_pin $output_name]
  note_change spare [$inst getName] "[master_of $inst] $purpose, drives $output_name"
  return [list $inst $net]
}

# Select offset 0x28 on an access
lassign [use_spare nand2 [list A $decode_high B $decode_low] Y eco_status_select_n "selects offset 0x28"] nand_select select_n
lassign [use_spare or2 [list A $access_n B $select_n] Y eco_status_access_n "is low on an access to STATUS"] or_access status_access_n
lassign [use_spare or2 [list A $status_access_n B $held_write_n] Y eco_status_write_n "is low on a write to STATUS"] or_write status_write_n

# Clear terms of the two flags
lassign [use_spare nor2 [list A $status_write_n B $held_data0_n] Y eco_double_clear "clears double seen"] nor_double_clear double_clear
lassign [use_spare nor2 [list A $status_write_n B $held_data1_n] Y eco_single_clear "clears single seen"] nor_single_clear single_clear

# Double seen keeps its value unless cleared
lassign [use_spare nor2 [list A $double_seen_n B $double_clear] Y eco_double_keep "keeps double seen"] nor_double_keep double_keep
move_pin $double_next A2 $double_keep

# Single seen: the new register
set flop [take_spare flop]
set single_seen_n [new_output $flop QN eco_single_seen_n]
note_change spare [$flop getName] "[master_of $flop] holds single seen, drives eco_single_seen_n"
lassign [use_spare nor2 [list A $single_seen_n B $single_clear] Y eco_single_keep "keeps single seen"] nor_single_keep single_keep
lassign [use_spare oai21 [list A1 $single_keep A2 $single_error B $reset_n] Y eco_single_next_n "sets single seen, reset low"] oai_single single_next_n
lassign [use_spare inv1 [list A $single_next_n] Y eco_single_next "next state of single seen"] inv_single single_next
move_pin $flop D $single_next

# Read data bit 1 takes single seen at offset 0x28
lassign [use_spare inv1 [list A $single_seen_n] Y eco_single_seen "single seen"] inv_seen single_seen
lassign [use_spare nand2 [list A $reset_n B $single_seen] Y eco_single_read_n "single seen out of reset"] nand_read single_read_n
lassign [use_spare oai21 [list A1 $status_access_n A2 $single_read_n B $read_select_net] Y eco_read_next "read data bit 1 with single seen"] oai_read read_next
move_pin $read_bit D $read_next

# Scan: the flop follows the earlier flop of the opened link, and its scan enable comes
# from a buffer on the later flop's scan-enable net
lassign [use_spare buf2 [list A $enable_net] Y eco_single_seen_scan_enable "drives the scan enable of single seen"] buffer_enable scan_enable
move_pin $flop SE $scan_enable
move_pin $flop SI $link_net
move_pin $link_later SI $single_seen_n

# Rewrite the chain list with the flop in its chain
# SDFHx1 drives QN only, so the chain's inversion flips.
set out [open $chain_file w]
foreach line $chain_lines {
  set fields [split $line " "]
  if {[lindex $fields 0] eq "chain" && [lindex $fields 1] == $scan_chain} {
    puts $out [join [lreplace $fields 3 4 [expr {[lindex $fields 3] + 1}] [expr {1 - [lindex $fields 4]}]] " "]
  } elseif {[lindex $fields 0] eq "cell" && [lindex $fields 1] == $scan_chain && [lindex $fields 2] > $link_position} {
    puts $out [join [lreplace $fields 2 2 [expr {[lindex $fields 2] + 1}]] " "]
  } else {
    puts $out $line
  }
  if {[lindex $fields 0] eq "cell" && [lindex $fields 1] == $scan_chain && [lindex $fields 2] == $link_position} {
    puts $out "cell $scan_chain [expr {$link_position + 1}] [$flop getName]"
  }
}
close $out
note_change chain $scan_chain "[$flop getName] at position [expr {$link_position + 1}], after [$link_earlier getName]"

# Leave the replaced terms without loads
# Their inverters stay in place with open outputs, like a spare.
foreach net [list $double_keep_net $read_next_net] {
  if {[llength [loads_on $net]]} {
    error "eco: [$net getName] still has loads"
  }
}

# Check that every existing net whose wires the change replaces lies within its layers
set changed_nets [lsort -unique $changed_nets]
foreach net $changed_nets {
  expect_within_layers $net "a changed net"
}
set eco_route_nets [lsort -unique $route_nets]
set used 0
dict for {function count} $taken {
  incr used $count
}
puts "eco: $used spares of [dict size $taken] kinds used, [llength $changed_nets] existing nets gain or lose a pin, [expr {[llength $eco_route_nets] - [llength $changed_nets]}] nets made, [llength $eco_route_nets] nets to route"
