# Outline of T4's partition
# 140 rows (529.20 um) by 5085 sites (2440.80 um). The width is the delay-line row with its margin,
# channels and keep-out (2413.44 um), so that the top's 7.2 um gcell grid falls on the partition's
# east edge. Three rows fewer than release 1.2's 143 narrow the routing strip between the delay-line
# row and the pilot SRAM from 19 to 17 global-routing rows, and with the top's narrower channels
# bring the placed levels to the 66% utilization target (64.3% at 143 rows).
export DIE_AREA = 0 0 2440.80 529.20
export CORE_AREA = 0 3.78 2440.80 525.42

# East pins above the delay-line row only. Their 119 um span holds 141 pins on every second
# Metal3 track, too few for 211, so they take Metal5 as well.
export IO_CONSTRAINTS = $(T4_LEVEL_DIR)pins.tcl
export IO_PLACER_H = Metal3 Metal5
