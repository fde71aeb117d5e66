source $::env(FLOW_DIR)/stages/load.tcl

# PARTITION VIEWS
# The partitions are hardened blocks: their abstract LEF goes in with the cells, and each corner
# takes that corner's timing view.
rename read_libraries read_cell_libraries

proc partition_view {master suffix} {
  set file $::env(VIEWS_$master)/$master$suffix
  if {![file exists $file]} {
    error "partition view $file is missing"
  }
  return $file
}

proc read_libraries {corners} {
  global partition_masters
  read_cell_libraries $corners
  foreach master $partition_masters {
    read_lef [partition_view $master .lef]
  }
  foreach corner $corners {
    set option [expr {[llength $corners] > 1 ? "-corner $corner" : ""}]
    foreach master $partition_masters {
      read_liberty {*}$option [partition_view $master _$corner.lib]
    }
  }
}

# Partition instances, found by their master.
proc partition_insts {} {
  global partition_masters
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $partition_masters} {
      lappend found $inst
    }
  }
  return $found
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
