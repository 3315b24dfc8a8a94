#!/usr/bin/env python3
"""Set the flow's worst endpoints beside sign-off's slack at the same endpoints."""

import argparse
import pathlib
import sys


def signoff_slacks(run, mode, corner, delay):
    # Worst slack at each endpoint from the run's timing facts (ns)
    facts = pathlib.Path(run) / "timing" / mode / corner / "sta.tsv"
    if not facts.is_file():
        sys.exit(f"timing_agreement: no {facts}")
    worst = {}
    with open(facts) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != delay:
                continue
            endpoint = fields[5]
            slack = float(fields[4]) * 1000.0
            worst[endpoint] = min(slack, worst.get(endpoint, slack))
    if not worst:
        sys.exit(f"timing_agreement: no {delay} slack in {facts}")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--endpoints", required=True, nargs="+", help="flow reports of the worst endpoints")
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--bound", type=float, required=True, help="largest difference allowed, ps")
    args = parser.parse_args()

    rows = []
    for report in args.endpoints:
        with open(report) as lines:
            for line in lines:
                check, corner, slack, endpoint = line.split(maxsplit=3)
                rows.append((check, corner, float(slack), endpoint.strip()))
    if not rows:
        sys.exit(f"timing_agreement: {args.endpoints} lists no endpoint")

    cache = {}
    worst_gap = 0.0
    for check, corner, flow_slack, endpoint in rows:
        key = (check, corner)
        if key not in cache:
            delay = "max" if check == "setup" else "min"
            cache[key] = signoff_slacks(args.signoff, args.mode, corner.upper(), delay)
        if endpoint not in cache[key]:
            sys.exit(f"timing_agreement: sign-off has no {check} slack at {endpoint} ({corner})")
        signoff_slack = cache[key][endpoint]
        gap = flow_slack - signoff_slack
        worst_gap = max(worst_gap, abs(gap))
        print(f"{check:5} {corner} flow {flow_slack:8.2f} sign-off {signoff_slack:8.2f} "
              f"difference {gap:+6.2f} ps  {endpoint}")

    for check, corner in sorted({(row[0], row[1]) for row in rows}):
        flow_worst = min(row[2] for row in rows if row[:2] == (check, corner))
        signoff_worst = min(cache[(check, corner)].values())
        print(f"worst {check} at {corner}: flow {flow_worst:.2f} ps, sign-off {signoff_worst:.2f} ps")
    print(f"largest difference {worst_gap:.2f} ps over {len(rows)} endpoints (bound {args.bound:.2f} ps)")
    if worst_gap > args.bound:
        sys.exit(1)


if __name__ == "__main__":
    main()
