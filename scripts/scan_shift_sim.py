#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

from xcheck import kit_models, outside_stubs, sdf_build, sdf_errors

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "scan_shift_tb.sv")
CHAIN_COUNT = 8
MARGIN = 256

# latch clock gate, which read_liberty leaves out because its Liberty is a statetable
CLOCK_GATE_MODEL = """
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;
  reg enable;
  always_latch
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def settings():
    values = {}
    text = open(os.path.join(ROOT, "flow", "config.mk")).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"(SCAN_\w+)\s*:?=\s*(.*)", line)
        if match:
            values[match.group(1)] = " ".join(match.group(2).split())
    for name in list(values):
        values[name] = os.environ.get(name, values[name])
    return values


# database side, run inside openroad -python

def export(database, work):
    import odb
    from openroad import Design, Tech

    config = settings()
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    result = {"chains": [], "errors": []}

    scan_masters = {pair.split(":")[1] for pair in config["SCAN_FLOPS"].split()}
    chain_clocks = config["SCAN_CHAIN_CLOCKS"].split()
    tap_pattern = re.compile(re.escape(config["SCAN_OUT_TAP"]) + r"(\d+)\.")

    def output_iterm(inst):
        for iterm in inst.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None

    # clock port of a net, through buffers, inverters, gates and the functional mux input
    clock_ports = {}

    def net_clock(net):
        if net is None:
            return None
        if net.getName() not in clock_ports:
            clock_ports[net.getName()] = None
            port = None
            for bterm in net.getBTerms():
                port = bterm.getName()
            source = net.getFirstOutput()
            if port is None and source is not None:
                cell = source.getInst()
                master = cell.getMaster().getName()
                if master.startswith("sg13g2_IOPad"):
                    port = net_clock(cell.findITerm("pad").getNet())
                else:
                    pin = {"sg13g2_slgcp_1": "CLK"}.get(master, "A0" if master.startswith("sg13g2_mux2") else "A")
                    if cell.findITerm(pin) is not None:
                        port = net_clock(cell.findITerm(pin).getNet())
            clock_ports[net.getName()] = port
        return clock_ports[net.getName()]

    taps = {}
    for inst in block.getInsts():
        match = tap_pattern.search(inst.getName())
        if match:
            taps[inst.getName()] = int(match.group(1))

    # scan links leaving a net, through buffers, inverters and hold delay cells
    def links(net, inverted, found):
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if inst.getName() in taps:
                found.append(("tap", inst, inverted))
            elif master in scan_masters and iterm.getMTerm().getName() == "SCD":
                found.append(("flop", inst, inverted))
            elif re.match(r"sg13g2_(buf|inv|dlygate)", master):
                out = output_iterm(inst)
                if out is not None and out.getNet() is not None:
                    links(out.getNet(), inverted ^ master.startswith("sg13g2_inv"), found)
        return found

    def scan_in_net(port):
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            return None
        for iterm in bterm.getNet().getITerms():
            pin = iterm.getInst().findITerm("p2c")
            if pin is not None:
                return pin.getNet()
        return None

    chained = set()
    for index in range(CHAIN_COUNT):
        chain = {"index": index, "clock": chain_clocks[index] if index < len(chain_clocks) else None,
                 "length": 0, "inversions": 0, "clocks": [], "error": None}
        result["chains"].append(chain)
        net = scan_in_net(f"{config['SCAN_IN_PORT']}[{index}]")
        if net is None:
            chain["error"] = "no scan-in pad net"
            continue
        inverted = False
        clocks = set()
        members = set()
        while True:
            found = links(net, inverted, [])
            if len(found) != 1:
                chain["error"] = f"{len(found)} scan links leave net {net.getName()} after {chain['length']} flops"
                break
            kind, inst, inverted = found[0]
            if kind == "tap":
                if taps[inst.getName()] != index:
                    chain["error"] = f"ends on scan-out tap {taps[inst.getName()]}"
                break
            if inst.getName() in members:
                chain["error"] = f"loops back to {inst.getName()}"
                break
            members.add(inst.getName())
            clocks.add(str(net_clock(inst.findITerm("CLK").getNet())))
            chain["length"] += 1
            net = inst.findITerm("Q").getNet()
            if net is None:
                chain["error"] = f"{inst.getName()} has no Q net"
                break
        chain["inversions"] = int(inverted)
        chain["clocks"] = sorted(clocks)
        if chain["error"] is None and chain["clocks"] != [chain["clock"]]:
            chain["error"] = f"flops on {', '.join(chain['clocks'])}"
        chained |= members

    # a spare scan flop has its scan enable on a tie cell and belongs to no chain
    def tied_off(inst):
        net = inst.findITerm("SCE").getNet()
        driver = net.getFirstOutput() if net is not None else None
        return driver is not None and driver.getInst().getMaster().getName().startswith("sg13g2_tie")

    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName() in scan_masters]
    spares = [inst.getName() for inst in scan_flops if inst.getName() not in chained and tied_off(inst)]
    loose = [inst.getName() for inst in scan_flops if inst.getName() not in chained and not tied_off(inst)]
    result["scan_flops"] = len(scan_flops) - len(spares)
    result["spares"] = len(spares)
    if loose:
        result["errors"].append(f"{len(loose)} scan flops on no chain, first {loose[0]}")

    # macros get a stub whose outputs stay low, since shift reads no macro output, and bond
    # pads an empty one
    masters = {inst.getMaster() for inst in block.getInsts()}
    empty = sorted(master.getName() for master in masters
                   if not any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms()))
    stubs = []
    stubbed = [master for master in masters if master.isBlock() or master.getType().startswith("COVER")]
    for master in sorted(stubbed, key=lambda master: master.getName()):
        ports = {}
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            match = re.match(r"(\w+)\[(\d+)\]$", mterm.getName())
            name, bit = (match.group(1), int(match.group(2))) if match else (mterm.getName(), None)
            direction = "output" if mterm.getIoType() == "OUTPUT" else "input"
            ports.setdefault(name, [direction, -1])
            if bit is not None:
                ports[name][1] = max(ports[name][1], bit)
        lines = [f"module {master.getName()} ({', '.join(ports)});"]
        for name, (direction, top) in ports.items():
            width = f" [{top}:0]" if top >= 0 else ""
            lines.append(f"  {direction}{width} {name};")
            if direction == "output":
                lines.append(f"  assign {name} = '0;")
        lines.append("endmodule")
        stubs.append("\n".join(lines))
    result["macro_stubs"] = "\n\n".join(stubs) + "\n"

    remove = f"-remove_cells {{{' '.join(empty)}}} " if empty else ""
    design.evalTclString(f"write_verilog {remove}{work}/netlist.v")
    json.dump(result, open(f"{work}/chains.json", "w"), indent=1)


# simulation side

def run(command, log, cwd=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode


def tail(log, lines=15):
    return "".join(open(log).readlines()[-lines:])


def lag_match(sent, seen, span):
    for source in range(CHAIN_COUNT):
        for lag in range(len(seen) - span + 1):
            window = seen[lag:]
            if window == sent[source][:len(window)]:
                return source, lag, False
            if window == sent[source][:len(window)].translate(str.maketrans("01", "10")):
                return source, lag, True
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", default=os.path.join(ROOT, "build", "flow", "placed.odb"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan_sim"))
    parser.add_argument("--stitch-log", help="log of the scan stitch, whose chain sizes the trace must match")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--sdf", help="delays to annotate, which runs the shift in Icarus instead of Verilator")
    parser.add_argument("--delays", choices=("min", "max"), default="max", help="value of each SDF min:max pair")
    args = parser.parse_args()

    if os.environ.get("SCAN_SIM_STAGE") == "export":
        export(args.database, args.work)
        return 0

    def fail(message):
        print(f"scan shift: FAIL, {message}")
        return 1

    # tools and inputs
    for tool in ("openroad", "iverilog", "vvp") if args.sdf else ("openroad", "yosys", "verilator"):
        if shutil.which(tool) is None:
            return fail(f"{tool} not found")
    kit = os.environ.get("KIT") or os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    liberty = [os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
               os.path.join(kit, "sg13g2_io", "lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib")]
    for path in [args.database, BENCH] + liberty + ([args.stitch_log] if args.stitch_log else []) + ([args.sdf] if args.sdf else []):
        if not os.path.isfile(path):
            return fail(f"missing {path}")
    database = os.path.abspath(args.database)
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    for stale in ("netlist.v", "chains.json", "models.v", "shift.log", "seen.log"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))

    # netlist and chains from the database
    start = time.time()
    environment = dict(os.environ, SCAN_SIM_STAGE="export")
    status = subprocess.run(["openroad", "-no_splash", "-python", "-exit", os.path.abspath(__file__),
                             database, "--work", work],
                            env=environment, stdout=open(f"{work}/export.log", "w"), stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(f"{work}/chains.json") or not os.path.isfile(f"{work}/netlist.v"):
        print(tail(f"{work}/export.log"))
        return fail("netlist or chain trace not written")
    trace = json.load(open(f"{work}/chains.json"))
    print(f"netlist and chain trace: {time.time() - start:.0f} s, {trace['scan_flops']} scan flops"
          f"{', ' + str(trace['spares']) + ' spare scan flops with scan enable tied off' if trace['spares'] else ''}")

    stitched = {}
    if args.stitch_log:
        for line in open(args.stitch_log):
            match = re.match(r"scan: chain (\d+) on \S+, (\d+) flops", line)
            if match:
                stitched[int(match.group(1))] = int(match.group(2))
        if len(stitched) != CHAIN_COUNT:
            return fail(f"{len(stitched)} chains in {args.stitch_log}")

    cycles = max(chain["length"] for chain in trace["chains"]) + MARGIN
    if args.sdf:
        shifted = icarus_shift(work, args.sdf, args.delays, cycles)
    else:
        shifted = verilator_shift(work, liberty, trace, cycles, args.threads)
    if isinstance(shifted, str):
        return fail(shifted)
    return compare(trace, stitched, *shifted, cycles)


def verilator_shift(work, liberty, trace, cycles, threads):
    # cell models from Liberty, with the clock gate and macro stubs added
    start = time.time()
    reads = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in liberty)
    if run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {work}/models.v"], f"{work}/models.log") != 0:
        return f"yosys could not read the Liberty files, see {work}/models.log"
    with open(f"{work}/models.v", "a") as models:
        models.write(CLOCK_GATE_MODEL)
        models.write(trace["macro_stubs"])
    modeled = set(re.findall(r"^module (\w+)", open(f"{work}/models.v").read(), re.M))
    used = set(re.findall(r"^ (\w+) +\S+ *\(", open(f"{work}/netlist.v").read(), re.M))
    unmodeled = sorted(used - modeled)
    if unmodeled:
        return f"no model for {', '.join(unmodeled)}"

    # build
    build = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "scan_shift_tb",
             "--timescale", "1ns/1ps", f"-GCYCLES={cycles}", "--x-assign", "fast", "--x-initial", "fast",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
             "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
             "-Mdir", f"{work}/obj", "-o", "scan_shift_sim", f"{work}/models.v", f"{work}/netlist.v", BENCH]
    if run(build, f"{work}/build.log") != 0:
        print(tail(f"{work}/build.log"))
        return "verilator build failed"
    print(f"verilator build: {time.time() - start:.0f} s, {cycles} shift cycles")

    # shift
    start = time.time()
    if run([f"{work}/obj/scan_shift_sim", f"+log={work}/shift.log"], f"{work}/run.log") != 0:
        print(tail(f"{work}/run.log"))
        return "simulation stopped"
    rows = [line.split() for line in open(f"{work}/shift.log") if line.strip()]
    if len(rows) != cycles:
        return f"simulation wrote {len(rows)} of {cycles} cycles"
    sent = ["".join(str(int(row[1], 16) >> index & 1) for row in rows) for index in range(CHAIN_COUNT)]
    seen = ["".join(str(int(row[2], 16) >> index & 1) for row in rows) for index in range(CHAIN_COUNT)]
    print(f"shift simulation: {time.time() - start:.0f} s")
    return sent, seen


def icarus_shift(work, sdf, delays, cycles):
    # Icarus takes no unpacked array parameter, so the run compiles a copy of the bench in which
    # the seeds are a variable, copied into the state element by element.
    bench = open(BENCH).read()
    edits = [(r"parameter logic \[31:0\] SEEDS \[8\] =", "logic [31:0] SEEDS [8] ="),
             (r"(\n\s*)state = SEEDS;", r"\1foreach (state[chain]) state[chain] = SEEDS[chain];")]
    for pattern, replacement in edits:
        bench, count = re.subn(pattern, replacement, bench)
        if count != 1:
            return f"{pattern} found {count} times in {BENCH}, the Icarus copy cannot be made"
    with open(f"{work}/scan_shift_tb.sv", "w") as handle:
        handle.write(bench)

    # The bench prints the scan-outs in hex, which loses the known bits of a nibble with an
    # unknown one, so a monitor samples them bit by bit at the same time, 5 ns into each cycle.
    with open(f"{work}/scan_monitor.v", "w") as handle:
        handle.write(f"""`timescale 1ns / 1ps
module scan_monitor;
  integer log_file;
  initial begin
    log_file = $fopen("{work}/seen.log", "w");
    #5;
    repeat ({cycles}) begin
      $fwrite(log_file, "%b\\n", scan_shift_tb.out_data);
      #50;
    end
    $fclose(log_file);
  end
endmodule
""")

    start = time.time()
    models = [str(path) for path in kit_models()]
    netlist, annotation, counts = sdf_build(open(f"{work}/netlist.v").read(), sdf, delays, work, "scan_shift_tb.dut")
    missing = []
    stubs = outside_stubs(open(netlist).read(), models, missing.append)
    if missing:
        return "; ".join(missing)
    if stubs:
        models.append(f"{work}/stubs.v")
        with open(models[-1], "w") as handle:
            handle.write(stubs)
    print(f"SDF {sdf}, {delays} delays on {counts['cells']} cells, {counts['delayed pins']} interconnect delays "
          f"of {counts['interconnects']} (the rest 0), {counts['timing checks']} cells' timing checks not evaluated")

    binary = f"{work}/scan_shift_sim.vvp"
    build = ["iverilog", "-g2012", "-gspecify", "-s", "scan_shift_tb", "-s", "sdf_annotation", "-s", "scan_monitor",
             f"-Pscan_shift_tb.CYCLES={cycles}", "-o", binary, annotation, f"{work}/scan_monitor.v",
             f"{work}/scan_shift_tb.sv", netlist] + models
    if run(build, f"{work}/build.log") != 0:
        print(tail(f"{work}/build.log"))
        return "icarus build failed"
    print(f"icarus build: {time.time() - start:.0f} s, {cycles} shift cycles")

    start = time.time()
    if run(["vvp", "-n", binary, f"+log={work}/shift.log"], f"{work}/run.log") != 0:
        print(tail(f"{work}/run.log"))
        return "simulation stopped"
    errors = sdf_errors(f"{work}/run.log", netlist)
    if errors:
        print("\n".join(errors[:5]))
        return f"{len(errors)} SDF errors, see {work}/run.log"
    rows = [line.split() for line in open(f"{work}/shift.log") if line.strip()]
    seen_rows = [line.strip() for line in open(f"{work}/seen.log") if line.strip()]
    if len(rows) != cycles or len(seen_rows) != cycles:
        return f"simulation wrote {len(rows)} and {len(seen_rows)} of {cycles} cycles"
    sent = ["".join(str(int(row[1], 16) >> index & 1) for row in rows) for index in range(CHAIN_COUNT)]
    seen = ["".join(row[7 - index] for row in seen_rows) for index in range(CHAIN_COUNT)]
    print(f"shift simulation: {time.time() - start:.0f} s")
    return sent, seen


def compare(trace, stitched, sent, seen, cycles):
    # compare each scan-out with its own pattern delayed by the chain length
    lengths = [chain["length"] for chain in trace["chains"]]
    failures = 0
    print(f"{'chain':>5}  {'clock':<9} {'length':>6}  result")
    for chain in trace["chains"]:
        index = chain["index"]
        length = chain["length"]
        problems = []
        if chain["error"]:
            problems.append(f"trace: {chain['error']}")
        if chain["inversions"]:
            problems.append("trace: inverted link")
        if stitched and stitched[index] != length:
            problems.append(f"trace: {stitched[index]} flops stitched")
        expected = sent[index][:cycles - length]
        if seen[index][length:] != expected:
            wrong = sum(a != b for a, b in zip(seen[index][length:], expected))
            found = lag_match(sent, seen[index], MARGIN)
            if found is None:
                problems.append(f"shift: {wrong} of {len(expected)} bits wrong, no delay of any probe pattern fits")
            else:
                source, lag, inverted = found
                problems.append(f"shift: {wrong} of {len(expected)} bits wrong, delivers probe[{source}] "
                                f"{'inverted ' if inverted else ''}after {lag} cycles")
        failures += bool(problems)
        verdict = "pass" if not problems else "FAIL  " + "; ".join(problems)
        print(f"{index:>5}  {str(chain['clock']):<9} {length:>6}  {verdict}")
    for error in trace["errors"]:
        print(f"       trace: {error}")

    passed = CHAIN_COUNT - failures
    if failures or trace["errors"]:
        print(f"scan shift: FAIL, {passed} of {CHAIN_COUNT} chains pass, {sum(lengths)} flops traced "
              f"of {trace['scan_flops']}")
        return 1
    print(f"scan shift: PASS, {CHAIN_COUNT} of {CHAIN_COUNT} chains, {sum(lengths)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
