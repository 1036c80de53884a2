# ============================================================================
# handoff_abstract.tcl
# Abstract LEF and netlist of gfr_chip
# ============================================================================

read_db $::env(INPUT_ODB)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Cells without logic are left out: core fillers and decaps, I/O fillers and
# corners, and the bond pads, which have no simulation model. The supply pads
# stay, as every pad is a real instance of the ring.
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_Filler* sg13g2_Corner bondpad_*} \
  $::env(OUTPUT_VERILOG)
