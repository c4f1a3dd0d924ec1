from bad_copy import read_text, write_text

# The M3 estimate gets 12% more resistance as well as capacitance.
EXPECT = "M3 resistance changed"


def damage(copy, installed):
    text = read_text(copy, "setRC.tcl")
    write_text(copy, "setRC.tcl", text.replace("-layer M3 -resistance 3.63251E-02", "-layer M3 -resistance 4.06841E-02"))
