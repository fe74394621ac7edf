#!/usr/bin/env python3
"""Proof model of the clock gates: each gate becomes the enable of the registers behind it.

usage: ungate.py IN_DIR OUT_DIR FILE...

The kit's gate holds ENA | SE in a latch that is open while the clock is low and ands it with the clock, so a
register behind it takes its input at a rising edge exactly when ENA | SE was 1 before that edge. Every
`lisr_clock_gate` instance becomes `assign G = ENA | SE`, every `always_ff @(posedge G)` becomes
`always_ff @(posedge clk) if (G)`, and the reciprocal's pixel, whose stage clocks are ports, gets a `clk` port.
Anything that this does not recognise stops the proof: a clock gate left, or a register on a clock other than
clk.
"""
import re
import sys

GATE = re.compile(
    r"lisr_clock_gate\s+(\w+)\s*\(\s*"
    r"\.clk\s*\(\s*clk\s*\)\s*,\s*"
    r"\.enable\s*\(\s*((?:[^()]|\([^()]*\))+?)\s*\)\s*,\s*"
    r"\.test_enable\s*\(\s*([^()]+?)\s*\)\s*,\s*"
    r"\.gated_clk\s*\(\s*(\w+)\s*\)\s*\)\s*;")
PIXEL_CLOCKS = ("clk_stage1", "clk_stage2", "clk_stage3")


def ungate(name, text):
    gated = []

    def gate(match):
        gated.append(match.group(4))
        return f"assign {match.group(4)} = ({match.group(2)}) | ({match.group(3)});"

    text = GATE.sub(gate, text)
    if name == "lisr_recip_pixel.sv":
        gated += PIXEL_CLOCKS
        text, count = re.subn(r"module lisr_recip_pixel \(\n", "module lisr_recip_pixel (\n  input  logic clk,\n", text)
        if count != 1:
            sys.exit(f"PROOF FAIL: no pixel module header in {name}")
    if name == "lisr_reciprocal.sv":
        text, count = re.subn(r"(lisr_recip_pixel u_\w+ \(\n)", r"\1    .clk        (clk),\n", text)
        if count != 2:
            sys.exit(f"PROOF FAIL: {count} pixel instances in {name}, expected 2")
    for clock in gated:
        text = re.sub(rf"always_ff @\(posedge {clock}\) begin", f"always_ff @(posedge clk) if ({clock}) begin", text)
    if "lisr_clock_gate" in text.replace("module lisr_clock_gate", ""):
        sys.exit(f"PROOF FAIL: a clock gate in {name} was not recognised")
    for clock in re.findall(r"posedge\s+(\w+)", text):
        if clock != "clk":
            sys.exit(f"PROOF FAIL: a register in {name} is on {clock}")
    return text


def main():
    in_dir, out_dir, files = sys.argv[1], sys.argv[2], sys.argv[3:]
    for name in files:
        with open(f"{in_dir}/{name}") as source:
            text = source.read()
        with open(f"{out_dir}/{name}", "w") as sink:
            sink.write(ungate(name, text))


if __name__ == "__main__":
    main()
