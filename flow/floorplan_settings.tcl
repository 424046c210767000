# Floorplan settings of both levels

set site_width 0.054
set row_height 0.27

# Partition core margin
set partition_margin 1.08

# Top: core margin, the gap west of the partition and the channels east and north of it
set top_margin 2.16
set west_gap 2.16
set channel 8.0

# Least height of the elbow band under the partition
# The band holds the top's logic and the counter macros, two groups high.
set elbow_least 96.0

# Outlines in sites and rows
# The die is 251.964 x 251.910 um (63,472 um2), and its L holds both levels' cells, taps and
# macros at 54% at the floorplan. The partition is 138.240 x 142.560 um with its margin, at 66%
# of its core. It spans the west leg from the west gap to the east channel, so the top's logic
# is one region in the band under it and east of it.
set partition_sites 2520
set partition_rows 520
set top_sites 4586
set top_rows 917
