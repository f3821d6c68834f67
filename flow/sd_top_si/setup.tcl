# ============================================================================
# setup.tcl: settings of the crosstalk ECO of the top
# ============================================================================
# Derived in the specification, section 8.1, from the crosstalk bound.

# Setup is timed with coupling counted twice, as the bound counts it
set bound_factor 2.0

# A stage on a failing path is a target when its edge at the bound is slower
# than the plan's repeater line (117 ps at x1), or its wire longer than the
# plan's repeater spacing
set edge_rule_ps   117
set length_rule_um 172

# Fixes in the order of section 8.1: wider spacing, then resizing
set fixes [expr {[info exists ::env(SI_FIXES)] ? $::env(SI_FIXES) : {spacing resize}}]

# Twice the spacing on every signal layer of the top. The north band's
# busiest section has 428 spare tracks, and a ruled net takes two. The clock
# nets get no rule: the clock's part of the bound's loss is small and helps
# the broadcast bus, and the rule on them cost 12 ps of hold at FF.
set ndr_name      XT_SPACE2
set ndr_spacing   {M2:M7 *2}
set ndr_data_nets 214
set ndr_clocks    [expr {[info exists ::env(SI_NDR_CLOCKS)] ? $::env(SI_NDR_CLOCKS) : 0}]
