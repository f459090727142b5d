# Outline of T4's partition
# 139 rows (525.42 um) by 5085 sites (2440.80 um). The width is the delay-line row with its margin,
# channels and keep-out (2413.44 um), so that the top's 7.2 um gcell grid falls on the partition's
# east edge. Four rows fewer than release 1.2's 143 give the top's channels back the two rows that
# they need (see the top's outline) and bring the placed levels to the 66% utilization target.
export DIE_AREA = 0 0 2440.80 525.42
export CORE_AREA = 0 3.78 2440.80 521.64

# East pins above the delay-line row only. Their 115 um span holds 137 pins on every second
# Metal3 track, too few for 211, so they take Metal5 as well.
export IO_CONSTRAINTS = $(T4_LEVEL_DIR)pins.tcl
export IO_PLACER_H = Metal3 Metal5
