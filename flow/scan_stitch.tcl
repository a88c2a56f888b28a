# Stitch the scan flops into chains by location, after the first global placement.
# Each chain holds the flops of one clock port ($scan_domains gives its first scan
# port and its number of chains). A domain's flops are cut into groups of equal
# count from west to east. Each chain runs south along the west half of its group
# and back north along the east half, so that it starts and ends near its ports
# on the north edge. SDFH drives QN, so every stage of a chain inverts the
# shifted bit.

set block [ord::get_db_block]

# The clock port behind a net, through buffers and clock gates.
proc clock_port {net} {
  global clock_ports
  set start [$net getName]
  if {[dict exists $clock_ports $start]} {
    return [dict get $clock_ports $start]
  }
  set port ""
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {$bterms ne {}} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach pin {CLK A} {
        set input [[$iterm getInst] findITerm $pin]
        if {$input ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  dict set clock_ports $start $port
  return $port
}

set clock_ports [dict create]
set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $scan_domains $port]} {
      fail "scan flop [$inst getName] is clocked from '$port', which has no chains"
    }
    set box [$inst getBBox]
    dict lappend domains $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

proc scan_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    [$inst findITerm $pin] connect $net
  }
  return $net
}

# The RTL ties each scan output low, through a tie cell and a port buffer. The
# port moves to the chain's last flop, and the tie and buffer that are left
# without a load go.
proc prune {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      return
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
  }
  foreach inst $drivers {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    prune $input
  }
}

proc connect_output {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL" && $old ne $net} {
    prune $old
  }
}

# chains of each domain
dict for {clock flops} $domains {
  lassign [dict get $scan_domains $clock] first_port chains
  set count [llength $flops]
  set length [expr {int(ceil(double($count) / $chains))}]
  puts "scan chains on $clock: $chains of up to $length flops, $count in all"
  # Over-long chains are stitched anyway, so that placement can go on. The
  # floorplan check fails them.
  if {$length > $scan_max_length} {
    puts "WARNING: $count scan flops on $clock need chains of $length, over $scan_max_length"
  }

  set by_x [lsort -integer -index 1 $flops]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set group [lrange $by_x [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set half [expr {[llength $group] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $group 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 2 [lrange $group $half end]]

    set port [expr {$first_port + $chain}]
    set input [[$block findBTerm "scan_in\[$port\]"] getNet]
    if {$input eq "NULL"} {
      set input [odb::dbNet_create $block "scan_in_$port"]
      [$block findBTerm "scan_in\[$port\]"] connect $input
    }
    set previous $input
    foreach flop [concat $down $up] {
      set inst [lindex $flop 0]
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [scan_net $inst QN]
    }
    connect_output "scan_out\[$port\]" $previous
  }
}
