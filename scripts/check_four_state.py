"""Four-state simulation of the lanark_atx RTL in Icarus: no output is unknown after reset.

python3 scripts/check_four_state.py [--rtl FILE ...] [--work build/checks/four_state]
"""
import argparse
import glob
import json
import os
import re
import subprocess
import sys

DIAGNOSTIC = re.compile(r"^(?P<place>[^:\s]+:\d+): (?P<kind>error|sorry): (?P<text>.*)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", nargs="+", help="RTL files in place of the design's own list")
    parser.add_argument("--bench", default="tb/four_state_tb.sv")
    parser.add_argument("--work", default="build/checks/four_state")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    with open(args.design) as handle:
        rtl = args.rtl or json.load(handle)["files"]
    models = sorted(glob.glob("tb/macros/*.v")) + ["tb/cells/asap7_cells.v"]
    sources = rtl + models + [args.bench]
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing or len(models) < 4:
        raise FileNotFoundError(f"missing sources {missing or 'tb/macros/*.v'}")
    os.makedirs(args.work, exist_ok=True)
    image = os.path.join(args.work, "four_state.vvp")
    if os.path.exists(image):
        os.remove(image)

    # compile
    # Icarus has no concurrent assertions, so they are skipped here
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-s", "four_state_tb", "-o", image] + sources
    compiled = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    with open(os.path.join(args.work, "compile.log"), "w") as handle:
        handle.write(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0 or not os.path.isfile(image):
        places = {}
        for line in (compiled.stdout + compiled.stderr).splitlines():
            found = DIAGNOSTIC.match(line)
            if found and found["kind"] == "error":
                places.setdefault(found["place"], found["text"])
        for place, text in places.items():
            print(f"icarus: {place}: {text}")
        if not places:
            print("\n".join((compiled.stdout + compiled.stderr).splitlines()[-10:]))
        print(f"FAIL four-state: Icarus cannot compile the RTL, {len(places)} lines above")
        return 2

    # simulate
    simulated = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=args.timeout)
    output = simulated.stdout + simulated.stderr
    with open(os.path.join(args.work, "simulation.log"), "w") as handle:
        handle.write(output)
    for line in output.splitlines():
        if line.startswith(("PHASE", "UNKNOWN", "LANE", "FOUR_STATE")):
            print(line)
    if simulated.returncode != 0:
        print(f"FAIL four-state: vvp exited with {simulated.returncode}")
        return 2
    if "FOUR_STATE PASS" in output and "FOUR_STATE FAIL" not in output:
        print("PASS four-state")
        return 0
    print("FAIL four-state")
    return 1


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL four-state: {error}")
        status = 2
    sys.exit(status)
