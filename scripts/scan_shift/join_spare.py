#!/usr/bin/env python3
"""Join a spare scan flop of a clk_fabric cluster to the end of chain 7 in a gate-level netlist, as a metal-only
change of the AHB-Lite slave does it, and write the chain list that the scan shift check then expects."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "xcheck"))
import kit_models  # noqa: E402
import scan_cone  # noqa: E402
import scan_shift  # noqa: E402

CHAIN = 7
CLOCK = "clk_fabric"
RESET_PORT = "ahb_hresetn"
SCAN_ENABLE_PORT = "scan_en"
SCAN_OUT_PORT = "scan_out"
SPARE_PREFIX = "spare_"
TIE_LOW = "sg13g2_tielo"
FANOUT_LIMIT = 8
OUTPUT_NET = "eco_chain7_scan_out"
SPARE_INPUTS = ("D", "SCD", "SCE", "RESET_B")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_\d+$")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
BUILD = kit_models.ROOT / "build" / "verify" / "join_spare"


class JoinError(Exception):
    pass


def verilog_name(bit):
    name, index = bit
    text = name if SIMPLE_NAME.match(name) else "\\%s " % name
    return text if index is None else "%s[%d]" % (text, index)


def shown(bit):
    return bit[0] if bit[1] is None else "%s[%d]" % bit


class Graph:
    """Drivers and loads of every net bit of a flat netlist; assigns count as cells from right to left."""

    def __init__(self, path, ports):
        self.netlist = scan_cone.Netlist(path)
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        self.inputs, self.outputs = self._directions()
        for span, cell, name, pins in self.netlist.instances:
            if cell not in ports:
                raise JoinError("cell %s of %s has no model" % (cell, name))
            inputs, outputs = ports[cell]
            self.cells[name] = cell
            self.pins[name] = {}
            for pin, words in pins.items():
                bits = [bit for bit in self.netlist.bits(words) if bit is not None]
                if bits:
                    self.pins[name][pin] = bits[0] if len(bits) == 1 else tuple(bits)
                for bit in bits:
                    if pin in outputs:
                        self.driver[bit] = ("cell", name, pin)
                    else:
                        self.loads.setdefault(bit, []).append(("cell", name, pin))
        for index, (span, left, right) in enumerate(self.netlist.assigns):
            for target, source in zip(reversed(self.netlist.bits(left)), reversed(self.netlist.bits(right))):
                if target is None:
                    continue
                self.driver[target] = ("assign", index, source)
                if source is not None:
                    self.loads.setdefault(source, []).append(("assign", index, target))
        for port in self.outputs:
            for bit in self.netlist.bits([port]):
                self.loads.setdefault(bit, []).append(("port", port))

    def _directions(self):
        found = {"input": set(), "output": set()}
        for span in self.netlist.declarations:
            words = re.sub(r"\[[^]]*\]", " ", self.netlist.text[slice(*span)]).replace(",", " ").replace(";", " ")
            words = words.split()
            if words[0] in found:
                found[words[0]] |= {word.lstrip("\\") for word in words[1:] if word not in ("wire", "reg")}
        return found["input"], found["output"]

    def pin(self, instance, pin):
        return self.pins[instance].get(pin)

    def fanout(self, bit):
        return len(self.loads.get(bit, []))

    def clock_root(self, bit):
        for depth in range(64):
            source = self.driver.get(bit)
            if source is None:
                return bit[0] if bit[0] in self.inputs else None
            if source[0] == "assign":
                bit = source[2]
            elif BUFFER.match(self.cells[source[1]]):
                bit = self.pin(source[1], "A")
            elif CLOCK_GATE.match(self.cells[source[1]]):
                bit = self.pin(source[1], "CLK")
            else:
                return None
            if bit is None:
                return None
        return None

    def tree(self, port):
        """{bit: buffers from the port} for every net reached from an input port through buffers."""
        depth = {(port, None): 0}
        order = [(port, None)]
        for bit in order:
            for load in self.loads.get(bit, []):
                if load[0] == "assign":
                    following = load[2]
                elif load[0] == "cell" and BUFFER.match(self.cells[load[1]]):
                    following = self.pin(load[1], "X")
                else:
                    continue
                if following is not None and following not in depth:
                    depth[following] = depth[bit] + (load[0] == "cell")
                    order.append(following)
        return depth

    def scan_out_path(self, last):
        """[(element, its input bit)] from scan_out[7] back to the Q of the chain's last flop."""
        target = self.pin(last, "Q")
        bit = (SCAN_OUT_PORT, CHAIN)
        path = []
        while bit != target:
            source = self.driver.get(bit)
            if source is None:
                raise JoinError("%s is not driven from %s, the last flop of chain %d" % (shown(bit), last, CHAIN))
            if source[0] == "assign":
                element, previous = ("assign", source[1]), source[2]
            elif BUFFER.match(self.cells[source[1]]):
                element, previous = ("cell", source[1], "A"), self.pin(source[1], "A")
            else:
                raise JoinError("scan_out[%d] is driven through %s (%s), which is no buffer"
                                % (CHAIN, source[1], self.cells[source[1]]))
            path.append((element, previous))
            if previous is None or len(path) > 64:
                raise JoinError("scan_out[%d] does not lead back to %s" % (CHAIN, last))
            bit = previous
        if not path:
            raise JoinError("%s drives scan_out[%d] with no buffer or assign between them" % (last, CHAIN))
        return path


