# Generic gates of the newer release

set top [lindex $argv 0]
set out [lindex $argv 1]
set lib_dir [lindex $argv 2]
set boxes [split [lindex $argv 3] ,]
set sources [lrange $argv 4 end]
puts "equiv-releases: generic gates of $top into $out"

# Read the kit cells that the RTL instantiates
read_liberty [lsort [glob $lib_dir/*.lib]]

# Keep every register of the RTL, in its own polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the RTL with the memory wrappers as black boxes
set_thread_count $::env(NUM_CORES)
set box_options {}
foreach box $boxes {
  lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options {*}$sources

# Stop once the words are cut into bits, before any gate is optimised or mapped
synthesize -provable -dump blast=$out -stop_after blast
puts "equiv-releases: wrote $out"
