import argparse
import pathlib
import subprocess
import sys

COMPARE = [sys.executable, str(pathlib.Path(__file__).with_name("compare_lef.py"))]


# A case is a sed script whose first line, '# expect: TEXT', names the failure that the comparison must print. It
# damages a copy of the frozen abstract, which is then compared with the original. A missing LEF must fail too.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen", help="the frozen database's abstract")
    parser.add_argument("--cases", required=True)
    parser.add_argument("--work", default="build/checks/eco/cases/lef_views")
    arguments = parser.parse_args()

    frozen = pathlib.Path(arguments.frozen)
    if not frozen.exists():
        sys.exit("test_compare_lef: FAIL: missing LEF %s" % frozen)
    cases = sorted(pathlib.Path(arguments.cases).glob("*.sed"))
    if not cases:
        sys.exit("test_compare_lef: FAIL: no cases in %s" % arguments.cases)
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    clean = subprocess.run(COMPARE + [str(frozen), str(frozen)], capture_output=True, text=True)
    if clean.returncode != 0:
        sys.exit("test_compare_lef: FAIL: the frozen abstract differs from itself\n" + clean.stdout[-2000:])

    failed = 0
    runs = [("missing LEF", "missing LEF", work / "missing.lef")]
    for case in cases:
        first = case.read_text().splitlines()[0]
        if not first.startswith("# expect: "):
            sys.exit("test_compare_lef: %s: the first line does not say what to expect" % case)
        damaged = work / (case.stem + ".lef")
        with open(damaged, "w") as output:
            subprocess.run(["sed", "-f", str(case), str(frozen)], stdout=output, check=True)
        if damaged.read_bytes() == frozen.read_bytes():
            print("%s: the case changed nothing" % case.name)
            failed += 1
            continue
        runs.append((case.name, first[len("# expect: "):], damaged))

    for label, expect, damaged in runs:
        result = subprocess.run(COMPARE + [str(frozen), str(damaged)], capture_output=True, text=True)
        output = result.stdout + result.stderr
        if result.returncode == 0:
            print("%s: the comparison passed a bad abstract" % label)
            failed += 1
        elif expect not in output:
            print("%s: the comparison failed without '%s'\n%s" % (label, expect, output[-2000:]))
            failed += 1
        else:
            shown = [line for line in output.splitlines() if expect in line][0]
            print("%s: failed as expected: %s" % (label, shown.strip()))

    if failed:
        print("test_compare_lef: FAIL (%d of %d cases)" % (failed, len(runs)))
        sys.exit(1)
    print("test_compare_lef: PASS (%d cases in %s)" % (len(runs), arguments.cases))


if __name__ == "__main__":
    main()
