# The scan twin of a plain flip-flop master, or an empty string. SDFH and SDFL store D
# inverted on QN, as DFFHQN and DFFLQN do, so a swap keeps every net's polarity.
proc scan_twin { master_name } {
  if { [regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> size vt] } {
    return SDFHx${size}_ASAP7_75t_$vt
  }
  if { [regexp {^DFFLQNx([123])_ASAP7_75t_(\w+)$} $master_name -> size vt] } {
    return SDFLx${size}_ASAP7_75t_$vt
  }
  return ""
}

# The port or block pin that a clock pin's net comes from, through buffers, inverters,
# clock gates and the functional side of clock multiplexers. Flip-flops of one source
# share a clock tree.
proc clock_source { net } {
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [[$inst getMaster] isBlock] } {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    } elseif { [regexp {^(BUF|HB|INV)} $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [regexp {^ICG} $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^AO22} $master] } {
      set net [[$inst findITerm A1] getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return ""
}
