# Read back one mode's SDC view

set design $::env(DESIGN_NAME)
set sdc $::env(VIEW_SDC)
set netlist $::env(VIEW_NETLIST)
set view_files $::env(VIEW_FILES)
set faults {}
puts "sdc: $sdc on $netlist"

# Take the command set of a fresh session, before anything is read
set known_commands [info commands]

# Scan the text for files, procedures and unknown commands
set file [open $sdc]
set text [read $file]
close $file
set commands {}
set command ""
set line_number 0
foreach line [split $text "\n"] {
  incr line_number
  if {$command eq ""} {
    set first_line $line_number
  }
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  if {[regexp {^\s*(#|$)} $command]} {
    set command ""
    continue
  }
  lappend commands [list $first_line [string trim $command]]
  set command ""
}
if {[string trim $command] ne ""} {
  lappend faults "line $line_number: command not complete at the end of the file"
}

set used [dict create]
foreach entry $commands {
  lassign $entry line_number command
  set words [regexp -all -inline {(?:^|\[)\s*([A-Za-z_:][\w:]*)} $command]
  foreach {match word} $words {
    dict incr used $word
    if {$word eq "proc"} {
      lappend faults "line $line_number: defines a procedure"
    } elseif {$word eq "source" || [string match read_* $word] || $word in {open load package}} {
      set target [lindex $command 1]
      if {$target ni $view_files} {
        lappend faults "line $line_number: $word of a file outside the view set: [string range $command 0 100]"
      }
    } elseif {$word ni $known_commands} {
      lappend faults "line $line_number: $word is no command of the timer, so it needs a helper"
    }
  }
}
puts "sdc: [llength $commands] commands"
foreach word [lsort [dict keys $used]] {
  puts [format "sdc:   %-24s %5d" $word [dict get $used $word]]
}

# Read the libraries and the routed netlist
foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}
read_verilog $netlist
link_design $design

# Read the SDC alone and keep every message it gives
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
if {$status} {
  lappend faults "read_sdc stopped: $message"
}
set warnings 0
foreach line [split $messages "\n"] {
  if {$line eq ""} {
    continue
  }
  puts "sdc: read_sdc said: $line"
  if {[regexp -nocase {not found|unknown|no such|cannot|can't|error} $line]} {
    lappend faults "unresolved: $line"
  } elseif {[string match Warning* $line]} {
    incr warnings
    lappend faults "warning while reading: $line"
  }
}

# Show what the mode holds
foreach clock [all_clocks] {
  set sources [lmap pin [get_property $clock sources] { get_full_name $pin }]
  puts [format "sdc: clock %-12s period %8.1f on %s" [get_name $clock] [get_property $clock period] [join $sources " "]]
}
puts "sdc: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs in $design"

if {[llength $faults]} {
  foreach fault $faults {
    puts "sdc: FAIL: $fault"
  }
  puts "sdc: $sdc: [llength $faults] faults"
  exit 1
}
puts "sdc: $sdc: read alone, every object found, no outside file, no helper"
