#!/usr/bin/env python3
"""Failing setup endpoints of kenitra_bpc grouped by launching and capturing unit."""

import argparse
import glob
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

LATE, EARLY = 1.05, 0.95
NS = 1e9


def ports(rtl="rtl"):
    """Each unit's ports by direction, and the top-level nets on each instance's ports."""
    directions = {}
    for path in glob.glob(os.path.join(rtl, "*.sv")):
        text = open(path).read()
        module = re.search(r"^module\s+(\w+)", text, re.M)
        if module:
            found = re.findall(r"(input|output)\s+logic\s*(?:\[[^\]]*\]\s*)*(\w+)", text)
            directions[module.group(1)] = {name: direction for direction, name in found}
    instances = {}
    top = open(os.path.join(rtl, "kenitra_bpc.sv")).read()
    header = r"(bpc_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\((.*?)\);"
    for block in re.finditer(header, top, re.S):
        module, name, connections = block.groups()
        nets = dict(re.findall(r"\.(\w+)\s*\(\s*(\w+)", connections))
        instances[name] = (directions.get(module, {}), nets)
    return instances


INSTANCES = ports()
OWNERS = {net: name for name, (direction, nets) in INSTANCES.items()
          for port, net in nets.items() if direction.get(port) == "output"}


def stem(part):
    return re.sub(r"(\[\d+\])?\$.*$", "", part)


def unit(instance, cell):
    """Unit of a flop or macro. Flattening names a flop after a net it drives, which
    may be a unit's output at the top or an input port of the unit it feeds."""
    if not instance:
        return "port"
    parts = instance.split(".")
    if len(parts) == 1:
        return OWNERS.get(stem(parts[0]), "top")
    owner = INSTANCES.get(parts[-2])
    if owner and owner[0].get(stem(parts[-1])) == "input":
        return OWNERS.get(owner[1].get(stem(parts[-1]), ""), "top")
    depth = 2 if parts[0].startswith("g_") or parts[0] == "u_link" else 1
    name = ".".join(parts[:depth]) if len(parts) > depth else parts[0]
    if cell.startswith("RM_IHPSG13"):
        name += " (SRAM)"
    return name


def load(path):
    text = open(path).read()
    start = text.find("{")
    if start < 0:
        sys.exit(f"classes: no report in {path}")
    checks = json.loads(text[start:])["checks"]
    return [c for c in checks if c.get("type") == "check"]


def clock_derate(check):
    """OCV on the launch and capture clock paths below their common point, in ns."""
    launch = check.get("source_clock_path", [])
    capture = check.get("target_clock_path", [])
    if not launch or not capture:
        return 0.0, 0.0, 0.0
    common = 0
    for a, b in zip(launch, capture):
        if a["pin"] != b["pin"]:
            break
        common += 1
    launch_below = launch[-1]["arrival"] - launch[common - 1]["arrival"] if common else launch[-1]["arrival"]
    capture_below = capture[-1]["arrival"] - capture[common - 1]["arrival"] if common else capture[-1]["arrival"]
    derate = launch_below * (1 - 1 / LATE) + capture_below * (1 / EARLY - 1)
    return derate * NS, launch_below * NS, capture_below * NS


def describe(check):
    path = check["source_path"]
    first, last = path[0], path[-1]
    launch_clock = check.get("source_clock_path", [])
    capture_clock = check.get("target_clock_path", [])
    period_edge = capture_clock[0]["arrival"] if capture_clock else 0.0
    cell = wire = 0.0
    for before, point in zip(path, path[1:]):
        step = point["arrival"] - before["arrival"]
        if point.get("instance") and point.get("instance") == before.get("instance"):
            cell += step
        else:
            wire += step
    derate, _, _ = clock_derate(check)
    span = abs(first["x"] - last["x"]) + abs(first["y"] - last["y"])
    return {
        "start": check["startpoint"],
        "end": check["endpoint"],
        "from": unit(first.get("instance", ""), first.get("cell", "")),
        "to": unit(last.get("instance", ""), last.get("cell", "")),
        "slack": check["slack"] * NS,
        "launch": (launch_clock[-1]["arrival"] if launch_clock else 0.0) * NS,
        "capture": ((capture_clock[-1]["arrival"] - period_edge) if capture_clock else 0.0) * NS,
        "cell": cell * NS,
        "wire": wire * NS,
        "derate": derate,
        "span": span * 1e6,
        "group": check.get("path_group", ""),
    }


