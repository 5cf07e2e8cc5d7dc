#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
DESIGN = "bantayan_dsk"
CUT_MODULE = "bantayan_dsk_controllers"
DOMAINS = ["rx", "core", "cfg"]
# SS takes the late column of OpenSTA's SDF and FF the early one.
CORNERS = {"SS": "max", "FF": "min"}
# Annotated delays must be at least this much longer at SS than at FF, and the simulated delay
# to a controller output must match OpenSTA's to this many ps.
SLOW_TO_FAST = 1.2
ARRIVAL_TOLERANCE = 0.5
PREFIXES = ("u_occ_rx.", "u_occ_core.", "u_occ_cfg.", "u_cfg_div.")
OUTPUTS = {"rx_domain": "u_occ_rx.u_mux.u_cell", "core_domain": "u_occ_core.u_mux.u_cell",
           "cfg_domain": "u_occ_cfg.u_mux.u_cell"}
INPUTS = {"rx_clk", "core_clk", "scan_clk", "test_mode", "scan_en", "core_rst_n", "cfg_rst_n",
          "scan_in[0]", "scan_in[10]", "scan_in[15]"}
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][\w]+|\d+|\S")
CELL_NAME = re.compile(r"(\w+)_ASAP7_75t_(L|SL|R)")


def fail(message):
    print(f"FAIL  occ netlist: {message}")
    sys.exit(1)


def run(command, log, timeout, environment=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=environment)
        except subprocess.TimeoutExpired:
            return f"{command[0]} timed out after {timeout} s, see {log}"
    if result.returncode != 0:
        return f"{command[0]} exited with {result.returncode}, see {log}"
    return None


def plain(name):
    return name[1:] if name.startswith("\\") else name


# NETLIST
class Netlist:
    def __init__(self, path):
        self.ports = set()
        self.cells = {}
        tokens = TOKEN.findall(Path(path).read_text())
        position = tokens.index("module")
        position = tokens.index(";", position) + 1
        while tokens[position] != "endmodule":
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            keyword = statement[0]
            if keyword in ("input", "output", "inout"):
                names = statement[6:] if statement[1] == "[" else statement[1:]
                self.ports.update(name for name in names if name != ",")
            elif keyword in ("wire", "assign"):
                continue
            else:
                self.cells[plain(statement[1])] = (keyword, self.connections(statement[3:-1]))

    @staticmethod
    def connections(tokens):
        pins = {}
        index = 0
        while index < len(tokens):
            if tokens[index] != ".":
                index += 1
                continue
            pin = tokens[index + 1]
            depth = 0
            start = index + 2
            index = start
            while True:
                depth += {"(": 1, ")": -1}.get(tokens[index], 0)
                index += 1
                if depth == 0:
                    break
            pins[pin] = "".join(tokens[start + 1:index - 1])
            index += 1
        return pins


def kit_directions(directory):
    directions = {}
    for name in KIT_MODELS:
        text = (directory / name).read_text()
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R \((.*?)\);(.*?)^endmodule", text, re.M | re.S):
            outputs = set()
            for line in re.findall(r"^\s*output\s+([^;]*);", match.group(3), re.M):
                outputs.update(part.strip() for part in line.split(","))
            directions[match.group(1)] = outputs
    return directions


def base_cell(cell):
    match = CELL_NAME.fullmatch(cell)
    if match is None:
        fail(f"cell {cell} is not an ASAP7 standard cell")
    return match.group(1)


