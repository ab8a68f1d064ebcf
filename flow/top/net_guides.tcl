# Print the global router's guides of one net, by layer, from a stage's
# database: GUIDE_STAGE (default 5_1_grt) and GUIDE_NET name them.
source $::env(FLOW_DIR)/common.tcl

set stage [expr {[info exists ::env(GUIDE_STAGE)] ? $::env(GUIDE_STAGE) : "5_1_grt"}]
read_db $results/$stage.odb
set block [ord::get_db_block]
set net [$block findNet $::env(GUIDE_NET)]
if {$net eq "NULL"} {
  puts "net guides: FAIL, no net $::env(GUIDE_NET) in $stage"
  exit 1
}
set units [expr {double([$block getDbUnitsPerMicron])}]
set guides [$net getGuides]
if {[llength $guides] == 0} {
  puts "net guides: FAIL, net $::env(GUIDE_NET) has no guides in $stage"
  exit 1
}
set out [open $reports/guides_${stage}_$::env(GUIDE_NET).txt w]
foreach guide $guides {
  set box [$guide getBox]
  puts $out [format "%s %.2f %.2f %.2f %.2f" [[$guide getLayer] getName] \
    [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
    [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}
close $out
