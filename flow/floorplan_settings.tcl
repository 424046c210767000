# Floorplan settings of both levels

set site_width 0.054
set row_height 0.27

# Partition core margin
set partition_margin 1.08

# Top: core margin, the strip west of the partition and the channels east and north of it
set top_margin 2.16
set west_strip 24.0
set channel 8.0

# Least height of the elbow band under the partition
# The arrival matcher, the top's largest unit, stands in this band beside the counter macros.
set elbow_least 70.0

# Outlines in sites and rows
# The die is 251.964 x 251.910 um (63,472 um2), and its L holds both levels' cells, taps and
# macros at 54% at the floorplan. The partition is 116.964 x 169.290 um with its margin, at 66%
# of its core, and fills the west leg between the macro strip, the east channel and the elbow band.
# The west strip is just wide enough for the two macro columns and their pin channel.
set partition_sites 2126
set partition_rows 619
set top_sites 4586
set top_rows 917
