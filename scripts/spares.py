"""Spare cells of the routed database, read from its DEF."""

import glob
import os
import re

CLUSTER_CELLS = {
    "flop_1": "SDFHx1_ASAP7_75t_L",
    "flop_2": "SDFHx1_ASAP7_75t_L",
    "clock_gate": "ICGx2_ASAP7_75t_L",
    "nand2_1": "NAND2x1_ASAP7_75t_L",
    "nand2_2": "NAND2x1_ASAP7_75t_L",
    "nor2_1": "NOR2x1_ASAP7_75t_L",
    "nor2_2": "NOR2x1_ASAP7_75t_L",
    "inv_1": "INVx1_ASAP7_75t_L",
    "inv_2": "INVx1_ASAP7_75t_L",
    "ao22": "AO22x1_ASAP7_75t_L",
    "aoi21": "AOI21x1_ASAP7_75t_L",
    "oai21": "OAI21x1_ASAP7_75t_L",
    "xor2": "XOR2x1_ASAP7_75t_L",
    "buf4": "BUFx4_ASAP7_75t_L",
    "tie_high": "TIEHIx1_ASAP7_75t_L",
    "tie_low": "TIELOx1_ASAP7_75t_L",
}
DOMAINS = ("rx", "core", "cfg")
SPARE_NAME = re.compile(r"^spare_(rx|core|cfg)_(\d\d)_(\w+)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\b(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def unescape(name):
    return name.replace("\\", "")


def cell_sizes():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = {}
    for path in sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))):
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    if not sizes:
        raise SystemExit(f"no cell sizes read from {platform}")
    return sizes


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if match is None:
        raise SystemExit(f"{path} has no {name} section")
    return match.group(1)


def read_def(path):
    """Components with their masters and centres in um, and the nets of every pin."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sizes = cell_sizes()
    components = {}
    for statement in section(text, "COMPONENTS", path).split(";"):
        if not statement.strip():
            continue
        match = COMPONENT.match(statement)
        if match is None:
            raise SystemExit(f"{path}: unread component {statement.strip()[:80]}")
        name, master, x, y, orientation = match.groups()
        width, height = sizes.get(master, (0.0, 0.0))
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        components[unescape(name)] = {
            "master": master,
            "x": int(x) / units,
            "y": int(y) / units,
            "orientation": orientation,
            "centre": (int(x) / units + width / 2, int(y) / units + height / 2),
        }
    pins = {}
    for statement in section(text, "NETS", path).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = unescape(words[1])
        for instance, pin in CONNECTION.findall(statement.split("+")[0]):
            if instance != "PIN":
                pins[(unescape(instance), pin)] = net
    return components, pins


def clusters(components):
    """Spare cells by cluster, as (domain, number) -> {cell: name}."""
    found = {}
    for name, component in components.items():
        match = SPARE_NAME.match(name)
        if match:
            domain, number, cell = match.groups()
            found.setdefault((domain, number), {})[cell] = name
    return found


def read_chains(path):
    chains = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            chains.append({"chain": words[1], "domain": words[2], "length": int(words[3]), "names": []})
        elif chains:
            chains[-1]["names"].append(unescape(words[0]))
        else:
            raise SystemExit(f"{path}: register before the first chain line")
    if not chains:
        raise SystemExit(f"{path}: no chain")
    return chains
