#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
INPUT_DELAY = {"max": 2000.0, "min": 0.0}  # ps, the tester's window after a scan_clk edge (constraints/interfaces.sdc)
CORNERS = (("SS", "max", "setup"), ("FF", "min", "hold"))
GROUP = re.compile(r"^(max_delay/setup|min_delay/hold) group (.+)$")
ROW = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
REFERENCE = re.compile(r"^reference (-?[\d.]+)$")
IGNORED = re.compile(r"^(corner \S+ delay \S+|\[WARNING STA-1010\].*|\s*Required Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+|)$")


class ReportError(Exception):
    pass


# CLASSES OF ENDPOINT

def endpoint_class(pin, cell):
    if re.fullmatch(r"u_occ_(rx|core|cfg)\.u_shift_sync\.meta_reg/D", pin):
        return "controller " + pin.split(".")[0][len("u_occ_"):] + " synchronizer"
    if pin.startswith("u_occ_"):
        return "controller " + pin.split(".")[0][len("u_occ_"):] + " other"
    if pin.endswith("/SE") and cell.startswith("SDF"):
        return "scan flop SE"
    if pin.endswith("/SE") and cell.startswith("ICG"):
        return "clock gate SE"
    raise ReportError(f"endpoint of no known class: {pin} ({cell})")


def parse(text, corner, delay):
    lines = text.splitlines()
    if not lines or lines[0] != f"corner {corner} delay {delay}":
        raise ReportError(f"{corner}: report has no heading line")
    match = REFERENCE.match(lines[1]) if len(lines) > 1 else None
    if not match:
        raise ReportError(f"{corner}: report has no reference arrival")
    reference = float(match.group(1))
    rows = []
    group = None
    for line in lines[2:]:
        match = GROUP.match(line)
        if match:
            group = match.group(2)
            continue
        match = ROW.match(line)
        if match:
            if group is None:
                raise ReportError(f"{corner}: row before any group: {line}")
            pin, cell, required, actual, slack, _ = match.groups()
            rows.append({"group": group, "pin": pin, "cell": cell, "required": float(required),
                         "arrival": float(actual) - reference, "slack": float(slack),
                         "class": endpoint_class(pin, cell)})
            continue
        if not IGNORED.match(line):
            raise ReportError(f"{corner}: unparsed line: {line!r}")
    if not rows:
        raise ReportError(f"{corner}: no endpoint of scan_en")
    return rows


def run_corner(corner, delay, odb, parasitics):
    with tempfile.TemporaryDirectory() as folder:
        out = Path(folder) / "report.txt"
        env = dict(os.environ, REPORT_CORNER=corner, REPORT_ODB=str(odb), REPORT_PARASITICS=parasitics,
                   REPORT_OUT=str(out))
        result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "4",
                                 str(ROOT / "scripts" / "scan_enable_report.tcl")],
                                env=env, capture_output=True, text=True, timeout=1800)
        if result.returncode != 0 or not out.exists():
            raise ReportError(f"{corner}: openroad failed ({result.returncode}):\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        return out.read_text()


# TABLE

def summary(rows, delay):
    classes = {}
    for row in rows:
        classes.setdefault(row["class"], []).append(row)
    table = []
    for name in sorted(classes):
        members = classes[name]
        worst = min(members, key=lambda row: row["slack"])
        if delay == "max":
            extreme = max(members, key=lambda row: row["arrival"])
        else:
            extreme = min(members, key=lambda row: row["arrival"])
        table.append((name, len(members), extreme, worst, sum(row["slack"] < 0 for row in members)))
    return table


def rst_table(corner, kind, delay, table):
    word = "latest" if delay == "max" else "earliest"
    lines = [f".. list-table:: {kind} at {corner}", "   :header-rows: 1", "",
             "   * - endpoints", "     - count", f"     - {word} arrival from the pin (ps)",
             "     - at", "     - worst slack (ps)", "     - violated"]
    for name, count, extreme, worst, violated in table:
        lines += [f"   * - {name}", f"     - {count}", f"     - {extreme['arrival'] - INPUT_DELAY[delay]:.1f}",
                  f"     - ``{extreme['pin']}``", f"     - {worst['slack']:.1f}", f"     - {violated}"]
    return lines


def main():
    parser = argparse.ArgumentParser(description="arrival of scan_en at every endpoint in shift")
    parser.add_argument("--odb", required=True, type=Path)
    parser.add_argument("--spef", required=True, help="extracted parasitics, or 'estimate' for a trial before routing")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    if not args.odb.exists():
        raise ReportError(f"no database {args.odb}")
    if args.spef != "estimate" and not Path(args.spef).exists():
        raise ReportError(f"no parasitics {args.spef}")
    parasitics = "estimate" if args.spef == "estimate" else str(Path(args.spef).resolve())

    sections = []
    violated_total = 0
    for corner, delay, kind in CORNERS:
        rows = parse(run_corner(corner, delay, args.odb.resolve(), parasitics), corner, delay)
        table = summary(rows, delay)
        violated_total += sum(entry[4] for entry in table)
        sections += rst_table(corner, kind, delay, table) + [""]

    title = f"Run {args.run}: scan_en in shift"
    text = [title, "=" * len(title), "",
            f"Generated by ``scripts/scan_enable_report.py`` from ``{args.odb.name}`` with "
            + ("the placement estimate" if parasitics == "estimate" else "the extracted parasitics")
            + ", under the shift constraints, with their derates.",
            "Arrivals count from the tester's change of scan_en at its pin, which the input delay places",
            "2,000 ps (late) or 0 ps (early) after the mean arrival of scan_clk at its registers. The capture",
            "clock's latency is left out of the arrival and counted in the slack.", ""]
    text += sections
    args.out.write_text("\n".join(text))
    print(f"scan_en: {violated_total} violated endpoints, written to {args.out}")


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"scan_enable_report: {error}", file=sys.stderr)
        sys.exit(1)
