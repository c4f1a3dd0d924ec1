import argparse
import contextlib
import os
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import threading
import time

SUMMARY = re.compile(r"^(scan_shift|cell_report|clock_report|test_checks|RESET-X|route_violations|check_macros|"
                     r"compare_lef|test_kit_update)\b.*(PASS|FAIL)")


def last_line(path, pattern):
    lines = [line.strip() for line in path.read_text(errors="replace").splitlines() if re.search(pattern, line)]
    return lines[-1] if lines else ""


class Step:
    def __init__(self, name, command, needs=(), after=(), verdict=None, oom_score=None, alone=False):
        self.name, self.command, self.needs, self.verdict, self.oom_score = name, command, needs, verdict, oom_score
        self.after = after
        self.alone = alone
        self.done = threading.Event()
        self.passed = False
        self.line = ""


class Run:
    def __init__(self, logs):
        self.logs = logs
        self.lock = threading.Lock()
        self.alone = threading.Lock()
        self.steps = {}
        self.order = []

    def add(self, step):
        self.steps[step.name] = step
        self.order.append(step.name)
        return step

    def report(self, step, passed, seconds, detail):
        step.passed = passed
        step.line = "%-15s %-4s %6s  %s" % (step.name, "PASS" if passed else "FAIL",
                                             "%.0f s" % seconds if seconds is not None else "", detail)
        with self.lock:
            print(step.line, flush=True)
        step.done.set()

    def execute(self, step):
        # A step runs only when every step that it needs has passed, and only once the steps it comes after have ended.
        for need in list(step.needs) + list(step.after):
            self.steps[need].done.wait()
        failed = [need for need in step.needs if not self.steps[need].passed]
        if failed:
            self.report(step, False, None, "not run, needs %s" % ", ".join(failed))
            return
        log = self.logs / (step.name + ".log")

        def lower_priority():
            if step.oom_score is not None:
                pathlib.Path("/proc/self/oom_score_adj").write_text(str(step.oom_score))

        # Steps marked alone never overlap: two sign-off runs with --record would both write runs/signoff.csv.
        with open(log, "w") as file, (self.alone if step.alone else contextlib.nullcontext()):
            start = time.time()
            status = subprocess.run(step.command, stdout=file, stderr=subprocess.STDOUT,
                                    preexec_fn=lower_priority).returncode
        seconds = time.time() - start
        if step.verdict:
            passed, detail = step.verdict(status, log)
        else:
            passed = status == 0
            detail = last_line(log, SUMMARY.pattern) or ("%s" % log if passed else "%s: %s" % (log, last_line(log, r"\S")))
        self.report(step, passed, seconds, detail)

    def lane(self, names):
        for name in names:
            self.execute(self.steps[name])


