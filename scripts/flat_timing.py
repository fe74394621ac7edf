#!/usr/bin/env python3
"""Flat timing of the top with every partition's netlist and parasitics, in sta, at each mode and corner."""
import argparse
import collections
import pathlib
import re
import subprocess
import sys

from vt_share import Unreadable, level_masters

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
TOP = "lisr_top"
PARTITION = "lisr_bank"

# core clock targets of the specification, in ps
CORE_CLOCK = "clk"
INSERTION_LIMIT = 595.0
SKEW_LIMIT = 100.0

SEQUENTIAL = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)\w*_ASAP7_75t_(SL|L|R)$")
MACRO_CLOCKS = {"fakeram_256x64": "clk"}

CLOCK_TAG = re.compile(r"^\d+ \S+ [\^v](min|max) (\S+) ([\^v]) \(clock (prop|ideal)\)")

# clock arrival at every register and sram clock pin
# a sink is timed at the edge that its cell's clock-to-output arc starts from, so the other edge of the clock is left out
SINKS = r"""
proc active_transition {pin} {
  set port [$pin liberty_port]
  if {$port eq "NULL"} { return none }
  set cell [[$port cell] liberty_cell]
  set key "[$cell name]/[$port name]"
  if {![info exists ::active($key)]} {
    set ::active($key) none
    foreach arc_set [$cell timing_arc_sets] {
      if {[$arc_set from] ne $port || [$arc_set role] ni {"Reg Clk to Q" "Latch En to Q"}} continue
      set ::active($key) [[lindex [$arc_set timing_arcs] 0] from_edge_name]
    }
  }
  return $::active($key)
}

set sink_file [open {%(file)s} w]
foreach clock [all_clocks] {
  puts $sink_file "CLOCK [get_name $clock] [$clock period] [$clock waveform]"
}
foreach bank [get_cells -quiet -filter {ref_name == %(partition)s} *] {
  puts $sink_file "PARTITION [get_full_name $bank]"
}

set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
# sram clock pins by name, in case a macro's liberty gives it no register
foreach {master clock_pin} {%(macros)s} {
  foreach macro [get_cells -quiet -hierarchical -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $macro] {
      if {[$pin port_name] eq $clock_pin} { dict set sinks [get_full_name $pin] $pin }
    }
  }
}

dict for {name pin} $sinks {
  set transition [active_transition $pin]
  puts $sink_file "SINK $name $transition [get_property [$pin instance] ref_name]"
  if {$transition eq "none"} continue
  foreach side {max min} {
    set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      puts $sink_file "PATH $name [$path arrival] [$path tag]"
    }
    $paths finish
  }
}
puts $sink_file "END [dict size $sinks]"
close $sink_file
"""


# drivers without parasitics, each with the number of loads that it drives
# a driver whose net reaches no load has no wire, so the extraction writes no net for it and the timer lists it
ANNOTATION = r"""
proc driven_loads {pin} {
  set count 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} { incr count }
  }
  $pins finish
  return $count
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set kind unannotated
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ partially} $line]} { set kind partial }
  if {![regexp {^ (\S+)$} $line -> name]} {
    puts $line
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    puts "ANNOTATION $kind $name unknown"
  } else {
    puts "ANNOTATION $kind $name [driven_loads $pin] [expr {[$pin is_top_level_port] ? "port" : "cell"}]"
  }
}
"""


# scan enable at the flops
# a clock gate whose SE pin is held at 1 passes no rising edge in this timer, so the shift constraints, which hold
# scan_en at 1 on its port, would leave every register behind a gate without a clock
# the case analysis is moved to the registers' SE pins as the constraints set it, so that the port budgets' mean clock
# arrival counts the gated registers too, and the gates' SE pins are timed from scan_en
SCAN_ENABLE = r"""
proc move_scan_enable {port} {
  set held {}
  set not_held 0
  foreach cell [all_registers -cells] {
    foreach pin [get_pins -of_objects $cell] {
      if {[$pin port_name] ne "SE"} continue
      if {[sta::pin_sim_logic_value $pin] eq "1"} { lappend held $pin } else { incr not_held }
    }
  }
  set gates {}
  foreach cell [get_cells -hierarchical -quiet -filter {ref_name =~ ICG*} *] {
    foreach pin [get_pins -of_objects $cell] {
      if {[$pin port_name] eq "SE" && [sta::pin_sim_logic_value $pin] eq "1"} { lappend gates $pin }
    }
  }
  sta::unset_case_analysis_cmd $port
  foreach pin $held { sta::original_case_analysis_cmd $pin 1 }
  set still 0
  foreach pin $gates {
    if {[sta::pin_sim_logic_value $pin] eq "1"} { incr still }
  }
  lappend ::scan_enable "[llength $held] $not_held [llength $gates] $still"
}
set ::scan_enable {}
rename ::sta::set_case_analysis_cmd ::sta::original_case_analysis_cmd
proc ::sta::set_case_analysis_cmd {pin value} {
  original_case_analysis_cmd $pin $value
  if {[$pin is_top_level_port] && [get_full_name $pin] eq "scan_en" && $value in {1 one}} { move_scan_enable $pin }
}
"""

