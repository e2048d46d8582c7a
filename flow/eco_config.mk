# ----------------------------------------------------------------------
# eco_config.mk  Settings of the functional ECO stages
# ----------------------------------------------------------------------

# Patch stage
# The repair before routing aims above the routed margin, since the
# routes of the new cells come out longer than placement estimates them.
export ECO_PLACE_SLACK_MARGIN = 0.40
export ECO_THREADS            = 8

# Scan twins of the registers that a patch adds
SCAN_TWINS             = sg13g2_dfrbp_1=sg13g2_sdfrbp_1 sg13g2_dfrbp_2=sg13g2_sdfrbp_2 \
                         sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2=sg13g2_sdfrbpq_2
