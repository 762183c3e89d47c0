# Clock trees and timing repair
source flow/backend.tcl
open_database $build_dir/scan.odb
set_dont_use $repair_dont_use

set block [ord::get_db_block]

# Take the SRAM clock pins off the core clock before building its tree
# The tree builder gives macros a tree of their own, clocked well ahead of the registers. Each SRAM
# pin is clocked beside the leaf of its nearest register on the same clock once the tree is built instead.
# A pin behind its port's clock gate is left to the gate, which is hung on the tree like the others, and
# an unused port's pin is tied low.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![regexp {^clk\d$} [[$iterm getMTerm] getName]] || $net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {dlclkp|conb} [[[$driver getInst] getMaster] getName]]} continue
    set registers {}
    foreach sink [$net getITerms] {
      set master [[$sink getInst] getMaster]
      if {$sink ne $iterm && [$master isSequential] && ![$master isBlock] && ![regexp {dlclkp} [$master getName]]} {
        lappend registers $sink
      }
    }
    if {![llength $registers]} {
      utl::error FLW 30 "[$inst getName]/[[$iterm getMTerm] getName] shares its clock net with no register"
    }
    lappend sram_clocks [list $iterm $registers]
    $iterm disconnect
  }
}
puts "SRAM clock pins held back from the tree: [llength $sram_clocks]"

# Drive the core clock from a buffer at its pin
# Without it the port's driver pulls the whole trunk to the tree's root, which cost 1.1 ns of insertion
# at the slow corner. The lane trees start close to their pins and lose 0.2 ns with such a buffer.
set root_master [[ord::get_db] findMaster $clock_root_buffer]
foreach clock {core_clk} {
  set bterm [$block findBTerm $clock]
  set port_net [$bterm getNet]
  set tree_net [odb::dbNet_create $block "${clock}_root"]
  $tree_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
  }
  set buffer [odb::dbInst_create $block $root_master "${clock}_root_buffer"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $tree_net
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
}
detailed_placement

