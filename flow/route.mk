# Routing, antennas and fill, shared by both levels

# Global routing
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose

# Antennas, repaired on the global routes and again after detailed routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Fill
# Decap cells break the kit's Metal1 spacing rule (M1.b), so the rows get plain fill cells only
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
