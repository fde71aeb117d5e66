set block [ord::get_db_block]
set db [ord::get_db]

# Net on an instance pin, made if the pin has none.
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# FLOPS BY PLACE
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
if {$count > $scan_chains * $scan_chain_limit} {
  puts "WARNING: $count flops in $scan_chains chains exceed $scan_chain_limit a chain"
}

# SYNCHRONIZERS
# A synchronizer's first stage is stitched just ahead of its second stage, so that its
# output reaches nothing but that flop and no chain ends on it.
set second_of [dict create]
foreach flop $flops {
  set inst [lindex $flop 0]
  if {![string match $sync_first_stage [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {$load ne $inst && [string match SDFH* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
      dict set second_of [$inst getName] $load
    }
    if {[$iterm isInputSignal] && [regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
      foreach next [[[$load findITerm Y] getNet] getITerms] {
        if {[string match SDFH* [[[$next getInst] getMaster] getName]] && [[$next getMTerm] getName] eq "D"} {
          dict set second_of [$inst getName] [$next getInst]
        }
      }
    }
  }
  if {![dict exists $second_of [$inst getName]]} {
    error "no second stage found behind synchronizer flop [$inst getName]"
  }
}
set seconds {}
dict for {first second} $second_of {
  lappend seconds [$second getName]
}

# CLOCK DOMAINS
# Flops of the second clock take the first of the top's chains alone, so that no chain passes
# from one clock to the other, where shift would have no timed hold.
proc clock_flops {port} {
  set found [dict create]
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        dict set found [$inst getName] 1
      } elseif {[regexp {^(INV|BUF|ICG|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
set own_clock_flops [clock_flops $own_chain_clock]
set own_flops {}
set other_flops {}
foreach flop $flops {
  if {[dict exists $own_clock_flops [[lindex $flop 0] getName]]} {
    lappend own_flops $flop
  } else {
    lappend other_flops $flop
  }
}
if {![llength $own_flops]} {
  error "no flops found on $own_chain_clock"
}
puts "scan: [llength $own_flops] flops on $own_chain_clock in chain $first_scan_chain, [llength $other_flops] in the other chains"

# CHAINS
# The top's own chains follow the partitions' on the scan ports, from first_scan_chain on.
# Each chain takes a strip of flops from the west: down its west half and back up its east
# half, so that it starts and ends at the strip's north side, nearest its ports.
set stream [open $reports/scan_chains.txt w]
set strips [list $own_flops]
set other_count [llength $other_flops]
for {set strip 0} {$strip < $scan_chains - 1} {incr strip} {
  set first [expr {$strip * $other_count / ($scan_chains - 1)}]
  set last [expr {($strip + 1) * $other_count / ($scan_chains - 1) - 1}]
  lappend strips [lrange $other_flops $first $last]
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set strip [lindex $strips $chain]
  if {[llength $strip] > $scan_chain_limit} {
    puts "WARNING: chain $chain holds [llength $strip] flops, above $scan_chain_limit"
  }
  set middle [expr {[llength $strip] / 2}]
  set order [concat \
    [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$middle - 1}]]] \
    [lsort -integer -increasing -index 2 [lrange $strip $middle end]]]
  set chain_insts {}
  foreach flop $order {
    set inst [lindex $flop 0]
    if {[lsearch -exact $seconds [$inst getName]] >= 0} {
      continue
    }
    lappend chain_insts $inst
    if {[dict exists $second_of [$inst getName]]} {
      lappend chain_insts [dict get $second_of [$inst getName]]
    }
  }

  set port [expr {$first_scan_chain + $chain}]
  set previous [port_net "scan_in\[$port\]"]
  foreach inst $chain_insts {
    [$inst findITerm SI] connect $previous
    set previous [pin_net $inst QN]
  }

  # Every SDFH inverts from SI to QN: an odd chain gets an inverter at its end, so that
  # each chain passes its data unchanged from scan_in to scan_out.
  set output [port_net "scan_out\[$port\]"]
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set length [llength $chain_insts]
  set cell [expr {$length % 2 ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
  set end [odb::dbInst_create $block [$db findMaster $cell] "scan_out_driver_$chain"]
  [$end findITerm A] connect $previous
  [$end findITerm Y] connect $output
  puts $stream "chain $port flops $length end $cell first [[lindex $chain_insts 0] getName] last [[lindex $chain_insts end] getName]"
}
close $stream
global_connect
puts [exec cat $reports/scan_chains.txt]
