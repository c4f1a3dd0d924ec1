from bad_copy import read_text, rescale_rules, rules_factor, write_text

# The resistance column is scaled along with both capacitance columns.
EXPECT = "M2 resistance has"


def damage(copy, installed):
    text = read_text(installed, "rcx_patterns.rules")
    write_text(copy, "rcx_patterns.rules",
               rescale_rules(text, lambda metal, kind, column: rules_factor(metal, kind), columns=(1, 2, 3)))
