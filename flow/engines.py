"""Cells of each ramp engine and its table wrapper, found in the flat netlist."""
import re
import sys

ENGINE_NAME = re.compile(r"^g_ramp\\?\[(\d+)\\?\]\.u_ramp\.")
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|s?dl|s?lgcp|slgcp)")
OTHER = 1 << 30


def engine_of(inst):
    match = ENGINE_NAME.match(inst.getName())
    return int(match.group(1)) if match else None


def members(block, ramp_tables):
    """Map each engine index to its instances.

    Registers keep their hierarchical names through synthesis, gates do not.
    A gate belongs to an engine when every register, macro pin and port that
    its output reaches through other gates belongs to that engine alone.
    """
    table_engine = {inst.getName(): index for index, inst in ramp_tables.items()}
    owner_bits = {}

    def sink_bits(inst):
        if inst.getMaster().isBlock():
            index = table_engine.get(inst.getName())
            return OTHER if index is None else 1 << index
        if SEQUENTIAL.match(inst.getMaster().getName()):
            index = engine_of(inst)
            return OTHER if index is None else 1 << index
        return None

    def loads(inst):
        for iterm in inst.getITerms():
            if not iterm.isOutputSignal() or iterm.getNet() is None:
                continue
            net = iterm.getNet()
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            if net.getBTerms():
                yield None
            for other in net.getITerms():
                if other.isInputSignal() and other.getInst() is not inst:
                    yield other.getInst()

    def bits_of(start):
        # Iterative depth-first walk, since gate chains can be long
        stack = [(start, iter(loads(start)), 0)]
        while stack:
            inst, pending, bits = stack.pop()
            for load in pending:
                if load is None:
                    bits |= OTHER
                    continue
                sink = sink_bits(load)
                if sink is not None:
                    bits |= sink
                elif load.getName() in owner_bits:
                    bits |= owner_bits[load.getName()]
                else:
                    stack.append((inst, pending, bits))
                    stack.append((load, iter(loads(load)), 0))
                    break
            else:
                owner_bits[inst.getName()] = bits
                if stack:
                    parent, parent_pending, parent_bits = stack.pop()
                    stack.append((parent, parent_pending, parent_bits | bits))
        return owner_bits[start.getName()]

    found = {index: [] for index in ramp_tables}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if SEQUENTIAL.match(master.getName()):
            index = engine_of(inst)
        else:
            bits = owner_bits.get(inst.getName())
            if bits is None:
                bits = bits_of(inst)
            single = [index for index in ramp_tables if bits == 1 << index]
            index = single[0] if single else None
        if index is not None:
            if index not in found:
                sys.exit(f"engines: {inst.getName()} names engine {index}, which has no table")
            found[index].append(inst)
    return found
