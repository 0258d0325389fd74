#!/usr/bin/env python3
"""Copy the RTL with a fault in one pin's leaf clock gate, chosen when the bench runs.

The copy's buffers take +gate_fault=KIND and +gate_fault_pin=N (lane * 16 + pin). KIND is
drop-take (the take left out of the enable), hold-open (the enable tied high) or test-open
(the test enable inverted). With neither given, the copy behaves as the RTL.
"""
import json
import pathlib
import shutil
import sys

FAULT_DECODE = """
  // fault of the copy, chosen by plusargs
  bit drop_take_fault;
  bit hold_open_fault;
  bit test_open_fault;

  initial begin
    string fault;
    int    fault_pin;
    fault = "none";
    fault_pin = -1;
    void'($value$plusargs("gate_fault=%s", fault));
    void'($value$plusargs("gate_fault_pin=%d", fault_pin));
    drop_take_fault = fault_pin == PIN && fault == "drop-take";
    hold_open_fault = fault_pin == PIN && fault == "hold-open";
    test_open_fault = fault_pin == PIN && fault == "test-open";
    if (fault_pin == PIN) $display("gate fault %s on pin %0d at %m", fault, PIN);
  end
"""


def replace_once(text, old, new, name):
    count = text.count(old)
    if count != 1:
        sys.exit(f"gate_fault_copy: {name}: expected one '{old.strip()}', found {count}")
    return text.replace(old, new)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gate_fault_copy.py DESIGN_JSON OUT")
    design, out = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])

    files = [pathlib.Path(name) for name in json.loads(design.read_text())["files"]]
    if out.exists():
        shutil.rmtree(out)
    for name in files:
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(name, target)

    ebuf = out / "rtl/cdr_ebuf.sv"
    text = ebuf.read_text()
    text = replace_once(text, "  parameter int EB_DEPTH = 56\n) (",
                        "  parameter int EB_DEPTH = 56,\n  parameter int PIN = 0\n) (", ebuf.name)
    text = replace_once(text, "  assign gate_enable = write | take | clear | disarm;",
                        FAULT_DECODE + "\n  assign gate_enable = hold_open_fault | write | (take & ~drop_take_fault)"
                        " | clear | disarm;", ebuf.name)
    text = replace_once(text, "    .test_enable(scan_enable),",
                        "    .test_enable(scan_enable ^ test_open_fault),", ebuf.name)
    ebuf.write_text(text)

    framer = out / "rtl/cdr_framer.sv"
    text = framer.read_text()
    text = replace_once(text, "        .EB_DEPTH(EB_DEPTH)\n      ) u_ebuf (",
                        "        .EB_DEPTH(EB_DEPTH),\n        .PIN(PIN)\n      ) u_ebuf (", framer.name)
    framer.write_text(text)

    print(f"gate_fault_copy: {len(files)} files in {out}, cdr_ebuf.sv and cdr_framer.sv with the gate faults")


if __name__ == "__main__":
    main()
