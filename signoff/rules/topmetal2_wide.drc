# TopMetal2 beside a wide line: a line wider than 5.0 um keeps 5.0 um from any other TopMetal2 shape where
# the two run side by side for more than 50.0 um (SG13G2 layout rules, TopMetal2, rule TM2.bR). The kit's
# deck has the rule among its recommended ones, but it checks TopMetal2 against its own wide parts with
# shielding, and the wide parts' edges, which lie on TopMetal2's own, shield every pair of lines, so the
# deck finds no marker even between two 10 um lines 3 um apart. This rule checks the drawn TopMetal2
# (layer 134, datatype 0) without shielding; fill has its own datatype and its own rules.
source($input, $top_cell)
report("TopMetal2 space beside lines wider than 5 um", $report)
deep

min_space = 5.0
wide_width = 5.0
least_run = 50.0

topmetal2 = input(134, 0)
# the parts of TopMetal2 wider than wide_width: a shrink by half of it removes the rest
wide = topmetal2.sized(-wide_width / 2.0).sized(wide_width / 2.0)
too_near = topmetal2.separation(wide, min_space, projection, projection_limits(least_run + 0.001, nil), transparent)
# Each pair of lines gives two edge pairs where both are wide, one from each side; one marker covers both.
too_near.polygons.merged.output("TM2.bR", "TopMetal2 within #{min_space} um of a line wider than #{wide_width} um " \
                                 "over a run of more than #{least_run} um")
