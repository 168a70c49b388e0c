#!/usr/bin/env python3
"""Compares the flow's slack with sign-off's at sign-off's worst endpoints.

usage: correlate_slack.py --signoff build/signoff/mmse_slot --odb build/mmse_slot/final/6_final.odb
           [--spef build/mmse_slot/final/6_final.spef] [--sdc MODE=FILE ...] [--count 20]
           [--work DIR] [--threads 2] [--spef-first] [--signoff-liberty] [--reuse] --out runs/NAME.rst

Sign-off's worst setup endpoints are taken at its slow corner and its worst
hold endpoints at its fast corner, in every mode, from the slack lines of
its timing runs (timing/MODE/CORNER/sta.tsv). The worst of each is held
against report.json first. scripts/correlate_slack.tcl then times the same
endpoints on the flow's parasitics, one openroad session for each mode and
corner, run from the current folder. The SDC of a mode defaults to
constraints/MODE.sdc. Without --spef the flow's timer uses the placement
estimate with the tree stage's clock wire setting, as the repair after the
tree does. Difference is the flow's slack less sign-off's, so a positive
difference is an optimistic flow.
"""
import argparse
import concurrent.futures
import json
import os
import re
import statistics
import subprocess
import sys

TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "correlate_slack.tcl")


class Failure(Exception):
    pass


def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read {path}: {error}")
    checks = report.get("checks", {})

    # corners by role
    roles = {}
    for item in checks.get("corners", {}).get("items", []):
        match = re.match(r"files/(\w+)$", item.get("name", ""))
        role = re.search(r"\b(slow|fast|typical) corner", item.get("text", ""))
        if match and role:
            roles[role.group(1)] = match.group(1)
    for role in ("slow", "fast"):
        if role not in roles:
            raise Failure(f"{path} names no {role} corner in its corners check")

    # worst slack of each check
    worst = {}
    for item in checks.get("slack", {}).get("items", []):
        match = re.match(r"(setup|hold|output_setup|output_hold)/(\w+)/(\w+)$", item.get("name", ""))
        value = re.match(r"\s*(-?[0-9.]+(?:e-?\d+)?) ns", item.get("text", ""))
        if match and value:
            worst[match.groups()] = float(value.group(1))
    modes = sorted({mode for (check, mode, corner) in worst if check == "setup"})
    if not modes:
        raise Failure(f"{path} has no setup or hold items in its slack check")
    for mode in modes:
        for check, corner in (("setup", roles["slow"]), ("hold", roles["fast"])):
            if (check, mode, corner) not in worst:
                raise Failure(f"{path} has no slack item {check}/{mode}/{corner}")
    return roles, modes, worst


def read_slacks(folder, mode, corner, side):
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    slacks = {}
    ended = False
    try:
        with open(path) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "end":
                    ended = True
                if fields[0] != "slack" or fields[1] != side:
                    continue
                if len(fields) != 7:
                    raise Failure(f"cannot read the slack line {line.strip()!r} in {path}")
                role, slack, endpoint, start = fields[2], float(fields[4]), fields[5], fields[6]
                if endpoint not in slacks or slack < slacks[endpoint][0]:
                    slacks[endpoint] = (slack, role, start)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    if not ended or not slacks:
        raise Failure(f"{path} is incomplete or holds no {side} slack")
    return slacks


def check_worst(slacks, worst, mode, corner, check, path):
    roles = {"setup": "setup", "output_setup": "output setup", "hold": "hold", "output_hold": "output hold"}
    key = (check, mode, corner)
    if key not in worst:
        return
    values = [slack for slack, role, start in slacks.values() if role == roles[check]]
    if not values or abs(min(values) - worst[key]) > max(2e-6, 1e-4 * abs(worst[key])):
        raise Failure(f"{path} gives {min(values) if values else 'no'} ns for {check}/{mode}/{corner}, "
                      f"report.json {worst[key]} ns")


