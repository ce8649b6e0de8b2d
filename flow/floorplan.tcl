# Floorplan: outline, keep-out, macros and pins

source [file join [file dirname [info script]] common.tcl]
load_stage 1_setup.odb {ss} 0

set block [ord::get_db_block]

# Measure the synthesized cells and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the die from the utilization target
# The die is twice as tall as wide, and the core lies one margin inside it. The core
# less the keep-out holds cells and macros at the target utilization, so its width
# solves (width - 2 margin) (2 width - 2 margin) = needed area.
set utilization 0.54
set margin 1.08
set keepout_depth 30.0
set keepout_height 20.0
set keepout_area [expr {($keepout_depth - $margin) * $keepout_height}]
set core_needed [expr {($cell_area + $macro_area) / $utilization + $keepout_area}]
set width_by_area [expr {(6 * $margin + sqrt(36 * $margin ** 2 - 8 * (4 * $margin ** 2 - $core_needed))) / 4}]

# Check it against the columns, west to east
# Each row beside a macro keeps a 2 um halo and must be 14 um long or more to get a
# tap, so the buffer-domain column and the east channel are at least 14 um of rows.
set halo 2.0
set tapped_row 14.04
set bank_width 8.36
set pointer_width 20.33
set pointer_gap 0.5
set logic_column [expr {$tapped_row + 2 * $halo}]
set channel [expr {$tapped_row + $halo}]
# The banks' west edges carry no pins and face only the keep-out and the lane logic's
# rows, which the taps already end 2 um short of them, so 1 um of gap is kept there.
set bank_west_gap 1.0
set bank_x [expr {$keepout_depth + $bank_west_gap}]
set width_by_columns [expr {$bank_x + $bank_width + $logic_column + 2 * $pointer_width + $pointer_gap + $channel + $margin}]

# Take the larger, on a grid of 0.54 um (ten sites, two rows)
set die_width [expr {0.54 * ceil(max($width_by_area, $width_by_columns) / 0.54)}]
set die_height [expr {2 * $die_width}]
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

set core_area [expr {($core_right - $margin) * ($core_top - $margin)}]
set floorplan_utilization [expr {($cell_area + $macro_area) / ($core_area - $keepout_area)}]
set out [open $reports_dir/floorplan.txt w]
puts $out "Floorplan sizing"
puts $out ""
puts $out [format "standard cells   %10.1f um2" $cell_area]
puts $out [format "macros           %10.1f um2" $macro_area]
puts $out [format "keep-out in core %10.1f um2" $keepout_area]
puts $out [format "width by area    %10.2f um at %.0f%%" $width_by_area [expr {100 * $utilization}]]
puts $out [format "width by columns %10.2f um" $width_by_columns]
puts $out [format "die              %10.2f x %.2f um" $die_width $die_height]
puts $out [format "core             %10.2f x %.2f um" [expr {$core_right - $margin}] [expr {$core_top - $margin}]]
puts $out [format "utilization      %10.1f %%" [expr {100 * $floorplan_utilization}]]
close $out
puts "floorplan: die $die_width x $die_height um, utilization [format %.1f [expr {100 * $floorplan_utilization}]] %"

# Snap a point to the site and row grid of the core
proc snap {x y} {
  global margin
  list [expr {$margin + 0.054 * round(($x - $margin) / 0.054)}] [expr {$margin + 0.27 * round(($y - $margin) / 0.27)}]
}

# Keep-out for the process monitor
# Cells are kept out by a placement blockage and by cutting the rows, so that the
# rails stop at its edge. Signals may cross it on M6 and M7 only.
set keepout_bottom [expr {$die_height / 2 - $keepout_height / 2}]
set keepout_top [expr {$die_height / 2 + $keepout_height / 2}]
create_blockage -region [list 0 $keepout_bottom $keepout_depth $keepout_top]
foreach layer {M1 M2 M3 M4 M5} {
  create_obstruction -region [list 0 $keepout_bottom $keepout_depth $keepout_top] -layer $layer
}

set dbu [$block getDbUnitsPerMicron]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_top * $dbu || [$box yMax] <= $keepout_bottom * $dbu} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] row_x row_y
  set first_site [expr {int(ceil(($keepout_depth * $dbu - $row_x) / double($site_width)))}]
  set sites [expr {[$row getSiteCount] - $first_site}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {$row_x + $first_site * $site_width}] $row_y $orient HORIZONTAL $sites $site_width
}

