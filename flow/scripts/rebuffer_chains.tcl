# repair_timing can leave long rebuffer chains (27 buffers, 2.7 ns, on the top's position path),
# so chains of four or more are removed and setup is repaired by sizing and pin swaps only. This
# runs before routing, because global routing lost the removed buffers' pins (GRT-0703).
proc remove_rebuffer_chains {} {
  set block [ord::get_db_block]
  set chained [dict create]
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set members [list $inst]
    set next $inst
    while {1} {
      set net [[$next findITerm X] getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] != 2} break
      set load ""
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          set load [$iterm getInst]
        }
      }
      if {$load eq "" || ![string match rebuffer* [$load getName]]} break
      set next $load
      lappend members $next
    }
    if {[llength $members] >= 4} {
      foreach member $members {
        dict set chained [$member getName] 1
      }
    }
  }
  set names [dict keys $chained]
  utl::info FLW 985 "[llength $names] rebuffer cells in chains of four or more removed"
  if {[llength $names]} {
    remove_buffers {*}$names
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "sizeup,swap" -repair_tns 100
  }
}