def run_mode(args, mode, sdc):
    out = os.path.join(args.work, f"{mode}.json")
    env = dict(os.environ, CLASSES_DB=args.db, CLASSES_SPEF=args.spef or "", CLASSES_SDC=sdc,
               CLASSES_JSON=out, CLASSES_POWER=os.path.join(args.work, f"{mode}.power.txt"), FLOW_DIR="flow")
    log = open(os.path.join(args.work, f"{mode}.log"), "w")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
                             "scripts/setup_classes.tcl"], env=env, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or "classes: done" not in open(log.name).read():
        sys.exit(f"classes: openroad failed in mode {mode}, see {log.name}")
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db")
    parser.add_argument("--spef", help="slow corner parasitics, or global_route for a fresh global route; "
                        "placement estimate without")
    parser.add_argument("--json", nargs="*", default=[], help="mode=file of an existing report")
    parser.add_argument("--modes", nargs="*", default=["func", "mbist"])
    parser.add_argument("--work", default="build/classes")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    reports = dict(item.split("=", 1) for item in args.json)
    if not reports:
        if not args.db:
            sys.exit("classes: give --db or --json")
        reports = {mode: run_mode(args, mode, f"constraints/{mode}.sdc") for mode in args.modes}

    lines = []
    for mode in reports:
        power = os.path.join(args.work, f"{mode}.power.txt")
        if os.path.exists(power):
            rows = [line.split() for line in open(power) if line.split()[:1] in (["Clock"], ["Total"])]
            if len(rows) != 2:
                sys.exit(f"classes: no clock and total power in {power}")
            lines.append(f"power at slow, default activity, mode {mode}: clock network {float(rows[0][4]) * 1e3:.2f} mW "
                         f"of {float(rows[1][4]) * 1e3:.2f} mW")
    for mode, path in reports.items():
        paths = [describe(c) for c in load(path)]
        paths.sort(key=lambda p: p["slack"])
        classes = defaultdict(list)
        for p in paths:
            classes[(p["from"], p["to"])].append(p)
        lines.append(f"mode {mode}: {len(paths)} failing endpoints, worst {paths[0]['slack']:.3f} ns, "
                     f"TNS {sum(p['slack'] for p in paths):.2f} ns" if paths else f"mode {mode}: 0 failing endpoints")
        lines.append("")
        lines.append(f"{'launching unit':28} {'capturing unit':28} {'count':>5} {'worst':>7} {'TNS':>8} "
                     f"{'launch':>6} {'capture':>7} {'derate':>6} {'span um':>7}")
        order = sorted(classes.items(), key=lambda item: item[1][0]["slack"])
        for (source, sink), members in order:
            worst = members[0]
            lines.append(f"{source:28} {sink:28} {len(members):5d} {worst['slack']:7.3f} "
                         f"{sum(m['slack'] for m in members):8.2f} {worst['launch']:6.3f} {worst['capture']:7.3f} "
                         f"{worst['derate']:6.3f} {worst['span']:7.0f}")
        lines.append("")
        lines.append(f"{args.worst} worst paths of mode {mode}")
        lines.append(f"{'slack':>7} {'launch':>6} {'capture':>7} {'cell':>6} {'wire':>6} {'derate':>6} {'span um':>7}  "
                     "startpoint -> endpoint")
        for p in paths[:args.worst]:
            lines.append(f"{p['slack']:7.3f} {p['launch']:6.3f} {p['capture']:7.3f} {p['cell']:6.3f} {p['wire']:6.3f} "
                         f"{p['derate']:6.3f} {p['span']:7.0f}  {p['start']} -> {p['end']}")
        lines.append("")
    text = "\n".join(lines)
    open(args.out, "w").write(text + "\n")
    print(text)


if __name__ == "__main__":
    main()
