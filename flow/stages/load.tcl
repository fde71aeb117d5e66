# SESSION
set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports
source $::env(FLOW_DIR)/$level/settings.tcl
set_thread_count $::env(PNR_THREADS)

# LIBRARIES
set corner_libs(ss) SS
set corner_libs(tt) TT
set corner_libs(ff) FF

proc read_libraries {corners} {
  global platform corner_libs macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set option [expr {[llength $corners] > 1 ? "-corner $corner" : ""}]
    set files {}
    set corner_name $corner_libs($corner)
    foreach vt {RVT LVT SLVT} {
      foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_name}_nldm_$issue.lib.gz
      }
      lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner_name}_nldm_220123.lib
    }
    # The macros have a typical view only; the SDC derates them.
    foreach master $macro_masters {
      lappend files $platform/lib/NLDM/$master.lib
    }
    foreach file $files {
      read_liberty {*}$option $file
    }
  }
}

# Cells without a scan twin and the smallest drives stay out of repair. Repair may take SLVT
# cells for late paths; each stage reports their share, which must stay at 35% or less.
proc set_cell_rules {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
}

proc set_wire_values {} {
  global platform
  source $platform/setRC.tcl
  # Clock wires run on M5, far below the platform's average clock resistance.
  set_wire_rc -clock -layer M5
  run_hook wire_values
}

# HOOKS
# Steps that only the team's own tools offer come from the hook folder, when one is given.
proc run_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
    uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
  }
}

proc load_stage {stage {corners {ss ff}}} {
  global results
  read_libraries $corners
  read_db $results/$stage.odb
  set_cell_rules
  set_wire_values
}

# A macro snaps to the pin tracks, which can push it past the core edge by a few nm.
proc place_macro_inside {name x y orientation} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set inst [$block findInst $name]
  for {set step 0} {$step < 4} {incr step} {
    $inst setPlacementStatus UNPLACED
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    if {[$box yMax] > [$core yMax]} {
      set y [expr {$y - 0.024}]
    } elseif {[$box yMin] < [$core yMin]} {
      set y [expr {$y + 0.024}]
    } elseif {[$box xMax] > [$core xMax]} {
      set x [expr {$x - 0.024}]
    } elseif {[$box xMin] < [$core xMin]} {
      set x [expr {$x + 0.024}]
    } else {
      return
    }
  }
  error "macro $name does not fit inside the core at $x $y"
}

# The flow leaves scan_en and test_mode free, so that repairs see the scan paths of the
# shift mode as well as the functional ones. Sign-off holds them by case analysis in each
# mode, so as static controls their own paths are not timed here.
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_false_path -from [get_ports {scan_en test_mode}]
}

# REPORTS
proc area_figures {} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set cells 0.0
  set taps 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set taps [expr {$taps + $area}]
    } elseif {![string match {FILLER*} [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
  return [list $cells $taps $macros $core_area]
}

# Share of the standard cells, taps and fillers left out, that are SLVT.
proc slvt_share {} {
  set count 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour] && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      incr count
      if {$flavour eq "SL"} {
        incr slvt
      }
    }
  }
  return [expr {100.0 * $slvt / max($count, 1)}]
}

# Nets with two or more pins and no wire, supply pins left without a net, and macros or
# hardened blocks that are not fixed inside the core or that overlap another.
proc integrity_figures {} {
  set block [ord::get_db_block]
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  set unconnected 0
  set macros {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
      }
    }
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set core [$block getCoreArea]
  set illegal 0
  foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set overlap 0
    foreach other $macros {
      if {$other ne $inst} {
        set o [$other getBBox]
        if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
          set overlap 1
        }
      }
    }
    if {!$inside || $overlap || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      incr illegal
    }
  }
  return [list unrouted_nets $unrouted unconnected_supply_pins $unconnected illegal_macros $illegal]
}

proc ps {value} {
  return [format "%.1f" [sta::time_sta_ui $value]]
}

proc report_stage {stage {extra {}}} {
  global reports
  lassign [area_figures] cells taps macros core_area
  set stream [open $reports/$stage.txt w]
  puts $stream "stage $stage"
  puts $stream "setup_wns_ps [ps [sta::worst_slack_cmd max]]"
  puts $stream "setup_tns_ps [ps [sta::total_negative_slack_cmd max]]"
  puts $stream "hold_wns_ps [ps [sta::worst_slack_cmd min]]"
  puts $stream "hold_tns_ps [ps [sta::total_negative_slack_cmd min]]"
  puts $stream [format "cell_area_um2 %.1f" $cells]
  puts $stream [format "core_area_um2 %.1f" $core_area]
  puts $stream [format "utilization_free_pct %.1f" [expr {100.0 * ($cells + $taps) / ($core_area - $macros)}]]
  puts $stream [format "utilization_core_pct %.1f" [expr {100.0 * ($cells + $taps + $macros) / $core_area}]]
  puts $stream "instances [llength [[ord::get_db_block] getInsts]]"
  puts $stream [format "slvt_pct %.1f" [slvt_share]]
  foreach {key value} $extra {
    puts $stream "$key $value"
  }
  close $stream
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $reports/$stage.setup.txt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/$stage.hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical.txt
  puts [exec cat $reports/$stage.txt]
}
