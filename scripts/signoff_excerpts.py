#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import textwrap

CHECK = re.compile(r"^(PASS|FAIL|N/A|OPEN)\s+(\S+)\s+(.*?)(?:, \d+ s)?$")
ITEMS = {
    "electrical": ["slew/func/SS", "slew/func/TT"],
    "slack": ["setup/func/SS", "hold/func/FF"],
    "ir": ["drop/VDD", "drop/VSS"],
    "clocks": ["port_skew/func/SS/gclk", "slew/func/TT"],
    "mutants": ["all", "control"],
}


def wrap(text, first, rest, width=96):
    return textwrap.wrap(text, width=width, initial_indent=first, subsequent_indent=rest,
                         break_on_hyphens=False) or [first.rstrip()]


# one level: its check lines as printed, chosen items of the report, figures and verdict
def level(log_path, report_path, build):
    with open(report_path) as report:
        checks = json.load(report)["checks"]
    lines = []
    verdict = None
    with open(log_path) as log:
        for raw in log:
            raw = raw.rstrip("\n")
            match = CHECK.match(raw)
            if match:
                status, name, rest = match.groups()
                lines.append(f"    {status:<5} {name:<12} {rest}")
                items = {item["name"]: item["text"].replace(build, "build/")
                         for item in checks.get(name, {}).get("items", [])}
                for wanted in ITEMS.get(name, []):
                    if wanted not in items:
                        raise SystemExit(f"signoff_excerpts: no item {wanted} of {name} in {report_path}")
                    lines += wrap(f"{wanted} {items[wanted]}", " " * 12, " " * 12)
            elif raw.startswith("figures:"):
                lines += wrap(raw[len("figures: "):], "    figures: ", " " * 17)
            elif raw.startswith("SIGNOFF "):
                verdict = raw
                lines += wrap(raw, "    ", " " * 17)
    if verdict is None:
        raise SystemExit(f"signoff_excerpts: no verdict in {log_path}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "COMMAND", "LOG", "REPORT"))
    parser.add_argument("--release", required=True, help="release name and commit, as the heading gives them")
    parser.add_argument("--note", default="", help="closing paragraph")
    parser.add_argument("--build", default="build", help="build folder, written as build/ in the items")
    args = parser.parse_args()
    out = ["Sign-off excerpts", "=================", ""]
    out += textwrap.wrap(
        f"Short excerpts of the whole sign-off runs of both levels in the release run of {args.release}, "
        "built from a clean checkout with ``make signoff THREADS=7 SIGNOFF_ARGS=--record``, as ``signoff run`` "
        "printed them with the time of each line left out, and a few items of each run's report under the "
        "check they belong to. The figures that the runs record stand in ``runs/signoff.csv``; the open items "
        "in ``signoff/pending``; the release in ``doc/releases.rst``. Written by ``scripts/signoff_excerpts.py`` "
        "from that run's logs and reports.", width=92)
    for name, command, log_path, report_path in args.level:
        out += ["", name, "-" * len(name), "", f"Run ``{command}``:", "", ".. code-block:: text", ""]
        out += level(log_path, report_path, os.path.realpath(args.build) + "/")
    if args.note:
        out += [""] + textwrap.wrap(args.note, width=92)
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
