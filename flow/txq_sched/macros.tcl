set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

set bitmaps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend bitmaps [$inst getName]
  }
}
set bitmaps [lsort -dictionary $bitmaps]
if {[llength $bitmaps] != 2} {
  error "expected 2 fakeregfile_64x64, found [llength $bitmaps]"
}

# REGISTER FILES
# One at each end against the north edge, pins facing the logic between them, so the south
# edge stays free for the lanes' ports. The pins are on the west edge, so the western one is
# mirrored.
set macro_y [expr {$core_ury - 28.0}]
place_macro_inside [lindex $bitmaps 0] $core_llx $macro_y MY
place_macro_inside [lindex $bitmaps 1] [expr {$core_urx - 8.36}] $macro_y R0
