# Bethel-DFE settings of the top's rounds after its final stage
#
# Kept apart from settings.mk, whose content every earlier stage's stamp
# hashes.

# Useful skew (flow/scripts/skew_top.tcl): setup slack left at a delayed
# register's input and output, hold slack left at its data and reset inputs,
# the longest delay added to one register's clock at the slow corner, and the
# fast corner's share of such a delay, taken above the 0.38 to 0.43 that the
# chains of run K1 measured
SKEW_SETUP_MARGIN := 0.08
SKEW_HOLD_MARGIN := 0.05
SKEW_MAX := 0.8
SKEW_FAST_RATIO := 0.7

# Detour repair (flow/scripts/detour_top.tcl): a net on a path below the
# skew's setup margin is routed again where its extracted wire capacitance,
# read as length at DETOUR_CAP_PER_UM pF a micron (the top's nominal
# extraction gives about 0.18 fF/um), exceeds DETOUR_RATIO times its pins'
# bounding box plus DETOUR_SLACK um
DETOUR_RATIO := 1.5
DETOUR_SLACK := 100
DETOUR_CAP_PER_UM := 0.00018
