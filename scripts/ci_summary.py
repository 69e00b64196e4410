#!/usr/bin/env python3
"""Closing summary of the landing checks.

Reads what each landing check left in the build folder and counts the tests
that were executed and passed. It fails when a source is missing, cannot be
read, holds no executed test, or holds a failure, so that a landing run can
never close green on nothing. Its last line is the plain closing line
'ci: N passed, N failed'.

Sources (all given on the command line):
  --model FILE      output of the reference model's self-test ("pass NAME" lines)
  --signoff FILE    report.json of a sign-off run (checks lock, design, bench, coverage, mutants)
  --eco-signoff FILE  report.json of release 2.1's sign-off run on its patched copies
  --grade-signoff FILE  report.json of release 3.0's sign-off run at 7.014 ns
                    (checks lock, design, bench)
  --spares-signoff FILE  report.json of release 3.1's sign-off run (checks lock, design, bench)
  --metal-signoff FILE   report.json of release 3.2's sign-off run (checks lock, design, bench)
  --power-signoff FILE   report.json of release 4.0's sign-off run (checks lock, design, bench)
  --hd-signoff FILE      report.json of release 5.0's sign-off run (checks lock, design, bench)
  --hd60-signoff FILE    report.json of release 6.0's sign-off run (checks lock, design, bench)
  --bench-log FILE  one bench run's log, whose last line is BENCH PASS (repeatable)
Per outline, given as OUTLINE:FILE and repeatable:
  --early           report.json of the early sign-off run on the placed layout
  --equiv           one equivalence verdict ("equal" or "not proved equal")
  --floorplan       output of the floorplan and chain check ("ok" lines)
"""

import argparse
import json
import sys


class Summary:
    def __init__(self):
        self.rows = []
        self.problems = []

    def add(self, source, executed, passed, detail):
        self.rows.append((source, executed, passed, detail))
        if executed == 0:
            self.problems.append("%s: no test executed" % source)
        elif passed != executed:
            self.problems.append("%s: %d of %d failed" % (source, executed - passed, executed))

    def fail(self, source, reason):
        self.rows.append((source, 0, 0, reason))
        self.problems.append("%s: %s" % (source, reason))


def read_text(summary, source, path):
    try:
        with open(path) as stream:
            return stream.read().splitlines()
    except OSError as error:
        summary.fail(source, "cannot read %s (%s)" % (path, error.strerror))
        return None


def read_json(summary, source, path):
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, ValueError) as error:
        summary.fail(source, "cannot read %s (%s)" % (path, error))
        return None


def model_tests(summary, path):
    lines = read_text(summary, "model self-test", path)
    if lines is None:
        return
    executed = passed = 0
    for line in lines:
        if not line.strip():
            continue
        word = line.split()[0]
        if word == "pass":
            executed += 1
            passed += 1
        elif word == "FAIL":
            executed += 1
        else:
            summary.fail("model self-test", "unparsed line: %s" % line)
            return
    summary.add("model self-test", executed, passed, "checks of the reference model")


def signoff_checks(summary, source, path, wanted):
    report = read_json(summary, source, path)
    if report is None:
        return
    checks = report.get("checks", {})
    for name in wanted:
        check = checks.get(name)
        if check is None:
            summary.fail("%s %s" % (source, name), "check missing from the report")
            continue
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        label = "%s %s" % (source, name)
        summary.add(label, len(items), passed, "%d items, status %s" % (len(items), check.get("status")))
        if check.get("status") != "pass":
            summary.problems.append("%s: status %s" % (label, check.get("status")))


def bench_logs(summary, paths):
    executed = passed = 0
    for path in paths:
        lines = read_text(summary, "bench run %s" % path, path)
        if lines is None:
            continue
        executed += 1
        closing = [line for line in lines if line.strip() and not line.startswith("- ")]
        if closing and closing[-1].strip() == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines):
            passed += 1
    summary.add("bench runs at other kernel sizes", executed, passed, "%d logs" % len(paths))


