# ============================================================================
# setup.tcl: settings of the crosstalk ECO of the tile
# ============================================================================
# Derived in the specification, section 8.1, from the crosstalk bound.

# Setup is timed with coupling counted twice, as the bound counts it
set bound_factor 2.0

# The port stages take the same edge rule as the top's failing stages
set edge_rule_ps 117
