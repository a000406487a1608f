"""core_clk insertion delay and skew over every register and SRAM clock pin, at SS and at FF.

python3 scripts/check_clock.py --database build/flow/6_final.odb [--spef FILE] [--limits FILE]
"""
import argparse
import sys

from corner_sessions import CORNERS, add_session_arguments, number, read_limits, run_corners

LIMITS = {"insertion_ps": 350.0, "skew_ps": 80.0}


def main():
    parser = argparse.ArgumentParser()
    add_session_arguments(parser)
    args = parser.parse_args()
    limits = read_limits(args.limits, LIMITS)

    results = run_corners(__file__.replace("check_clock.py", "clock_arrivals.tcl"), args, "clock")

    rows = []
    misses = []
    for corner in CORNERS:
        parasitics, records = results[corner]
        if not records:
            raise RuntimeError(f"no core_clk sinks at {corner}")
        arrivals = [(number(record[2], record[0]), record[0]) for record in records]
        latest = max(arrivals)
        earliest = min(arrivals)
        skew = latest[0] - earliest[0]
        macros = sum(1 for record in records if record[1].startswith("fake"))
        rows.append((corner, len(records), macros, earliest, latest, skew, parasitics))
        if latest[0] > limits["insertion_ps"]:
            misses.append(f"insertion {latest[0]:.1f} ps at {corner} ({latest[1]})")
        if skew > limits["skew_ps"]:
            misses.append(f"skew {skew:.1f} ps at {corner}")

    print(f"{'corner':<7} {'sinks':>6} {'SRAMs':>6} {'earliest ps':>12} {'latest ps':>10} {'skew ps':>8}")
    for corner, count, macros, earliest, latest, skew, _ in rows:
        print(f"{corner:<7} {count:>6} {macros:>6} {earliest[0]:>12.1f} {latest[0]:>10.1f} {skew:>8.1f}")
    for corner, _, _, earliest, latest, _, parasitics in rows:
        print(f"{corner}: earliest {earliest[1]}, latest {latest[1]}")
        print(f"{corner}: parasitics {parasitics}")
    print(f"limits: insertion {limits['insertion_ps']:.0f} ps, skew {limits['skew_ps']:.0f} ps, "
          "late arrivals of the rising edge without derates")

    for miss in misses:
        print(f"FAIL clock {miss}")
    if not misses:
        print("PASS clock")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL clock: {error}")
        status = 2
    sys.exit(status)
