# Floorplan settings of both levels

set site_width 0.054
set row_height 0.27

# Partition core margin
set partition_margin 1.08

# Top: core margin, the strip west of the partition and the channels east and north of it
set top_margin 2.16
set west_strip 45.0
set channel 8.0

# Least height of the elbow band under the partition
# The arrival matcher, the top's largest unit, stands in this band beside the counter macros.
# Bands of 35 and 60 um, which 56% utilization allows, spread it along the south leg, and the
# top then missed timing and overflowed in global routing.
set elbow_least 80.0

# Outlines in sites and rows
# The partition is 124.578 x 186.030 um with its margin, at 56% of its core, 1.5 times as tall as
# wide so that its west edge is as long as the top's column of counter macros (2.0 missed
# placement by 47 ps). The top's die, 299.592 x 278.370 um, is set by the partition, its north
# channel and the least elbow band, and its L holds both levels' cells, taps and macros at 41%
# at the floorplan. Three outlines at the 56% of the specification did not route (see the runs).
set partition_sites 2267
set partition_rows 681
set top_sites 5468
set top_rows 1015