def signoff_liberty(folder, mode, corner):
    path = os.path.join(folder, "timing", mode, corner, "sta.tcl")
    try:
        with open(path) as stream:
            match = re.search(r"^set ::so::libs \[list (.*)\]$", stream.read(), re.M)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    if not match:
        raise Failure(f"{path} lists no Liberty files")
    return re.findall(r'"([^"]+)"', match.group(1))


def run_flow(job):
    mode, corner, sdc, endpoints, args = job
    stem = os.path.join(args.work, f"{mode}_{corner}")
    log = stem + ".log"
    returncode = 0
    if not args.reuse:
        with open(stem + ".endpoints", "w") as stream:
            for side, endpoint in endpoints:
                stream.write(f"{side}\t{endpoint}\n")
        extra = {}
        if args.signoff_liberty:
            extra["LIB_FILES"] = " ".join(signoff_liberty(args.signoff, mode, corner))
        env = dict(os.environ, **extra, ODB=args.odb, SPEF=args.spef, SDC=sdc, CORNER=corner, MODE=mode,
                   ENDPOINTS=stem + ".endpoints", WORST=str(args.count), SDC_OUT=stem + ".sdc", NUM_CORES="1",
                   SPEF_FIRST="1" if args.spef_first else "0")
        with open(log, "w") as stream:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", TCL], env=env,
                                    stdout=stream, stderr=subprocess.STDOUT)
        returncode = result.returncode
    flow = {"slack": {}, "worst": [], "untimed": set()}
    try:
        with open(log) as stream:
            text = stream.read()
    except OSError as error:
        return mode, corner, None, f"cannot read {log}: {error}"
    for line in text.splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) == 12:
            flow["slack"][(fields[1], fields[4])] = [fields[5]] + [float(value) for value in fields[6:]]
        elif fields[0] == "untimed" and len(fields) == 5:
            flow["untimed"].add((fields[1], fields[4]))
        elif fields[0] == "worst" and len(fields) == 6:
            flow["worst"].append((fields[1], fields[4], float(fields[5])))
    # An endpoint that the flow does not time still gets its row, and fails
    # the run once the table is written.
    failed = [line for line in text.splitlines() if line.startswith("correlate_slack: FAIL")
              and " check at " not in line and " endpoints have no slack" not in line]
    if failed:
        return mode, corner, None, f"{failed[0]} (see {log})"
    if ("correlate_slack: PASS" not in text or returncode != 0) and not flow["untimed"]:
        return mode, corner, None, f"openroad ended with {returncode} and no verdict, see {log}"
    missing = [endpoint for side, endpoint in endpoints
               if (side, endpoint) not in flow["slack"] and (side, endpoint) not in flow["untimed"]]
    if missing:
        return mode, corner, None, f"{log} has no slack at {missing[0]}"
    flow["setting"] = [line[len("correlate_slack: "):] for line in text.splitlines()
                       if line.startswith("correlate_slack: ") and "PASS" not in line]
    return mode, corner, flow, None


def reference_pins(path):
    pins = {}
    try:
        with open(path) as stream:
            for line in stream:
                match = re.search(r"-clock \[get_clocks \{(\w+)\}\].*-reference_pin \[get_pins \{([^}]*)\}\]", line)
                if match:
                    pins[match.group(1)] = match.group(2)
    except OSError:
        return None
    return pins


def constraint_difference(flow_sdc, signoff_sdc):
    try:
        with open(flow_sdc) as stream:
            flow = stream.read().splitlines()
        with open(signoff_sdc) as stream:
            signoff = stream.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot compare the constraints as loaded: {error}")
    if len(flow) != len(signoff):
        return None
    return sum(1 for left, right in zip(flow, signoff) if left != right)


