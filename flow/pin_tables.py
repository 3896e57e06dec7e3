#!/usr/bin/env python3
"""Prints the pin and scan chain tables of the integration notes.

Usage: python3 flow/pin_tables.py LEF SCAN_CHAINS

LEF is a block's LEF view (views/base/taveta_dmb.lef) and SCAN_CHAINS the
scan_chains.txt beside its final database. The output is reStructuredText
list-table rows for Taveta-DMB integration, sections Ports and pins and Scan:
for each port its edge, layers and span along the edge (centres of the pin
shapes), and for each chain its scan_in and scan_out x, length, inversion and
first and last flop (order 0 is the flop behind scan_in).
"""

import collections
import re
import sys

PORTS = [
    ("in_valid", "in"), ("in_data", "in"), ("in_ready", "out"),
    ("out_valid", "out"), ("out_data", "out"), ("out_ready", "in"), ("cp_status", "out"),
    ("clk", "in"), ("scan_clk", "in"), ("rst_n", "in"), ("test_mode", "in"), ("scan_en", "in"),
    ("scan_in", "in"), ("scan_out", "out"),
]


def read_pins(path):
    text = open(path).read()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    if size is None:
        sys.exit(f"pin_tables: no SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"  PIN (\S+)\n(.*?)  END \1\n", text, re.S):
        if re.search(r"USE (POWER|GROUND) ;", match.group(2)):
            continue
        rect = re.search(r"LAYER (\S+) ;\s+RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", match.group(2))
        if rect is None:
            sys.exit(f"pin_tables: pin {match.group(1)} has no shape")
        layer = rect.group(1)
        x0, y0, x1, y1 = (float(rect.group(k)) for k in range(2, 6))
        if x0 == 0:
            edge, position = "west", (y0 + y1) / 2
        elif abs(x1 - width) < 1e-3:
            edge, position = "east", (y0 + y1) / 2
        elif y0 == 0:
            edge, position = "south", (x0 + x1) / 2
        elif abs(y1 - height) < 1e-3:
            edge, position = "north", (x0 + x1) / 2
        else:
            sys.exit(f"pin_tables: pin {match.group(1)} is not on the die edge")
        pins[match.group(1)] = (layer, edge, position)
    return pins


def port_rows(pins):
    rows = []
    for port, direction in PORTS:
        bits = {name: value for name, value in pins.items()
                if name == port or re.fullmatch(re.escape(port) + r"\[\d+\]", name)}
        if not bits:
            sys.exit(f"pin_tables: no pin of port {port}")
        edges = {edge for _, edge, _ in bits.values()}
        if len(edges) != 1:
            sys.exit(f"pin_tables: port {port} on several edges {sorted(edges)}")
        edge = edges.pop()
        layers = collections.Counter(layer for layer, _, _ in bits.values())
        if len(layers) == 1:
            layer_text = next(iter(layers))
        else:
            layer_text = ", ".join(f"{layer} ({count} bit{'s' if count > 1 else ''})"
                                   for layer, count in sorted(layers.items()))
        positions = sorted(position for _, _, position in bits.values())
        axis = "x" if edge in ("south", "north") else "y"
        span = f"{axis} {positions[0]:.2f}" if len(positions) == 1 else \
            f"{axis} {positions[0]:.2f} to {positions[-1]:.2f}"
        rows.append(f"   * - {port}\n     - {direction}\n     - {len(bits)}\n     - {edge}\n"
                    f"     - {layer_text}\n     - {span}")
    return rows


def chain_rows(path, pins):
    chains = collections.defaultdict(list)
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"pin_tables: unreadable line in {path}: {line.strip()}")
        chain, order, name, length = fields
        chains[int(chain)].append((int(order), name.replace("\\", ""), int(length)))
    rows = []
    for chain in sorted(chains):
        flops = sorted(chains[chain])
        if [order for order, _, _ in flops] != list(range(len(flops))) or flops[0][2] != len(flops):
            sys.exit(f"pin_tables: chain {chain} is not listed in order with its length")
        scan_in = pins[f"scan_in[{chain}]"][2]
        scan_out = pins[f"scan_out[{chain}]"][2]
        rows.append(f"   * - {chain}\n     - {scan_in:.2f}\n     - {scan_out:.2f}\n     - {len(flops)}\n"
                    f"     - {'yes' if len(flops) % 2 else 'no'}\n     - ``{flops[0][1]}``\n     - ``{flops[-1][1]}``")
    return rows


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    pins = read_pins(sys.argv[1])
    print("\n".join(port_rows(pins)))
    print()
    print("\n".join(chain_rows(sys.argv[2], pins)))


if __name__ == "__main__":
    main()
