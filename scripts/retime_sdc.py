#!/usr/bin/env python3
"""Copies of the locked constraints with the core clock at 6.73 ns (148.5 MHz)."""
import argparse
import pathlib
import sys

PERIOD = "6.73"

# The west and east budgets keep their share of the period: 3.4 and 4.3 ns
# of 8.51 become 2.69 and 3.41 ns. The lane's pixel budget is the top's plus
# the same 0.6 ns through the port column. Scan ports keep a quarter of the
# period.
EDITS = {
    "fal_top_func.sdc": [
        ("create_clock -name clk -period 8.51 [get_ports clk]",
         f"create_clock -name clk -period {PERIOD} [get_ports clk]", 1),
        ("set_input_delay {*}$core -max 3.4 [get_ports in_*]",
         "set_input_delay {*}$core -max 2.69 [get_ports in_*]", 1),
        ("set_output_delay {*}$core -max 4.3 [get_ports {out_* rec_*}]",
         "set_output_delay {*}$core -max 3.41 [get_ports {out_* rec_*}]", 1),
        ("-max [expr {0.25 * 8.51}] $core_scan_in",
         f"-max [expr {{0.25 * {PERIOD}}}] $core_scan_in", 1),
        ("-max [expr {0.25 * 8.51}] $core_scan_out",
         f"-max [expr {{0.25 * {PERIOD}}}] $core_scan_out", 1),
    ],
    "fal_lane_func.sdc": [
        ("create_clock -name clk -period 8.51 [get_ports clk]",
         f"create_clock -name clk -period {PERIOD} [get_ports clk]", 1),
        ("set_input_delay {*}$outside -max 4.0 $pixel_inputs",
         "set_input_delay {*}$outside -max 3.29 $pixel_inputs", 1),
        ("-max [expr {0.25 * 8.51}]",
         f"-max [expr {{0.25 * {PERIOD}}}]", 2),
    ],
    # The tester clocks stay at 40 ns, so the shift copies change nothing,
    # but their clock lines are checked all the same.
    "fal_top_shift.sdc": [
        ("create_clock -name clk -period 40.0 [get_ports clk]",
         "create_clock -name clk -period 40.0 [get_ports clk]", 1),
        ("create_clock -name pclk -period 40.0 [get_ports pclk]",
         "create_clock -name pclk -period 40.0 [get_ports pclk]", 1),
    ],
    "fal_lane_shift.sdc": [
        ("create_clock -name clk -period 40.0 [get_ports clk]",
         "create_clock -name clk -period 40.0 [get_ports clk]", 1),
    ],
}


def retimed(path, edits):
    text = path.read_text()
    for old, new, count in edits:
        found = text.count(old)
        if found != count:
            sys.exit(f"{path}: '{old}' found {found} times, expected {count}")
        text = text.replace(old, new)
    # Every other core-period figure must stay as locked, so an 8.51 left
    # over means an edit that this script does not know.
    if "8.51" in text:
        sys.exit(f"{path}: 8.51 left after the edits")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--locked", default="constraints", help="folder of the locked SDCs")
    parser.add_argument("--out", required=True, help="folder for the copies")
    args = parser.parse_args()

    locked = pathlib.Path(args.locked)
    out = pathlib.Path(args.out)
    copies = {name: retimed(locked / name, edits) for name, edits in EDITS.items()}
    out.mkdir(parents=True, exist_ok=True)
    for name, text in copies.items():
        header = (f"# copy of {locked / name} for a core clock of {PERIOD} ns, by scripts/retime_sdc.py;\n"
                  "# the comments below are the locked file's\n")
        (out / name).write_text(header + text)
        print(f"wrote {out / name}")


if __name__ == "__main__":
    main()
