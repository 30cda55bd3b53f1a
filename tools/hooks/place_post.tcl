# Placement report

# Tell logic, wire and skew apart on the failing paths
report_failing_paths > $results/5_place_failing.rpt
