read_db $::env(BASE_DB)
set block [ord::get_db_block]
set weak [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]

# a swapped cell's pins can leave the route guides, so every copy is measured from placement alone
foreach net [$block getNets] {
  $net clearGuides
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# clock port at the top of a net's tree, through buffers and clock gates
proc tree_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set inst [driver $net]
    if {$inst eq ""} {
      return ""
    }
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
}

proc weaken {buffer} {
  global weak
  set old [[$buffer getMaster] getName]
  if {![$buffer swapMaster $weak]} {
    error "[$buffer getName] could not take [$weak getName]"
  }
  puts "$::env(WEAKEN): [$buffer getName] ($old) is now [$weak getName]"
}

switch $::env(WEAKEN) {
  none {
  }
  leaf {
    # the clk leaf buffer with the most flops
    # a hold buffer cannot drive twenty flops, so that leaf arrives far behind the rest of the tree
    set leaf ""
    set most 0
    foreach net [$block getNets] {
      set buffer [driver $net]
      if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        continue
      }
      set flops 0
      foreach iterm [loads $net] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
          incr flops
        }
      }
      if {$flops > $most && [tree_port $net] eq "clk"} {
        set leaf $buffer
        set most $flops
      }
    }
    if {$leaf eq ""} {
      error "no leaf buffer of clk found"
    }
    puts "leaf: [$leaf getName] drives $most flops"
    weaken $leaf
  }
  root {
    # buffers from the axi_clk port down to the first branch
    # a hold buffer in each delays every axi_clk sink alike, so insertion moves while skew stays near its own value
    set net [[$block findBTerm axi_clk] getNet]
    set count 0
    while {1} {
      set next [loads $net]
      if {[llength $next] != 1 && $count > 0} {
        break
      }
      set buffer ""
      foreach iterm $next {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set buffer [$iterm getInst]
          break
        }
      }
      if {$buffer eq ""} {
        break
      }
      weaken $buffer
      incr count
      set net [[$buffer findITerm Y] getNet]
    }
    if {$count == 0} {
      error "no buffer behind the axi_clk port"
    }
  }
  default {
    error "WEAKEN is $::env(WEAKEN), not none, leaf or root"
  }
}
write_db $::env(BAD_DB)
