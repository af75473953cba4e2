#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import subprocess
import sys
import tempfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts" / "xcheck"))
from kit_models import macro_models  # noqa: E402

GATE_CELL = "sg13g2_slgcp_1"
CLOCK = "clk_core"
MARK = "enable_rates"
COLUMNS = ["instance", "clk_edges", "passed_edges", "share_of_core_cycles_passed", "share_of_core_cycles_blocked"]

# counting models, for simulation only
MODELS = """\
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable_latch = 1'b0;
  longint unsigned clock_edges = 0;
  longint unsigned passed_edges = 0;
  longint unsigned gated_edges = 0;

  always_latch if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;

  always @(posedge CLK) begin
    clock_edges <= clock_edges + 1;
    if (enable_latch) passed_edges <= passed_edges + 1;
  end

  always @(posedge GCLK) gated_edges <= gated_edges + 1;

  final $display("%(mark)s gate %%m %%0d %%0d %%0d", clock_edges, passed_edges, gated_edges);
endmodule

module %(mark)s_clock_edges (input clock);
  longint unsigned edges = 0;

  always @(posedge clock) edges <= edges + 1;

  final $display("%(mark)s clock %%m %%0d", edges);
endmodule

bind %(top)s %(mark)s_clock_edges u_%(mark)s_clock_edges (.clock(%(clock)s));
"""

INSTANCE = re.compile(r"^\s*" + GATE_CELL + r"\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def netlist_gates(path):
    gates = {}
    for match in INSTANCE.finditer(Path(path).read_text()):
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(match.group(2))}
        gates[plain(match.group(1))] = (pins.get("CLK"), pins.get("GCLK"))
    if not gates:
        raise ValueError("%s has no %s instance" % (path, GATE_CELL))
    return gates


def bench_settings(design_path, test):
    design = json.loads(Path(design_path).read_text())
    bench = design["bench"]
    runs = [entry for entry in bench["plusargs"] if shlex.split(entry)[0] == "+test=" + test]
    if len(runs) != 1:
        raise ValueError("%s lists %d runs of +test=%s" % (design_path, len(runs), test))
    for folder in bench.get("data", []):
        if not (ROOT / folder).is_dir():
            raise ValueError("bench data folder %s is missing" % folder)
    return {"dut": design["top"], "top": bench["top"], "files": [ROOT / path for path in bench["files"]],
            "include": [ROOT / path for path in bench.get("inc", [])], "timescale": bench["timescale"],
            "plusargs": shlex.split(runs[0])}


