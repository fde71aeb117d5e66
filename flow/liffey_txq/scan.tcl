source $::env(FLOW_DIR)/$::env(LEVEL)/load.tcl
load_stage 3_pdn {ss}
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]

# FLOP SWAP
# ASAP7's scan flop SDFH has the pins of DFFHQN and SE and SI besides, so each flop is
# rebuilt under its own name on the same nets.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)(_ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    lappend nets $pin $net
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx$drive$suffix] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
set left 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    puts "ERROR: $master [$inst getName] has no scan twin"
    incr left
  }
}
if {$left > 0} {
  error "$left flops were left without scan"
}
puts "scan: $swapped flops swapped"
global_connect

# STATIONS
source $::env(FLOW_DIR)/$level/stations.tcl

# FIRST PLACEMENT
# Only the flops' places are wanted from it: chains follow them.
global_placement -skip_io -density $place_density

# STITCH
source $::env(FLOW_DIR)/$level/stitch.tcl

write_db $results/4_scan.odb
