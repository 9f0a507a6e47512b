# setup, then hold with the shift paths
# Hold repair pads only the ends that miss its margin. By default it pads those that
# meet it too, which took 1,900 buffers more at the top.
repair_setup
with_shift_paths {
  repair_timing -hold -hold_margin $cts(hold_margin) -hold_missed_only
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage cts
