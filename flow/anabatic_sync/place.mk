# Top placement settings

# Scan
export SCAN_CHAIN_TABLE = $(CONSTRAINTS_DIR)/anabatic_sync.chains.sdc
export SCAN_CHAIN_LIST = top_scan_chains
export SCAN_FIRST_PORT = 32
export SCAN_SYNC_FIRST = *_sync.stage1*

# Global placement
# The top's logic fills the strip to about 70%, since the channels keep global placement out
export PLACE_DENSITY = 0.75
