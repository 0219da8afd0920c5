#!/usr/bin/env python3
"""Idle against power-virus standard-cell power of kenitra_bpc, both on the final netlist with parasitics.

Usage: idle_power.py [options] [WORK_DIR]

Both runs of the testbench are simulated on the final netlist with Verilator,
which writes a SAIF trace of the design's nets over the whole run. Both runs
must end with BENCH PASS, since a trace of a broken run says nothing about
power. OpenSTA then gives each run's power at the typical corner from those
nets' activity, the extracted parasitics and the SDC's port drivers and loads.
Standard-cell power is the total less the SRAM macros. With --spef none the
wires carry no parasitics, which gives an estimate for a netlist before routing.
"""
import argparse
import concurrent.futures
import fcntl
import glob
import hashlib
import json
import os
import re
import subprocess
import sys

import kit_models

HERE = os.path.dirname(os.path.abspath(__file__))
TOP = "kenitra_bpc"
LIMIT_PCT = 15.0
ANNOTATED_PCT = 95.0
THREADS = 4
CORNER = "typ_1p20V_25C"


def fail(*messages):
    for message in messages:
        print(f"FAIL  {message}")
    print("idle power: FAIL")
    sys.exit(1)


def digest(paths, *words):
    hashed = hashlib.sha256()
    for path in paths:
        hashed.update(path.encode())
        with open(path, "rb") as source:
            hashed.update(hashlib.sha256(source.read()).digest())
    for word in words:
        hashed.update(str(word).encode())
    return hashed.hexdigest()


def libraries():
    folder = kit_models.kit()
    return ([os.path.join(folder, "sg13g2_stdcell", "lib", f"sg13g2_stdcell_{CORNER}.lib")]
            + [os.path.join(folder, "sg13g2_sram", "lib", f"{macro}_{CORNER}.lib") for macro in kit_models.MACROS])


