#!/usr/bin/env python3
"""The partition's input model: its input transitions from the top, and its setup slack alone against flat timing."""

import argparse
import sys

INPUT_GROUPS = ("query", "refill", "reset", "scan")
JUDGED_GROUPS = ("query", "refill", "reset")


def fail(message):
    print(f"FAIL input_model: {message}")
    sys.exit(1)


def number(text):
    return None if text == "-" else float(text)


def read_session(path, step):
    # The lines of one session of scripts/input_model.tcl
    session = {"period": None, "mean": {}, "first": {}, "pin": {}, "output": {}, "reference": None}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    if not lines or lines[0].split()[:2] != ["session", step]:
        fail(f"{path} is no {step} session")
    for count, line in enumerate(lines[1:], start=2):
        fields = line.split()
        try:
            if fields[0] == "period":
                session["period"] = float(fields[1])
            elif fields[0] == "mean":
                session["mean"][fields[1]] = float(fields[2])
            elif fields[0] == "reference":
                session["reference"] = {"pin": fields[1], "late": float(fields[2]), "early": float(fields[3])}
            elif fields[0] == "first":
                row = {"kind": fields[3], "slack": float(fields[4]), "arrival": float(fields[5]),
                       "slew": float(fields[6]), "edge": fields[7], "cell": fields[8], "load": fields[9],
                       "latest": float(fields[10])}
                if step == "alone":
                    if fields[11] != "port":
                        raise ValueError
                    row["port_arrival"] = float(fields[12])
                    row["port_slew"] = float(fields[13])
                    row["delay"] = number(fields[14])
                elif len(fields) != 11:
                    raise ValueError
                session["first"][(fields[1], fields[2])] = row
            elif fields[0] == "pin":
                values = [number(value) for value in fields[4:10]]
                session["pin"][(fields[1], fields[2])] = {
                    "kind": fields[3], "slew_max": values[0:2], "slew_min": values[2:4],
                    "slack": values[4], "arrival": values[5]}
            elif fields[0] == "output":
                session["output"][(fields[1], fields[2])] = {
                    "kind": fields[3], "slack": float(fields[4]), "arrival": float(fields[5]),
                    "required": float(fields[6])}
            elif fields[0] != "unconstrained":
                raise ValueError
        except (IndexError, ValueError):
            fail(f"{path}:{count}: unparsed line: {line}")
    if session["period"] is None:
        fail(f"{path} gives no period")
    if step != "top" and not session["mean"]:
        fail(f"{path} gives no register mean")
    if step == "alone" and session["reference"] is None:
        fail(f"{path} gives no reference register")
    if step != "top" and not session["first"]:
        fail(f"{path} gives no input pin")
    if step == "top" and not session["pin"]:
        fail(f"{path} gives no partition pin")
    if not session["output"]:
        fail(f"{path} gives no output pin")
    return session


def slews(args):
    # Slowest edge of each group at the slow corner, fastest at the fast one
    slow = read_session(args.slow, "top")
    fast = read_session(args.fast, "top")
    print(f"{'group':8} {'pins':>5} {'slowest SS':>11} {'at':34} {'fastest FF':>11} {'at':34}")
    for group in INPUT_GROUPS:
        late = [(max(value for value in row["slew_max"] if value is not None), f"{inst}/{port}")
                for (inst, port), row in slow["pin"].items()
                if row["kind"] == group and any(value is not None for value in row["slew_max"])]
        early = [(min(value for value in row["slew_min"] if value is not None), f"{inst}/{port}")
                 for (inst, port), row in fast["pin"].items()
                 if row["kind"] == group and any(value is not None for value in row["slew_min"])]
        if not late or not early:
            fail(f"no slew of the {group} inputs")
        slowest, fastest = max(late), min(early)
        print(f"{group:8} {len(late):5d} {slowest[0]:8.1f} ps {slowest[1]:34} {fastest[0]:8.1f} ps {fastest[1]:34}")


