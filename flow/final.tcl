source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
read_libraries
read_db $::env(FINAL_INPUT)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_constraints $constraints_dir/kochab_eqa.flow.sdc
set block [ord::get_db_block]

# fill
# plain fillers only, because the decap cells carry M1 shapes that could crowd the routed pins
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# final files
# the database and the DEF are written before extraction, which drops the router's patches
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern $::env(PHYSICAL_ONLY_CELLS) {
      if {[string match $pattern [$master getName]]} {
        lappend physical_only [$master getName]
      }
    }
  }
}
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $physical_only $build/final.v

# scan chains
# the routed chains, traced through buffers and inverters, must match the stitched ones
proc chain_sinks {net} {
  set found {}
  set inversions 0
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inversions
    foreach bterm [$net getBTerms] {
      lappend found [list port [string map {\\ {}} [$bterm getName]] $inversions]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] $inversions]
      } elseif {[regexp {^INV} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      }
    }
  }
  return $found
}

set stitched [open $build/reports/scan_chains.txt]
set chains [dict create]
set out_parities [dict create]
foreach line [split [read $stitched] \n] {
  if {[regexp {^chain (\d+) .* out_parity ([01])$} $line -> chain out_parity]} {
    dict set out_parities $chain $out_parity
    continue
  }
  if {[regexp {^(\d+) ([01]) (\S+)$} $line -> position parity name]} {
    dict lappend chains $chain [list $name $parity]
  }
}
close $stitched
set port_terms [dict create]
foreach bterm [$block getBTerms] {
  dict set port_terms [string map {\\ {}} [$bterm getName]] $bterm
}
set traced [open $build/reports/scan_chains_final.txt w]
set problems 0
dict for {chain expected} $chains {
  set net [[dict get $port_terms "scan_in\[$chain\]"] getNet]
  set parity 0
  set position 0
  while {1} {
    set reached [chain_sinks $net]
    set sinks [lsearch -all -inline -exact -index 0 $reached flop]
    set ports [lsearch -all -inline -exact -index 1 $reached "scan_out\[$chain\]"]
    if {[llength $ports] == 1 && [llength $sinks] == 0} {
      set out_parity [expr {($parity + [lindex $ports 0 2]) % 2}]
      puts $traced "chain $chain flops $position out_parity $out_parity"
      if {$out_parity != [dict get $out_parities $chain]} {
        puts "chain $chain: scan_out has parity $out_parity, stitched as [dict get $out_parities $chain]"
        incr problems
      }
      break
    }
    if {[llength $sinks] != 1} {
      puts "chain $chain: [llength $sinks] scan inputs after position $position"
      incr problems
      break
    }
    lassign [lindex $sinks 0] kind inst inversions
    set parity [expr {($parity + $inversions) % 2}]
    set name [string map {\\ {}} [$inst getName]]
    if {[lindex $expected $position] ne [list $name $parity]} {
      puts "chain $chain: position $position holds $name with parity $parity, stitched as [lindex $expected $position]"
      incr problems
      break
    }
    puts $traced "$position $parity $name"
    set parity [expr {1 - $parity}]
    set net [[$inst findITerm QN] getNet]
    incr position
  }
  if {$position != [llength $expected]} {
    puts "chain $chain: traced $position flops of [llength $expected]"
    incr problems
  }
}
close $traced
if {$problems} {
  error "the routed scan chains differ from the stitched ones"
}

# timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
report_stage final