def chain_net(graph, flops, pin, port, label, named=None):
    """A net of the port's buffer tree on chain 7's flops, the latest flop first, with room for one more load."""
    tree = graph.tree(port)
    if named:
        bit = (named.lstrip("\\").strip(), None)
        if bit not in tree:
            match = re.match(r"^(.*)\[(\d+)\]$", bit[0])
            bit = (match.group(1), int(match.group(2))) if match else bit
        if bit not in tree:
            raise JoinError("%s is not reached from %s through buffers" % (named, port))
        candidates = [(bit, "the net named")]
    else:
        candidates = [(graph.pin(flop, pin), "the %s net of %s" % (pin, flop)) for flop in reversed(flops)
                      if graph.pin(flop, pin) in tree]
    for bit, origin in candidates:
        if graph.fanout(bit) < FANOUT_LIMIT:
            return bit, "%s, %s through %d buffers, %d loads now" % (origin, port, tree[bit], graph.fanout(bit) + 1)
    if named:
        raise JoinError("%s already has %d loads, the limit is %d" % (named, graph.fanout(bit), FANOUT_LIMIT))
    raise JoinError("no %s net of chain %d's flops has room for one more load under the limit of %d"
                    % (label, CHAIN, FANOUT_LIMIT))


def check_spare(graph, spare, ports):
    if spare not in graph.cells:
        raise JoinError("no instance %s in the netlist" % spare)
    cell = graph.cells[spare]
    inputs, outputs = ports[cell]
    if not spare.startswith(SPARE_PREFIX):
        raise JoinError("%s is not a spare cell (its name does not begin with %s)" % (spare, SPARE_PREFIX))
    if not set(SPARE_INPUTS + ("CLK",)) <= inputs or "Q" not in outputs:
        raise JoinError("%s is a %s, not a scan flop with D, SCD, SCE, RESET_B, CLK and Q" % (spare, cell))
    root = graph.clock_root(graph.pin(spare, "CLK")) if graph.pin(spare, "CLK") else None
    if root != CLOCK:
        raise JoinError("the clock of %s comes from %s, not from %s" % (spare, root or "no clock port", CLOCK))
    for pin in SPARE_INPUTS:
        bit = graph.pin(spare, pin)
        source = graph.driver.get(bit) if bit else None
        if source is None or source[0] != "cell" or graph.cells[source[1]] != TIE_LOW or graph.fanout(bit) != 1:
            raise JoinError("%s is not free: its %s is on %s, not alone on a tie-low cell"
                            % (spare, pin, shown(bit) if bit else "no net"))
    if graph.pin(spare, "Q"):
        raise JoinError("%s is not free: its Q drives %s" % (spare, shown(graph.pin(spare, "Q"))))


def pin_range(text, span, pin):
    """Start and end of the expression on .pin( ) within an instance."""
    start = text.index("(", span[0])
    match = re.compile(r"\.\s*%s\s*\(" % pin).search(text, start, span[1])
    if not match:
        return None
    position = match.end()
    while text[position] != ")":
        if text[position] == "\\":
            while not text[position].isspace():
                position += 1
        position += 1
    return match.end(), position


