# Spare-cell inventory

source [file join [file dirname [info script]] common.tcl]
set stage [expr {[info exists ::env(SPARE_STAGE)] ? $::env(SPARE_STAGE) : "10_final"}]
read_db $results_dir/$stage.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inventory $::env(SPARE_INVENTORY)

# Read domain, island and function from each spare's name
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_((fabric|buffer|ring)_[a-z]+_[0-9]+)_([a-z]+[0-9]*)_[0-9]+$} $name -> island domain function]} {
    error "spare inventory: $name does not follow the spares' naming"
  }
  if {$function eq "tie"} {
    set function holding_tie
  }
  lappend spares [list $inst $function $domain $island]
}
if {![llength $spares]} {
  error "spare inventory: no spare cells in $results_dir/$stage.odb"
}

# Note the nets of the holding ties
set tie_nets [dict create]
foreach spare $spares {
  lassign $spare inst function
  if {$function ne "holding_tie"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set tie_nets [[$iterm getNet] getName] 1
    }
  }
}

# Count the loads of a spare's output
# A holding tie drives spare inputs as it should, so only a load outside the spares
# counts for it.
proc output_loads {net inst function} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst || ![$iterm isInputSignal]} {
      continue
    }
    if {$function eq "holding_tie" && [string match spare_* [[$iterm getInst] getName]]} {
      continue
    }
    incr loads
  }
  return $loads
}

set rows {}
set used_count 0
foreach spare $spares {
  lassign $spare inst function domain island
  set name [$inst getName]

  # Note the net of each input
  set inputs {}
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$net ne "NULL"} {
      lappend inputs "$pin=[$net getName]"
    }
    if {$function eq "flop" && $pin eq "D" && ($net eq "NULL" || ![dict exists $tie_nets [$net getName]])} {
      set used 1
    }
  }

  # Decide whether the spare serves the logic, and name the nets it drives
  set driven {}
  set serves {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    lappend driven [$net getName]
    if {[output_loads $net $inst $function]} {
      set used 1
      lappend serves [$net getName]
    }
  }
  if {$used && $function eq "flop"} {
    set serves $driven
  }
  if {$used} {
    set state used
    incr used_count
  } else {
    set state unused
    set serves {}
  }

  set box [$inst getBBox]
  lappend rows [list $name [[$inst getMaster] getName] $function $domain $island \
    [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
    [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    [$inst getOrient] [join $inputs " "] $state [join $serves " "]]
}

# Write one line for each spare, by island
set out [open $inventory w]
puts $out "# Spare cells of $design, written by flow/spare_inventory.tcl (make spare-inventory)"
puts $out "# from the database of stage $stage. Locations are cell centres in um; inputs name their nets."
puts $out "# State used marks a spare that drives a load or a flop whose D has left its tie, and serves names the net that it drives."
puts $out "name,cell,function,domain,island,x_um,y_um,orient,inputs,state,serves"
foreach row [lsort -dictionary -index 0 $rows] {
  puts $out [join $row ,]
}
close $out
puts "spare inventory: [llength $rows] spares written to $inventory, $used_count of them used"
