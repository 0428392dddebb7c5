# threshold-voltage policy
# Setup is repaired first by threshold swaps alone, which keep each cell's
# footprint and so the floorplan, and only then by sizing and buffering,
# within the level's area budget ($area_budget, percent of the core).
# SLVT stays under the specification's 32% of cells (make check-slvt).
proc repair_setup {} {
  repair_timing -setup -sequence vt_swap
  repair_timing -setup -max_utilization $::area_budget
}
