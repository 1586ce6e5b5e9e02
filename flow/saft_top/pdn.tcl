# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
set focus_width [lindex $::env(FOCUS_SIZE) 0]
set focus_pitch [expr {$focus_width + $::env(FOCUS_CHANNEL)}]

# spine TopMetal1 off the partitions
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "saft_focus"} {
    set box [$inst getBBox]
    lappend keep_out [odb::dbObstruction_create $block [$tech findLayer TopMetal1] \
      [$box xMin] [$box yMin] [$box xMax] [$block micronsToDbu $die_top]]
  }
}

# spine rails and straps
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch [expr {$focus_pitch / 16.0}] \
  -offset [expr {$::env(DIE_MARGIN) + 25.0}]

# Wide TopMetal1 straps in the channels and margins carry current between the TopMetal2 straps,
# because partition pins join them only inside a partition. pdngen drops a strap within about
# 3 um of a partition, so the channel straps stand 3.5 um clear.
set channel_strap 10.0
set channel_gap 3.0
add_pdn_stripe -grid top -layer TopMetal1 -width $channel_strap -spacing $channel_gap -pitch $focus_pitch \
  -offset [expr {$::env(DIE_MARGIN) + $focus_width + ($::env(FOCUS_CHANNEL) - $channel_gap) / 2 - $channel_strap / 2}] \
  -starts_with GROUND
set margin_strap 7.0
set margin_gap 2.0
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
add_pdn_stripe -grid top -layer TopMetal1 -width $margin_strap -spacing $margin_gap \
  -pitch [expr {$die_width - $::env(DIE_MARGIN)}] \
  -offset [expr {($::env(DIE_MARGIN) - $margin_gap) / 2 - $margin_strap / 2}] -starts_with GROUND

# TopMetal2 east to west, power only
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -spacing 20.0 -pitch 60.0 -offset 10.0 -starts_with GROUND \
  -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# TopMetal2 onto partition supply pins
define_pdn_grid -name focus -macro -cells saft_focus -voltage_domains CORE
add_pdn_connect -grid focus -layers {TopMetal1 TopMetal2}
