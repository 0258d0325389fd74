#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN = os.environ.get("DESIGN", "niihau_cdr")


def run(command, log, environment=None):
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                env=dict(os.environ, **(environment or {}))).returncode
    text = open(log, errors="replace").read()
    return status, text, time.time() - start


def verdicts(text, views, log, status):
    found = {}
    for view, verdict, message in re.findall(r"^read-back: (\S+) (pass|FAIL), (.*)$", text, re.M):
        found[view] = (verdict == "pass", message)
    for view in views:
        if view not in found:
            found[view] = (False, f"no verdict (exit {status}), see {log}")
    return found


# ports and cells of a netlist, as Yosys parses it
def netlist(path, ports, instances, supplies, work):
    name = os.path.basename(path)
    out = os.path.join(work, name)
    script = (f"read_verilog {path}; select -assert-mod-count 1 {DESIGN}; splitnets -ports; "
              f"tee -q -o {out}.inputs select -list i:*; tee -q -o {out}.outputs select -list o:*; "
              f"tee -q -o {out}.cells select -count c:*; "
              + "".join(f"tee -q -a {out}.supplies select -count w:{net}; " for net in supplies))
    if os.path.exists(f"{out}.supplies"):
        os.remove(f"{out}.supplies")
    status, text, seconds = run(["yosys", "-q", "-p", script], f"{out}.log")
    if status != 0:
        errors = [line for line in text.splitlines() if "ERROR" in line]
        return False, f"yosys ended with {status}: {errors[0] if errors else 'see ' + out + '.log'}"

    def names(suffix):
        return {line.split("/", 1)[1].strip() for line in open(f"{out}.{suffix}") if "/" in line}

    problems = []
    inputs, outputs = names("inputs"), names("outputs")
    for port, direction in ports.items():
        side = inputs if direction == "INPUT" else outputs
        if port not in side:
            problems.append(f"no {direction.lower()} port {port}")
    extra = (inputs | outputs) - set(ports)
    if extra:
        problems.append(f"ports beyond the database's: {', '.join(sorted(extra))}")
    cells = int(open(f"{out}.cells").read().split()[0])
    if cells != instances:
        problems.append(f"{cells} cells, the database has {instances}")
    note = ""
    if supplies:
        counts = [int(line.split()[0]) for line in open(f"{out}.supplies")]
        missing = [net for net, count in zip(supplies, counts) if count == 0]
        if missing:
            problems.append(f"no supply net {', '.join(missing)}")
        note = f", supply nets {', '.join(supplies)}"
    if problems:
        return False, "; ".join(problems)
    return True, f"{len(ports)} ports and {cells} cells as in the database{note}, {seconds:.0f} s"


def main():
    parser = argparse.ArgumentParser(description="read each hand-off view back with the tool that consumes it")
    parser.add_argument("--views", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--corners", default="slow typical fast")
    parser.add_argument("--modes", default="func shift memtest")
    parser.add_argument("--delay-corners", default="slow fast")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--report")
    args = parser.parse_args()

    views = os.path.abspath(args.views)
    corners = args.corners.split()
    modes = args.modes.split()
    delay_corners = args.delay_corners.split()
    work = os.path.join(views, "read_back")
    os.makedirs(work, exist_ok=True)

    def view(suffix):
        return os.path.join(views, DESIGN + suffix)

    files = {"gds": view(".gds"), "lef": view(".lef"), "netlist": view(".v"), "netlist_pg": view("_pg.v")}
    files.update({f"lib_{corner}": view(f"_{corner}.lib") for corner in corners})
    files.update({f"spef_{corner}": view(f"_{corner}.spef") for corner in corners})
    files.update({f"sdf_{corner}": view(f"_{corner}.sdf") for corner in delay_corners})
    files.update({f"sdc_{mode}": view(f"_{mode}.sdc") for mode in modes})

    results = {}
    for name, path in files.items():
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            results[name] = (False, f"missing or empty {path}")

    def present(name):
        return name not in results

    # abstract and timing models in OpenROAD, which also lists the database's ports
    ports_file = os.path.join(work, "ports.txt")
    if os.path.exists(ports_file):
        os.remove(ports_file)
    wanted = [name for name in ["lef"] + [f"lib_{corner}" for corner in corners] if present(name)]
    log = os.path.join(work, "openroad.log")
    status, text, _ = run(["openroad", "-no_init", "-no_splash", "-exit", "flow/read_back.tcl"], log,
                          {"VIEWS_DIR": views, "HANDOFF_DB": os.path.abspath(args.database),
                           "HANDOFF_CORNERS": " ".join(corners), "READ_BACK_PORTS": ports_file})
    for name, result in verdicts(text, wanted, log, status).items():
        if name in wanted:
            results[name] = result

    ports = {}
    supplies = []
    instances = None
    if os.path.isfile(ports_file):
        for line in open(ports_file):
            fields = line.split()
            if fields[0] == "instances":
                instances = int(fields[1])
            elif fields[0] == "signal":
                ports[fields[1]] = fields[2]
            elif fields[0] == "supply":
                supplies.append(fields[1])

    # the other readers, each in its own process
    def timing_session(label, corner, spef="", sdf="", sdc="", mode=""):
        log = os.path.join(work, f"sta_{label}.log")
        status, text, _ = run(["sta", "-no_init", "-no_splash", "-exit", "flow/read_back_sta.tcl"], log,
                              {"VIEWS_DIR": views, "READ_BACK_CORNER": corner, "READ_BACK_SPEF": spef,
                               "READ_BACK_SDF": sdf, "READ_BACK_SDC": sdc, "READ_BACK_MODE": mode})
        wanted = [name for name, path in (("spef_" + corner, spef), ("sdf_" + corner, sdf), ("sdc_" + mode, sdc)) if path]
        return verdicts(text, wanted, log, status)

    def gds_session():
        log = os.path.join(work, "klayout.log")
        status, text, _ = run(["klayout", "-b", "-r", "flow/read_gds.py", "-rd", f"gds={files['gds']}",
                               "-rd", f"design={DESIGN}"], log)
        return verdicts(text, ["gds"], log, status)

    def netlist_session(name, supplies):
        if not ports or instances is None:
            return {name: (False, f"no port list from the database, see {work}/openroad.log")}
        return {name: netlist(files[name], ports, instances, supplies, work)}

    jobs = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        if present("gds"):
            jobs.append(pool.submit(gds_session))
        if present("netlist"):
            jobs.append(pool.submit(netlist_session, "netlist", []))
        if present("netlist_pg"):
            jobs.append(pool.submit(netlist_session, "netlist_pg", supplies))
        for corner in corners:
            spef = files[f"spef_{corner}"] if present(f"spef_{corner}") else ""
            sdf = files[f"sdf_{corner}"] if corner in delay_corners and present(f"sdf_{corner}") else ""
            if (spef or sdf) and present("netlist"):
                jobs.append(pool.submit(timing_session, corner, corner, spef=spef, sdf=sdf))
        for mode in modes:
            if present(f"sdc_{mode}") and present("netlist"):
                jobs.append(pool.submit(timing_session, mode, corners[0], sdc=files[f"sdc_{mode}"], mode=mode))
        for job in jobs:
            results.update(job.result())

    # the STA readers need the netlist
    for name in files:
        if name not in results:
            results[name] = (False, "not read, the netlist is missing")

    lines = [f"read-back: {name} {'pass' if passed else 'FAIL'}, {message}"
             for name, (passed, message) in sorted(results.items())]
    failed = sum(not passed for passed, _ in results.values())
    lines.append(f"read-back: {len(results) - failed} passed, {failed} failed")
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
