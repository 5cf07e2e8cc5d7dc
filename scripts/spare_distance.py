#!/usr/bin/env python3
"""Distance from every register on a scan chain to the nearest spare cluster of its domain."""

import argparse
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spares  # noqa: E402

LIMIT_UM = 25.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    components, pins = spares.read_def(args.def_file)
    chains = spares.read_chains(args.chains)
    errors = []

    # CLUSTERS
    centres = {domain: [] for domain in spares.DOMAINS}
    for (domain, number), cells in sorted(spares.clusters(components).items()):
        name = f"spare_{domain}_{number}"
        missing = sorted(set(spares.CLUSTER_CELLS) - set(cells))
        extra = sorted(set(cells) - set(spares.CLUSTER_CELLS))
        if missing or extra:
            errors.append(f"{name}: cells missing {missing}, unknown {extra}")
        for cell, instance in cells.items():
            master = components[instance]["master"]
            if cell in spares.CLUSTER_CELLS and master != spares.CLUSTER_CELLS[cell]:
                errors.append(f"{instance} is {master}, not {spares.CLUSTER_CELLS[cell]}")
        points = [components[instance]["centre"] for instance in cells.values()]
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        spread = max(math.dist(centre, p) for p in points)
        centres[domain].append((name, centre, spread, len(cells)))

    # REGISTERS ON THE CHAINS
    rows = []
    worst = {}
    reach = {}
    for chain in chains:
        domain = chain["domain"]
        if not centres.get(domain):
            errors.append(f"chain {chain['chain']}: no spare cluster in {domain}")
            continue
        for register in chain["names"]:
            if register.startswith("spare_"):
                continue
            if register not in components:
                errors.append(f"{register} of chain {chain['chain']} is not in the layout")
                continue
            point = components[register]["centre"]
            gap, nearest = min((math.dist(point, centre), name) for name, centre, _, _ in centres[domain])
            reach[nearest] = reach.get(nearest, 0) + 1
            if domain not in worst or gap > worst[domain][0]:
                worst[domain] = (gap, register, nearest)
            if gap > LIMIT_UM:
                rows.append(f"{register} ({domain}) is {gap:.2f} um from {nearest}, farther than {LIMIT_UM:g} um")
    errors.extend(rows)

    # REPORT
    lines = ["cluster           x_um    y_um  spread_um  cells  registers"]
    for domain in spares.DOMAINS:
        for name, centre, spread, count in centres[domain]:
            lines.append(f"{name:<14} {centre[0]:7.2f} {centre[1]:7.2f}  {spread:9.2f}  {count:5d}  {reach.get(name, 0):9d}")
    lines.append("")
    lines.append("domain  clusters  registers  worst_um  register -> cluster")
    for domain in spares.DOMAINS:
        if domain in worst:
            gap, register, nearest = worst[domain]
            count = sum(1 for c in chains if c["domain"] == domain for name in c["names"] if not name.startswith("spare_"))
            lines.append(f"{domain:<7} {len(centres[domain]):8d}  {count:9d}  {gap:8.2f}  {register} -> {nearest}")
    lines.append("")
    verdict = "PASS" if not errors else "FAIL"
    lines.extend(errors[:50])
    if len(errors) > 50:
        lines.append(f"... {len(errors) - 50} more")
    lines.append(f"spare distance: {verdict} (limit {LIMIT_UM:g} um, {len(errors)} errors)")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-(min(len(errors), 50) + 1):]) if errors else lines[-1])
    for line in lines:
        if line.startswith("domain") or line[:4] in ("rx  ", "core", "cfg "):
            print(line)
    return 0 if not errors else 1


if __name__ == "__main__":
    sys.exit(main())
