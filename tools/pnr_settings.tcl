# Options of laypnr's own that the layout scripts take through variables,
# sourced by flow/corners.tcl (PNR_SETTINGS in tools.mk).

# Hold repair: repair only the ends under the margin. Without
# -hold_missed_only, repair_timing -hold also pads ends that meet the margin
# and aims past it (README.rst, Hold repair).
set ::pnr_hold_options {-hold_missed_only}

# Repair of a routed layout on its own extraction: hold in every scene to the
# margin, then a new route of the nets that changed. The layout scripts call
# routed_repair, so that the router's command is named here alone.
proc routed_repair {hold_margin hold_args extract_args} {
  repair_routed_timing -hold_margin $hold_margin -hold_args $hold_args -extract_args $extract_args
}
