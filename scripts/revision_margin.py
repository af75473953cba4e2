#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ("func", "shift")
CORNERS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
BARS = {"setup": 0.05, "hold": 0.02}
KINDS = ("port budget", "macro read", "macro input", "clock gate", "divider loop", "divider", "register", "crossing")
ROW = re.compile(r"(func|shift) (slow|typical|fast) (setup|hold) (%s) +(-?\d+\.\d{3})  (\S+ \(\S+\) -> \S+ \(\S+\))"
                 % "|".join(KINDS))
REVISION = re.compile(r'revision\s*:\s*"\$Revision:\s*(\S+)\s*\$"')
SESSION_TIMEOUT = 1800


def cell_liberty(liberty, corner):
    if liberty == "kit":
        folder = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"
    else:
        folder = Path(os.environ.get("FLOW_HOME", "")) / "platforms/ihp-sg13g2/lib"
    return folder / f"sg13g2_stdcell_{CORNERS[corner]}.lib"


def revision_of(path):
    try:
        with open(path, errors="replace") as channel:
            head = channel.read(4000)
    except OSError:
        return "unreadable"
    found = REVISION.search(head)
    return found.group(1) if found else "unknown"


# report texts by (mode, corner), None where the report is missing
def parse(texts):
    rows = []
    errors = []
    for mode in MODES:
        for corner in CORNERS:
            text = texts.get((mode, corner))
            if text is None:
                errors.append(f"{mode} {corner}: no report")
                continue
            seen = set()
            for number, line in enumerate(text.splitlines(), 1):
                if not line.strip():
                    continue
                found = ROW.fullmatch(line.rstrip())
                if not found:
                    errors.append(f"{mode} {corner} line {number}: not parsed: {line.strip()}")
                    continue
                row_mode, row_corner, check, kind, slack, path = found.groups()
                if (row_mode, row_corner) != (mode, corner):
                    errors.append(f"{mode} {corner} line {number}: row of {row_mode} {row_corner}")
                    continue
                if (check, kind) in seen:
                    errors.append(f"{mode} {corner} line {number}: second {check} row for {kind}")
                    continue
                seen.add((check, kind))
                rows.append((mode, corner, check, kind, float(slack), path))
            for check in BARS:
                if not any(seen_check == check for seen_check, _ in seen):
                    errors.append(f"{mode} {corner}: no {check} row")
    return rows, errors


def failing(row):
    return row[4] < BARS[row[2]]


def read_reports(folder):
    texts = {}
    for mode in MODES:
        for corner in CORNERS:
            report = folder / f"{mode}_{corner}.txt"
            texts[(mode, corner)] = report.read_text() if report.is_file() else None
    return texts


# the cell liberty that each session's log says it read
def liberty_read(folder, liberty, require):
    lines = []
    errors = []
    for mode in MODES:
        for corner in CORNERS:
            log = folder / f"{mode}_{corner}.log"
            if not log.is_file():
                if require:
                    errors.append(f"{mode} {corner}: no session log")
                continue
            read = [line.split(None, 1)[1].strip() for line in log.read_text(errors="replace").splitlines()
                    if line.startswith("liberty: ")]
            cells = [path for path in read if "sg13g2_stdcell" in Path(path).name]
            expected = cell_liberty(liberty, corner)
            if [os.path.normpath(path) for path in cells] != [os.path.normpath(expected)]:
                errors.append(f"{mode} {corner}: read {cells or 'no cell liberty'}, expected {expected}")
            for path in read:
                entry = path + (f" (revision {revision_of(path)})" if path in cells else "")
                if entry not in lines:
                    lines.append(entry)
    if not lines:
        lines.append("not confirmed, no session logs")
    return lines, errors


def run_session(liberty, mode, corner, odb, parasitics, folder):
    report = folder / f"{mode}_{corner}.txt"
    log = folder / f"{mode}_{corner}.log"
    report.unlink(missing_ok=True)
    env = dict(os.environ, FLOW_DESIGN="tusk_eq", FLOW_BUILD=str(folder / "flow"), PATHS_LIBERTY=liberty,
               PATHS_MODE=mode, PATHS_CORNER=corner, PATHS_ODB=str(odb),
               PATHS_SPEF=str(parasitics / f"{CORNERS[corner]}.spef"), PATHS_REPORT=str(report))
    command = ["openroad", "-no_splash", "-exit", str(ROOT / "scripts/worst_paths.tcl")]
    try:
        with open(log, "w") as channel:
            result = subprocess.run(command, cwd=ROOT, env=env, stdout=channel, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT)
    except FileNotFoundError:
        return f"{liberty} {mode} {corner}: openroad not found"
    except subprocess.TimeoutExpired:
        return f"{liberty} {mode} {corner}: openroad timed out after {SESSION_TIMEOUT} s (see {log})"
    if result.returncode != 0:
        return f"{liberty} {mode} {corner}: openroad exit {result.returncode} (see {log})"
    return None