# Put every gated flop on its gate's clock while the trees are built
# The tree is then the one that an ungated design gets, and each gate later takes the place of a leaf
# buffer for its own flops, so a gated flop sees as many stages as an ungated one. A trial that kept
# the gates as sinks below the leaves clocked the gated flops 0.5 ns late, at 3.68 ns on average at ss.
set gated_flops [dict create]
set gated_srams [dict create]
set gate_clocks [dict create]
foreach inst [$block getInsts] {
  if {![regexp {dlclkp} [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  dict set gate_clocks $inst $clock_net
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend gated_srams $inst $iterm
      continue
    }
    dict set gated_flops $iterm $inst
    $iterm disconnect
    $iterm connect $clock_net
  }
  [$inst findITerm CLK] disconnect
}
foreach gate [dict keys $gated_srams] {
  if {[llength [lsearch -all -exact [dict values $gated_flops] $gate]]} {
    utl::error FLW 35 "clock gate [$gate getName] drives both SRAM pins and flops"
  }
}
puts "clock gates: [dict size $gate_clocks], [dict size $gated_flops] flops and\
  [llength [concat {*}[dict values $gated_srams]]] SRAM pins behind them"

# Build a tree for each clock from its pin buffer
# The lane clocks and hclk drive nets of their own, so each gets a tree apart from the core clock's.
set tree_nets {}
foreach port {adc_i_clk adc_q_clk hclk} {
  lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
lappend tree_nets core_clk_root

# Cluster sinks in groups of up to 20 within 80 um
# Left to choose, the tree builder took clusters of 10 within 50 um for core_clk (592 clusters under
# six H-tree levels in run route-c). Twice the sinks a cluster takes one level off the tree. A leaf then
# loads its clkbuf_16 with about 65 fF, where sign-off allows 150 ps of slew at the clock pins at tt; 30
# sinks within 100 um would come to about 120 fF and 140 ps before the wire.
set cluster_size 20
set cluster_diameter 80
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter -repair_clock_nets

# Put the core clock's root buffer back at its pin, and repeat the trunk to the tree's first buffer
# The tree builder moves the root buffer to the centre of the tree, which leaves the port driving the
# whole trunk. A clkbuf_16 drives 1.8 mm of met3 and met4 in about 0.4 ns at ss, where each repeater
# adds 0.3 ns, so a repeater goes in only every 2.5 mm. From the north-edge pin the trunk is about 0.85 mm.
set clock_trunk_spacing 2500
set root_buffer [$block findInst core_clk_root_buffer]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
$root_buffer setLocation [$pin_box xMin] [$pin_box yMin]
set trunk_net [[$root_buffer findITerm X] getNet]
set trunk_loads {}
foreach iterm [$trunk_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend trunk_loads $iterm
  }
}
set x0 [$pin_box xMin]
set y0 [$pin_box yMin]
set length -1
foreach load $trunk_loads {
  lassign [[$load getInst] getLocation] x y
  if {abs($x - $x0) + abs($y - $y0) > $length} {
    set tree_top [$load getInst]
    set length [expr {abs($x - $x0) + abs($y - $y0)}]
  }
}
lassign [$tree_top getLocation] x1 y1
set dx [expr {$x1 - $x0}]
set dy [expr {$y1 - $y0}]
set repeaters [expr {int($length / ($clock_trunk_spacing * 1000.0))}]
if {$repeaters && [llength $trunk_loads] != 1} {
  utl::error FLW 32 "core clock trunk needs repeaters but drives [llength $trunk_loads] tree tops"
}
set previous $root_buffer
for {set index 1} {$index <= $repeaters} {incr index} {
  set along [expr {$length * $index / double($repeaters + 1)}]
  if {$along <= abs($dx)} {
    set x [expr {round($x0 + ($dx < 0 ? -$along : $along))}]
    set y $y0
  } else {
    set x $x1
    set y [expr {round($y0 + ($dy < 0 ? -1 : 1) * ($along - abs($dx)))}]
  }
  set repeater [odb::dbInst_create $block $root_master "core_clk_trunk_buffer_$index"]
  set net [odb::dbNet_create $block "core_clk_trunk_$index"]
  $net setSigType CLOCK
  set load [lindex $trunk_loads 0]
  $load disconnect
  [$repeater findITerm A] connect [[$previous findITerm X] getNet]
  [$repeater findITerm X] connect $net
  $load connect $net
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  set previous $repeater
}
puts [format "core clock trunk: %d tree tops, %.0f um from the pin to the farthest, %s, %d repeaters" \
  [llength $trunk_loads] [expr {$length / 1000.0}] [$tree_top getName] \
  $repeaters]
detailed_placement

# Give the registers and gates that hang on a net above the leaves a leaf buffer of their own
# The tree builder hung 12 registers straight on a fifth-level net in run close-a, where they were clocked
# 0.4 to 0.7 ns ahead of the rest and alone took the skew over 0.6 ns.
set leaf_master [[ord::get_db] findMaster $clock_root_buffer]
set added_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver_inst [$driver getInst]
  if {![regexp {^clkbuf_\d} [$driver_inst getName]]} continue
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![$master isBlock]} {
      lappend registers $iterm
    }
  }
  if {![llength $registers]} continue
  set x 0
  set y 0
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] rx ry
    set x [expr {$x + $rx}]
    set y [expr {$y + $ry}]
  }
  set name [$net getName]
  set buffer [odb::dbInst_create $block $leaf_master "clkbuf_leaf_extra_$added_leaves"]
  set leaf_net [odb::dbNet_create $block "clknet_leaf_extra_$added_leaves"]
  $leaf_net setSigType CLOCK
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leaf_net
  $buffer setLocation [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]
  $buffer setPlacementStatus PLACED
  puts "  [llength $registers] registers on $name, above the leaves, moved to clkbuf_leaf_extra_$added_leaves"
  incr added_leaves
}
puts "leaf buffers added: $added_leaves"
detailed_placement

