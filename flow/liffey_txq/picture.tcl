set platform $::env(PLATFORM_DIR)
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $partition_masters {
  read_lef $::env(VIEWS_$master)/$master.lef
}
read_def $::env(PICTURE_DEF)

# The layout picture shows cells and signal wires, the grid picture the supply nets over the blocks.
if {$::env(PICTURE_MODE) eq "grid"} {
  set options {{Instances/StdCells/* false} {Nets/Signal false} {Nets/Clock false}}
} else {
  set options {{Nets/Power false} {Nets/Ground false} {Instances/Physical/* false}}
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$arguments $::env(PICTURE)
