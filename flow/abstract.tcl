read_db $::env(DB_FILE)

# Its obstructions cover the keep-out and the pins, so only the pins and
# their antenna figures are kept, and scripts/abstract_lef.py draws the
# obstructions again from the GDS.
write_abstract_lef $::env(ABSTRACT_LEF)
