import argparse
import re
import sys

# CLASSES
# The first pattern that matches a path names its class. Start and end are the path's startpoint and endpoint pins.
CLASSES = [
    ("crossing bus, in (xbus_in to stage one)", lambda p: p["start"].startswith("xbus_in")),
    ("crossing bus, middle (stage one to stage two)", lambda p: p["start"].startswith("u_xbus.stage_one")
        and p["end"].startswith("u_xbus.")),
    ("crossing bus, out (stage two to xbus_out)", lambda p: p["end"].startswith("xbus_out")),
    ("APB crossings, 1 ns bound", lambda p: {p["from"], p["to"]} == {"core_clk", "apb_clk"}),
    ("scan_en", lambda p: p["start"] == "scan_en"),
    ("macro inputs", lambda p: re.search(r"\.u_ram/", p["end"]) is not None),
    ("macro outputs", lambda p: re.search(r"\.u_ram/", p["start"]) is not None),
    ("ports in", lambda p: "/" not in p["start"] and p["start"] not in ("core_rst_n", "apb_rst_n")),
    ("ports out", lambda p: "/" not in p["end"]),
    ("resets", lambda p: p["start"] in ("core_rst_n", "apb_rst_n")),
    ("lane 0", lambda p: p["end"].startswith("g_lane[0].")),
    ("lane 1", lambda p: p["end"].startswith("g_lane[1].")),
    ("fix-up", lambda p: p["end"].startswith("u_fixup.")),
    ("strip loader", lambda p: p["end"].startswith("u_strip_loader.")),
    ("gather", lambda p: p["end"].startswith("u_gather.")),
    ("motion loader", lambda p: p["end"].startswith("u_motion_loader.")),
    ("output", lambda p: p["end"].startswith("u_output.")),
    ("APB registers", lambda p: p["end"].startswith("u_apb_regs.")),
    ("frame control", lambda p: p["end"].startswith("u_frame_ctrl.")),
    ("other", lambda p: True),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dumps", nargs="+", help="outputs of path_classes.tcl")
    arguments = parser.parse_args()

    worst = {}
    for dump in arguments.dumps:
        lines = open(dump).read().splitlines()
        if not lines or lines[-1] != "done":
            sys.exit("path_classes: %s is incomplete" % dump)
        for line in lines[:-1]:
            words = line.split()
            if len(words) != 7:
                sys.exit("path_classes: unreadable line in %s: %s" % (dump, line))
            mode, check, start_clock, end_clock, slack, start, end = words
            path = {"from": start_clock, "to": end_clock, "start": start.replace("\\", ""),
                    "end": end.replace("\\", ""), "slack": float(slack)}
            name = next(name for name, test in CLASSES if test(path))
            key = (mode, check, name)
            if key not in worst or path["slack"] < worst[key]["slack"]:
                worst[key] = dict(path, count=worst.get(key, {}).get("count", 0))
            worst[key]["count"] += 1

    print("%-5s %-5s %-46s %6s %9s  %s" % ("mode", "check", "class", "ends", "slack ps", "worst path"))
    for mode in ("func", "shift"):
        for check, label in (("max", "setup"), ("min", "hold")):
            for name, _ in CLASSES:
                path = worst.get((mode, check, name))
                if path:
                    print("%-5s %-5s %-46s %6d %9.1f  %s (%s) to %s (%s)" % (
                        mode, label, name, path["count"], path["slack"], path["start"], path["from"], path["end"],
                        path["to"]))


if __name__ == "__main__":
    main()
