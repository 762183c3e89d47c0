# Kit views, corners and constraints for every OpenROAD stage
source flow/settings.tcl
set_thread_count $threads

# Read Liberty at both corners
proc read_libraries {} {
  global corners corner_lib cell_lib_dir sram_masters kit_dir
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $cell_lib_dir/$corner_lib($corner)
    foreach master $sram_masters {
      read_liberty -corner $corner $kit_dir/${master}_$corner.lib
    }
  }
}

# Read LEF views, technology first
proc read_views {} {
  global tech_lef cell_lef sram_masters kit_dir
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $kit_dir/$master.lef
  }
}

# Set layer parasitics for estimates at each corner
# Wires are estimated on met2 and met3 for signals and on met3 and met4 for clocks.
proc set_parasitics {} {
  global corners kit_dir signal_layers clock_layers
  foreach corner $corners {
    source $kit_dir/rc_$corner.tcl
    set_wire_rc -corner $corner -signal -layers {met2 met3}
    set_wire_rc -corner $corner -clock -layers {met3 met4}
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Read the functional constraints, with scan_en left free
# A warning while reading, such as a name that matches nothing, stops the stage.
proc read_constraints {} {
  set ::flow_scan_en_free 1
  utl::teeStringBegin
  read_sdc constraints/func.sdc
  set messages [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $messages]
  if {[llength $warnings]} {
    utl::error FLW 1 "constraints gave warnings: [join $warnings {; }]"
  }
}

# Open a stage's starting database
proc open_database {file} {
  global dont_use
  read_libraries
  read_db $file
  set_dont_use $dont_use
  set_parasitics
  read_constraints
}

# Stop if check_setup finds an unconstrained endpoint, a loop or an unclocked register
# Inputs without an input delay are listed apart: only the asynchronous resets may lack one.
# Scan inputs of flops are left out until the chains are stitched.
proc require_clean_setup {} {
  utl::redirectStringBegin
  check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
  set messages [utl::redirectStringEnd]
  set unstitched 0
  set findings {}
  foreach line [split $messages "\n"] {
    if {[regexp {^\s+\S+/(SCD|SCE)$} $line]} {
      incr unstitched
    } elseif {[string trim $line] ne "" && ![regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} {
      lappend findings $line
    }
  }
  if {$unstitched} {
    puts "check_setup: $unstitched scan inputs wait for stitching"
  }
  if {[llength $findings]} {
    puts [join $findings "\n"]
    utl::error FLW 2 "check_setup is not clean"
  }
  utl::teeStringBegin
  check_setup -verbose -no_input_delay
  set messages [utl::teeStringEnd]
  foreach line [split $messages "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name] && $name ni {core_rst_n adc_i_rst_n adc_q_rst_n}} {
      utl::error FLW 4 "input $name has no input delay"
    }
  }
  puts "check_setup clean"
}

# Stop if a supply net is open or a supply pin is unconnected
# Before detailed placement only fixed instances are held to the grid.
proc require_power_grid {{placed 1}} {
  foreach net {VDD VSS} {
    if {$placed} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        utl::error FLW 3 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
  puts "power grid connected"
}

# Report setup slack, total negative slack and the worst path for each clock at the slow corner
proc report_clock_slack {title} {
  puts "\n$title: setup at the slow corner"
  puts [format "%-10s %9s %11s %8s  %s" clock wns_ns tns_ns failing "worst path"]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.0 -to $clock]
    set tns 0.0
    foreach path $paths {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    set worst [find_timing_paths -path_delay max -corner slow -sort_by_slack -to $clock]
    if {![llength $worst]} {
      puts [format "%-10s %9s" $name none]
      continue
    }
    set path [lindex $worst 0]
    puts [format "%-10s %9.3f %11.3f %8d  %s -> %s" $name [get_property $path slack] $tns [llength $paths] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
