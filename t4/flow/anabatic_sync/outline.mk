# Outline of T4's top
# The core is the 23.04 um input column, the partition's 2440.80 um and release 1.2's 303.36 um
# strip across (2767.20 um), and four bands of a partition (139 rows) and its 56.70 um channel
# (15 rows, as release 1.2's) high (2328.48 um). With the die's margins of 20.16 and 18.90 um the
# die is 2807.52 x 2366.28 um (1.19:1), and the partitions' east edges lie on the global router's
# 7.2 um gcell grid, at 2484.00 um. Four partition rows fewer than release 1.2's bands bring the
# placed levels from 64.3% to the 66% utilization target; the channels keep their 15 rows, since the
# channel below u_branch0 also holds the repair buffers of the broadcast and configuration nets to
# u_branch0 where they leave the strip.
export DIE_AREA = 0 0 2807.52 2366.28
export CORE_AREA = 20.16 18.90 2787.36 2347.38
export CHANNEL_UM = 56.70

# Twelve TopMetal2 straps a band (582.12 um, so 48.51 um apart), the twelfth at the middle of the
# lowest channel (553.77 um above the core's south edge), as for release 1.2: the first strap's
# middle is 20.16 um above the core's south edge
export PDN_TOP_STRAP_PITCH = 48.51
export PDN_TOP_STRAP_OFFSET = 17.16
