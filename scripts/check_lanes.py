"""Per-lane data-to-clock skew of lanark_atx at SS and FF, written as a reStructuredText table.

python3 scripts/check_lanes.py --database build/flow/6_final.odb [--spef FILE] [--table build/checks/lane_skew.rst]
"""
import argparse
import sys

from corner_sessions import CORNERS, add_session_arguments, number, read_limits, run_corners

LIMITS = {"spread_ps": 40.0, "edge_ps": 500.0, "edge_tolerance_ps": 60.0}
LANES = 8


def lane_figures(records, corner):
    lanes = {}
    for record in records:
        kind, lane, name = record[0], int(record[1]), record[2]
        entry = lanes.setdefault(lane, {"data": [], "edge": None})
        if kind == "data":
            entry["data"] += [number(record[3], f"{name} at {corner}"), number(record[4], f"{name} at {corner}")]
        elif kind == "edge":
            entry["edge"] = number(record[3], f"{name} at {corner}")
    if sorted(lanes) != list(range(LANES)):
        raise RuntimeError(f"lanes {sorted(lanes)} at {corner}, expected 0 to {LANES - 1}")
    for lane, entry in lanes.items():
        if len(entry["data"]) != 34 or entry["edge"] is None:
            raise RuntimeError(f"lane {lane} at {corner}: {len(entry['data']) // 2} data pins, edge {entry['edge']}")
    return lanes


def main():
    parser = argparse.ArgumentParser()
    add_session_arguments(parser)
    parser.add_argument("--table", default="build/checks/lane_skew.rst")
    args = parser.parse_args()
    limits = read_limits(args.limits, LIMITS)
    low = limits["edge_ps"] - limits["edge_tolerance_ps"]
    high = limits["edge_ps"] + limits["edge_tolerance_ps"]

    results = run_corners(__file__.replace("check_lanes.py", "lane_arrivals.tcl"), args, "lanes")

    header = ("lane", "corner", "data first (ps)", "data last (ps)", "spread (ps)", "tx_fclk rise (ps)",
              "edge after last (ps)", "edge after first (ps)", "result")
    rows = []
    misses = []
    for corner in CORNERS:
        for lane, entry in sorted(lane_figures(results[corner][1], corner).items()):
            first = min(entry["data"])
            last = max(entry["data"])
            spread = last - first
            after_last = entry["edge"] - last
            after_first = entry["edge"] - first
            faults = []
            if spread > limits["spread_ps"]:
                faults.append("spread")
            if after_last < low:
                faults.append("edge early")
            if after_first > high:
                faults.append("edge late")
            misses += [f"lane {lane} at {corner}: {fault}" for fault in faults]
            rows.append((str(lane), corner, f"{first:.1f}", f"{last:.1f}", f"{spread:.1f}", f"{entry['edge']:.1f}",
                         f"{after_last:.1f}", f"{after_first:.1f}", ", ".join(faults) or "pass"))

    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    parasitics = {corner: results[corner][0] for corner in CORNERS}
    if parasitics["SS"] == parasitics["FF"]:
        source = f"Parasitics were {parasitics['SS']} at both corners."
    else:
        source = f"Parasitics were {parasitics['SS']} at SS and {parasitics['FF']} at FF."
    notes = ["Arrivals are taken from the late analysis of each corner without derates, over both transitions "
             "of the 17 data and valid pins of a lane. " + source,
             f"The spread limit is {limits['spread_ps']:.0f} ps, and the rising edge of tx_fclk must land "
             f"{low:.0f} ps or more after the last pin and {high:.0f} ps or less after the first."]
    with open(args.table, "w") as handle:
        handle.write("\n".join(lines) + "\n\n" + "\n".join(notes) + "\n")
    print("\n".join(lines))
    print("\n".join(notes))
    print(f"table written to {args.table}")

    for miss in misses:
        print(f"FAIL lanes {miss}")
    if not misses:
        print("PASS lanes")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL lanes: {error}")
        status = 2
    sys.exit(status)
