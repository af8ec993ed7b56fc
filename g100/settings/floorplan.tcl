# Floorplan settings of the 100 MHz grade

# The grade holds more cells than release 1.2 (deeper estimator and drain pipelines, logic built for 10.0 ns),
# so the channel is taller and the centre gap wider. The routed layouts of release 1.2 read 45.1% where the
# placed ones read 41.0%, so the placed design is sized for 40.9%. The channel grows in steps that keep the
# north macros' top edges less than 1.5 um above a gcell line (here 1.34 um), and the centre gap takes the
# rest. A first layout with a gap of 114.72 um routed at 45.6%.
set channel_height 391.72
set entry_gap 130.82
