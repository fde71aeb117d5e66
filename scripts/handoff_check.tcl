set platform $::env(PLATFORM_DIR)
set handoff $::env(HANDOFF_DIR)
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set output $::env(CHECK_OUTPUT)
set corner_libs(ss) SS
set corner_libs(tt) TT
set corner_libs(ff) FF

# READ
# Only the hand-off folder and the kit: the top's netlist, parasitics and constraints, and the
# partitions' abstracts and timing views.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {txq_bank txq_sched} {
  read_lef $handoff/$master/$master.lef
}
foreach vt {RVT LVT SLVT} {
  foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_$corner_libs($corner)_nldm_$issue.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_$corner_libs($corner)_nldm_220123.lib
}
foreach master {txq_bank txq_sched} {
  read_liberty $handoff/$master/${master}_$corner.lib
}
read_verilog $handoff/liffey_txq/liffey_txq.v
link_design liffey_txq
read_spef $handoff/liffey_txq/liffey_txq.spef
read_sdc $handoff/liffey_txq/liffey_txq_$mode.sdc
puts "READBACK read done"

# LINK
set stream [open $output/readback.txt w]
set cells [get_cells *]
set unlinked {}
foreach cell $cells {
  if {[get_property $cell liberty_cell] eq ""} {
    lappend unlinked [get_full_name $cell]
  }
}
puts $stream "instances [llength $cells]"
puts $stream "instances_without_timing_view [llength $unlinked] [lrange $unlinked 0 9]"
foreach master {txq_bank txq_sched} {
  puts $stream "instances_of $master [llength [get_cells -quiet -filter "ref_name == $master" *]]"
}

# PARASITICS
# A driver whose net reaches nothing has no wire to extract; any other unannotated driver fails.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set floating {}
set missing {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set reach 0
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && $pin ne ""} {
    set net [$pin net]
    if {$net ne "NULL" && $net ne ""} {
      set reach [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    }
  }
  if {$reach <= 1} {
    lappend floating $name
  } else {
    lappend missing $name
  }
}
puts $stream "nets [llength [get_nets *]]"
puts $stream "unannotated_drivers [llength $missing] [lrange $missing 0 9]"
puts $stream "unannotated_floating_drivers [llength $floating]"

# TIMING
puts $stream "clocks [lmap clock [all_clocks] {get_name $clock}]"
puts $stream "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $stream "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $stream "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $stream "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
close $stream
check_setup -verbose > $output/check_setup.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $output/setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $output/hold.txt
puts [exec cat $output/readback.txt]
