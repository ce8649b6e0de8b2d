# Detailed route, extraction and reports of an ECO

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set keep_fill [expr {[info exists ::env(ECO_KEEP_FILL)] && $::env(ECO_KEEP_FILL)}]

if {$keep_fill} {
  # Open the metal-only change with its changed nets spliced in
  read_libraries {ss ff}
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $results_dir/13_eco_spliced.def
  set_mode flow
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  flow_barred_cells
} else {
  load_stage 11_eco_place.odb {ss ff}

  # Route the new and changed nets between the start's wires
  set_routing_layers -signal M2-M7 -clock M5-M7
  detailed_route -output_drc $reports_dir/eco_route_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64
  global_connect
}
check_antennas -report_file $reports_dir/eco_antenna.rpt
check_placement -verbose

# Extract the routed wires, once for both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/$design.spef
add_test_modes {ss ff}
read_spef $results_dir/$design.spef

# Report the routed timing in every mode
report_clock_slacks $reports_dir/final_setup.txt "ECO routing, extracted, both corners"
report_clock_slacks $reports_dir/final_hold.txt "ECO routing, extracted, both corners" min
foreach mode $test_modes {
  report_clock_slacks $reports_dir/final_setup_$mode.txt "ECO routing, extracted, both corners" max $mode
  report_clock_slacks $reports_dir/final_hold_$mode.txt "ECO routing, extracted, both corners" min $mode
}
foreach corner {ss ff} {
  report_clock_latency -corner $corner > $reports_dir/final_latency_$corner.txt
  report_clock_skew -corner $corner > $reports_dir/final_skew_$corner.txt
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports_dir/final_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports_dir/final_hold_paths.txt
report_cell_counts $reports_dir/cells_final.txt "ECO routing"

# Report the slack at every register pin that a changed net reaches
if {[file exists $results_dir/eco_route.txt]} {
  set endpoints {}
  set route_file [open $results_dir/eco_route.txt]
  while {[gets $route_file line] >= 0} {
    if {[lindex $line 0] ne "net"} {
      continue
    }
    set net [[ord::get_db_block] findNet [lindex $line 1]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$inst getMaster] isSequential]} {
        lappend endpoints "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  close $route_file

  # Add the registers that a cell with a moved pin drives
  set change_file [open $results_dir/eco_changes.csv]
  while {[gets $change_file line] >= 0} {
    if {![string match pin,* $line]} {
      continue
    }
    set object [lindex [split $line ,] 1]
    set inst [[ord::get_db_block] findInst [string range $object 0 [expr {[string last / $object] - 1}]]]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [[$load getMaster] isSequential]} {
          lappend endpoints "[$load getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  close $change_file
  set out [open $reports_dir/eco_endpoints.txt w]
  puts $out "Slack at the register pins of the changed nets, extracted, worst of SS and FF (ps)"
  puts $out [format "%-60s %-8s %10s %10s" pin mode setup hold]
  set untimed 0
  foreach mode [concat flow $test_modes] {
    set_mode $mode
    set scenes [get_scenes -modes $mode]
    foreach name [lsort -unique $endpoints] {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        error "eco route: no pin $name"
      }
      set slacks {}
      foreach delay {max min} {
        set path [find_timing_paths -to $pin -path_delay $delay -scenes $scenes]
        lappend slacks [expr {[llength $path] ? [format %.1f [sta::time_sta_ui [[lindex $path 0] slack]]] : "none"}]
      }
      if {$slacks eq {none none}} {
        incr untimed
        continue
      }
      puts $out [format "%-60s %-8s %10s %10s" $name $mode {*}$slacks]
    }
  }
  puts $out "$untimed pins and modes without a timed path (tied spare inputs, scan enable held by the mode)"
  set_mode flow
  close $out
  puts "eco route: slack of [llength [lsort -unique $endpoints]] register pins written to eco_endpoints.txt"
}

# Estimate the static drop with the default activity
# M8 and M9 have no resistance in the kit's files; take those of its extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $reports_dir/final_ir_$net.csv
}

# Write the final database, DEF and netlist
write_verilog -remove_cells {FILLER*} $results_dir/$design.v
# Save under the final name that the views, the checks and sign-off read
save_stage 10_final
