# Top placement settings

# Scan
export SCAN_CHAIN_TABLE = $(CONSTRAINTS_DIR)/anabatic_sync.chains.sdc
export SCAN_CHAIN_LIST = top_scan_chains
export SCAN_FIRST_PORT = 32
export SCAN_SYNC_FIRST = *_sync.stage1*

# Global placement
# The channels and the input column keep global placement out, so the top's logic has the strip
# alone. At a density of 0.75 it overflowed into the input column, up to 3 mm from its loads.
export PLACE_DENSITY = 0.85
