# Walk of the stitched scan chains, shared by the scan netlist and the chain description

# Loads of a net through buffers and inverters, as a list of {iterm inverted}
proc chain_loads {net inverted} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
      lappend loads {*}[chain_loads [[$inst findITerm Y] getNet] $inverted]
    } elseif {[regexp {^(INV|CKINV)} $master] && $pin eq "A"} {
      lappend loads {*}[chain_loads [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    } elseif {$pin eq "SI"} {
      lappend loads [list $iterm $inverted]
    }
  }
  return $loads
}

# Inversions from a net to a port through buffers and inverters, -1 where it is not reached
proc port_parity {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 0
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      continue
    }
    set parity [port_parity [[$inst findITerm Y] getNet] $name]
    if {$parity >= 0} {
      return [expr {($parity + [regexp {^(INV|CKINV)} $master]) % 2}]
    }
  }
  return -1
}
