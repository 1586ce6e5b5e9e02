# Sign-off's extraction counts capacitance 1.12 times over the kit's OpenRCX rules (the C_UNIT of
# its SPEF), which put setup 0.48 ns worse at sign-off than in the flow's final report on the
# partition's SRAM enable path. The final report's extraction is scaled the same way, so that
# the final SPEF, the timing reports and the partition's views carry the capacitance that
# sign-off judges. The hook runs before the report extracts, so the command is wrapped.
if {[info commands ::extract_parasitics_unscaled] eq ""} {
  rename ::extract_parasitics ::extract_parasitics_unscaled
  proc ::extract_parasitics {args} {
    ::extract_parasitics_unscaled {*}$args
    adjust_rc -cc_factor $::env(RCX_CAP_SCALE) -gndc_factor $::env(RCX_CAP_SCALE)
    utl::info FLW 990 "extracted capacitance scaled by $::env(RCX_CAP_SCALE)"
  }
}
