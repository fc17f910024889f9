# TopMetal2 wide-line space, rule TM2.bR of the SG13G2 layout rules: where at
# least one of two TopMetal2 lines is wider than 5.0 um and the two run side
# by side for more than 50.0 um, they stand at least 5.0 um apart.
#
# Sign-off runs this script on the top's GDS as one of its own decks
# (decks.own in signoff/cep_top.toml), with $input, $top_cell and $report;
# make topmetal2-space-test runs it on a small layout of lines that must and
# must not break the rule (scripts/topmetal2_space_gds.py).
#
# The wide parts of the layer are what is left after shrinking it by 2.5 um
# from every side and growing it back, so a line of exactly 5.0 um is not
# wide. The separation check is transparent: a wide line's own edge lies on
# the layer's edge, and a shielded check would let it hide the other line.
# A run of more than 50.0 um is a projection of at least 50.001 um, one
# database unit more. Each gap is one marker: the check finds it from both
# sides when both lines are wide, and the two are merged into one shape.

source($input, $top_cell)
report("TopMetal2 wide-line space", $report)

topmetal2 = input(134, 0).merged
wide = topmetal2.sized(-2.5.um).sized(2.5.um)
gaps = topmetal2.separation(wide, 5.0.um, projection_limits(50.001.um, nil), transparent)
gaps.polygons.merged.output("TM2.bR",
  "TopMetal2 lines under 5.0 um apart beside a line wider than 5.0 um, over a run of more than 50.0 um")