# unclocked registers and unconstrained endpoints
# check_setup counts a register behind a gate that passes only the falling edge as clocked, so the sink list also
# checks the arrival at each register's active edge
CHECKS = r"""
with_output_to_variable setup { check_setup -verbose -no_clock -unconstrained_endpoints }
foreach line [split $setup "\n"] { puts "CHECK $line" }
puts "CHECK_END"
"""
CHECK_HEAD = re.compile(r"^Warning: There (?:is|are) (\d+) (unclocked register/latch pins?|unconstrained endpoints?)\.$")
CHECK_KINDS = {"unclocked": ("register clock pin without a clock", "register clock pins without a clock"),
               "unconstrained": ("unconstrained endpoint", "unconstrained endpoints")}
EXAMPLES = 5


class Failure(Exception):
    pass


def libraries(out, mode, corner):
    script = out / "timing" / mode / corner / "sta.tcl"
    if not script.is_file():
        raise Failure(f"missing sign-off timing script: {script}")
    text = script.read_text()
    found = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not found:
        raise Failure(f"no library list in {script}")
    names = re.findall(r'"([^"]+)"', found.group(1))
    return [name for name in names if PARTITION not in pathlib.Path(name).name]


def session(args, mode, corner, folder):
    top_out = pathlib.Path(args.top_out)
    bank_out = pathlib.Path(args.bank_out)
    flat = args.level == "top"
    files = {"partition netlist": bank_out / "layout" / "final.v",
             "partition parasitics": bank_out / "parasitics" / f"{corner}.spef"}
    if flat:
        files["top netlist"] = top_out / "layout" / "final.v"
        files["top parasitics"] = top_out / "parasitics" / f"{corner}.spef"
    files["constraints"] = pathlib.Path(args.constraints) / f"{TOP if flat else PARTITION}.{mode}.sdc"
    for label, path in files.items():
        if not path.is_file():
            raise Failure(f"missing {label}: {path}")
    library_source = pathlib.Path(args.libraries_from) if args.libraries_from else top_out if flat else bank_out

    # suppress_msg is the standalone timer's name for suppress_message
    lines = ["suppress_msg 1212"]
    lines += [f"read_liberty {{{lib}}}" for lib in libraries(library_source, mode, corner)]
    lines.append(f"read_verilog {{{files['partition netlist']}}}")
    if flat:
        lines += [
            f"read_verilog {{{files['top netlist']}}}",
            f"link_design {TOP}",
            f"read_spef {{{files['top parasitics']}}}",
            f"foreach bank [get_cells -filter {{ref_name == {PARTITION}}} *] {{",
            f"  read_spef -path [get_full_name $bank] {{{files['partition parasitics']}}}",
            "}",
        ]
    else:
        lines += [f"link_design {PARTITION}", f"read_spef {{{files['partition parasitics']}}}"]
    lines += [
        "set ::clock_tree_built 1",
        "source /opt/signoff/sdc.tcl",
    ]
    moved = mode == "shift" and args.scan_enable_at == "flops"
    if moved:
        lines.append(SCAN_ENABLE)
    lines.append(f"read_sdc {{{files['constraints']}}}")
    if moved:
        lines.append('foreach counts $::scan_enable { puts "SCAN_ENABLE $counts" }')
    lines += [
        "set_propagated_clock [all_clocks]",
        ANNOTATION,
        CHECKS,
        "foreach side {max min} {",
        "  puts \"FLAT $side [sta::worst_slack_cmd $side]\"",
        "  puts \"FLAT ${side}_tns [sta::total_negative_slack_cmd $side]\"",
        "}",
        "report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1",
        "report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1",
        f"report_clock_latency -clock {CORE_CLOCK}",
    ]
    sink_path = folder / f"sinks_{mode}_{corner}.txt"
    sink_path.unlink(missing_ok=True)
    macros = " ".join(f"{master} {pin}" for master, pin in MACRO_CLOCKS.items())
    lines.append(SINKS % {"file": sink_path.resolve(), "partition": PARTITION, "macros": macros})
    script = folder / f"{mode}_{corner}.tcl"
    script.write_text("\n".join(lines) + "\n")

    log = folder / f"{mode}_{corner}.log"
    try:
        with log.open("w") as sink:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)],
                                    stdout=sink, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"sta timed out after {args.timeout} s in {log}")
    text = log.read_text()
    if result.returncode != 0 or re.search(r"^Error", text, re.M):
        raise Failure(f"sta failed in {log}")
    slack = dict(re.findall(r"^FLAT (\w+) (\S+)$", text, re.M))
    for key in ("max", "min", "max_tns", "min_tns"):
        if key not in slack:
            raise Failure(f"no {key} slack in {log}")
    found = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
    if not found:
        raise Failure(f"no parasitic annotation report in {log}")
    drivers = re.findall(r"^ANNOTATION (unannotated|partial) (\S+) (\S+)(?: (\w+))?$", text, re.M)
    if len(drivers) < int(found.group(1)):
        raise Failure(f"{found.group(1)} unannotated drivers reported, {len(drivers)} traced in {log}")
    unannotated = [f"{name} ({kind}, {loads} loads)" for kind, name, loads, _ in drivers if loads != "0"]
    unloaded = collections.Counter(place for _, _, loads, place in drivers if loads == "0")
    scan_enable = None
    if moved:
        counts = re.findall(r"^SCAN_ENABLE (\d+) (\d+) (\d+) (\d+)$", text, re.M)
        if len(counts) != 1:
            raise Failure(f"{files['constraints']} holds scan_en at 1 {len(counts)} times, not once ({log})")
        scan_enable = dict(zip(("held", "open", "gates", "still"), map(int, counts[0])))
    # the timer's own commands give seconds
    return {"slack": {key: float(value) * 1e12 for key, value in slack.items()}, "unannotated": unannotated,
            "unloaded": unloaded, "checks": setup_check(text, log), "scan_enable": scan_enable, "sinks": sink_path}