def build(work, design, netlist):
    """The testbench on the netlist, traced from the design down; rebuilt only when a source changes."""
    bench = design.get("bench") or {}
    files = [*bench.get("files", []), netlist]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        fail(f"inputs missing: {' '.join(missing)}")
    defines = [f"-D{name}" for name in bench.get("defines") or []]
    includes = [f"-I{folder}" for folder in bench.get("inc") or []]
    timescale = ["--timescale", bench["timescale"]] if bench.get("timescale") else []
    copy, clashes = kit_models.netlist_for_verilator(netlist, work)
    sources = [os.path.join(HERE, "power_trace.sv"), *files[:-1], copy, *kit_models.cell_models(work),
               *kit_models.sram_models()]
    folder = os.path.join(work, "obj_dir")
    command = ["verilator", "--cc", "--exe", "--main", "--timing", "--trace-saif", "--trace-underscore", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-SPECIFYIGN", "-DFUNCTIONAL", *defines, *includes, *timescale,
               "--x-initial", "unique", "--x-assign", "unique", "--output-split-cfuncs", "1000",
               "--top-module", "power_trace", "--prefix", "Vpower_trace", "-Mdir", folder, "-o", "power_trace",
               *sources]
    binary = os.path.abspath(os.path.join(folder, "power_trace"))
    stamp = digest(sources, *command)
    stamp_file = os.path.join(work, "build.stamp")
    timer_names = [name.strip().lstrip("\\").replace("[", "\\[").replace("]", "\\]") for name in clashes]
    renamed = {f"{name}_net": name for name in timer_names}
    if os.path.isfile(binary) and os.path.isfile(stamp_file) and open(stamp_file).read() == stamp:
        return binary, stamp, renamed
    with open(os.path.join(work, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"Verilator could not read the testbench on the netlist, see {work}/build.log")
        set_long_processes_aside(folder)
        make = ["make", "-C", folder, "-f", "Vpower_trace.mk", "-j", str(THREADS), "OPT_FAST=-O1", "OPT_GLOBAL=-O1"]
        if subprocess.run(make, stdout=log, stderr=subprocess.STDOUT, env=dict(os.environ, MAKEFLAGS="")).returncode != 0:
            fail(f"the testbench on the netlist did not compile, see {work}/build.log")
    open(stamp_file, "w").write(stamp)
    return binary, stamp, renamed


def set_long_processes_aside(folder):
    """Moves each very long process of the testbench to a file of its own, compiled without optimization.

    Verilator inlines the testbench's tasks into its main process, which then
    takes the compiler most of an hour to optimize.
    """
    function = re.compile(r"^(\w[^\n]*\)) \{\n.*?^\}\n", re.M | re.S)
    for path in sorted(glob.glob(os.path.join(folder, "Vpower_trace___024root__*.cpp"))):
        text = open(path, errors="surrogateescape").read()
        long = [match for match in function.finditer(text)
                if match[1].startswith("VlCoroutine ") and len(match[0]) > 200_000]
        if not long:
            continue
        declarations = function.sub(r"\1;\n", text)
        stem = os.path.splitext(os.path.basename(path))[0]
        for number, match in enumerate(long):
            text = text.replace(match[0], match[1] + ";\n")
            with open(os.path.join(folder, f"{stem}_long{number}.cpp"), "w", errors="surrogateescape") as out:
                out.write(declarations + match[0])
            with open(os.path.join(folder, "Vpower_trace_classes.mk"), "a") as rules:
                rules.write(f"\nVM_PARALLEL_BUILDS = 1\nVM_CLASSES_SLOW += {stem}_long{number}\n")
        with open(path, "w", errors="surrogateescape") as out:
            out.write(text)


def simulate(binary, stamp, plusargs, folder):
    """One run's SAIF trace, and whether the run passed; a trace of the same build and arguments is reused."""
    os.makedirs(folder, exist_ok=True)
    trace = os.path.abspath(os.path.join(folder, "activity.saif"))
    log = os.path.join(folder, "run.log")
    stamp_file = os.path.join(folder, "run.stamp")
    key = f"{stamp} {' '.join(plusargs)}"
    if not (os.path.isfile(trace) and os.path.isfile(stamp_file) and open(stamp_file).read() == key):
        run = subprocess.run([binary, *plusargs, f"+trace={trace}"], capture_output=True, text=True)
        open(log, "w").write(run.stdout + run.stderr)
        open(stamp_file, "w").write(key)
    lines = [line for line in open(log).read().splitlines() if line.strip() and not line.startswith("- ")]
    passed = bool(lines) and lines[-1].strip() == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)
    return trace, passed


def net_activity(trace, renamed, target):
    """The design's nets from a SAIF trace, as a Tcl list of name, transitions a second and time high.

    Verilator folds most cells into their module, so the trace holds their
    activity on the nets rather than on the cells' pins. Names are changed
    from Verilator's form (a bracket in an escaped name is plain, a bus bit's
    is escaped) to the timer's, which is the other way round.
    """
    scope = []
    duration = None
    seconds = 1e-12
    rows = []
    with open(trace) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "(DURATION":
                duration = float(words[1].rstrip(")"))
            elif words[0] == "(TIMESCALE":
                scale = re.match(r"(\d+)\s*(\w+)", " ".join(words[1:]).rstrip(")"))
                seconds = int(scale[1]) * {"s": 1, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}[scale[2]]
            elif words[0] == "(INSTANCE":
                scope.append(words[1])
            elif words[0] == "(NET":
                scope.append("(NET")
            elif words[0] == ")":
                if scope:
                    scope.pop()
            elif scope[-1:] == ["(NET"] and scope[:-1] == ["power_trace", "bench", "dut"]:
                fields = dict(re.findall(r"\((T[01ZXBC]) (\d+)\)", line))
                name = words[0].lstrip("(")
                name = name.replace("\\[", "\0").replace("\\]", "\1").replace("[", "\\[").replace("]", "\\]")
                name = name.replace("\0", "[").replace("\1", "]")
                name = renamed.get(name, name)
                rows.append((name, int(fields.get("TC", 0)), int(fields.get("T1", 0))))
    if not duration:
        fail(f"{trace} holds no duration")
    with open(target, "w") as out:
        out.write("set ::activity_nets {\n")
        for name, toggles, high in rows:
            out.write(f"    {{{{{name}}} {toggles / (duration * seconds):.6g} {high / duration:.6g}}}\n")
        out.write("}\n")
    return len(rows)


