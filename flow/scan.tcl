# Scan chain stitching
source flow/backend.tcl
open_database $build_dir/place.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Chains by clock domain, in port order
set chain_clock {core_clk core_clk core_clk core_clk core_clk adc_i_clk adc_q_clk hclk}
if {[llength $chain_clock] != $scan_chains} {
  utl::error FLW 20 "[llength $chain_clock] chains assigned to clocks, settings give $scan_chains"
}

# Sort the scan flops by clock domain
set scan_master {__s(df|edf)}
array set domain {}
array set owner {}
foreach clock [lsort -unique $chain_clock] {
  set domain($clock) {}
  foreach cell [all_registers -cells -clock $clock] {
    set inst [sta::sta_to_db_inst $cell]
    if {![regexp $scan_master [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[info exists owner($name)]} {
      utl::error FLW 21 "$name is clocked by both $owner($name) and $clock"
    }
    set owner($name) $clock
    lappend domain($clock) $inst
  }
}
set unclocked 0
foreach inst [$block getInsts] {
  if {[regexp $scan_master [[$inst getMaster] getName]] && ![info exists owner([$inst getName])]} {
    puts "  no chain clock: [$inst getName]"
    incr unclocked
  }
}
if {$unclocked} {
  utl::error FLW 22 "$unclocked scan flops are on no chain's clock"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops in columns, alternating up and down, in the direction given
proc serpentine {insts direction column_width} {
  set columns [dict create]
  foreach inst $insts {
    lassign [center $inst] x y
    dict lappend columns [expr {$x / $column_width}] [list $x $y $inst]
  }
  set keys [lsort -integer [dict keys $columns]]
  if {$direction eq "west"} {
    set keys [lreverse $keys]
  }
  set order {}
  set upward 1
  foreach key $keys {
    set column [lsort -integer -index 1 [dict get $columns $key]]
    if {!$upward} {
      set column [lreverse $column]
    }
    foreach entry $column {
      lappend order [lindex $entry 2]
    }
    set upward [expr {!$upward}]
  }
  return $order
}

# Order one chain as a loop: east through its lower half and back west through its upper half
# Both ends then lie at the west side, where the scan ports are.
proc loop_order {insts column_width} {
  set by_y [lsort -integer -index 1 [lmap inst $insts {list {*}[center $inst] $inst}]]
  set half [expr {[llength $by_y] / 2}]
  set lower [lmap entry [lrange $by_y 0 [expr {$half - 1}]] {lindex $entry 2}]
  set upper [lmap entry [lrange $by_y $half end] {lindex $entry 2}]
  return [concat [serpentine $lower east $column_width] [serpentine $upper west $column_width]]
}

# Split each domain into its chains by height, bands of equal count
set column_width [expr {round(40.0 * $dbu)}]
foreach clock [lsort -unique $chain_clock] {
  set indices [lsearch -all $chain_clock $clock]
  set count [llength $indices]
  set by_y [lsort -integer -index 1 [lmap inst $domain($clock) {list {*}[center $inst] $inst}]]
  set size [expr {int(ceil([llength $by_y] / double($count)))}]
  set position 0
  foreach band $indices {
    set members [lmap entry [lrange $by_y [expr {$position * $size}] [expr {($position + 1) * $size - 1}]] {lindex $entry 2}]
    set chain($band) [loop_order $members $column_width]
    incr position
  }
}

# Keep a synchronizer's first stage off the end of a chain
# Its output would otherwise reach a scan port as a crossing with no second stage.
proc first_stage {inst} {
  return [regexp {sync_stage1_q} [$inst getName]]
}
for {set index 0} {$index < $scan_chains} {incr index} {
  set order $chain($index)
  set last [expr {[llength $order] - 1}]
  while {$last >= 0 && [first_stage [lindex $order $last]]} {
    incr last -1
  }
  if {$last < 0} {
    utl::error FLW 23 "chain $index holds only synchronizer first stages"
  }
  set tail [lindex $order $last]
  set chain($index) [concat [lreplace $order $last $last] [list $tail]]
}

# Find the internal scan enable, behind the port buffer
proc driven_net {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {__buf_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          return [$output getNet]
        }
      }
    }
  }
  return $net
}
set scan_enable [driven_net scan_en]
puts "scan enable net [$scan_enable getName]"

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    utl::error FLW 24 "[$inst getName] ([[$inst getMaster] getName]) has no pin $name"
  }
  return $iterm
}

# Return the net on a flop's Q, making one if Q is open
proc output_net {inst} {
  global block
  set iterm [pin $inst Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_q_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

proc attach {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Drive each scan input through a buffer at its pin
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
proc input_buffer {port} {
  global block buffer_master
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  set index [string map {[ _ ] {}} $port]
  set buffer [odb::dbInst_create $block $buffer_master "${index}_buffer"]
  set inner [odb::dbNet_create $block "${index}_buffered"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $inner
}

# Stitch each chain from its input to its output buffer
# The RTL ties each scan output low behind its port buffer; the chain takes over that buffer's input.
set removed_ties 0
for {set index 0} {$index < $scan_chains} {incr index} {
  set previous [input_buffer "scan_in\[$index\]"]
  foreach inst $chain($index) {
    attach [pin $inst SCD] $previous
    set previous [output_net $inst]
  }
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set port_buffer ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq ""} {
    utl::error FLW 25 "scan_out\[$index\] has no port buffer"
  }
  set input [$port_buffer findITerm A]
  set tie_net [$input getNet]
  attach $input $previous
  if {$tie_net ne "NULL"} {
    set loads 0
    set tie ""
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && $tie ne "" && [regexp {__conb_} [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
      incr removed_ties
    }
  }
}
puts "removed $removed_ties tie cells from the scan outputs"

# Connect every scan flop's enable
foreach name [array names owner] {
  attach [pin [$block findInst $name] SCE] $scan_enable
}

# Check that no scan input is left open
set open 0
foreach name [array names owner] {
  foreach pin_name {SCD SCE} {
    if {[[[$block findInst $name] findITerm $pin_name] getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open} {
  utl::error FLW 26 "$open scan inputs are still open"
}

# Report the chains
puts "\nscan chains"
puts [format "%-5s %-10s %6s  %-40s %s" chain clock flops first last]
for {set index 0} {$index < $scan_chains} {incr index} {
  puts [format "%-5d %-10s %6d  %-40s %s" $index [lindex $chain_clock $index] [llength $chain($index)] \
    [[lindex $chain($index) 0] getName] [[lindex $chain($index) end] getName]]
}
puts "flops on chains: [array size owner]"

# Buffer the scan enable and the long chain links
global_connect
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# Legalize and check
detailed_placement
check_placement -verbose
global_connect
require_power_grid
require_clean_setup

# Report
estimate_parasitics -placement
report_clock_slack "scan"
report_design_area
write_db $build_dir/scan.odb
