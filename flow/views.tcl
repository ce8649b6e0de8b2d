# Hand-off views, one per session

source [file join [file dirname [info script]] common.tcl]
set view $::env(VIEW_KIND)
set name $::env(VIEW_NAME)
set views_dir $results_dir/views
file mkdir $views_dir
set ::clock_tree_built 1

switch $view {
  lef {
    load_stage 10_final.odb {ss} 0
    write_abstract_lef $views_dir/$design.lef
  }
  liberty {
    # Time the block at one corner only, with ideal port drivers
    # With several corners loaded, every arc would take the slow clock-to-output, and a
    # driver on the clock port would be counted into every arc.
    set ::sdc_ideal_drivers 1
    set corner [string toupper $name]
    foreach file [corner_libraries $corner] {
      read_liberty $file
    }
    read_db $results_dir/10_final.odb
    read_sdc $sdc_file
    read_spef $results_dir/$design.spef
    source $::env(VIEW_TIMING_SETTINGS)
    write_timing_model -library_name ${design}_$name -cell_name $design $views_dir/${design}_$name.lib
  }
  sdc {
    # Write the mode's constraints flat, with the port budgets of the built tree
    # The caller sets BUFFER_PERIOD_PS to the speed grade's period, and names the file
    # after the grade.
    set prefix [expr {[info exists ::env(VIEW_PREFIX)] ? $::env(VIEW_PREFIX) : $design}]
    load_stage 10_final.odb {ss} 0
    read_spef $results_dir/$design.spef
    read_sdc [file dirname $sdc_file]/${design}_$name.sdc
    write_sdc $views_dir/${prefix}_$name.sdc
    puts [format "views: buffer_clk period %.0f ps in %s_%s.sdc" [get_property [get_clocks buffer_clk] period] $prefix $name]
  }
  default {
    error "views: no view of kind $view"
  }
}
puts "views: wrote the $view view $name"
