"""Zero-delay Verilog models of ASAP7 cells, written from their Liberty functions.

python3 scripts/liberty_models.py --out models.v CELL ... (or --netlist NETLIST.v for every cell it uses)
"""
import argparse
import glob
import gzip
import os
import re
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = {"_L": "LVT", "_R": "RVT", "_SL": "SLVT"}


def liberty_files(cells):
    flavours = {label for cell in cells for suffix, label in FLAVOURS.items() if cell.endswith("ASAP7_75t" + suffix)}
    files = []
    for flavour in sorted(flavours):
        for group in GROUPS:
            found = glob.glob(os.path.join(KIT, f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"))
            if not found:
                raise FileNotFoundError(f"no {group} {flavour} SS Liberty in {KIT}")
            files.append(sorted(found)[0])
    return files


def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces")


def groups(text, kind):
    for found in re.finditer(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{", text):
        yield found.group(1).strip().strip('"'), text[found.start():block_end(text, found.start()) + 1]


def attribute(text, name):
    found = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", text)
    return found.group(1).strip() if found else None


def direct_attribute(text, name):
    # the cell's own attribute, outside its nested groups
    depth = 0
    flat = []
    for character in text[text.index("{") + 1:]:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            flat.append(character)
    return attribute("".join(flat), name)


def read_cells(cells):
    found = {}
    wanted = set(cells)
    for path in liberty_files(cells):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read().replace("\\\n", " ")
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in wanted and name not in found:
                found[name] = text[match.start():block_end(text, match.start()) + 1]
    missing = wanted - set(found)
    if missing:
        raise KeyError(f"cells not in the kit's Liberty: {sorted(missing)}")
    return found


def expression(function):
    text = function.strip()
    text = re.sub(r"\b([A-Za-z_]\w*)\s*'", r"!\1", text)
    text = text.replace("*", " & ").replace("+", " | ").replace("!", "~")
    # Liberty also writes AND as a space between operands
    text = re.sub(r"([\w)])\s+(?=[~(A-Za-z_])", r"\1 & ", text)
    text = re.sub(r"\b([01])\b", r"1'b\1", text)
    return re.sub(r"\s+", " ", text).strip()


def model(name, body):
    inputs = []
    outputs = []
    functions = {}
    for pin, text in groups(body, "pin"):
        direction = attribute(text, "direction")
        if direction == "input":
            inputs.append(pin)
        elif direction == "output":
            outputs.append(pin)
            function = attribute(text, "function") or attribute(text, "state_function")
            if function is None:
                raise ValueError(f"{name}/{pin} has no function")
            functions[pin] = function
    for bus, _ in groups(body, "bus"):
        raise ValueError(f"{name} has bus {bus}, which these models do not cover")

    lines = [f"module {name} ("]
    ports = [f"    input {pin}" for pin in inputs] + [f"    output {pin}" for pin in outputs]
    ports += ["    inout VDD", "    inout VSS"]
    lines.append(",\n".join(ports))
    lines.append(");")

    state = []
    gating = direct_attribute(body, "clock_gating_integrated_cell")
    if gating:
        if gating != "latch_posedge_precontrol" or set(inputs) != {"CLK", "ENA", "SE"}:
            raise ValueError(f"{name}: clock gate {gating} with pins {inputs} is not covered")
        # the enable latch is open while CLK is low
        lines += ["    reg IQ;", "    always @(CLK or ENA or SE)", "        if (!CLK) IQ <= ENA | SE;"]
    for kind in ("ff", "latch"):
        for variables, text in groups(body, kind):
            true_state, false_state = [item.strip() for item in variables.split(",")]
            state += [true_state, false_state]
            lines.append(f"    reg {true_state};")
            lines.append(f"    wire {false_state} = ~{true_state};")
            clear = attribute(text, "clear")
            preset = attribute(text, "preset")
            if clear:
                lines.append(f"    wire clear_active = {expression(clear)};")
            if preset:
                lines.append(f"    wire preset_active = {expression(preset)};")
            if kind == "ff":
                clock = attribute(text, "clocked_on").strip()
                edge = f"negedge {clock[1:].strip()}" if clock.startswith("!") else f"posedge {clock}"
                events = [edge] + (["posedge clear_active"] if clear else []) + (["posedge preset_active"] if preset else [])
                lines.append(f"    always @({' or '.join(events)})")
                update = f"{true_state} <= {expression(attribute(text, 'next_state'))};"
            else:
                lines.append("    always @*")
                update = f"if ({expression(attribute(text, 'enable'))}) {true_state} <= {expression(attribute(text, 'data_in'))};"
            if clear and preset:
                both = {"L": "1'b0", "H": "1'b1"}.get(attribute(text, "clear_preset_var1"), "1'bx")
                lines.append(f"        if (clear_active && preset_active) {true_state} <= {both};")
                lines.append(f"        else if (clear_active) {true_state} <= 1'b0; else if (preset_active) {true_state} <= 1'b1; else {update}")
            elif clear:
                lines.append(f"        if (clear_active) {true_state} <= 1'b0; else {update}")
            elif preset:
                lines.append(f"        if (preset_active) {true_state} <= 1'b1; else {update}")
            else:
                lines.append(f"        {update}")
    if re.search(r"\bstatetable\b", body) and not gating:
        raise ValueError(f"{name} has a state table, which these models do not cover")

    for pin in outputs:
        lines.append(f"    assign {pin} = {expression(functions[pin])};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_models(cells, path):
    bodies = read_cells(cells)
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for name in sorted(cells):
            handle.write(model(name, bodies[name]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("cells", nargs="+")
    args = parser.parse_args()
    write_models(args.cells, args.out)
    print(f"{len(args.cells)} cell models written to {args.out}")


if __name__ == "__main__":
    sys.exit(main())
