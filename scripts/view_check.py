#!/usr/bin/env python3
# ============================================================================
# view_check.py
# Table and verdict of the view check
# ============================================================================

import argparse
import pathlib
import sys

# A view may read at most this much more slack than the block (ps), and at
# most this much less.
OPTIMISTIC_BOUND = 2.0
PESSIMISTIC_BOUND = 10.0

LEVELS = ["tile", "top"]
MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]
CHECKS = ["setup", "hold"]


def read_session(path):
    """Fields of one session's TSV, or None where it did not finish."""
    if not path.is_file():
        return None
    session = {"ends": {}, "slacks": {}, "skipped": [], "references": [], "done": False}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        kind = fields[0]
        if kind == "end":
            session["ends"][fields[1]] = (fields[2], fields[3])
        elif kind == "slack":
            end, klass, direction, check, slack, start, endpoint = fields[1:8]
            value = None if slack == "none" else float(slack)
            session["slacks"][(end, klass, direction, check)] = (value, start, endpoint)
        elif kind == "skipped":
            session["skipped"].append(tuple(fields[1:4]))
        elif kind == "reference":
            session["references"].append(tuple(fields[1:6]))
        elif kind == "done":
            session["done"] = True
    return session if session["done"] else None


def verdict(block, view):
    if block is None and view is None:
        return None, "no path"
    if block is None:
        return None, "FAIL: no path in the block"
    if view is None:
        return None, "FAIL: no path through the view"
    difference = view - block
    if difference > OPTIMISTIC_BOUND:
        return difference, "FAIL: optimistic"
    if difference < -PESSIMISTIC_BOUND:
        return difference, "FAIL: pessimistic"
    return difference, "pass"


def collect(out, levels, modes, corners):
    """Rows of the table and the reasons why some could not be made."""
    rows = []
    missing = []
    skipped = {}
    references = []
    for level in levels:
        for mode in modes:
            for corner in corners:
                stem = f"{level}_{mode}_{corner}"
                block = read_session(out / f"block_{stem}.tsv")
                if block is None:
                    missing.append(f"block_{stem}.tsv is missing or incomplete")
                    continue
                for end, clock, pin, early, late in block["references"]:
                    references.append(f"  {level} {mode} {corner} {end} {clock}: {pin}, "
                                      f"early {float(early):.2f} ps, late {float(late):.2f} ps")
                for end, figures in block["ends"].items():
                    view = read_session(out / f"view_{stem}_{end}.tsv")
                    if view is None:
                        missing.append(f"view_{stem}_{end}.tsv is missing or incomplete")
                        continue
                    if view["ends"].get(end) != figures:
                        missing.append(f"view_{stem}_{end}.tsv was timed at another range end")
                        continue
                    for entry in view["skipped"]:
                        skipped.setdefault((level, mode), set()).add(entry)
                    block_keys = {key for key in block["slacks"] if key[0] == end}
                    view_keys = set(view["slacks"])
                    for key in sorted(block_keys ^ view_keys):
                        missing.append(f"{stem} {' '.join(key)} is timed on one side only")
                    for key, (block_slack, block_start, block_end) in block["slacks"].items():
                        if key[0] != end or key not in view["slacks"]:
                            continue
                        view_slack = view["slacks"][key][0]
                        difference, text = verdict(block_slack, view_slack)
                        _, klass, direction, check = key
                        rows.append({
                            "level": level, "mode": mode, "class": klass, "direction": direction,
                            "corner": corner, "check": check, "end": end,
                            "range": f"{figures[0]} ps, {figures[1]} fF",
                            "block": block_slack, "view": view_slack, "difference": difference,
                            "verdict": text, "path": f"{block_start} -> {block_end}",
                        })
    return rows, missing, skipped, references


def order(rows):
    classes = []
    for row in rows:
        if (row["level"], row["class"]) not in classes:
            classes.append((row["level"], row["class"]))
    return sorted(rows, key=lambda row: (
        LEVELS.index(row["level"]), MODES.index(row["mode"]), classes.index((row["level"], row["class"])),
        row["direction"], CORNERS.index(row["corner"]), CHECKS.index(row["check"]), row["end"] != "low"))


def number(value):
    return "-" if value is None else f"{value:.2f}"


def write_table(out, rows, skipped, references):
    lines = [
        "View check: port slack of each level, routed block against hand-off view, ps",
        f"  bound: the view may read at most {OPTIMISTIC_BOUND:g} ps more slack than the block, "
        f"and at most {PESSIMISTIC_BOUND:g} ps less",
        "",
        "Each row gives the worst slack on paths from a class's inputs, or to its outputs, at one corner,",
        "check and range end (input slew, output load), and the view's slack less the block's.",
        "",
    ]
    header = f"{'level':<5} {'mode':<5} {'class':<8} {'dir':<4} {'corner':<6} {'check':<5} {'range end':<14} " \
             f"{'block':>9} {'view':>9} {'view-block':>10}  verdict"
    lines += [header, "-" * len(header)]
    for row in rows:
        lines.append(
            f"{row['level']:<5} {row['mode']:<5} {row['class']:<8} {row['direction']:<4} {row['corner']:<6} "
            f"{row['check']:<5} {row['range']:<14} {number(row['block']):>9} {number(row['view']):>9} "
            f"{number(row['difference']):>10}  {row['verdict']}")
    lines += ["", "Clock arrival at each reference register of the block, added to the wrapper's input delays",
              "and taken off its output delays (early for -min delays, late for -max)"]
    lines += references
    lines += ["", "SDC commands that the wrapper replaced or skipped"]
    for (level, mode), entries in sorted(skipped.items()):
        for site, command, reason in sorted(entries):
            lines.append(f"  {level} {mode}: {site} {command}: {reason}")
    lines += ["", "Block side's worst path of each row"]
    for row in rows:
        lines.append(f"  {row['level']} {row['mode']} {row['class']} {row['direction']} {row['corner']} "
                     f"{row['check']} {row['end']}: {row['path']}")
    (out / "view_check.txt").write_text("\n".join(lines) + "\n")
    with (out / "view_check.tsv").open("w") as handle:
        handle.write("level\tmode\tclass\tdirection\tcorner\tcheck\trange_end\tblock_ps\tview_ps\tdifference_ps\tverdict\n")
        for row in rows:
            handle.write("\t".join([row["level"], row["mode"], row["class"], row["direction"], row["corner"],
                                    row["check"], row["range"], number(row["block"]), number(row["view"]),
                                    number(row["difference"]), row["verdict"]]) + "\n")


