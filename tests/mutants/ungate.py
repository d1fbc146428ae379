#!/usr/bin/env python3
# Single-clock copy of an RTL file for proofs
#
# Writes a copy of one RTL file in which every register behind a
# biu_clock_gate is a register on the gate's own clock with the gate's
# enable, which is what the gate does at the RTL while test_enable is low:
# the cell's latch holds the enable of the cycle before each rising edge.
# A proof that reads the copy must assume scan_en low.
#
#   always_ff @(posedge row_clk[e]) begin
# becomes
#   always_ff @(posedge clk) if ((push && write_pointer[e]) || reset) begin
#
# A gate's index variables (row_clk[b][e] in a generate loop) are replaced
# by the indices that each register names. The script fails, and writes
# nothing, if a gate has no register, if a register names a gated clock
# with no gate, if a gate's test enable is not scan_en, or if any
# "posedge" is left that is not the gates' own clock.
#
# Usage: ungate.py <in.sv> <out.sv>

import re
import sys


def fail(message):
    print(f"ungate: FAIL: {message}")
    sys.exit(1)


def port_value(text, start, port):
    """The balanced text inside .port ( ... ) at or after start."""
    match = re.compile(r"\." + port + r"\s*\(").search(text, start)
    if not match:
        return None, start
    depth = 1
    pos = match.end()
    while depth and pos < len(text):
        if text[pos] == "(":
            depth += 1
        elif text[pos] == ")":
            depth -= 1
        pos += 1
    if depth:
        return None, start
    return text[match.end():pos - 1].strip(), pos


def split_clock(name):
    """row_clk[b][e] -> ('row_clk', ['b', 'e'])"""
    match = re.fullmatch(r"(\w+)((?:\s*\[[^\]]+\])*)", name.strip())
    if not match:
        return None, None
    return match.group(1), [i.strip() for i in re.findall(r"\[([^\]]+)\]", match.group(2))]


def main():
    if len(sys.argv) != 3:
        fail("usage: ungate.py <in.sv> <out.sv>")
    source, target = sys.argv[1], sys.argv[2]
    try:
        text = open(source).read()
    except OSError as error:
        fail(f"cannot read {source}: {error}")

    # Find every gate and its ports
    gates = {}
    for match in re.finditer(r"\bbiu_clock_gate\s+(\w+)\s*\(", text):
        clock, pos = port_value(text, match.end() - 1, "clk")
        enable, pos = port_value(text, pos, "enable")
        test, pos = port_value(text, pos, "test_enable")
        gated, pos = port_value(text, pos, "gated_clk")
        if None in (clock, enable, test, gated):
            fail(f"{source}: gate {match.group(1)} has a port this script cannot read")
        if test != "scan_en":
            fail(f"{source}: gate {match.group(1)} has test_enable {test}, not scan_en")
        base, indices = split_clock(gated)
        if base is None or base in gates:
            fail(f"{source}: gate {match.group(1)} drives {gated}, which this script cannot tell apart")
        gates[base] = {"clock": clock, "enable": enable, "indices": indices, "used": 0}

    # Rewrite each register behind a gate
    def rewrite(match):
        base, indices = split_clock(match.group(2))
        if base not in gates:
            return match.group(0)
        gate = gates[base]
        if len(indices) != len(gate["indices"]):
            fail(f"{source}: posedge {match.group(2)} does not match its gate's {base}{gate['indices']}")
        enable = gate["enable"]
        for variable, index in zip(gate["indices"], indices):
            enable = re.sub(r"\b" + re.escape(variable) + r"\b", index, enable)
        gate["used"] += 1
        return f"{match.group(1)}always_ff @(posedge {gate['clock']}) if ({enable}) begin"

    out = re.sub(r"^(\s*)always_ff\s*@\(\s*posedge\s+([^)]+?)\s*\)\s*begin\s*$", rewrite, text, flags=re.M)

    for base, gate in gates.items():
        if gate["used"] == 0:
            fail(f"{source}: gate of {base} has no register")
    clocks = {gate["clock"] for gate in gates.values()} or {"clk"}
    for match in re.finditer(r"posedge\s+([^)\s]+)", out):
        if match.group(1) not in clocks:
            fail(f"{source}: posedge {match.group(1)} is left, which is not a gate's clock")

    with open(target, "w") as handle:
        handle.write(out)
    used = sum(gate["used"] for gate in gates.values())
    print(f"ungate: {source}: {len(gates)} gates, {used} registers moved onto their enables")


if __name__ == "__main__":
    main()
