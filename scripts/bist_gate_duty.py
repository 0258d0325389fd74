#!/usr/bin/env python3
"""Memory test leaf gate duty of the eight SRAM wrappers on one run of the locked bench."""
import argparse
import re
import sys

GATE_LINE = re.compile(
    r"BIST_GATE_DUTY \S*\.u_core\.(u_lane[01]\.u_hist\.u_(?:state_even|state_odd|epoch_store)|u_fifo_(?:hi|lo))"
    r"\.u_duty cycles (\d+) enable (\d+) busy (\d+) gated (\d+)$")
GATES = [f"u_lane{lane}.u_hist.u_{name}" for lane in range(2) for name in ("state_even", "state_odd", "epoch_store")] \
    + ["u_fifo_hi", "u_fifo_lo"]


def fail(text):
    print(f"bist-gate-duty: FAIL {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="log of a bench run with the duty monitor bound into the wrappers")
    parser.add_argument("--closed", action="store_true",
                        help="a run without a memory test, in which every gate must stay closed")
    args = parser.parse_args()

    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.log}: {error}")

    bench = [line for line in lines if line.startswith("BENCH ")]
    if not bench or bench[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in bench):
        fail(f"the run did not end in BENCH PASS ({bench[-1] if bench else 'no BENCH line'})")
    errors = [line for line in lines if "%Error" in line or "Assertion failed" in line]
    if errors:
        fail(f"the run reported an error: {errors[0]}")

    gates = {}
    for line in lines:
        if not line.startswith("BIST_GATE_DUTY"):
            continue
        match = GATE_LINE.match(line)
        if not match:
            fail(f"unparsed line: {line}")
        if match[1] in gates:
            fail(f"repeated gate: {line}")
        gates[match[1]] = [int(value) for value in match.groups()[1:]]
    if len(gates) != len(GATES):
        fail(f"{len(gates)} gates reported, {len(GATES)} expected; missing {sorted(set(GATES) - set(gates))}")

    status = 0
    for name in GATES:
        cycles, enable, busy, gated = gates[name]
        duty = 100.0 * enable / cycles if cycles else 0.0
        print(f"bist-gate-duty: {name} cycles {cycles} enable {enable} ({duty:.2f}%) busy {busy} gated {gated}")
        if gated != enable:
            print(f"bist-gate-duty: {name} passed {gated} edges in {enable} enabled cycles")
            status = 1
        if args.closed and enable:
            print(f"bist-gate-duty: {name} open in {enable} cycles of a run without a memory test")
            status = 1
        if not args.closed and not 0 < busy <= enable:
            print(f"bist-gate-duty: {name} open in {enable} cycles, its collar busy in {busy}")
            status = 1
    if status:
        fail("a gate is open where it must not be, or its edges do not follow its enable")
    print(f"bist-gate-duty: PASS {len(GATES)} gates, {'all closed' if args.closed else 'open while their collars run'}")


if __name__ == "__main__":
    main()
