include = ["signoff/mti.limits.toml", "signoff/mti.feed.toml"]
design = "design.json"

# LU.c alone took 104 of its 180 minutes on release 1.1, so every time-out
# is doubled to leave room for a larger layout or a busy machine.
patience = 2

[files]
synth = "build/synth/mti.v"
def = "build/final/mti.def"
gds = "build/final/mti.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Run this file with --only drc and without --release, which would drop the
# extra rules again. It names the layout of mti.toml and keeps the kit's
# extra rules, which mti.toml turns off and an included file cannot turn on.
[decks]
extra_rules = true
