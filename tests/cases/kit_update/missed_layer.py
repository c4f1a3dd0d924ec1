from bad_copy import read_text, rules_rows, write_text

# Every table of Metal 5 keeps its installed capacitance.
EXPECT = "M5 coupling has"


def damage(copy, installed):
    good = read_text(copy, "rcx_patterns.rules").split("\n")
    old = read_text(installed, "rcx_patterns.rules").split("\n")
    for index, metal, kind in rules_rows("\n".join(old)):
        if metal == 5:
            good[index] = old[index]
    write_text(copy, "rcx_patterns.rules", "\n".join(good))
