#!/usr/bin/env python3
"""Scan shift through every chain of a stitched tusk_eq netlist, checked against the chain list, in Icarus."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "xcheck"))
import kit_models  # noqa: E402
import scan_cone  # noqa: E402

ROOT = kit_models.ROOT
BENCH = Path(__file__).resolve().parent / "tusk_eq_scan_tb.sv"
TOP = "tusk_eq_scan_tb"
CHAINS = 8
BUILD = ROOT / "build" / "verify" / "scan_shift"
TINY_NETLIST = ROOT / "tests" / "cases" / "scan_shift_tiny.v"
TINY_CHAINS = ROOT / "tests" / "cases" / "scan_shift_tiny_chains.txt"
SPARE_PREFIX = "spare_"
STREAM = re.compile(r"^chain (\d+) (in|out)\s+([01xz]+)$")


def read_chains(path):
    """Return ({chain: [instance by index]}, [errors]) from lines 'chain index instance'."""
    chains = {}
    errors = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            errors.append("line %d: expected 'chain index instance', read '%s'" % (number, line))
            continue
        chains.setdefault(int(fields[0]), {})[int(fields[1])] = fields[2]
    ordered = {}
    for chain in range(CHAINS):
        entries = chains.pop(chain, {})
        if not entries:
            errors.append("chain %d has no flop" % chain)
            continue
        if sorted(entries) != list(range(len(entries))):
            errors.append("chain %d: indices are not 0 to %d" % (chain, len(entries) - 1))
        ordered[chain] = [entries[index] for index in sorted(entries)]
    for chain in sorted(chains):
        errors.append("chain %d does not exist, the block has chains 0 to %d" % (chain, CHAINS - 1))
    listed = [name for flops in ordered.values() for name in flops]
    if len(set(listed)) != len(listed):
        errors.append("%d instances are listed more than once" % (len(listed) - len(set(listed))))
    return ordered, errors


def cross_check(chains, cells):
    """Every listed instance is a scan flop of the netlist, and every scan flop is listed."""
    # the flow strips the escapes from instance names
    cells = {name.replace("\\", ""): cell for name, cell in cells.items()}
    listed = {name.replace("\\", "") for flops in chains.values() for name in flops}
    absent = sorted(name for name in listed if name not in cells)
    other = sorted("%s (%s)" % (name, cells[name]) for name in listed
                   if name in cells and not cells[name].startswith("sg13g2_sdf"))
    # spare scan flops stay off the chains until a change joins one, and then the list names it
    unlisted = sorted(name for name, cell in cells.items() if cell.startswith("sg13g2_sdf") and name not in listed
                      and not name.startswith(SPARE_PREFIX))
    errors = []
    for problem, names in (("listed but not in the netlist", absent), ("listed but not scan flops", other),
                           ("scan flops on no chain", unlisted)):
        if names:
            more = ", ..." if len(names) > 3 else ""
            errors.append("%d %s: %s%s" % (len(names), problem, ", ".join(names[:3]), more))
    return errors


def read_streams(log):
    streams = {}
    for line in log.splitlines():
        match = STREAM.match(line)
        if match:
            streams.setdefault(int(match.group(1)), {})[match.group(2)] = match.group(3)
    return streams


def judge(lengths, streams, pattern):
    """Return (lines, failures). scan_out after edge m must equal scan_in at edge m - length + 1."""
    lines = []
    failures = 0
    for chain in range(CHAINS):
        length = lengths.get(chain)
        sent = streams.get(chain, {}).get("in", "")
        seen = streams.get(chain, {}).get("out", "")
        if length is None or not sent or len(sent) != len(seen) or len(seen) < length + pattern - 1:
            lines.append("chain %d: no complete stream in the log" % chain)
            failures += 1
            continue
        window = range(length - 1, length - 1 + pattern)
        wrong = [cycle for cycle in window if seen[cycle] != sent[cycle - length + 1]]
        if not wrong:
            lines.append("chain %d: length %4d, %d pattern bits out with exactly that delay" % (chain, length, pattern))
            continue
        failures += 1
        found = [delay for delay in range(1, len(seen) - pattern + 2)
                 if all(seen[cycle] == sent[cycle - delay + 1] for cycle in range(delay - 1, delay - 1 + pattern))]
        tail = seen[length - 1:length - 1 + pattern]
        if found:
            cause = "the output matches length %d" % found[0]
        elif len(set(tail)) == 1:
            cause = "the output stays at %s" % tail[0]
        else:
            cause = "the output matches no chain length"
        lines.append("chain %d: length %4d listed, %d of %d pattern bits wrong, first at cycle %d, %s" % (
            chain, length, len(wrong), pattern, wrong[0] + 1, cause))
    return lines, failures


def simulate(netlist, build, cycles, delay_ns, full):
    build.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    parsed = scan_cone.Netlist(netlist)
    cells = {name: cell for _, cell, name, _ in parsed.instances}
    reduced = build / "shift_cone.v"
    if full:
        kept = len(parsed.instances)
        reduced = netlist
    else:
        kept = scan_cone.prune(parsed, reduced, kit_models.cell_ports())
    prepare_seconds = time.monotonic() - start

    wrappers = build / "delayed_cells.v"
    kit_models.write_wrappers(wrappers, delay_ns)
    local = build / "netlist.v"
    kit_models.rewrite_netlist(reduced, local, delay_ns)
    sources = [BENCH] + kit_models.CELL_MODELS + [wrappers] + kit_models.macro_models([local]) + [local]
    log, compile_seconds, run_seconds = kit_models.compile_and_run(build, TOP, sources, ["+cycles=%d" % cycles])
    if "SCAN DONE" not in log:
        raise RuntimeError("the bench did not finish, see %s" % (build / "run.log"))
    summary = "%d of %d cells simulated, prepare %.0f s, compile %.0f s, run %.0f s" % (
        kept, len(parsed.instances), prepare_seconds, compile_seconds, run_seconds)
    return log, cells, summary


def check(netlist, chain_file, build, pattern, delay_ns, full=False, lengths_override=None, quiet=False):
    """Return (failures, lines) for one netlist and chain list."""
    chains, errors = read_chains(chain_file)
    if errors:
        return len(errors), errors
    lengths = {chain: len(flops) for chain, flops in chains.items()}
    cycles = max(lengths.values()) + pattern
    log, cells, summary = simulate(netlist, build, cycles, delay_ns, full)
    errors = cross_check(chains, cells)
    lines, failures = judge(lengths_override or lengths, read_streams(log), pattern)
    lines = errors + lines
    if not quiet:
        lines.append("%d flops on %d chains, %d shift cycles at 40 ns" % (sum(lengths.values()), len(lengths), cycles))
        lines.append("%s, logs in %s" % (summary, build))
    return failures + len(errors), lines


def self_test(pattern, delay_ns):
    results = []

    def case(label, failures, lines, expected=None):
        """expected: None for a clean pass, else the chains that must fail (empty for any failure)."""
        wrong = {int(line.split()[1].rstrip(":")) for line in lines if line.startswith("chain ") and "wrong" in line}
        if expected is None:
            good = failures == 0
        else:
            good = failures > 0 and (not expected or wrong == set(expected))
        results.append(good)
        verdict = ("passed" if good else "FAILED") if expected is None else ("caught" if good else "NOT CAUGHT")
        print("self-test: %-44s %s" % (label, verdict))
        for line in lines:
            if expected is None or "exactly that delay" not in line:
                print("    " + line)

    chains, _ = read_chains(TINY_CHAINS)
    lengths = {chain: len(flops) for chain, flops in chains.items()}
    failures, lines = check(TINY_NETLIST, TINY_CHAINS, BUILD / "tiny", pattern, delay_ns, quiet=True)
    case("tiny netlist as listed", failures, lines)

    flipped = dict(lengths)
    flipped[3] += 1
    failures, lines = check(TINY_NETLIST, TINY_CHAINS, BUILD / "tiny", pattern, delay_ns, lengths_override=flipped,
                            quiet=True)
    case("chain 3 expected one flop longer", failures, lines, [3])

    # chain 0 skips its middle flop, chain 5 ends on a flop without scan enable, chain 6 is cut
    broken = TINY_NETLIST.read_text()
    for old, new in ((".SCD(c0_1)", ".SCD(c0_0)"), (".SCD(c5_0), .SCE(scan_en)", ".SCD(c5_0), .SCE(low)"),
                     (".SCD(c6_2)", ".SCD(low)")):
        if broken.count(old) != 1:
            print("self-test: FAIL, the tiny netlist no longer has exactly one '%s'" % old)
            return 1
        broken = broken.replace(old, new)
    netlist = BUILD / "tiny_broken" / "tusk_eq.v"
    netlist.parent.mkdir(parents=True, exist_ok=True)
    netlist.write_text(broken)
    failures, lines = check(netlist, TINY_CHAINS, BUILD / "tiny_broken", pattern, delay_ns, quiet=True)
    case("chains 0, 5 and 6 broken", failures, lines, [0, 5, 6])

    renamed = BUILD / "tiny" / "renamed_chains.txt"
    renamed.write_text(TINY_CHAINS.read_text().replace("u_capture.slot[4]", "u_capture.slot[9]"))
    failures, lines = check(TINY_NETLIST, renamed, BUILD / "tiny", pattern, delay_ns, quiet=True)
    case("chain list names a flop the netlist lacks", failures, lines, [])

    failures, lines = check(TINY_NETLIST, TINY_CHAINS, BUILD / "tiny_no_delay", pattern, 0.0, quiet=True)
    case("kit models without the output delay", failures, lines, [])

    # a spare scan flop off the chains is left out by its name, and only by its name
    spare = ("  sg13g2_sdfrbpq_1 spare_c00_sdff1 (.CLK(clk_fabric_leaf), .D(low), .RESET_B(low), .SCD(low), "
             ".SCE(low));\nendmodule")
    for label, name, expected in (("spare scan flop off the chains", "spare_c00_sdff1", None),
                                  ("scan flop off the chains", "u_ahb_sdff1", [])):
        netlist = BUILD / "tiny_spare" / ("%s.v" % name)
        netlist.parent.mkdir(parents=True, exist_ok=True)
        netlist.write_text(TINY_NETLIST.read_text().replace("endmodule", spare.replace("spare_c00_sdff1", name)))
        failures, lines = check(netlist, TINY_CHAINS, BUILD / "tiny_spare", pattern, delay_ns, quiet=True)
        case(label, failures, lines, expected)

    print("self-test: %s" % ("pass" if all(results) else "FAIL"))
    return 0 if all(results) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/flow/final/tusk_eq.v", help="stitched gate-level netlist")
    parser.add_argument("--chains", default="build/flow/tusk_eq/reports/scan_chains.txt",
                        help="chain list, one line 'chain index instance' per flop")
    parser.add_argument("--pattern", type=int, default=200, help="pattern bits checked at each scan_out")
    parser.add_argument("--q-delay", type=float, default=0.1, help="output delay of every flop and latch in ns")
    parser.add_argument("--full", action="store_true",
                        help="simulate every cell, not only those that can reach scan_out in shift mode")
    parser.add_argument("--build", help="build folder (default build/verify/scan_shift/NAME)")
    parser.add_argument("--self-test", action="store_true", help="the tiny chain netlist of tests/cases, good and bad")
    arguments = parser.parse_args()

    try:
        if arguments.self_test:
            return self_test(arguments.pattern, arguments.q_delay)
        netlist = Path(arguments.netlist)
        chain_file = Path(arguments.chains)
        missing = [str(path) for path in (netlist, chain_file) if not path.is_file()]
        if missing:
            print("scan-shift: FAIL, missing %s" % ", ".join(missing))
            return 1
        name = netlist.stem if netlist.parent.name != "final" else "final"
        build = Path(arguments.build) if arguments.build else BUILD / name
        print("scan-shift: %s with %s" % (netlist, chain_file))
        failures, lines = check(netlist, chain_file, build, arguments.pattern, arguments.q_delay, arguments.full)
    except (RuntimeError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        print("scan-shift: FAIL, %s" % error)
        return 1

    for line in lines:
        print("  " + line)
    print("scan-shift: %s" % ("FAIL" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