# Clock each SRAM pin from a buffer beside it, in parallel with its nearest register's leaf buffer
# The SRAM then sees as many stages as the registers, whatever the distance to the nearest leaf.
proc center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set leaf_master [[ord::get_db] findMaster $sram_clock_buffer]
foreach entry $sram_clocks {
  lassign $entry iterm registers
  set pin_box [$iterm getBBox]
  set best ""
  foreach register $registers {
    lassign [center $register] x y
    set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $register]
    }
  }
  set leaf [[lindex $best 1] getNet]
  set leaf_buffer [[$leaf getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set name "[string map {. _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]"
  set buffer [odb::dbInst_create $block $leaf_master "clkbuf_sram_$name"]
  set sram_net [odb::dbNet_create $block "clknet_sram_$name"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $sram_net
  $iterm connect $sram_net
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  puts [format "  %s/%s beside %s, from %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$leaf_buffer getName] [$parent getName]]
}

# Clock tree helpers
proc leaf_registers {clock_net} {
  set found {}
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![regexp {dlclkp} [$master getName]]} {
      lappend found $iterm
    }
  }
  return $found
}
proc sta_pins {iterms} {
  lmap iterm $iterms {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
}
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

proc clock_port {net} {
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [[$driver getInst] findITerm [expr {[regexp {dlclkp} [[[$driver getInst] getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Put the clock gates one level above the leaves
# Below each buffer whose net drives only leaf buffers, the gated flops are regrouped by gate into leaves
# of up to 20, and each gate's leaves, two at most, hang on a copy of the gate that takes the buffer's
# place, on the buffer's input net and at the leaves' centre. A gated flop then sees a gate and a leaf
# buffer, and an ungated flop a copy of the buffer and a leaf. A copy takes the gate's enable and test
# enable and the strongest gate cell. Copies in place of the leaf buffers instead, up to 10 flops each, needed
# 1,301 of them, loaded the level above, and took the gated flops to 3.59 ns at ss.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gate_group_size 10
proc sink_point {iterm} {
  set box [$iterm getBBox]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc split_sinks {points size} {
  set count [llength $points]
  if {$count <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set groups [expr {($count + $size - 1) / $size}]
  set first [expr {round(double($count) * ($groups / 2) / $groups)}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$first - 1}]] $size] \
    [split_sinks [lrange $sorted $first end] $size]]
}
proc halve_sinks {points size} {
  set count [llength $points]
  if {$count <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {$count / 2}]
  return [concat [halve_sinks [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [halve_sinks [lrange $sorted $half end] $size]]
}
proc span {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc place_at_centre {inst points} {
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / double([llength $points]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
proc gate_copy {gate parent} {
  global block gate_master gate_copies
  $gate swapMaster $gate_master
  if {![dict exists $gate_copies $gate]} {
    dict set gate_copies $gate 1
    [$gate findITerm CLK] connect $parent
    return [list $gate [[$gate findITerm GCLK] getNet]]
  }
  set index [dict get $gate_copies $gate]
  dict incr gate_copies $gate
  set base [string map {. _ [ _ ] _ \\ ""} [$gate getName]]
  set copy [odb::dbInst_create $block $gate_master "${base}_copy_$index"]
  set net [odb::dbNet_create $block "${base}_gclk_$index"]
  $net setSigType CLOCK
  foreach pin {GATE SCE} {
    set source [[$gate findITerm $pin] getNet]
    if {$source ne "NULL"} {
      [$copy findITerm $pin] connect $source
    }
  }
  [$copy findITerm CLK] connect $parent
  [$copy findITerm GCLK] connect $net
  return [list $copy $net]
}

set leaf_size 20
set leaves_per_gate 2
set leaf_master [[ord::get_db] findMaster $clock_root_buffer]
set gate_copies [dict create]
set added_leaves 0
proc flop_loads {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [$master isBlock] || [regexp {dlclkp} [$master getName]]} {
      return {}
    }
    lappend flops $iterm
  }
  return $flops
}
# Remove the dummy loads that the tree builder put on a leaf to balance it
proc drop_dummy_loads {net} {
  foreach iterm [$net getITerms] {
    if {[string match clkload* [[$iterm getInst] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
}
proc new_leaf {driver_net points} {
  global block leaf_master added_leaves
  set buffer [odb::dbInst_create $block $leaf_master "clkbuf_regroup_$added_leaves"]
  set net [odb::dbNet_create $block "clknet_regroup_$added_leaves"]
  $net setSigType CLOCK
  incr added_leaves
  foreach point $points {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $net
  }
  if {$driver_net ne ""} {
    [$buffer findITerm A] connect $driver_net
  }
  [$buffer findITerm X] connect $net
  place_at_centre $buffer $points
  return $buffer
}

# Find the leaves and the buffers above them
set leaf_nets [dict create]
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {clkbuf} [[[$driver getInst] getMaster] getName]]} continue
  if {[llength [flop_loads $net]]} {
    dict set leaf_nets [[$driver getInst] getName] $net
  }
}
set regions {}
set lone_leaves {}
dict for {name net} $leaf_nets {
  set gated 0
  foreach iterm [$net getITerms] {
    if {[dict exists $gated_flops $iterm]} {
      set gated 1
      break
    }
  }
  if {!$gated && [clock_port $net] ne "core_clk"} continue
  set parent [[[$block findInst $name] findITerm A] getNet]
  set above [$parent getFirstOutput]
  set region 1
  if {$above eq "NULL" || ![regexp {clkbuf} [[[$above getInst] getMaster] getName]]} {
    set region 0
  } else {
    foreach iterm [$parent getITerms] {
      set name [[$iterm getInst] getName]
      if {[$iterm isInputSignal] && ![dict exists $leaf_nets $name] && ![string match clkload* $name]} {
        set region 0
      }
    }
  }
  if {$region} {
    lappend regions [[$above getInst] getName]
  } elseif {$gated} {
    lappend lone_leaves $net
  }
}
# Sort the regions by buffer name
# Sorting the instance handles gave an order that followed memory addresses, so two runs built
# different trees.
set regions [lmap name [lsort -unique $regions] {$block findInst $name}]

# Regroup each region's flops by gate, and its ungated flops alike under copies of a buffer
# Ungated flops left on their own leaves, up to 16 of them under the region's buffer, came 0.3 ns
# after the gated ones at ss, and so does a core clock region without gated flops. The copies for
# ungated flops are clkbuf_8, because clkbuf_16 ones came 0.1 ns ahead of the gate copies and clkbuf_4
# ones took up to 0.72 ns to leaves 100 to 230 um away. Every copy drives two leaves where it can,
# because a copy with one came 0.15 ns ahead of those with two.
# A gate's flops take two more leaves where one would span over 200 um (width and height), since the
# 38 leaves that spread wider took up to 0.44 ns against 0.31 ns for compact ones.
set leaf_span 200000
set ungated_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set hung 0
set removed 0
set ungated_buffers 0
foreach above $regions {
  set parent [[$above findITerm X] getNet]
  set input_net [[$above findITerm A] getNet]
  set groups [dict create]
  drop_dummy_loads $parent
  foreach iterm [$parent getITerms] {
    if {![$iterm isInputSignal]} continue
    set leaf [$iterm getInst]
    set leaf_net [[$leaf findITerm X] getNet]
    foreach flop [flop_loads $leaf_net] {
      set gate [expr {[dict exists $gated_flops $flop] ? [dict get $gated_flops $flop] : ""}]
      dict lappend groups $gate [sink_point $flop]
      $flop disconnect
    }
    drop_dummy_loads $leaf_net
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
    incr removed
  }
  odb::dbInst_destroy $above
  odb::dbNet_destroy $parent
  dict for {gate points} $groups {
    set count [llength $points]
    set leaves [expr {($count + $leaf_size - 1) / $leaf_size}]
    if {$leaves % $leaves_per_gate && $count > 1} {
      incr leaves
    }
    set leaf_groups [split_sinks $points [expr {($count + $leaves - 1) / $leaves}]]
    if {$leaves + $leaves_per_gate <= $count && [tcl::mathfunc::max {*}[lmap group $leaf_groups {span $group}]] > $leaf_span} {
      incr leaves $leaves_per_gate
      set leaf_groups [split_sinks $points [expr {($count + $leaves - 1) / $leaves}]]
    }
    set leaf_points {}
    foreach group $leaf_groups {
      set buffer [new_leaf "" $group]
      lappend leaf_points [sink_point [$buffer findITerm A]]
    }
    foreach leaf_group [split_sinks $leaf_points $leaves_per_gate] {
      if {$gate eq ""} {
        set copy [odb::dbInst_create $block $ungated_master "clkbuf_ungated_$ungated_buffers"]
        set gated_net [odb::dbNet_create $block "clknet_ungated_$ungated_buffers"]
        $gated_net setSigType CLOCK
        [$copy findITerm A] connect $input_net
        [$copy findITerm X] connect $gated_net
        incr ungated_buffers
      } else {
        lassign [gate_copy $gate $input_net] copy gated_net
        incr hung
      }
      foreach point $leaf_group {
        [lindex $point 0] connect $gated_net
      }
      place_at_centre $copy $leaf_group
    }
  }
}
puts "clock gates above the leaves: $hung copies and $ungated_buffers buffers in [llength $regions] regions,\
  $removed leaf buffers regrouped into $added_leaves"

# Put a copy in place of the leaf buffer where a leaf hangs on a net that also drives the tree
# The tree builder's leaves on upper nets, and the leaf buffers that this stage gives to registers
# hung above the leaves, have no buffer of their own to replace.
set lone 0
foreach net $lone_leaves {
  set leaf_buffer [[$net getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {[dict exists $gated_flops $iterm]} {
      dict lappend groups [dict get $gated_flops $iterm] [sink_point $iterm]
    }
  }
  dict for {gate points} $groups {
    foreach group [split_sinks $points $gate_group_size] {
      lassign [gate_copy $gate $parent] copy gated_net
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $gated_net
      }
      place_at_centre $copy $group
      incr lone
    }
  }
  if {![llength [flop_loads $net]]} {
    drop_dummy_loads $net
    odb::dbInst_destroy $leaf_buffer
    odb::dbNet_destroy $net
  }
}
puts "clock gates in place of a leaf buffer: $lone on [llength $lone_leaves] leaves"

# Hang a copy of each SRAM port's gate beside each of its pins, below a buffer of its own
# The buffer stands beside the nearest buffer above ungated leaves, on the same net, so the pin sees as
# many stages as the flops. One copy driving both pins of a macro took 1.2 ns, and a net chosen by its
# leaf's place rather than its driver's ran 1,182 um to the copy. Two copies and two leaves sharing a
# buffer 972 um away clocked the SRAMs last, at 3.50 ns at ss.
dict for {gate pins} $gated_srams {
  set clock_net [dict get $gate_clocks $gate]
  foreach pin $pins {
    set pin_box [$pin getBBox]
    set best ""
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set driver_inst [$driver getInst]
      set master [[$driver_inst getMaster] getName]
      if {![regexp {clkbuf} $master] || [string match "clkbuf_sram*" [$driver_inst getName]]} continue
      set above [[[$driver_inst findITerm A] getNet] getFirstOutput]
      if {$above eq "NULL" || [regexp {dlclkp} [[[$above getInst] getMaster] getName]]} continue
      set has_flop 0
      foreach iterm [$net getITerms] {
        set sink_master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [$sink_master isSequential] && ![$sink_master isBlock] \
            && ![regexp {dlclkp} [$sink_master getName]]} {
          set has_flop 1
          break
        }
      }
      if {!$has_flop || [clock_port $net] ne [clock_port $clock_net]} continue
      set box [[$above getInst] getBBox]
      set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance [$above getInst]]
      }
    }
    if {$best eq ""} {
      utl::error FLW 36 "no flop on the clock of SRAM gate [$gate getName]"
    }
    set twin [lindex $best 1]
    set name "[string map {. _} [[$pin getInst] getName]]_[[$pin getMTerm] getName]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] "clkbuf_sram_$name"]
    set feed_net [odb::dbNet_create $block "clknet_sram_$name"]
    $feed_net setSigType CLOCK
    [$buffer findITerm A] connect [[$twin findITerm A] getNet]
    [$buffer findITerm X] connect $feed_net
    $buffer setLocation {*}[$twin getLocation]
    $buffer setPlacementStatus PLACED
    lassign [gate_copy $gate $feed_net] copy gated_net
    if {[$pin getNet] ne $gated_net} {
      $pin disconnect
      $pin connect $gated_net
    }
    $copy setLocation [$pin_box xMin] [$pin_box yMin]
    $copy setPlacementStatus PLACED
    puts "  [$copy getName] beside [[$pin getInst] getName]/[[$pin getMTerm] getName], from [$buffer getName] beside [$twin getName]"
  }
}

# Split each tree net that now drives more than 16 gates and buffers
# A copy of its driver, on the same input net, takes each further group of loads, so that no stage is
# added. Left alone, the nets above the leaves drove up to 107 pins with 1.3 ns of slew at ss. The loads
# are halved until each group fits, because cutting off a third of them left strips up to 944 um long.
# The driver and its copies stand beside the buffer that feeds them, which keeps that shared net
# short. Copies at their groups' centres ran it to 912 um, and at ss the tree came 0.4 ns later.
# Leaves keep their 20 flops, since split leaves put four buffers on a gate copy.
set tree_fanout 16
set split_nets 0
set split_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {clkbuf} [[[$driver getInst] getMaster] getName]]} continue
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [sink_point $iterm]
    }
  }
  if {[llength $points] <= $tree_fanout || [llength [leaf_registers $net]]} continue
  set driver_inst [$driver getInst]
  set input_net [[$driver_inst findITerm A] getNet]
  set groups [halve_sinks $points $tree_fanout]
  set feed $driver_inst
  if {[$input_net getFirstOutput] ne "NULL"} {
    set feed [[$input_net getFirstOutput] getInst]
  }
  $driver_inst setLocation {*}[$feed getLocation]
  foreach group [lrange $groups 1 end] {
    set buffer [odb::dbInst_create $block [$driver_inst getMaster] "clkbuf_split_$split_buffers"]
    set split_net [odb::dbNet_create $block "clknet_split_$split_buffers"]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $split_net
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $split_net
    }
    $buffer setLocation {*}[$feed getLocation]
    $buffer setPlacementStatus PLACED
    incr split_buffers
  }
  incr split_nets
}
puts "tree nets split: $split_nets, with $split_buffers buffers added"

# Report the gated and ungated flops' mean arrival at ss
proc behind_gate {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[regexp {dlclkp} [[$inst getMaster] getName]]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach root {core_clk hclk} {
  set gated {}
  set ungated {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [clock_port $net] ne $root} continue
    if {[$net getFirstOutput] eq "NULL"} continue
    set registers [sta_pins [leaf_registers $net]]
    if {[behind_gate $net]} {
      lappend gated {*}$registers
    } else {
      lappend ungated {*}$registers
    }
  }
  puts [format "%s: gated flops %d at %.3f ns, ungated flops %d at %.3f ns" $root [llength $gated] \
    [mean_arrival $gated] [llength $ungated] [mean_arrival $ungated]]
}

# Legalize the tree buffers and gates
detailed_placement
global_connect

# Buffer the enables and test enables that now fan out to the gate copies
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $max_wire_length
detailed_placement

# Bring the core clock's early leaves into a window below its latest sink
source flow/clock_balance.tcl

# Time with propagated clocks and port budgets that follow the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

free_scan_enable

report_clock_slack "clock trees before repair"

# Repair setup, then hold, at both corners
repair_timing -setup -setup_margin $setup_margin -repair_tns $stage_tns_percent
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
require_power_grid
require_clean_setup

# Report
estimate_parasitics -placement
report_clock_slack "clock trees"
report_clock_trees
report_hold_slack "clock trees"
puts "\nworst hold endpoints"
report_checks -path_delay min -corner fast -group_path_count 10 -format end
report_design_area
report_cell_usage
write_db $build_dir/cts.odb
