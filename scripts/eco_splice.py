#!/usr/bin/env python3
"""Put the routed wiring of the ECO's touched nets into the edited DEF."""

import argparse
import sys
from pathlib import Path


def net_entries(lines, path):
    """Start and end line of each entry of the NETS section, by net name."""
    try:
        start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
        end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    except StopIteration:
        sys.exit(f"eco splice: {path} has no NETS section")
    entries = {}
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.lstrip().startswith("- "):
            sys.exit(f"eco splice: {path}:{index + 1}: a net entry was expected")
        name = line.split()[1]
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries[name] = (first, index + 1)
        index += 1
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edited", required=True, help="DEF with the edit, the touched nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--touched", required=True, help="touched nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    edited = Path(args.edited).read_text().splitlines(keepends=True)
    routed = Path(args.routed).read_text().splitlines(keepends=True)
    touched = [line.strip() for line in Path(args.touched).read_text().splitlines() if line.strip()]
    # DEF escapes the brackets of names that are not bus bits of a port.
    names = {name: name.replace("[", "\\[").replace("]", "\\]") for name in touched}
    edited_entries = net_entries(edited, args.edited)
    routed_entries = net_entries(routed, args.routed)

    replacements = {}
    for name in touched:
        key = next((candidate for candidate in (name, names[name]) if candidate in edited_entries), None)
        if key is None or key not in routed_entries:
            sys.exit(f"eco splice: net {name} is missing from one of the DEF files")
        first, last = edited_entries[key]
        old_head = edited[first].split("+")[0].split()
        new_lines = routed[routed_entries[key][0]:routed_entries[key][1]]
        new_head = new_lines[0].split("+")[0].split()
        if sorted(old_head) != sorted(new_head):
            sys.exit(f"eco splice: net {name} has other pins in the routed DEF")
        pins = "".join(new_lines).split("+")[0].count("(")
        if pins > 1 and not any("ROUTED" in line for line in new_lines):
            sys.exit(f"eco splice: net {name} has no wiring in the routed DEF")
        if any("ROUTED" in line for line in edited[first:last]):
            sys.exit(f"eco splice: net {name} still has wiring in the edited DEF")
        replacements[first] = (last, new_lines)

    out = []
    index = 0
    while index < len(edited):
        if index in replacements:
            last, new_lines = replacements[index]
            out.extend(new_lines)
            index = last
        else:
            out.append(edited[index])
            index += 1
    Path(args.out).write_text("".join(out))
    print(f"eco splice: wiring of {len(replacements)} nets taken from {args.routed}")


if __name__ == "__main__":
    main()
