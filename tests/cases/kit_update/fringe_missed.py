from bad_copy import read_text, rescale_rules, rules_factor, write_text

# Only the coupling column is scaled, and the fringe (ground) column keeps its installed value.
EXPECT = "M1 fringe has"


def damage(copy, installed):
    text = read_text(installed, "rcx_patterns.rules")
    write_text(copy, "rcx_patterns.rules",
               rescale_rules(text, lambda metal, kind, column: rules_factor(metal, kind) if column == 1 else 1.0))
