#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys

WRAPPERS = 6
TIMEOUT = 120

HEADER = re.compile(r"^bist-history: seed (\d+), rst_n falls at ([\d.]+) ns in core cycle \d+, lane clock edges before it (\d+), "
                    r"stale bist_en history in (\d+) of \d+ lane wrappers \((.*)\)$", re.M)
LEFT_OUT = re.compile(r"^bist-history: seed \d+ left out, reset nets (\w+) still low at core cycle (\d+)", re.M)
HISTORY_DONE = re.compile(r"^bist-history: sequence done at [\d.]+ us, (\d+) failures$", re.M)
CLEAR_PASS = re.compile(r"^bist-history: clear pass (\d+) core cycles", re.M)
ERROR = re.compile(r"^\[\d+\] %Error: .*$|^%Error: .*$", re.M)
ASSERTION = re.compile(r"^\[(\d+)\] %Error: [^ ]+ Assertion failed in \w+\.dut\.u_core\.(\S+)\.(\w+): ", re.M)
AFTER_ASSERTIONS = {"bist_enable_after", "a_bist_enable_after", "b_bist_enable_after"}

FINAL_STATUS = re.compile(r"^port-b-reset: status at T \+ ([\d.]+) core cycles: test_busy (\d) test_done (\d) test_refused (\d) "
                          r"test_fail (\d{8}) ", re.M)
OUT_RESET_LOAD = re.compile(r"^port-b-reset: 0x08C loaded at T \+ ([\d.]+) core cycles, FIFO collars in port (\S+)'s half", re.M)
BENCH_FAIL = re.compile(r"^port-b-reset: FAIL .*$", re.M)


def seed_list(text):
    seeds = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        seeds.extend(range(int(first), int(last or first) + 1))
    return seeds


def run(bench, log, plusargs):
    command = [str(bench), *plusargs]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=TIMEOUT)
        code = result.returncode
        text = result.stdout.decode(errors="replace")
    except subprocess.TimeoutExpired as expired:
        code = None
        text = (expired.stdout or b"").decode(errors="replace")
    log.parent.mkdir(parents=True, exist_ok=True)
    log.write_text(text)
    return code, text


def random_start(seed):
    return [f"+verilator+seed+{seed}", "+verilator+rand+reset+2", f"+seed={seed}"]


# power-ups
def history_run(bench, log, seed):
    # The error limit lets a run go on past a failed assertion, so that every wrapper that fires is listed.
    code, text = run(bench, log, random_start(seed) + ["+verilator+error+limit+50"])
    outcome = {"seed": seed, "code": code, "log": log, "errors": ERROR.findall(text)}
    outcome["fired"] = sorted({path for _, path, name in ASSERTION.findall(text) if name in AFTER_ASSERTIONS})
    outcome["other"] = sorted({f"{path}.{name}" for _, path, name in ASSERTION.findall(text) if name not in AFTER_ASSERTIONS})
    outcome["failed"] = sorted({f"{path}.{name}" for _, path, name in ASSERTION.findall(text)})
    left_out = LEFT_OUT.search(text)
    header = HEADER.search(text)
    done = HISTORY_DONE.search(text)
    clear_pass = CLEAR_PASS.search(text)
    outcome["left_out"] = left_out.group(1) if left_out else None
    outcome["lane_edges"] = int(header.group(3)) if header else None
    outcome["stale"] = sorted(name.strip() for name in header.group(5).split(",")) if header and header.group(5) != "none" else []
    outcome["done"] = done is not None and done.group(1) == "0"
    outcome["clear_cycles"] = int(clear_pass.group(1)) if clear_pass else None
    return outcome


def history_rtl(args, seeds):
    passed = 0
    left_out = 0
    stale_runs = 0
    status = 0
    for seed in seeds:
        outcome = history_run(args.bench, args.logs / "rtl" / f"seed{seed}.log", seed)
        where = f"bist-history rtl seed {seed}"
        if outcome["code"] == 0 and outcome["left_out"] and not outcome["errors"]:
            left_out += 1
            print(f"{where}: left out, reset nets {outcome['left_out']} low before rst_n")
            continue
        stale_runs += 1 if outcome["stale"] else 0
        if outcome["code"] == 0 and outcome["done"] and not outcome["errors"] and outcome["lane_edges"] is not None:
            passed += 1
            print(f"{where}: pass (stale history in {len(outcome['stale'])} of {WRAPPERS} lane wrappers, lane clock edges before rst_n "
                  f"{outcome['lane_edges']}, clear pass {outcome['clear_cycles']} cycles, armed one pass after the arm)")
        else:
            status = 1
            first = outcome["errors"][0] if outcome["errors"] else "no error line"
            print(f"{where}: FAIL (exit {outcome['code']}, assertions failed in {', '.join(outcome['failed']) or 'none'}, first: {first}; "
                  f"see {outcome['log']})")
    print(f"bist-history rtl: {passed} power-ups pass, {left_out} left out, {len(seeds) - passed - left_out} fail, "
          f"{stale_runs} with a stale history")
    if status == 0 and passed < args.min_runs:
        print(f"bist-history rtl: FAIL {passed} power-ups ran, at least {args.min_runs} needed")
        status = 1
    if status == 0 and stale_runs < args.min_stale:
        print(f"bist-history rtl: FAIL {stale_runs} power-ups reached a stale history, at least {args.min_stale} needed")
        status = 1
    return status


