# Floorplan settings of both levels

# Utilization of cells, taps and macros at the floorplan, with scan flops for flops
set utilization 0.56
set site_width 0.054
set row_height 0.27

# Partition: height over width
# At 1.5 its west edge is as long as the top's column of counter macros. A taller partition gives
# the same die area and lengthens its own all-to-all paths (2.0 missed placement by 47 ps).
set partition_aspect 1.5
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
