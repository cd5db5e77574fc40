# Bethel-DFE TopMetal2 wide-line spacing (TM2.bR)
#
# The kit's design rule TM2.bR: TopMetal2 lines of which at least one is
# wider than 5.0 um, running side by side over more than 50.0 um, stand at
# least 5.0 um apart. The kit's KLayout deck writes the rule as a separation
# between TopMetal2 and its own wide parts, which KLayout reports nothing
# for where the second layer is a part of the first, so that two wide lines
# side by side give no marker. This deck measures the space between the wide
# parts, and between the wide parts and the rest of TopMetal2.
#
# Read by the sign-off command's DRC check ([decks] own), which gives the
# input, top cell and report; runs alone as
#   klayout -b -r signoff/rules/tm2_wide_space.drc -rd input=X.gds -rd top_cell=NAME -rd report=X.lyrdb

source($input, $top_cell)
report("TopMetal2 wide-line spacing", $report)
deep

space = 5.0
width = 5.0
run = 50.0

topmetal2 = input(134, 0)
wide = topmetal2.sized(-(width / 2).um).sized((width / 2).um)
narrow = topmetal2 - wide
limits = projection_limits((run + 0.001).um, nil)

wide_wide = wide.space(space.um, projection, limits)
wide_narrow = wide.separation(narrow, space.um, projection, limits)
(wide_wide + wide_narrow).output("TM2.bR",
  "TM2.bR: min. space of TopMetal2 beside a line wider than #{width} um, over a parallel run of more than #{run} um, is #{space} um")
