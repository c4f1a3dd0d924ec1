import re

from bad_copy import read_text, write_text

# The signal wire estimate keeps its installed capacitance.
EXPECT = "wire signal capacitance ratio"


def damage(copy, installed):
    old = re.search(r"^set_wire_rc -signal .*$", read_text(installed, "setRC.tcl"), re.M).group(0)
    text = read_text(copy, "setRC.tcl")
    write_text(copy, "setRC.tcl", re.sub(r"^set_wire_rc -signal .*$", old, text, flags=re.M))
