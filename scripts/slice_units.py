#!/usr/bin/env python3
# generates the table of cells by slice unit in the specification's "Cell counts"
# usage: slice_units.py build/nlm_slice/results/ihp-sg13g2/nlm_slice/base/1_2_yosys.v
import re
import sys
from collections import Counter, defaultdict, deque

# cell count of each slice unit in the hierarchical synthesis netlist
text = open(sys.argv[1]).read()
modules = dict(re.findall(r"^module \\?(\S+?) ?\(.*?\);\n(.*?)^endmodule", text, re.S | re.M))
instance = re.compile(r"^  (\S+) +(\S+) +\((.*?)\n  \);", re.S | re.M)

def parse(body):
    cells = []
    for kind, name, pins in instance.findall(body):
        connections = {pin: net.replace(" ", "") for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        cells.append((kind.lstrip("\\"), name.lstrip("\\"), connections))
    return cells

def bits(net):
    return net.strip("{}").split(",")

# kept modules
kept = Counter()
kept_flops = Counter()
for module, body in modules.items():
    unit = module.split("$")[0]
    if unit == "nlm_slice":
        continue
    for kind, name, connections in parse(body):
        if kind.startswith("sg13g2_"):
            kept[unit] += 1
            kept_flops[unit] += kind.startswith("sg13g2_df")

# flattened units inside nlm_slice: named cells by their instance prefix, and
# each unnamed cell by the registers that it feeds, else by those feeding it
cells = parse(modules["nlm_slice"])
outputs = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "weight_q", "product_q"}

def owner_of(kind, name):
    if kind.startswith("nlm_offset_unit"):
        return "submodule"
    if name.startswith("_"):
        return None
    prefix = name.split(".")[0]
    return prefix if prefix in ("u_window", "u_accum", "u_config", "u_ring") else "slice"

owners = [owner_of(kind, name) for kind, name, _ in cells]
driver = {}
loads = defaultdict(list)
for index, (kind, name, connections) in enumerate(cells):
    for pin, net in connections.items():
        for bit in bits(net):
            if pin in outputs:
                driver[bit] = index
            else:
                loads[bit].append(index)

def cone(start, forward):
    found = set()
    seen = {start}
    queue = deque([start])
    while queue:
        kind, name, connections = cells[queue.popleft()]
        for pin, net in connections.items():
            if (pin in outputs) != forward:
                continue
            for bit in bits(net):
                neighbours = loads[bit] if forward else [driver[bit]] if bit in driver else []
                for other in neighbours:
                    if other in seen:
                        continue
                    seen.add(other)
                    if owners[other] is None:
                        queue.append(other)
                    elif owners[other] != "submodule":
                        found.add(owners[other])
    return found

flat = Counter()
flat_flops = Counter()
how = Counter()
for index, (kind, name, _) in enumerate(cells):
    owner = owners[index]
    if owner == "submodule":
        continue
    if owner is None:
        sinks = cone(index, True)
        sources = cone(index, False)
        if len(sinks) == 1:
            owner = sinks.pop()
            how["by the registers fed"] += 1
        elif len(sources) == 1:
            owner = sources.pop()
            how["by the registers feeding"] += 1
        else:
            owner = "slice"
            how["no register either side"] += 1
    flat[owner] += 1
    flat_flops[owner] += kind.startswith("sg13g2_df")

rows = [("offset units", kept["nlm_offset_unit"], kept_flops["nlm_offset_unit"]),
        ("weight maps", kept["nlm_weight_map"], kept_flops["nlm_weight_map"]),
        ("window", flat["u_window"], flat_flops["u_window"]),
        ("accumulator", flat["u_accum"], flat_flops["u_accum"]),
        ("configuration", flat["u_config"], flat_flops["u_config"]),
        ("ring", flat["u_ring"], flat_flops["u_ring"]),
        ("pin registers and sequencing", flat["slice"], flat_flops["slice"])]
total = sum(row[1] for row in rows)
for label, count, flops in rows:
    print(f"{label:30s} {count:7,d} cells {flops:6,d} flops {100.0 * count / total:5.1f}%")
print(f"{'total':30s} {total:7,d} cells {sum(row[2] for row in rows):6,d} flops")
print("unnamed cells in nlm_slice:", dict(how))
