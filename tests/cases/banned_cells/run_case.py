import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
CASE = pathlib.Path(__file__).resolve().parent
LIBRARIES = ["asap7sc7p5t_%s_%s_TT_nldm_%s.lib%s" % (group, vt, date, suffix)
             for vt in ("LVT", "RVT", "SLVT")
             for group, date, suffix in (("SIMPLE", "211120", ".gz"), ("INVBUF", "220122", ".gz"),
                                         ("SEQ", "220123", ""))]


def run(label, command, environment=None, expect_failure=False):
    result = subprocess.run(command, capture_output=True, text=True, env=environment, cwd=ROOT)
    output = result.stdout + result.stderr
    failed = result.returncode != 0
    if failed != expect_failure:
        print(output[-3000:])
        sys.exit("run_case: FAIL: %s %s" % (label, "failed" if failed else "passed a bad input"))
    return output


# Both netlists are read with the cells' Liberty functions, flattened, and matched by register and net names.
def equivalence(work, gold, gate):
    kit = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    script = ["read_liberty -ignore_miss_func %s" % (kit / library) for library in LIBRARIES]
    script += ["read_verilog %s" % gold, "rename banned_cells gold",
               "read_verilog %s" % gate, "rename banned_cells gate",
               "flatten gold gate",
               "equiv_make gold gate equiv",
               "hierarchy -top equiv",
               "equiv_simple -seq 4",
               "equiv_induct",
               "equiv_status -assert"]
    path = work / ("%s.ys" % pathlib.Path(gate).stem)
    path.write_text("\n".join(script) + "\n")
    return ["yosys", "-q", "-s", str(path)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/checks/eco/cases/banned_cells")
    arguments = parser.parse_args()
    work = (ROOT / arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # The flow's settings come from make, and stand here for a run by hand.
    environment = dict(os.environ)
    for name, value in (("FLOW_HOME", "/opt/orfs/flow"), ("KIT_DIR", "build/kit/asap7"),
                        ("FILL_CELLS", "FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L"),
                        ("DONT_USE_CELLS", "*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"),
                        ("CLOCK_WIRE_LAYER", "M5"), ("SIGNAL_LAYERS", "M2-M7"), ("CLOCK_LAYERS", "M4-M7"),
                        ("ROUTE_HOLD_MARGIN", "10"), ("ROUTE_ITERATIONS", "20")):
        environment.setdefault(name, value)
    environment.update(FROZEN_DATABASE=str(work / "banned_cells.odb"), ECO_BUILD=str(work / "eco"),
                       BUILD_DIR=str(work), FLOW_SDC=str(CASE / "banned_cells.sdc"))
    openroad = ["openroad", "-no_init", "-exit", "-threads", "2"]

    # PLACED AND ROUTED CASE
    run("placement", openroad + [str(CASE / "place.tcl")], dict(environment, CASE_OUTPUT=str(work / "placed.odb")))
    run("routing", openroad + [str(CASE / "route.tcl")],
        dict(environment, CASE_INPUT=str(work / "placed.odb"), CASE_OUTPUT=str(work / "banned_cells.odb")))
    cells = ["openroad", "-python", "-no_init", "scripts/cell_report.py", "--strict"]
    output = run("banned-cell report before the ECO", cells + [str(work / "banned_cells.odb"),
                 "--report", str(work / "cells_before.txt")], environment, expect_failure=True)
    if "banned cells remain" not in output:
        sys.exit("run_case: FAIL: the cell report did not name the banned cells\n" + output[-2000:])

    # REPLACEMENT
    run("replacement", openroad + ["eco/replace.tcl"], environment)
    report = (work / "eco/reports/1_replace_cells.txt").read_text()
    print(report, end="")
    if not re.search(r"^banned cells 14$", report, re.M):
        sys.exit("run_case: FAIL: the replacement did not count the 14 banned cells of the case")
    run("banned-cell report after the ECO", cells + [str(work / "eco/1_replace.odb"),
        "--report", str(work / "cells_after.txt")], environment)

    # EQUIVALENCE
    # A copy with one rebuilt XNOR turned into an XOR must fail, so that a pass is seen to mean something.
    gate = work / "eco/1_replace.v"
    run("equivalence", equivalence(work, CASE / "banned_cells.v", gate))
    wrong = work / "wrong_sum.v"
    text = gate.read_text()
    damaged = re.sub(r"XNOR2x1_ASAP7_75t_R(\s+adder_1_sn\b)", r"XOR2x1_ASAP7_75t_R\1", text)
    if damaged == text:
        sys.exit("run_case: FAIL: the rebuilt cell adder_1_sn is missing from %s" % gate)
    wrong.write_text(damaged)
    run("equivalence of a wrong netlist", equivalence(work, CASE / "banned_cells.v", wrong), expect_failure=True)

    # ECO STAGES
    # Extraction, repair and the incremental route must leave every net of the rebuilt adders routed.
    run("extraction", openroad + ["eco/extract.tcl"], dict(environment, EXTRACT_STAGE="1_replace"))
    run("repair", openroad + ["eco/repair.tcl"], environment)
    run("detailed route", openroad + ["eco/route.tcl"], environment)
    run("routed nets", openroad + [str(CASE / "routed.tcl")],
        dict(environment, CASE_INPUT=str(work / "eco/3_route.odb")))
    routed = run("routed nets of the replaced database", openroad + [str(CASE / "routed.tcl")],
                 dict(environment, CASE_INPUT=str(work / "eco/1_replace.odb")), expect_failure=True)
    if "nets are not routed" not in routed:
        sys.exit("run_case: FAIL: the routing check did not name the stripped nets\n" + routed[-2000:])

    print("run_case: PASS (14 banned cells replaced, none left, netlist equivalent, a wrong netlist caught, "
          "every net routed after the ECO route)")


if __name__ == "__main__":
    main()
