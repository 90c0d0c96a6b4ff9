#!/usr/bin/env python3
import argparse
import os
import re
import sys

PREFIXES = {"pcs_tile": "tile", "quenda_pcs": "top"}
OUTPUT_DRC = re.compile(r"-output_drc\s+\$build/(\S+)")
TYPE = re.compile(r"^\s*violation type:\s*(\S.*)$")
SOURCES = re.compile(r"^\s*srcs:")
NUMBER = r"\s*[-+0-9.eE]+\s*"
BOX = re.compile(r"^\s*bbox\s*=\s*\(" + NUMBER + "," + NUMBER + r"\)\s*-\s*\(" + NUMBER + "," + NUMBER + r"\)\s*on Layer\s+\S+\s*$")


def fail(level, message):
    print(f"FAIL check_router_drc {level}: {message}")
    sys.exit(1)


def script_reports(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        return None, f"cannot read {path}: {error.strerror}"
    reports = []
    for name in OUTPUT_DRC.findall(text):
        if name not in reports:
            reports.append(name)
    return reports, None


def count_violations(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    count = 0
    expect = "type"
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        if expect == "type" and TYPE.match(line):
            expect = "sources"
        elif expect == "sources" and SOURCES.match(line):
            expect = "box"
        elif expect == "box" and BOX.match(line):
            count += 1
            expect = "type"
        else:
            raise ValueError(f"line {number} not understood (a {expect} line was due): {line.strip()[:120]}")
    if expect != "type":
        raise ValueError(f"the last violation ends before its {expect} line")
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(PREFIXES))
    parser.add_argument("--build", default="build")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    level = args.level
    folder = os.path.join(args.build, level)
    prefix = PREFIXES[level]
    total = 0
    reports = 0

    def count(name):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            fail(level, f"{path} is missing, and its pass ran")
        try:
            violations = count_violations(path)
        except OSError as error:
            fail(level, f"cannot read {path}: {error.strerror}")
        except ValueError as error:
            fail(level, f"{path}: {error}")
        print(f"{path}: {violations} violations")
        return violations

    # the route stage's passes always run
    route_script = os.path.join(args.flow, f"{prefix}_route.tcl")
    route_reports, error = script_reports(route_script)
    if error:
        fail(level, error)
    if not route_reports:
        fail(level, f"{route_script} has no router pass with a report")
    for name in route_reports:
        total += count(name)
        reports += 1

    # each pass of the ECO stage stands in its record, routed or skipped
    eco_script = os.path.join(args.flow, f"{prefix}_eco.tcl")
    eco_reports, error = script_reports(eco_script)
    if error:
        fail(level, error)
    record = os.path.join(folder, "eco_routes.txt")
    try:
        with open(record) as handle:
            record_lines = handle.read().splitlines()
    except OSError as error:
        fail(level, f"cannot read the ECO stage's record {record}: {error.strerror}")
    states = {}
    for line in record_lines:
        fields = line.split()
        if len(fields) != 2 or fields[0] not in ("routed", "skipped"):
            fail(level, f"{record}: line not understood: {line.strip()[:120]}")
        if fields[1] not in eco_reports:
            fail(level, f"{record}: {fields[1]} is no report of {eco_script}")
        if states.get(fields[1]) != "routed":
            states[fields[1]] = fields[0]
    for name in eco_reports:
        if name not in states:
            fail(level, f"{record} does not say whether the pass of {name} ran")
        if states[name] == "skipped":
            print(f"{os.path.join(folder, name)}: pass skipped")
            continue
        total += count(name)
        reports += 1

    # a listed miss is open, as sign-off counts its pending items; a listed row with nothing to
    # cover fails, so that the row goes
    key = f"router_drc_{level}"
    try:
        with open(args.pending) as handle:
            listed = any(line.split()[:1] == [key] for line in handle)
    except OSError as error:
        fail(level, f"cannot read {args.pending}: {error.strerror}")
    if total and listed:
        print(f"OPEN check_router_drc {level}: {total} violations in {reports} reports, listed in {args.pending} as {key}")
    elif total:
        fail(level, f"{total} violations in {reports} reports, and {args.pending} does not list {key}")
    elif listed:
        fail(level, f"no violation in {reports} reports, but {args.pending} still lists {key}")
    else:
        print(f"PASS check_router_drc {level}: no violation in {reports} reports")


if __name__ == "__main__":
    main()
