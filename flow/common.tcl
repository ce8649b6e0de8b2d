# Common settings of the layout flow

set design $::env(DESIGN_NAME)
set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set sdc_file $::env(SDC_FILE)

# Kit views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram7_2048x39.lef \
  $platform_dir/lef/fakeregfile_128x64.lef]

# Liberty of one corner (SS or FF), for the threshold flavors in use
proc corner_libraries {corner} {
  global platform_dir
  set lib_dir $platform_dir/lib/NLDM
  set files {}
  foreach vt $::env(FLOW_VT) {
    lappend files \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }

  # The macros have one typical view, which serves both corners.
  lappend files $lib_dir/fakeram7_2048x39.lib $lib_dir/fakeregfile_128x64.lib
  return $files
}

# Read the libraries of the named corners (slow first)
proc read_libraries {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach file [corner_libraries [string toupper [string range $corner 0 1]]] {
        read_liberty -corner $corner $file
      }
    }
  } else {
    foreach file [corner_libraries SS] {
      read_liberty $file
    }
  }
}

# Open the database of an earlier stage, with its timing
# The flow's own constraints go into a mode named flow before they are read, because
# the first set_mode of a session drops what the unnamed mode holds, and the test modes
# may join later.
proc load_stage {odb {corners {ss}} {with_sdc 1}} {
  global results_dir sdc_file platform_dir
  puts "flow: loading $odb"
  read_libraries $corners
  read_db $results_dir/$odb
  if {$with_sdc} {
    set_mode flow
    read_sdc $sdc_file
  }
  source $platform_dir/setRC.tcl
  flow_barred_cells
}

# Time the test modes beside the flow's own
# Shift runs every domain on scan_clk and capture the ring domain, so each has paths
# that the flow's mode does not time. Each test mode gets a scene at every corner of
# the session, and repair then works on all scenes at once. Capture is read first:
# the port budgets take their reference from the clock's arrivals in every scene of
# the session, and shift's scan_clk, which reaches all domains, would pull capture's
# reference off the ring domain.
set test_modes {capture shift}

proc add_test_modes {corners} {
  global sdc_file design test_modes
  foreach mode $test_modes {
    set_mode $mode
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries [string toupper [string range $corner 0 1]]]
    }
    read_sdc [file join [file dirname $sdc_file] ${design}_$mode.sdc]
    puts "flow: mode $mode timed at [join $corners {, }]"
  }
  set_mode flow
}

# Bar cells that layout must not add
# Scan flops come only from the scan swap, clock gates only from the RTL, and flops
# without a scan twin not at all.
proc flow_barred_cells {} {
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4* */DFFLQ* */DHL* */DLL*}]
  # SLVT serves the clock tree's buffers alone, which the tree stage swaps in
  set_dont_use [get_lib_cells -quiet */*_ASAP7_75t_SL]
}

# Clock net that a controller's output drives
proc controller_net {controller} {
  foreach name [list $controller.u_clock_mux.u_or $controller.u_or] {
    set or_gate [[ord::get_db_block] findInst $name]
    if {$or_gate ne "NULL"} {
      return [[$or_gate findITerm Y] getNet]
    }
  }
  error "flow: no clock mux output in $controller"
}

# Write the stage's database, and a DEF of it once it has a floorplan
proc save_stage {name {with_def 1}} {
  global results_dir
  write_db $results_dir/$name.odb
  if {$with_def} {
    write_def $results_dir/$name.def
  }
  puts "flow: saved $name"
}

# Count cells by kind into a short report
proc report_cell_counts {file stage} {
  set block [ord::get_db_block]
  set counts [dict create macros 0 registers 0 clock_gates 0 buffers 0 taps 0 fill 0 logic 0]
  set area [dict create macros 0.0 registers 0.0 clock_gates 0.0 buffers 0.0 taps 0.0 fill 0.0 logic 0.0]
  set flavors [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set kind macros
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
      set kind taps
    } elseif {[$master isFiller] || [string match FILLER* $name] || [string match DECAP* $name]} {
      set kind fill
    } elseif {[string match ICG* $name]} {
      set kind clock_gates
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
      set kind registers
    } elseif {[regexp {^(BUF|INV|HB)} $name]} {
      set kind buffers
    } else {
      set kind logic
    }
    dict incr counts $kind
    dict set area $kind [expr {[dict get $area $kind] + [$master getWidth] * [$master getHeight] / 1e6}]
    if {$kind ni {macros taps fill} && [regexp {_ASAP7_75t_(\w+)$} $name -> flavor]} {
      dict incr flavors $flavor
    }
  }

  set cells 0
  set out [open $file w]
  puts $out "Cell counts at $stage"
  puts $out ""
  puts $out [format "%-12s %8s %12s" kind cells "area (um2)"]
  foreach kind {registers clock_gates buffers logic taps fill macros} {
    puts $out [format "%-12s %8d %12.1f" $kind [dict get $counts $kind] [dict get $area $kind]]
    if {$kind ni {macros fill}} {
      incr cells [dict get $counts $kind]
    }
  }
  puts $out ""
  puts $out "standard cells without fill: $cells"
  puts $out "instances: [llength [$block getInsts]]"
  foreach flavor [lsort [dict keys $flavors]] {
    puts $out [format "flavor %-4s %8d" $flavor [dict get $flavors $flavor]]
  }
  close $out
  puts "flow: cell counts in $file"
}

# Worst slack and total negative slack of each path group (one per capture clock)
# in one mode, at all of its corners
proc report_clock_slacks {file title {delay max} {mode flow}} {
  set check [expr {$delay eq "max" ? "Setup" : "Hold"}]
  set_mode $mode
  set scenes [get_scenes -modes $mode]
  set out [open $file w]
  puts $out "$check slack in mode $mode after $title (ps)"
  puts $out ""
  puts $out [format "%-16s %10s %12s %9s" group "worst" "total neg" failing]
  foreach group [sta::path_group_names] {
    set worst [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1 -scenes $scenes]
    if {![llength $worst]} {
      continue
    }
    set failing [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -scenes $scenes]
    set total 0.0
    foreach path_end $failing {
      set total [expr {$total + [$path_end slack]}]
    }
    set line [format "%-16s %10.1f %12.1f %9d" $group [sta::time_sta_ui [[lindex $worst 0] slack]] [sta::time_sta_ui $total] [llength $failing]]
    puts $out $line
    puts "timing: $mode [string tolower $check] $line"
  }
  close $out
  set_mode flow
}
