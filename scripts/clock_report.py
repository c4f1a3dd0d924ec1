import argparse
import concurrent.futures
import os
import pathlib
import subprocess
import sys
import tomllib

CORNERS = ["SS", "TT", "FF"]
CLOCKS = ["core_clk", "disp_clk", "apb_clk"]

# A built tree drives its sinks from leaf buffers. A net of the clock network with more loads than this is still the
# unbuffered net of placement.
TREE_FANOUT_MAX = 64


# Modes come from the sign-off configuration's [[mode]] tables, and a --mode entry replaces one of them.
def parse_modes(config, entries):
    modes = {}
    if config:
        if not pathlib.Path(config).exists():
            raise SystemExit("clock_report: FAIL: missing configuration %s" % config)
        with open(config, "rb") as file:
            for mode in tomllib.load(file).get("mode", []):
                modes[mode["name"]] = mode["sdc"]
    for entry in entries:
        if "=" not in entry:
            raise SystemExit("clock_report: FAIL: --mode takes NAME=SDC[,SDC], not %s" % entry)
        name, files = entry.split("=", 1)
        modes[name] = files.split(",")
    if not modes:
        raise SystemExit("clock_report: FAIL: no mode to time")
    return modes


def run_session(database, mode, sdc_files, corner, build, timeout, scan_enable, kit):
    output = build / ("%s_%s.txt" % (mode, corner))
    log = build / ("%s_%s.log" % (mode, corner))
    output.unlink(missing_ok=True)
    environment = dict(os.environ, CHECK_DATABASE=str(database), CHECK_MODE=mode, CHECK_CORNER=corner,
                       CHECK_SDC=" ".join(sdc_files), CHECK_OUTPUT=str(output), CHECK_SCAN_ENABLE=scan_enable,
                       CHECK_KIT=str(kit))
    try:
        with open(log, "w") as file:
            result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", "scripts/clock_report.tcl"],
                                    env=environment, stdout=file, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, "ran past %d s (%s)" % (timeout, log)
    lines = output.read_text().splitlines() if output.exists() else []
    if result.returncode != 0 or not lines or lines[-1] != "done":
        errors = [line for line in log.read_text().splitlines() if line.startswith(("Error", "[ERROR"))]
        return None, "failed (%s): %s" % (log, errors[-1] if errors else "no result")
    return lines, None


