# Partition placement settings

# Scan
export SCAN_CHAIN_TABLE = $(CONSTRAINTS_DIR)/sync_branch.chains.sdc
export SCAN_CHAIN_LIST = scan_chains
export SCAN_FIRST_PORT = 0
export SCAN_SYNC_FIRST = *_sync.stage1*

# Global placement
export PLACE_DENSITY = 0.72
