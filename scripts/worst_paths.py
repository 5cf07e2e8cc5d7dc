#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap
from pathlib import Path

MODES = ("func", "shift", "capture")
CHECKS = (  # name, corner, path type, report
    ("setup", "SS", "max", "setup.rpt"),
    ("hold", "FF", "min", "hold.rpt"),
)
PATH_COUNT = 5
STAGE_COUNT = 4
KEEP_MARKER = ".. Written by hand from here on, and kept when the tables are written again."

# rows without a pin
ADJUSTMENTS = re.compile(
    r"(clock source latency|clock network delay \((propagated|ideal)\)|(?:[\^v] )?input external delay"
    r"|output external delay|max_delay|min_delay|clock uncertainty|clock reconvergence pessimism"
    r"|library (setup|hold|recovery|removal) time)$")
CLOCK_EDGE = re.compile(r"clock (\S+) \((rise|fall) edge\)$")
PIN = re.compile(r"([\^v]) (\S+) \((\S+)\)$")
SLACK = re.compile(r"slack \((MET|VIOLATED)\)$")
POINT = re.compile(r"(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$")
SHORT_NAMES = {
    "clock uncertainty": "uncertainty",
    "clock reconvergence pessimism": "CRPR",
    "output external delay": "output delay",
    "max_delay": "max delay",
    "min_delay": "min delay",
}
CLOCKED_BY = re.compile(r"clocked by (\S+)$")
CLOCK_NAME = re.compile(r"^create_(?:generated_)?clock\b.*?-name (\S+)", re.MULTILINE)


class ReportError(Exception):
    pass


# REPORT PARSING

class Row:
    def __init__(self, values, description):
        self.fanout = values.get("Fanout")
        self.cap = values.get("Cap")
        self.slew = values.get("Slew")
        self.delay = values.get("Delay")
        self.time = values.get("Time")
        self.description = description
        self.edge = self.pin = self.cell = None
        match = PIN.match(description)
        if match:
            self.edge, self.pin, self.cell = match.groups()


class TimingPath:
    def __init__(self, source, number):
        self.source = source
        self.number = number
        self.arrival = []
        self.required = []
        self.arrival_time = self.required_time = self.slack = None


def columns_of(header, where):
    names = header.split()
    if names[-1] != "Description" or not {"Delay", "Time"} <= set(names):
        raise ReportError(f"{where}: unknown column header: {header.strip()}")
    return [(name, header.index(name) + len(name)) for name in names[:-1]]


def parse_row(line, columns, where):
    values = {}
    start = 0
    for name, end in columns:
        text = line[start:end].strip()
        start = end
        if text:
            try:
                values[name] = float(text)
            except ValueError:
                raise ReportError(f"{where}: cannot read column {name} in: {line.strip()}")
    row = Row(values, line[start:].strip())
    known = row.pin or CLOCK_EDGE.match(row.description) or ADJUSTMENTS.match(row.description) \
        or row.description in ("data arrival time", "data required time") or SLACK.match(row.description)
    if not known or row.time is None:
        raise ReportError(f"{where}: cannot parse path line: {line.strip()}")
    return row


def parse_point(lines, at, word, source):
    match = POINT.match(lines[at])
    if not match or match.group(1) != word:
        raise ReportError(f"{source}:{at + 1}: expected {word}, found: {lines[at].strip()}")
    name, description = match.group(2), match.group(3)
    if description is None:
        continued = re.match(r"\s+\((.*)\)$", lines[at + 1]) if at + 1 < len(lines) else None
        if not continued:
            raise ReportError(f"{source}:{at + 2}: no description of {word.lower()} {name}")
        return name, continued.group(1), at + 2
    return name, description, at + 1


