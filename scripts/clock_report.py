#!/usr/bin/env python3
"""Clock insertion delay and skew of kenitra_bpc at the slow and fast corners, and its utilization.

Usage: clock_report.py [--odb DATABASE] [--sdc SDC] [WORK_DIR]

Each corner is timed in an OpenROAD process of its own. Insertion delay is the
clock's arrival at a sink, from the clock port, and skew is the spread of
those arrivals over a clock's flops.
"""
import argparse
import os
import subprocess
import sys

import kit_models

HERE = os.path.dirname(os.path.abspath(__file__))
TOP = "kenitra_bpc"
THREADS = 4
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MACRO_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}

# Cells and macros over the core on the routed database
UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 2.0


def fail(message):
    print(f"FAIL  {message}")
    print("clock report: FAIL")
    sys.exit(1)


def libraries(corner):
    folder = kit_models.kit()
    return ([os.path.join(folder, "sg13g2_stdcell", "lib", f"sg13g2_stdcell_{CORNERS[corner]}.lib")]
            + [os.path.join(folder, "sg13g2_sram", "lib", f"{macro}_{MACRO_CORNERS[corner]}.lib")
               for macro in kit_models.MACROS])


def corner_report(args, corner):
    """Sinks, parasitics and utilization as the Tcl script prints them."""
    folder = os.path.join(args.work, corner)
    os.makedirs(folder, exist_ok=True)
    spef = os.path.join(args.parasitics, f"{CORNERS[corner]}.spef")
    rules = os.path.join(os.path.dirname(kit_models.kit()), "libs.tech", "librelane", "openrcx", "IHP_rcx_patterns.rules")
    environment = dict(os.environ, CLOCK_LIBS=" ".join(libraries(corner)), CLOCK_ODB=args.odb, CLOCK_SDC=args.sdc,
                       CLOCK_SPEF=spef if os.path.isfile(spef) else "", CLOCK_RCX=rules,
                       CLOCK_WORK=os.path.abspath(folder))
    log = os.path.join(folder, "clock_report.log")
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(THREADS),
                          os.path.join(HERE, "clock_report.tcl")], capture_output=True, text=True, env=environment)
    open(log, "w").write(run.stdout + run.stderr)
    found = {"sinks": [], "unclocked": [], "log": log, "timer": {}}
    clock = None
    for line in run.stdout.splitlines():
        words = line.split()
        if words[:1] == ["SINKS"]:
            found["sinks"].append(words[1:])
        elif words[:1] == ["UNCLOCKED"]:
            found["unclocked"].append(words[1])
        elif words[:1] == ["UNCLOCKED_COUNT"]:
            found["unclocked_count"] = int(words[1])
        elif words[:1] == ["PARASITICS"]:
            found["parasitics"] = " ".join(words[1:])
        elif words[:1] == ["ROUTED"]:
            found["routed"] = words[1] == "1"
        elif words[:1] == ["Clock"] and len(words) == 2:
            clock = words[1]
        elif words[1:] in (["setup", "skew"], ["hold", "skew"]) and clock:
            found["timer"].setdefault(clock, {})[words[1]] = float(words[0])
        elif words[:1] == ["UTILIZATION"]:
            found["utilization"] = tuple(map(float, words[1:4]))
    if run.returncode != 0 or "utilization" not in found or "unclocked_count" not in found:
        fail(f"OpenROAD stopped at the {corner} corner, see {log}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=f"build/{TOP}/6_final.odb")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--parasitics", default=f"build/signoff/{TOP}/parasitics")
    parser.add_argument("work", nargs="?", default="build/scripts/clock_report")
    args = parser.parse_args()
    for what, path in (("database", args.odb), ("SDC", args.sdc)):
        if not os.path.isfile(path):
            fail(f"{what} missing: {path}")
    os.makedirs(args.work, exist_ok=True)

    failed = []
    print(f"database {args.odb}")
    print(f"{'corner':<7}{'clock':<10}{'sinks':<7}{'count':>7}{'insertion min':>15}{'max':>8}{'skew':>8}  ns")
    for corner in CORNERS:
        found = corner_report(args, corner)
        for name, kind, count, missing, *times in found["sinks"]:
            count, missing = int(count), int(missing)
            if times:
                early, late = map(float, times)
                figures = f"{early:>15.3f}{late:>8.3f}{late - early:>8.3f}"
            else:
                figures = f"{'-':>15}{'-':>8}{'-':>8}"
            print(f"{corner:<7}{name:<10}{kind:<7}{count:>7}{figures}")
            if kind == "flops" and count == 0:
                failed.append(f"{corner}: clock {name} reaches no flop")
            if missing:
                failed.append(f"{corner}: {missing} {kind} of clock {name} have no clock arrival")
        if found["unclocked_count"]:
            failed.append(f"{corner}: {found['unclocked_count']} registers have no clock "
                          f"(first {', '.join(found['unclocked'])})")
        timer = ", ".join(f"{name} {values.get('setup', float('nan')):.3f} / {values.get('hold', float('nan')):.3f}"
                          for name, values in found["timer"].items())
        print(f"{corner:<7}report_clock_skew setup / hold, with uncertainty and CRPR: {timer or 'none'}")
        print(f"{corner:<7}parasitics: {found['parasitics']}")
        if not found.get("routed"):
            failed.append(f"{corner}: the database is not routed, so these figures are placement estimates")
    cells, macros, core = found["utilization"]
    utilization = 100 * (cells + macros) / core
    print(f"utilization {utilization:.1f}% (cells {cells:.0f} um2, macros {macros:.0f} um2, "
          f"core {core:.0f} um2)")
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        failed.append(f"utilization {utilization:.1f}% outside {UTILIZATION_PCT:.0f} +/- "
                      f"{UTILIZATION_TOLERANCE_PCT:.0f}%")
    for reason in failed:
        print(f"FAIL  {reason}")
    print(f"clock report: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
