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


def main():
    parser = argparse.ArgumentParser(description="four-state check of the control outputs after reset")
    parser.add_argument("netlist", nargs="?", default="build/flow/synth.v")
    parser.add_argument("--out", default="build/xcheck")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    # inputs
    kit = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
    cells = kit / "sg13g2_stdcell" / "verilog"
    sram = kit / "sg13g2_sram" / "verilog"
    models = [cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v", kit / "sg13g2_io" / "verilog" / "sg13g2_io.v",
              sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    models += [sram / f"{macro}.v" for macro in MACROS]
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
    text = netlist.read_text()
    modeled = set()
    for path in models:
        modeled |= set(re.findall(r"^\s*module\s+(\w+)", path.read_text(errors="replace"), re.M))
    defined = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    stubs = []
    for cell in sorted(set(CELL.findall(text)) - modeled - defined - KEYWORDS):
        if cell.startswith("sg13g2_") or cell.startswith("RM_IHPSG13"):
            fail(f"no kit model for {cell}")
        pins = sorted(set(re.findall(r"\.(\w+)\s*\(", " ".join(re.findall(rf"^\s*{cell}\s+\S+\s*\(([^;]*)\);", text, re.M)))))
        stubs.append(f"module {cell} ({', '.join(pins)});\n" + "".join(f"  input {pin};\n" for pin in pins) + "endmodule\n")
    if stubs:
        (out / "stubs.v").write_text("\n".join(stubs))
        models.append(out / "stubs.v")
        print(f"xcheck: {len(stubs)} cells outside the kit taken as loads")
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
