#!/usr/bin/env python3
"""Smallest cut of the top's respin change in a routed top netlist.

The change masks an atomic head out of every group while CTRL.ATOMIC_ALONE
is set. A routed net takes the change where its patched function is its
base function masked by a kill term of one port, n & ~K or n | K, with K
one of A & is_atomic[p], A & op[1], A & ~op[0] or A alone (A the new bit),
whichever the draws cannot tell apart. Each such net has a gate cost in the
spare types (NAND2, NOR2, INV, AOI22, OAI22), which depends on the nets
that the base already has (the net's complement, the op decodes) and on a
few shared gates (A itself, A & op[1] and its keep for each port).

The nets that the bit changes form a graph from the nets where the change
starts to the compare points that it reaches. For each choice of shared
gates the script finds the cut of least cost through that graph by maximum
flow, which is exact for the graph, then masks the cut's nets in the routed
netlist and checks every compare point against the netlist synthesized
from the patched RTL. It prints the best cut, its gates by net and the
shared gates, and writes them for the change script with --out.
"""

import argparse
import importlib.util
import itertools
import json
import os
import random
import sys
from collections import deque

HERE = os.path.dirname(os.path.abspath(__file__))


def load(name):
    spec = importlib.util.spec_from_file_location(name, os.path.join(HERE, f"{name}.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


respin_taps = load("respin_taps")
cut_tools = load("port_atomic_alone_cut")

PORTS = 4
INFINITE = 1 << 30


def max_flow_cut(nodes, edges, capacity, sources, sinks):
    """Least-cost set of nodes that meets every path from a source to a
    sink, by maximum flow over the nodes split in two."""
    graph = {}

    def add(u, v, c):
        graph.setdefault(u, {})
        graph.setdefault(v, {})
        graph[u][v] = graph[u].get(v, 0) + c
        graph[v].setdefault(u, 0)

    for node in nodes:
        add(("in", node), ("out", node), capacity.get(node, INFINITE))
    for u, v in edges:
        add(("out", u), ("in", v), INFINITE)
    for node in sources:
        add("source", ("in", node), INFINITE)
    for node in sinks:
        add(("out", node), "sink", INFINITE)
    if "source" not in graph or "sink" not in graph:
        return 0, set()
    flow = 0
    while True:
        parent = {"source": None}
        queue = deque(["source"])
        while queue and "sink" not in parent:
            u = queue.popleft()
            for v, c in graph[u].items():
                if c > 0 and v not in parent:
                    parent[v] = u
                    queue.append(v)
        if "sink" not in parent:
            break
        path, v = [], "sink"
        while parent[v] is not None:
            path.append((parent[v], v))
            v = parent[v]
        step = min(graph[u][v] for u, v in path)
        flow += step
        if flow >= INFINITE // 2:
            return INFINITE, None
        for u, v in path:
            graph[u][v] -= step
            graph[v][u] += step
    reached = set(parent)
    cut = {node for node in nodes if ("in", node) in reached and ("out", node) not in reached}
    return flow, cut


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed top netlist")
    parser.add_argument("--reference", required=True, help="top netlist synthesized from the patched RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--width", type=int, default=4096)
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--out", help="JSON file of the cut")
    parser.add_argument("--tcl", help="the change for the respin script, with the register and its read-back")
    parser.add_argument("--hold-buffers", type=int, default=0,
                        help="buffers between ahb_hwdata[1] and the register's logic, for hold")
    parser.add_argument("--limit", type=int, default=30)
    parser.add_argument("--read-group",
                        help="take the read-back into this input group (a letter) of the gate before the read data's "
                             "last inverter, in place of a gate after it")
    args = parser.parse_args()

    library = respin_taps.read_liberty(args.lib)
    routed = respin_taps.Netlist(args.netlist, library)
    reference = respin_taps.Netlist(args.reference, library)
    width = args.width
    mask = (1 << width) - 1
    new_register = reference.find_register("u_ahb.atomic_alone")
    registers = cut_tools.register_index(routed)

    routed_points = cut_tools.compare_points(routed)
    reference_points = cut_tools.compare_points(reference)
    shared = sorted(set(routed_points) & set(reference_points))
    # The read-back and the new register are counted apart
    points = [point for point in shared if not point.startswith("u_ahb.hrdata[1]$")]
    print(f"mincut: {len(shared)} compare points in both netlists", flush=True)

    def op_flop(port, bit):
        return registers[f"u_coalescer.g_slot[{port}].op[{bit}]$"]

    # Draws of register states and inputs
    draws = []
    for seed in range(args.seeds):
        random.seed(seed)
        state = {name: random.getrandbits(width)
                 for name in sorted(set(routed.registers()) | set(reference.registers()))}
        inputs = {"port scan_en": 0}
        value, _ = routed.values(state, inputs, width)
        patched, _ = reference.values(state, inputs, width)
        clear_state = dict(state)
        clear_state[new_register] = 0
        clear, _ = reference.values(clear_state, inputs, width)
        alone = state[new_register]
        kills = {}
        for port in range(1, PORTS):
            op1 = state[op_flop(port, 1)]
            op0 = state[op_flop(port, 0)]
            kills[(port, "atomic")] = alone & op1 & ~op0 & mask
            kills[(port, "op1")] = alone & op1
            kills[(port, "op0")] = alone & ~op0 & mask
        kills[(0, "alone")] = alone
        draws.append({"state": state, "inputs": inputs, "value": value, "patched": patched, "clear": clear,
                      "kills": kills})

    def point_value(netlist, table, point, value):
        cell, pin = table[point]
        return value(netlist.cells[cell][1][pin])

    for index, draw in enumerate(draws):
        unequal = [point for point in shared if point_value(routed, routed_points, point, draw["value"])
                   != point_value(reference, reference_points, point, draw["clear"])]
        if unequal:
            sys.exit(f"mincut: the patched netlist with the bit clear differs from the routed top at {unequal[:5]}")
    changed_points = [point for point in points
                      if any(point_value(reference, reference_points, point, draw["clear"])
                             != point_value(reference, reference_points, point, draw["patched"]) for draw in draws)]
    print(f"mincut: {len(changed_points)} compare points change with the bit", flush=True)

    # Nets that the op registers of ports 1 to 3 reach
    op_outputs = [routed.cells[op_flop(port, bit)][1]["QN"] for port in range(1, PORTS) for bit in range(2)]
    reach = set()
    stack = list(op_outputs)
    while stack:
        net = stack.pop()
        if net in reach:
            continue
        reach.add(net)
        for cell, pin in routed.loads.get(net, []):
            kind, pins = routed.cells[cell]
            if kind in routed.stateful or not routed.functions.get(kind):
                continue
            stack.extend(value for other, value in pins.items() if routed.is_output(kind, other))

    def signature(function, net):
        return tuple(function(draw)(net) for draw in draws)

    # Every routed net by its base function, for complements and literals
    base_functions = {}
    for net in routed.driver:
        base_functions.setdefault(signature(lambda draw: draw["value"], net), net)

    def has(bits):
        return base_functions.get(tuple(bits))

    def complement(bits):
        return tuple(~value & mask for value in bits)

    # Match routed nets to reference nets by their function with the bit clear
    by_clear = {}
    for net in reference.driver:
        by_clear.setdefault(signature(lambda draw: draw["clear"], net), []).append(net)
    targets = {}
    unknown = set()
    for net in sorted(reach):
        if net not in routed.driver:
            continue
        base = signature(lambda draw: draw["value"], net)
        # Where several reference nets match, take the one that the bit
        # changes least: synthesis may keep a masked and an unmasked copy
        found = None
        for polarity, key in (("true", base), ("complement", complement(base))):
            for match in by_clear.get(key, []):
                patched = signature(lambda draw: draw["patched"], match)
                patched = patched if polarity == "true" else complement(patched)
                if found is None or sum(bin(a ^ b).count("1") for a, b in zip(patched, base)) < \
                        sum(bin(a ^ b).count("1") for a, b in zip(found, base)):
                    found = patched
        if found is None:
            unknown.add(net)
        elif found != base:
            targets[net] = found
    # A compare point's net has the patched netlist's value there
    for point in points:
        cell, pin = routed_points[point]
        net = routed.cells[cell][1][pin]
        if net in reach and net in routed.driver:
            bits = tuple(point_value(reference, reference_points, point, draw["patched"]) for draw in draws)
            unknown.discard(net)
            if bits != signature(lambda draw: draw["value"], net):
                targets[net] = bits
            else:
                targets.pop(net, None)

    # Carry the patched values through the nets that have no match, in
    # the order of the logic, so that every reached net has a target
    sys.setrecursionlimit(100000)
    levels = routed.levels()
    order = sorted((net for net in reach if net in routed.driver), key=lambda net: levels.get(net, 0))
    carried = {}

    def carried_value(index, net):
        if net in carried:
            return carried[net][index]
        return draws[index]["value"](net)

    def from_inputs(net):
        cell, pin = routed.driver[net]
        kind, pins = routed.cells[cell]
        function = routed.functions[kind][pin]
        names = [name for name in pins if not routed.is_output(kind, name)]
        return tuple(eval(function, {}, {name: carried_value(index, pins[name]) for name in names}) & mask
                     for index in range(len(draws)))

    starts = set()
    conflicts = set()
    for net in order:
        cell, pin = routed.driver[net]
        kind = routed.cells[cell][0]
        if kind in routed.stateful or pin not in routed.functions.get(kind, {}):
            continue
        local = from_inputs(net)
        if net in unknown:
            carried[net] = local
            continue
        wanted = targets.get(net, signature(lambda draw: draw["value"], net))
        carried[net] = wanted
        if local != wanted:
            if net in targets:
                starts.add(net)
            else:
                conflicts.add(net)
    changed = {net for net, bits in carried.items() if bits != signature(lambda draw: draw["value"], net)}
    for net in changed:
        targets[net] = carried[net]
    print(f"mincut: {len(reach)} nets reached, {len(changed)} change with the bit, {len(unknown)} without a match, "
          f"{len(starts)} where the change starts, {len(conflicts)} that keep their value against changed inputs",
          flush=True)
    for net in sorted(conflicts)[:10]:
        print(f"mincut: keeps its value against changed inputs: {net} ({'/'.join(routed.driver[net])})")

    # Literals that the base has for each port
    literals = {}
    for port in range(1, PORTS):
        op1 = [draw["state"][op_flop(port, 1)] for draw in draws]
        op0 = [draw["state"][op_flop(port, 0)] for draw in draws]
        literals[port] = {
            "op1": has(op1), "op1_n": routed.cells[op_flop(port, 1)][1]["QN"],
            "op0": has(op0), "op0_n": routed.cells[op_flop(port, 0)][1]["QN"],
            "atomic": has([a & ~b & mask for a, b in zip(op1, op0)]),
            "atomic_n": has([~(a & ~b) & mask for a, b in zip(op1, op0)]),
        }
        print(f"mincut: port {port} literals in the base: "
              + ", ".join(f"{name}={net}" for name, net in literals[port].items()), flush=True)

    # Each changed net's masks, and their gates: (cost, shared gates, form)
    def mask_forms(mode, port, kind):
        lit = literals.get(port, {})
        forms = []
        if mode == "and":
            # n & ~(A & L) = AOI21(~n, A, L), with A from an inverter of the flop's QN
            if kind == "alone":
                forms.append((1, {"alone"}, ("NOR2", ["~n", "alone"])))
            if kind == "op1":
                forms.append((1, {f"both{port}"}, ("NOR2", ["~n", f"both{port}"])))
                if lit["op1"]:
                    forms.append((1, {"alone"}, ("AOI21", ["~n", "alone", lit["op1"]])))
            if kind == "op0":
                forms.append((1, {"alone"}, ("AOI21", ["~n", "alone", lit["op0_n"]])))
            if kind == "atomic":
                forms.append((1, {f"both{port}"}, ("AOI21", ["~n", f"both{port}", lit["op0_n"]])))
                if lit["atomic"]:
                    forms.append((1, {"alone"}, ("AOI21", ["~n", "alone", lit["atomic"]])))
        else:
            # n | (A & L) = OAI21(~n, ~A, ~L), ~A being the flop's QN
            if kind == "alone":
                forms.append((1, set(), ("NAND2", ["~n", "alone_n"])))
            if kind == "op1":
                forms.append((1, set(), ("OAI21", ["~n", "alone_n", lit["op1_n"]])))
            if kind == "op0" and lit["op0"]:
                forms.append((1, set(), ("OAI21", ["~n", "alone_n", lit["op0"]])))
            if kind == "atomic":
                forms.append((1, {f"both{port}", f"keep{port}"}, ("NAND2", ["~n", f"keep{port}"])))
                if lit["atomic_n"]:
                    forms.append((1, set(), ("OAI21", ["~n", "alone_n", lit["atomic_n"]])))
        return forms

    def fan_out(net):
        seen, stack = set(), [net]
        while stack:
            current = stack.pop()
            for cell, pin in routed.loads.get(current, []):
                kind, pins = routed.cells[cell]
                if kind in routed.stateful or not routed.functions.get(kind):
                    continue
                for other, value in pins.items():
                    if routed.is_output(kind, other) and value not in seen:
                        seen.add(value)
                        stack.append(value)
        return seen

    # A complement that the net itself drives would close a loop through
    # the mask, so the mask then takes an inverter of its own
    def complement_of(net):
        found = has(complement(signature(lambda draw: draw["value"], net)))
        return found if found and found not in fan_out(net) else None

    def options(net):
        base = signature(lambda draw: draw["value"], net)
        target = targets[net]
        inverse = complement_of(net)
        found = []
        for (port, kind) in draws[0]["kills"]:
            kill = tuple(draw["kills"][(port, kind)] for draw in draws)
            if target == tuple(b & ~k & mask for b, k in zip(base, kill)):
                mode = "and"
            elif target == tuple(b | k for b, k in zip(base, kill)):
                mode = "or"
            else:
                continue
            extra = 0 if inverse else 1
            forms = mask_forms(mode, port, kind)
            for cost, needs, form in forms:
                found.append((cost + extra, needs, form, mode, port, kind, inverse, None, None))
            # Where the kill only ever flips the net, n ^ K needs no complement
            literal = {"atomic": f"kill{port}", "op1": f"both{port}", "alone": "alone"}.get(kind)
            if literal is not None and target == tuple(b ^ k for b, k in zip(base, kill)):
                found.append((1, {literal}, ("XOR2", [net, literal]), mode, port, kind, inverse, None, None))
        # The mask on one input pin of the net's driver, where the driver
        # then gives the patched value
        cell, out_pin = routed.driver[net]
        kind_name, pins = routed.cells[cell]
        function = routed.functions.get(kind_name, {}).get(out_pin)
        if function and kind_name not in routed.stateful:
            names = [name for name in pins if not routed.is_output(kind_name, name)]
            for name in names:
                source = pins[name]
                source_bits = signature(lambda draw: draw["value"], source)
                source_inverse = has(complement(source_bits))
                source_inverse = None if source_inverse in fan_out(net) else source_inverse
                for (port, kind) in draws[0]["kills"]:
                    kill = tuple(draw["kills"][(port, kind)] for draw in draws)
                    for mode in ("and", "or"):
                        masked_bits = tuple((b & ~k & mask) if mode == "and" else (b | k)
                                            for b, k in zip(source_bits, kill))
                        result = tuple(eval(function, {}, {other: (masked_bits[index] if other == name else
                                                                   draws[index]["value"](pins[other]))
                                                            for other in names}) & mask
                                       for index in range(len(draws)))
                        if result != target:
                            continue
                        for cost, needs, form in mask_forms(mode, port, kind):
                            found.append((cost + (0 if source_inverse else 1), needs, form, mode, port, kind,
                                          source_inverse, None, (cell, name, source)))
        # A kill gated by a net of the base near this one:
        # n & ~(K & g) = AOI21(~n, K, g), n | (K & g) = OAI21(~n, ~K, ~g)
        # The gate must keep its value whatever the cut, so it is a net
        # that the bit does not change
        downstream = fan_out(net)
        for other in local_fan_in(net):
            if other in changed:
                continue
            bits = signature(lambda draw: draw["value"], other)
            for gate in (bits, complement(bits)):
                gate_net = has(gate)
                gate_n = has(complement(gate))
                gate_net = None if gate_net in downstream else gate_net
                gate_n = None if gate_n in downstream else gate_n
                for (port, kind) in draws[0]["kills"]:
                    kill = tuple(draw["kills"][(port, kind)] & g & mask for draw, g in zip(draws, gate))
                    extra = 0 if inverse else 1
                    if target == tuple(b & ~k & mask for b, k in zip(base, kill)):
                        literal = {"atomic": f"kill{port}", "op1": f"both{port}", "alone": "alone"}.get(kind)
                        if literal is not None:
                            found.append((1 + extra + (0 if gate_net else 1), {literal},
                                          ("AOI21", ["~n", literal, gate_net or f"~{gate_n}"]), "and", port, kind,
                                          inverse, gate_net or f"~{gate_n}", None))
                    elif target == tuple(b | k for b, k in zip(base, kill)):
                        literal = {"atomic": f"keep{port}", "alone": "alone_n"}.get(kind)
                        if literal is not None:
                            needs = {f"keep{port}"} if kind == "atomic" else set()
                            found.append((1 + extra + (0 if gate_n else 1), needs,
                                          ("OAI21", ["~n", literal, gate_n or f"~{gate_net}"]), "or", port, kind,
                                          inverse, gate_net or f"~{gate_n}", None))
        return found

    # A gate anywhere in the base for the starts: n | (A & g) = OAI21(~n, ~A, ~g)
    # and n & ~(A & g) = AOI21(~n, A, g), with no shared gate beyond A
    everywhere = [(other, signature(lambda draw: draw["value"], other)) for other in sorted(routed.driver)
                  if other not in changed and not other.startswith("1'")]
    alone_bits = tuple(draw["kills"][(0, "alone")] for draw in draws)

    def global_options(net):
        base = signature(lambda draw: draw["value"], net)
        target = targets[net]
        inverse = complement_of(net)
        downstream = fan_out(net)
        rise = tuple(t & ~b & mask for b, t in zip(base, target))
        fall = tuple(b & ~t & mask for b, t in zip(base, target))
        found = []
        for other, bits in everywhere:
            if other in downstream:
                continue
            other_n = has(complement(bits))
            other_n = None if other_n in downstream else other_n
            for gate, gate_name, other_name in ((bits, other, other_n), (complement(bits), other_n, other)):
                kill = tuple(a & g for a, g in zip(alone_bits, gate))
                if not any(fall) and target == tuple(b | k for b, k in zip(base, kill)):
                    found.append((1 + (0 if inverse else 1) + (0 if other_name else 1), set(),
                                  ("OAI21", ["~n", "alone_n", other_name or f"~{gate_name}"]), "or", 0, "alone",
                                  inverse, gate_name or f"~{other_name}", None))
                elif not any(rise) and target == tuple(b & ~k & mask for b, k in zip(base, kill)):
                    found.append((1 + (0 if inverse else 1) + (0 if gate_name else 1), {"alone"},
                                  ("AOI21", ["~n", "alone", gate_name or f"~{other_name}"]), "and", 0, "alone",
                                  inverse, gate_name or f"~{other_name}", None))
            if len(found) > 8:
                break
        return found

    def local_fan_in(net, depth=4):
        seen, frontier = set(), [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                source = routed.driver.get(current)
                if source is None:
                    continue
                kind, pins = routed.cells[source[0]]
                if kind in routed.stateful or not routed.functions.get(kind):
                    continue
                for pin, value in pins.items():
                    if not routed.is_output(kind, pin) and value not in seen and value in routed.driver:
                        seen.add(value)
                        following.append(value)
            frontier = following
        return sorted(seen)

    mask_options = {net: options(net) for net in sorted(changed)}
    for net in sorted(starts):
        extra_options = global_options(net)
        mask_options[net] += extra_options
        print(f"mincut: start {net}: {len(extra_options)} masks by A and a net of the base, "
              f"cheapest {min((option[0] for option in extra_options), default='none')}", flush=True)

    # Starts that take no mask: any net of the base that gates the kill there
    all_functions = {}
    for other in routed.driver:
        all_functions[other] = signature(lambda draw: draw["value"], other)
    for net in sorted(starts):
        if options(net):
            continue
        base = signature(lambda draw: draw["value"], net)
        target = targets[net]
        for (port, kind) in draws[0]["kills"]:
            kill = tuple(draw["kills"][(port, kind)] for draw in draws)
            down = tuple(b & ~t & mask for b, t in zip(base, target))
            up = tuple(t & ~b & mask for b, t in zip(base, target))
            hits = []
            for other, bits in all_functions.items():
                for polarity, g in (("", bits), ("~", complement(bits))):
                    if any(up) and tuple(k & x & ~b & mask for k, x, b in zip(kill, g, base)) == up:
                        hits.append(polarity + other)
                    if any(down) and tuple(k & x & b for k, x, b in zip(kill, g, base)) == down:
                        hits.append(polarity + other)
            print(f"mincut: start {net} without a mask: kill {port} {kind} gated by {len(hits)} nets {hits[:8]}",
                  flush=True)

    for net in sorted(starts):
        base = signature(lambda draw: draw["value"], net)
        target = targets[net]
        down = [b & ~t & mask for b, t in zip(base, target)]
        up = [t & ~b & mask for b, t in zip(base, target)]
        covers = []
        for key in draws[0]["kills"]:
            kill = [draw["kills"][key] for draw in draws]
            if all(d & ~k == 0 for d, k in zip(down, kill)) and all(u & ~k == 0 for u, k in zip(up, kill)):
                covers.append(key)
        cell, pin = routed.driver[net]
        print(f"mincut: start {net} ({cell} {routed.cells[cell][0]}), {sum(bin(d).count('1') for d in down)} bits fall, "
              f"{sum(bin(u).count('1') for u in up)} rise, inside the kills {covers}, masks {len(options(net))}",
              flush=True)
    maskable = {net for net, found in mask_options.items() if found}
    print(f"mincut: {len(maskable)} of the changed nets take a mask", flush=True)

    # The graph: changed and unmatched nets, joined through the cells
    graph_nodes = set(changed)
    edges = set()
    fed = set()
    for net in graph_nodes:
        for cell, pin in routed.loads.get(net, []):
            kind, pins = routed.cells[cell]
            if kind in routed.stateful or not routed.functions.get(kind):
                continue
            for other, value in pins.items():
                if routed.is_output(kind, other) and value in graph_nodes:
                    edges.add((net, value))
                    fed.add(value)
    sinks = set()
    for point in changed_points:
        cell, pin = routed_points[point]
        net = routed.cells[cell][1][pin]
        if net in graph_nodes:
            sinks.add(net)
    print(f"mincut: {len(edges)} edges, {len(starts)} nets where the change starts, {len(sinks)} nets at "
          f"changed points", flush=True)

    def evaluate(cut):
        misses = set()
        for draw in draws:
            changes = {}
            for net, (mode, port, kind, gate, pin) in cut.items():
                kill = draw["kills"][(port, kind)]
                if gate is not None:
                    kill &= (~draw["value"](gate[1:]) & mask) if gate.startswith("~") else draw["value"](gate)
                bits = draw["value"](net if pin is None else pin[2])
                bits = bits & ~kill & mask if mode == "and" else bits | kill
                for load in (routed.loads.get(net, []) if pin is None else [pin[:2]]):
                    changes[load] = (lambda bits: lambda value: bits)(bits)
            _, pin_value = routed.values(draw["state"], draw["inputs"], width, changes)
            for point in points:
                if pin_value(*routed_points[point]) != point_value(reference, reference_points, point, draw["patched"]):
                    misses.add(point)
        return misses

    # Every choice of shared gates: A, and for each port A & op[1] and its keep
    # Each port has none, A & op[1], its keep, or the kill as well
    steps = [set(), {"both"}, {"both", "keep"}, {"both", "keep", "kill"}]
    best = None
    for alone in (False, True):
        for levels_chosen in itertools.product(range(len(steps)), repeat=PORTS - 1):
            chosen = {"alone"} if alone else set()
            for port, level in zip(range(1, PORTS), levels_chosen):
                chosen |= {f"{name}{port}" for name in steps[level]}
            capacity = {}
            pick = {}
            for net in graph_nodes:
                usable = [option for option in mask_options.get(net, []) if option[1] <= chosen]
                if usable:
                    option = min(usable, key=lambda option: option[0])
                    capacity[net] = option[0]
                    pick[net] = option
            flow, cut = max_flow_cut(graph_nodes, edges, capacity, starts, sinks)
            if cut is None:
                continue
            total = flow + len(chosen)
            missing = [net for net in cut if net not in pick]
            if missing:
                sys.exit(f"mincut: the cut holds nets without a mask {missing[:5]}, flow {flow}")
            if best is None or total < best[0]:
                best = (total, chosen, {net: pick[net] for net in cut})
    if best is None:
        sys.exit("mincut: no cut separates the change from the compare points")
    total, chosen, cut = best
    misses = evaluate({net: option[3:6] + (option[7], option[8]) for net, option in cut.items()})
    print(f"mincut: least cut {total - len(chosen)} gates on {len(cut)} nets, shared gates "
          f"{sorted(chosen) or 'none'} ({len(chosen)}), {total} gates; {len(misses)} points differ", flush=True)
    for net, (cost, needs, form, mode, port, kind, inverse, gate, pin) in sorted(cut.items()):
        driver = "/".join(routed.driver[net]) + ("" if pin is None else f", at its pin {pin[1]} on {pin[2]}")
        print(f"mincut: {net} ({driver}) {mode} kill of port {port} ({kind}), {form[0]}({', '.join(form[1])}), "
              f"complement {inverse or 'new'}, {cost} gates, {len(routed.loads.get(net, []))} loads")
    for point in sorted(misses)[:20]:
        cell, pin = routed_points[point]
        net = routed.cells[cell][1][pin]
        wanted = tuple(point_value(reference, reference_points, point, draw["patched"]) for draw in draws)
        print(f"mincut: still differs: {point} on {net}, in the cut {net in cut}, target right "
              f"{targets.get(net) == wanted}, changed {net in changed}")
    if args.out:
        with open(args.out, "w") as stream:
            json.dump({"gates": total, "shared": sorted(chosen), "literals": literals,
                       "cut": {net: {"driver": "/".join(routed.driver[net]), "form": option[2][0],
                                     "inputs": option[2][1], "mode": option[3], "port": option[4],
                                     "kind": option[5], "complement": option[6], "gate": option[7], "pin": option[8],
                                     "loads": ["/".join(load) for load in routed.loads.get(net, [])]}
                               for net, option in cut.items()},
                       "misses": sorted(misses)}, stream, indent=1)
    if misses:
        sys.exit(3)
    if not args.tcl:
        return

    # The register and its read-back, from nets that the base has
    def reg(draw, name):
        return draw["state"][registers[name]]

    def function_of(make):
        return tuple(make(draw) for draw in draws)

    def word_zero(bits):
        value = mask
        for bit in bits:
            value &= ~bit & mask
        return value

    functions = {
        "store": function_of(lambda draw: reg(draw, "u_ahb.hreadyout$") & reg(draw, "u_ahb.data_valid$")
                             & reg(draw, "u_ahb.data_write$") & reg(draw, "u_ahb.data_full_word$")
                             & word_zero([reg(draw, f"u_ahb.data_word[{bit}]$") for bit in range(6)])),
        "reset_n": function_of(lambda draw: reg(draw, "u_reset.pin_n$")),
        "waiting": function_of(lambda draw: reg(draw, "u_ahb.data_valid$") & ~reg(draw, "u_ahb.hreadyout$") & mask),
        "held_ctrl": function_of(lambda draw: word_zero([reg(draw, f"u_ahb.data_word[{bit}]$") for bit in range(6)])),
        "address_ctrl": function_of(lambda draw: word_zero([draw["value"](f"ahb_haddr[{bit}]") for bit in range(2, 8)])),
    }
    nets = {}
    for name, bits in functions.items():
        nets[name] = has(bits)
        nets[name + "_n"] = has(complement(bits))
        print(f"mincut: {name} on {nets[name]}, its complement on {nets[name + '_n']}", flush=True)

    # Without a net of its own, the CTRL address is the AND of two nets of
    # the address decode
    address_pair = None
    if not nets["address_ctrl"]:
        wanted = functions["address_ctrl"]
        near = set()
        frontier = [f"ahb_haddr[{bit}]" for bit in range(2, 8)]
        for _ in range(4):
            following = []
            for current in frontier:
                for cell, pin in routed.loads.get(current, []):
                    kind, pins = routed.cells[cell]
                    if kind in routed.stateful or not routed.functions.get(kind):
                        continue
                    for other, value in pins.items():
                        if routed.is_output(kind, other) and value not in near:
                            near.add(value)
                            following.append(value)
            frontier = following
        covers = [net for net in sorted(near) if signature(lambda draw: draw["value"], net) != tuple([mask] * len(draws))
                  and all(w & ~b == 0 for w, b in zip(wanted, signature(lambda draw: draw["value"], net)))]
        pairs = []
        for first, second in itertools.combinations(covers, 2):
            both = tuple(a & b for a, b in zip(signature(lambda draw: draw["value"], first),
                                               signature(lambda draw: draw["value"], second)))
            if both == wanted:
                inverses = (complement_of(first), complement_of(second))
                pairs.append((0 if all(inverses) else 1, first, second, inverses))
        if not pairs:
            sys.exit("mincut: no two nets of the address decode give the CTRL address")
        address_pair = min(pairs)
        print(f"mincut: CTRL address from {address_pair[1]} and {address_pair[2]}, complements {address_pair[3]}",
              flush=True)

    # The read data's bit 1 before its buffers, and its complement
    read_register = registers["u_ahb.hrdata[1]$"]
    read_net = routed.cells[read_register][1]["D"]
    while True:
        cell, pin = routed.driver[read_net]
        kind, pins = routed.cells[cell]
        if not kind.startswith(("BUF", "HB")):
            break
        read_net = pins["A"]
    read_n = complement_of(read_net)
    print(f"mincut: read data bit 1 on {read_net}, its complement on {read_n}", flush=True)

    gates = []
    count = {"gate": 0}

    def driver(net):
        return "/".join(routed.driver[net]) if net in routed.driver else net

    def inverse_of(net):
        for other, kind, inputs in gates:
            if kind == "INV" and inputs == [("A", driver(net))]:
                return other
        name = f"inverse_{count['gate']}"
        count["gate"] += 1
        gates.append((name, "INV", [("A", driver(net))]))
        return name

    def literal(name):
        if name in nets and nets[name]:
            return driver(nets[name])
        if name.endswith("_n") and nets.get(name[:-2]):
            return inverse_of(nets[name[:-2]])
        sys.exit(f"mincut: the base has no net of {name} in either polarity")

    # Shared gates of the masks
    for name in sorted(chosen):
        port = name[-1]
        if name == "alone":
            gates.append(("alone", "INV", [("A", "atomic_alone")]))
        elif name.startswith("both"):
            gates.append((name, "NOR2", [("A", "atomic_alone"), ("B", driver(literals[int(port)]["op1_n"]))]))
    for name in sorted(chosen):
        port = name[-1]
        if name.startswith("keep"):
            gates.append((name, "NAND2", [("A", f"both{port}"), ("B", driver(literals[int(port)]["op0_n"]))]))
    for name in sorted(chosen):
        if name.startswith("kill"):
            gates.append((name, "INV", [("A", f"keep{name[-1]}")]))

    # The masks
    loads = []
    for index, (net, option) in enumerate(sorted(cut.items())):
        cost, needs, form, mode, port, kind, inverse, gate, pin = option
        signal = net if pin is None else pin[2]

        def operand(word):
            if word == "~n":
                return driver(inverse) if inverse else inverse_of(signal)
            if word == "alone_n":
                return "atomic_alone"
            if word in chosen or word == "alone":
                return word
            if word.startswith("~"):
                found = complement_of(word[1:])
                return driver(found) if found else inverse_of(word[1:])
            return driver(word)

        kind_name, words = form
        name = f"mask_{index}"
        if kind_name in ("NAND2", "NOR2", "XOR2"):
            cell = (kind_name, [("A", operand(words[0])), ("B", operand(words[1]))])
        else:
            first, second, third = (operand(word) for word in words)
            cell = (kind_name.replace("21", "22"), [("A1", first), ("A2", first), ("B1", second), ("B2", third)])
        # Masks of one signal by one kill are one gate
        same = [other for other, kind_other, inputs in gates if (kind_other, inputs) == cell]
        if same:
            name = same[0]
        else:
            gates.append((name, *cell))
        targets_of = routed.loads.get(net, []) if pin is None else [pin[:2]]
        loads += [("/".join(load), name) for load in targets_of]

    # The register: next = store ? ahb_hwdata[1] : bit, cleared in reset
    source = "ahb_hwdata[1]"
    for index in range(args.hold_buffers):
        gates.append((f"hold_{index}", "BUF", [("A", source)]))
        source = f"hold_{index}"
    gates.append(("write_n", "INV", [("A", source)]))
    # The register's output reaches the masks beside it directly and its
    # own next state, at the write data's end, through a buffer, so that
    # the long wire back does not slow its clock to output on the masks'
    # paths (top-50: 219.7 ps into 23.2 fF)
    gates.append(("alone_back", "BUF", [("A", "atomic_alone")]))
    gates.append(("next", "OAI22", [("A1", literal("store_n")), ("A2", "write_n"),
                                    ("B1", literal("store")), ("B2", "alone_back")]))
    gates.append(("next_reset_n", "NAND2", [("A", "next"), ("B", literal("reset_n"))]))
    gates.append(("next_reset", "INV", [("A", "next_reset_n")]))

    # The read-back: the held bit while the data phase waits, else the new
    # one at a CTRL address
    if address_pair:
        cost, first, second, inverses = address_pair
        if all(inverses):
            gates.append(("address_ctrl", "NOR2", [("A", driver(inverses[0])), ("B", driver(inverses[1]))]))
        else:
            gates.append(("address_ctrl_n", "NAND2", [("A", driver(first)), ("B", driver(second))]))
            gates.append(("address_ctrl", "INV", [("A", "address_ctrl_n")]))
        address = "address_ctrl"
    else:
        address = literal("address_ctrl")
    gates.append(("select_n", "OAI22", [("A1", literal("waiting_n")), ("A2", literal("held_ctrl")),
                                        ("B1", literal("waiting")), ("B2", address)]))
    if args.read_group:
        # The bit's read term masks one OR group of the gate before the read
        # data's last inverter, so that the late address decode keeps its
        # own path: every input of that group is 1 whenever the term is
        gates.append(("read", "NOR2", [("A", "next_reset_n"), ("B", "select_n")]))
        cell, pin = routed.driver[read_net]
        kind, pins = routed.cells[cell]
        if not kind.startswith("INV"):
            sys.exit(f"mincut: the read data's bit 1 comes from {kind}, not an inverter")
        product = pins["A"]
        product_cell = routed.driver[product][0]
        group = sorted(name for name in routed.cells[product_cell][1]
                       if name.startswith(args.read_group) and not routed.is_output(routed.cells[product_cell][0], name))
        if not group:
            sys.exit(f"mincut: {product_cell} has no input group {args.read_group}")
        masked = {}
        for name in group:
            net = routed.cells[product_cell][1][name]
            if net not in masked:
                inverse = complement_of(net)
                masked[net] = f"read_{name.lower()}"
                gates.append((masked[net], "NOR2",
                              [("A", driver(inverse) if inverse else inverse_of(net)), ("B", "read")]))
            loads.append((f"{product_cell}/{name}", masked[net]))
        print(f"mincut: the read term masks group {args.read_group} of {product_cell} "
              f"({', '.join(group)})", flush=True)
    else:
        complement_read = driver(read_n) if read_n else inverse_of(read_net)
        gates.append(("read", "OAI22", [("A1", complement_read), ("A2", complement_read),
                                        ("B1", "next_reset_n"), ("B2", "select_n")]))
        loads += [("/".join(load), "read") for load in routed.loads.get(read_net, [])]

    # Check the whole change against the patched netlist
    def evaluate_gate(kind, values):
        if kind == "INV":
            return ~values["A"] & mask
        if kind == "BUF":
            return values["A"]
        if kind == "NAND2":
            return ~(values["A"] & values["B"]) & mask
        if kind == "NOR2":
            return ~(values["A"] | values["B"]) & mask
        if kind == "XOR2":
            return values["A"] ^ values["B"]
        if kind == "AOI22":
            return ~((values["A1"] & values["A2"]) | (values["B1"] & values["B2"])) & mask
        if kind == "OAI22":
            return ~((values["A1"] | values["A2"]) & (values["B1"] | values["B2"])) & mask
        raise ValueError(kind)

    table = {name: (kind, inputs) for name, kind, inputs in gates}
    new_flop_points = [point for point in reference_points if point.startswith("u_ahb.atomic_alone$") and
                       point.endswith("/D")]
    wrong = set()
    for draw in draws:
        alone = draw["state"][new_register]
        outputs = {}

        def output(name, value):
            if name == "atomic_alone":
                return ~alone & mask
            if name not in table:
                if "/" in name:
                    cell, pin = name.rsplit("/", 1)
                    return value(routed.cells[cell][1][pin])
                return value(name)
            if name not in outputs:
                kind, inputs = table[name]
                outputs[name] = evaluate_gate(kind, {pin: output(source, value) for pin, source in inputs})
            return outputs[name]

        changes = {}
        for load, name in loads:
            cell, pin = load.rsplit("/", 1)
            changes[(cell, pin)] = (lambda name: lambda value: output(name, value))(name)
        value, pin_value = routed.values(draw["state"], draw["inputs"], width, changes)
        for point in shared:
            if pin_value(*routed_points[point]) != point_value(reference, reference_points, point, draw["patched"]):
                wrong.add(point)
        for point in new_flop_points:
            if output("next_reset", value) != point_value(reference, reference_points, point, draw["patched"]):
                wrong.add(point)
    gate_count = len(gates)
    print(f"mincut: the change takes {gate_count} gates ({len(gates) - args.hold_buffers} and "
          f"{args.hold_buffers} hold buffers) and one flop against {args.limit}; {len(wrong)} points differ "
          f"from the patched netlist", flush=True)
    for point in sorted(wrong)[:10]:
        print(f"mincut: the change differs at {point}")

    def word(text):
        return "{" + text + "}"

    with open(args.tcl, "w") as stream:
        stream.write(f"# Generated by eco/port_atomic_alone_mincut.py from {args.netlist}\n\n")
        stream.write("set respin_gates {\n")
        for name, kind, inputs in gates:
            stream.write(f"  {name} {kind} {{{' '.join(pin + ' ' + word(source) for pin, source in inputs)}}}\n")
        stream.write("}\n\nset respin_flops {atomic_alone next_reset}\n\nset respin_loads {\n")
        for load, name in loads:
            stream.write(f"  {word(load)} {name}\n")
        stream.write("}\n")
    if wrong or gate_count > args.limit:
        sys.exit(3)


if __name__ == "__main__":
    main()
