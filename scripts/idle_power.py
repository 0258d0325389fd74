#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

from memtest_sim import MACROS, cell_models, kit_dir, run, sram_models, tail, verilate

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tb", "niihau_cdr_tb.sv")
WRAPPER = os.path.join(ROOT, "tests", "idle_power_tb.sv")
SDC = os.path.join(ROOT, "constraints", "niihau_cdr_func.sdc")
SCOPE = "idle_power_tb/u_bench/dut"
ANNOTATED_MIN = 99.0

EXPORT = """
read_db {database}
set empty {{}}
foreach inst [[ord::get_db_block] getInsts] {{
  set master [$inst getMaster]
  set name [$master getName]
  if {{[info exists seen($name)]}} {{
    continue
  }}
  set seen($name) 1
  set signal 0
  foreach mterm [$master getMTerms] {{
    if {{[lsearch {{POWER GROUND}} [$mterm getSigType]] < 0}} {{
      set signal 1
    }}
  }}
  if {{!$signal}} {{
    lappend empty $name
  }}
}}
write_verilog -remove_cells $empty {netlist}
"""

# typical corner, parasitics extracted on a routed database and estimated from placement before
POWER = """
foreach lib {{{libraries}}} {{
  read_liberty $lib
}}
read_db {database}
read_sdc {sdc}

set block [ord::get_db_block]
set wired 0
foreach net [$block getNets] {{
  if {{[$net getWire] ne "NULL"}} {{
    incr wired
  }}
}}
if {{$wired > 0}} {{
  puts "PARASITICS extracted, $wired nets routed"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file {rules}
}} else {{
  puts "PARASITICS estimated from placement"
  source {set_rc}
  estimate_parasitics -placement
}}

# A net with more register clock pins than the kit's fanout limit has no tree above it, as on a
# placed database. Such nets reach tens of ns of slew, and the timer caps a pin's toggle rate by
# its slew (to a tenth of core_clk on release 1.3's placed database), so they take the slew of a
# built tree instead. Antenna diodes on a leaf net are no clock pins and do not count.
set untreed 0
foreach pin [all_registers -clock_pins] {{
  lappend clock_pins([get_nets -of_objects $pin]) $pin
}}
foreach net [array names clock_pins] {{
  if {{[llength $clock_pins($net)] > {clock_fanout}}} {{
    set pins [get_pins -of_objects $net]
    set_assigned_transition {tree_slew} $pins
    incr untreed [llength $pins]
  }}
}}
puts "UNTREED $untreed"

set scene [sta::cmd_scene]
puts "PINS [expr {{[llength [get_pins *]] + [llength [get_ports *]]}}]"
foreach {{scenario vcd}} {{{scenarios}}} {{
  read_vcd -scope {scope} $vcd
  report_activity_annotation
  report_power
  set cells 0.0
  set count 0
  set table [open {work}/${{scenario}}_instances.tsv w]
  puts $table "instance\\tcell\\tinternal_w\\tswitching_w\\tleakage_w\\ttotal_w"
  foreach inst [get_cells *] {{
    set master [get_property $inst ref_name]
    if {{![info exists block_master($master)]}} {{
      set lef [[ord::get_db] findMaster $master]
      set block_master($master) [expr {{$lef eq "NULL" || ![string match CORE* [$lef getType]] || [string match sg13g2_IOPad* $master]}}]
    }}
    set values [sta::instance_power $inst $scene]
    puts $table [join [list [string map {{\\\\ {{}}}} [get_full_name $inst]] $master {{*}}$values] \\t]
    if {{!$block_master($master)}} {{
      set cells [expr {{$cells + [lindex $values 3]}}]
      incr count
    }}
  }}
  close $table
  set groups [sta::design_power $scene]
  puts "POWER $scenario cells $cells count $count total [lindex $groups 3] macro [lindex $groups 19] pad [lindex $groups 23]"
  puts "GROUPS $scenario sequential [lindex $groups 7] combinational [lindex $groups 11] clock [lindex $groups 15]"
}}
"""


