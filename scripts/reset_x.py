#!/usr/bin/env python3
"""Four-state check that no control output of the kenitra_bpc RTL is unknown after each reset.

Usage: reset_x.py [--design design.json] [--swap MODULE_FILE ...] [WORK_DIR]

--swap puts a file in place of the RTL file of the same name, for the fault test.
"""
import argparse
import json
import os
import re
import subprocess
import sys

import kit_models

HERE = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    print(f"FAIL  {message}")
    print("reset X check: FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--swap", action="append", default=[])
    parser.add_argument("work", nargs="?", default="build/scripts/reset_x")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # Sources
    design = json.load(open(args.design))
    files = list(design.get("files") or [])
    if not files:
        fail(f"{args.design} lists no RTL files")
    for swap in args.swap:
        names = [path for path in files if os.path.basename(path) == os.path.basename(swap)]
        if not names:
            fail(f"{swap} replaces no RTL file")
        files[files.index(names[0])] = swap
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        fail(f"RTL files missing: {' '.join(missing)}")
    includes = [f"-I{folder}" for folder in design.get("inc") or []]
    defines = [f"-D{name}" for name in design.get("defines") or []]

    # Compile
    # The kit's models carry specify paths that Icarus can't take, which it
    # reports and skips; they are left out of the error list below.
    image = os.path.join(args.work, "reset_x.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", *defines, *includes, "-s", "reset_x_tb", "-o", image,
               os.path.join(HERE, "reset_x_tb.sv"), *files,
               *kit_models.cell_models(args.work), *kit_models.sram_models()]
    compile_run = subprocess.run(command, capture_output=True, text=True)
    messages = (compile_run.stdout + compile_run.stderr).splitlines()
    open(os.path.join(args.work, "compile.log"), "w").write("\n".join([" ".join(command)] + messages) + "\n")
    if compile_run.returncode != 0:
        errors = [line for line in dict.fromkeys(messages)
                  if re.match(r"^\S+:\d+: (error|sorry)", line)
                  and "ifnone with an edge-sensitive path" not in line and "not fully supported" not in line]
        print("Icarus could not compile the RTL:")
        for line in errors[:40] or messages[-20:]:
            print(f"  {line}")
        fail(f"Icarus compile failed, see {args.work}/compile.log")

    # Simulate
    run = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=1800)
    output = run.stdout + run.stderr
    open(os.path.join(args.work, "run.log"), "w").write(output)
    unknown = [line for line in output.splitlines() if line.startswith("UNKNOWN ")]
    for line in output.splitlines():
        if line.startswith("OUTPUTS "):
            print(f"final values: {line[len('OUTPUTS '):]}")
    for line in unknown:
        print(f"FAIL  {line[len('UNKNOWN '):]}")
    if "RESET X PASS" in output and not unknown:
        print("PASS  link_rx_ready, link_tx_valid, link_tx_last, tdo and dac0_data to dac3_data known "
              "during and after every reset")
        print("reset X check: PASS")
        return
    if not unknown:
        fail(f"simulation did not finish, see {args.work}/run.log")
    print(f"reset X check: FAIL ({len(unknown)} unknown outputs)")
    sys.exit(1)


if __name__ == "__main__":
    main()
