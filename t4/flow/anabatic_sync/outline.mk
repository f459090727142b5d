# Outline of T4's top
# The core is the 23.04 um input column, the partition's 2440.80 um and release 1.2's 303.36 um
# strip across (2767.20 um), and four bands of a partition and its 56.70 um channel high
# (2388.96 um), as in release 1.2. With the die's margins of 20.16 and 18.90 um the die is
# 2807.52 x 2426.76 um (1.16:1), and the partitions' east edges lie on the global router's 7.2 um
# gcell grid, at 2484.00 um.
export DIE_AREA = 0 0 2807.52 2426.76
export CORE_AREA = 20.16 18.90 2787.36 2407.86
