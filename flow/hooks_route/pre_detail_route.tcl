# Before detailed route

# Check that no repair left a cell unplaced or overlapping
check_placement -verbose
