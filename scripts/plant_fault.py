#!/usr/bin/env python3
"""Plants one known fault in a copy of a netlist, RTL folder or DEF, for the checks' own failure runs."""

import argparse
import re
import shutil
import sys
from pathlib import Path


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        sys.exit(f"plant_fault: {where} holds {count} copies of {old!r}, 1 expected")
    return text.replace(old, new)


# NETLIST
# Cuts the scan link into the middle flop whose scan input comes from another
# flop, so that every flop behind it shifts in a constant.
def scan_link(source, target):
    text = Path(source).read_text()
    outputs = set(re.findall(r"\.Q\(([^()]+?)\s*\)", text))
    links = [m for m in re.finditer(r"\.SCD\(([^()]+?)\s*\)", text) if m.group(1) in outputs]
    if not links:
        sys.exit(f"plant_fault: no flop-to-flop scan link in {source}")
    link = links[len(links) // 2]
    cells = list(re.finditer(r"^\s*sky130_fd_sc_hd__\S+\s+(\S+)", text[:link.start()], re.M))
    name = cells[-1].group(1) if cells else "an unnamed flop"
    Path(target).write_text(text[:link.start()] + ".SCD(1'b0)" + text[link.end():])
    print(f"plant_fault: scan input of {name} tied low, cut from {link.group(1)}")


# RTL
def copy_rtl(source, target):
    target = Path(target)
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)
    return target


# Drops the reset of fb_rsp_ready in the frame-buffer arbiter.
def reset(source, target):
    path = copy_rtl(source, target) / "psc_fb_arbiter.sv"
    text = replace_once(path.read_text(), "      fb_rsp_ready <= 1'b0;\n", "", path)
    path.write_text(text)
    print(f"plant_fault: reset of fb_rsp_ready removed in {path}")


# Puts one more register between the top's pipeline stage and each partition.
def entry_register(source, target):
    path = copy_rtl(source, target) / "psc.sv"
    text = path.read_text()
    for k in range(4):
        text = replace_once(text, f"(entry_pipe_valid[{k}])", f"(entry_late_valid[{k}])", path)
        text = replace_once(text, f"(entry_pipe_data[{k}])", f"(entry_late_data[{k}])", path)
    stage = """  logic [3:0]       entry_late_valid;
  logic [3:0][31:0] entry_late_data;

  always_ff @(posedge clk or negedge core_rst_eff_n) begin
    if (!core_rst_eff_n) begin
      entry_late_valid <= 4'b0000;
    end else begin
      entry_late_valid <= entry_pipe_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_late_data <= entry_pipe_data;
  end

  // FRAME-BUFFER PORT
"""
    text = replace_once(text, "  // FRAME-BUFFER PORT\n", stage, path)
    path.write_text(text)
    print(f"plant_fault: one more entry register before every partition in {path}")


# DEF
# Turns the first partition by 180 degrees, or the first SRAM where the
# design has no partition.
def macro_orientation(source, target):
    text = Path(source).read_text()
    match = None
    for master in (r"psc_engine", r"sky130_sram_\S+"):
        pattern = r"(- (\S+) " + master + r"\s*\+ (?:PLACED|FIXED|FIRM) \( -?\d+ -?\d+ \) )(\S+)"
        match = re.search(pattern, text)
        if match:
            break
    if not match:
        sys.exit(f"plant_fault: no placed macro in {source}")
    turned = {"N": "S", "S": "N", "FN": "FS", "FS": "FN"}[match.group(3)]
    Path(target).write_text(text[:match.start(3)] + turned + text[match.end(3):])
    print(f"plant_fault: {match.group(2)} turned from {match.group(3)} to {turned}")


# Moves the first pin of the given port to the middle of the die's west edge.
def pin_side(source, target, port):
    text = Path(source).read_text()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    pins = re.search(r"\nPINS \d+ ;", text)
    if not die or not pins:
        sys.exit(f"plant_fault: no DIEAREA or PINS in {source}")
    y_values = [int(v) for v in re.findall(r"\( -?\d+ (-?\d+) \)", die.group(0))]
    middle = (min(y_values) + max(y_values)) // 2
    pattern = r"(- " + re.escape(port) + r" [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\S+)"
    match = re.compile(pattern, re.S).search(text, pins.end())
    if not match:
        sys.exit(f"plant_fault: no placed pin {port} in {source}")
    moved = f"{match.group(1)}0 {middle}{match.group(4)}E"
    Path(target).write_text(text[:match.start()] + moved + text[match.end():])
    print(f"plant_fault: pin {port} moved to (0, {middle}) on the west edge")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["scan-link", "reset", "entry-register", "macro-orientation", "pin-side"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--port", default="irq")
    args = parser.parse_args()
    Path(args.target).parent.mkdir(parents=True, exist_ok=True)
    if args.kind == "scan-link":
        scan_link(args.source, args.target)
    elif args.kind == "reset":
        reset(args.source, args.target)
    elif args.kind == "entry-register":
        entry_register(args.source, args.target)
    elif args.kind == "macro-orientation":
        macro_orientation(args.source, args.target)
    else:
        pin_side(args.source, args.target, args.port)


if __name__ == "__main__":
    main()
