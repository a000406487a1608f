"""Scan shift simulation of the lanark_atx netlist through every chain, with cell models from the kit's Liberty.

python3 scripts/check_scan.py --netlist build/flow/6_final.v --chains build/flow/reports/scan_chains.txt
"""
import argparse
import glob
import os
import random
import re
import subprocess
import sys

from liberty_models import write_models

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_][\w$]*)\s*;")
FIXED_INPUTS = {"scan_en": 1, "test_mode": 1}


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            found = re.match(r"^chain\s+(\d+)\s*:\s*(.*)$", line.strip())
            if not found:
                raise ValueError(f"{path}:{number}: not a chain line")
            index = int(found.group(1))
            # odb writes escaped brackets, the netlist escaped identifiers, so both are compared bare
            members = [member.replace("\\", "") for member in found.group(2).split()]
            if index in chains:
                raise ValueError(f"{path}:{number}: chain {index} listed twice")
            if not members:
                raise ValueError(f"{path}:{number}: chain {index} is empty")
            chains[index] = members
    if not chains:
        raise ValueError(f"no chains in {path}")
    return chains


def read_netlist(path, top):
    masters = {}
    ports = []
    modules = set()
    module = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^\s*module\s+([A-Za-z_][\w$]*)", line)
            if found:
                module = found.group(1)
                modules.add(module)
                continue
            if module != top:
                continue
            found = PORT.match(line)
            if found:
                width = abs(int(found.group(3)) - int(found.group(4))) + 1 if found.group(2) else 0
                ports.append((found.group(1), found.group(5), width))
                continue
            found = INSTANCE.match(line)
            if found and found.group(1) not in KEYWORDS:
                masters[found.group(2).replace("\\", "")] = found.group(1)
    if top not in modules:
        raise ValueError(f"no module {top} in {path}")
    return masters, ports, modules - {top}