def table(headers, rows):
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(value.ljust(width) for value, width in zip(headers, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def picoseconds(value):
    return f"{value * 1000:+.1f}" if value else "0.0"


def summary_row(side, mode, corner, count, differences):
    if not differences:
        return [side, mode, corner, count, 0, "-", "-", "-"]
    return [side, mode, corner, count, len(differences), picoseconds(statistics.mean(differences)),
            picoseconds(max(differences, key=abs)), picoseconds(max(differences))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", default="", help="the flow's SPEF; without it the placement estimate")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--work", default="build/correlation")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--spef-first", action="store_true", help="read the SPEF before the SDC, as sign-off does")
    parser.add_argument("--signoff-liberty", action="store_true", help="read the Liberty files that sign-off read")
    parser.add_argument("--reuse", action="store_true", help="read the flow's logs of an earlier run in --work")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for path in [args.odb] + ([args.spef] if args.spef else []):
        if not os.path.isfile(path):
            raise Failure(f"no file {path}")
    sdc_files = {}
    for item in args.sdc:
        mode, _, path = item.partition("=")
        if not path:
            raise Failure(f"--sdc takes MODE=FILE, not {item}")
        sdc_files[mode] = path
    os.makedirs(args.work, exist_ok=True)

    # sign-off's worst endpoints
    roles, modes, worst = read_report(args.signoff)
    slow, fast = roles["slow"], roles["fast"]
    signoff = {}
    jobs = []
    for mode in modes:
        sdc = sdc_files.get(mode, f"constraints/{mode}.sdc")
        if not os.path.isfile(sdc):
            raise Failure(f"no SDC {sdc} for mode {mode}")
        for side, corner, checks in (("setup", slow, ("setup", "output_setup")), ("hold", fast, ("hold", "output_hold"))):
            path = os.path.join(args.signoff, "timing", mode, corner, "sta.tsv")
            slacks = read_slacks(args.signoff, mode, corner, "max" if side == "setup" else "min")
            for check in checks:
                check_worst(slacks, worst, mode, corner, check, path)
            signoff[(mode, corner)] = slacks
            ranked = sorted(slacks, key=lambda endpoint: (slacks[endpoint][0], endpoint))[:args.count]
            jobs.append((mode, corner, sdc, [(side, endpoint) for endpoint in ranked], args))

    # the flow's slack at the same endpoints
    flows = {}
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        for mode, corner, flow, failure in pool.map(run_flow, jobs):
            if failure:
                failures.append(f"{mode} {corner}: {failure}")
            else:
                flows[(mode, corner)] = flow
    if failures:
        raise Failure("; ".join(failures))

    # tables
    sections = []
    summary = []
    untimed = []
    differences_all = {"setup": [], "hold": []}
    for side, corner in (("setup", slow), ("hold", fast)):
        rows = []
        for mode, job_corner, sdc, endpoints, _ in jobs:
            if job_corner != corner or endpoints[0][0] != side:
                continue
            differences = []
            for _, endpoint in endpoints:
                slack, role, start = signoff[(mode, corner)][endpoint]
                if (side, endpoint) in flows[(mode, corner)]["untimed"]:
                    untimed.append(f"{mode} {corner} {side} {endpoint}")
                    rows.append([f"``{endpoint}``", mode, corner, f"{slack * 1000:.1f}", "no check", "-"])
                    continue
                flow = flows[(mode, corner)]["slack"][(side, endpoint)]
                difference = flow[1] - slack
                differences.append(difference)
                rows.append([f"``{endpoint}``", mode, corner, f"{slack * 1000:.1f}", f"{flow[1] * 1000:.1f}",
                             picoseconds(difference)])
            differences_all[side].extend(differences)
            summary.append(summary_row(side, mode, corner, len(endpoints), differences))
        sections.append((side, corner, rows))
    for side in ("setup", "hold"):
        summary.append(summary_row(side, "all", slow if side == "setup" else fast,
                                   args.count * len(modes), differences_all[side]))

    # the flow's own worst endpoints, as sign-off times them
    own = []
    for (mode, corner), flow in sorted(flows.items()):
        side = "setup" if corner == slow else "hold"
        listed = {endpoint for _, endpoint in next(job[3] for job in jobs if job[0] == mode and job[1] == corner)}
        for flow_side, endpoint, slack in flow["worst"]:
            if flow_side != side or endpoint in listed:
                continue
            if endpoint not in signoff[(mode, corner)]:
                raise Failure(f"sign-off has no {side} slack at the flow's endpoint {endpoint} in {mode} at {corner}")
            reference = signoff[(mode, corner)][endpoint][0]
            own.append([f"``{endpoint}``", mode, corner, side, f"{reference * 1000:.1f}", f"{slack * 1000:.1f}",
                        picoseconds(slack - reference)])

    # constraints as loaded
    loaded = []
    for (mode, corner) in sorted(flows):
        flow_sdc = os.path.join(args.work, f"{mode}_{corner}.sdc")
        signoff_sdc = os.path.join(args.signoff, "timing", mode, corner, "effective.sdc")
        changed = constraint_difference(flow_sdc, signoff_sdc)
        flow_pins, signoff_pins = reference_pins(flow_sdc), reference_pins(signoff_sdc)
        if flow_pins is None or signoff_pins is None:
            raise Failure(f"cannot read the constraints as loaded for {mode} at {corner}")
        for clock in sorted(set(flow_pins) | set(signoff_pins)):
            loaded.append([mode, corner, clock, f"``{signoff_pins.get(clock, '-')}``", f"``{flow_pins.get(clock, '-')}``",
                           "lengths differ" if changed is None else changed])

    setting = flows[sorted(flows)[0]]["setting"]
    name = os.path.basename(os.path.normpath(args.signoff))
    text = [f"Slack correlation of {name}", "=" * len(f"Slack correlation of {name}"), "",
            f"Sign-off's run in ``{args.signoff}`` is compared with the flow's timer on ``{args.odb}`` and "
            f"{f'``{args.spef}``' if args.spef else 'the placement estimate'}, one session for each mode and corner. Slack is in ps, and the difference is "
            f"the flow's slack less sign-off's.", "", "Summary", "-------", "",
            table(["Check", "Mode", "Corner", "Endpoints", "Timed by the flow", "Mean difference", "Largest difference",
                   "Most optimistic"],
                  summary), ""]
    for side, corner, rows in sections:
        heading = f"Worst {args.count} {side} endpoints at {corner}"
        text += [heading, "-" * len(heading), "",
                 table(["Endpoint", "Mode", "Corner", "Sign-off slack", "Flow slack", "Difference"], rows), ""]
    heading = f"The flow's own worst {args.count} endpoints outside those lists"
    text += [heading, "-" * len(heading), ""]
    text += [table(["Endpoint", "Mode", "Corner", "Check", "Sign-off slack", "Flow slack", "Difference"], own)
             if own else "The flow's own worst endpoints are all in the lists above.", ""]
    text += ["Constraints as loaded", "---------------------", "",
             "Port budgets count from the register that the SDC's ``at_mean_arrival`` picks when the SDC is read. "
             "The last column counts the lines of the flow's ``write_sdc`` that differ from sign-off's "
             "``effective.sdc``.", "",
             table(["Mode", "Corner", "Clock", "Sign-off reference pin", "Flow reference pin", "Lines that differ"], loaded),
             "", "The flow's session of the first mode and corner read:", ""]
    text += [f"* {line}" for line in setting if not line.startswith("FAIL")]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as stream:
        stream.write("\n".join(text) + "\n")
    for row in summary:
        print("correlate_slack: {} {} at {}: {} endpoints, {} timed by the flow, mean {} ps, largest {} ps, "
              "most optimistic {} ps".format(*row))
    if untimed:
        raise Failure(f"the flow times no check at {len(untimed)} of sign-off's endpoints, such as {untimed[0]} "
                      f"(table in {args.out})")
    print(f"correlate_slack: PASS, table in {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"correlate_slack: FAIL, {failure}")
        sys.exit(1)
