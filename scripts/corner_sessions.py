"""Runs one OpenROAD session per corner and reads back the arrivals it writes."""
import json
import os
import subprocess

CORNERS = ("SS", "FF")


def read_limits(path, defaults):
    limits = dict(defaults)
    if path:
        with open(path) as handle:
            given = json.load(handle)
        unknown = set(given) - set(defaults)
        if unknown:
            raise ValueError(f"unknown limits {sorted(unknown)} in {path}")
        limits.update(given)
    return limits


def run_corners(tcl, args, stem):
    if not os.path.isfile(args.database):
        raise FileNotFoundError(f"no database {args.database}")
    if args.spef and not os.path.isfile(args.spef):
        raise FileNotFoundError(f"no SPEF {args.spef}")
    os.makedirs(args.work, exist_ok=True)

    # both corners side by side, two threads each
    sessions = {}
    for corner in CORNERS:
        out = os.path.join(args.work, f"{stem}_{corner}.txt")
        if os.path.exists(out):
            os.remove(out)
        env = dict(os.environ, CHECK_CORNER=corner, CHECK_DATABASE=args.database, CHECK_SPEF=args.spef or "",
                   CHECK_SDC=args.sdc, CHECK_WORK=args.work, CHECK_OUT=out,
                   CHECK_ALLOW_ESTIMATE="1" if args.allow_estimate else "0")
        env.setdefault("FLOW_HOME", "/opt/orfs/flow")
        log = open(os.path.join(args.work, f"{stem}_{corner}.log"), "w")
        command = [args.openroad, "-threads", "2", "-exit", "-no_init", "-no_splash", tcl]
        sessions[corner] = (subprocess.Popen(command, env=env, stdout=log, stderr=subprocess.STDOUT), log, out)

    results = {}
    for corner, (process, log, out) in sessions.items():
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            raise RuntimeError(f"{corner} session timed out after {args.timeout} s, see {log.name}")
        log.close()
        if status != 0 or not os.path.isfile(out):
            with open(log.name) as handle:
                tail = [line for line in handle.read().splitlines() if "STA-1212" not in line][-8:]
            raise RuntimeError(f"{corner} session failed (exit {status}), see {log.name}:\n  " + "\n  ".join(tail))
        with open(out) as handle:
            lines = handle.read().splitlines()
        header = lines[0] if lines else ""
        if not header.startswith("# parasitics: "):
            raise RuntimeError(f"{corner} session wrote no parasitics line to {out}")
        results[corner] = (header[len("# parasitics: "):], [line.split() for line in lines[1:]])
    return results


def number(text, what):
    try:
        value = float(text)
    except ValueError:
        raise ValueError(f"no arrival at {what} ({text!r})")
    if value != value or abs(value) > 1e9:
        raise ValueError(f"no arrival at {what} ({text!r})")
    return value


def add_session_arguments(parser):
    parser.add_argument("--database", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--sdc", default="constraints/lanark_atx.func.sdc")
    parser.add_argument("--work", default="build/checks")
    parser.add_argument("--limits", default="")
    parser.add_argument("--allow-estimate", action="store_true",
                        help="accept placement estimates on an unrouted database, for development only")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--timeout", type=int, default=1800)
