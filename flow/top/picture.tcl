# Picture of a stage's DEF, drawn by openroad (the layout tool draws none).
# PICTURE_LAYERS names the layers shown; instances are always drawn.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] == 0 && [$layer getType] ne "CUT"} continue
  set name [$layer getName]
  set shown [expr {$name in $::env(PICTURE_LAYERS) ? "true" : "false"}]
  lappend options -display_option [list "Layers/$name" $shown]
}
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
  lappend options -area $::env(PICTURE_AREA)
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_FILE)