def run_folder(work, plusargs):
    """A folder for each set of plusargs, so that a run is simulated once whatever it is called."""
    name = ",".join(word.lstrip("+") for word in plusargs)
    return os.path.join(work, "runs", re.sub(r"[^\w=.,-]", "_", name))


def power(folder, name, netlist, spef, sdc):
    """Total, macro and standard-cell power in watts, and the annotated share of pins."""
    environment = dict(os.environ, POWER_LIBS=" ".join(libraries()), POWER_NETLIST=netlist, POWER_TOP=TOP,
                       POWER_SPEF=spef, POWER_SDC=sdc, POWER_NETS=os.path.join(folder, "nets.tcl"))
    log = os.path.join(folder, "power.log")
    run = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit",
                          os.path.join(HERE, "idle_power.tcl")], capture_output=True, text=True, env=environment)
    open(log, "w").write(run.stdout + run.stderr)
    figures = {}
    for line in run.stdout.splitlines():
        words = line.split()
        if words[:1] == ["POWER"]:
            figures.update(zip(("total", "macros", "cells"), map(float, words[1:4])))
        if words[:1] == ["PINS"]:
            figures["annotated_pct"] = 100.0 * int(words[1]) / max(1, int(words[2]))
        if words[:1] == ["NETS"]:
            figures["nets_found"] = int(words[1])
        if words[:1] == ["CLOCKED"]:
            figures["clocked"] = (int(words[1]), int(words[2]))
        if words[:1] == ["GROUP"]:
            figures.setdefault("groups", {})[words[1]] = float(words[2])
    if run.returncode != 0 or len(figures) != 7:
        fail(f"OpenSTA gave no power for the {name} run, see {log}")
    return figures


def write_no_wires(path, port):
    """Parasitics in which every wire is bare.

    The timer's reader takes no file without a net, so the one net given is
    the clock port's, with no capacitance.
    """
    with open(path, "w") as out:
        out.write(f'*SPEF "IEEE 1481-1998"\n*DESIGN "{TOP}"\n*DATE ""\n*VENDOR ""\n*PROGRAM ""\n*VERSION ""\n'
                  '*DESIGN_FLOW ""\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER [ ]\n'
                  f"*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n*R_NET {port} 0\n*END\n")
    return path