def fail(message):
    print(f"idle power: FAIL, {message}")
    sys.exit(1)


def drop_real_variables(path):
    """Removes the bench's real-valued variables from a VCD in place and returns their count.

    Verilator dumps the bench's real variables along with the design, and OpenSTA's VCD reader
    stops on their value changes with a bare 'stoll' (seen on the routed chip). The design
    under the dumped scope has none, so no activity is lost."""
    real_ids = set()
    kept = f"{path}.tmp"
    with open(path, errors="replace") as source, open(kept, "w") as target:
        header = True
        for line in source:
            if header:
                match = re.match(r"\s*\$var real \d+ (\S+) ", line)
                if match:
                    real_ids.add(match.group(1))
                    continue
                if "$enddefinitions" in line:
                    header = False
                target.write(line)
            elif line[:1] not in "rR":
                target.write(line)
    os.replace(kept, path)
    return len(real_ids)


def figures(log):
    values = {}
    for line in open(log, errors="replace"):
        match = re.match(r"FIGURE (\w+) ([-\d.]+)", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    return values


def main():
    parser = argparse.ArgumentParser(description="standard-cell power with capture disarmed against the peak workload")
    parser.add_argument("database", nargs="?", default=os.path.join(ROOT, "build", "flow", "final.odb"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "idle_power"))
    parser.add_argument("--limit", type=float, default=15.0, help="idle power in percent of peak")
    parser.add_argument("--peak", default="peak_start_ns:peak_end_ns", help="FIGURE names that bound the peak window")
    parser.add_argument("--idle", default="idle_start_ns:idle_end_ns", help="FIGURE names that bound the idle window")
    parser.add_argument("--window-us", type=float, default=20.0, help="longest window dumped")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--clock-fanout", type=int, default=8,
                        help="most register clock pins on a net below a built tree")
    # median at the register clock pins of release 1.3's clock-tree database, typical corner,
    # parasitics from placement
    parser.add_argument("--tree-slew", type=float, default=0.027, help="ns, clock slew on nets without a tree")
    args = parser.parse_args()

    # tools and inputs
    for tool in ("openroad", "yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    kit = kit_dir()
    libraries = [os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
                 os.path.join(kit, "sg13g2_io", "lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib")] + \
                [os.path.join(kit, "sg13g2_sram", "lib", f"{macro}_typ_1p20V_25C.lib") for macro in MACROS]
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2")
    rules = os.path.join(platform, "IHP_rcx_patterns.rules")
    set_rc = os.path.join(platform, "setRC.tcl")
    for path in [args.database, BENCH, WRAPPER, SDC, rules, set_rc] + libraries:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    windows = {}
    for name, text in (("peak", args.peak), ("idle", args.idle)):
        if text.count(":") != 1:
            fail(f"--{name} {text} is not FROM:TO")
        windows[name] = text.split(":")
    database = os.path.abspath(args.database)
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    for stale in ("netlist.v", "peak.vcd", "idle.vcd", "power.log", "peak_instances.tsv", "idle_instances.tsv",
                  "peak_figures.json", "idle_figures.json"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))
    print(f"idle power: database {database}")

    # netlist of the database
    start = time.time()
    with open(f"{work}/export.tcl", "w") as handle:
        handle.write(EXPORT.format(database=database, netlist=f"{work}/netlist.v"))
    if run(["openroad", "-no_init", "-no_splash", "-exit", f"{work}/export.tcl"], f"{work}/export.log") != 0 \
            or not os.path.isfile(f"{work}/netlist.v"):
        print(tail(f"{work}/export.log"))
        fail("netlist not written")
    netlist_text = open(f"{work}/netlist.v").read()
    models, used = cell_models(netlist_text, work, fail)
    print(f"idle power: netlist written, {sum(total for _, total in used.values())} cell instances "
          f"({time.time() - start:.0f} s)")

    # build the workload bench on the netlist, with VCD dumping
    start = time.time()
    build = ["verilator", "--binary", "--timing", "--trace-vcd", "--trace-underscore", "-j", str(args.threads),
             "--top-module", "idle_power_tb", "--timescale", "1ns/1ps", "-DFUNCTIONAL", "--x-assign", "fast", "--x-initial", "fast",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
             "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
             "-Mdir", f"{work}/obj", "-o", "power_sim"]
    sources = [models] + sram_models() + [f"{work}/netlist.v", BENCH, WRAPPER]
    state = verilate(build + sources, sources, f"{work}/build.log", f"{work}/obj/power_sim")
    if state is None:
        print(tail(f"{work}/build.log"))
        fail(f"verilator build failed, see {work}/build.log")
    print(f"idle power: verilator model {state}, {time.time() - start:.0f} s")

    # a whole run gives the window bounds, the same run then dumps one window at a time
    start = time.time()
    plusargs = ["+test=workload", "+period_ns=7.2727"]
    if run([f"{work}/obj/power_sim"] + plusargs, f"{work}/workload.log") != 0:
        print(tail(f"{work}/workload.log"))
        fail(f"workload run stopped, see {work}/workload.log")
    found = figures(f"{work}/workload.log")
    verdict = [line.strip() for line in open(f"{work}/workload.log", errors="replace") if line.startswith("BENCH ")]
    print(f"idle power: workload run {time.time() - start:.0f} s, bench verdict {verdict[-1] if verdict else 'none'}")
    spans = {}
    for name, (first, last) in windows.items():
        if first not in found or last not in found:
            fail(f"the workload run printed no FIGURE {first if first not in found else last}")
        begin = found[first]
        end = min(found[last], begin + args.window_us * 1000.0)
        if end - begin < 1000.0:
            fail(f"{name} window {begin:.1f} to {end:.1f} ns is shorter than 1 us")
        spans[name] = (begin, end)
        start = time.time()
        vcd = f"{work}/{name}.vcd"
        command = [f"{work}/obj/power_sim"] + plusargs + [f"+dump_file={vcd}", f"+dump_from_ns={begin:.1f}",
                                                          f"+dump_to_ns={end:.1f}"]
        if run(command, f"{work}/{name}_dump.log") != 0 or not os.path.isfile(vcd) \
                or "POWER WINDOW " not in open(f"{work}/{name}_dump.log", errors="replace").read():
            print(tail(f"{work}/{name}_dump.log"))
            fail(f"{name} window not dumped")
        dropped = drop_real_variables(vcd)
        print(f"idle power: {name} window {begin / 1000:.2f} to {end / 1000:.2f} us ({first} to {last}), "
              f"{os.path.getsize(vcd) / 1e6:.0f} MB VCD, {dropped} real bench variables dropped, "
              f"{time.time() - start:.0f} s")

    # power of both windows at the typical corner
    start = time.time()
    with open(f"{work}/power.tcl", "w") as handle:
        handle.write(POWER.format(libraries=" ".join(libraries), database=database, sdc=SDC, rules=rules,
                                  set_rc=set_rc, scope=SCOPE, work=work, clock_fanout=args.clock_fanout,
                                  tree_slew=args.tree_slew,
                                  scenarios=" ".join(f"{name} {work}/{name}.vcd" for name in ("peak", "idle"))))
    if run(["openroad", "-no_init", "-no_splash", "-exit", f"{work}/power.tcl"], f"{work}/power.log") != 0:
        print(tail(f"{work}/power.log"))
        fail(f"power analysis stopped, see {work}/power.log")
    text = open(f"{work}/power.log", errors="replace").read()
    results = {}
    for match in re.finditer(r"^POWER (\w+) cells (\S+) count (\d+) total (\S+) macro (\S+) pad (\S+)", text, re.M):
        results[match.group(1)] = [float(value) for value in match.group(2, 3, 4, 5, 6)]
    groups = {}
    for match in re.finditer(r"^GROUPS (\w+) sequential (\S+) combinational (\S+) clock (\S+)", text, re.M):
        groups[match.group(1)] = [float(value) for value in match.group(2, 3, 4)]
    annotated = [int(count) for count in re.findall(r"^Annotated (\d+) pin activities", text, re.M)]
    pins = re.search(r"^PINS (\d+)", text, re.M)
    untreed = re.search(r"^UNTREED (\d+)", text, re.M)
    parasitics = re.search(r"^PARASITICS (.*)", text, re.M)
    if set(results) != {"peak", "idle"} or set(groups) != {"peak", "idle"} or len(annotated) != 2 or pins is None \
            or untreed is None:
        fail(f"no power figures for both windows, see {work}/power.log")
    shares = [min(100.0, 100.0 * count / int(pins.group(1))) for count in annotated]
    print(f"idle power: typical corner, parasitics {parasitics.group(1) if parasitics else 'unknown'}, "
          f"simulated activity on {shares[0]:.1f}% and {shares[1]:.1f}% of {pins.group(1)} pins "
          f"({time.time() - start:.0f} s)")
    if int(untreed.group(1)):
        print(f"idle power: {untreed.group(1)} pins on clock nets without a tree "
              f"(over {args.clock_fanout} clock pins), slew set to {args.tree_slew:g} ns")
    # pins left to propagated activity would make the ratio an estimate
    if min(shares) < ANNOTATED_MIN:
        fail(f"simulated activity on {min(shares):.1f}% of the pins, below {ANNOTATED_MIN:g}%")

    print(f"{'window':<7} {'from us':>8} {'to us':>8} {'cells mW':>9} {'macros mW':>10} {'pads mW':>8} {'total mW':>9}")
    for name in ("peak", "idle"):
        cells, count, total, macro, pad = results[name]
        begin, end = spans[name]
        print(f"{name:<7} {begin / 1000:8.2f} {end / 1000:8.2f} {cells * 1e3:9.3f} {macro * 1e3:10.3f} "
              f"{pad * 1e3:8.3f} {total * 1e3:9.3f}")

    # standard cells by the timer's groups, and the figures of each window for the power table
    print(f"{'window':<7} {'clock tree mW':>14} {'registers mW':>13} {'combinational mW':>17}")
    for name in ("peak", "idle"):
        cells = results[name][0]
        sequential, combinational, clock = groups[name]
        print(f"{name:<7} {clock * 1e3:8.3f} {100 * clock / cells:4.1f}% {sequential * 1e3:7.3f} "
              f"{100 * sequential / cells:4.1f}% {combinational * 1e3:11.3f} {100 * combinational / cells:4.1f}%")
        if abs(sequential + combinational + clock - cells) > 0.001 * cells:
            fail(f"the {name} window's groups add up to {(sequential + combinational + clock) * 1e3:.3f} mW, "
                 f"not its {cells * 1e3:.3f} mW of standard cells")
        total, macro, pad = results[name][2:5]
        with open(f"{work}/{name}_figures.json", "w") as handle:
            json.dump({"database": database, "window_ns": list(spans[name]), "power_mw": total * 1e3,
                       "macro_power_mw": macro * 1e3, "pad_power_mw": pad * 1e3, "clock_power_mw": clock * 1e3,
                       "sequential_power_mw": sequential * 1e3, "combinational_power_mw": combinational * 1e3},
                      handle, indent=1)
    peak = results["peak"][0]
    idle = results["idle"][0]
    if not peak > 0.0:
        fail("peak standard-cell power is not above zero")
    ratio = 100.0 * idle / peak
    if ratio > args.limit:
        print(f"idle power: FAIL, standard cells {idle * 1e3:.3f} mW idle against {peak * 1e3:.3f} mW peak, "
              f"{ratio:.1f}% above {args.limit:g}%")
        return 1
    print(f"idle power: PASS, standard cells {idle * 1e3:.3f} mW idle against {peak * 1e3:.3f} mW peak, "
          f"{ratio:.1f}% within {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
