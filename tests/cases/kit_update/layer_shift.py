from bad_copy import read_text, rescale_rules, rules_factor, write_text

# The factors are applied one metal too high, as if Metal 1 of the rules file were the first layer above M1.
EXPECT = "M1 coupling has"


def damage(copy, installed):
    text = read_text(installed, "rcx_patterns.rules")
    write_text(copy, "rcx_patterns.rules",
               rescale_rules(text, lambda metal, kind, column: rules_factor(metal - 1, kind) if metal > 1 else 1.0))