def signoff_virus(path):
    """Sign-off's own power figures for its workload, in mW, where its report holds them."""
    if not os.path.isfile(path):
        return None
    report = json.load(open(path))
    figures = dict(report.get("figures") or {})
    figures.update((report.get("checks", {}).get("power") or {}).get("figures") or {})
    # A check's own figures carry their value in a table
    figures = {name: value["value"] if isinstance(value, dict) else value for name, value in figures.items()}
    if "power_mw" not in figures:
        return None
    return {"total": figures["power_mw"], "macros": figures.get("macro_power_mw", 0.0),
            "cells": figures["power_mw"] - figures.get("macro_power_mw", 0.0) - figures.get("pad_power_mw", 0.0)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", default=f"build/{TOP}/6_final.v")
    parser.add_argument("--spef", default=f"build/signoff/{TOP}/parasitics/{CORNER}.spef",
                        help="parasitics, or none for a netlist without wires")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--signoff", default=f"build/signoff/{TOP}/report.json")
    parser.add_argument("--idle", default="+test=idle", help="plusargs of the idle run")
    parser.add_argument("--virus", default="+test=virus", help="plusargs of the power-virus run")
    parser.add_argument("work", nargs="?", default="build/scripts/idle_power")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # Inputs
    design = json.load(open(args.design)) if os.path.isfile(args.design) else {}
    clocks = design.get("clocks") or [{}]
    if args.spef in ("", "none"):
        spef = write_no_wires(os.path.join(args.work, "no_wires.spef"), clocks[0].get("port", "clk"))
    elif os.path.isfile(args.spef):
        spef = args.spef
    else:
        spef = next(iter(sorted(glob.glob(os.path.join(os.path.dirname(args.spef), "*typ*.spef")))), args.spef)
    for what, path in (("netlist", args.netlist), ("parasitics", spef), ("SDC", args.sdc), ("design", args.design)):
        if not os.path.isfile(path):
            fail(f"{what} missing: {path}")
    period = f"+period_ns={clocks[0].get('period_ns', 8.333)}"

    # One run at a time in a work folder
    lock = open(os.path.join(args.work, "lock"), "w")
    fcntl.flock(lock, fcntl.LOCK_EX)

    # Simulate both runs side by side, one thread each
    binary, stamp, renamed = build(args.work, design, args.netlist)
    runs = {"virus": args.virus.split() + [period], "idle": args.idle.split() + [period]}
    folders = {name: run_folder(args.work, plusargs) for name, plusargs in runs.items()}
    unique = {folders[name]: runs[name] for name in runs}
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        futures = {folder: pool.submit(simulate, binary, stamp, plusargs, folder) for folder, plusargs in unique.items()}
        traces = {name: futures[folders[name]].result() for name in runs}
    broken = [f"the {name} run did not end with BENCH PASS, see {folders[name]}/run.log"
              for name in runs if not traces[name][1]]
    if broken:
        fail(*broken)

    # Power of each run
    figures = {}
    for name in runs:
        nets = net_activity(traces[name][0], renamed, os.path.join(folders[name], "nets.tcl"))
        figures[name] = power(folders[name], name, args.netlist, spef, args.sdc)
        if figures[name]["nets_found"] < nets:
            print(f"note: {nets - figures[name]['nets_found']} of the {nets} traced nets of the {name} run "
                  "are not in the netlist")
    failed = []
    print(f"{'run':<8}{'plusargs':<34}{'total mW':>10}{'macros mW':>11}{'cells mW':>10}{'annotated':>11}")
    for name, plusargs in runs.items():
        found = figures[name]
        print(f"{name:<8}{' '.join(plusargs):<34}{found['total'] * 1e3:>10.3f}{found['macros'] * 1e3:>11.3f}"
              f"{found['cells'] * 1e3:>10.3f}{found['annotated_pct']:>10.1f}%")
        if found["annotated_pct"] < ANNOTATED_PCT:
            failed.append(f"the {name} trace annotates {found['annotated_pct']:.1f}% of pins, under {ANNOTATED_PCT:g}%")
    print("standard-cell power by group, mW (idle / virus):",
          ", ".join(f"{group} {figures['idle']['groups'][group] * 1e3:.2f} / {figures['virus']['groups'][group] * 1e3:.2f}"
                    for group in ("clock", "register", "logic")))
    print("registers clocked above 24 MHz (idle / virus):",
          f"{figures['idle']['clocked'][0]} / {figures['virus']['clocked'][0]} of {figures['virus']['clocked'][1]}")
    reference = signoff_virus(args.signoff)
    if reference:
        print(f"{'signoff':<8}{'its workload':<34}{reference['total']:>10.3f}{reference['macros']:>11.3f}"
              f"{reference['cells']:>10.3f}  (from {args.signoff}, for comparison)")
    else:
        print(f"note: {args.signoff} holds no power figures yet, so sign-off's virus power is not compared")

    # Ratio
    ratio = 100.0 * figures["idle"]["cells"] / figures["virus"]["cells"] if figures["virus"]["cells"] > 0 else float("inf")
    verdict = "PASS" if ratio <= LIMIT_PCT else "FAIL"
    print(f"{verdict}  idle standard-cell power is {ratio:.2f}% of the power virus's (at most {LIMIT_PCT:g}%)")
    if verdict == "FAIL":
        failed.append("ratio")
    for reason in failed:
        if reason != "ratio":
            print(f"FAIL  {reason}")
    print(f"idle power: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
