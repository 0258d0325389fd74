#!/usr/bin/env python3
"""Copy the RTL with faults in its leaf clock gates, chosen when the bench runs.

The copy's buffers take +gate_fault=KIND and +gate_fault_pin=N (lane * 16 + pin). KIND is
drop-take (the take left out of the enable), hold-open (the enable tied high) or test-open
(the test enable inverted). The memory test gates take +bist_fault=KIND in every SRAM wrapper
and collar: drop-active (bist_active left out of the enable), hold-open (the enable tied high)
or idle-toggle (the collar's data register inverted in IDLE). With none given, the copy
behaves as the RTL.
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

WRAPPERS = ["rtl/cdr_sram_64x64.sv", "rtl/cdr_sram_256x48.sv", "rtl/cdr_sram_2p_256x32.sv"]
COLLAR = "rtl/cdr_bist_collar.sv"

WRAPPER_FAULT = """  // fault of the copy, chosen by plusarg
  bit drop_active_fault;
  bit hold_open_fault;

  initial begin
    string fault;
    fault = "none";
    void'($value$plusargs("bist_fault=%s", fault));
    drop_active_fault = fault == "drop-active";
    hold_open_fault = fault == "hold-open";
    if (drop_active_fault || hold_open_fault) $display("bist fault %s at %m", fault);
  end

  assign gate_enable = hold_open_fault | (bist_active & ~drop_active_fault) | test_start;"""

COLLAR_FAULT = """  // fault of the copy, chosen by plusarg
  bit idle_toggle_fault;

  initial begin
    string fault;
    fault = "none";
    void'($value$plusargs("bist_fault=%s", fault));
    idle_toggle_fault = fault == "idle-toggle";
    if (idle_toggle_fault) $display("bist fault %s at %m", fault);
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

    for name in WRAPPERS:
        wrapper = out / name
        text = replace_once(wrapper.read_text(), "  assign gate_enable = bist_active | test_start;",
                            WRAPPER_FAULT, wrapper.name)
        wrapper.write_text(text)

    collar = out / COLLAR
    text = collar.read_text()
    text = replace_once(text, "  // test pins, registered once more at the macro\n",
                        COLLAR_FAULT + "  // test pins, registered once more at the macro\n", collar.name)
    text = replace_once(text, "    data_q_next = data_q;\n",
                        "    data_q_next = data_q ^ (idle_toggle_fault && state == IDLE);\n", collar.name)
    collar.write_text(text)

    print(f"gate_fault_copy: {len(files)} files in {out}, cdr_ebuf.sv and cdr_framer.sv with the buffer gate faults,"
          " the SRAM wrappers and the collar with the memory test gate faults")


if __name__ == "__main__":
    main()