def parse_path(lines, at, source, path_type):
    path = TimingPath(source, at + 1)
    path.startpoint, path.start_description, at = parse_point(lines, at, "Startpoint", source)
    path.endpoint, path.end_description, at = parse_point(lines, at, "Endpoint", source)
    clocked = CLOCKED_BY.search(path.start_description)
    path.launch = clocked.group(1) if clocked else "none"

    for key in ("Path Group", "Path Type"):
        if at >= len(lines) or not lines[at].startswith(key + ": "):
            raise ReportError(f"{source}:{at + 1}: expected {key}")
        value = lines[at][len(key) + 2:].strip()
        if key == "Path Group":
            path.group = value
        elif value == path_type:
            path.type = value
        else:
            raise ReportError(f"{source}:{at + 1}: path type {value}, expected {path_type}")
        at += 1

    while at < len(lines) and not lines[at].strip():
        at += 1
    if at >= len(lines):
        raise ReportError(f"{source}:{at}: path ends before its column header")
    columns = columns_of(lines[at], f"{source}:{at + 1}")
    at += 1

    section = path.arrival
    while path.slack is None:
        if at >= len(lines):
            raise ReportError(f"{source}:{path.number}: path of {path.endpoint} ends before its slack")
        line = lines[at]
        at += 1
        if not line.strip() or re.fullmatch(r"-+", line.strip()):
            continue
        row = parse_row(line, columns, f"{source}:{at}")
        if SLACK.match(row.description):
            path.slack = row.time
        elif section is None:
            if row.description not in ("data arrival time", "data required time"):
                raise ReportError(f"{source}:{at}: unexpected line after the required time: {line.strip()}")
        elif row.description == "data arrival time":
            path.arrival_time = row.time
            section = path.required if section is path.arrival else None
        elif row.description == "data required time":
            path.required_time = row.time
            section = None
        else:
            section.append(row)

    if path.arrival_time is None or path.required_time is None:
        raise ReportError(f"{source}:{path.number}: path of {path.endpoint} lacks an arrival or required time")
    return path, at


def parse_report(source, path_type):
    if not source.is_file():
        raise ReportError(f"missing report {source}")
    lines = source.read_text().splitlines()
    paths = []
    at = 0
    while at < len(lines):
        line = lines[at]
        if line.startswith("Startpoint:"):
            path, at = parse_path(lines, at, source, path_type)
            paths.append(path)
        elif not line.strip() or line.startswith("[WARNING"):
            at += 1
        else:
            raise ReportError(f"{source}:{at + 1}: unexpected line: {line.strip()}")
    if not paths:
        raise ReportError(f"{source}: no paths")
    return paths


# RUN FOLDER

def clocks_of(folder):
    constraints = folder / "effective.sdc"
    if not constraints.is_file():
        raise ReportError(f"missing {constraints}")
    clocks = CLOCK_NAME.findall(constraints.read_text())
    if not clocks:
        raise ReportError(f"{constraints}: no clocks")
    return [name.strip("{}") for name in clocks]


def worst_of(folder, path_type):
    log = folder / "sta.log"
    if not log.is_file() or "SCRIPT FINISHED" not in log.read_text(errors="replace"):
        raise ReportError(f"{log}: missing, or the timing session did not finish")
    facts = folder / "sta.tsv"
    if not facts.is_file():
        raise ReportError(f"missing {facts}")
    with facts.open() as lines:
        for line in lines:
            if line.startswith(f"worst\t{path_type}\t"):
                return float(line.split("\t")[2])
    raise ReportError(f"{facts}: no worst {path_type} slack")


def load_mode(signoff, mode):
    if not (signoff / "timing" / mode).is_dir():
        raise ReportError(f"missing mode {mode} in {signoff / 'timing'}")
    checks = {}
    clocks = None
    for check, corner, path_type, report in CHECKS:
        folder = signoff / "timing" / mode / corner
        if not folder.is_dir():
            raise ReportError(f"missing corner {corner} of mode {mode} in {signoff / 'timing'}")
        clocks = clocks or clocks_of(folder)
        paths = parse_report(folder / report, path_type)

        # The report rounds to 0.1 ps.
        worst = worst_of(folder, path_type)
        reported = min(path.slack for path in paths)
        if abs(reported - worst) > 0.00006:
            raise ReportError(f"{folder / report}: worst slack {reported:.4f} ns, but sta.tsv gives {worst:.6f} ns")

        groups = {}
        for path in paths:
            groups.setdefault(path.group, []).append(path)
        missing = [clock for clock in clocks if clock not in groups]
        if missing:
            raise ReportError(f"{folder / report}: no path group for clock {', '.join(missing)}")
        for group in groups.values():
            group.sort(key=lambda path: path.slack)
            del group[PATH_COUNT:]
        checks[check] = groups
    order = clocks + sorted({group for groups in checks.values() for group in groups} - set(clocks))
    return order, clocks, checks


# PATH SUMMARY

def ps(nanoseconds, sign=False):
    return f"{nanoseconds * 1000:{'+' if sign else ''}.1f}"


