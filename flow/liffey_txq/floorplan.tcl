source $::env(FLOW_DIR)/$::env(LEVEL)/load.tcl
read_libraries {ss}
read_verilog $::env(NETLIST)
link_design $level
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# PARTITIONS
# Every bank must be a copy of one hardened master, so that all four see one pin geometry.
set bank_insts {}
foreach name $banks {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "partition $name is not in the netlist"
  }
  lappend bank_insts $inst
}
set bank_master [[lindex $bank_insts 0] getMaster]
foreach inst $bank_insts {
  if {[$inst getMaster] ne $bank_master || ![$bank_master isBlock]} {
    error "[$inst getName] is not an instance of the hardened [$bank_master getName]"
  }
}
set scheduler_inst [$block findInst $scheduler]
if {$scheduler_inst eq "NULL" || ![[$scheduler_inst getMaster] isBlock]} {
  error "partition $scheduler is not a hardened block in the netlist"
}

# The top routes only M7 over a partition, so each abstract must block M1 to M6 over its whole
# outline (write_abstract_lef -bloat_occupied_layers); merged shapes would leave gaps for the router.
foreach master [list $bank_master [$scheduler_inst getMaster]] {
  set margin [expr {round(0.5 * $unit)}]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    set covered 0
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer
          && [$box xMin] <= $margin && [$box yMin] <= $margin
          && [$box xMax] >= [$master getWidth] - $margin && [$box yMax] >= [$master getHeight] - $margin} {
        set covered 1
      }
    }
    if {!$covered} {
      error "the abstract of [$master getName] does not block $layer over its outline"
    }
  }
}

set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set scheduler_width [microns [[$scheduler_inst getMaster] getWidth]]
set scheduler_height [microns [[$scheduler_inst getMaster] getHeight]]

# OUTLINE
# Banks stand in a row on the strip; the scheduler sits at the top of the strip, centred under
# the gap between u_bank1 and u_bank2, so that it overlaps both.
set site_width 0.054
set row_height 0.27
set strip_height [expr {max($strip_min_height, $pin_band + $scheduler_height)}]
set bank_y [expr {$strip_height + $scheduler_gap}]
set die_height [expr {$bank_y + $bank_height + $north_margin}]

# The height is fixed by the bank, the scheduler and the bands around it, and the width by the
# banks and channels. Only the margins beside the outer banks are free: they widen the die to
# the target aspect ratio.
set banks_width [expr {4 * $bank_width + 3 * $bank_gap}]
set edge_margin [expr {($aspect_target * $die_height - $banks_width) / 2}]
set edge_margin [expr {min(max($edge_margin, $edge_margin_min), $edge_margin_max)}]
set die_width [expr {2 * $edge_margin + $banks_width}]
set core_width [expr {ceil(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
set core_height [expr {ceil(($die_height - 2 * $core_margin) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
if {$scheduler_width <= $bank_gap} {
  error "the scheduler ($scheduler_width um) is too narrow to overlap u_bank1 and u_bank2"
}
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# PARTITION PLACEMENT
# A partition's origin goes down to a multiple of the M4 and M5 pitch (0.048 um), so that pins
# on its own tracks meet the top's tracks and no channel grows past its width; it is placed
# exactly there.
proc place_partition {name x y} {
  set x [expr {floor($x / 0.048 + 1e-6) * 0.048}]
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

set x $edge_margin
foreach inst $bank_insts {
  place_partition [$inst getName] $x $bank_y
  set x [expr {[microns [[$inst getBBox] xMax]] + $bank_gap}]
}
set scheduler_x [expr {($die_width - $scheduler_width) / 2.0}]
place_partition $scheduler $scheduler_x [expr {$bank_y - $scheduler_gap - $scheduler_height}]

# TAPS
# The rows in the channels and margins beside the banks are narrow, and their end caps are
# their taps; they hold repeaters only.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

# The placer keeps the top's logic in the strip; repair may still put repeaters above it.
set strip_top [expr {round(($bank_y - $partition_halo) * $unit)}]
set core [$block getCoreArea]
set north [odb::dbBlockage_create $block [$core xMin] $strip_top [$core xMax] [$core yMax]]
$north setSoft

# REPORT
set stream [open $reports/1_floorplan.txt w]
puts $stream [format "die_width_um %.3f\ndie_height_um %.3f\naspect_ratio %.2f\nstrip_height_um %.3f\nedge_margin_um %.3f" \
  $die_width $die_height [expr {$die_width / $die_height}] $strip_height $edge_margin]
puts $stream [format "aspect_target %.2f needs_die_width_um %.3f" $aspect_target [expr {$aspect_target * $die_height}]]
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [partition_insts]] {
  set box [$inst getBBox]
  puts $stream [format "partition %s %s at %.3f %.3f size %.3f x %.3f" [$inst getName] [[$inst getMaster] getName] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box dx]] [microns [$box dy]]]
}
set previous {}
foreach inst $bank_insts {
  if {$previous ne {}} {
    puts $stream [format "channel_um %s %s %.3f" [$previous getName] [$inst getName] \
      [microns [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]]
  }
  set previous $inst
}
set scheduler_top [[$scheduler_inst getBBox] yMax]
foreach name {u_bank1 u_bank2} {
  puts $stream [format "channel_um %s %s %.3f" $scheduler $name \
    [microns [expr {[[[$block findInst $name] getBBox] yMin] - $scheduler_top}]]]
}
puts $stream "rows [llength [$block getRows]]"
close $stream
puts [exec cat $reports/1_floorplan.txt]

write_db $results/1_floorplan.odb
