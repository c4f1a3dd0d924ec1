import re

from bad_copy import read_text, write_text

# The M7 estimate keeps its installed capacitance.
EXPECT = "M7 capacitance ratio"


def damage(copy, installed):
    old = re.search(r"^set_layer_rc -layer M7 .*$", read_text(installed, "setRC.tcl"), re.M).group(0)
    text = read_text(copy, "setRC.tcl")
    write_text(copy, "setRC.tcl", re.sub(r"^set_layer_rc -layer M7 .*$", old, text, flags=re.M))
