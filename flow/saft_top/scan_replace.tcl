set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# clk registers only, tck ones stay plain
# They are all found before the first edit, which would make the timer update on each query.
set core_registers {}
set kept 0
foreach inst [$block getInsts] {
  if {![dict exists $scan_twin [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [lmap clock [get_property -object_type pin [sta::find_pin [$inst getName]/CLK] clocks] {get_name $clock}]
  if {"clk" in $clocks} {
    lappend core_registers $inst
  } else {
    incr kept
  }
}

set replaced 0
foreach inst $core_registers {
  set name [$inst getName]
  set plain [[$inst getMaster] getName]

  # the same name keeps the register comparable with the netlist from synthesis
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $plain]] $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable

  # shift from itself until stitching
  if {![dict exists $nets Q]} {
    dict set nets Q [odb::dbNet_create $block ${name}_scan]
    [$inst findITerm Q] connect [dict get $nets Q]
  }
  [$inst findITerm SCD] connect [dict get $nets Q]
  incr replaced
}
puts "scan: $replaced registers replaced, $kept test port registers left plain"
