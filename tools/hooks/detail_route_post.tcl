# Routed repair

# Repair on extracted parasitics
# From the estimates to extraction the top's late leaves and the partitions'
# feed move by a few picoseconds, which left some paths into the partitions
# short of hold at FF. The routed repair extracts, repairs, routes the
# changes and extracts again, and keeps 3 ps of hold in hand. Its hold
# repair is held to 2% of the cells in buffers, because unbounded it padded
# some 1,300 paths to mend six.
repair_routed_timing -hold_margin 3 -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -hold_args [list -max_buffer_percent 2]
