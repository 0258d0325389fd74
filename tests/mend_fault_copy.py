#!/usr/bin/env python3
import json
import pathlib
import re
import shutil
import sys

# the bist_en history as $past on the gated clock again, in place of the registers that rst_n clears
HISTORY_BLOCK = re.compile(r"  // The histor(?:y is a register|ies are registers) .*?\n  end\n\n(?=  (?:a_)?bist_enable_after:)", re.S)
HISTORY_USE = re.compile(r"\(\|(?:a_|b_)?bist_en_changed\)")
PAST_FORM = "($past(bist_en != bist_en_q) || $past(bist_en != bist_en_q, 2))"

# FIFO port B on the output reset again, also while it runs on core_clk in the memory test
PORT_B_RESET = re.compile(r"(\.rst_n_b\s*)\(port_b_rst_n\)")

FAULTS = {
    "bist-history": {
        "rtl/cdr_sram_64x64.sv": (1, 1),
        "rtl/cdr_sram_256x48.sv": (1, 1),
        "rtl/cdr_sram_2p_256x32.sv": (1, 2),
    },
    "port-b-reset": {
        "rtl/cdr_core.sv": (0, 2),
    },
}


def edit(fault, text, blocks, uses):
    if fault == "bist-history":
        text, found_blocks = HISTORY_BLOCK.subn("", text)
        text, found_uses = HISTORY_USE.subn(lambda match: PAST_FORM, text)
        if (found_blocks, found_uses) != (blocks, uses):
            return None, f"expected {blocks} history blocks and {uses} assertions reading them, found {found_blocks} and {found_uses}"
    else:
        text, found_uses = PORT_B_RESET.subn(r"\1(out_rst_n)", text)
        if found_uses != uses:
            return None, f"expected {uses} FIFO wrappers with rst_n_b on port_b_rst_n, found {found_uses}"
    return text, None


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in FAULTS:
        sys.exit(f"usage: mend_fault_copy.py {{{','.join(FAULTS)}}} DESIGN_JSON SOURCE OUT")
    fault = sys.argv[1]
    design, source, out = (pathlib.Path(name) for name in sys.argv[2:])

    files = [pathlib.Path(name) for name in json.loads(design.read_text())["files"]]
    if out.exists():
        shutil.rmtree(out)
    for name in files:
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source / name, target)

    for name, (blocks, uses) in FAULTS[fault].items():
        target = out / name
        text, problem = edit(fault, target.read_text(), blocks, uses)
        if problem:
            shutil.rmtree(out)
            sys.exit(f"mend_fault_copy: FAIL {fault} in {name}: {problem}")
        target.write_text(text)

    edited = ", ".join(pathlib.Path(name).name for name in FAULTS[fault])
    print(f"mend_fault_copy: {len(files)} files in {out}, {fault} undone in {edited}")


if __name__ == "__main__":
    main()