def history_fault(args, seeds):
    fired_runs = 0
    bad_runs = 0
    ran = 0
    status = 0
    for seed in seeds:
        outcome = history_run(args.fault_bench, args.logs / "fault" / f"seed{seed}.log", seed)
        where = f"bist-history fault seed {seed}"
        if outcome["code"] == 0 and outcome["left_out"]:
            print(f"{where}: left out, reset nets {outcome['left_out']} low before rst_n")
            continue
        ran += 1
        if outcome["code"] != 0 or not outcome["done"] or outcome["other"]:
            status = 1
            bad_runs += 1
            print(f"{where}: FAIL (exit {outcome['code']}, other assertions {', '.join(outcome['other']) or 'none'}; see {outcome['log']})")
        elif outcome["fired"] != outcome["stale"]:
            status = 1
            bad_runs += 1
            print(f"{where}: FAIL the $past form fired in {', '.join(outcome['fired']) or 'none'}, the bench saw a stale history in "
                  f"{', '.join(outcome['stale']) or 'none'} (see {outcome['log']})")
        elif outcome["fired"]:
            fired_runs += 1
            print(f"{where}: fires as it must, in {len(outcome['fired'])} of {WRAPPERS} lane wrappers ({outcome['errors'][0]})")
        else:
            print(f"{where}: no stale history, no assertion")
    if status == 0 and fired_runs == 0:
        print(f"bist-history fault: FAIL the $past form fired in none of {ran} power-ups")
        return 1
    if status == 0:
        print(f"bist-history fault: the $past form fires in {fired_runs} of {ran} power-ups, in every wrapper with a stale "
              f"history and no other, as it must")
    else:
        print(f"bist-history fault: FAIL {bad_runs} of {ran} power-ups did not fire in exactly the wrappers with a stale history")
    return status


# out_reset in the memory test
def port_b_run(bench, log, seed, half, reset_edges):
    code, text = run(bench, log, random_start(seed) + [f"+half={half}", f"+reset_edges={reset_edges}"])
    final = FINAL_STATUS.search(text)
    load = OUT_RESET_LOAD.search(text)
    outcome = {"code": code, "log": log, "errors": ERROR.findall(text), "failures": BENCH_FAIL.findall(text),
               "passed": re.search(r"^port-b-reset: PASS$", text, re.M) is not None}
    outcome["load"] = f"out_reset at T + {load.group(1)} core cycles in port {load.group(2)}'s half" if load else "no out_reset load"
    outcome["final"] = final.groups() if final else None
    return outcome


def final_text(outcome):
    if outcome["final"] is None:
        return "no final status"
    cycles, busy, done, refused, fail = outcome["final"]
    return f"at T + {cycles} core cycles test_busy {busy} test_done {done} test_refused {refused} test_fail {fail}"


def port_b(args):
    status = 0
    for half, reset_edges in (("B", args.port_b_edges), ("A", args.port_a_edges)):
        outcome = port_b_run(args.bench, args.logs / "rtl" / f"half_{half}.log", args.seed, half, reset_edges)
        where = f"port-b-reset rtl, out_reset in port {half}'s half"
        if outcome["code"] == 0 and outcome["passed"] and not outcome["errors"] and not outcome["failures"]:
            print(f"{where}: pass ({outcome['load']}, {final_text(outcome)})")
        else:
            status = 1
            first = (outcome["failures"] + outcome["errors"] + ["no failure line"])[0]
            print(f"{where}: FAIL (exit {outcome['code']}, {outcome['load']}, {final_text(outcome)}, first: {first}; see {outcome['log']})")

    if args.fault_bench:
        outcome = port_b_run(args.fault_bench, args.logs / "fault" / "half_B.log", args.seed, "B", args.port_b_edges)
        where = "port-b-reset fault, out_reset in port B's half"
        expected = ["port-b-reset: FAIL test_fail 11000000, 00000000 expected"]
        final = outcome["final"]
        if (outcome["code"] == 0 and not outcome["errors"] and outcome["failures"] == expected and final is not None
                and final[1:4] == ("0", "1", "0") and final[4] == "11000000"):
            print(f"{where}: fails as it must with F0 and F1 set ({outcome['load']}, {final_text(outcome)})")
        else:
            status = 1
            print(f"{where}: FAIL the copy did not fail on F0 and F1 alone (exit {outcome['code']}, {outcome['load']}, "
                  f"{final_text(outcome)}; see {outcome['log']})")
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["bist-history", "port-b-reset"])
    parser.add_argument("--bench", type=pathlib.Path, required=True)
    parser.add_argument("--fault-bench", type=pathlib.Path)
    parser.add_argument("--logs", type=pathlib.Path, required=True)
    parser.add_argument("--seeds", default="1-64")
    parser.add_argument("--min-runs", type=int, default=32)
    parser.add_argument("--min-stale", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--port-b-edges", type=int, default=545)
    parser.add_argument("--port-a-edges", type=int, default=116)
    args = parser.parse_args()

    if args.check == "bist-history":
        seeds = seed_list(args.seeds)
        status = history_rtl(args, seeds)
        if args.fault_bench:
            status |= history_fault(args, seeds)
    else:
        status = port_b(args)
    sys.exit(status)


if __name__ == "__main__":
    main()
