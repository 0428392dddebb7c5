# threshold-voltage policy
# Setup is repaired first by threshold swaps alone, which keep each cell's
# footprint and so the floorplan, and only then by sizing and buffering,
# within the level's area budget ($area_budget, percent of the core).
# SLVT stays under the specification's 32% of cells (make check-slvt).
# Both aim $setup_margin ps past zero, since the repairs otherwise stop at a
# few picoseconds and the sign-off's extraction reads up to about 10 ps apart.
proc repair_setup {} {
  repair_timing -setup -sequence vt_swap -setup_margin $::setup_margin
  repair_timing -setup -setup_margin $::setup_margin -max_utilization $::area_budget
}
