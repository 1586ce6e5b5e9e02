# Capacitance is scaled by 1.12 as sign-off counts it over the kit's OpenRCX rules (its SPEF's
# C_UNIT), because unscaled reports were 0.48 ns optimistic on setup. The hook runs before the
# report extracts, so the command is wrapped.
if {[info commands ::extract_parasitics_unscaled] eq ""} {
  rename ::extract_parasitics ::extract_parasitics_unscaled
  proc ::extract_parasitics {args} {
    ::extract_parasitics_unscaled {*}$args
    adjust_rc -cc_factor $::env(RCX_CAP_SCALE) -gndc_factor $::env(RCX_CAP_SCALE)
    utl::info FLW 990 "extracted capacitance scaled by $::env(RCX_CAP_SCALE)"
  }
}
