#!/usr/bin/env python3
"""Leaf clock gate duty of the 32 elastic buffers on a workload run against the planned bound."""
import argparse
import math
import re
import sys

GATE_LINE = re.compile(
    r"GATE_DUTY \S*\.g_lane\[(\d)\]\.g_pin\[(\d+)\]\.u_ebuf\.u_duty"
    r" cycles (\d+) enable (\d+) clear_disarm (\d+) gated (\d+)"
    r" window_ns (-?[\d.]+) (-?[\d.]+) window_cycles (\d+) window_enable (\d+) window_clear_disarm (\d+)$")
FIGURE_LINE = re.compile(r"FIGURE (peak_start_ns|peak_end_ns) ([\d.]+)$")

PLAN = """Planned enable duty of each leaf gate: the gate opens in its pin's write slot (at most one
cycle in 16), in its take (at most one per 16 write slots, since a record holds 48 bits and a
slot writes at most 3), in the clear pass and at a disarm. Over N cycles of the buffer's clock
after reset, with F cycles of clear or disarm, enable cycles and gated clock edges must each be
at most ceil(N / 16) + ceil(N / 256) + F."""


def planned(cycles, forced):
    return math.ceil(cycles / 16) + math.ceil(cycles / 256) + forced


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def fail(text):
    print(f"gate-duty: FAIL {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="log of the workload run with the duty monitor")
    parser.add_argument("--window", action="store_true",
                        help="the run was given the bench's peak window, which must match its figures")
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
        if not line.startswith("GATE_DUTY"):
            continue
        match = GATE_LINE.match(line)
        if not match:
            fail(f"unparsed line: {line}")
        lane, pin = int(match[1]), int(match[2])
        if lane > 1 or pin > 15 or (lane, pin) in gates:
            fail(f"unexpected or repeated gate: {line}")
        numbers = [int(value) for value in match.groups()[2:6]]
        window = (float(match[7]), float(match[8]))
        window_numbers = [int(value) for value in match.groups()[8:11]]
        gates[lane, pin] = numbers, window, window_numbers
    if len(gates) != 32:
        missing = sorted({(lane, pin) for lane in range(2) for pin in range(16)} - set(gates))
        fail(f"{len(gates)} gates reported, 32 expected; missing {missing}")

    figures = {}
    for line in lines:
        match = FIGURE_LINE.match(line)
        if match:
            figures[match[1]] = float(match[2])
    peak = None
    if args.window:
        if len(figures) != 2:
            fail("the run printed no peak window figures")
        peak = (figures["peak_start_ns"], figures["peak_end_ns"])
        for (lane, pin), (_, window, window_numbers) in gates.items():
            if abs(window[0] - peak[0]) > 0.05 or abs(window[1] - peak[1]) > 0.05 or window_numbers[0] == 0:
                fail(f"lane {lane} pin {pin} counted over {window} ns, not the peak window {peak} ns")

    print(PLAN)
    print()
    if peak:
        print(f"Peak window {peak[0]:.1f} to {peak[1]:.1f} ns (reported, not judged).")
        print()
    print("| lane | pin | cycles | enable | clear or disarm | gated edges | planned at most | duty % | planned % | peak duty % |")
    print("|---|---|---|---|---|---|---|---|---|---|")
    over = []
    for (lane, pin), (numbers, _, window_numbers) in sorted(gates.items()):
        cycles, enable, forced, gated = numbers
        bound = planned(cycles, forced)
        peak_duty = f"{percent(window_numbers[1], window_numbers[0]):.2f}" if peak else "-"
        print(f"| {lane} | {pin} | {cycles} | {enable} | {forced} | {gated} | {bound} | "
              f"{percent(enable, cycles):.2f} | {percent(bound, cycles):.2f} | {peak_duty} |")
        if cycles == 0:
            over.append(f"lane {lane} pin {pin} saw no clock edge after reset")
        if enable > bound:
            over.append(f"lane {lane} pin {pin} enable {enable} cycles over its planned {bound}")
        if gated > bound:
            over.append(f"lane {lane} pin {pin} gated clock {gated} edges over its planned {bound}")
    print()

    duty = {key: percent(numbers[1], numbers[0]) for key, (numbers, _, _) in gates.items()}
    largest = max(duty, key=duty.get)
    summary = f"largest duty {duty[largest]:.2f}% (lane {largest[0]} pin {largest[1]})"
    if peak:
        peak_duty = {key: percent(wn[1], wn[0]) for key, (_, _, wn) in gates.items()}
        top = max(peak_duty, key=peak_duty.get)
        summary += f", over the peak window {peak_duty[top]:.2f}% (lane {top[0]} pin {top[1]})"
    for text in over:
        print(f"gate-duty: {text}")
    if over:
        fail(f"{len(over)} over the planned duty; {summary}")
    print(f"gate-duty: PASS 32 gates within the planned duty; {summary}")


if __name__ == "__main__":
    main()