def data_start(path):
    rows = path.arrival
    for index, row in enumerate(rows):
        if row.pin == path.startpoint or (row.pin or "").startswith(path.startpoint + "/"):
            following = rows[index + 1] if index + 1 < len(rows) else None
            clock_pin = row.fanout is None and following is not None and following.pin is not None \
                and following.pin.startswith(path.startpoint + "/")
            return (index + 1 if clock_pin else index), 0.0

    # With an input delay against a clock pin, the report can leave out the delay and the port
    # itself, so the data path begins where the times jump.
    if path.start_description.startswith("input port"):
        for index in range(1, len(rows)):
            if rows[index].pin is None or rows[index].delay is None:
                continue
            gap = rows[index].time - rows[index].delay - rows[index - 1].time
            if abs(gap) > 0.00015:
                return index, gap
    raise ReportError(f"{path.source}:{path.number}: startpoint {path.startpoint} not found in its path")


def stage_kind(row):
    if row.cell in ("in", "out"):
        return "port"
    return "cell" if row.fanout is not None else "net"


def excerpt(path):
    start, gap = data_start(path)
    stages = [row for row in path.arrival[start:] if row.pin]
    launch_rows = path.arrival[:start]
    edge = next((row for row in launch_rows if CLOCK_EDGE.match(row.description)), None)
    ahead = path.arrival[start - 1].time if start else 0.0

    arrival_parts = []
    if gap:
        arrival_parts.append(f"launch clock and input delay {ps(ahead + gap - (edge.time if edge else 0.0))}"
                             " (not itemized in the report)")
    elif edge:
        clocked = [row for row in launch_rows if not re.search("input external delay", row.description)]
        arrival_parts.append(f"launch clock {ps(clocked[-1].time - edge.time)}")
    arrival_parts += [f"input delay {ps(row.delay)}" for row in launch_rows
                      if re.search("input external delay", row.description)]
    arrival_parts.append(f"data path {ps(path.arrival_time - ahead - gap)}")

    required_parts = []
    capture_edge = next((row for row in path.required if CLOCK_EDGE.match(row.description)), None)
    clock_rows = [row for row in path.required if row.pin or CLOCK_EDGE.match(row.description)
                  or row.description.startswith("clock source") or row.description.startswith("clock network")]
    if capture_edge:
        required_parts.append(f"capture edge {ps(capture_edge.time)}")
        required_parts.append(f"capture clock {ps(clock_rows[-1].time - capture_edge.time)}")
    for row in path.required:
        if row not in clock_rows and ADJUSTMENTS.match(row.description):
            name = SHORT_NAMES.get(row.description, row.description.replace("library ", "").replace(" time", ""))
            required_parts.append(f"{name} {ps(row.delay, True)}")

    if path.type == "max":
        balance = f"required {ps(path.required_time)} - arrival {ps(path.arrival_time)}"
    else:
        balance = f"arrival {ps(path.arrival_time)} - required {ps(path.required_time)}"
    table = [("stage", "instance or pin", "cell", "delay", "fanout", "load (fF)", "slew")]
    for row in sorted(stages, key=lambda row: -(row.delay or 0.0))[:STAGE_COUNT]:
        kind = stage_kind(row)
        table.append((
            kind,
            row.pin.rsplit("/", 1)[0] if kind == "cell" else row.pin,
            row.cell if kind == "cell" else "",
            ps(row.delay),
            f"{row.fanout:.0f}" if row.fanout is not None else "",
            f"{row.cap:.1f}" if row.cap is not None else "",
            ps(row.slew) if row.slew is not None else "",
        ))
    widths = [max(len(line[column]) for line in table) for column in range(len(table[0]))]
    aligned = []
    for line in table:
        cells = [f"{cell:<{width}}" if column < 3 else f"{cell:>{width}}"
                 for column, (cell, width) in enumerate(zip(line, widths))]
        aligned.append("  ".join(cells).rstrip())

    return [
        f"{path.startpoint} ({path.launch}) to {path.endpoint}",
        f"slack {ps(path.slack, True)} = {balance}",
        ", ".join(arrival_parts),
        ", ".join(required_parts),
        "",
    ] + aligned


# RESTRUCTUREDTEXT

def literal(text):
    return f"``{text}``"


def simple_table(header, rows, title):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", ""]
    body = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    body += ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    body.append(rule)
    return lines + ["   " + line for line in body] + [""]


