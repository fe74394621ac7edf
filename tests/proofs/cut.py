#!/usr/bin/env python3
"""Cut points at the reciprocal's first stage, for its operand-register proof.

usage: cut.py lanes|operand IN OUT [free]

Every place where the first stage takes its valid bit, its clock enable, the quad, the half and the two pixels'
operands is made to read one of five named wires (cut_valid, cut_quad, cut_half, cut_lower, cut_upper), defined
from the select of the lanes (lanes: the reciprocal before the operand register) or from the operand register
(operand). On the operand side the wires give zero while the register holds no valid operand; the first stage
reads its inputs only when it is enabled, which a separate step of the proof checks. Input that does not match
stops the proof.
With free, the five wires are inputs of the reciprocal instead, and the logic that drove them is left unread.
"""
import sys

SITES = {
    "lanes": [
        ("      stage1_valid <= any_hit;", "      stage1_valid <= cut_valid;"),
        ("assign clk_stage1 = (any_hit) | (scan_en);", "assign clk_stage1 = (cut_valid) | (scan_en);"),
        ("    stage1_quad <= selected[BRES_QUAD +: 5];", "    stage1_quad <= cut_quad;"),
        ("    stage1_half <= selected[BRES_HALF];", "    stage1_half <= cut_half;"),
        ("    .operand    (selected[BRES_VALUE +: 32]),", "    .operand    (cut_lower),"),
        ("    .operand    (selected[BRES_VALUE+32 +: 32]),", "    .operand    (cut_upper),"),
    ],
    "operand": [
        ("      stage1_valid <= operand_valid;", "      stage1_valid <= cut_valid;"),
        ("assign clk_stage1 = (operand_valid) | (scan_en);", "assign clk_stage1 = (cut_valid) | (scan_en);"),
        ("    stage1_quad <= operand_quad;", "    stage1_quad <= cut_quad;"),
        ("    stage1_half <= operand_half;", "    stage1_half <= cut_half;"),
        ("    .operand    (operand_value[31:0]),", "    .operand    (cut_lower),"),
        ("    .operand    (operand_value[63:32]),", "    .operand    (cut_upper),"),
    ],
}
WIRES = {
    "lanes": """  logic        cut_valid;
  logic [4:0]  cut_quad;
  logic        cut_half;
  logic [31:0] cut_lower;
  logic [31:0] cut_upper;
  assign cut_valid = any_hit;
  assign cut_quad = selected[BRES_QUAD +: 5];
  assign cut_half = selected[BRES_HALF];
  assign cut_lower = selected[BRES_VALUE +: 32];
  assign cut_upper = selected[BRES_VALUE+32 +: 32];

""",
    "operand": """  logic        cut_valid;
  logic [4:0]  cut_quad;
  logic        cut_half;
  logic [31:0] cut_lower;
  logic [31:0] cut_upper;
  assign cut_valid = operand_valid;
  assign cut_quad = operand_valid ? operand_quad : 5'd0;
  assign cut_half = operand_valid ? operand_half : 1'b0;
  assign cut_lower = operand_valid ? operand_value[31:0] : 32'd0;
  assign cut_upper = operand_valid ? operand_value[63:32] : 32'd0;

""",
}
ANCHOR = "  // stage valids\n"
HEADER = "module lisr_reciprocal (\n"
PORTS = """  input  logic        cut_valid,
  input  logic [4:0]  cut_quad,
  input  logic        cut_half,
  input  logic [31:0] cut_lower,
  input  logic [31:0] cut_upper,
"""


def main():
    side, source, sink = sys.argv[1:4]
    free = sys.argv[4:] == ["free"]
    with open(source) as handle:
        text = handle.read()
    for old, new in SITES[side]:
        if text.count(old) != 1:
            sys.exit(f"PROOF FAIL: '{old.strip()}' found {text.count(old)} times in {source}, expected once")
        text = text.replace(old, new)
    if text.count(ANCHOR) != 1:
        sys.exit(f"PROOF FAIL: no single stage-valids comment in {source}")
    if free:
        if text.count(HEADER) != 1:
            sys.exit(f"PROOF FAIL: no single module header in {source}")
        text = text.replace(HEADER, HEADER + PORTS)
    else:
        text = text.replace(ANCHOR, WIRES[side] + ANCHOR)
    with open(sink, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
