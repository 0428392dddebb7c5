# Options of laypnr's own that the layout scripts take through variables,
# sourced by flow/corners.tcl (PNR_SETTINGS in tools.mk).

# Hold repair: repair only the ends under the margin. Without
# -hold_missed_only, repair_timing -hold also pads ends that meet the margin
# and aims past it (README.rst, Hold repair).
set ::pnr_hold_options {-hold_missed_only}