def heading(text, underline):
    return [text, underline * len(text), ""]


def group_section(mode, group, checks):
    lines = heading(f"{group} ({mode})", "~")
    for check, corner, _, _ in CHECKS:
        paths = checks[check].get(group)
        if not paths:
            lines += [f"No {check} check in this group at {corner}.", ""]
            continue
        rows = [(str(rank), literal(path.startpoint), path.launch, literal(path.endpoint), ps(path.slack, True))
                for rank, path in enumerate(paths, 1)]
        header = ("rank", "startpoint", "launch clock", "endpoint", "slack (ps)")
        lines += simple_table(header, rows, f"{check.capitalize()} at {corner}, {group}")
        lines += [f"Worst {check} path at {corner}::", ""]
        lines += [("   " + line).rstrip() for line in excerpt(paths[0])] + [""]
    return lines


def overview(modes):
    rows = []
    for mode, (order, _, checks) in modes.items():
        for group in order:
            cells = [mode, group]
            for check, _, _, _ in CHECKS:
                paths = checks[check].get(group)
                cells.append(ps(paths[0].slack, True) if paths else "none")
            rows.append(tuple(cells))
    header = ("mode", "path group", "worst setup at SS (ps)", "worst hold at FF (ps)")
    return simple_table(header, rows, "Worst slack of each path group")


def write_document(run, signoff, modes, kept):
    title = f"Run {run}: worst paths by mode and clock"
    lines = heading(title, "=")
    paragraphs = [
        "The tables below hold the five worst setup paths at SS and the five worst hold paths at FF of "
        f"every path group in each mode, as the sign-off command of run {run} reported them (``setup.rpt`` "
        "and ``hold.rpt`` of each mode and corner, with extracted parasitics, propagated clocks and 5% OCV). "
        "A group is named by its capture clock. The group ``path delay`` holds the paths under "
        "``set_max_delay``, and ``asynchronous`` the recovery and removal checks. A group with fewer than "
        "five rows has fewer endpoints. Times are in ps.",
        "The reports list driver pins only, so the delay of a cell stage includes the wire into its input, "
        "and a net stage is the wire into the endpoint pin. Each excerpt lists the largest stages of the "
        "data path, largest first, after the clock arrivals and the terms of the check (CRPR is the clock "
        "reconvergence pessimism removal).",
        f"The tables and excerpts are generated from the sign-off folder of run {run} by::",
    ]
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, 78) + [""]
    lines += [
        f"   python3 scripts/worst_paths.py --signoff {signoff} --run {run} --out runs/{run}_worst_paths.rst",
        "",
    ]
    lines += textwrap.wrap(
        "The script stops on a missing mode, corner, report or clock group, on a path line that it cannot "
        "parse, and when the worst slack of a report differs from the one that its timing session recorded.",
        78) + [""]
    lines += overview(modes)
    for mode, (order, _, checks) in modes.items():
        lines += heading(f"Mode {mode}", "-")
        for group in order:
            lines += group_section(mode, group, checks)
    text = "\n".join(lines).rstrip() + "\n"
    if kept:
        text += "\n" + kept
    return text


def main():
    parser = argparse.ArgumentParser(description="Worst setup paths at SS and hold paths at FF of a sign-off run.")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off folder of the block")
    parser.add_argument("--run", required=True, help="run name, such as r14")
    parser.add_argument("--out", required=True, type=Path, help="reStructuredText file to write")
    arguments = parser.parse_args()

    try:
        if not (arguments.signoff / "timing").is_dir():
            raise ReportError(f"missing {arguments.signoff / 'timing'}")
        modes = {mode: load_mode(arguments.signoff, mode) for mode in MODES}

        # Keep the hand-written part of an earlier version.
        kept = ""
        if arguments.out.is_file():
            previous = arguments.out.read_text()
            if KEEP_MARKER in previous:
                kept = previous[previous.index(KEEP_MARKER):]

        text = write_document(arguments.run, arguments.signoff, modes, kept)
    except ReportError as error:
        print(f"worst_paths: {error}", file=sys.stderr)
        return 1

    arguments.out.write_text(text)
    total = sum(len(group) for _, _, checks in modes.values() for groups in checks.values() for group in groups.values())
    print(f"worst_paths: {total} paths in {sum(len(order) for order, _, _ in modes.values())} groups written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
