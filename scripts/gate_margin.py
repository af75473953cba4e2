#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIBERTIES = ("kit", "platform")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
CLONE = re.compile(r"_clone_\d+$")
SESSION_TIMEOUT = 1800


def run(liberty, corner, odb, spef, folder):
    report = folder / f"{liberty}_{corner}.tsv"
    log = folder / f"{liberty}_{corner}.log"
    report.unlink(missing_ok=True)
    env = dict(os.environ, FLOW_DESIGN="tusk_eq_lp", FLOW_BUILD=str(folder / "flow"), PATHS_LIBERTY=liberty,
               PATHS_MODE="func", PATHS_CORNER=corner, PATHS_ODB=str(odb), PATHS_SPEF=str(spef),
               PATHS_REPORT=str(report))
    with open(log, "w") as channel:
        result = subprocess.run(["openroad", "-no_splash", "-exit", str(ROOT / "scripts/gate_margin.tcl")], cwd=ROOT,
                                env=env, stdout=channel, stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT)
    if result.returncode != 0 or not report.is_file():
        raise RuntimeError(f"{liberty} {corner}: openroad exit {result.returncode}, see {log}")
    return read(report)


def read(path):
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["gate", "setup_ns", "hold_ns"]:
        raise ValueError(f"{path}: not a gate margin table")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3:
            raise ValueError(f"{path} line {number}: {line}")
        rows[fields[0]] = (float(fields[1]), float(fields[2]))
    if not rows:
        raise ValueError(f"{path}: no gate")
    return rows


def by_group(tables, prefix):
    groups = {}
    for (liberty, corner), rows in tables.items():
        for gate, (setup, hold) in rows.items():
            if not gate.startswith(prefix):
                continue
            group = CLONE.sub("", gate)
            entry = groups.setdefault(group, {"clones": set(), "setup": {}, "hold": {}})
            entry["clones"].add(gate)
            key = f"{liberty} {corner}"
            entry["setup"][key] = min(setup, entry["setup"].get(key, setup))
            entry["hold"][key] = min(hold, entry["hold"].get(key, hold))
    return groups


def summary(groups, setup_bar, hold_bar):
    lines = ["group  gates  worst setup ns (revision corner)  worst hold ns (revision corner)  short"]
    short = []
    for group, entry in sorted(groups.items(), key=lambda item: min(item[1]["setup"].values())):
        setup_key = min(entry["setup"], key=entry["setup"].get)
        hold_key = min(entry["hold"], key=entry["hold"].get)
        setup = entry["setup"][setup_key]
        hold = entry["hold"][hold_key]
        is_short = setup < setup_bar or hold < hold_bar
        if is_short:
            short.append((group, setup, setup_key, hold, hold_key))
        lines.append(f"{group}  {len(entry['clones'])}  {setup:.3f} ({setup_key})  {hold:.3f} ({hold_key})  "
                     f"{'yes' if is_short else 'no'}")
    return lines, short


def self_test():
    failures = []

    def expect(label, condition):
        print("self-test: %-48s %s" % (label, "ok" if condition else "FAILED"))
        if not condition:
            failures.append(label)

    tables = {("kit", "slow"): {"clock_gate_a": (0.30, 0.5), "clock_gate_a_clone_1": (0.05, 0.5),
                                "clock_gate_b": (0.40, 0.4), "u_engine.u_clock_gate.u_cell": (-1.0, 0.1)},
              ("platform", "fast"): {"clock_gate_a": (2.0, 0.01), "clock_gate_a_clone_1": (2.0, 0.3),
                                     "clock_gate_b": (2.0, 0.3), "u_engine.u_clock_gate.u_cell": (3.0, 0.1)}}
    groups = by_group(tables, "clock_gate_")
    expect("clones fold into their group", set(groups) == {"clock_gate_a", "clock_gate_b"})
    lines, short = summary(groups, 0.12, 0.02)
    expect("the worst clone decides", [entry[0] for entry in short] == ["clock_gate_a"])
    expect("idle gates are left out", "u_engine.u_clock_gate.u_cell" not in groups)
    path = Path("/tmp/gate_margin_self_test.tsv")
    path.write_text("gate\tsetup_ns\n")
    try:
        read(path)
        expect("a table without hold is an error", False)
    except ValueError:
        expect("a table without hold is an error", True)
    path.write_text("gate\tsetup_ns\thold_ns\n")
    try:
        read(path)
        expect("an empty table is an error", False)
    except ValueError:
        expect("an empty table is an error", True)
    print("self-test: %s" % ("FAILED: " + ", ".join(failures) if failures else "passed"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="enable margin of every register-bank gate on both cell liberties")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--odb")
    parser.add_argument("--spef", nargs=2, metavar=("SLOW", "FAST"))
    parser.add_argument("--work", default="build/lp/gate_margin")
    parser.add_argument("--prefix", default="clock_gate_")
    parser.add_argument("--setup-bar", type=float, default=0.12)
    parser.add_argument("--hold-bar", type=float, default=0.02)
    parser.add_argument("--out")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not arguments.odb or not arguments.spef:
        parser.error("--odb and --spef are needed")
    folder = Path(arguments.work).resolve()
    (folder / "flow" / "reports").mkdir(parents=True, exist_ok=True)
    spefs = dict(zip(("slow", "fast"), (Path(path).resolve() for path in arguments.spef)))
    tables = {}
    for liberty in LIBERTIES:
        for corner in CORNERS:
            tables[(liberty, corner)] = run(liberty, corner, Path(arguments.odb).resolve(), spefs[corner], folder)
    groups = by_group(tables, arguments.prefix)
    if not groups:
        print("gate margin: no register-bank gate")
        return 1
    lines, short = summary(groups, arguments.setup_bar, arguments.hold_bar)
    lines.append(f"{len(groups)} groups, {len(short)} under +{arguments.setup_bar:.2f} ns setup or "
                 f"+{arguments.hold_bar:.2f} ns hold at the enable")
    text = "\n".join(lines) + "\n"
    if arguments.out:
        Path(arguments.out).write_text(text)
    sys.stdout.write(text)
    return 1 if short else 0


if __name__ == "__main__":
    sys.exit(main())
