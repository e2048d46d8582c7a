# ----------------------------------------------------------------------
# eco_config.mk  Settings of the functional ECO stages
# ----------------------------------------------------------------------

# Patch stage
# Form of the patch: one new gate on one net (single-gate), or the cells
# of every changed cone copied from the new netlist (cone).
ECO_PATCH_FORM         = single-gate
# Touched nets are routed on Metal2 to Metal5: TopMetal1 and TopMetal2
# stay as the release drew them.
export ECO_FROZEN_ROUTING_LAYERS = TopMetal1
# The repair before routing aims above the routed margin, since the
# routes of the new cells come out longer than placement estimates them.
export ECO_PLACE_SLACK_MARGIN = 0.40
export ECO_THREADS            = 8

# Scan twins of the registers that a patch adds
SCAN_TWINS             = sg13g2_dfrbp_1=sg13g2_sdfrbp_1 sg13g2_dfrbp_2=sg13g2_sdfrbp_2 \
                         sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2=sg13g2_sdfrbpq_2
