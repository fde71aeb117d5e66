read_db $::env(IR_DB)
set_thread_count $::env(PNR_THREADS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]

# LAYER RESISTANCE
# The platform gives each layer's resistance per micron at its minimum width and each via's per cut.
# The grid analysis takes sheet resistance, so a layer's figure is scaled by its minimum width. M8 and
# M9 have no figure there and take M7's sheet resistance.
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
set text [read $stream]
close $stream
set sheet {}
foreach {line kind name value} [regexp -all -inline -line {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $text] {
  set layer [$tech findLayer $name]
  if {$layer eq ""} {
    error "no layer $name in the technology"
  }
  if {$kind eq "via"} {
    $layer setResistance [expr {$value * 1e3}]
  } else {
    dict set sheet $name [expr {$value * 1e3 * [$layer getWidth] / double($unit)}]
  }
}
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $sheet $name]} {
    error "no resistance for $name in the platform's figures"
  }
}
dict set sheet M8 [dict get $sheet M7]
dict set sheet M9 [dict get $sheet M7]
dict for {name ohms} $sheet {
  [$tech findLayer $name] setResistance $ohms
  puts [format "sheet_resistance %s %.4f" $name $ohms]
}

# INSTANCE POWER
# Cells take the power of the sign-off workload. A partition takes its own run's power, which the
# analysis spreads over the nodes of its supply pins.
set powers {}
set stream [open $::env(IR_POWER_FILE)]
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] name watts
  dict set powers $name $watts
}
close $stream
set found 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $powers $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $powers $name]
    incr found
  }
}
puts "powered_instances $found of [dict size $powers]"
if {$found != [dict size $powers]} {
  error "[expr {[dict size $powers] - $found}] instances of the power file are not in the layout"
}

# STATIC DROP
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  set feed [expr {[info exists ::env(IR_SOURCES)] ? [list -vsrc $::env(IR_SOURCES)/bumps_$net.vsrc] : "-fed_at_ports"}]
  with_output_to_variable text {
    analyze_power_grid -net $net {*}$feed -voltage_file $::env(IR_OUTPUT)/$net.voltage.csv \
      -enable_em -em_outfile $::env(IR_OUTPUT)/$net.current.csv
  }
  puts $text
  if {![regexp {Worstcase IR drop:\s*([0-9.eE+-]+)} $text -> drop]} {
    error "no drop in the report of $net"
  }
  puts "worst_drop_v $net $drop"
}