def check(args):
    flat = read_session(args.flat, "flat")
    top = read_session(args.top, "top")
    alone = read_session(args.alone, "alone")
    period = alone["period"]
    if abs(flat["period"] - period) > 0.01 or abs(top["period"] - period) > 0.01:
        fail(f"the sessions' periods differ: flat {flat['period']}, top {top['period']}, alone {period}")
    mean_alone = alone["mean"]["-"]
    reference = alone["reference"]
    late_offset = reference["late"] - mean_alone
    early_offset = mean_alone - reference["early"]
    print(f"partition alone: mean clock arrival {mean_alone:.2f} ps, reference {reference['pin']} "
          f"late {late_offset:+.2f} ps and early {-early_offset:+.2f} ps from the mean")
    failures = 0

    # The top's share that the SDC promises, from the mean: the input
    # budget counts from the reference's late arrival. Alone, the share
    # counts to the first cell inside, as in flat timing.
    promised = late_offset + args.input_share / 100.0 * period
    print(f"input budget {args.input_share:.1f}% of the period, {promised:.2f} ps after the mean")
    rows = {}
    for (_, port), row in alone["first"].items():
        if row["kind"] not in JUDGED_GROUPS:
            continue
        if row["delay"] is None:
            fail(f"no input delay found for {port} alone")
        rows[port] = {"alone": row, "share": row["arrival"] - mean_alone,
                      "inner": row["latest"] - reference["late"] - row["delay"]}
        rows[port]["use"] = period - row["slack"] - rows[port]["share"]
    if not rows:
        fail("no judged input pin alone")

    # Flat, each copy's first cell at the same time from its mean as alone;
    # the top's view gives the arrival at the pin itself
    compared = []
    for (inst, port), row in flat["first"].items():
        if row["kind"] not in JUDGED_GROUPS:
            continue
        if port not in rows:
            fail(f"{inst}/{port} has no input alone")
        if inst not in flat["mean"]:
            fail(f"no register mean of {inst} in flat timing")
        view = top["pin"].get((inst, port))
        if view is None or view["slack"] is None or view["arrival"] is None:
            fail(f"the top with the view gives no setup slack at {inst}/{port}")
        share = row["arrival"] - flat["mean"][inst]
        inner = row["latest"] - view["arrival"]
        own = rows[port]
        at_budget = row["slack"] + share - (promised + inner)
        compared.append({"inst": inst, "port": port, "flat": row, "view": view, "share": share,
                         "use": period - row["slack"] - share, "at_budget": at_budget,
                         "hopeful": own["alone"]["slack"] - at_budget, "inner": inner,
                         "added": own["share"] - promised - inner,
                         "pin_share": view["arrival"] - flat["mean"][inst]})
    if not compared:
        fail("no judged input pin in flat timing")
    instances = {row["inst"] for row in compared}
    if len(instances) != 8:
        fail(f"flat timing gives {len(instances)} partitions, 8 expected")

    # The worst pins, by flat timing at the budget and by the partition alone
    by_flat = sorted(compared, key=lambda row: row["at_budget"])
    worst_alone = sorted(rows, key=lambda port: rows[port]["alone"]["slack"])
    judged = list(by_flat[:args.worst])
    for port in worst_alone[:args.worst]:
        worst_copy = min((row for row in compared if row["port"] == port), key=lambda row: row["at_budget"])
        if worst_copy not in judged:
            judged.append(worst_copy)

    print(f"\n{'pin':32} {'alone':>8} {'flat':>8} {'flat at':>8} {'view':>8} {'alone':>8}  "
          f"{'slew at 1st cell':>17}  {'port to 1st cell':>16}  {'added':>6}")
    print(f"{'':32} {'':>8} {'':>8} {'budget':>8} {'':>8} {'over':>8}  {'alone':>8} {'flat':>8}  "
          f"{'alone':>7} {'flat':>8}")
    for row in judged:
        own = rows[row["port"]]
        print(f"{row['inst'] + '/' + row['port']:32} {own['alone']['slack']:8.2f} {row['flat']['slack']:8.2f} "
              f"{row['at_budget']:8.2f} {row['view']['slack']:8.2f} {row['hopeful']:+8.2f}  "
              f"{own['alone']['slew']:8.1f} {row['flat']['slew']:8.1f}  {own['inner']:7.2f} {row['inner']:8.2f}  "
              f"{row['added']:+6.2f}")
    print()

    # The port model must put the data at the first cell where the budget
    # and the partition's own wire put it. Earlier would be hopeful. A
    # driving cell's delay grows with the pin's own load, so the data may
    # come a little later, which only makes the partition stricter; more
    # than the worst-pin bound would count the top's last repeater twice.
    added = max(judged, key=lambda row: abs(row["added"]))
    early = min(row["added"] for row in judged)
    late = max(row["added"] for row in judged)
    verdict = "PASS" if early >= -args.added and late <= args.bound else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict} input_model/added_delay: alone the data reaches the first cell {early:+.2f} to {late:+.2f} ps "
          f"from the budget plus the pin's own wire (most at {added['inst']}/{added['port']}, "
          f"bounds -{args.added:.2f} and +{args.bound:.2f})")

    # The partition alone at its worst input against the worst of flat
    alone_worst = rows[worst_alone[0]]["alone"]["slack"]
    flat_worst = by_flat[0]
    gap = alone_worst - flat_worst["at_budget"]
    verdict = "PASS" if gap <= args.bound else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict} input_model/worst_pin: the partition alone reads {alone_worst:.2f} ps at {worst_alone[0]}, flat "
          f"timing at the budget {flat_worst['at_budget']:.2f} ps at {flat_worst['inst']}/{flat_worst['port']}: "
          f"{gap:+.2f} ps (bound {args.bound:+.2f})")
    hopeful = max(judged, key=lambda row: row["hopeful"])
    verdict = "PASS" if hopeful["hopeful"] <= args.bound else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict} input_model/worst_pins: at the {len(judged)} worst input pins the partition alone reads at most "
          f"{hopeful['hopeful']:+.2f} ps more than flat timing ({hopeful['inst']}/{hopeful['port']}, "
          f"bound {args.bound:+.2f})")
    view = max(judged, key=lambda row: abs(row["view"]["slack"] - row["flat"]["slack"]))
    view_gap = view["view"]["slack"] - view["flat"]["slack"]
    verdict = "PASS" if abs(view_gap) <= args.bound else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict} input_model/view: the top with the view differs from flat timing by at most {view_gap:+.2f} ps "
          f"at those pins ({view['inst']}/{view['port']}, bound {args.bound:.2f})")

    everywhere = max(compared, key=lambda row: row["hopeful"])
    over = sum(1 for row in compared if row["hopeful"] > args.bound)
    early, late = min(compared, key=lambda row: row["added"]), max(compared, key=lambda row: row["added"])
    print(f"not judged: over all {len(compared)} input pins of the eight copies the partition alone reads at most "
          f"{everywhere['hopeful']:+.2f} ps more ({everywhere['inst']}/{everywhere['port']}), "
          f"{over} pins beyond {args.bound:.2f} ps, and the data reaches the first cell {early['added']:+.2f} "
          f"({early['port']}) to {late['added']:+.2f} ps ({late['port']}) from the budget")

    # One pin three ways, from the partition's mean clock arrival
    tables = [flat_worst]
    named = [row for row in compared if f"{row['inst']}/{row['port']}" == args.pin]
    if args.pin and not named:
        fail(f"no input pin {args.pin}")
    tables += [row for row in named if row is not flat_worst]
    for row in tables:
        own = rows[row["port"]]
        view = row["view"]
        print(f"\n{row['inst']}/{row['port']} three ways at SS, ps from the partition's mean clock arrival")
        print(f"{'':42} {'flat':>14} {'top, view':>14} {'alone':>14}")
        print(f"{'top share, launch to the pin':42} {'':>14} {row['pin_share']:14.2f} {promised:14.2f}")
        print(f"{'top share, launch to the first cell':42} {row['share']:14.2f} {'':>14} {own['share']:14.2f}")
        print(f"{'slew at the pin':42} {'':>14} {max(v for v in view['slew_max'] if v is not None):14.1f} "
              f"{own['alone']['port_slew']:14.1f}")
        print(f"{'slew at the first cell':42} {row['flat']['slew']:14.1f} {'in the view':>14} "
              f"{own['alone']['slew']:14.1f}")
        print(f"{'first cell':42} {row['flat']['cell']:>14} {'in the view':>14} {own['alone']['cell']:>14}")
        print(f"{'partition use from its mean':42} {row['use']:14.2f} "
              f"{period - view['slack'] - row['pin_share']:14.2f} {own['use']:14.2f}")
        print(f"{'slack':42} {row['flat']['slack']:14.2f} {view['slack']:14.2f} {own['alone']['slack']:14.2f}")
        print(f"{'slack with the top at the budget':42} {row['at_budget']:14.2f} {'':>14} "
              f"{own['alone']['slack']:14.2f}")

    # The boundary as the SDC counts it: the top's latest data at each
    # group's pins from the partition's mean, and the partition's use
    print(f"\nboundary at SS, ps from the partition's mean clock arrival (period {period:.2f})")
    print(f"{'group':8} {'top share':>10} {'at':32} {'partition use':>14} {'at':26} {'alone slack':>12}")
    for group in JUDGED_GROUPS:
        shares = [row for row in compared if row["flat"]["kind"] == group]
        top_worst = max(shares, key=lambda row: row["pin_share"])
        own_ports = [port for port in rows if rows[port]["alone"]["kind"] == group]
        own_worst = min(own_ports, key=lambda port: rows[port]["alone"]["slack"])
        use = period - rows[own_worst]["alone"]["slack"] - promised
        print(f"{group:8} {top_worst['pin_share']:10.2f} {top_worst['inst'] + '/' + top_worst['port']:32} "
              f"{use:14.2f} {own_worst:26} {rows[own_worst]['alone']['slack']:12.2f}")
    for group in ("score",):
        outside = []
        for (inst, port), row in top["output"].items():
            if row["kind"] != group:
                continue
            if inst not in flat["mean"]:
                fail(f"no register mean of {inst} in flat timing")
            outside.append((flat["mean"][inst] + period - row["required"], f"{inst}/{port}"))
        inside = [(row["arrival"] - mean_alone, row["slack"], port)
                  for (_, port), row in alone["output"].items() if row["kind"] == group]
        if not outside or not inside:
            fail(f"no {group} outputs")
        top_worst, own_worst = max(outside), max(inside)
        print(f"{group:8} {top_worst[0]:10.2f} {top_worst[1]:32} {own_worst[0]:14.2f} {own_worst[2]:26} "
              f"{min(row[1] for row in inside):12.2f}")
    print("The top's share after an output holds its own uncertainty; the partition's use of an output is its "
          "latest arrival at the port.")

    if failures:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("slews", help="input transitions by group from the top on the views")
    command.add_argument("--slow", required=True, help="session of the top at SS")
    command.add_argument("--fast", required=True, help="session of the top at FF")
    command = commands.add_parser("check", help="setup slack alone against flat timing")
    command.add_argument("--flat", required=True, help="flat session at SS")
    command.add_argument("--top", required=True, help="session of the top on the partition's views at SS")
    command.add_argument("--alone", required=True, help="session of the partition alone at SS")
    command.add_argument("--bound", type=float, default=5.0, help="most setup slack alone above flat, ps")
    command.add_argument("--added", type=float, default=0.5, help="most the port model may put the data ahead of the budget, ps")
    command.add_argument("--input-share", type=float, default=72.0, help="input budget, % of the period")
    command.add_argument("--worst", type=int, default=10, help="input pins judged by each measure")
    command.add_argument("--pin", default="", help="a further pin to show three ways (INSTANCE/PIN)")
    args = parser.parse_args()
    if args.command == "slews":
        slews(args)
    else:
        check(args)


if __name__ == "__main__":
    main()
