#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

from scan_shift_sim import CLOCK_GATE_MODEL
from xcheck import kit_models, outside_stubs, sdf_build, sdf_errors

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "memtest_gate_tb.sv")
MACROS = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

# status bit of each macro in test_fail, and its instance
MACRO_BITS = {
    "E0": (0, r"u_lane0\.u_hist\.u_state_even\.u_macro"),
    "O0": (1, r"u_lane0\.u_hist\.u_state_odd\.u_macro"),
    "H0": (2, r"u_lane0\.u_hist\.u_epoch_store\.u_macro"),
    "E1": (3, r"u_lane1\.u_hist\.u_state_even\.u_macro"),
    "O1": (4, r"u_lane1\.u_hist\.u_state_odd\.u_macro"),
    "H1": (5, r"u_lane1\.u_hist\.u_epoch_store\.u_macro"),
    "F0": (6, r"u_fifo_hi\.u_macro"),
    "F1": (7, r"u_fifo_lo\.u_macro"),
}

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\))?", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def fail(message):
    print(f"memtest: FAIL, {message}")
    sys.exit(1)


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode


def tail(log, lines=15):
    return "".join(open(log, errors="replace").readlines()[-lines:])


# a build is reused when the command and every source are unchanged
def verilate(command, sources, log, binary):
    digest = hashlib.sha256("\0".join(command).encode())
    for path in sources:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    stamp = f"{binary}.sha256"
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest():
        return "reused"
    if os.path.isfile(stamp):
        os.remove(stamp)
    if run(command, log) != 0:
        return None
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    return "built"


def kit_dir():
    return os.environ.get("KIT") or os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")


