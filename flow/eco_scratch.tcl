# Routing of a metal-only change between the base's wires
#
# The router moves the wires of neighbouring nets when it routes in place, so the
# changed nets are routed in a scratch copy of the layout. There, every other net
# keeps its shapes only as obstructions and is set special, which both routers skip.
# The changed nets' wires are then spliced into the layout by scripts/eco_splice.py.
# The scratch copy is read from DEF, since the database of the change stage crashes
# when its nets are made special.

source [file join [file dirname [info script]] common.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $results_dir/11_eco_place.def

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Read the nets to route and their layers
set route_file [open $results_dir/eco_route.txt]
set route_nets [dict create]
while {[gets $route_file line] >= 0} {
  if {[lindex $line 0] eq "layers"} {
    lassign [lrange $line 1 2] bottom_layer top_layer
  } elseif {[lindex $line 0] eq "net"} {
    set net [$block findNet [lindex $line 1]]
    if {$net eq "NULL"} {
      error "eco scratch: no net [lindex $line 1]"
    }
    dict set route_nets [$net getName] $net
  }
}
close $route_file
puts "eco scratch: [dict size $route_nets] nets to route on $bottom_layer to $top_layer"

# Window of the change: the pins of the nets to route, and a margin
set margin [expr {15 * $dbu}]
set window {}
dict for {name net} $route_nets {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$window eq ""} {
      set window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $window x1 y1 x2 y2
      set window [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
  }
}
lassign $window x1 y1 x2 y2
set window [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
puts "eco scratch: window [lmap value $window {format %.2f [expr {$value / double($dbu)}]}] um"

proc in_window {xa ya xb yb} {
  global window
  lassign $window x1 y1 x2 y2
  return [expr {$xb >= $x1 && $xa <= $x2 && $yb >= $y1 && $ya <= $y2}]
}

# Hold every other net: its shapes in the window become obstructions
set held 0
set blocked 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $route_nets [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          error "eco scratch: net [$net getName] has a via that is not a technology via"
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          set xa [expr {$x + [$box xMin]}]
          set ya [expr {$y + [$box yMin]}]
          set xb [expr {$x + [$box xMax]}]
          set yb [expr {$y + [$box yMax]}]
          if {[in_window $xa $ya $xb $yb]} {
            odb::dbObstruction_create $block [$box getTechLayer] $xa $ya $xb $yb
            incr blocked
          }
        }
      } elseif {[in_window [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        odb::dbObstruction_create $block [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        incr blocked
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco scratch: $held nets held, $blocked shapes in the window made obstructions"

# Route the changed nets within their layers
set_routing_layers -signal $bottom_layer-$top_layer
global_route -congestion_report_file $reports_dir/eco_scratch_congestion.rpt
detailed_route -output_drc $reports_dir/eco_scratch_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -droute_end_iter 64
# Check that the changed nets stay within the window, where every other net is held
dict for {name net} $route_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    lassign $window x1 y1 x2 y2
    if {[$shape xMin] < $x1 || [$shape xMax] > $x2 || [$shape yMin] < $y1 || [$shape yMax] > $y2} {
      error "eco scratch: net $name leaves the window at [$shape xMin] [$shape yMin]"
    }
  }
}
write_def $results_dir/12_eco_scratch.def
puts "flow: saved 12_eco_scratch"