def join(netlist, chain_file, spare, netlist_out, chains_out, reset_net=None, scan_enable_net=None):
    """Write the patched netlist and chain list; return the lines of the report."""
    ports = kit_models.cell_ports()
    graph = Graph(netlist, ports)
    chains, errors = scan_shift.read_chains(chain_file)
    if errors:
        raise JoinError("chain list %s: %s" % (chain_file, "; ".join(errors[:3])))
    listed = {name.replace("\\", "") for flops in chains.values() for name in flops}
    if spare in listed:
        raise JoinError("%s is already on a chain" % spare)
    flops = [name.replace("\\", "") for name in chains[CHAIN]]
    missing = [name for name in flops if name not in graph.cells]
    if missing:
        raise JoinError("%d flops of chain %d are not in the netlist: %s" % (len(missing), CHAIN, missing[0]))
    last = flops[-1]
    if graph.clock_root(graph.pin(last, "CLK")) != CLOCK:
        raise JoinError("%s, the last flop of chain %d, is not clocked by %s" % (last, CHAIN, CLOCK))
    check_spare(graph, spare, ports)

    # the spare cuts in at the net nearest scan_out[7] that has other loads, or else at the last flop's Q, so no
    # functional load moves
    path = graph.scan_out_path(last)
    element, scan_data = next((element, bit) for element, bit in path
                              if graph.fanout(bit) > 1 or bit == graph.pin(last, "Q"))

    reset, reset_origin = chain_net(graph, flops, "RESET_B", RESET_PORT, "reset", reset_net)
    for load in graph.loads[reset]:
        if load[0] == "cell" and load[2] == "RESET_B" and graph.clock_root(graph.pin(load[1], "CLK")) != CLOCK:
            raise JoinError("%s also resets %s, which %s does not clock" % (shown(reset), load[1], CLOCK))
    scan_enable, enable_origin = chain_net(graph, flops, "SCE", SCAN_ENABLE_PORT, "scan enable", scan_enable_net)
    if OUTPUT_NET in graph.netlist.widths or (OUTPUT_NET, None) in graph.driver or (OUTPUT_NET, None) in graph.loads:
        raise JoinError("the netlist already has a net %s" % OUTPUT_NET)

    # edits, applied from the end of the text
    text = graph.netlist.text
    index = {name: number for number, (span, cell, name, pins) in enumerate(graph.netlist.instances)}
    span = graph.netlist.instances[index[spare]][0]
    edits = []
    ties = []
    for pin, bit in (("RESET_B", reset), ("SCD", scan_data), ("SCE", scan_enable)):
        ties.append(graph.driver[graph.pin(spare, pin)][1])
        edits.append(pin_range(text, span, pin) + (verilog_name(bit),))
    q_range = pin_range(text, span, "Q")
    if q_range:
        edits.append(q_range + (OUTPUT_NET,))
    else:
        close = text.rindex(")", span[0], span[1])
        edits.append((close, close, ",\n    .Q(%s)" % OUTPUT_NET))
    if element[0] == "assign":
        assign_span = graph.netlist.assigns[element[1]][0]
        equals = text.index("=", assign_span[0])
        edits.append((equals + 1, assign_span[1] - 1, " %s" % OUTPUT_NET))
        moved = "the assign to %s" % shown(next(bit for bit, source in graph.driver.items() if source[:2] == element))
    else:
        edits.append(pin_range(text, graph.netlist.instances[index[element[1]]][0], "A") + (OUTPUT_NET,))
        moved = "%s/A" % element[1]
    declaration = graph.netlist.declarations[-1]
    indent = text[text.rindex("\n", 0, declaration[0]) + 1:declaration[0]]
    edits.append((declaration[1], declaration[1], "\n%swire %s;" % (indent, OUTPUT_NET)))
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    Path(netlist_out).parent.mkdir(parents=True, exist_ok=True)
    Path(netlist_out).write_text(text)

    listing = Path(chain_file).read_text()
    listing += ("" if listing.endswith("\n") or not listing else "\n") + "%d %d %s\n" % (CHAIN, len(flops), spare)
    Path(chains_out).parent.mkdir(parents=True, exist_ok=True)
    Path(chains_out).write_text(listing)

    try:
        verify(graph, Graph(netlist_out, ports), spare, element, scan_data, reset, scan_enable, ties)
    except JoinError:
        Path(netlist_out).unlink()
        Path(chains_out).unlink()
        raise
    clock_net = graph.pin(spare, "CLK")
    return [
        "%s (%s) on %s leaf %s" % (spare, graph.cells[spare], CLOCK, shown(clock_net)),
        "chain %d ends on %s, scan_out[%d] through %s" % (CHAIN, last, CHAIN, " <- ".join(
            element[1] if element[0] == "cell" else "assign" for element, bit in path)),
        "RESET_B on %s (%s)" % (shown(reset), reset_origin),
        "SCE on %s (%s)" % (shown(scan_enable), enable_origin),
        "SCD on %s, Q on %s, which %s takes instead of %s" % (shown(scan_data), OUTPUT_NET, moved,
                                                            shown(scan_data)),
        "D stays on its tie cell; tie cells %s kept, each alone on its net" % ", ".join(ties),
        "chain %d: %d flops, %s added as index %d" % (CHAIN, len(flops) + 1, spare, len(flops)),
    ]