def judge(mode, corner, lines, failures):
    rows = {}
    for line in lines:
        words = line.split()
        kind = words[0]
        if kind == "done":
            continue
        if kind == "parasitics":
            rows["parasitics"] = words[1]
            continue
        clock = words[1]
        row = rows.setdefault(clock, {})
        where = "%s %s %s" % (mode, corner, clock)
        if kind == "clock":
            fields = dict(zip(words[2::2], words[3::2]))
            row.update(sinks=int(fields["sinks"]), cells=int(fields["cells"]), fanout=int(fields["fanout"]))
            if row["sinks"] == 0:
                failures.append("%s: the clock reaches no flop" % where)
            if row["fanout"] > TREE_FANOUT_MAX:
                failures.append("%s: a clock net drives %d pins, so the tree is not built" % (where, row["fanout"]))
            if int(fields["inverted"]):
                failures.append("%s: %s sinks take the inverted clock and are not measured"
                                % (where, fields["inverted"]))
            if int(fields["other"]):
                failures.append("%s: the tree walk stops at %s cells that are no buffer, inverter or gate"
                                % (where, fields["other"]))
        elif kind == "insertion":
            fields = dict(zip(words[2::2], words[3::2]))
            if "min" in fields:
                row.update(insertion=(float(fields["min"]), float(fields["mean"]), float(fields["max"])),
                           skew=float(fields["skew"]))
            row["unclocked"] = int(fields["unclocked"])
            if row["unclocked"]:
                failures.append("%s: %s sinks have no clock arrival" % (where, fields["unclocked"]))
        elif kind == "macros":
            row["macros"] = (float(words[3]), float(words[5]))
        elif kind == "ports":
            row.update(ports=int(words[3]), mean=float(words[5]), below=float(words[7]), below_name=words[8],
                       above=float(words[10]), above_name=words[11], gated=int(words[13]))
            if row["gated"]:
                failures.append("%s: %d functional port registers are behind a clock gate" % (where, row["gated"]))
        elif kind == "slew":
            row.update(pins=int(words[3]), slew=float(words[5]), slew_pin=words[6], limit=words[8],
                       over=int(words[10]))
            if row["over"]:
                failures.append("%s: %d clock-tree pins over the SDC's clock-path slew limit of %s ps"
                                % (where, row["over"], row["limit"]))
        elif kind == "branch":
            row.setdefault("branches", []).append("branch %s: root %s, %s flops, %s to %s, spread %s" % (
                words[2], words[4], words[6], words[8], words[10], words[12]))
        elif kind == "scan_enable":
            fields = words[2:]
            if len(fields) != 6 or fields[0] != "setup" or fields[3] != "hold":
                failures.append("%s %s: unreadable line: %s" % (mode, corner, line))
                continue
            if "none" in (fields[1], fields[4]):
                failures.append("%s: scan_en reaches no register of the clock, so it is not timed" % where)
                continue
            row["scan_enable"] = (float(fields[1]), fields[2], float(fields[4]), fields[5])
            for side, slack, endpoint in (("setup", fields[1], fields[2]), ("hold", fields[4], fields[5])):
                if float(slack) < 0:
                    failures.append("%s: scan_en %s slack %s ps at %s" % (where, side, slack, endpoint))
        elif kind in ("gated_port", "slew_over", "unexpected", "unclocked"):
            row.setdefault("examples", []).append(" ".join(words[2:]))
        else:
            failures.append("%s %s: unreadable line: %s" % (mode, corner, line))
    for clock in CLOCKS:
        if clock not in rows or "slew" not in rows[clock]:
            failures.append("%s %s %s: not measured" % (mode, corner, clock))
        elif mode == "shift" and "scan_enable" not in rows[clock]:
            failures.append("%s %s %s: scan_en not timed" % (mode, corner, clock))
    if "parasitics" not in rows:
        failures.append("%s %s: no parasitics" % (mode, corner))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--config", help="sign-off configuration that lists the modes")
    parser.add_argument("--mode", action="append", default=[], help="NAME=SDC[,SDC]; a later entry replaces")
    parser.add_argument("--build", default="build/checks/clocks")
    parser.add_argument("--report", default="build/checks/clocks.txt")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--scan-enable", default="scripts/scan_enable.sdc",
                        help="constraints that time scan_en in shift")
    parser.add_argument("--kit", required=True, help="platform folder whose Liberty and extraction rules are read")
    arguments = parser.parse_args()

    failures = []
    database = pathlib.Path(arguments.database).resolve()
    modes = parse_modes(arguments.config, arguments.mode)
    if not database.exists():
        print("clock_report: FAIL: missing database %s" % database)
        sys.exit(1)
    kit = pathlib.Path(arguments.kit).resolve()
    for name in ("rcx_patterns.rules", "setRC.tcl", "liberty_suppressions.tcl", "lib/NLDM"):
        if not (kit / name).exists():
            print("clock_report: FAIL: the kit %s has no %s" % (arguments.kit, name))
            sys.exit(1)
    if "shift" in modes and not pathlib.Path(arguments.scan_enable).exists():
        print("clock_report: FAIL: missing SDC %s" % arguments.scan_enable)
        sys.exit(1)
    for files in modes.values():
        for sdc in files:
            if not pathlib.Path(sdc).exists():
                print("clock_report: FAIL: missing SDC %s" % sdc)
                sys.exit(1)
    build = pathlib.Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)

    # SESSIONS
    # One session for each mode and corner, each on one thread.
    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for mode, files in modes.items():
            for corner in CORNERS:
                sessions[mode, corner] = pool.submit(run_session, database, mode, files, corner, build,
                                                     arguments.timeout, arguments.scan_enable, kit)
    results = {}
    for (mode, corner), future in sessions.items():
        lines, error = future.result()
        if error:
            failures.append("%s %s: the session %s" % (mode, corner, error))
            continue
        results[mode, corner] = judge(mode, corner, lines, failures)

    # REPORT
    parasitics = sorted({rows.get("parasitics", "none") for rows in results.values()})
    report = ["Clock trees of %s, in ps, with %s parasitics." % (arguments.database, " and ".join(parasitics)),
              "Liberty and extraction rules from %s." % kit,
              "Insertion is the late arrival of the rising edge at the flops it reaches (noclk counts the others).",
              "Port registers are placed against the clock's mean arrival, taken midway between early and late.",
              "",
              "%-5s %-6s %-8s %6s %6s %5s %6s %7s %7s %7s %6s %5s %7s %7s %6s %6s" % (
                  "mode", "corner", "clock", "flops", "noclk", "cells", "fanout", "ins_min", "ins_avg", "ins_max",
                  "skew", "ports", "below", "above", "slew", "limit")]
    for (mode, corner), rows in results.items():
        for clock in CLOCKS:
            row = rows.get(clock, {})
            if "insertion" not in row or "slew" not in row:
                report.append("%-5s %-6s %-8s not measured" % (mode, corner, clock))
                continue
            report.append("%-5s %-6s %-8s %6d %6d %5d %6d %7.1f %7.1f %7.1f %6.1f %5d %7.1f %7.1f %6.1f %6s" % (
                mode, corner, clock, row["sinks"], row["unclocked"], row["cells"], row["fanout"], *row["insertion"],
                row["skew"],
                row.get("ports", 0), row.get("below", 0.0), row.get("above", 0.0), row["slew"], row["limit"]))
    report.append("")
    for (mode, corner), rows in results.items():
        for clock in CLOCKS:
            row = rows.get(clock, {})
            if "ports" in row:
                report.append("%s %s %s: earliest port register %s, latest %s" % (
                    mode, corner, clock, row["below_name"], row["above_name"]))
            if "slew_pin" in row:
                report.append("%s %s %s: worst slew at %s" % (mode, corner, clock, row["slew_pin"]))
            if "macros" in row:
                report.append("%s %s %s: macro clock pins from %.1f to %.1f" % (mode, corner, clock, *row["macros"]))
            if "scan_enable" in row:
                report.append("%s %s %s: scan_en setup %.1f ps at %s, hold %.1f ps at %s" % (
                    mode, corner, clock, *row["scan_enable"]))
            for branch in row.get("branches", []):
                report.append("%s %s %s: %s" % (mode, corner, clock, branch))
            for example in row.get("examples", []):
                report.append("%s %s %s: %s" % (mode, corner, clock, example))
    report.append("")
    report += ["FAIL " + failure for failure in failures]
    verdict = "FAIL (%d)" % len(failures) if failures else "PASS"
    report.append("clock_report: %s" % verdict)
    pathlib.Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(arguments.report).write_text("\n".join(report) + "\n")

    for failure in failures:
        print("FAIL " + failure)
    worst_skew = max((row["skew"] for rows in results.values() for clock, row in rows.items()
                      if clock in CLOCKS and "skew" in row), default=0)
    print("clock_report: %s, %d sessions, worst skew %.1f ps, report %s" % (
        verdict, len(results), worst_skew, arguments.report))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