# CUT
# The controllers' and divider's cells, and every cell between them and the ports. A register
# outside them on that way would need its own stimulus, so it stops the cut.
def cut(netlist, directions):
    drivers = {}
    for name, (cell, pins) in netlist.cells.items():
        match = CELL_NAME.fullmatch(cell)
        if match is None:
            continue
        base = match.group(1)
        if base not in directions:
            fail(f"no kit model for {cell} ({name})")
        for pin, net in pins.items():
            if pin in directions[base]:
                drivers[net] = name
    kept = {name for name in netlist.cells if name.startswith(PREFIXES)}
    if not kept:
        fail("no controller cells in the netlist")
    ports = set()
    queue = sorted(kept)
    while queue:
        name = queue.pop()
        cell, pins = netlist.cells[name]
        base = base_cell(cell)
        for pin, net in pins.items():
            if pin in directions[base] or not net or "'" in net:
                continue
            if net in drivers:
                driver = drivers[net]
                if driver in kept:
                    continue
                driver_base = base_cell(netlist.cells[driver][0])
                if re.match(r"(DFF|SDF|DHL|DLL|ICG|ASYNC)", driver_base):
                    fail(f"{name}/{pin} is driven by register {driver} outside the controllers")
                kept.add(driver)
                queue.append(driver)
            elif re.sub(r"\[\d+\]$", "", net) in netlist.ports:
                ports.add(net)
            else:
                fail(f"net {net} at {name}/{pin} has no driver")
    return kept, ports


# The simulator reads a dot or bracket in an SDF instance name as hierarchy, even when escaped,
# so the cut netlist and its SDF use plain names.
def simple_name(name):
    return re.sub(r"[^\w]", "_", name)


