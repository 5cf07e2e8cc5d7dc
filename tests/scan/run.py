#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CELL_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
FLAVOURS = ["LVT", "RVT", "SLVT"]


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout, cwd=ROOT):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        print(Path(log).read_text()[-3000:])
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


def read_chains(path):
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain":
            current = int(fields[1])
            chains[current] = {"domain": fields[2], "length": int(fields[3]), "names": []}
        else:
            chains[current]["names"].append(fields[0])
    for number, chain in chains.items():
        if len(chain["names"]) != chain["length"]:
            fail(f"chain {number} lists {len(chain['names'])} flops for a length of {chain['length']}")
    if sorted(chains) != list(range(16)):
        fail(f"the description holds chains {sorted(chains)}, not 0 to 15")
    return chains


def liberty_files():
    directory = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    files = []
    for flavour in FLAVOURS:
        for group in CELL_GROUPS:
            found = sorted(directory.glob(f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"))
            if not found:
                fail(f"no {group} {flavour} Liberty in {directory}")
            files.append(found[0])
    return files


def write_include(chains, path):
    longest = max(chain["length"] for chain in chains.values())
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int MAX_LENGTH = {longest};",
        "int LENGTH [CHAINS];",
        "logic state [CHAINS][MAX_LENGTH];",
        "string NAMES [CHAINS][MAX_LENGTH];",
        "initial begin",
    ]
    for number in range(16):
        lines.append(f"  LENGTH[{number}] = {chains[number]['length']};")
    for number in range(16):
        for position, name in enumerate(chains[number]["names"]):
            lines.append(f'  NAMES[{number}][{position}] = "{name}";')
    lines += ["end", "task automatic read_states();"]
    for number in range(16):
        for position, name in enumerate(chains[number]["names"]):
            lines.append(f"  state[{number}][{position}] = dut.\\{name} .QN;")
    lines.append("endtask")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    build_dir = Path(os.environ.get("BUILD_DIR", "build/flow"))
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=str(build_dir / "4_global_place.odb"))
    parser.add_argument("--chains", default=str(build_dir / "scan_chains.txt"))
    parser.add_argument("--out", default="build/scan")
    args = parser.parse_args()

    for tool in ["openroad", "yosys", "iverilog", "vvp"]:
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    for path in [args.odb, args.chains]:
        if not (ROOT / path).is_file():
            fail(f"{path} not found")
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    chains = read_chains(ROOT / args.chains)

    # NETLIST
    netlist = out / "netlist.v"
    script = out / "write_netlist.tcl"
    # Taps and other cells without signal pins have no model, so they are left out.
    script.write_text(f"""read_db {ROOT / args.odb}
set physical {{}}
foreach inst [[ord::get_db_block] getInsts] {{
  set signals 0
  foreach iterm [$inst getITerms] {{
    if {{[[$iterm getMTerm] getSigType] ni {{POWER GROUND}}}} {{
      incr signals
    }}
  }}
  if {{$signals == 0}} {{
    lappend physical [[$inst getMaster] getName]
  }}
}}
write_verilog -remove_cells [lsort -unique $physical] {netlist}
""")
    run(["openroad", "-no_init", "-exit", str(script)], out / "netlist.log", 600)

    # CELL MODELS
    # Liberty gives every cell with a function. The clock gates have a state table instead, and
    # come with the other hand-written models from tests/cells.
    own_models = sorted((ROOT / "tests/cells").glob("*.v"))
    commands = [f"read_liberty -ignore_miss_func {path}" for path in liberty_files()]
    commands += [f"delete {path.stem}" for path in own_models]
    commands.append(f"write_verilog -noattr {out / 'cells.v'}")
    run(["yosys", "-q", "-p", "; ".join(commands)], out / "cells.log", 600)

    # BENCH
    write_include(chains, out / "chains.svh")
    # Every other clock gate of the netlist (the tree's SLVT gates and the controllers' larger
    # ones) gets the same behaviour as tests/cells/ICGx2_ASAP7_75t_L.v under its own name.
    own_names = {path.stem for path in own_models}
    gate_model = (ROOT / "tests/cells/ICGx2_ASAP7_75t_L.v").read_text()
    gates = sorted(set(re.findall(r"^\s*(ICG\w+)\s", netlist.read_text(), re.M)) - own_names)
    (out / "clock_gates.v").write_text(
        "// Generated by tests/scan/run.py from tests/cells/ICGx2_ASAP7_75t_L.v.\n"
        + "".join(gate_model.replace("module ICGx2_ASAP7_75t_L", f"module {name}") for name in gates))

    sources = [ROOT / "tests/scan/scan_tb.sv", netlist, out / "cells.v", ROOT / "models/fakeregfile_64x64.sv",
               out / "clock_gates.v"]
    sources += own_models
    run(["iverilog", "-g2012", "-s", "scan_tb", "-I", str(out), "-o", str(out / "scan_tb.vvp")] + [str(s) for s in sources],
        out / "build.log", 1200)
    run(["vvp", "-n", str(out / "scan_tb.vvp")], out / "sim.log", 1200)

    log = (out / "sim.log").read_text()
    for line in log.splitlines():
        if line.startswith("SCAN"):
            print(line)
    if "SCAN PASS" not in log or "SCAN FAIL" in log:
        sys.exit(1)
    lengths = ", ".join(f"{n}:{chains[n]['length']}" for n in range(16))
    print(f"chain lengths {lengths}")


if __name__ == "__main__":
    main()
