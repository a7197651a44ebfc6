source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
read_libraries
read_db $build/scan_stitch.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
read_constraints $constraints_dir/kochab_eqa.flow.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
set block [ord::get_db_block]

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM clock pins
# the tree builder would give the SRAMs a macro tree of their own, clocked apart from the registers, so their pins wait until the register tree exists
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match *clk [[$iterm getMTerm] getName]]} {
      lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}

clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -balance_levels -repair_clock_nets

# tree queries
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# leaves: the deepest clock nets of each tree that drive registers
proc depth {net} {
  set levels 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $levels
    }
    incr levels
    set net [[$driver findITerm A] getNet]
  }
}

set register_nets {}
set leaf_depth [dict create]
foreach net [$block getNets] {
  if {![string match clknet* [$net getName]]} {
    continue
  }
  set flop_sinks 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr flop_sinks
    }
  }
  if {$flop_sinks && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set root [tree_root $net]
    set levels [depth $net]
    lappend register_nets [list $net $driver $root $levels]
    if {![dict exists $leaf_depth $root] || [dict get $leaf_depth $root] < $levels} {
      dict set leaf_depth $root $levels
    }
  }
}
set leaves {}
foreach entry $register_nets {
  lassign $entry net driver root levels
  if {$levels == [dict get $leaf_depth $root]} {
    lappend leaves [list $driver $root {*}[center [$driver getBBox]]]
  }
}

# the leaf of a tree nearest to x y
proc nearest_leaf {root x y} {
  global leaves
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf buffer leaf_root leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$leaf_root eq $root && $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  return $best
}

# a twin of a clock buffer, fed from the same net, drives a new leaf net at x y
proc twin {buffer name x y {master ""}} {
  global block
  if {$master eq ""} {
    set master [$buffer getMaster]
  }
  set inst [odb::dbInst_create $block $master clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect [[$buffer findITerm A] getNet]
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# SRAM clock buffers
# each SRAM clock pin loads a leaf as much as twenty flops do, so it gets a twin of its own, of the root buffer's size,
# fed from the parent net of the nearest leaf of its old tree
set sram_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set count 0
foreach sram_clock $sram_clocks {
  lassign $sram_clock iterm root
  lassign [center [$iterm getBBox]] x y
  set leaf [nearest_leaf $root $x $y]
  if {$leaf eq ""} {
    error "no leaf of the $root tree for [[$iterm getInst] getName]"
  }
  $iterm connect [twin $leaf sram_$count $x $y $sram_master]
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on clkbuf_sram_$count, fed like [$leaf getName]"
  incr count
}

# registers off the leaves
# the tree builder can hang a register on a trunk net, where its clock comes a level early, or far from its driver, where the
# edge is slow (the 60 ps limit at TT); either register moves to a twin of the nearest leaf of its own tree, placed beside it

set limit [ord::microns_to_dbu $::env(CTS_MAX_SINK_DISTANCE)]
set moved {}
foreach entry $register_nets {
  lassign $entry net driver root levels
  lassign [center [$driver getBBox]] driver_x driver_y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [center [$inst getBBox]] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$levels < [dict get $leaf_depth $root] || $distance > $limit} {
      lappend moved [list $iterm $root $x $y [$driver getName] $distance]
    }
  }
}

# registers close together share one twin
set share [expr {$limit / 6}]
set twins {}
foreach move $moved {
  lassign $move iterm root x y old_driver distance
  set leaf [nearest_leaf $root $x $y]
  if {$leaf eq ""} {
    error "no leaf of the $root tree for [[$iterm getInst] getName]"
  }
  set net ""
  foreach twin_entry $twins {
    lassign $twin_entry twin_leaf twin_x twin_y twin_net
    if {$twin_leaf eq $leaf && abs($twin_x - $x) + abs($twin_y - $y) < $share} {
      set net $twin_net
    }
  }
  if {$net eq ""} {
    set net [twin $leaf distant_[llength $twins] $x $y]
    lappend twins [list $leaf $x $y $net]
  }
  $iterm disconnect
  $iterm connect $net
  puts "[[$iterm getInst] getName] moved from $old_driver ([format %.1f [ord::dbu_to_microns $distance]] um) to [$net getName], fed like [$leaf getName]"
}
puts "[llength $moved] registers moved to [llength $twins] twins of leaf buffers"
global_connect
detailed_placement

# clock port buffers
# the tree builder puts its roots near the middle of their sinks, some 60 um from the west clock pins, where the port's
# weak driver gives a slow edge; a root-size buffer beside each clock pin drives that wire instead
set root_master $::env(CTS_ROOT_BUFFER)
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  lassign [center [$bterm getBBox]] x y
  set far 0
  foreach iterm [$net getITerms] {
    lassign [center [[$iterm getInst] getBBox]] load_x load_y
    if {abs($load_x - $x) + abs($load_y - $y) > $limit / 3} {
      set far 1
    }
  }
  if {$far} {
    set name [$bterm getName]
    insert_buffer -net [$net getName] -buffer_cell $root_master -location [list [expr {[ord::dbu_to_microns $x] + 1.0}] [ord::dbu_to_microns $y]] \
      -buffer_name clock_port_$name -net_name clock_port_${name}_net
    puts "$name gets a port buffer"
  }
}
global_connect
detailed_placement

# tree balance
# the crossings between clk and axi_clk are timed single-cycle, so the tree with the earlier mean arrival is delayed at its root
set ::clock_tree_built 1
estimate_parasitics -placement
proc mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [sta::time_sta_ui [dict get $means slow]]
}
set core_arrival [mean_arrival clk]
set axi_arrival [mean_arrival axi_clk]
puts "mean arrival at the slow corner before balancing: clk [format %.1f $core_arrival] ps, axi_clk [format %.1f $axi_arrival] ps"
set early [expr {$core_arrival < $axi_arrival ? "clk" : "axi_clk"}]
set port [$block findBTerm $early]
lassign [center [$port getBBox]] x y
set count 0
while {abs($core_arrival - $axi_arrival) > $::env(CTS_BALANCE_TOLERANCE) && $count < 20} {
  set location [list [expr {[ord::dbu_to_microns $x] + 1.0 + 0.5 * $count}] [ord::dbu_to_microns $y]]
  insert_buffer -net [[$port getNet] getName] -buffer_cell $::env(CTS_BALANCE_BUFFER) -location $location -buffer_name clock_balance_$count
  estimate_parasitics -placement
  set core_arrival [mean_arrival clk]
  set axi_arrival [mean_arrival axi_clk]
  incr count
  if {($core_arrival < $axi_arrival) != ($early eq "clk")} {
    break
  }
}
puts "mean arrival at the slow corner after $count balance buffers: clk [format %.1f $core_arrival] ps, axi_clk [format %.1f $axi_arrival] ps"

# port budgets follow the tree, so the constraints are read again once it is built
read_constraints $constraints_dir/kochab_eqa.flow.sdc
detailed_placement
estimate_parasitics -placement
report_clock_trees $build/reports/cts_clocks_before_repair.txt
report_worst_slack -max
report_worst_slack -min

# timing repair
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_connect
estimate_parasitics -placement
check_placement -verbose

report_stage cts
write_db $build/cts.odb
