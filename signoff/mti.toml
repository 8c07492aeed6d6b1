include = "signoff/mti.limits.toml"
design = "design.json"

[files]
synth = "build/synth/mti.v"
def = "build/final/mti.def"
gds = "build/final/mti.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/mti_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mti_shift.sdc"]

# macro power from the datasheets' typical figures (uW/MHz per access) at
# 100 MHz, the access rates of a full sweep and 94% duty; Liberty gives none
[power]
macro_mw = { RM_IHPSG13_1P_1024x64_c2_bm_bist = 9.7, RM_IHPSG13_1P_256x64_c2_bm_bist = 6.8 }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after the floorplan and the first global placement"

# The kit's extra rules run on one core, and a release of over 10,000 cells
# leaves them out as well.
[decks]
extra_rules = false