def setup_check(text, log):
    lines = re.findall(r"^(CHECK_END|CHECK .*)$", text, re.M)
    if lines.count("CHECK_END") != 1 or lines[-1] != "CHECK_END":
        raise Failure(f"no complete check_setup report in {log}")
    found = {kind: [] for kind in CHECK_KINDS}
    counts = {}
    kind = None
    for line in (line[len("CHECK "):] for line in lines[:-1]):
        head = CHECK_HEAD.match(line)
        if head:
            kind = "unclocked" if head.group(2).startswith("unclocked") else "unconstrained"
            if kind in counts:
                raise Failure(f"check_setup reports {CHECK_KINDS[kind][1]} twice in {log}")
            counts[kind] = int(head.group(1))
        elif line.startswith("  ") and kind and len(line.split()) == 1:
            found[kind].append(line.strip())
        elif line.strip():
            raise Failure(f"unparsed check_setup line in {log}: {line[:200]}")
    for kind, names in found.items():
        if len(names) != counts.get(kind, 0):
            raise Failure(f"check_setup counts {counts.get(kind, 0)} {CHECK_KINDS[kind][1]} and lists {len(names)} in {log}")
    return found


def expected_sinks(args):
    def registers(path, design):
        try:
            masters = level_masters(path, design, PARTITION, args.timeout)
        except Unreadable as error:
            raise Failure(str(error))
        count = sum(number for master, number in masters.items() if SEQUENTIAL.match(master) or master in MACRO_CLOCKS)
        return count, masters[PARTITION]

    bank, _ = registers(pathlib.Path(args.bank_out) / "layout" / "final.v", PARTITION)
    if args.level == "partition":
        return {PARTITION: bank}, bank, 0
    top, copies = registers(pathlib.Path(args.top_out) / "layout" / "final.v", TOP)
    return {"top": top}, bank, copies


