# SPINE REGIONS
# Each group of top logic gets a region of the spine rows between two x
# positions; its cells must stay inside, other cells may enter. Groups are
# named by patterns on register and clock gate names (globs on the flat
# names without escapes, so brackets need a backslash). The placer keeps
# cells that no region holds out of all regions, so the gates between
# registers follow the registers they talk to: each unnamed cell joins the
# group that most of its neighbours belong to, a few rounds over.
set spine_regions {}

proc spine_region {name west east patterns} {
  global spine_regions
  dict set spine_regions $name [list $west $east $patterns]
}

if {$::env(TOP_SPINE_GROUPS) ne ""} {
  source $::env(TOP_SPINE_GROUPS)
}

proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

proc is_spine_cell {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![$inst isFixed] && [$master getType] ni {CORE_WELLTAP ENDCAP}}
}

# named members
proc named_group {name} {
  global spine_regions
  dict for {group spec} $spine_regions {
    foreach pattern [lindex $spec 2] {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return ""
}

set group_of {}
foreach inst [$block getInsts] {
  if {![is_spine_cell $inst]} continue
  set group [named_group [plain_name $inst]]
  if {$group ne ""} {
    dict set group_of $inst $group
  }
}

# Neighbours count over nets of up to this many pins, so that clocks, resets
# and the scan enable do not pull.
set neighbour_pins 16
for {set round 0} {$round < 6} {incr round} {
  set joined {}
  foreach inst [$block getInsts] {
    if {[dict exists $group_of $inst] || ![is_spine_cell $inst]} continue
    set votes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $neighbour_pins} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [dict exists $group_of $neighbour]} {
          dict incr votes [dict get $group_of $neighbour]
        }
      }
    }
    if {[dict size $votes]} {
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      dict set joined $inst $best
    }
  }
  if {![dict size $joined]} break
  set group_of [dict merge $group_of $joined]
}

# regions
set members {}
dict for {inst group} $group_of {
  dict lappend members $group $inst
}
set low [expr {round(($spine_low + $lane_halo) * $dbu)}]
set high [expr {round(($spine_high - $lane_halo) * $dbu)}]
set out [open $reports/spine_regions.rpt w]
dict for {group spec} $spine_regions {
  lassign $spec west east
  if {![dict exists $members $group]} {
    error "spine region $group holds no cell"
  }
  set region [odb::dbRegion_create $block $group]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($west * $dbu)}] $low [expr {round($east * $dbu)}] $high
  set area 0.0
  foreach inst [dict get $members $group] {
    $region addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set room [expr {($east - $west) * ($high - $low) / $dbu}]
  set line [format "%-14s %7.2f to %7.2f um  %5d cells  %7.1f um2  %5.1f%% of the region" \
    $group $west $east [llength [dict get $members $group]] $area [expr {100.0 * $area / $room}]]
  puts "spine: $line"
  puts $out $line
}
close $out