def verify(before, after, spare, element, scan_data, reset, scan_enable, ties):
    """The patched netlist differs from the original by exactly the joined connections."""
    output = (OUTPUT_NET, None)
    expected = dict(before.pins[spare], RESET_B=reset, SCE=scan_enable, SCD=scan_data, Q=output)
    problems = []
    if after.pins.get(spare) != expected:
        problems.append("%s has %s" % (spare, after.pins.get(spare)))
    if after.driver.get(output) != ("cell", spare, "Q") or after.fanout(output) != 1:
        problems.append("%s is not driven by %s alone into one load" % (OUTPUT_NET, spare))
    if after.scan_out_path(spare)[-1][1] != output:
        problems.append("scan_out[%d] does not lead back to %s" % (CHAIN, spare))
    for tie in ties:
        bit = after.pin(tie, "L_LO")
        if bit is None or after.fanout(bit) != 0:
            problems.append("tie cell %s does not stay alone on its net" % tie)
    for bit in (reset, scan_enable):
        if after.fanout(bit) > FANOUT_LIMIT:
            problems.append("%s has %d loads" % (shown(bit), after.fanout(bit)))
    changed = sorted(name for name in set(before.pins) | set(after.pins)
                     if before.pins.get(name) != after.pins.get(name) and name != spare)
    moved = [element[1]] if element[0] == "cell" else []
    if changed != moved:
        problems.append("instances changed beyond the join: %s" % ", ".join(changed[:4]))
    if len(before.netlist.assigns) != len(after.netlist.assigns):
        problems.append("assign count changed")
    if problems:
        raise JoinError("patched netlist: %s" % "; ".join(problems))


def tiny_with_spare():
    """The scan shift check's tiny netlist with a free spare on the fabric clock, chain 7 behind its own
    scan enable buffer, since the port's net carries every flop."""
    text = scan_shift.TINY_NETLIST.read_text()
    for flop in ("hresp", "hreadyout", "config[0]"):
        line = next(line for line in text.splitlines() if "\\u_ahb.%s " % flop in line)
        text = text.replace(line, line.replace(".SCE(scan_en)", ".SCE(scan_en_fabric)"))
    ties = ["spare_c00_tie%d" % number for number in range(1, 5)]
    text = text.replace("  wire c7_0, c7_1, c7_2;\n", "  wire c7_0, c7_1, c7_2;\n  wire scan_en_fabric;\n%s" % "".join(
        "  wire %s_net;\n" % tie for tie in ties))
    cells = ["  sg13g2_buf_1 scan_enable_buffer_7 (.A(scan_en), .X(scan_en_fabric));"]
    cells += ["  sg13g2_tielo %s (.L_LO(%s_net));" % (tie, tie) for tie in ties]
    cells.append("  sg13g2_sdfrbpq_1 spare_c00_sdff1 (.CLK(clk_fabric_leaf), .RESET_B(spare_c00_tie1_net), "
                 ".SCD(spare_c00_tie2_net), .D(spare_c00_tie3_net), .SCE(spare_c00_tie4_net));")
    return text.replace("  assign scan_out[0]", "\n".join(cells) + "\n\n  assign scan_out[0]")


