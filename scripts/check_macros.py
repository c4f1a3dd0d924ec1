import argparse
import pathlib
import sys

import odb


def fail(message):
    print("check_macros: FAIL: " + message)
    sys.exit(1)


def macros(path):
    if not pathlib.Path(path).exists():
        fail("missing database %s" % path)
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail("%s holds no design" % path)
    found = {}
    for inst in chip.getBlock().getInsts():
        if inst.getMaster().isBlock():
            found[inst.getName()] = (inst.getMaster().getName(), tuple(inst.getOrigin()), inst.getOrient(),
                                     inst.getPlacementStatus())
    if not found:
        fail("%s holds no macro" % path)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--frozen", required=True, help="the database that the ECO started from")
    parser.add_argument("--report", default="build/checks/eco/macros.txt")
    arguments = parser.parse_args()

    frozen = macros(arguments.frozen)
    current = macros(arguments.database)

    # COMPARISON
    failures = []
    for name in sorted(set(frozen) | set(current)):
        if name not in current:
            failures.append("macro %s is missing" % name)
            continue
        if name not in frozen:
            failures.append("macro %s is new" % name)
            continue
        master, origin, orient, status = current[name]
        frozen_master, frozen_origin, frozen_orient, _ = frozen[name]
        if master != frozen_master:
            failures.append("macro %s is a %s, was a %s" % (name, master, frozen_master))
        if origin != frozen_origin:
            failures.append("macro %s moved from %s to %s" % (name, frozen_origin, origin))
        if orient != frozen_orient:
            failures.append("macro %s turned from %s to %s" % (name, frozen_orient, orient))
        if status not in ("FIRM", "LOCKED", "COVER"):
            failures.append("macro %s is %s, not fixed" % (name, status))

    report = ["Macros of %s against %s" % (arguments.database, arguments.frozen), ""]
    for name in sorted(current):
        master, origin, orient, status = current[name]
        report.append("%-40s %-18s %10d %10d  %-4s %s" % (name, master, origin[0], origin[1], orient, status))
    report.append("")
    report += ["FAIL " + failure for failure in failures]
    verdict = "FAIL (%d)" % len(failures) if failures else "PASS"
    report.append("check_macros: %s" % verdict)
    pathlib.Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(arguments.report).write_text("\n".join(report) + "\n")

    for failure in failures:
        print("FAIL " + failure)
    print("check_macros: %s, %d macros, report %s" % (verdict, len(current), arguments.report))
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
