proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return [$bterm getNet]
}

# The net that reaches the core side of a port, past the buffer that buffer_ports put there.
proc scan_inner_net {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match BUF* [$master getName]]} continue
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Y"} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  return $net
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The port whose clock reaches this clock pin, through clock gates, buffers and inverters.
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  return ""
}

# Every DFFHQN becomes the SDFH of the same drive and flavor, with its scan enable on enable_port. The
# scan input stays open until the chains are stitched.
proc scan_swap_flops {block enable_port} {
  set db [ord::get_db]
  set enable [scan_port_net $block $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavor]} continue
    set twin [$db findMaster SDFHx${drive}_$flavor]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  return $swapped
}

proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan_flops_in_domain {block clock_port} {
  set found {}
  foreach inst [scan_flops $block] {
    if {[scan_clock_root [$inst findITerm CLK]] eq $clock_port} {
      lappend found $inst
    }
  }
  return $found
}

# serpentine through bands band_height high, northward or southward, x rising and falling in turn
proc scan_serpentine {insts band_height north} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend keyed [list [expr {$y / $band_height}] $x $inst]
  }
  set bands {}
  foreach item [lsort -integer -index 0 [expr {$north ? "-increasing" : "-decreasing"}] $keyed] {
    dict lappend bands [lindex $item 0] $item
  }
  set order {}
  set rising 1
  dict for {band items} $bands {
    set sorted [lsort -integer -index 1 [expr {$rising ? "-increasing" : "-decreasing"}] $items]
    foreach item $sorted {
      lappend order [lindex $item 2]
    }
    set rising [expr {!$rising}]
  }
  return $order
}

# One chain per strip of equal flop count, west to east. Each chain runs north through the west half of
# its strip and back south through the east half, so that both its ends lie at the south edge.
proc scan_chain_order {insts chains band_height} {
  set by_x [lsort -integer -index 0 [lmap inst $insts {list [lindex [$inst getLocation] 0] $inst}]]
  set count [llength $by_x]
  set result {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set strip [lmap item [lrange $by_x $first $last] {lindex $item 1}]
    set half [expr {[llength $strip] / 2}]
    set up [scan_serpentine [lrange $strip 0 [expr {$half - 1}]] $band_height 1]
    set down [scan_serpentine [lrange $strip $half end] $band_height 0]
    lappend result [concat $up $down]
  }
  return $result
}

# Links the flops from scan_in to scan_out. The output port is taken off the tie cell that held it low.
proc scan_stitch {block in_port out_port flops} {
  set net [scan_inner_net [scan_port_net $block $in_port]]
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  set port_net [scan_port_net $block $out_port]
  set inner [scan_inner_net $port_net]
  set tie [scan_driver $inner]
  if {$inner eq $port_net} {
    set bterm [$block findBTerm $out_port]
    $bterm disconnect
    $bterm connect $net
  } else {
    foreach iterm [$inner getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
  if {$tie ne "NULL" && [llength [$inner getITerms]] == 1 && [llength [$inner getBTerms]] == 0} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $inner
  }
}

# Connects a chain's net to a scan input. A pin that was tied leaves its tie net first, and a tie cell left
# driving nothing is removed with its net.
proc scan_link {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    set tie [scan_driver $old]
    if {$tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]] &&
        [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $old
    }
  }
  $iterm connect $net
}

# The net on a segment's output, created when the pin is open
proc scan_output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set name [string trim [regsub -all {[^A-Za-z0-9]+} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _] _]
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Drives an output port from the chain's last net, in place of the tie cell that held it low
proc scan_drive_port {block out_port net} {
  set port_net [scan_port_net $block $out_port]
  set inner [scan_inner_net $port_net]
  set tie [scan_driver $inner]
  if {$inner eq $port_net} {
    set bterm [$block findBTerm $out_port]
    $bterm disconnect
    $bterm connect $net
  } else {
    foreach iterm [$inner getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
  if {$tie ne "NULL" && [llength [$inner getITerms]] == 1 && [llength [$inner getBTerms]] == 0} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $inner
  }
}

# Links segments from in_port to out_port. A segment is the pair of pins where it enters and leaves: SI and
# QN of a scan flop, or a chain's scan input and output on a hardened block.
proc scan_stitch_segments {block in_port out_port segments} {
  set net [scan_inner_net [scan_port_net $block $in_port]]
  foreach segment $segments {
    lassign $segment input output
    scan_link $input $net
    set net [scan_output_net $block $output]
  }
  scan_drive_port $block $out_port $net
}

# Strips of equal flop count, west to east
proc scan_strips {insts strips} {
  set by_x [lsort -integer -index 0 [lmap inst $insts {list [lindex [$inst getLocation] 0] $inst}]]
  set count [llength $by_x]
  set result {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    lappend result [lmap item [lrange $by_x $first $last] {lindex $item 1}]
  }
  return $result
}