def read_sinks(path):
    if not path.is_file():
        raise Failure(f"no sink file {path}")
    clocks = {}
    partitions = set()
    sinks = {}
    ended = None
    data_arrivals = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split(" ", 3)
        where = f"{path}:{number}"
        if ended is not None:
            raise Failure(f"{where}: line after END")
        if fields[0] == "CLOCK" and len(fields) == 4 and len(fields[3].split()) == 2:
            rise, fall = (float(value) * 1e12 for value in fields[3].split())
            clocks[fields[1]] = {"^": rise, "v": fall}
        elif fields[0] == "PARTITION" and len(fields) == 2:
            partitions.add(fields[1])
        elif fields[0] == "SINK" and len(fields) == 4:
            sinks[fields[1]] = {"transition": fields[2], "master": fields[3], "latency": {}}
        elif fields[0] == "PATH" and len(fields) == 4 and fields[1] in sinks:
            tag = CLOCK_TAG.match(fields[3])
            if tag:
                side, clock, edge, kind = tag.groups()
                if kind != "prop" or clock not in clocks:
                    raise Failure(f"{where}: clock {clock} is not propagated at {fields[1]}")
                latency = float(fields[2]) * 1e12 - clocks[clock][edge]
                known = sinks[fields[1]]["latency"].setdefault(clock, {})
                pick = max if side == "max" else min
                known[side] = pick(latency, known.get(side, latency))
            elif "(clock" in fields[3]:
                raise Failure(f"{where}: unparsed clock tag: {fields[3]}")
            else:
                data_arrivals += 1
        elif fields[0] == "END" and len(fields) == 2:
            ended = int(fields[1])
        else:
            raise Failure(f"{where}: unparsed line: {line[:200]}")
    if ended is None:
        raise Failure(f"{path}: no END line, the sink list is cut short")
    if ended != len(sinks):
        raise Failure(f"{path}: {len(sinks)} sinks listed against {ended} found")
    return clocks, partitions, sinks, data_arrivals


def counted(number, names):
    return f"{number:,d} {names[0] if number == 1 else names[1]}"


def examples(names):
    shown = ", ".join(names[:EXAMPLES])
    return shown + (f" and {len(names) - EXAMPLES:,d} more" if len(names) > EXAMPLES else "")