# Shift a macro sideways so that the edge with its pins lies on an M5 track
# The placer puts the pins on M4 tracks only. A via dropped on a pin inside that edge
# reaches within spacing of the end of the macro's supply stripes, 48 nm in from the
# edge. M5 tracks run every 48 nm from 12 nm.
proc on_m5_track {x width orientation} {
  set edge [expr {$orientation eq "MY" ? $width : 0.0}]
  expr {0.012 + 0.048 * round(($x + $edge - 0.012) / 0.048) - $edge}
}

# Find the macros by instance name
proc find_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {![llength $found]} {
    error "floorplan: no macro matches $pattern"
  }
  return [lsort -dictionary $found]
}

# Front-buffer banks
# One column just east of the keep-out, bank 0 at the top, centred on the die. Their
# pins lie on the west edge of the view, so the banks are mirrored to face east, towards
# the drain.
set banks [find_macros u_front_buffer.u_bank*]
set bank_height 33.6
set bank_gap 1.08
set column_height [expr {[llength $banks] * $bank_height + ([llength $banks] - 1) * $bank_gap}]
set y [expr {$die_height / 2 + $column_height / 2 - $bank_height}]
foreach bank $banks {
  lassign [snap $bank_x $y] x y
  place_macro -macro_name $bank -location [list [on_m5_track $x $bank_width MY] $y] -orientation MY
  set y [expr {$y - $bank_height - $bank_gap}]
}

# Pointer macros
# Side by side and upright, centred on the die, with the tapped channel to their east.
# The placer moves each macro by less than a track pitch, so that its pins lie on the
# tracks, and the gap between the two keeps them apart.
# The link memory faces west towards the queue manager, and the free memory is
# mirrored to face east into the channel.
set pointer_height 166.6
set pointer_y [expr {$die_height / 2 - $pointer_height / 2}]
set free_x [expr {$core_right - $channel - $pointer_width}]
set free_ram [find_macros u_free_list.u_free_ram.*]
set link_ram [find_macros u_queue_mgr.u_link_ram.*]
lassign [snap $free_x $pointer_y] free_x pointer_y
set free_x [on_m5_track $free_x $pointer_width MY]
set link_x [on_m5_track [expr {$free_x - $pointer_width - $pointer_gap}] $pointer_width R0]
place_macro -macro_name $free_ram -location [list $free_x $pointer_y] -orientation MY
place_macro -macro_name $link_ram -location [list $link_x $pointer_y] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Pins
# Lanes 0 and 1 lie north of the keep-out and lanes 2 and 3 south of it, in that
# order from north to south. Each lane keeps its own stretch of the west edge.
proc lane_ports {lane} {
  lmap port [get_ports "lane${lane}_*"] { get_full_name $port }
}
set edge_end 2.0
set north_middle [expr {($keepout_top + $die_height - $edge_end) / 2}]
set south_middle [expr {($edge_end + $keepout_bottom) / 2}]
set_io_pin_constraint -pin_names [lane_ports 0] -region left:$north_middle-[expr {$die_height - $edge_end}]
set_io_pin_constraint -pin_names [lane_ports 1] -region left:[expr {$keepout_top + 1}]-$north_middle
set_io_pin_constraint -pin_names [lane_ports 2] -region left:$south_middle-[expr {$keepout_bottom - 1}]
set_io_pin_constraint -pin_names [lane_ports 3] -region left:$edge_end-$south_middle

# Packet memory, descriptors and releases on the east edge
set east_ports [lmap port [get_ports {pm_* dq_* rel_*}] { get_full_name $port }]
set_io_pin_constraint -pin_names $east_ports -region right:*

# Clocks over their domains, then resets, ring and test on the north edge
set_io_pin_constraint -pin_names fabric_clk -region top:[expr {$die_width * 0.25 - 2}]-[expr {$die_width * 0.25 + 2}]
set_io_pin_constraint -pin_names buffer_clk -region top:[expr {$die_width * 0.75 - 2}]-[expr {$die_width * 0.75 + 2}]
set north_ports [lmap port [get_ports {ring_clk scan_clk *_rst_n ring_in_* ring_out_* test_mode scan_en scan_in* scan_out*}] { get_full_name $port }]
set_io_pin_constraint -pin_names $north_ports -region top:*

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance $edge_end

# Scan swap
# Every flop takes its scan twin before the grid is built.
set scan_swap $::env(SCAN_SWAP_TCL)
if {![file exists $scan_swap]} {
  error "floorplan: the scan swap script $scan_swap is missing"
}
source $scan_swap

save_stage 2_floorplan
