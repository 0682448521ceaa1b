#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Scan chain lengths and register groups of routed netlists
# ============================================================================

import argparse
import collections
import re
import sys

SCAN_CELLS = ("sg13g2_sdfbbp_", "sg13g2_sdfrbp_", "sg13g2_sdfrbpq_")
LOCKUP_CELLS = ("sg13g2_dllrq_",)
PASSING_CELLS = {
    "sg13g2_buf_": ("A", "X", False),
    "sg13g2_dlygate": ("A", "X", False),
    "sg13g2_inv_": ("A", "Y", True),
}
TILE_MASTER = "fitter_tile"


class NetlistError(Exception):
    pass


# ---- Netlist ---------------------------------------------------------------
def identifier(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def split_bus(text):
    text = text.strip()
    if not text.startswith("{"):
        return [identifier(text)]
    return [identifier(bit) for bit in text.strip("{}").split(",")]


def read_netlist(path, module_name):
    with open(path) as handle:
        text = handle.read()

    header = re.search(r"^module\s+" + re.escape(module_name) + r"\b", text, re.M)
    if header is None:
        raise NetlistError(f"{path} holds no module {module_name}")
    body = text[header.end():text.index("endmodule", header.end())]
    if re.search(r"^\s*assign\b", body, re.M):
        raise NetlistError(f"{path}: assign statements are not followed")

    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        master, name, connections = match.groups()
        if master in ("input", "output", "inout", "wire", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+)*)\)", connections):
            bits = split_bus(net)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
        instances.append((master, identifier(name), pins))
    if not instances:
        raise NetlistError(f"{path}: module {module_name} holds no instance")
    return instances


# ---- Tracing ---------------------------------------------------------------
def loads_by_net(instances):
    loads = collections.defaultdict(list)
    for master, name, pins in instances:
        for pin, net in pins.items():
            loads[net].append((master, name, pin, pins))
    return loads


def next_element(loads, net):
    """The chain elements that a net reaches through buffers and inverters."""
    found = []
    waiting = [(net, False)]
    seen = set()
    while waiting:
        here, inverted = waiting.pop()
        if here in seen:
            continue
        seen.add(here)
        if re.fullmatch(r"scan_out\[\d+\]", here):
            found.append(("port", here, None, inverted))
        for master, name, pin, pins in loads[here]:
            if master.startswith(SCAN_CELLS) and pin == "SCD":
                found.append(("flop", name, pins["Q"], inverted))
            elif master.startswith(LOCKUP_CELLS) and pin == "D":
                found.append(("lockup", name, pins["Q"], inverted))
            elif master == TILE_MASTER and pin.startswith("scan_in["):
                index = pin[len("scan_in["):-1]
                found.append(("tile", name, pins[f"scan_out[{index}]"], inverted, int(index)))
            else:
                for prefix, (input_pin, output_pin, inverts) in PASSING_CELLS.items():
                    if master.startswith(prefix) and pin == input_pin:
                        waiting.append((pins[output_pin], inverted ^ inverts))
    return found


def trace(instances, tile_lengths=None):
    loads = loads_by_net(instances)
    chains = []
    index = 0
    while loads.get(f"scan_in[{index}]"):
        net = f"scan_in[{index}]"
        elements = []
        visited = set()
        while True:
            found = next_element(loads, net)
            if len(found) != 1:
                raise NetlistError(f"chain {index}: {net} reaches {len(found)} chain elements")
            element = found[0]
            if element[3]:
                raise NetlistError(f"chain {index}: {net} reaches {element[1]} inverted")
            if element[0] == "port":
                if element[1] != f"scan_out[{index}]":
                    raise NetlistError(f"chain {index} ends at {element[1]}")
                break
            if element[1] in visited:
                raise NetlistError(f"chain {index} loops at {element[1]}")
            visited.add(element[1])
            elements.append(element)
            net = element[2]
        chains.append(elements)
        index += 1
    if not chains:
        raise NetlistError("no scan_in port drives a chain")

    on_chain = {element[1] for chain in chains for element in chain}
    scan_flops = {name for master, name, pins in instances if master.startswith(SCAN_CELLS)}
    missing = scan_flops - on_chain
    if missing:
        raise NetlistError(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")

    lengths = []
    for chain in chains:
        length = 0
        for element in chain:
            if element[0] == "flop":
                length += 1
            elif element[0] == "tile":
                if tile_lengths is None:
                    raise NetlistError(f"{element[1]} is a tile, and no tile netlist was given")
                length += tile_lengths[element[4]]
        lengths.append(length)
    return chains, lengths


# ---- Groups ----------------------------------------------------------------
def group_of(name, depth):
    return ".".join(name.split("$")[0].split(".")[:depth])


def describe(label, chains, lengths, depth):
    for index, (chain, length) in enumerate(zip(chains, lengths)):
        flops = [element[1] for element in chain if element[0] == "flop"]
        tiles = [element[1] for element in chain if element[0] == "tile"]
        lockups = [element[1] for element in chain if element[0] == "lockup"]
        print(f"{label} chain {index}: length {length}, own flops {len(flops)}, "
              f"tiles {' '.join(tiles) or 'none'}, lockup latches {' '.join(lockups) or 'none'}")

        counts = collections.Counter(group_of(name, depth) for name in flops)
        for group, count in counts.most_common():
            print(f"    {count:6d}  {group}")

        runs = []
        for name in flops:
            group = group_of(name, depth)
            if runs and runs[-1][0] == group:
                runs[-1][1] += 1
            else:
                runs.append([group, 1])
        print(f"    {len(runs)} runs of one group in shift order; the first ten:")
        for group, count in runs[:10]:
            print(f"        {count:6d}  {group}")


# ---- Main ------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan chains of the tile and the top")
    parser.add_argument("--tile", required=True, help="routed netlist of fitter_tile")
    parser.add_argument("--top", help="routed netlist of segment_fitter")
    parser.add_argument("--depth", type=int, default=1, help="name levels that make a group")
    arguments = parser.parse_args()

    try:
        tile_chains, tile_lengths = trace(read_netlist(arguments.tile, TILE_MASTER))
        describe("tile", tile_chains, tile_lengths, arguments.depth)
        if arguments.top:
            top_chains, top_lengths = trace(read_netlist(arguments.top, "segment_fitter"),
                                            dict(enumerate(tile_lengths)))
            describe("top", top_chains, top_lengths, arguments.depth)
    except (OSError, NetlistError, KeyError, ValueError) as error:
        print(f"scan_chains: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