def build(folder, settings, netlist, threads, timeout):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    models = folder / "counting_models.sv"
    models.write_text(MODELS % {"mark": MARK, "top": settings["dut"], "clock": CLOCK})
    sources = [str(path) for path in macro_models([netlist])] + [str(models), str(netlist)]
    sources += [str(path) for path in settings["files"]]
    # a flat netlist gives a large model: -O0 builds it in about 80 s against 7 min at -O1, for a 20 s run
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "--timescale", settings["timescale"], "+define+FUNCTIONAL", "--top-module", settings["top"],
               "-Mdir", str(folder / "obj"), "-o", "bench", "-j", str(threads), "--build-jobs", str(threads),
               "--output-split-cfuncs", "1000",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 OBJCACHE="]
    command += ["-I%s" % path for path in settings["include"]] + sources
    (folder / "compile.cmd").write_text(" ".join(shlex.quote(part) for part in command) + "\n")
    start = time.monotonic()
    with open(folder / "compile.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    seconds = time.monotonic() - start
    if result.returncode != 0:
        raise RuntimeError("verilator failed with code %d, see %s" % (result.returncode, folder / "compile.log"))
    return folder / "obj" / "bench", seconds


def simulate(folder, binary, settings, timeout):
    command = [str(binary)] + settings["plusargs"]
    (Path(folder) / "run.cmd").write_text(" ".join(shlex.quote(part) for part in command) + "\n")
    start = time.monotonic()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    seconds = time.monotonic() - start
    text = result.stdout + result.stderr
    (Path(folder) / "run.log").write_text(text)
    if result.returncode != 0:
        raise RuntimeError("simulation ended with code %d, see %s" % (result.returncode, Path(folder) / "run.log"))
    return text, seconds


def read_counts(text, gates):
    failures = re.findall(r"^BENCH FAIL.*$", text, re.M)
    if failures:
        raise ValueError("the bench failed: %s" % failures[0])
    if not re.search(r"^BENCH PASS$", text, re.M):
        raise ValueError("the bench did not report BENCH PASS")
    clocks = re.findall(r"^%s clock (\S+) (\d+)$" % MARK, text, re.M)
    if len(clocks) != 1:
        raise ValueError("expected one %s count, found %d" % (CLOCK, len(clocks)))
    path, core_edges = clocks[0]
    prefix = path.rsplit(".", 1)[0] + "."
    core_edges = int(core_edges)
    if core_edges == 0:
        raise ValueError("%s never rose" % CLOCK)

    counts = {}
    for path, clock_edges, passed, gated in re.findall(r"^%s gate (\S+) (\d+) (\d+) (\d+)$" % MARK, text, re.M):
        if not path.startswith(prefix):
            raise ValueError("gate %s is outside the design %s" % (path, prefix))
        name = path[len(prefix):]
        if name not in gates:
            raise ValueError("gate %s is not in the netlist" % name)
        if name in counts:
            raise ValueError("gate %s counted twice" % name)
        if int(passed) != int(gated):
            raise ValueError("gate %s passed %s edges but GCLK rose %s times" % (name, passed, gated))
        counts[name] = (int(clock_edges), int(passed))
    missing = sorted(set(gates) - set(counts))
    if missing:
        raise ValueError("%d gates have no count, first %s" % (len(missing), missing[0]))

    # a gate's clock edges are the passed edges of the gate or port that drives its CLK
    driven = {gclk: name for name, (_, gclk) in gates.items()}
    traced = 0
    for name, (clk, _) in gates.items():
        if clk == CLOCK:
            expected = core_edges
        elif clk in driven:
            expected = counts[driven[clk]][1]
        else:
            continue
        traced += 1
        if counts[name][0] != expected:
            raise ValueError("gate %s saw %d clock edges where its driver passed %d" % (
                name, counts[name][0], expected))
    return core_edges, counts, traced


def write_table(path, core_edges, counts):
    with open(path, "w") as table:
        table.write("\t".join(COLUMNS) + "\n")
        table.write("%s\t%d\t%d\t%.6f\t%.6f\n" % (CLOCK, core_edges, core_edges, 1.0, 0.0))
        for name in sorted(counts):
            clock_edges, passed = counts[name]
            table.write("%s\t%d\t%d\t%.6f\t%.6f\n" % (name, clock_edges, passed, passed / core_edges,
                                                    (clock_edges - passed) / core_edges))


def measure(design, netlist, folder, output, test, threads, timeout):
    settings = bench_settings(design, test)
    gates = netlist_gates(netlist)
    binary, compile_seconds = build(folder, settings, netlist, threads, timeout)
    text, run_seconds = simulate(folder, binary, settings, timeout)
    core_edges, counts, traced = read_counts(text, gates)
    write_table(output, core_edges, counts)
    return core_edges, counts, traced, compile_seconds, run_seconds


def self_test(threads):
    failures = []

    def expect(label, condition):
        if not condition:
            failures.append(label)
        print("self-test: %-58s %s" % (label, "ok" if condition else "FAILED"))

    def rejected(label, text, gates):
        try:
            read_counts(text, gates)
            expect(label, False)
        except ValueError as error:
            expect(label + " (%s)" % error, True)

    gates = {"u_idle.u_clock_gate.u_cell": (CLOCK, "idle_clk"), "clock_gate_bank": ("idle_clk", "bank_clk")}
    good = "\n".join(["BENCH PASS", "%s clock tb.dut.u_%s_clock_edges 800" % (MARK, MARK),
                      "%s gate tb.dut.u_idle.u_clock_gate.u_cell 800 700 700" % MARK,
                      "%s gate tb.dut.clock_gate_bank 700 300 300" % MARK]) + "\n"
    core_edges, counts, traced = read_counts(good, gates)
    expect("a passing log is read", core_edges == 800 and counts["clock_gate_bank"] == (700, 300) and traced == 2)
    rejected("a log without BENCH PASS is an error", good.replace("BENCH PASS", "window 0 done"), gates)
    rejected("a log with a BENCH FAIL line is an error", good + "BENCH FAIL at 10.000 ns (workload): x\n", gates)
    rejected("a gate without a count is an error", good, dict(gates, clock_gate_other=(CLOCK, "other_clk")))
    rejected("a count for a gate not in the netlist is an error", good, {"clock_gate_bank": gates["clock_gate_bank"]})
    rejected("passes that differ from GCLK edges are an error", good.replace("700 300 300", "700 300 299"), gates)
    rejected("a nested gate off its driver's passes is an error", good.replace("700 300 300", "699 300 300"), gates)
    rejected("a log without the clock count is an error",
             "\n".join(line for line in good.splitlines() if " clock " not in line), gates)

    # a small design through the real build: a gate that passes 7 of 8 cycles and a bank gate below it that
    # passes phases 1, 3 and 5, over 800 cycles
    with tempfile.TemporaryDirectory(prefix="enable_rates_") as scratch:
        scratch = Path(scratch)
        (scratch / "tiny.v").write_text("""\
module tiny (input clk_core, input scan_en, output [2:0] held);
  reg [2:0] phase = 3'd0;
  reg [2:0] bank = 3'd0;
  wire idle_clk;
  wire bank_clk;
  always @(posedge clk_core) phase <= phase + 3'd1;
  sg13g2_slgcp_1 \\u_idle.u_clock_gate.u_cell  (.CLK(clk_core), .GATE(phase != 3'd7), .GCLK(idle_clk), .SCE(scan_en));
  sg13g2_slgcp_1 clock_gate_bank (.CLK(idle_clk), .GATE(phase[0]), .GCLK(bank_clk), .SCE(scan_en));
  always @(posedge bank_clk) bank <= phase;
  assign held = bank;
endmodule
""")
        (scratch / "tiny_tb.sv").write_text("""\
module tiny_tb;
  logic clk_core = 1'b0;
  logic scan_en = 1'b0;
  logic [2:0] held;
  tiny dut (.*);
  initial begin
    repeat (1600) #5 clk_core = ~clk_core;
    $display("BENCH PASS");
    $finish;
  end
endmodule
""")
        settings = {"dut": "tiny", "top": "tiny_tb", "files": [scratch / "tiny_tb.sv"], "include": [],
                    "timescale": "1ns/1ps", "plusargs": []}
        try:
            binary, _ = build(scratch / "build", settings, scratch / "tiny.v", threads, 600)
            text, _ = simulate(scratch / "build", binary, settings, 60)
            core_edges, counts, traced = read_counts(text, netlist_gates(scratch / "tiny.v"))
            expect("simulated counts are 800, 800/700 and 700/300",
                   core_edges == 800 and counts == {"u_idle.u_clock_gate.u_cell": (800, 700),
                                                    "clock_gate_bank": (700, 300)} and traced == 2)
        except (RuntimeError, ValueError, subprocess.TimeoutExpired) as error:
            expect("small design builds and runs (%s)" % error, False)

    print("self-test: %s" % ("FAILED: " + ", ".join(failures) if failures else "passed"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="clock gate enable rates of a gated netlist on the bench workload")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--design", default=str(ROOT / "eco" / "design.json"))
    parser.add_argument("--netlist", default=str(ROOT / "build" / "lp" / "synth" / "reports" / "gated_generic.v"))
    parser.add_argument("--build", default=str(ROOT / "build" / "lp" / "rates"))
    parser.add_argument("--output", help="rates table (default: enable_rates.tsv in the build folder)")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each of the build and the run")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(arguments.threads)

    output = arguments.output or str(Path(arguments.build) / "enable_rates.tsv")
    try:
        core_edges, counts, traced, compile_seconds, run_seconds = measure(
            arguments.design, arguments.netlist, arguments.build, output, arguments.test, arguments.threads,
            arguments.timeout)
    except (RuntimeError, ValueError, OSError, KeyError, subprocess.TimeoutExpired) as error:
        print("enable rates: FAILED: %s" % error)
        return 1
    never = sum(1 for clock_edges, passed in counts.values() if passed == 0)
    always = sum(1 for clock_edges, passed in counts.values() if passed == clock_edges)
    print("enable rates: bench passed, %d %s rising edges, %d gates counted (%d checked against their driver), "
          "%d never pass, %d pass every edge" % (core_edges, CLOCK, len(counts), traced, never, always))
    print("enable rates: build %.0f s, run %.0f s, table %s" % (compile_seconds, run_seconds, output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