def testbench(path, top, ports, cycles, chains):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width else ""
        lines.append(f"    {'reg' if direction == 'input' else 'wire'} {vector}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"    {top} dut ({', '.join(connections)});")
    lines.append(f"    reg [{chains - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("    integer cycle;")
    lines.append("    integer log;")
    lines.append("    initial begin")
    lines.append('        $readmemb("pattern.mem", pattern);')
    lines.append('        log = $fopen("scan_out.txt", "w");')
    # functional clocks stopped, resets released, every other input 0
    for direction, name, width in ports:
        if direction != "input":
            continue
        value = FIXED_INPUTS.get(name, 1 if name.endswith("_rst_n") else 0)
        lines.append(f"        {name} = {{{max(width, 1)}{{1'b{value}}}}};")
    lines.append("        #10;")
    lines.append(f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append(f"            scan_in[{chains - 1}:0] = pattern[cycle];")
    lines.append("            #5 scan_clk = 1'b1;")
    lines.append(f'            #4 $fdisplay(log, "%b", scan_out[{chains - 1}:0]);')
    lines.append("            #1 scan_clk = 1'b0;")
    lines.append("        end")
    lines.append("        $fclose(log);")
    lines.append("        $finish;")
    lines.append("    end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def shift_length(driven, observed, least_compared):
    # the bit driven before edge c is seen after edge c + length - 1, true or inverted
    for delay in range(0, len(driven) - least_compared + 1):
        for inverted in (0, 1):
            if all(observed[cycle] == str(int(driven[cycle - delay]) ^ inverted)
                   for cycle in range(delay, len(driven))):
                return delay + 1, inverted
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", default="lanark_atx")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--compared", type=int, default=64, help="bits compared at each scan_out")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    for path in (args.netlist, args.chains):
        if not os.path.isfile(path):
            raise FileNotFoundError(f"no {path}")
    chains = read_chains(args.chains)
    masters, ports, own_modules = read_netlist(args.netlist, args.top)
    port_widths = {name: width for _, name, width in ports}
    count = max(chains) + 1
    if sorted(chains) != list(range(count)):
        raise ValueError(f"chains {sorted(chains)} are not numbered from 0")
    for name in ("scan_in", "scan_out"):
        if port_widths.get(name, -1) < count:
            raise ValueError(f"{count} chains but {name} has width {port_widths.get(name)}")
    for name in ("scan_clk", "scan_en", "test_mode"):
        if name not in port_widths:
            raise ValueError(f"no port {name} on {args.top}")

    # chain members against the netlist
    faults = []
    for index, members in sorted(chains.items()):
        for member in members:
            master = masters.get(member)
            if master is None:
                faults.append(f"chain {index}: {member} is not in the netlist")
            elif not master.startswith("SDF"):
                faults.append(f"chain {index}: {member} is a {master}, not a scan flop")
    listed = [member for members in chains.values() for member in members]
    if len(set(listed)) != len(listed):
        faults.append("a flop is listed in more than one place")
    for fault in faults[:20]:
        print(f"FAIL scan {fault}")
    if faults:
        return 1

    # models
    os.makedirs(args.work, exist_ok=True)
    macro_files = {os.path.basename(path)[:-2]: path for path in glob.glob("tb/macros/*.v")}
    used = set(masters.values()) - own_modules
    cells = sorted(name for name in used if name not in macro_files and not name.startswith(PHYSICAL))
    models = os.path.join(args.work, "cell_models.v")
    write_models(cells, models)
    with open(models, "a") as handle:
        for name in sorted(name for name in used if name.startswith(PHYSICAL)):
            handle.write(f"module {name} ();\nendmodule\n")
    sources = [models] + [macro_files[name] for name in sorted(used) if name in macro_files]

    # pattern and bench
    cycles = max(len(members) for members in chains.values()) + args.compared
    generator = random.Random(1)
    pattern = [[generator.randint(0, 1) for _ in range(count)] for _ in range(cycles)]
    with open(os.path.join(args.work, "pattern.mem"), "w") as handle:
        for bits in pattern:
            handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    bench = os.path.join(args.work, "scan_shift_tb.v")
    testbench(bench, args.top, ports, cycles, count)

    # simulate
    image = os.path.join(args.work, "scan_shift.vvp")
    observed_path = os.path.join(args.work, "scan_out.txt")
    for stale in (image, observed_path):
        if os.path.exists(stale):
            os.remove(stale)
    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image, bench, os.path.abspath(args.netlist)]
    command += [os.path.abspath(path) for path in sources]
    compiled = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    if compiled.returncode != 0:
        print("\n".join((compiled.stdout + compiled.stderr).splitlines()[:20]))
        raise RuntimeError("Icarus cannot compile the netlist")
    simulated = subprocess.run(["vvp", "-n", os.path.basename(image)], cwd=args.work,
                               capture_output=True, text=True, timeout=args.timeout)
    if simulated.returncode != 0 or not os.path.isfile(observed_path):
        print("\n".join((simulated.stdout + simulated.stderr).splitlines()[-20:]))
        raise RuntimeError("the shift simulation did not finish")
    with open(observed_path) as handle:
        rows = [line.strip() for line in handle if line.strip()]
    if len(rows) != cycles or any(len(row) != count for row in rows):
        raise RuntimeError(f"{observed_path} holds {len(rows)} samples, expected {cycles} of {count} bits")

    # each chain: the pattern must come out after exactly its listed length
    print(f"{'chain':>5} {'listed':>7} {'measured':>9} {'polarity':>9}  result")
    misses = 0
    for index, members in sorted(chains.items()):
        driven = [bits[index] for bits in pattern]
        observed = [row[count - 1 - index].lower() for row in rows]
        length, inverted = shift_length(driven, observed, args.compared)
        if length is None:
            states = sorted(set(observed))
            result = f"broken, scan_out[{index}] shows no shifted pattern (values {''.join(states)})"
        elif length != len(members):
            result = "wrong length"
        else:
            result = "pass"
        misses += result != "pass"
        polarity = "-" if inverted is None else ("inverted" if inverted else "true")
        print(f"{index:>5} {len(members):>7} {length or '-':>9} {polarity:>9}  {result}")
    print(f"{len(listed)} flops in {count} chains, {cycles} shift cycles")

    if misses:
        print(f"FAIL scan {misses} chains")
        return 1
    print("PASS scan")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL scan: {error}")
        status = 2
    sys.exit(status)