def sram_models():
    sram = os.path.join(kit_dir(), "sg13g2_sram", "verilog")
    return [os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
            os.path.join(sram, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")] + \
           [os.path.join(sram, f"{macro}.v") for macro in MACROS]


# cell models from the kit's Liberty and the clock gate, which read_liberty leaves out
def cell_models(netlist_text, work, on_fail):
    kit = kit_dir()
    liberty = [os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
               os.path.join(kit, "sg13g2_io", "lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib")]
    for path in liberty + sram_models():
        if not os.path.isfile(path):
            on_fail(f"missing {path}")
    models = os.path.join(work, "models.v")
    reads = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in liberty)
    if run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {models}"], os.path.join(work, "models.log")) != 0:
        on_fail(f"yosys could not read the Liberty files, see {work}/models.log")

    modeled = set(re.findall(r"^module (\w+)", open(models).read(), re.M)) | set(MACROS)
    modeled |= {"sg13g2_slgcp_1"} | {f"{macro}_stuck" for macro in MACROS}
    used = {}
    for match in INSTANCE.finditer(netlist_text):
        cell = match.group(1)
        if cell in KEYWORDS:
            continue
        empty, total = used.get(cell, (0, 0))
        used[cell] = (empty + bool(match.group(3)), total + 1)
    # pad fillers and corners connect nothing, and a cell from outside the kit (the bond pad)
    # only loads the nets it touches
    unmodeled = sorted(cell for cell in used if cell not in modeled)
    missing = [cell for cell in unmodeled if cell.startswith("RM_IHPSG13")
               or (cell.startswith("sg13g2_") and used[cell][0] != used[cell][1])]
    if missing:
        on_fail(f"no model for {', '.join(missing)}")
    with open(models, "a") as handle:
        handle.write(CLOCK_GATE_MODEL)
        for cell in unmodeled:
            pins = set()
            for match in re.finditer(r"^\s*" + cell + r"\s+\S+\s*\(([^;]*)\);", netlist_text, re.M):
                pins |= set(re.findall(r"\.(\w+)\s*\(", match.group(1)))
            handle.write(f"\nmodule {cell} ({', '.join(sorted(pins))});\n")
            handle.writelines(f"  input {pin};\n" for pin in sorted(pins))
            handle.write("endmodule\n")
    return models, used


def kit_ports(macro):
    text = open(os.path.join(kit_dir(), "sg13g2_sram", "verilog", f"{macro}.v")).read()
    return re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", text, re.M)


# the kit's macro with one bit of a read port held at 0 when +stuck_bit=N is given
def stuck_model(macro, port, bit):
    ports = kit_ports(macro)
    outputs = {name: int(re.match(r"\[(\d+)", size).group(1)) + 1 for direction, size, name in ports
               if direction == "output" and size}
    if port not in outputs:
        fail(f"{macro} has no read port {port}, only {' '.join(sorted(outputs))}")
    width = outputs[port]
    if bit >= width:
        fail(f"{port} of {macro} has {width} bits, no bit {bit}")
    names = [name for _, _, name in ports]
    lines = [f"module {macro}_stuck ({', '.join(names)});"]
    for direction, size, name in ports:
        lines.append(f"  {direction} {size + ' ' if size else ''}{name};")
    lines += [f"  wire [{width - 1}:0] good_{port};",
              f"  reg [{width - 1}:0] stuck_mask;",
              "  integer stuck_bit;",
              "",
              "  initial begin",
              "    stuck_mask = '0;",
              "    if ($value$plusargs(\"stuck_bit=%d\", stuck_bit))",
              "      stuck_mask[stuck_bit] = 1'b1;",
              "  end",
              "",
              f"  {macro} u_good ("]
    connections = [f"    .{name}({'good_' + name if name == port else name})" for name in names]
    lines.append(",\n".join(connections))
    lines += ["  );", "", f"  assign {port} = good_{port} & ~stuck_mask;", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="memory test through the register ring on a gate-level netlist")
    parser.add_argument("netlist", nargs="?", default=os.path.join(ROOT, "build", "flow", "final.v"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "memtest_sim"))
    parser.add_argument("--damage", default="F1:B_DOUT:5",
                        help="macro, read port and bit held at 0 in a second run, or 'none'")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--sdf", help="delays to annotate, which runs the test in Icarus instead of Verilator")
    parser.add_argument("--delays", choices=("min", "max"), default="max", help="value of each SDF min:max pair")
    args = parser.parse_args()

    # tools and inputs
    for tool in ("iverilog", "vvp") if args.sdf else ("yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    for path in (args.netlist, BENCH) + ((args.sdf,) if args.sdf else ()):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    netlist_text = open(args.netlist).read()
    print(f"memtest: netlist {os.path.abspath(args.netlist)}")

    # damaged macro, picked out by renaming its cell in a copy of the netlist
    damage = None
    if args.damage != "none":
        parts = args.damage.split(":")
        if len(parts) != 3 or parts[0] not in MACRO_BITS or not parts[2].isdigit():
            fail(f"--damage {args.damage} is not MACRO:PORT:BIT with MACRO one of {' '.join(MACRO_BITS)}")
        name, port, bit = parts[0], parts[1], int(parts[2])
        pattern = re.compile(r"^(\s*)(RM_IHPSG13_\w+)(\s+\\?\S*" + MACRO_BITS[name][1] + r"\s*\()", re.M)
        found = pattern.findall(netlist_text)
        if len(found) != 1:
            fail(f"{len(found)} instances match macro {name} in the netlist")
        macro = found[0][1]
        netlist_text = pattern.sub(rf"\1\2_stuck\3", netlist_text)
        damage = (name, port, bit, macro)
        with open(os.path.join(work, "stuck.v"), "w") as handle:
            handle.write(stuck_model(macro, port, bit))
    netlist = os.path.join(work, "netlist.v")
    with open(netlist, "w") as handle:
        handle.write(netlist_text)

    if args.sdf:
        command = icarus_build(netlist_text, damage, args.sdf, args.delays, work)
    else:
        command = verilator_build(netlist_text, damage, netlist, work, args.threads)

    # A Verilator run starts every flop and memory bit at 1, so reset must clear them. A random
    # start is not used because a reset net that starts low sees no falling edge in a two-state
    # simulation, and the flops behind a closed clock gate then keep their start value. Icarus
    # starts them unknown.
    def simulate(label, plusargs):
        log = f"{work}/{label}.log"
        start = time.time()
        status = run(command + plusargs, log)
        lines = [line.rstrip() for line in open(log, errors="replace")
                 if line.startswith("memtest:") or line.startswith("MEMTEST")]
        for line in lines:
            print(f"  {label}: {line}")
        verdict = "MEMTEST PASS" in lines and "MEMTEST FAIL" not in lines and status == 0
        if args.sdf:
            errors = sdf_errors(log, os.path.join(work, "netlist_sdf.v"))
            for error in errors[:5]:
                print(f"  {label}: {error}")
            if errors:
                print(f"memtest: {label} run has {len(errors)} SDF errors")
                verdict = False
        print(f"memtest: {label} run {'pass' if verdict else 'FAIL'} ({time.time() - start:.0f} s, {log})")
        return verdict

    results = [simulate("clean", [])]
    if damage:
        name, port, bit, macro = damage
        mask = 1 << MACRO_BITS[name][0]
        print(f"memtest: {name} ({macro}) with {port}[{bit}] held at 0 must set test_fail bit {MACRO_BITS[name][0]} alone")
        results.append(simulate("damaged", [f"+stuck_bit={bit}", f"+expect_fail={mask:02x}"]))

    if not all(results):
        print("memtest: FAIL")
        return 1
    print("memtest: PASS")
    return 0


def verilator_build(netlist_text, damage, netlist, work, threads):
    models, used = cell_models(netlist_text, work, fail)
    macros = sum(total for cell, (_, total) in used.items() if cell.startswith("RM_IHPSG13"))
    if macros != len(MACRO_BITS):
        fail(f"{macros} SRAM macros in the netlist, {len(MACRO_BITS)} expected")
    cells = sum(total for _, total in used.values())
    print(f"memtest: {cells} cell instances, {macros} SRAM macros on the kit's behavioural models")

    start = time.time()
    sources = [models] + sram_models() + ([os.path.join(work, "stuck.v")] if damage else []) + [netlist, BENCH]
    build = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "memtest_gate_tb",
             "--timescale", "1ns/1ps", "-DFUNCTIONAL", "--x-assign", "unique", "--x-initial", "unique",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
             "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
             "-Mdir", f"{work}/obj", "-o", "memtest_sim"] + sources
    state = verilate(build, sources, f"{work}/build.log", f"{work}/obj/memtest_sim")
    if state is None:
        print(tail(f"{work}/build.log"))
        fail(f"verilator build failed, see {work}/build.log")
    print(f"memtest: verilator model {state}, {time.time() - start:.0f} s")
    return [f"{work}/obj/memtest_sim", "+verilator+rand+reset+1"]


# The kit's cell and SRAM models with their specify paths (no FUNCTIONAL), each cell annotated
# from the SDF. Icarus evaluates none of the models' timing checks.
def icarus_build(netlist_text, damage, sdf, delays, work):
    models = [str(path) for path in kit_models()]
    for path in models:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    inner = {}
    if damage:
        models.append(os.path.join(work, "stuck.v"))
        instance = re.search(r"^\s*RM_IHPSG13_\w+_stuck\s+\\?(\S+)", netlist_text, re.M).group(1)
        inner[instance] = "u_good"

    start = time.time()
    netlist, annotation, counts = sdf_build(netlist_text, sdf, delays, work, "memtest_gate_tb.dut", inner)
    stubs = outside_stubs(open(netlist).read(), models, fail)
    if stubs:
        models.append(os.path.join(work, "stubs.v"))
        with open(models[-1], "w") as handle:
            handle.write(stubs)
    print(f"memtest: SDF {sdf}, {delays} delays on {counts['cells']} cells, {counts['delayed pins']} interconnect "
          f"delays of {counts['interconnects']} (the rest 0), one delay for each of {counts['bus paths']} SRAM read "
          f"buses, {counts['timing checks']} cells' timing checks not evaluated, {time.time() - start:.0f} s")

    start = time.time()
    binary = os.path.join(work, "memtest_sim.vvp")
    build = ["iverilog", "-g2012", "-gspecify", "-s", "memtest_gate_tb", "-s", "sdf_annotation", "-o", binary,
             annotation, BENCH, netlist] + models
    if run(build, f"{work}/build.log") != 0:
        print(tail(f"{work}/build.log"))
        fail(f"iverilog failed, see {work}/build.log")
    print(f"memtest: icarus build {time.time() - start:.0f} s")
    return ["vvp", "-n", binary]


if __name__ == "__main__":
    sys.exit(main())
