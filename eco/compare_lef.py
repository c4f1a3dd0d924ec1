import argparse
import pathlib
import re
import sys


def fail(message):
    print("compare_lef: FAIL: " + message)
    sys.exit(1)


# The macro's name, size and origin, and each pin's direction, use and port shapes. Obstructions follow the routing
# and are left out.
def read_abstract(path):
    if not pathlib.Path(path).exists():
        fail("missing LEF %s" % path)
    macro = None
    outline = {}
    pins = {}
    pin = None
    layer = None
    in_obstruction = False
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                fail("%s holds more than one macro" % path)
            macro = words[1]
        elif macro is None:
            continue
        elif keyword == "OBS":
            in_obstruction = True
        elif in_obstruction:
            if keyword == "END" and len(words) == 1:
                in_obstruction = False
        elif keyword in ("SIZE", "ORIGIN", "FOREIGN", "CLASS", "SYMMETRY", "SITE"):
            outline[keyword] = " ".join(words[1:])
        elif keyword == "PIN":
            pin = words[1]
            if pin in pins:
                fail("%s: pin %s is given twice" % (path, pin))
            pins[pin] = {"DIRECTION": None, "USE": None, "shapes": []}
        elif pin is not None and keyword in ("DIRECTION", "USE"):
            pins[pin][keyword] = words[1]
        elif pin is not None and keyword == "LAYER":
            layer = words[1]
        elif pin is not None and keyword in ("RECT", "POLYGON"):
            numbers = tuple(round(float(value), 4) for value in words[1:] if re.fullmatch(r"-?[0-9.]+", value))
            pins[pin]["shapes"].append((layer, keyword, numbers))
        elif keyword == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif keyword in ("PORT", "END", "MASK", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL",
                         "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA", "PROPERTY"):
            continue
        else:
            fail("%s:%d: line not understood: %s" % (path, number, line.strip()))
    if macro is None:
        fail("%s holds no macro" % path)
    if "SIZE" not in outline:
        fail("%s gives no SIZE" % path)
    if not pins:
        fail("%s holds no pin" % path)
    for values in pins.values():
        values["shapes"].sort()
    return macro, outline, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen", help="the frozen database's abstract")
    parser.add_argument("eco", help="the ECO database's abstract")
    arguments = parser.parse_args()

    frozen_macro, frozen_outline, frozen_pins = read_abstract(arguments.frozen)
    macro, outline, pins = read_abstract(arguments.eco)

    failures = []
    if macro != frozen_macro:
        failures.append("macro %s, was %s" % (macro, frozen_macro))
    for keyword in sorted(set(outline) | set(frozen_outline)):
        if outline.get(keyword) != frozen_outline.get(keyword):
            failures.append("outline %s is %s, was %s" % (keyword, outline.get(keyword), frozen_outline.get(keyword)))
    for name in sorted(set(frozen_pins) - set(pins)):
        failures.append("pin %s is missing" % name)
    for name in sorted(set(pins) - set(frozen_pins)):
        failures.append("pin %s is new" % name)
    for name in sorted(set(pins) & set(frozen_pins)):
        for key in ("DIRECTION", "USE"):
            if pins[name][key] != frozen_pins[name][key]:
                failures.append("pin %s %s is %s, was %s" % (name, key.lower(), pins[name][key],
                                                               frozen_pins[name][key]))
        if pins[name]["shapes"] != frozen_pins[name]["shapes"]:
            failures.append("pin %s shapes differ: %s, were %s" % (name, pins[name]["shapes"][:2],
                                                                  frozen_pins[name]["shapes"][:2]))

    for failure in failures[:50]:
        print("FAIL " + failure)
    if failures:
        print("compare_lef: FAIL (%d differences, %d pins)" % (len(failures), len(pins)))
        sys.exit(1)
    print("compare_lef: PASS, %s with %d pins and outline %s as frozen" % (macro, len(pins), outline["SIZE"]))


if __name__ == "__main__":
    main()