def write_cut(netlist, kept, ports, path):
    missing = INPUTS - ports
    extra = ports - INPUTS
    if extra or missing:
        fail(f"the controllers reach ports {sorted(ports)}, expected {sorted(INPUTS)}")
    lines = [f"// Generated by tests/occ/netlist.py from the routed netlist of {DESIGN}.",
             "`timescale 1ps/1fs",
             f"module {CUT_MODULE} (",
             "  input rx_clk, core_clk, scan_clk, test_mode, scan_en, core_rst_n, cfg_rst_n,",
             "  input [15:0] scan_in,",
             "  output " + ", ".join(OUTPUTS),
             ");"]
    nets = set()
    for name in kept:
        nets.update(net for net in netlist.cells[name][1].values() if net and "'" not in net)
    for net in sorted(nets - ports):
        lines.append(f"  wire {net} ;")
    for output, instance in OUTPUTS.items():
        if instance not in kept:
            fail(f"{instance} is not in the netlist")
        lines.append(f"  assign {output} = {netlist.cells[instance][1]['Y']} ;")
    names = {simple_name(name) for name in kept}
    if len(names) != len(kept):
        fail("two cells of the cut share a plain name")
    for name in sorted(kept):
        cell, pins = netlist.cells[name]
        connections = ", ".join(f".{pin}({net} )" for pin, net in pins.items())
        lines.append(f"  {cell} {simple_name(name)} ({connections});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# CELL MODELS
# The kit's models are RVT. Each cell in use gets a copy under its own flavour's name, with the
# same function and specify block. Icarus reads SDF values in the unit of the annotated module
# and ignores the file's TIMESCALE, so the copies take the SDF's unit (1 ps) in place of the
# kit's 1 ns, and 1 fs precision in place of 10 ps. Icarus stops on an ifnone edge-sensitive path
# ("sorry: ifnone with an edge-sensitive path is not supported"), so those lines of the
# asynchronous set and reset are commented out. The conditional paths beside them remain.
def write_models(netlist, kept, directory, path):
    texts = {name: (directory / name).read_text() for name in KIT_MODELS}
    primitives = {}
    for text in texts.values():
        for match in re.finditer(r"^primitive (\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
    parts = ["// Generated by tests/occ/netlist.py from the ASAP7 RVT models, renamed to each flavour.",
             "`timescale 1ps/1fs"]
    parts += primitives.values()
    for cell in sorted({netlist.cells[name][0] for name in kept}):
        base = base_cell(cell)
        for text in texts.values():
            match = re.search(rf"^module {base}_ASAP7_75t_R \(.*?^endmodule", text, re.M | re.S)
            if match:
                break
        else:
            fail(f"no kit model for {cell}")
        body = match.group(0).replace(f"module {base}_ASAP7_75t_R", f"module {cell}", 1)
        body = re.sub(r"^(\s*)(ifnone \((pos|neg)edge)", r"\1// \2", body, flags=re.M)
        parts.append("`celldefine\n" + body + "\n`endcelldefine")
    Path(path).write_text("\n\n".join(parts) + "\n")


# SDF
# The whole design's SDF, cut to the cells in the netlist and the nets into them, under the cut
# module's name, which Icarus matches against the top CELLTYPE. OpenSTA writes the operating
# conditions without a typical value, which Icarus takes as an error.
# Icarus annotates neither COND paths nor timing checks, and its parser stops the whole file at
# the COND expressions of OpenSTA ("~A1 & A2"), so both are dropped. The unconditional IOPATH
# of each arc stays.
def cut_sdf(source, kept, path):
    text = Path(source).read_text().rstrip()
    if not text.endswith(")"):
        fail(f"{source} is cut short")
    blocks = text[:-1].rstrip().split("\n (CELL\n")
    header = re.sub(r"\((VOLTAGE|TEMPERATURE) ([\d.]+)::([\d.]+)\)", r"(\1 \2:\2:\3)", blocks[0])
    kept_blocks = []
    for block in blocks[1:]:
        instance = re.search(r"\(INSTANCE ?(.*?)\)", block).group(1).replace("\\", "")
        if instance == "":
            lines = []
            for line in block.splitlines():
                match = re.match(r"(\s*\(INTERCONNECT )(\S+) (\S+)( .*)", line)
                if match:
                    ends = [match.group(2).replace("\\", ""), match.group(3).replace("\\", "")]
                    if ends[1].rsplit("/", 1)[0] not in kept:
                        continue
                    ends = ["/".join([simple_name(end.rsplit("/", 1)[0]), end.rsplit("/", 1)[1]]) if "/" in end else end
                            for end in ends]
                    line = f"{match.group(1)}{ends[0]} {ends[1]}{match.group(4)}"
                lines.append(line)
            block = "\n".join(lines).replace(f'(CELLTYPE "{DESIGN}")', f'(CELLTYPE "{CUT_MODULE}")')
        elif instance in kept:
            block = re.sub(r"\(INSTANCE .*?\)", f"(INSTANCE {simple_name(instance)})", block, count=1)
            block = re.sub(r"\n\s*\(COND [^\n]*\n\s*\(IOPATH [^\n]*\)\)", "", block)
            block = re.sub(r"\n  \(TIMINGCHECK\n.*?\n  \)", "", block, flags=re.S)
        else:
            continue
        kept_blocks.append(block)
    Path(path).write_text("\n (CELL\n".join([header] + kept_blocks) + "\n)\n")


# RESULTS
def read_results(log, domains):
    text = Path(log).read_text() if Path(log).is_file() else ""
    results = {}
    for domain in domains:
        failures = re.findall(rf"^OCC FAIL {domain} .*$", text, re.M)
        passed = re.search(rf"^OCC PASS {domain}: (.*)$", text, re.M)
        if failures or not passed:
            results[domain] = None, failures
            continue
        results[domain] = passed.group(1), failures
    general = re.findall(r"^(OCC FAIL: .*|SDF (?:ERROR|WARNING).*)$", text, re.M)
    return results, general


def figure(line, pattern):
    return float(re.search(pattern, line).group(1))


def main():
    build_dir = Path(os.environ.get("BUILD_DIR", "build/flow"))
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(build_dir))
    parser.add_argument("--out", default="build/occ_netlist")
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--wrong", action="store_true", help="expect one pulse more in every capture")
    args = parser.parse_args()

    for tool in ["openroad", "iverilog", "vvp"]:
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    final_dir = (ROOT / args.build / "final").resolve()
    for suffix in ["v", "odb", "spef"]:
        if not (final_dir / f"{DESIGN}.{suffix}").is_file():
            fail(f"{final_dir / DESIGN}.{suffix} not found")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    model_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    for name in KIT_MODELS:
        if not (model_dir / name).is_file():
            fail(f"{model_dir / name} not found")
    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # SDF
    # One corner a session, as the sign-off times it. Both corners run side by side.
    with ThreadPoolExecutor(max_workers=2) as pool:
        jobs = {}
        for corner in CORNERS:
            environment = dict(os.environ, OCC_CORNER=corner, OCC_COLUMN=CORNERS[corner], OCC_FINAL_DIR=str(final_dir),
                               OCC_SDF=str(out / f"{DESIGN}_{corner}.sdf"))
            jobs[corner] = pool.submit(run, ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit",
                                             str(ROOT / "tests/occ/write_sdf.tcl")],
                                       out / f"sdf_{corner}.log", 900, environment)
        for corner, job in jobs.items():
            if job.result():
                fail(job.result())
    arrivals = {}
    for corner in CORNERS:
        found = re.findall(r"^arrival (\w+) ([\d.]+)$", (out / f"sdf_{corner}.log").read_text(), re.M)
        arrivals.update({(corner, domain): float(value) for domain, value in found})
        if sorted(domain for domain, _ in found) != sorted(DOMAINS):
            fail(f"no clock arrival of every controller in {out / f'sdf_{corner}.log'}")

    # NETLIST AND MODELS
    netlist = Netlist(final_dir / f"{DESIGN}.v")
    directions = kit_directions(model_dir)
    kept, ports = cut(netlist, directions)
    write_cut(netlist, kept, ports, out / "controllers.v")
    write_models(netlist, kept, model_dir, out / "cells.v")
    for corner in CORNERS:
        cut_sdf(out / f"{DESIGN}_{corner}.sdf", kept, out / f"controllers_{corner}.sdf")
        if "(TIMESCALE 1ps)" not in (out / f"controllers_{corner}.sdf").read_text():
            fail(f"the {corner} SDF is not in ps, the unit of the cell models")
    cells = sorted({netlist.cells[name][0] for name in kept})
    print(f"cut: {len(kept)} cells of {len(cells)} kinds, ports {', '.join(sorted(ports))}")

    # BUILD
    # Icarus applies no timing check, and says so for each one in the models. Anything else it
    # reports stops the test.
    for corner, column in CORNERS.items():
        log = out / f"build_{corner}.log"
        problem = run(["iverilog", "-g2012", "-gspecify", "-ginterconnect", "-T", column, "-s", "occ_netlist_tb",
                       "-o", str(out / f"occ_netlist_{corner}.vvp"), str(ROOT / "tests/occ/occ_netlist_tb.sv"),
                       str(out / "controllers.v"), str(out / "cells.v")], log, 300)
        if problem:
            print(Path(log).read_text()[-3000:])
            fail(problem)
        lines = Path(log).read_text().splitlines()
        known = [line for line in lines if "Timing checks are not supported" in line]
        other = [line for line in lines if line not in known]
        if other:
            print("\n".join(other[:10]))
            fail(f"iverilog reported {len(other)} more lines at {corner}, see {log}")
    print(f"build: iverilog ignored {len(known)} timing checks of the models")

    # RUNS
    runs = [(corner, seed, args.wrong) for corner in CORNERS for seed in range(1, args.seeds + 1)]
    if not args.wrong:
        runs.append(("SS", 1, True))
    with ThreadPoolExecutor(max_workers=4) as pool:
        jobs = {}
        for corner, seed, wrong in runs:
            name = f"{corner}_seed{seed}" + ("_wrong" if wrong else "")
            command = ["vvp", "-n", str(out / f"occ_netlist_{corner}.vvp"), "-sdf-warn",
                       f"+sdf={out / f'controllers_{corner}.sdf'}", f"+seed={seed}"] + (["+wrong"] if wrong else [])
            jobs[(corner, seed, wrong)] = (name, pool.submit(run, command, out / f"{name}.log", 600))
        problems = {key: job.result() for key, (_, job) in jobs.items()}

    # VERDICTS
    summaries = {}
    errors = {}
    for corner in CORNERS:
        for domain in DOMAINS:
            summaries[(corner, domain)] = []
            errors[(corner, domain)] = []
        for seed in range(1, args.seeds + 1):
            key = (corner, seed, args.wrong)
            name = jobs[key][0]
            results, general = read_results(out / f"{name}.log", DOMAINS)
            for domain in DOMAINS:
                line, failures = results[domain]
                if problems[key]:
                    errors[(corner, domain)].append(problems[key])
                errors[(corner, domain)] += general + failures
                if line is None and not failures and not general:
                    errors[(corner, domain)].append(f"no result in {out / name}.log")
                if line is not None:
                    summaries[(corner, domain)].append(line)

    # ANNOTATION
    # Every delay on the way from the port must have been annotated for the simulated delay to
    # equal OpenSTA's arrival. Unannotated cells would also give the same edges at both corners.
    delays = {key: [figure(line, r"delay ([\d.]+) ps") for line in lines] for key, lines in summaries.items()}
    for (corner, domain), values in delays.items():
        arrival = arrivals[(corner, domain)]
        for value in values:
            if abs(value - arrival) > ARRIVAL_TOLERANCE:
                errors[(corner, domain)].append(f"delay {value:.1f} ps to the output against {arrival:.1f} ps in OpenSTA")
    for domain in DOMAINS:
        slow = min(delays[("SS", domain)], default=0.0)
        fast = max(delays[("FF", domain)], default=0.0)
        if slow and fast and slow < SLOW_TO_FAST * fast:
            for corner in CORNERS:
                errors[(corner, domain)].append(f"delay {slow:.1f} ps at SS against {fast:.1f} ps at FF")

    status = 0
    for (corner, domain), lines in summaries.items():
        if errors[(corner, domain)]:
            status = 1
            print(f"FAIL  {corner} {domain}: {errors[(corner, domain)][0]}")
            continue
        single = sum(int(figure(line, r"(\d+) with one pulse")) for line in lines)
        double = sum(int(figure(line, r"(\d+) with two")) for line in lines)
        narrowest = [min(figure(line, pattern) for line in lines) for pattern in
                     [r"steady pulse ([\d.]+)", r"steady pulse [\d.]+ gap ([\d.]+)",
                      r"fast to scan pulse ([\d.]+)", r"fast to scan pulse [\d.]+ gap ([\d.]+)",
                      r"scan to fast pulse ([\d.]+)", r"scan to fast pulse [\d.]+ gap ([\d.]+)"]]
        print(f"PASS  {corner} {domain}: {single} captures of one pulse and {double} of two, "
              f"delay {max(delays[(corner, domain)]):.1f} ps (OpenSTA {arrivals[(corner, domain)]:.1f}), "
              f"narrowest pulse and gap in ps: steady {narrowest[0]:.1f} {narrowest[1]:.1f}, "
              f"fast to scan {narrowest[2]:.1f} {narrowest[3]:.1f}, scan to fast {narrowest[4]:.1f} {narrowest[5]:.1f}")

    # WRONG EXPECTATION
    # A run that expects one pulse more in every capture must be caught.
    name = jobs[("SS", 1, True)][0]
    text = (out / f"{name}.log").read_text() if (out / f"{name}.log").is_file() else ""
    caught = re.findall(r"^OCC FAIL (\w+) .*capture: .*$", text, re.M)
    if set(caught) >= set(DOMAINS) and "OCC PASS" not in text:
        print(f"pass  {name}: caught in {', '.join(sorted(set(caught)))}")
    else:
        status = 1
        print(f"FAIL  {name}: a wrong expectation was not caught")
    sys.exit(status)


if __name__ == "__main__":
    main()
