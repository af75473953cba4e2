#!/usr/bin/env python3
"""Put the routed patch nets of the scratch session back into the rewired DEF of the whole block."""

import argparse
import re
import sys


class SpliceError(Exception):
    pass


def section(text, name):
    """Start and end offsets of a DEF section's entries, and the entries as (name, text) in order."""
    start = re.search(r"^%s (\d+) ;\n" % name, text, re.M)
    if not start:
        return None
    end = text.find("\nEND %s\n" % name, start.end() - 1)
    if end < 0:
        raise SpliceError("%s has no END" % name)
    body = text[start.end():end + 1]
    entries = []
    for match in re.finditer(r"^    - (\S+)(.*?;)\n", body, re.M | re.S):
        entries.append((match.group(1), match.group(0)))
    if len(entries) != int(start.group(1)):
        raise SpliceError("%s declares %s entries, %d read" % (name, start.group(1), len(entries)))
    if sum(len(entry) for _, entry in entries) != len(body):
        raise SpliceError("%s holds text outside its entries" % name)
    return start.start(), end + 1, start.group(0), entries


def connections(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def splice(base_text, routed_text, patch_nets):
    base_start, base_end, base_head, base_nets = section(base_text, "NETS")
    _, _, _, routed_nets = section(routed_text, "NETS")
    routed = dict(routed_nets)
    missing = [name for name in patch_nets if name not in routed]
    if missing:
        raise SpliceError("patch nets not in the routed DEF: %s" % " ".join(missing))
    names = {name for name, _ in base_nets}
    absent = [name for name in patch_nets if name not in names]
    if absent:
        raise SpliceError("patch nets not in the rewired DEF: %s" % " ".join(absent))

    entries = []
    for name, entry in base_nets:
        if name in patch_nets:
            if connections(routed[name]) != connections(entry):
                raise SpliceError("net %s has other connections in the routed DEF" % name)
            entry = routed[name]
        entries.append(entry)
    text = base_text[:base_start] + base_head + "".join(entries) + base_text[base_end:]

    # vias that the router defined for the patch
    added = []
    base_vias = section(text, "VIAS")
    routed_vias = section(routed_text, "VIAS")
    if routed_vias:
        known = dict(base_vias[3]) if base_vias else {}
        for name, entry in routed_vias[3]:
            if name not in known:
                added.append(entry)
            elif known[name] != entry:
                raise SpliceError("via %s differs between the DEF files" % name)
    if added:
        if not base_vias:
            raise SpliceError("the rewired DEF has no VIAS section for the router's vias")
        start, end, head, entries = base_vias
        count = len(entries) + len(added)
        text = text[:start] + "VIAS %d ;\n" % count + "".join(entry for _, entry in entries) + \
            "".join(added) + text[end:]
    return text, len(added)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rewired", required=True, help="DEF of the whole block with the patch's nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session with the patch's nets routed")
    parser.add_argument("--patch-nets", required=True, help="one net a line, # comments")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        with open(arguments.patch_nets) as channel:
            patch_nets = {line.strip() for line in channel if line.strip() and not line.startswith("#")}
        with open(arguments.rewired) as channel:
            base_text = channel.read()
        with open(arguments.routed) as channel:
            routed_text = channel.read()
        text, vias = splice(base_text, routed_text, patch_nets)
    except (OSError, SpliceError) as error:
        print("splice: %s" % error)
        return 1
    with open(arguments.out, "w") as channel:
        channel.write(text)
    print("splice: %d patch nets and %d new vias put into %s" % (len(patch_nets), vias, arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
