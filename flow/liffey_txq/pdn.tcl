source $::env(FLOW_DIR)/$::env(LEVEL)/load.tcl
load_stage 2_pins {ss}
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The strip and the channels get rails on M1 and M2 and M5 and M6 straps at half the partitions' pitch,
# since the request FIFO packs its flops tightly there. The M7 straps and the M8 and M9 meshes run
# over the whole die, partitions included, and the M9 mesh is the supply pin that the bumps feed.
# As in the partitions, the rails are doubled on M2, since the grid's V1 cuts need the M2 end-cap
# (rule V1.S.3).
define_pdn_grid -name core -voltage_domains CORE -pins M9
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -followpins
}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch \
  -offset [expr {$m7_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$m8_pitch / 2 - $mesh_width}] -pitch $m8_pitch \
  -offset [expr {$m8_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch \
  -offset [expr {$mesh_pitch / 4}]
set below M5
foreach layer [lreverse $rail_layers] {
  add_pdn_connect -grid core -layers [list $layer $below]
  set below $layer
}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays above M6 break the cut spacing rules: V6 and V7 cuts go 78 nm apart, V8 cuts 114 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION SUPPLY PINS
# Each partition's M6 supply pins join the M7 straps that cross them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_masters \
  -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# The grid keeps off a partition's own layers only where its abstract blocks them; a top strap on
# M1 to M6 over a partition would short to its wiring.
set partition_layers {M1 M2 M3 M4 M5 M6}
set partition_boxes {}
foreach inst [partition_insts] {
  set box [$inst getBBox]
  lappend partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set overlaps 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ni $partition_layers} {
        continue
      }
      set x0 [$wire xMin]
      set y0 [$wire yMin]
      set x1 [$wire xMax]
      set y1 [$wire yMax]
      foreach box $partition_boxes {
        lassign $box left bottom right top
        if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
          incr overlaps
        }
      }
    }
  }
}
if {$overlaps > 0} {
  error "$overlaps supply wires on M1 to M6 run over partitions; their abstracts must block those layers"
}

# BUMP SOURCES
# Bumps of each rail stand on a square grid. VSS bumps sit half a pitch north of VDD's, on the
# VSS strap nearest half a pitch east, so that each rail has a row over the strip. Every bump
# feeds the M9 straps of its net under its pad at three points; the VDD points hold the slow
# corner's supply.
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps($net) [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $unit}]
      }
    }
  }
  set straps($net) [lsort -real -unique $straps($net)]
  if {![llength $straps($net)]} {
    error "no M9 straps on $net"
  }
}
set first [lindex $straps(VDD) 0]
set vss_first [lindex $straps(VSS) 0]
foreach x $straps(VSS) {
  if {abs($x - $first - $bump_pitch / 2) < abs($vss_first - $first - $bump_pitch / 2)} {
    set vss_first $x
  }
}
set origin(VDD) [list $first [expr {$bump_pitch / 4}]]
set origin(VSS) [list $vss_first [expr {3 * $bump_pitch / 4}]]
set pad 16.0
set sources [open $reports/bump_sources.toml w]
foreach net {VDD VSS} {
  set points {}
  set vsrc [open $results/bumps_$net.vsrc w]
  lassign $origin($net) x0 y0
  for {set x $x0} {$x < [$die xMax] / double($unit)} {set x [expr {$x + $bump_pitch}]} {
    for {set y $y0} {$y < [$die yMax] / double($unit) - $pad / 4} {set y [expr {$y + $bump_pitch}]} {
      foreach strap $straps($net) {
        if {abs($strap - $x) > $pad / 2} {
          continue
        }
        foreach dy [list [expr {-$pad / 3}] 0 [expr {$pad / 3}]] {
          lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $dy}]]
          puts $vsrc [format "%.3f, %.3f, 1.0, %s" $strap [expr {$y + $dy}] [expr {$net eq "VDD" ? 0.63 : 0.0}]]
        }
      }
    }
  }
  close $vsrc
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources

write_db $results/3_pdn.odb
write_def $results/3_pdn.def
