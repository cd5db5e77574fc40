# Bethel-DFE settings of the top's useful skew and of its rounds after its
# final stage
#
# Kept apart from settings.mk, whose content every stage's stamp at both
# levels hashes; the top's clock-tree stage and the rounds hash this file.

# Useful skew (flow/scripts/skew_top.tcl): setup slack left at a delayed
# register's input and output, hold slack left at its data and reset inputs,
# the longest delay added to one register's clock at the slow corner, and the
# fast corner's share of such a delay, taken above the 0.38 to 0.43 that the
# chains of run K1 measured
SKEW_SETUP_MARGIN := 0.08
SKEW_HOLD_MARGIN := 0.05
SKEW_MAX := 0.8
SKEW_FAST_RATIO := 0.7

# Useful skew in the top's clock-tree stage (flow/scripts/cts_top.tcl), on
# the registers that its setup repair leaves below CTS_SKEW_SETUP_MARGIN.
# The margin is wider than the final stage's, since routing took 0.3 to
# 0.9 ns from the clock-tree estimate in runs R1 and R2; the fast corner's
# share is SKEW_FAST_RATIO.
CTS_SKEW_SETUP_MARGIN := 0.3
CTS_SKEW_HOLD_MARGIN := 0.1
CTS_SKEW_MAX := 0.8

# Detour repair (flow/scripts/detour_top.tcl): a net on a path below the
# skew's setup margin is routed again where its extracted wire capacitance,
# read as length at DETOUR_CAP_PER_UM pF a micron (the top's nominal
# extraction gives about 0.18 fF/um), exceeds DETOUR_RATIO times its pins'
# bounding box plus DETOUR_SLACK um
DETOUR_RATIO := 1.5
DETOUR_SLACK := 100
DETOUR_CAP_PER_UM := 0.00018