def run_all(liberties, odb, parasitics, work, jobs):
    errors = []
    for path in [odb] + [parasitics / f"{name}.spef" for name in CORNERS.values()]:
        if not path.is_file():
            errors.append(f"missing input {path}")
    if errors:
        return errors
    sessions = []
    for liberty in liberties:
        (work / liberty / "flow").mkdir(parents=True, exist_ok=True)
        for mode in MODES:
            for corner in CORNERS:
                sessions.append((liberty, mode, corner, odb, parasitics, work / liberty))
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for error in pool.map(lambda session: run_session(*session), sessions):
            if error:
                errors.append(error)
    return errors


def order(row):
    return MODES.index(row[0]), list(CORNERS).index(row[1]), list(BARS).index(row[2]), row[4]


def row_text(row):
    mode, corner, check, kind, slack, path = row
    verdict = "FAIL" if failing(row) else "PASS"
    return f"{mode:5} {corner:7} {check:5} {kind:12} {slack:+8.3f}  {verdict}  {path}"


# worst slack of each kind on both revisions; the worst path of a kind can differ between them
def offsets(kit_rows, platform_rows):
    kit = {row[:4]: row for row in kit_rows}
    platform = {row[:4]: row for row in platform_rows}
    table = []
    errors = []
    for key in list(kit) + [key for key in platform if key not in kit]:
        if key not in kit or key not in platform:
            errors.append(f"{' '.join(key)}: only in the {'kit' if key in kit else 'platform'} report")
            continue
        same = kit[key][5] == platform[key][5]
        table.append(key + (kit[key][4], platform[key][4], kit[key][4] - platform[key][4], same))
    return table, errors


def offset_text(entry):
    mode, corner, check, kind, kit, platform, offset, same = entry
    path = "same path" if same else "other path"
    return f"{mode:5} {corner:7} {check:5} {kind:12} {kit:+8.3f} {platform:+8.3f} {offset:+8.3f}  {path}"


