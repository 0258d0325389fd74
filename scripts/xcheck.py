#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BENCH = ROOT / "tests" / "xcheck_tb.sv"
MACROS = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

# Icarus runs the kit's flops with zero delay, so a flop behind more clock buffers than its
# driver already sees the new Q at the same edge and a bit is lost. The models carry no delay
# switch, and SDF annotation of every flop takes Icarus minutes per run on a flat netlist, so the
# bench compiles a build copy of the cell models in which every CLK to Q and Q_N specify path
# has this delay, above the zero-delay skew of any clock tree.
CLOCK_TO_Q = 0.1
CLOCK_PATH = re.compile(r"(\((?:pos|neg)edge CLK => \(Q(?:_N)? : D\)\)) = \(0\.0,0\.0\);")

FLOP = re.compile(r"^\s*(sg13g2_s?df\w+)\s", re.M)
CELL = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def fail(message):
    print(f"xcheck: FAIL {message}")
    print("XCHECK FAIL")
    sys.exit(1)


def delayed_cells(source, path):
    text = source.read_text()
    text, count = CLOCK_PATH.subn(rf"\1 = ({CLOCK_TO_Q},{CLOCK_TO_Q});", text)
    left = len(re.findall(r"edge CLK => \(Q", text)) - count
    if count == 0 or left != 0:
        fail(f"{source} has {count} clock-to-Q paths at 0.0 and {left} others, the delay cannot be set")
    path.write_text(text)
    return count


def run(command, log, cwd, limit):
    start = time.time()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=limit)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {limit} s, see {log}")
        except OSError as error:
            fail(f"{command[0]} did not start: {error}")
    return result.returncode, time.time() - start


def kit_models():
    kit = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
    cells = kit / "sg13g2_stdcell" / "verilog"
    sram = kit / "sg13g2_sram" / "verilog"
    models = [cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v", kit / "sg13g2_io" / "verilog" / "sg13g2_io.v",
              sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    return models + [sram / f"{macro}.v" for macro in MACROS]


def outside_stubs(text, models, on_fail):
    modeled = set()
    for path in models:
        modeled |= set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(errors="replace"), re.M))
    defined = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    stubs = []
    for cell in sorted(set(CELL.findall(text)) - modeled - defined - KEYWORDS):
        if cell.startswith("sg13g2_") or cell.startswith("RM_IHPSG13"):
            on_fail(f"no kit model for {cell}")
        pins = sorted(set(re.findall(r"\.(\w+)\s*\(", " ".join(re.findall(rf"^\s*{cell}\s+\S+\s*\(([^;]*)\);", text, re.M)))))
        stubs.append(f"module {cell} ({', '.join(pins)});\n" + "".join(f"  input {pin};\n" for pin in pins) + "endmodule\n")
    return "\n".join(stubs)


# SDF runs in Icarus
# Icarus finds each SDF instance by scanning its scope, so annotating this flat netlist from one
# file had not finished after 40 minutes. Each cell gets an SDF of its own, annotated on the
# cell's scope. Icarus reads no PORT entry, and an INTERCONNECT needs the same slow scan, so each
# interconnect delay becomes a delayed assign in front of its load pin. An SRAM read bus takes its
# worst bit's delay on every bit, because Icarus parses no bus bit in an IOPATH. Timing checks are
# dropped, since Icarus evaluates none.
SDF_TRIPLE = re.compile(r"\((-?[\d.]*):(-?[\d.]*):(-?[\d.]*)\)")
SDF_BUS_PATH = re.compile(r"\(IOPATH (\S+) (\w+)\[\d+\] \(([\d.]+):[\d.]+:[\d.]+\) \(([\d.]+):[\d.]+:[\d.]+\)\)\n")
INSTANCE = re.compile(r"^ *([A-Za-z_]\w*) +([A-Za-z_][\w$]*) *\((.*?)\);\n", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\((\{[^}]*\}|[^()]*)\)")


def plain_names(text):
    """Every escaped identifier of a netlist renamed to a plain one, and the names given."""
    used = set(re.findall(r"(?<![\\\w$])[A-Za-z_][\w$]*", text))
    names = {}

    def plain(match):
        name = match.group(1)
        if name not in names:
            base = candidate = re.sub(r"\W", "_", name)
            suffix = 0
            while candidate in used:
                suffix += 1
                candidate = f"{base}_{suffix}"
            used.add(candidate)
            names[name] = candidate
        return names[name] + " "

    return re.sub(r"\\(\S+)\s", plain, text), names