def self_test(pattern, delay_ns):
    BUILD.mkdir(parents=True, exist_ok=True)
    good = tiny_with_spare()
    chains = scan_shift.TINY_CHAINS.read_text()
    results = []

    def prepare(label, text, listing):
        folder = BUILD / re.sub(r"\W+", "_", label)
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "tusk_eq.v").write_text(text)
        (folder / "scan_chains.txt").write_text(listing)
        return folder

    folder = prepare("joined", good, chains)
    try:
        for line in join(folder / "tusk_eq.v", folder / "scan_chains.txt", "spare_c00_sdff1",
                         folder / "joined.v", folder / "joined_chains.txt"):
            print("    " + line)
        runs = (("joined netlist, gained list", "joined.v", "joined_chains.txt", None),
                ("joined netlist, old list", "joined.v", "scan_chains.txt", [CHAIN]),
                ("old netlist, gained list", "tusk_eq.v", "joined_chains.txt", [CHAIN]))
        for label, netlist, listing, expected in runs:
            failures, lines = scan_shift.check(folder / netlist, folder / listing, folder / "shift", pattern,
                                               delay_ns, quiet=True)
            wrong = {int(line.split()[1].rstrip(":")) for line in lines if line.startswith("chain ") and
                     "wrong" in line}
            good_run = failures == 0 if expected is None else failures > 0 and wrong == set(expected)
            results.append(good_run)
            print("self-test: %-44s %s" % (label, ("passed" if good_run else "FAILED") if expected is None
                                            else ("caught" if good_run else "NOT CAUGHT")))
            for line in lines:
                if "exactly that delay" not in line or expected is None and not good_run:
                    print("    " + line)
    except JoinError as error:
        results.append(False)
        print("self-test: %-44s FAILED, %s" % ("join", error))

    spare_line = next(line for line in good.splitlines() if "spare_c00_sdff1 (" in line)
    faults = (
        ("spare on a clk_core leaf", good.replace(spare_line, spare_line.replace("clk_fabric_leaf", "clk_leaf")),
         chains),
        ("spare reset already on a net", good.replace(".RESET_B(spare_c00_tie1_net)", ".RESET_B(ahb_hresetn)"), chains),
        ("two spare inputs on one tie", good.replace(".SCE(spare_c00_tie4_net)", ".SCE(spare_c00_tie1_net)"),
         chains),
        ("plain flop as the spare", good.replace("sg13g2_sdfrbpq_1 spare_c00_sdff1", "sg13g2_dfrbp_1 spare_c00_sdff1"),
         chains),
        ("spare already on the list", good, chains + "7 3 spare_c00_sdff1\n"),
        ("scan_out[7] through an inverter", good.replace("  assign scan_out[7] = c7_2;",
                                                          "  sg13g2_inv_1 u_invert (.A(c7_2), .Y(scan_out[7]));"),
         chains),
        ("scan enable past the fanout limit", good.replace(".SCE(scan_en_fabric)", ".SCE(scan_en)"), chains),
    )
    for label, text, listing in faults:
        folder = prepare(label, text, listing)
        try:
            join(folder / "tusk_eq.v", folder / "scan_chains.txt", "spare_c00_sdff1", folder / "joined.v",
                 folder / "joined_chains.txt")
        except JoinError as error:
            results.append(True)
            print("self-test: %-44s caught: %s" % (label, error))
            continue
        results.append(False)
        print("self-test: %-44s NOT CAUGHT" % label)

    print("self-test: %s" % ("pass" if all(results) else "FAIL"))
    return 0 if all(results) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="stitched gate-level netlist")
    parser.add_argument("--chains", help="chain list, one line 'chain index instance' per flop")
    parser.add_argument("--spare", default="spare_c00_sdff1", help="spare scan flop on a clk_fabric leaf")
    parser.add_argument("--out-netlist", help="patched netlist")
    parser.add_argument("--out-chains", help="chain list with the spare added to chain 7")
    parser.add_argument("--reset-net", help="fabric reset net for RESET_B (default: the latest flop of chain 7 "
                                            "whose reset net has room)")
    parser.add_argument("--scan-enable-net", help="scan enable net for SCE (default: as for the reset)")
    parser.add_argument("--pattern", type=int, default=200, help="pattern bits of the self-test's shift runs")
    parser.add_argument("--q-delay", type=float, default=0.1, help="flop output delay of the self-test in ns")
    parser.add_argument("--self-test", action="store_true", help="join on the tiny chain netlist, good and bad")
    arguments = parser.parse_args()

    if arguments.self_test:
        return self_test(arguments.pattern, arguments.q_delay)
    needed = ("netlist", "chains", "out_netlist", "out_chains")
    absent = ["--" + name.replace("_", "-") for name in needed if not getattr(arguments, name)]
    if absent:
        parser.error("give %s, or --self-test" % ", ".join(absent))
    try:
        lines = join(arguments.netlist, arguments.chains, arguments.spare, arguments.out_netlist,
                     arguments.out_chains, arguments.reset_net, arguments.scan_enable_net)
    except (JoinError, OSError, ValueError) as error:
        print("join-spare: FAIL, %s" % error)
        return 1
    for line in lines:
        print("join-spare: " + line)
    print("join-spare: wrote %s and %s" % (arguments.out_netlist, arguments.out_chains))
    return 0


if __name__ == "__main__":
    sys.exit(main())
