# chain edge cells
# the cells between each chain pin and its registers: buffers and inverters, and on an input also the gate that
# applies a synchronous reset
proc chain_path_cell {inst} {
  set name [[$inst getMaster] getName]
  return [regexp {^(BUF|INV|HB)} $name]
}

proc chain_register {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc chain_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc chain_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# a chain_in pin reaches one or two registers, and a chain_out pin is driven by one register; scan inputs are left out
proc chain_edge_cells {bterm} {
  set name [string map {\\ {}} [$bterm getName]]
  set cells {}
  set registers {}
  if {[$bterm getIoType] eq "INPUT"} {
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[chain_register $inst]} {
          if {[[$iterm getMTerm] getName] ne "SI"} {
            lappend registers $inst
          }
        } elseif {[chain_path_cell $inst] || ([$bterm getName] eq "chain_in_valid" && [regexp {^(AND|NOR)2} [[$inst getMaster] getName]])} {
          lappend cells $inst
          lappend nets [chain_output_net $inst]
        } else {
          error "$name reaches [[$inst getMaster] getName] [$inst getName] before a register"
        }
      }
    }
  } else {
    set net [$bterm getNet]
    while {1} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} {
        error "$name has no driver"
      }
      if {[chain_register $driver]} {
        lappend registers $driver
        break
      }
      if {![chain_path_cell $driver]} {
        error "$name is driven by [[$driver getMaster] getName] [$driver getName], not by a register"
      }
      lappend cells $driver
      set net [chain_input_net $driver]
    }
  }
  if {[llength $registers] < 1 || [llength $registers] > 2} {
    error "$name reaches [llength $registers] registers"
  }
  return [list $cells $registers]
}
