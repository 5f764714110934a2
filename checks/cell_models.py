"""Write Verilog models of ASAP7 cells from the kit's Liberty, for Icarus runs.

Generated into the build folder at run time, never committed.
"""
import argparse
import glob
import gzip
import os
import re
import sys

LIBRARY_GLOB = "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_*.lib*"


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_bodies(text):
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth:
            character = text[position]
            depth += character == "{"
            depth -= character == "}"
            position += 1
        cells[match.group(1)] = text[match.end():position - 1]
    return cells


def groups(body, kind):
    found = []
    for match in re.finditer(rf"\b{kind}\s*\(([^)]*)\)\s*\{{", body):
        depth = 1
        position = match.end()
        while depth:
            character = body[position]
            depth += character == "{"
            depth -= character == "}"
            position += 1
        found.append((match.group(1).strip().strip('"'), body[match.end():position - 1]))
    return found


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"(\w|\))\s+(?=[\w(~])", r"\1 & ", text)
    return text


def model(name, body):
    pins = []
    for pin_name, pin_body in groups(body, "pin"):
        direction = attribute(pin_body, "direction")
        if direction in ("input", "output"):
            pins.append((pin_name, direction, attribute(pin_body, "function")))
    ports = ", ".join(f"{direction} {pin}" for pin, direction, _ in pins)
    lines = [f"module {name} ({ports});"]

    # integrated clock gate
    if attribute(body, "clock_gating_integrated_cell"):
        inputs = [pin for pin, direction, _ in pins if direction == "input"]
        clock = next(pin for pin in inputs if "CLK" in pin)
        enables = [pin for pin in inputs if pin != clock]
        output = next(pin for pin, direction, _ in pins if direction == "output")
        lines += ["  reg enable_latch;",
                  f"  always @* if (!{clock}) enable_latch = {' | '.join(enables)};",
                  f"  assign {output} = {clock} & enable_latch;"]

    # flip-flop
    for state, ff_body in groups(body, "ff"):
        state_names = [word.strip() for word in state.split(",")]
        clock = expression(attribute(ff_body, "clocked_on"))
        edge = f"negedge {clock[1:].strip('() ')}" if clock.startswith("~") else f"posedge {clock}"
        clear = attribute(ff_body, "clear")
        preset = attribute(ff_body, "preset")
        sensitivity = [edge]
        lines.append(f"  reg {state_names[0]};")
        lines.append(f"  wire {state_names[1]} = ~{state_names[0]};")
        body_lines = []
        for condition, value in ((clear, "1'b0"), (preset, "1'b1")):
            if condition:
                pin = condition.strip("!() ")
                sensitivity.append(f"{'negedge' if condition.startswith('!') else 'posedge'} {pin}")
                body_lines.append(f"if ({expression(condition)}) {state_names[0]} <= {value}; else")
        next_state = expression(attribute(ff_body, "next_state"))
        body_lines.append(f"{state_names[0]} <= {next_state};")
        lines.append(f"  always @({' or '.join(sensitivity)}) {' '.join(body_lines)}")

    for pin, direction, function in pins:
        if direction == "output" and function:
            lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="*", default=[])
    parser.add_argument("--cells", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    wanted = set(arguments.cells)
    for path in arguments.netlist:
        with open(path) as handle:
            wanted |= set(re.findall(r"\b(\w+_ASAP7_75t_[RLS]+)\b", handle.read()))

    library = {}
    for path in sorted(glob.glob(os.path.expandvars(LIBRARY_GLOB))):
        library.update(cell_bodies(read_text(path)))

    regular = {name: re.sub(r"_ASAP7_75t_(L|SL|SRAM)$", "_ASAP7_75t_R", name) for name in wanted}
    missing = sorted(name for name in wanted if regular[name] not in library)
    if missing:
        sys.exit(f"no Liberty cell for {', '.join(missing)}")

    with open(arguments.out, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for name in sorted(wanted):
            text = model(regular[name], library[regular[name]])
            handle.write(text.replace(f"module {regular[name]} ", f"module {name} ", 1) + "\n")
    print(f"{len(wanted)} cell models written to {arguments.out}")


if __name__ == "__main__":
    main()
