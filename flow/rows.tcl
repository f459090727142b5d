# Rows stop at the macros, and pieces too narrow for useful logic go; IHP needs no tap cells
cut_rows -row_min_width $::env(ROW_MIN_WIDTH_UM)