def skip_group(text, start):
    depth = 0
    for index in range(start, len(text)):
        depth += {"(": 1, ")": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    return len(text)


def sdf_build(netlist_text, sdf_path, delays, work, scope, inner=None):
    """Netlist, per-cell SDF files and an annotation module for an Icarus run with one value of
    each min:max pair (delays: min or max). inner maps an instance whose cell is a wrapper to the
    instance inside it that takes the delays."""
    column = {"min": 0, "max": 2}[delays]
    pick = min if delays == "min" else max

    # escaped names taken plain, and physical cells, which connect nothing, left out
    netlist_text, names = plain_names(netlist_text)
    netlist_text = INSTANCE.sub(lambda match: match.group(0) if match.group(3).strip() else "", netlist_text)

    def plain(path):
        name = re.sub(r"\\(.)", r"\1", path)
        return names.get(name, name)

    def value(number):
        return f"({number}:{number}:{number})"

    def triple(match):
        return value(match.group(column + 1) or match.group(2) or match.group(3 - column))

    text = open(sdf_path).read().rstrip()
    cells = re.split(r"\n \(CELL\n", text[:-1])[1:]
    folder = os.path.join(work, "sdf")
    os.makedirs(folder, exist_ok=True)
    for stale in os.listdir(folder):
        os.remove(os.path.join(folder, stale))
    calls = []
    loads = {}
    counts = {"cells": 0, "timing checks": 0, "interconnects": 0, "interconnects to ports": 0, "bus paths": 0}
    for cell in cells:
        celltype = re.search(r'\(CELLTYPE "([^"]+)"\)', cell).group(1)
        instance = re.search(r"\(INSTANCE ?([^)]*)\)", cell)
        body = cell[instance.end():]
        while "(TIMINGCHECK" in body:
            start = body.index("(TIMINGCHECK")
            body = body[:start] + body[skip_group(body, start):]
            counts["timing checks"] += 1
        body = SDF_TRIPLE.sub(triple, body)

        # Icarus reads no COND. An arc that also has a plain IOPATH keeps that one; an arc with
        # conditional entries alone gets one plain IOPATH with the extreme of their values.
        plain_arcs = set(re.findall(r"\(IOPATH (\S+) (\S+) \(", re.sub(r"\(COND[^\n]*\n\s*\(IOPATH[^\n]*\)\)", "", body)))
        conditional = {}
        while "(COND" in body:
            start = body.index("(COND")
            end = skip_group(body, start)
            for source, sink, rise, fall in re.findall(r"\(IOPATH (\S+) (\S+) \(([-\d.]+):[^)]*\) \(([-\d.]+):[^)]*\)\)", body[start:end]):
                if (source, sink) not in plain_arcs:
                    rises, falls = conditional.setdefault((source, sink), ([], []))
                    rises.append(float(rise))
                    falls.append(float(fall))
            body = body[:start] + body[end:]
            counts["conditional paths"] = counts.get("conditional paths", 0) + 1
        if conditional:
            paths = "".join(f"    (IOPATH {source} {sink} {value(pick(rises))} {value(pick(falls))})\n"
                            for (source, sink), (rises, falls) in conditional.items())
            body = body.replace("(ABSOLUTE\n", "(ABSOLUTE\n" + paths, 1)
        body = re.sub(r"\n\s*\n", "\n", body)

        if not instance.group(1).strip():
            for load, rise, fall in re.findall(r"\(INTERCONNECT \S+ (\S+) \(([\d.]+):[^)]*\) \(([\d.]+):[^)]*\)\)", body):
                if "/" not in load:
                    counts["interconnects to ports"] += 1
                    continue
                counts["interconnects"] += 1
                if float(rise) == 0 and float(fall) == 0:
                    continue
                name, pin = load.rsplit("/", 1)
                loads.setdefault(plain(name), {})[pin] = (rise, fall)
            continue

        buses = {}
        for source, bus, rise, fall in SDF_BUS_PATH.findall(body):
            rises, falls = buses.setdefault((source, bus), ([], []))
            rises.append(float(rise))
            falls.append(float(fall))
        if buses:
            paths = "".join(f"    (IOPATH {source} {bus} {value(pick(rises))} {value(pick(falls))})\n"
                            for (source, bus), (rises, falls) in buses.items())
            body = SDF_BUS_PATH.sub("", body).replace("(ABSOLUTE\n", "(ABSOLUTE\n" + paths, 1)
            counts["bus paths"] += len(buses)

        original = re.sub(r"\\(.)", r"\1", instance.group(1).strip())
        name = names.get(original, original)
        if original in (inner or {}):
            name += "." + inner[original]
        counts["cells"] += 1
        path = os.path.join(folder, f"{counts['cells']}.sdf")
        with open(path, "w") as handle:
            handle.write(f'(DELAYFILE\n (SDFVERSION "3.0")\n (DIVIDER /)\n (TIMESCALE 1ns)\n (CELL\n'
                         f'  (CELLTYPE "{celltype}")\n  (INSTANCE){body}\n)\n')
        calls.append(f'    $sdf_annotate("{path}", {scope}.{name});')

    # interconnect delays in front of their load pins
    wires = []

    def delayed(net, delay):
        wire = f"sdf_wire_{len(wires)}"
        wires.append((wire, f"  assign #({delay[0]}, {delay[1]}) {wire} = {net};\n"))
        return wire

    def connect(match):
        pins = loads.get(match.group(2))
        if not pins:
            return match.group(0)

        def pin(connection):
            port, net = connection.group(1), connection.group(2).strip()
            if net.startswith("{"):
                parts = [part.strip() for part in net[1:-1].split(",")]
                for index, part in enumerate(parts):
                    bit = f"{port}[{len(parts) - 1 - index}]"
                    if bit in pins:
                        parts[index] = delayed(part, pins[bit])
                return f".{port}({{{', '.join(parts)}}})"
            if port in pins and net:
                return f".{port}({delayed(net, pins[port])})"
            return connection.group(0)

        return match.group(0).replace(match.group(3), CONNECTION.sub(pin, match.group(3)), 1)

    netlist_text = INSTANCE.sub(connect, netlist_text)
    counts["delayed pins"] = len(wires)
    header = netlist_text.index(");\n", netlist_text.index("module ")) + 3
    netlist_text = (netlist_text[:header] + "".join(f"  wire {wire};\n" for wire, _ in wires) + netlist_text[header:]
                    ).replace("\nendmodule", "\n" + "".join(assign for _, assign in wires) + "endmodule", 1)

    netlist = os.path.join(work, "netlist_sdf.v")
    with open(netlist, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + netlist_text)
    annotation = os.path.join(work, "sdf_annotation.v")
    with open(annotation, "w") as handle:
        handle.write("`timescale 1ns/1ps\nmodule sdf_annotation;\n  initial begin\n" + "\n".join(calls)
                     + "\n  end\nendmodule\n")
    return netlist, annotation, counts


def sdf_errors(log, netlist):
    """SDF errors of a run, less those on paths to an output that connects nothing (spare gates)."""
    text = open(netlist).read()
    errors = []
    for line in open(log, errors="replace"):
        if not line.startswith("SDF ERROR") and not line.startswith("SDF WARNING"):
            continue
        found = re.search(r"Unable to match ModPath \S+ -> (\w+) in \S+\.(\w+)$", line.strip())
        if found and not re.search(rf"^ *\w+ +{found.group(2)} *\([^;]*\.{found.group(1)}\(", text, re.M):
            continue
        errors.append(line.strip())
    return errors


def main():
    parser = argparse.ArgumentParser(description="four-state check of the control outputs after reset")
    parser.add_argument("netlist", nargs="?", default="build/flow/synth.v")
    parser.add_argument("--out", default="build/xcheck")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    # inputs
    models = kit_models()
    netlist = Path(args.netlist).absolute()
    for path in [netlist, BENCH] + models:
        if not path.is_file():
            fail(f"missing {path}")
    out = Path(args.out).absolute()
    out.mkdir(parents=True, exist_ok=True)
    print(f"xcheck: netlist {netlist}")

    # flops of the netlist and the delayed cell models
    flops = {}
    for cell in FLOP.findall(netlist.read_text()):
        flops[cell] = flops.get(cell, 0) + 1
    if not flops:
        fail("no flops found in the netlist")
    counts = ", ".join(f"{count} {cell}" for cell, count in sorted(flops.items()))
    paths = delayed_cells(models[0], out / "sg13g2_stdcell_delayed.v")
    models[0] = out / "sg13g2_stdcell_delayed.v"

    # cells from outside the kit, such as the bond pads of a layout netlist, only load their nets
    stubs = outside_stubs(netlist.read_text(), models, fail)
    if stubs:
        (out / "stubs.v").write_text(stubs)
        models.append(out / "stubs.v")
        print(f"xcheck: {stubs.count('endmodule')} cells outside the kit taken as loads")
    print(f"xcheck: flops {counts}")
    print(f"xcheck: clock-to-Q {CLOCK_TO_Q} ns on {paths} specify paths of the cell models")

    # compile
    command = ["iverilog", "-g2012", "-gspecify", "-DFUNCTIONAL", "-s", "xcheck_tb", "-o", str(out / "xcheck.vvp"),
               str(BENCH), str(netlist)] + [str(path) for path in models]
    code, seconds = run(command, out / "compile.log", out, args.timeout)
    if code != 0:
        errors = [line for line in (out / "compile.log").read_text(errors="replace").splitlines() if "error" in line.lower()]
        print("\n".join(errors[:20]))
        fail(f"iverilog ended with {code}, see {out / 'compile.log'}")
    print(f"xcheck: compiled in {seconds:.0f} s")

    # simulate
    code, seconds = run(["vvp", "-n", str(out / "xcheck.vvp"), f"+clock_to_q={CLOCK_TO_Q}"], out / "sim.log", out, args.timeout)
    text = (out / "sim.log").read_text(errors="replace").splitlines()
    print(f"xcheck: simulated in {seconds:.0f} s")
    for line in text:
        if line.startswith("xcheck:") or line.startswith("XCHECK"):
            print(line)
    if code != 0:
        fail(f"vvp ended with {code}, see {out / 'sim.log'}")
    if "XCHECK PASS" not in text:
        if "XCHECK FAIL" not in text:
            fail(f"the bench gave no verdict, see {out / 'sim.log'}")
        sys.exit(1)


if __name__ == "__main__":
    main()