def signoff_verdict(status, log):
    # Only SIGNOFF PASS signs the design off; OPEN still has failures on the pending list.
    verdict = last_line(log, r"^SIGNOFF ")
    passed = status == 0 and verdict.startswith("SIGNOFF PASS")
    return passed, (verdict.split(":")[0] + " (%s)" % log) if verdict else "no verdict (%s)" % log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="signoff/desna_fex.toml")
    parser.add_argument("--eco-config", default="signoff/desna_fex_eco.toml")
    parser.add_argument("--flow-build", default="build/flow")
    parser.add_argument("--checks-build", default="build/checks")
    parser.add_argument("--eco-build", default="build/eco")
    parser.add_argument("--kit-dir", default="build/kit/asap7")
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--signoff", default="signoff")
    parser.add_argument("--signoff-flags", default="", help="added to both sign-off runs, such as --record")
    parser.add_argument("--release", action="store_true",
                        help="write the record in the two sign-off runs, then judge both databases again with --release")
    parser.add_argument("--make", default="make")
    arguments = parser.parse_args()
    flags = shlex.split(arguments.signoff_flags)
    # The sign-off command refuses to write the record in a release run (a release compares its figures with the
    # record), so the record is written by one run and the release judged by the next. Stop before any folder is
    # emptied.
    if "--release" in flags and "--record" in flags:
        sys.exit("full_signoff: FAIL, --release and --record in one sign-off run are refused by the sign-off command; "
                 "give --release to this script (make signoff RELEASE=1) to write the record and then judge it")
    if arguments.release:
        if "--release" in flags:
            sys.exit("full_signoff: FAIL, --release goes to the release steps only")
        if "--record" not in flags:
            flags.append("--record")

    # CLEAN START
    kit_root = os.path.dirname(arguments.kit_dir)
    for folder in (arguments.flow_build, arguments.checks_build, arguments.eco_build, kit_root, arguments.views):
        shutil.rmtree(folder, ignore_errors=True)
    logs = pathlib.Path(arguments.checks_build) / "signoff_logs"
    logs.mkdir(parents=True)
    eco_checks = os.path.join(arguments.checks_build, "eco")
    views, eco_views = os.path.join(arguments.views, "desna_fex"), os.path.join(arguments.views, "desna_fex_eco")
    make = shlex.split(arguments.make) + ["--no-print-directory", "FLOW_BUILD=" + arguments.flow_build,
                                          "CHECKS_BUILD=" + arguments.checks_build, "ECO_BUILD=" + arguments.eco_build,
                                          "KIT_DIR=" + arguments.kit_dir, "VIEWS_DIR=" + views,
                                          "ECO_VIEWS_DIR=" + eco_views, "ECO_CHECKS_BUILD=" + eco_checks]
    eco_database = os.path.join(arguments.eco_build, "6_final.odb")
    frozen_database = os.path.join(arguments.flow_build, "6_final.odb")
    eco_variables = ["FINAL_DATABASE=" + eco_database, "CHECKS_BUILD=" + eco_checks,
                     "SIGNOFF_CONFIG=" + arguments.eco_config, "CLOCK_KIT=" + arguments.kit_dir,
                     "ROUTE_COUNT=" + os.path.join(arguments.eco_build, "reports", "3_route_violations.txt")]
    run = Run(logs)

    # FROZEN DATABASE
    flow = ["synth", "floorplan", "place", "cts", "route", "final", "views"]
    for previous, stage in zip([None] + flow, flow):
        run.add(Step(stage, make + [stage], needs=[previous] if previous else []))
    run.add(Step("route-drc", make + ["route-drc"], needs=["final"]))

    # The ECO route holds up to 26 GB and a sign-off run up to 15 GB, which together with any other check exceeds the
    # memory of a 47 GB machine. So the frozen database is judged only once the ECO step has ended, whether it passed or
    # not, and no sign-off run overlaps another.
    judge = [
        Step("signoff", [arguments.signoff, "run", arguments.config] + flags, needs=["final"], after=["eco"],
             verdict=signoff_verdict, oom_score=500, alone=True),
        Step("scan-shift", make + ["scan-shift"], needs=["final"], after=["eco"], oom_score=500),
        Step("cells", make + ["cells"], needs=["final"], after=["eco"], oom_score=500),
        Step("clocks", make + ["clocks"], needs=["final"], after=["eco"], oom_score=500),
        Step("reset-x", make + ["reset-x"], after=["eco"], oom_score=500),
        Step("checks-cases", make + ["checks-cases"], needs=["final"], after=["eco"], oom_score=500),
    ]
    for step in judge:
        run.add(step)

    # KIT-UPDATE ECO
    eco = [
        Step("kit-update", make + ["kit-update"]),
        Step("eco", make + ["eco"], needs=["final", "kit-update"]),
        Step("eco-route-drc", make + ["route-drc"] + eco_variables, needs=["eco"]),
        Step("eco-cells", make + ["cells-strict"] + eco_variables, needs=["eco"]),
        Step("eco-scan-shift", make + ["scan-shift"] + eco_variables, needs=["eco"]),
        Step("eco-clocks", make + ["clocks"] + eco_variables, needs=["eco"]),
        Step("eco-macros", shlex.split("openroad -python -no_init scripts/check_macros.py") +
             [eco_database, "--frozen", frozen_database, "--report", os.path.join(eco_checks, "macros.txt")],
             needs=["eco"]),
        Step("eco-views", make + ["eco-views"], needs=["eco", "views"]),
        Step("eco-signoff", [arguments.signoff, "run", arguments.eco_config] + flags, needs=["eco"], verdict=signoff_verdict,
             alone=True),
    ]
    for step in eco:
        run.add(step)

    # RELEASE
    # A release run compares its figures with the record, which the sign-off runs above wrote. Every sign-off run is
    # marked alone, so that no run reads runs/signoff.csv while another writes it.
    release = []
    if arguments.release:
        release = [
            Step("release", [arguments.signoff, "run", arguments.config, "--release"], needs=["signoff"],
                 verdict=signoff_verdict, oom_score=500, alone=True),
            Step("eco-release", [arguments.signoff, "run", arguments.eco_config, "--release"],
                 needs=["eco-signoff", "release"], verdict=signoff_verdict, alone=True),
        ]
        for step in release:
            run.add(step)

    # The kit update runs beside the flow; the rest waits for the steps that it needs.
    lanes = [flow + ["route-drc"], [step.name for step in judge], [step.name for step in eco]]
    if release:
        lanes.append([step.name for step in release])
    threads = [threading.Thread(target=run.lane, args=(lane,)) for lane in lanes]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    summary = [run.steps[name].line for name in run.order]
    failed = sum(1 for name in run.order if not run.steps[name].passed)
    summary.append("make signoff: %s" % ("PASS" if not failed else "FAIL (%d of %d steps)" % (failed, len(run.order))))
    print(summary[-1])
    (pathlib.Path(arguments.checks_build) / "signoff_summary.txt").write_text("\n".join(summary) + "\n")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