def summary(rows):
    """One line per failing class and direction, with its worst rows."""
    failing = {}
    for row in rows:
        if row["verdict"].startswith("FAIL"):
            failing.setdefault((row["level"], row["mode"], row["class"], row["direction"]), []).append(row)
    lines = []
    for (level, mode, klass, direction), found in failing.items():
        parts = []
        optimistic = [row for row in found if row["verdict"] == "FAIL: optimistic"]
        pessimistic = [row for row in found if row["verdict"] == "FAIL: pessimistic"]
        if optimistic:
            worst = max(optimistic, key=lambda row: row["difference"])
            parts.append(f"{len(optimistic)} optimistic, worst {worst['difference']:+.1f} ps "
                         f"({worst['check']} at {worst['corner']}, {worst['range']})")
        if pessimistic:
            worst = min(pessimistic, key=lambda row: row["difference"])
            parts.append(f"{len(pessimistic)} pessimistic, worst {worst['difference']:+.1f} ps "
                         f"({worst['check']} at {worst['corner']}, {worst['range']})")
        others = [row for row in found if row not in optimistic and row not in pessimistic]
        if others:
            parts.append(f"{len(others)} with a path on one side only")
        lines.append(f"  {level} {mode} {klass} {direction}: " + "; ".join(parts))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Table and verdict of the view check")
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--levels", default=" ".join(LEVELS))
    parser.add_argument("--modes", default=" ".join(MODES))
    parser.add_argument("--corners", default=" ".join(CORNERS))
    parser.add_argument("--baseline", type=pathlib.Path,
                        help="a run on good views: the run must fail on the class of --expect alone")
    parser.add_argument("--expect", help="LEVEL/MODE/CLASS/DIRECTION, with --baseline")
    options = parser.parse_args()
    scope = (options.levels.split(), options.modes.split(), options.corners.split())
    for values, known in zip(scope, (LEVELS, MODES, CORNERS)):
        for value in values:
            if value not in known:
                print(f"VIEW CHECK FAIL: unknown scope '{value}'")
                return 1

    rows, missing, skipped, references = collect(options.out, *scope)
    rows = order(rows)
    write_table(options.out, rows, skipped, references)
    failed = [row for row in rows if row["verdict"].startswith("FAIL")]
    print(f"{len(rows)} rows, {len(rows) - len(failed)} within the bound or without a path on either side, "
          f"{len(failed)} out of bound; table in {options.out / 'view_check.txt'}")
    for line in summary(rows):
        print(line)
    for reason in missing:
        print(f"  cannot judge: {reason}")

    if options.baseline:
        return compare(options, rows, missing)
    if missing:
        print(f"VIEW CHECK FAIL: {len(missing)} sessions or rows missing, {len(failed)} rows out of bound")
        return 1
    if not rows:
        print("VIEW CHECK FAIL: no rows")
        return 1
    if failed:
        print(f"VIEW CHECK FAIL: {len(failed)} rows out of bound")
        return 1
    print("VIEW CHECK PASS")
    return 0


def compare(options, rows, missing):
    """The bad-view case: rows that fail here and pass in the baseline."""
    expected = tuple((options.expect or "").split("/"))
    if len(expected) != 4:
        print("VIEW CHECK CASE FAIL: --expect needs LEVEL/MODE/CLASS/DIRECTION")
        return 1
    baseline, baseline_missing, _, _ = collect(options.baseline, options.levels.split(), options.modes.split(),
                                            options.corners.split())
    if missing or baseline_missing or not rows or len(baseline) != len(rows):
        print("VIEW CHECK CASE FAIL: a run is incomplete")
        return 1
    before = {tuple(row[key] for key in ("level", "mode", "class", "direction", "corner", "check", "end")): row
              for row in baseline}
    changed = set()
    failing = set()
    for row in rows:
        key = tuple(row[key] for key in ("level", "mode", "class", "direction", "corner", "check", "end"))
        if row["verdict"] != before[key]["verdict"]:
            changed.add(key[:4])
            if row["verdict"].startswith("FAIL") and not before[key]["verdict"].startswith("FAIL"):
                failing.add(key[:4])
            print(f"  {' '.join(key)}: {before[key]['verdict']} -> {row['verdict']} "
                  f"({number(before[key]['difference'])} -> {number(row['difference'])} ps)")
    if changed == {expected} and failing == {expected}:
        print(f"VIEW CHECK CASE PASS: the check fails on {'/'.join(expected)} alone")
        return 0
    print(f"VIEW CHECK CASE FAIL: verdicts changed on {sorted('/'.join(key) for key in changed) or 'no class'}, "
          f"newly failing {sorted('/'.join(key) for key in failing) or 'none'}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
