# Outline of T4's partition
# The height stays release 1.2's 143 rows (540.54 um), so the 19-row routing strip between the
# delay-line row and the pilot SRAM stays too, and the width shrinks to 5085 sites (2440.80 um):
# the delay-line row with its margin, channels and keep-out takes 2413.44 um, and the top's 7.2 um
# gcell grid then falls on the partition's east edge.
export DIE_AREA = 0 0 2440.80 540.54
export CORE_AREA = 0 3.78 2440.80 536.76

# East pins above the delay-line row only. Their 130 um span holds 155 pins on every second
# Metal3 track, too few for 211, so they take Metal5 as well.
export IO_CONSTRAINTS = $(T4_LEVEL_DIR)pins.tcl
export IO_PLACER_H = Metal3 Metal5