def clock_check(args, mode, corner, path, expected):
    clocks, partitions, sinks, data_arrivals = read_sinks(path)
    failures = []
    if CORE_CLOCK not in clocks:
        raise Failure(f"{mode} {corner}: no clock {CORE_CLOCK}")

    # placements
    own, bank, copies = expected
    counts = dict(own)
    if args.level == "top":
        if copies == 0 or len(partitions) != copies:
            failures.append(f"{len(partitions)} partition placements in the timer against {copies} in the top netlist")
        counts.update((name, bank) for name in partitions)
    places = {name: [] for name in counts}
    other = 0
    unmeasured = []
    for name, sink in sinks.items():
        head = name.split("/", 1)[0]
        place = head if head in partitions else "top" if args.level == "top" else PARTITION
        latency = sink["latency"].get(CORE_CLOCK, {})
        if sink["transition"] == "none":
            unmeasured.append(f"{name} ({sink['master']}, no clock-to-output arc)")
        elif "max" in latency and "min" in latency:
            places[place].append((latency["max"], latency["min"], name))
        elif sink["latency"] and not latency:
            other += 1
        else:
            unmeasured.append(f"{name} ({sink['master']}, no clock arrival)")
    if unmeasured:
        failures.append(f"{counted(len(unmeasured), ('sink', 'sinks'))} not measured: {examples(unmeasured)}")

    # sink counts against the netlists
    found = sum(len(entries) for entries in places.values())
    total = sum(counts.values())
    if found == 0:
        failures.append(f"no {CORE_CLOCK} sinks found")
    if found + other + len(unmeasured) != total:
        failures.append(f"sinks found {found + other + len(unmeasured):,d}, sequential instances in the netlists {total:,d}")
    for place in partitions:
        if len(places[place]) != counts[place]:
            failures.append(f"{place}: {CORE_CLOCK} sinks {len(places[place]):,d}, sequential instances {counts[place]:,d}")

    # shift mode checks arrivals alone, since its tree is the functional one
    if mode != "func":
        print(f"{mode:5} {corner}  {CORE_CLOCK} sinks {found:,d}, other clocks {other:,d}, sequential instances {total:,d}")
        return [f"{mode} {corner}: {failure}" for failure in failures]

    # insertion from the late analysis, skew within each analysis
    entries = [entry for place in places.values() for entry in place]
    late = [entry[0] for entry in entries] or [float("nan")]
    early = [entry[1] for entry in entries] or [float("nan")]
    skew = max(max(late) - min(late), max(early) - min(early))
    print(f"func  {corner}  {CORE_CLOCK} sinks {found:,d}, other clocks {other:,d}, sequential instances {total:,d}  "
          f"insertion {min(late):.1f} to {max(late):.1f} ps  skew {max(late) - min(late):.1f} ps late, "
          f"{max(early) - min(early):.1f} ps early")
    print(f"      {'placement':10} {'sinks':>6} {'earliest':>9} {'latest':>9}  latest sink")
    for place in sorted(places, key=lambda name: (name == "top", name)):
        if places[place]:
            low = min(places[place])[0]
            high, _, worst = max(places[place])
            print(f"      {place:10} {len(places[place]):6,d} {low:9.1f} {high:9.1f}  {worst}")
        else:
            print(f"      {place:10} {0:6d}")
    if data_arrivals:
        print(f"      note: {data_arrivals} data arrivals at clock pins were left out")

    if entries and max(late) > INSERTION_LIMIT:
        failures.append(f"insertion {max(late):.1f} ps is above {INSERTION_LIMIT:g} ps")
    if entries and skew > SKEW_LIMIT:
        failures.append(f"skew {skew:.1f} ps is above {SKEW_LIMIT:g} ps")
    return [f"func {corner}: {failure}" for failure in failures]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-out", default="build/signoff/lisr_top")
    parser.add_argument("--bank-out", default="build/signoff/lisr_bank")
    parser.add_argument("--out", default="build/flat")
    parser.add_argument("--level", choices=("top", "partition"), default="top",
                        help="partition times the partition's netlist and parasitics alone")
    parser.add_argument("--libraries-from", help="sign-off output whose timing scripts give the Liberty files")
    parser.add_argument("--constraints", default="constraints", help="folder of the constraints by level and mode")
    parser.add_argument("--scan-enable-at", choices=("flops", "port"), default="flops",
                        help="where shift mode holds scan_en at 1: at the scan flops' SE pins, with the clock gates' "
                             "SE pins free, or at its port as the shift constraints do, which stops the clock at "
                             "every clock gate")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)

    timing_failed = False
    check_failures = []
    clock_failures = []
    try:
        expected = expected_sinks(args)
        for mode in MODES:
            for corner in CORNERS:
                result = session(args, mode, corner, folder)
                slack, unannotated, checks = result["slack"], result["unannotated"], result["checks"]
                passed = slack["max"] >= 0 and slack["min"] >= 0 and not unannotated and not any(checks.values())
                verdict = "PASS" if passed else "FAIL"
                timing_failed |= not passed
                print(f"{mode:5} {corner}  setup {slack['max']:8.1f} ps (TNS {slack['max_tns']:.1f})  "
                      f"hold {slack['min']:8.1f} ps (TNS {slack['min_tns']:.1f})  unannotated drivers {len(unannotated)}  "
                      f"unclocked {len(checks['unclocked'])}  unconstrained {len(checks['unconstrained'])}  {verdict}")
                for name in unannotated[:10]:
                    print(f"      unannotated: {name}")
                if len(unannotated) > 10:
                    print(f"      {len(unannotated) - 10} more unannotated drivers")
                if result["unloaded"]:
                    print(f"      drivers without loads, so without wires: {result['unloaded']['port']} ports, "
                          f"{result['unloaded']['cell']} cells")
                scan_enable = result["scan_enable"]
                if scan_enable:
                    print(f"      scan_en held at {counted(scan_enable['held'], ('register', 'registers'))} and left "
                          f"free at {counted(scan_enable['gates'], ('clock gate', 'clock gates'))}, "
                          f"{counted(scan_enable['open'], ('register', 'registers'))} with an SE pin not held")
                    if scan_enable["held"] == 0:
                        check_failures.append(f"{mode} {corner}: the constraints hold no register's SE pin at 1")
                    if scan_enable["still"]:
                        check_failures.append(f"{mode} {corner}: {scan_enable['still']:,d} clock gate SE pins stay at 1 "
                                              "with scan_en free")
                for kind, names in checks.items():
                    if names:
                        check_failures.append(f"{mode} {corner}: {counted(len(names), CHECK_KINDS[kind])}: {examples(names)}")
                clock_failures += clock_check(args, mode, corner, result["sinks"], expected)
    except (Failure, OSError, ValueError) as error:
        print(f"FAIL cannot measure: {error}")
        print("FLAT TIMING FAIL")
        return 1

    for failure in check_failures + clock_failures:
        print(f"FAIL {failure}")
    failed = timing_failed or check_failures or clock_failures
    print("CLOCK TREE FAIL" if clock_failures else "CLOCK TREE PASS")
    print("FLAT TIMING FAIL" if failed else "FLAT TIMING PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
