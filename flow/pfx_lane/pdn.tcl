# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# STRAP PLACES
# The M5 straps come in pairs, VSS and then VDD, 0.12 um wide with 0.072 um
# between them, every 2.16 um. The pairs' place follows from the SRAMs': no
# strap, and so no M4 to M5 via onto an SRAM's supply bars, may lie in an
# SRAM's pin-access zone. The zone runs along the edge that carries the
# SRAM's pins, SRAM_PIN_ZONE um into the SRAM (the pin's depth, M4 spacing
# and a via landing's overhang: doc/plan.rst, Supply) and MACRO_HALO_X um out
# of it, where the router's pin-access wires leave the pins and climb to M5.
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.16
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set zone_in [expr {round($::env(SRAM_PIN_ZONE) * $dbu)}]
set zone_out [expr {round($::env(MACRO_HALO_X) * $dbu)}]
set pitch [expr {round($strap_pitch * $dbu)}]
set pair [expr {round($pair_width * $dbu)}]

# Each SRAM's zone, from the box of its signal pins against its own box.
set zones {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pin_low {}
  set pin_high {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    lappend pin_low [$pin_box xMin]
    lappend pin_high [$pin_box xMax]
  }
  if {![llength $pin_low]} {
    error "pdn: [$inst getName] has no signal pins"
  }
  set pin_low [tcl::mathfunc::min {*}$pin_low]
  set pin_high [tcl::mathfunc::max {*}$pin_high]
  if {$pin_low == [$box xMin]} {
    set edge [$box xMin]
    lappend zones [list [$inst getName] [expr {$edge - $zone_out}] [expr {$edge + $zone_in}]]
  } elseif {$pin_high == [$box xMax]} {
    set edge [$box xMax]
    lappend zones [list [$inst getName] [expr {$edge - $zone_in}] [expr {$edge + $zone_out}]]
  } else {
    error "pdn: the signal pins of [$inst getName] lie on neither side edge"
  }
}

# A pair that starts at x overlaps a zone from z0 to z1 when x lies between
# z0 - pair and z1. Those starts, taken modulo the pitch, are barred; the
# pairs start in the middle of the widest gap between them.
set barred {}
foreach zone $zones {
  lassign $zone name z0 z1
  set low [expr {$z0 - $pair}]
  if {$z1 - $low >= $pitch} {
    error "pdn: the pin-access zone of $name is wider than the strap pitch allows"
  }
  set low [expr {$low % $pitch}]
  set high [expr {$low + ($z1 - ($z0 - $pair))}]
  if {$high > $pitch} {
    lappend barred [list $low $pitch] [list 0 [expr {$high - $pitch}]]
  } else {
    lappend barred [list $low $high]
  }
}
set barred [lsort -integer -index 0 $barred]
set best_start {}
set best_width -1
set reach 0
foreach interval [concat $barred [list [list [expr {$pitch + [lindex $barred 0 0]}] 0]]] {
  lassign $interval low high
  if {$low - $reach > $best_width} {
    set best_width [expr {$low - $reach}]
    set best_start $reach
  }
  set reach [expr {max($reach, $high)}]
}
if {$best_width <= 0} {
  error "pdn: no strap offset keeps both SRAMs' pin-access zones free"
}
set pair_start [expr {($best_start + $best_width / 2) % $pitch}]

# The grid builder counts the offset from the core's west edge to the first
# strap's middle.
set core_x [[$block getCoreArea] xMin]
set offset [expr {($pair_start + $pitch + round($strap_width * $dbu) / 2 - $core_x) % $pitch}]
puts [format "pdn: strap pairs start at %.3f um modulo %.2f um, %.3f um of slack either side, offset %.3f um" \
  [expr {double($pair_start) / $dbu}] $strap_pitch [expr {double($best_width) / 2 / $dbu}] \
  [expr {double($offset) / $dbu}]]

# CORE GRID
# Rails on M1 and M2, straps on M5 over the whole lane, the SRAMs included.
# The straps are the lane's supply pins, and the top joins them from M6.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset [expr {double($offset) / $dbu}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAMS
# The straps that cross an SRAM drop onto its M4 supply bars.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# The straps as built must stand where they were meant to, clear of the zones.
set m5 [[ord::get_db_tech] findLayer M5]
set straps 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5} continue
      incr straps
      set start [expr {[$net getName] eq "VSS" ? [$box xMin] : [$box xMin] - $pair + round($strap_width * $dbu)}]
      if {($start - $pair_start) % $pitch != 0} {
        error "pdn: [$net getName] strap at [expr {double([$box xMin]) / $dbu}] um is off the planned places"
      }
      foreach zone $zones {
        lassign $zone name z0 z1
        if {[$box xMin] < $z1 && [$box xMax] > $z0} {
          error "pdn: [$net getName] strap at [expr {double([$box xMin]) / $dbu}] um lies in the pin-access zone of $name"
        }
      }
    }
  }
}
puts "pdn: $straps M5 straps, none in the pin-access zones of [llength $zones] SRAMs"