def check(args):
    work = Path(args.work)
    liberties = ["kit", "platform"] if args.compare else [args.liberty]
    errors = []
    if not args.reports_only:
        errors += run_all(liberties, Path(args.odb), Path(args.parasitics), work, args.jobs)

    results = {}
    read = {}
    for liberty in liberties:
        rows, parse_errors = parse(read_reports(work / liberty))
        read[liberty], log_errors = liberty_read(work / liberty, liberty, not args.reports_only)
        errors += [f"{liberty}: {error}" for error in parse_errors + log_errors]
        results[liberty] = rows

    checked = "kit" if args.compare else args.liberty
    rows = sorted(results[checked], key=order)
    misses = [row for row in rows if failing(row)]
    source = f"reports in {work}" if args.reports_only else f"{args.odb} with {args.parasitics}"
    lines = [f"worst path of each kind with the {checked} cell liberty, {source}",
             f"bars: setup {BARS['setup']:.3f} ns, hold {BARS['hold']:.3f} ns"]
    for liberty in liberties:
        lines.append(f"liberty read ({liberty}):")
        lines += [f"  {entry}" for entry in read[liberty]]
    lines.append("")
    lines += [row_text(row) for row in rows]

    if args.compare:
        table, compare_errors = offsets(results["kit"], results["platform"])
        errors += compare_errors
        table.sort(key=order)
        lines += ["", "offset of the kit's revision against the platform's (kit - platform, ns)",
                  f"{'mode':5} {'corner':7} {'check':5} {'kind':12} {'kit':>8} {'platform':>8} {'offset':>8}"]
        lines += [offset_text(entry) for entry in table]

    lines.append("")
    lines += [f"error: {error}" for error in errors]
    passed = not errors and not misses
    verdict = "PASS" if passed else f"FAIL ({len(misses)} under the bars, {len(errors)} errors)"
    lines.append(f"revision margin: {verdict}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    return 0 if passed else 1


# planted reports
def planted(setup_slack="0.050", drop=None):
    texts = {}
    for mode in MODES:
        for corner in CORNERS:
            path = "u_a.q[0]$_DFF_P_/Q (clk_core) -> u_b.d[1]$_DFF_P_/D (clk_core)"
            texts[(mode, corner)] = (
                f"{mode} {corner} setup register     {setup_slack:>8}  {path}\n"
                f"{mode} {corner} setup divider loop    0.445  {path}\n"
                f"{mode} {corner} setup port budget     0.076  tap_ready (clk_core) -> u_c.buffer[95]$_DFFE_PP_/D (clk_core)\n"
                f"{mode} {corner} setup crossing        6.050  u_cdc.hold[9]$_DFFE_PP_/Q (clk_core) -> u_cdc.data[9]$_DFFE_PN0P_/D (clk_fabric)\n"
                f"{mode} {corner} hold macro input     0.020  u_d.entry[0][44]$_DFFE_PP_/Q (clk_core) -> u_d.u_ram/A_DIN[44] (clk_core)\n"
                f"{mode} {corner} hold divider          0.232  {path}\n")
    if drop:
        texts[drop] = None
    return texts


def self_test():
    failures = []

    rows, errors = parse(planted())
    if errors or any(failing(row) for row in rows) or len(rows) != 36:
        failures.append(f"good reports: {errors or [row_text(row) for row in rows if failing(row)]}")

    rows, errors = parse(planted(setup_slack="0.049"))
    misses = [row for row in rows if failing(row)]
    if errors or len(misses) != 6 or any(row[2:4] != ("setup", "register") for row in misses):
        failures.append(f"setup at 0.049: {len(misses)} misses, errors {errors}")

    texts = planted()
    texts[("shift", "typical")] = texts[("shift", "typical")].replace("0.020", "0.019")
    misses = [row for row in parse(texts)[0] if failing(row)]
    if [row[:4] for row in misses] != [("shift", "typical", "hold", "macro input")]:
        failures.append(f"hold at 0.019: {misses}")

    texts = planted()
    texts[("func", "fast")] += (
        "func fast setup clock path      0.100  u_a.q[0]$_DFF_P_/Q (clk_core) -> u_g.u_cell/GATE (clk_core)\n"
        "func fast hold register         0.300  u_a.q[0]$_DFF_P_/Q (clk_core) -> u_b.d[2]$_DFF_P_/D (clk_core) 2\n")
    errors = parse(texts)[1]
    if len([error for error in errors if "not parsed" in error]) != 2:
        failures.append(f"unparsed lines passed: {errors}")

    errors = parse(planted(drop=("shift", "fast")))[1]
    if errors != ["shift fast: no report"]:
        failures.append(f"missing corner: {errors}")

    texts = planted()
    texts[("func", "slow")] = "".join(line + "\n" for line in texts[("func", "slow")].splitlines() if " hold " not in line)
    errors = parse(texts)[1]
    if errors != ["func slow: no hold row"]:
        failures.append(f"no hold row: {errors}")

    texts = planted()
    texts[("func", "typical")] = texts[("func", "slow")]
    errors = parse(texts)[1]
    if not any("row of func slow" in error for error in errors):
        failures.append(f"report of another corner passed: {errors}")

    kit = parse(planted(setup_slack="0.001"))[0]
    platform = parse(planted(setup_slack="0.070"))[0]
    table, errors = offsets(kit, platform)
    register = [entry for entry in table if entry[2:4] == ("setup", "register")]
    if errors or len(table) != 36 or len(register) != 6 or any(abs(entry[6] + 0.069) > 1e-9 for entry in register):
        failures.append(f"offsets: {errors or register}")

    for failure in failures:
        print(f"self-test: {failure}")
    print("self-test:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb")
    parser.add_argument("--parasitics", help="folder of sign-off's SPEF, one file per corner")
    parser.add_argument("--work")
    parser.add_argument("--out")
    parser.add_argument("--liberty", choices=("kit", "platform"), default="kit")
    parser.add_argument("--compare", action="store_true")
    parser.add_argument("--reports-only", action="store_true")
    parser.add_argument("--jobs", type=int, choices=(1, 2, 3), default=3)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.work or not args.out:
        parser.error("--work and --out are required")
    if not args.reports_only and not (args.odb and args.parasitics):
        parser.error("--odb and --parasitics are required unless --reports-only")
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
