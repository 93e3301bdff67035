#!/usr/bin/env python3
"""Compare the arcs of the hand-off views with flat timing of the routed design."""

import argparse
import re
import sys

HEADER = re.compile(r"^# handoff_arcs table=(lane|top) kind=(flat|views) mode=(func|shift) corner=(slow|fast)$")
COLUMNS = ["object", "direction", "arc", "worse", "value", "at"]


class TableError(Exception):
    pass


def read_table(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    if not lines:
        raise TableError(f"{path}: empty")
    match = HEADER.match(lines[0])
    if not match:
        raise TableError(f"{path}: no handoff_arcs header line")
    table, kind, mode, corner = match.groups()
    rows = {}
    declared = None
    seen_columns = False
    for number, line in enumerate(lines[1:], 2):
        if line.startswith("# rows "):
            if not re.fullmatch(r"# rows \d+", line):
                raise TableError(f"{path}:{number}: unparsed line: {line}")
            declared = int(line.split()[2])
            continue
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields == COLUMNS:
            seen_columns = True
            continue
        if not seen_columns or len(fields) != len(COLUMNS):
            raise TableError(f"{path}:{number}: unparsed line: {line}")
        name, direction, arc, worse, value, at = fields
        if direction not in ("input", "output") or worse not in ("higher", "lower"):
            raise TableError(f"{path}:{number}: unparsed line: {line}")
        if value != "untimed":
            try:
                value = float(value)
            except ValueError:
                raise TableError(f"{path}:{number}: unparsed value: {line}")
        key = (name, arc)
        if key in rows:
            raise TableError(f"{path}:{number}: second row for {name} {arc}")
        rows[key] = (direction, worse, value, at)
    if declared is None:
        raise TableError(f"{path}: no closing row count, so the table is cut short")
    if declared != len(rows) or not rows:
        raise TableError(f"{path}: {len(rows)} rows read, {declared} declared")
    return (table, mode, corner), kind, rows


def compare(flat, views):
    """Rows of (object, arc, flat, view, pessimism, state) and the list of missing rows."""
    missing = [f"{name} {arc} has no row in the views table" for name, arc in sorted(set(flat) - set(views))]
    missing += [f"{name} {arc} has no row in the flat table" for name, arc in sorted(set(views) - set(flat))]
    rows = []
    for key in sorted(set(flat) & set(views)):
        flat_direction, flat_worse, flat_value, _ = flat[key]
        view_direction, view_worse, view_value, _ = views[key]
        if (flat_direction, flat_worse) != (view_direction, view_worse):
            missing.append(f"{key[0]} {key[1]} is {flat_direction}, {flat_worse} in the flat table "
                           f"and {view_direction}, {view_worse} in the views table")
            continue
        if flat_value == "untimed" and view_value == "untimed":
            state, pessimism = "untimed", None
        elif view_value == "untimed":
            state, pessimism = "missing", None
        elif flat_value == "untimed":
            state, pessimism = "extra", None
        else:
            state = "compared"
            pessimism = view_value - flat_value if flat_worse == "higher" else flat_value - view_value
        rows.append((key[0], key[1], flat_value, view_value, pessimism, state))
    return rows, missing


def number(value):
    return "untimed" if value == "untimed" else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit", type=float, default=3.0, help="largest optimism accepted, ps")
    parser.add_argument("--failing", default="func", help="modes whose optimism fails, comma-separated")
    parser.add_argument("--report", required=True)
    parser.add_argument("--shown", type=int, default=10, help="most optimistic pins printed a section")
    parser.add_argument("tables", nargs="+")
    options = parser.parse_args()
    failing_modes = [mode for mode in re.split(r"[,\s]+", options.failing) if mode]
    for mode in failing_modes:
        if mode not in ("func", "shift"):
            parser.error(f"--failing takes func and shift, not {mode}")

    failures = []
    groups = {}
    for path in options.tables:
        try:
            group, kind, rows = read_table(path)
        except TableError as error:
            failures.append(str(error))
            continue
        if kind in groups.setdefault(group, {}):
            failures.append(f"{path}: a second {kind} table of {' '.join(group)}")
        groups[group][kind] = (path, rows)

    order = {"func": 0, "shift": 1, "slow": 0, "fast": 1, "lane": 0, "top": 1}
    report = []
    summary = []
    for group in sorted(groups, key=lambda item: (order[item[1]], order[item[2]], order[item[0]])):
        table, mode, corner = group
        title = f"{mode} {corner} {table}"
        sides = groups[group]
        if set(sides) != {"flat", "views"}:
            failures.append(f"{title}: only the {' '.join(sides)} table was given")
            continue
        rows, missing = compare(sides["flat"][1], sides["views"][1])
        failures += [f"{title}: {text}" for text in missing]

        compared = [row for row in rows if row[5] == "compared"]
        absent = [row for row in rows if row[5] == "missing"]
        extra = [row for row in rows if row[5] == "extra"]
        untimed = [row for row in rows if row[5] == "untimed"]
        optimistic = sorted((row for row in compared if row[4] < -options.limit), key=lambda row: row[4])
        fails = mode in failing_modes
        verdict = "FAIL" if missing or fails and (optimistic or absent) else "PASS" if fails else "REPORTED"
        line = f"handoff_arcs: {title}: {len(compared)} arcs compared, {len(untimed)} untimed on both sides, " \
               f"{len(absent)} timed flat but not in the view, {len(extra)} only in the view"
        if compared:
            worst = min(compared, key=lambda row: row[4])
            best = max(compared, key=lambda row: row[4])
            if worst[4] < 0:
                line += f", largest optimism {-worst[4]:.1f} ps ({worst[0]} {worst[1]})"
            else:
                line += ", no arc optimistic"
            if best[4] > 0:
                line += f", largest pessimism {best[4]:.1f} ps ({best[0]} {best[1]})"
            else:
                line += ", no arc pessimistic"
        line += f", {len(optimistic)} arcs more than {options.limit:g} ps optimistic: {verdict}"
        summary.append(line)
        for row in absent[:options.shown]:
            summary.append(f"handoff_arcs:   {title} {row[0]} {row[1]} timed flat ({number(row[2])}), no arc in the view")
        worst_by_pin = {}
        for row in optimistic:
            worst_by_pin.setdefault(row[0], row)
        for row in list(worst_by_pin.values())[:options.shown]:
            summary.append(f"handoff_arcs:   {title} {row[0]} {row[1]} flat {number(row[2])} view {number(row[3])}, "
                           f"{-row[4]:.1f} ps optimistic")
        if fails and (optimistic or absent):
            failures.append(f"{title}: {len(optimistic)} arcs more than {options.limit:g} ps optimistic, "
                            f"{len(absent)} arcs missing in the view")

        report.append(f"{title}: flat {sides['flat'][0]}")
        report.append(f"{title}: views {sides['views'][0]}")
        report.append(line)
        report.append(f"{'object':<28} {'arc':<18} {'flat':>10} {'view':>10} {'pessimism':>10}")
        for name, arc, flat_value, view_value, pessimism, state in rows:
            shown = f"{pessimism:+.1f}" if pessimism is not None else state
            report.append(f"{name:<28} {arc:<18} {number(flat_value):>10} {number(view_value):>10} {shown:>10}")
        report.append("")

    if not groups:
        failures.append("no table was read")
    with open(options.report, "w") as stream:
        stream.write(f"handoff_arcs: pessimism is view less flat for setup, hold and late arrival, and flat less "
                     f"view for slack and early arrival. Below zero the view is optimistic. Late arrivals are "
                     f"compared with late ones and early with early, each with its derate. "
                     f"Limit {options.limit:g} ps, failing modes {', '.join(failing_modes) or 'none'}.\n\n")
        stream.write("\n".join(summary + [""] + report))
        for failure in failures:
            stream.write(f"handoff_arcs: FAIL {failure}\n")

    if summary:
        print("\n".join(summary))
    for failure in failures[:20]:
        print(f"handoff_arcs: FAIL {failure}")
    if len(failures) > 20:
        print(f"handoff_arcs: FAIL and {len(failures) - 20} more, see {options.report}")
    if failures:
        return 1
    print(f"handoff_arcs: PASS, every arc of {', '.join(failing_modes) or 'no mode'} within {options.limit:g} ps, "
          f"report {options.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
