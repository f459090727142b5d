# Outline of T4's top
# The core is the 23.04 um input column, the partition's 2440.80 um and release 1.2's 303.36 um
# strip across (2767.20 um), and four bands of a partition (140 rows) and its 49.14 um channel
# (13 rows) high (2313.36 um). With the die's margins of 20.16 and 18.90 um the die is
# 2807.52 x 2351.16 um (1.19:1), and the partitions' east edges lie on the global router's 7.2 um
# gcell grid, at 2484.00 um. Two channel rows and three partition rows fewer than release 1.2's
# bands bring the placed levels from 64.3% to the 66% utilization target; the 49.14 um channels
# still give the 126 nets to each partition's north pins their 130 tracks.
export DIE_AREA = 0 0 2807.52 2351.16
export CORE_AREA = 20.16 18.90 2787.36 2332.26
export CHANNEL_UM = 49.14

# Twelve TopMetal2 straps a band (578.34 um, so 48.195 um apart), the twelfth at the middle of the
# lowest channel (553.77 um above the core's south edge), as for release 1.2
export PDN_TOP_STRAP_PITCH = 48.195
export PDN_TOP_STRAP_OFFSET = 20.625
