#!/usr/bin/env python3
"""Copy SystemVerilog sources, rewriting each one-line concurrent assertion
'assert property (@(posedge clk) disable iff (!rst_n) A |-> B);' into an
immediate assertion in a clocked block, which the formal front end reads.
The form without an implication is rewritten the same way. An assertion on
$past stops the copy, unless --drop-past leaves it out, which is printed.
Any other 'assert property' stops the copy."""
import pathlib
import re
import sys

line_form = re.compile(r"^(\s*)assert property \(@\(posedge (\w+)\) disable iff \(!(\w+)\) (.*)\);\s*$")

arguments = sys.argv[1:]
drop_past = "--drop-past" in arguments
arguments = [word for word in arguments if word != "--drop-past"]
target = pathlib.Path(arguments[0])
target.mkdir(parents=True, exist_ok=True)
for name in arguments[1:]:
    source = pathlib.Path(name)
    lines = []
    for number, line in enumerate(source.read_text().splitlines(), 1):
        match = line_form.match(line)
        if match:
            indent, clock, reset, body = match.groups()
            if "$past" in body and drop_past:
                print(f"{source}:{number}: assertion on $past left out")
                continue
            if "$past" in body:
                sys.exit(f"{source}:{number}: $past is not rewritten")
            if "|->" in body:
                before, after = body.split("|->", 1)
                check = f"!({before.strip()}) || ({after.strip()})"
            else:
                check = body
            line = f"{indent}always @(posedge {clock}) if ({reset}) assert ({check});"
        elif "assert property" in line:
            sys.exit(f"{source}:{number}: an assertion of another form")
        lines.append(line)
    (target / source.name).write_text("\n".join(lines) + "\n")
