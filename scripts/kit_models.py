"""Simulation models of the kit's cells and SRAM macros, for the project's own netlist and RTL checks."""
import os
import re

MACROS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist",
          "RM_IHPSG13_1P_512x16_c2_bm_bist"]


def kit():
    return os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")


def sram_models():
    """The macros' models, which take -DFUNCTIONAL, and the behavioural cores that they use."""
    folder = os.path.join(kit(), "sg13g2_sram", "verilog")
    return ([os.path.join(folder, f"{macro}.v") for macro in MACROS]
            + [os.path.join(folder, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
               os.path.join(folder, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")])


# Behaviour of each of the kit's primitives, named by the primitive's own ports
BEHAVIOUR = {
    "ihp_dff_r": "always @(posedge {clk} or posedge {r})\n"
                 "\t\tif ({r}) {q} <= 1'b0;\n"
                 "\t\telse {q} <= {d};",
    # Set wins, and a reset still held when set is released clears the flop
    "ihp_dff_sr_1": "wire {q}_reset = {r} & !{s};\n"
                    "\talways @(posedge {clk} or posedge {s} or posedge {q}_reset)\n"
                    "\t\tif ({s}) {q} <= 1'b1;\n"
                    "\t\telse if ({q}_reset) {q} <= 1'b0;\n"
                    "\t\telse {q} <= {d};",
    "ihp_latch": "always_latch\n"
                 "\t\tif ({clk}) {q} <= {d};",
    "ihp_latch_r": "always_latch\n"
                   "\t\tif ({r}) {q} <= 1'b0;\n"
                   "\t\telse if ({clk}) {q} <= {d};",
    "ihp_mux2": "assign {z} = {s} ? {b} : {a};",
    "ihp_mux4": "assign {z} = {s1} ? ({s0} ? {d} : {c}) : ({s0} ? {b} : {a});",
}


def cell_models(work):
    """The kit's standard-cell models, with every cell built on one of the kit's primitives rewritten as behaviour.

    The kit's flops and latches are primitives fed through the delayed_* nets
    of their timing checks. Verilator ignores the checks, so those nets would
    float, and even with the pins named directly the testbench fails on a
    netlist built from those primitives. Each such cell keeps the kit's ports
    and gates, and its primitive becomes the always block or assignment
    above, so no primitive file is needed. Nonblocking assignments keep a
    flop's new value from reaching a flop whose edge comes later in the same
    time step through the clock buffers.
    """
    folder = os.path.join(kit(), "sg13g2_stdcell", "verilog")
    primitives = {name: [port.strip() for port in ports.split(",")] for name, ports in re.findall(
        r"^primitive\s+(\w+)\s*\(([^)]*)\);", open(os.path.join(folder, "sg13g2_udp.v")).read(), re.M)}

    def rewrite(module):
        used = re.findall(r"^\s*(ihp_\w+)\s*\(", module[0], re.M)
        if not used:
            return module[0].replace("delayed_", "")
        unknown = [name for name in used if name not in BEHAVIOUR]
        if unknown:
            raise ValueError(f"no behaviour for the kit's primitive {unknown[0]}")
        text = re.sub(r"\n\s*specify\b.*?\bendspecify", "", module[0], flags=re.S)
        text = re.sub(r"\n\s*(reg notifier;|wire delayed_[^;]*;|// Timing)", "", text).replace("delayed_", "")
        held = []

        def behaviour(instance):
            ports = dict(zip(primitives[instance[2]], [word.strip() for word in instance[3].split(",")]))
            if "always" in BEHAVIOUR[instance[2]]:
                held.append(ports["q"])
            return instance[1] + BEHAVIOUR[instance[2]].format(**ports)

        text = re.sub(r"^(\s*)(ihp_\w+)\s*\(([^;]*)\);", behaviour, text, flags=re.M)
        for name in held:
            text = re.sub(r"(\bwire\b[^;]*?)\b" + name + r"\b\s*,?\s*", r"\1", text, count=1)
            text = re.sub(r"\bwire\s*,?\s*;", "", text)
            text = re.sub(r",\s*;", ";", text)
            text = text.replace("// Function", f"// Function\n\treg {name};", 1)
        return text

    text = re.sub(r"^module\b.*?^endmodule", rewrite, open(os.path.join(folder, "sg13g2_stdcell.v")).read(),
                  flags=re.M | re.S)
    cells = os.path.join(work, "sg13g2_stdcell_behavioural.v")
    if not os.path.isfile(cells) or open(cells).read() != text:
        with open(cells, "w") as out:
            out.write(text)
    return [cells]


def netlist_for_verilator(path, work):
    """The netlist, or a copy in the work folder in which wires named like an instance are renamed, and those wires.

    OpenDB lets a buffer and the net that it drives share a name, which
    Verilog does not allow and Verilator refuses. Renaming the wire keeps
    every instance and pin name, so a trace still matches the netlist.
    """
    text = open(path).read()
    header = re.compile(r"^(\s*[A-Za-z_][\w$]*\s+)(\\\S+\s|[A-Za-z_][\w$]*)(\s*\()", re.M)
    instances = {match.group(2).strip() for match in header.finditer(text)}
    wires = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;", text, re.M))
    clashes = sorted(instances & wires)
    if not clashes:
        return path, []
    protected = []

    def protect(match):
        protected.append(match.group(2))
        return f"{match.group(1)}\0{len(protected) - 1}\0{match.group(3)}"

    text = header.sub(lambda match: protect(match) if match.group(2).strip() in clashes else match.group(0), text)
    plain = [name for name in clashes if not name.startswith("\\")]
    escaped = [name for name in clashes if name.startswith("\\")]
    if plain:
        pattern = re.compile(r"(?<![\w$\\])(" + "|".join(map(re.escape, plain)) + r")(?![\w$])")
        text = pattern.sub(lambda match: match.group(1) + "_net", text)
    for name in escaped:
        text = re.sub(re.escape(name) + r"(?=\s)", name + "_net", text)
    text = re.sub(r"\0(\d+)\0", lambda match: protected[int(match.group(1))], text)
    copy = os.path.join(work, "netlist_for_verilator.v")
    with open(copy, "w") as out:
        out.write(text)
    return copy, clashes