def by_outline(values):
    """OUTLINE:FILE arguments, grouped by outline in the order given."""
    groups = {}
    for value in values:
        outline, separator, path = value.partition(":")
        if not separator or not path:
            raise SystemExit("expected OUTLINE:FILE, got %s" % value)
        groups.setdefault(outline, []).append(path)
    return groups


def equivalence(summary, outline, paths):
    executed = passed = 0
    source = "equivalence of the placed netlist %s" % outline
    for path in paths:
        lines = read_text(summary, source, path)
        if lines is None:
            continue
        if len(lines) != 1 or lines[0] not in ("equal", "not proved equal"):
            summary.fail(source, "unparsed verdict in %s" % path)
            continue
        executed += 1
        if lines[0] == "equal":
            passed += 1
    summary.add(source, executed, passed, "%d modes" % len(paths))


def floorplan(summary, outline, paths):
    for path in paths:
        source = "floorplan check %s %s" % (outline, path.rsplit("/", 1)[-1])
        lines = read_text(summary, source, path)
        if lines is None:
            continue
        executed = sum(1 for line in lines if line.split()[:1] in (["ok"], ["FAIL"]))
        passed = sum(1 for line in lines if line.split()[:1] == ["ok"])
        if not lines or lines[-1].strip() != "floorplan targets met":
            summary.fail(source, "no closing verdict")
            continue
        summary.add(source, executed, passed, "targets met")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--model", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--eco-signoff", required=True)
    parser.add_argument("--grade-signoff", required=True)
    parser.add_argument("--spares-signoff", required=True)
    parser.add_argument("--metal-signoff", required=True)
    parser.add_argument("--power-signoff", required=True)
    parser.add_argument("--hd-signoff", required=True)
    parser.add_argument("--hd60-signoff", required=True)
    parser.add_argument("--early", action="append", required=True)
    parser.add_argument("--bench-log", action="append", default=[])
    parser.add_argument("--equiv", action="append", default=[])
    parser.add_argument("--floorplan", action="append", default=[])
    args = parser.parse_args()

    summary = Summary()
    model_tests(summary, args.model)
    signoff_checks(summary, "sign-off", args.signoff, ["lock", "design", "bench", "coverage", "mutants"])
    signoff_checks(summary, "sign-off of release 2.1", args.eco_signoff, ["lock", "design", "bench"])
    signoff_checks(summary, "sign-off of release 3.0", args.grade_signoff, ["lock", "design", "bench"])
    signoff_checks(summary, "sign-off of release 3.1", args.spares_signoff, ["lock", "design", "bench"])
    signoff_checks(summary, "sign-off of release 3.2", args.metal_signoff, ["lock", "design", "bench"])
    signoff_checks(summary, "sign-off of release 4.0", args.power_signoff, ["lock", "design", "bench"])
    signoff_checks(summary, "sign-off of release 5.0", args.hd_signoff, ["lock", "design", "bench"])
    signoff_checks(summary, "sign-off of release 6.0", args.hd60_signoff, ["lock", "design", "bench"])
    bench_logs(summary, args.bench_log)
    for outline, paths in by_outline(args.early).items():
        for path in paths:
            signoff_checks(summary, "early sign-off %s" % outline, path, ["sdc", "constrained", "exceptions"])
    for outline, paths in by_outline(args.equiv).items():
        equivalence(summary, outline, paths)
    for outline, paths in by_outline(args.floorplan).items():
        floorplan(summary, outline, paths)

    total = sum(row[1] for row in summary.rows)
    passed = sum(row[2] for row in summary.rows)
    print("%-62s %8s %6s  %s" % ("landing check", "executed", "passed", "detail"))
    for source, executed, ok, detail in summary.rows:
        print("%-62s %8d %6d  %s" % (source, executed, ok, detail))
    for problem in summary.problems:
        print("problem: " + problem)
    failed = total - passed
    if summary.problems and failed == 0:
        failed = len(summary.problems)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if summary.problems or total == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
