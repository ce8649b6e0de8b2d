# Spare-cell connections

source [file join [file dirname [info script]] common.tcl]
set stage [expr {[info exists ::env(SPARE_STAGE)] ? $::env(SPARE_STAGE) : "10_final"}]
read_db $results_dir/$stage.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(SPARE_CONNECTIONS) w]
puts $out "# Spare cells of $design at stage $stage with the nets at their pins, written by flow/spare_inventory.tcl"
puts $out "design $design"
puts $out "stage $stage"

# List each spare with its place, and note the nets at its signal pins
# Only the spare's own pins are listed on a supply net, to keep the file small.
set masters [dict create]
set nets [dict create]
set supply_pins [dict create]
set spare_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set master [$inst getMaster]
  dict set masters [$master getName] $master
  set box [$inst getBBox]
  puts $out [join [list spare $name [$master getName] \
    [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
    [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    [$inst getOrient]]]
  incr spare_count
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets [$net getName] $net
    if {[$net getSigType] in {POWER GROUND}} {
      dict lappend supply_pins [$net getName] $name [[$iterm getMTerm] getName]
    }
  }
}
if {!$spare_count} {
  error "spare inventory: no spare cells in $results_dir/$stage.odb"
}

# List every pin and port on those nets
set cells [dict create]
set ports [dict create]
dict for {net_name net} $nets {
  set line [list net $net_name [$net getSigType]]
  if {[dict exists $supply_pins $net_name]} {
    lappend line {*}[dict get $supply_pins $net_name]
  } else {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend line [$inst getName] [[$iterm getMTerm] getName]
      dict set masters [[$inst getMaster] getName] [$inst getMaster]
      if {![string match spare_* [$inst getName]]} {
        dict set cells [$inst getName] [[$inst getMaster] getName]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend line PIN [$bterm getName]
      dict set ports [$bterm getName] [$bterm getIoType]
    }
  }
  puts $out [join $line]
}
dict for {name master_name} $cells {
  puts $out "cell $name $master_name"
}
dict for {name direction} $ports {
  puts $out "port $name $direction"
}

# Give the signal pins of every cell kind met
dict for {master_name master} $masters {
  set line [list master $master_name]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend line [$mterm getName] [$mterm getIoType] [$mterm getSigType]
    }
  }
  puts $out [join $line]
}
close $out
puts "spare inventory: $spare_count spares and [dict size $nets] nets written to $::env(SPARE_CONNECTIONS)"
