#!/usr/bin/env python3
"""Flat timing of the top with every partition's netlist and parasitics, in sta, at each mode and corner."""
import argparse
import pathlib
import re
import subprocess
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF")


def libraries(top_out, mode, corner):
    script = top_out / "timing" / mode / corner / "sta.tcl"
    text = script.read_text()
    found = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not found:
        raise SystemExit(f"no library list in {script}")
    names = re.findall(r'"([^"]+)"', found.group(1))
    return [name for name in names if "lisr_bank" not in pathlib.Path(name).name]


def session(args, mode, corner, folder):
    top_out = pathlib.Path(args.top_out)
    bank_out = pathlib.Path(args.bank_out)
    files = {
        "top netlist": top_out / "layout" / "final.v",
        "partition netlist": bank_out / "layout" / "final.v",
        "top parasitics": top_out / "parasitics" / f"{corner}.spef",
        "partition parasitics": bank_out / "parasitics" / f"{corner}.spef",
        "constraints": pathlib.Path(f"constraints/lisr_top.{mode}.sdc"),
    }
    for label, path in files.items():
        if not path.is_file():
            raise SystemExit(f"missing {label}: {path}")
    lines = ["suppress_message STA 1212"]
    lines += [f"read_liberty {{{lib}}}" for lib in libraries(top_out, mode, corner)]
    lines += [
        f"read_verilog {{{files['partition netlist']}}}",
        f"read_verilog {{{files['top netlist']}}}",
        "link_design lisr_top",
        f"read_spef {{{files['top parasitics']}}}",
        "foreach bank [get_cells -filter {ref_name == lisr_bank} *] {",
        f"  read_spef -path [get_full_name $bank] {{{files['partition parasitics']}}}",
        "}",
        "set ::clock_tree_built 1",
        "source /opt/signoff/sdc.tcl",
        f"read_sdc {{{files['constraints']}}}",
        "set_propagated_clock [all_clocks]",
        "report_parasitic_annotation",
        "foreach side {max min} {",
        "  puts \"FLAT $side [format %.1f [sta::worst_slack_cmd $side]]\"",
        "  puts \"FLAT ${side}_tns [format %.1f [sta::total_negative_slack_cmd $side]]\"",
        "}",
        "report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1",
        "report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1",
        "report_clock_latency -clock clk",
    ]
    script = folder / f"{mode}_{corner}.tcl"
    script.write_text("\n".join(lines) + "\n")
    log = folder / f"{mode}_{corner}.log"
    with log.open("w") as sink:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)],
                                stdout=sink, stderr=subprocess.STDOUT, timeout=args.timeout)
    text = log.read_text()
    if result.returncode != 0 or re.search(r"^Error", text, re.M):
        raise SystemExit(f"sta failed in {log}")
    slack = dict(re.findall(r"^FLAT (\w+) (\S+)$", text, re.M))
    for key in ("max", "min", "max_tns", "min_tns"):
        if key not in slack:
            raise SystemExit(f"no {key} slack in {log}")
    unannotated = re.search(r"Found (\d+) unannotated drivers", text)
    return {key: float(value) for key, value in slack.items()}, int(unannotated.group(1)) if unannotated else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-out", default="build/signoff/lisr_top")
    parser.add_argument("--bank-out", default="build/signoff/lisr_bank")
    parser.add_argument("--out", default="build/flat")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    failed = False
    for mode in MODES:
        for corner in CORNERS:
            slack, unannotated = session(args, mode, corner, folder)
            verdict = "PASS" if slack["max"] >= 0 and slack["min"] >= 0 and unannotated == 0 else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{mode:5} {corner}  setup {slack['max']:8.1f} ps (TNS {slack['max_tns']:.1f})  "
                  f"hold {slack['min']:8.1f} ps (TNS {slack['min_tns']:.1f})  unannotated drivers {unannotated}  {verdict}")
    print("FLAT TIMING FAIL" if failed else "FLAT TIMING PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
