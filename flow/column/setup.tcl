set_thread_count $::env(COLUMN_THREADS)
set build $::env(COLUMN_BUILD)
set platform $::env(COLUMN_PLATFORM_DIR)
set constraints_dir [file normalize [file join [file dirname [info script]] .. .. constraints column]]

# the kit's libraries have arcs that STA warns about for every cell
suppress_message STA 1111
suppress_message STA 1212

# corners
# the kit's cell libraries come first, so that the session works in ps and fF
proc read_libraries {} {
  define_corners slow fast
  foreach lib $::env(COLUMN_SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(COLUMN_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}

# copies of the block, north first
proc block_copies {} {
  set copies {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(COLUMN_BLOCK)} {
      lappend copies [list [$inst getName] $inst]
    }
  }
  return [lmap copy [lsort -dictionary -index 0 $copies] {lindex $copy 1}]
}

# wire parasitics
# clock wires are estimated on M5, where the router takes the long trunks, instead of the platform's average layer;
# M8 and M9 get the extraction rules' resistance, which the platform leaves out and the drop analysis needs
proc set_wire_parasitics {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# constraints
# every object that an SDC names must exist, so a query that matches nothing stops the flow here
proc read_constraints {path} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::unmatched_queries {}
  foreach query $queries {
    rename ::$query ::checked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::checked_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::unmatched_queries "QUERY $args"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $path} message]
  foreach query $queries {
    rename ::$query {}
    rename ::checked_$query ::$query
  }
  if {$failed} {
    error $message
  }
  foreach query $::unmatched_queries {
    puts "unmatched: $query"
  }
  if {[llength $::unmatched_queries]} {
    error "[file tail $path]: [llength $::unmatched_queries] queries match nothing"
  }
}
