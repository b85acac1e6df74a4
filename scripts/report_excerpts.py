#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# report_excerpts.py  Short excerpts of a sign-off run for the run record
# ------------------------------------------------------------------------------
"""Usage: report_excerpts.py SIGNOFF_DIR RUN_NAME OUTPUT"""
import json
import re
import sys
from pathlib import Path


def path_blocks(report):
    """Start, end, group, slack of each path in an OpenSTA path report."""
    text = report.read_text()
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split("\n", 1)[0].strip()
        end = re.search(r"^Endpoint: (.*)$", block, re.M)
        slack = re.search(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not end or not slack:
            raise SystemExit(f"unparsed path in {report}: {start}")
        paths.append((float(slack.group(1)), start, end.group(1).strip()))
    if not paths:
        raise SystemExit(f"no paths in {report}")
    return sorted(paths)


def limit_rows(report):
    rows = []
    for line in report.read_text().splitlines():
        match = re.match(r"^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)", line)
        if match:
            rows.append((float(match.group(4)), match.group(1), float(match.group(2)), float(match.group(3))))
    if not rows:
        raise SystemExit(f"no rows in {report}")
    return sorted(set(rows))


def main():
    signoff, run, output = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
    report = json.loads((signoff / "report.json").read_text())
    figures = report["figures"]
    lines = [f"Excerpts of run {run}, read from the sign-off command's reports "
             f"(verdict {report['verdict']}).", ""]

    lines.append("Worst slack per mode and corner (ns)")
    lines.append(f"{'mode':<6} {'corner':<16} {'setup':>9} {'hold':>9}")
    for mode in ("func", "shift"):
        for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"):
            setup = figures[f"setup_slack_{mode}_{corner}_ns"]
            hold = figures[f"hold_slack_{mode}_{corner}_ns"]
            lines.append(f"{mode:<6} {corner:<16} {setup:>9.3f} {hold:>9.3f}")
    lines.append("")

    timing = signoff / "timing"
    for mode in ("func", "shift"):
        for corner in ("slow_1p08V_125C", "fast_1p32V_m40C"):
            for check, count in (("setup", 10 if (mode, corner) == ("func", "slow_1p08V_125C") else 3),
                                 ("hold", 3)):
                paths = path_blocks(timing / mode / corner / f"{check}.rpt")
                lines.append(f"Worst {check} paths, {mode}, {corner}")
                for slack, start, end in paths[:count]:
                    lines.append(f"  {slack:8.3f}  {start}  ->  {end}")
                lines.append("")

    lines.append("Worst capacitance and slew per corner (func)")
    for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"):
        for check, unit in (("max_capacitance", "fF"), ("max_slew", "ns")):
            slack, pin, limit, value = limit_rows(timing / "func" / corner / f"{check}.rpt")[0]
            lines.append(f"  {corner:<16} {check:<16} {pin}  {value:.3f} against {limit:.3f} {unit}, slack {slack:.3f}")
    lines.append("")

    lines.append("Static IR drop per rail")
    for rail in ("VDD", "VSS"):
        log = (signoff / "ir" / f"{rail}.log").read_text()
        worst = re.search(r"Worstcase IR drop: (\S+) V", log)
        percent = re.search(r"Percentage drop\s*: (\S+) %", log)
        if not worst or not percent:
            raise SystemExit(f"no drop figures in {rail}.log")
        lines.append(f"  {rail}: worst {float(worst.group(1)) * 1000:.2f} mV, {percent.group(1)} %")
    lines.append("")

    output.write_text("\n".join(lines))


if __name__ == "__main__":
    main()
