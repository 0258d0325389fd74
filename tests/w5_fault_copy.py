#!/usr/bin/env python3
"""Copy the RTL with the W5 fix undone.

The copy's FIFO wrappers clear port A's functional registers on the core reset again, as
release 1.1 did, in place of the FIFO's core-side reset (rst_n_a_fifo).
"""
import json
import pathlib
import shutil
import sys

FIXED = """  (* keep *) always_ff @(posedge a_clk or negedge rst_n_a_fifo) begin
    if (!rst_n_a_fifo) begin
      macro_a_men_q <= 1'b0;"""

UNFIXED = """  (* keep *) always_ff @(posedge a_clk or negedge rst_n_a) begin
    if (!rst_n_a) begin
      macro_a_men_q <= 1'b0;"""


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: w5_fault_copy.py DESIGN_JSON SOURCE OUT")
    design, source, out = (pathlib.Path(name) for name in sys.argv[1:])

    files = [pathlib.Path(name) for name in json.loads(design.read_text())["files"]]
    if out.exists():
        shutil.rmtree(out)
    for name in files:
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source / name, target)

    wrapper = out / "rtl/cdr_sram_2p_256x32.sv"
    text = wrapper.read_text()
    count = text.count(FIXED)
    if count != 1:
        shutil.rmtree(out)
        sys.exit(f"w5_fault_copy: FAIL expected one port A register block on rst_n_a_fifo in {wrapper.name}, found {count}")
    wrapper.write_text(text.replace(FIXED, UNFIXED))

    print(f"w5_fault_copy: {len(files)} files in {out}, {wrapper.name} with port A's registers on rst_n_a")


if __name__ == "__main__":
    main()
