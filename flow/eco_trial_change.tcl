# Change of the metal-only trial: one net split by two spare inverters in series, taken from the
# free spares nearest its driver

read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $::env(ECO_TRIAL_NET)]
if {$net eq "NULL"} {
  error "no net $::env(ECO_TRIAL_NET)"
}
set driver ""
set loads {}
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver $iterm
  } else {
    lappend loads $iterm
  }
}
if {$driver eq "" || ![llength $loads] || [llength [$net getBTerms]]} {
  error "$::env(ECO_TRIAL_NET) is not a net from one cell to cells"
}
set box [[$driver getInst] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]

# Free spare inverters by distance from the driver
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_[0-9]+_[0-9]+)_inv[0-9]+$} $name -> cluster]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL" || [$input getName] ne "${cluster}_lo"} {
    continue
  }
  set spare_box [$inst getBBox]
  set distance [expr {abs(([$spare_box xMin] + [$spare_box xMax]) / 2 - $x) + abs(([$spare_box yMin] + [$spare_box yMax]) / 2 - $y)}]
  lappend candidates [list $distance $name]
}
set candidates [lsort -integer -index 0 $candidates]
if {[llength $candidates] < 2} {
  error "fewer than two free spare inverters"
}
lassign [lindex $candidates 0] first_distance first
lassign [lindex $candidates 1] second_distance second
puts [format "Spares %s and %s, %.1f and %.1f um from the driver %s" $first $second \
  [expr {double($first_distance) / $dbu}] [expr {double($second_distance) / $dbu}] [[$driver getInst] getName]]

set channel [open $::env(ECO_CHANGE) w]
puts $channel "instance\tpin\tnet"
puts $channel "$first\tA\t[$net getName]"
puts $channel "$first\tY\teco_trial_inverted"
puts $channel "$second\tA\teco_trial_inverted"
puts $channel "$second\tY\teco_trial_restored"
foreach iterm $loads {
  puts $channel "[[$iterm getInst] getName]\t[[$iterm getMTerm] getName]\teco_trial_restored"
}
close $channel
