# Crossing endpoint with a broken scan connection

foreach name {SHIFT_CASE_DB SHIFT_CASE_CHAINS SHIFT_CASE_FLOP SHIFT_CASE_FAULT SHIFT_CASE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "shift case: set $name"
  }
}
set fault $::env(SHIFT_CASE_FAULT)
if {$fault ni {unchained inverted looped}} {
  error "shift case: SHIFT_CASE_FAULT is unchained, inverted or looped, not $fault"
}
set out_dir $::env(SHIFT_CASE_OUT)
file mkdir $out_dir

read_db $::env(SHIFT_CASE_DB)
set block [ord::get_db_block]

# Pick the first flop that the pattern names
set names [lsort [lmap cell [get_cells $::env(SHIFT_CASE_FLOP)] {[sta::sta_to_db_inst $cell] getName}]]
if {[llength $names] == 0} {
  error "shift case: $::env(SHIFT_CASE_FLOP) names no cell"
}
set flop [$block findInst [lindex $names 0]]
set flop_name [$flop getName]

# Find it and its successor in the chain list
set channel [open $::env(SHIFT_CASE_CHAINS)]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set chain ""
foreach line $lines {
  if {[regexp {^cell (\d+) (\d+) (\S+)$} $line -> line_chain position name] && $name eq $flop_name} {
    set chain $line_chain
    set flop_position $position
  }
}
if {$chain eq ""} {
  error "shift case: $flop_name is not in the chain list"
}
set successor_name ""
foreach line $lines {
  if {[regexp {^cell (\d+) (\d+) (\S+)$} $line -> line_chain position name]
      && $line_chain == $chain && $position == $flop_position + 1} {
    set successor_name $name
  }
}
if {$successor_name eq ""} {
  error "shift case: $flop_name ends chain $chain, pick a flop inside a chain"
}
set successor [$block findInst $successor_name]

# Break the flop's scan connection
# The scan enable tree is dont_touch, so a leaf net is released before it is cut.
set scan_input [$flop findITerm SI]
set scan_enable [$flop findITerm SE]
switch $fault {
  unchained {
    # stitch the successor to the flop's scan input, and tie the flop's SI and SE low
    set successor_input [$successor findITerm SI]
    set chain_net [$scan_input getNet]
    $successor_input disconnect
    $successor_input connect $chain_net
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] shift_case_tie]
    set tie_net [odb::dbNet_create $block shift_case_tie]
    [$tie findITerm L] connect $tie_net
    foreach iterm [list $scan_input $scan_enable] {
      [$iterm getNet] setDoNotTouch 0
      $iterm disconnect
      $iterm connect $tie_net
    }
    $tie setLocation {*}[$flop getLocation]
    $tie setPlacementStatus PLACED
    set change "taken out of chain $chain, $successor_name now follows its predecessor, SI and SE tied low"
  }
  inverted {
    # feed SE through an inverter from its own leaf of the enable tree
    set enable_net [$scan_enable getNet]
    $enable_net setDoNotTouch 0
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] shift_case_inverter]
    set inverted_net [odb::dbNet_create $block shift_case_inverter]
    $scan_enable disconnect
    [$inverter findITerm A] connect $enable_net
    [$inverter findITerm Y] connect $inverted_net
    $scan_enable connect $inverted_net
    $inverter setLocation {*}[$flop getLocation]
    $inverter setPlacementStatus PLACED
    set change "SE fed from scan_en through an inverter"
  }
  looped {
    # feed SI from the flop's own output
    $scan_input disconnect
    $scan_input connect [[$flop findITerm QN] getNet]
    set change "SI fed from its own QN"
  }
}

# Write the chain list, without the flop if it left its chain
set output {}
foreach line $lines {
  if {$fault eq "unchained"} {
    if {[regexp {^chain (\d+) (\S+) (\d+) (\d+) (.*)$} $line -> line_chain domain length inverted ports]
        && $line_chain == $chain} {
      set line "chain $chain $domain [expr {$length - 1}] [expr {1 - $inverted}] $ports"
    } elseif {[regexp {^cell (\d+) (\d+) (\S+)$} $line -> line_chain position name] && $line_chain == $chain} {
      if {$position == $flop_position} {
        continue
      }
      if {$position > $flop_position} {
        set line "cell $chain [expr {$position - 1}] $name"
      }
    }
  }
  lappend output $line
}
set channel [open $out_dir/scan_chains.txt w]
puts $channel [join $output "\n"]
close $channel

set channel [open $out_dir/flop.txt w]
puts $channel $flop_name
close $channel
write_db $out_dir/faulty.odb
puts "shift case: $flop_name (chain $chain position $flop_position) $change"
puts "shift case: database in $out_dir/faulty.odb"
