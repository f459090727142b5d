# Branch partition sync_branch
include = "signoff/sync_branch.limits.toml"
design = "designs/sync_branch.json"

[files]
synth = "build/flow/sync_branch/synth/sync_branch.v"
def = "build/flow/sync_branch/sync_branch.placed.def"

[[mode]]
name = "func"
sdc = ["constraints/sync_branch.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sync_branch.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
