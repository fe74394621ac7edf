#!/usr/bin/env python3
"""SLVT share of the standard cells, over the top and every placement of the partition."""
import argparse
import collections
import pathlib
import re
import subprocess
import sys
import tempfile

# slvt limit of the specification, in percent of the cells
LIMIT = 28.0

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R)$")

# fill, decap and tap cells have no function, so they are left out of the count as in the sign-off figure placed_cells
PHYSICAL = re.compile(r"^(FILLER\w*|DECAPx\d+|TAPCELL\w*)$")

TOKEN = re.compile(r"\\\S+|\w+|\S")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter",
            "localparam", "defparam", "specify", "integer"}


class Unreadable(Exception):
    pass


def netlist_masters(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", path.read_text(), flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    current = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if current is None:
            if token != "module":
                raise Unreadable(f"{path}: '{token}' outside a module")
            current = tokens[index + 1].lstrip("\\")
            modules[current] = collections.Counter()
            index = tokens.index(";", index) + 1
            continue
        if token == "endmodule":
            current = None
            index += 1
            continue
        if token in KEYWORDS:
            index = tokens.index(";", index) + 1
            continue
        if not re.match(r"^\\?\w", token):
            raise Unreadable(f"{path}: unexpected '{token}' in module {current}")

        # cell instance, with parameters skipped
        position = index + 1
        if tokens[position] == "#":
            depth = 0
            while True:
                position += 1
                depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                if depth == 0:
                    break
            position += 1
        if tokens[position + 1] != "(":
            raise Unreadable(f"{path}: instance of {token} in module {current} is not followed by its pins")
        modules[current][token.lstrip("\\")] += 1
        index = tokens.index(";", position) + 1
    if current is not None:
        raise Unreadable(f"{path}: module {current} has no endmodule")
    return modules


def flatten(modules, name, keep):
    counts = collections.Counter()
    for master, count in modules[name].items():
        if master in modules and master not in keep:
            for leaf, leaf_count in flatten(modules, master, keep).items():
                counts[leaf] += count * leaf_count
        else:
            counts[master] += count
    return counts


def database_masters(path, timeout):
    script = (f"read_db {{{path}}}\n"
              "foreach inst [[ord::get_db_block] getInsts] { puts \"MASTER [[$inst getMaster] getName]\" }\n")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as handle:
        handle.write(script)
        handle.flush()
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", handle.name],
                                capture_output=True, text=True, timeout=timeout)
    if result.returncode != 0 or re.search(r"^\[?ERROR", result.stdout + result.stderr, re.M):
        raise Unreadable(f"{path}: openroad failed\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return collections.Counter(re.findall(r"^MASTER (\S+)$", result.stdout, re.M))


def level_masters(path, design, partition, timeout):
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    if path.suffix == ".odb":
        return database_masters(path, timeout)
    modules = netlist_masters(path)
    if design not in modules:
        raise Unreadable(f"{path}: no module {design}")
    return flatten(modules, design, {partition})


def classify(masters, macros, partition):
    level = {"flavours": collections.Counter(), "physical": collections.Counter(), "macros": collections.Counter(),
             "partitions": 0, "unknown": collections.Counter()}
    for master, count in masters.items():
        kit = KIT_CELL.match(master)
        if master == partition:
            level["partitions"] += count
        elif master in macros:
            level["macros"][master] += count
        elif kit and PHYSICAL.match(kit.group(1)):
            level["physical"][kit.group(1)] += count
        elif kit:
            level["flavours"][FLAVOURS[kit.group(2)]] += count
        else:
            level["unknown"][master] += count
    return level


def share(flavours):
    cells = sum(flavours.values())
    return cells, (100.0 * flavours["SLVT"] / cells if cells else None)


def report(name, flavours):
    cells, slvt = share(flavours)
    figure = f"{slvt:5.1f}%" if slvt is not None else "  n/a"
    print(f"{name:34} {cells:8,d} {flavours['SLVT']:8,d} {flavours['LVT']:8,d} {flavours['RVT']:8,d}   {figure}")
    return cells, slvt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", help="the top's final netlist or database")
    parser.add_argument("--partition", help="the partition's final netlist or database")
    parser.add_argument("--top-design", default="lisr_top")
    parser.add_argument("--partition-design", default="lisr_bank")
    parser.add_argument("--macro", action="append", default=None, help="a macro master, not a standard cell")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    macros = set(args.macro or ["fakeram_256x64"])
    if not args.top and not args.partition:
        parser.error("give --top, --partition or both")

    failures = []
    levels = {}
    try:
        for name, path, design in (("partition", args.partition, args.partition_design),
                                   ("top", args.top, args.top_design)):
            if path:
                masters = level_masters(pathlib.Path(path), design, args.partition_design, args.timeout)
                levels[name] = classify(masters, macros, args.partition_design)
    except (Unreadable, OSError, ValueError, IndexError, subprocess.TimeoutExpired) as error:
        print(f"FAIL cannot read: {error}")
        print("VT SHARE FAIL")
        return 1

    # unclassified cells
    for name, level in levels.items():
        for master, count in sorted(level["unknown"].items()):
            failures.append(f"{name}: {master} ({count:,d}) is neither an SLVT, LVT or RVT kit cell nor a known macro")
    if "partition" in levels and levels["partition"]["partitions"]:
        failures.append(f"partition: holds {args.partition_design} itself")
    if "top" in levels:
        copies = levels["top"]["partitions"]
        if copies == 0:
            failures.append(f"top: no instance of {args.partition_design}")
        elif "partition" not in levels:
            failures.append(f"top: holds {copies} x {args.partition_design}, whose netlist was not given (--partition)")

    print(f"{'level':34} {'cells':>8} {'SLVT':>8} {'LVT':>8} {'RVT':>8}   SLVT share")
    if "partition" in levels:
        cells, slvt = report(args.partition_design, levels["partition"]["flavours"])
    if "top" in levels:
        cells, slvt = report(f"{args.top_design} own cells", levels["top"]["flavours"])
    if len(levels) == 2:
        copies = levels["top"]["partitions"]
        combined = collections.Counter(levels["top"]["flavours"])
        for flavour, count in levels["partition"]["flavours"].items():
            combined[flavour] += copies * count
        cells, slvt = report(f"top and {copies} x {args.partition_design}", combined)

    for name, level in levels.items():
        left_out = ", ".join(f"{master} {count:,d}" for master, count in sorted(level["physical"].items())) or "none"
        macro = ", ".join(f"{master} {count:,d}" for master, count in sorted(level["macros"].items())) or "none"
        print(f"{name}: left out, fill, decap and tap: {left_out}; macros: {macro}")

    if cells == 0:
        failures.append("no standard cells found")
    elif slvt > LIMIT:
        failures.append(f"SLVT share {slvt:.1f}% is above {LIMIT:g}%")
    for failure in failures:
        print(f"FAIL {failure}")
    print("VT SHARE FAIL" if failures else "VT SHARE PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
