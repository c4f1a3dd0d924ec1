import argparse
import hashlib
import importlib.util
import os
import shutil
import subprocess
import sys

CASES = os.path.dirname(os.path.abspath(__file__))
TEST = os.path.join(CASES, "..", "..", "..", "eco", "test_kit_update.py")


def manifest_entries(root):
    entries = []
    for folder, subfolders, files in os.walk(root):
        subfolders.sort()
        for name in sorted(files):
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, root)
            if os.path.islink(path):
                entries.append("link %s %s" % (relative, os.readlink(path)))
            else:
                with open(path, "rb") as stream:
                    entries.append("%s %s" % (hashlib.sha256(stream.read()).hexdigest(), relative))
    return entries


def load(name):
    spec = importlib.util.spec_from_file_location(name, os.path.join(CASES, name + ".py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", help="good copy of the updated platform")
    parser.add_argument("--installed", required=True)
    parser.add_argument("--work", required=True, help="folder for the bad copies")
    parser.add_argument("--case", action="append", help="run only this case")
    arguments = parser.parse_args()
    sys.path.insert(0, CASES)

    manifest = os.path.abspath(arguments.copy) + ".sha256"
    with open(manifest) as stream:
        recorded = stream.read().split("\n")[2:-1]
    if recorded != manifest_entries(arguments.copy):
        print("run_cases: FAIL: %s does not match %s" % (arguments.copy, manifest))
        return 1

    names = sorted(name[:-3] for name in os.listdir(CASES)
                   if name.endswith(".py") and name not in ("run_cases.py", "bad_copy.py"))
    names = [name for name in names if not arguments.case or name in arguments.case]
    wrong = []
    for name in names:
        case = load(name)
        bad = os.path.join(arguments.work, name, "asap7")
        shutil.rmtree(os.path.dirname(bad), ignore_errors=True)
        os.makedirs(os.path.dirname(bad))
        # Hard links keep a case copy cheap. Cases replace the files they damage, so the good copy stays whole.
        subprocess.run(["cp", "-al", arguments.copy, bad], check=True)
        case.damage(bad, arguments.installed)
        result = subprocess.run([sys.executable, TEST, bad, "--installed", arguments.installed],
                                capture_output=True, text=True, timeout=900)
        log = os.path.join(arguments.work, name, "test.log")
        with open(log, "w") as stream:
            stream.write(result.stdout + result.stderr)
        reasons = [line for line in result.stdout.splitlines() if "FAIL:" in line]
        expected = [line for line in reasons if case.EXPECT in line]
        if result.returncode == 0:
            wrong.append(name)
            print("run_cases: %-26s PASSED, but the copy is bad" % name)
        elif not expected:
            wrong.append(name)
            print("run_cases: %-26s failed without '%s' (see %s)" % (name, case.EXPECT, log))
        else:
            print("run_cases: %-26s failed as it must: %s" % (name, expected[0].split("FAIL: ", 1)[1]))
        shutil.rmtree(bad)

    if recorded != manifest_entries(arguments.copy):
        print("run_cases: FAIL: a case changed the good copy %s" % arguments.copy)
        return 1
    if wrong:
        print("run_cases: FAIL: %d of %d cases did not fail as they must" % (len(wrong), len(names)))
        return 1
    print("run_cases: all %d bad copies fail the test" % len(names))
    return 0


if __name__ == "__main__":
    sys.exit(main())
