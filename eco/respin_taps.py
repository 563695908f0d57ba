#!/usr/bin/env python3
"""Taps of a respin change in a routed netlist."""

import argparse
import gzip
import importlib.util
import math
import random
import re
import sys

# Liberty operators in Python's bit operators
OPERATORS = str.maketrans({"!": "~", "*": "&", "+": "|"})


def read_liberty(paths):
    """Each cell's output functions, and the cells that hold state."""
    functions, directions, stateful = {}, {}, set()
    for path in paths:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)]
        for index, match in enumerate(starts):
            cell = match.group(1)
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            if re.search(r"\b(ff|latch|clock_gating_integrated_cell)\s*[(:]", body):
                stateful.add(cell)
            functions[cell], directions[cell] = {}, {}
            groups = list(re.finditer(r"\b(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", body))
            for group_index, group in enumerate(groups):
                group_end = groups[group_index + 1].start() if group_index + 1 < len(groups) else len(body)
                group_text = body[group.end():group_end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", group_text)
                if direction:
                    directions[cell][group.group(2)] = direction.group(1)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", group_text)
                if function and direction and direction.group(1) == "output":
                    functions[cell][group.group(2)] = function.group(1).translate(OPERATORS)
    return functions, directions, stateful


class Netlist:
    """A flat gate netlist with its drivers and loads."""

    def __init__(self, path, library):
        self.functions, self.directions, self.stateful = library
        text = open(path).read()
        body = text[text.index(");") + 2:]
        self.cells = {}
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
        for match in pattern.finditer(body):
            kind, name, connections = match.groups()
            if kind in ("wire", "input", "output", "assign", "module"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\((.*?)\)\s*(?:,|$)", connections, re.S):
                value = pin.group(2).strip()
                if value.startswith("{"):
                    bits = [bit.strip() for bit in value[1:-1].split(",")]
                    for position, bit in enumerate(bits):
                        pins[f"{pin.group(1)}[{len(bits) - 1 - position}]"] = bit
                else:
                    pins[pin.group(1)] = value
            self.cells[name.lstrip("\\")] = (kind, pins)
        self.driver, self.loads = {}, {}
        for name, (kind, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(kind, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_output(self, kind, pin):
        return self.directions.get(kind, {}).get(pin.split("[")[0]) == "output"

    def registers(self):
        if not hasattr(self, "register_names"):
            self.register_names = [name for name, (kind, pins) in self.cells.items()
                                   if kind in self.stateful and "D" in pins]
        return self.register_names

    def levels(self):
        """Each net's count of cells from a register or a port."""
        if not hasattr(self, "net_levels"):
            self.net_levels = {}

            def level(net):
                if net not in self.net_levels:
                    self.net_levels[net] = 0
                    source = self.driver.get(net)
                    if source is not None and self.cells[source[0]][0] not in self.stateful:
                        kind, pins = self.cells[source[0]]
                        inputs = [self.cells[source[0]][1][pin] for pin in pins if not self.is_output(kind, pin)]
                        self.net_levels[net] = 1 + max((level(other) for other in inputs), default=0)
                return self.net_levels[net]

            for net in self.driver:
                level(net)
        return self.net_levels

    def find_register(self, pattern):
        found = [name for name in self.registers() if name.startswith(pattern)]
        if len(found) != 1:
            sys.exit(f"respin taps: {len(found)} registers start with {pattern}")
        return found[0]

    def values(self, state, inputs, width, changes=None):
        """Evaluate every net from register states and inputs, with changed pins."""
        mask = (1 << width) - 1
        values = {}

        def value(net):
            if net in values:
                return values[net]
            if net in ("1'b0", "1'h0"):
                return 0
            if net in ("1'b1", "1'h1"):
                return mask
            source = self.driver.get(net)
            if source is None:
                result = inputs.setdefault("port " + net, random.getrandbits(width))
            else:
                name, pin = source
                kind, pins = self.cells[name]
                if kind in self.stateful:
                    stored = state.setdefault(name, random.getrandbits(width))
                    result = (~stored & mask) if pin == "QN" else stored
                elif pin not in self.functions.get(kind, {}):
                    result = inputs.setdefault(f"{name}/{pin}", random.getrandbits(width))
                else:
                    values[net] = 0
                    function = self.functions[kind][pin]
                    names = {port: pin_value(name, port) for port in re.findall(r"[A-Z]\w*", function)}
                    result = eval(function, {}, names) & mask
            values[net] = result
            return result

        def pin_value(name, pin):
            if changes and (name, pin) in changes:
                return changes[(name, pin)](value)
            return value(self.cells[name][1][pin])

        return value, pin_value


def read_places(path):
    places = {}
    for line in open(path):
        match = re.match(r"\s*- (\S+) \S+ .*\b(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if match:
            places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF, for the places")
    parser.add_argument("--reference", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--change", required=True, help="the change's tap description (Python)")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=4096)
    parser.add_argument("--seeds", type=int, default=6)
    args = parser.parse_args()

    spec = importlib.util.spec_from_file_location("change", args.change)
    change = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(change)

    library = read_liberty(args.lib)
    print(f"respin taps: reading {args.netlist} and {args.reference}", flush=True)
    routed = Netlist(args.netlist, library)
    reference = Netlist(args.reference, library)
    places = read_places(args.def_path)
    width = args.width
    mask = (1 << width) - 1
    shared = [name for name in routed.registers() if name in reference.cells]

    # Draw register states, each bit set with the odds that the change's
    # regime of the draw gives its register, one half where none does
    def bits(odds):
        if odds > 0.5:
            return ~bits(1 - odds) & mask
        value = random.getrandbits(width)
        for _ in range(round(-math.log2(odds)) - 1):
            value &= random.getrandbits(width)
        return value

    def draw(seed):
        random.seed(seed)
        regime = change.DRAWS[seed % len(change.DRAWS)]
        state = {}
        for name in sorted(set(routed.registers()) | set(reference.registers())):
            prefixes = [prefix for prefix in regime if name.startswith(prefix)]
            state[name] = bits(regime[max(prefixes, key=len)] if prefixes else 0.5)
        return state, {"port scan_en": 0}

    def register(state):
        return lambda pattern: state[routed.find_register(pattern)]

    # Flop taps: the inverted output, or the buffer that is its only load
    # beside the scan chain
    taps = {}
    for tap, pattern in change.FLOPS.items():
        name = routed.find_register(pattern)
        net = routed.cells[name][1]["QN"]
        loads = [load for load in routed.loads.get(net, []) if load[1] != "SI"]
        if len(loads) == 1 and routed.cells[loads[0][0]][0].startswith("BUF"):
            taps[tap] = f"{loads[0][0]}/Y"
        else:
            taps[tap] = f"{name}/QN"

    # Nets of each function: those that carry it in every draw, and those
    # that carry its complement
    draws = []
    for seed in range(args.seeds + 1):
        state, inputs = draw(seed)
        value, _ = routed.values(state, inputs, width)
        draws.append((state, inputs, value))
    found, inverse = {}, {}
    for tap, (function, _) in change.NETS.items():
        candidates = list(routed.driver)
        complements = list(routed.driver)
        for state, _, value in draws:
            wanted = function(register(state), mask)
            candidates = [net for net in candidates if value(net) == wanted]
            complements = [net for net in complements if value(net) == ~wanted & mask]
        if not candidates:
            sys.exit(f"respin taps: no net carries {tap}")
        found[tap] = candidates
        inverse[tap] = complements
        taps[tap + " nets"] = candidates

    # Draws against the patched netlist, for the loads of the moved net
    checks = []
    for seed in range(1, args.seeds + 1):
        state, inputs = draw(seed)
        reference_value, _ = reference.values(state, inputs, width)
        expected = {name: reference_value(reference.cells[name][1]["D"]) for name in shared}
        for output, function in change.LOADS["outputs"].items():
            inputs["output " + output] = function(register(state), mask)
        checks.append((state, inputs, expected))

    late_name, late_function = change.LOADS["late"]

    def misses(choice):
        count = 0
        for state, inputs, expected in checks:
            changes = {}
            for load, output in choice.items():
                if output is None:
                    continue
                if isinstance(output, tuple) and output[0] == "inverse":
                    changes[load] = (lambda net, registers: lambda value:
                                     ~late_function(registers, mask, ~value(net) & mask) & mask)(
                        output[1], register(state))
                elif isinstance(output, tuple):
                    changes[load] = (lambda net, registers: lambda value: late_function(registers, mask, value(net)))(
                        output[1], register(state))
                else:
                    changes[load] = (lambda bits: lambda value: bits)(inputs["output " + output])
            value, _ = routed.values(state, dict(inputs), width, changes)
            count += sum(1 for name in shared if value(routed.cells[name][1]["D"]) != expected[name])
        return count

    # Sort the loads of the moved net. Each takes nothing or the first
    # output of the change, in the order given, with which every register
    # still matches the patched netlist over all draws. A load that needs
    # the late output (the one that reads the late signal) keeps its net
    # where a single net among the loads of its cell can take the late
    # output instead, because their required times are later. The move then
    # costs one gate more.
    #
    # Placement repair can rebuild a copy of the moved net in the other
    # polarity (an AOI for an AO). Its loads read the wait inverted, so they
    # are checked with the late output inverted, and each must end with
    # nothing or with the late output on a single net past its cell, since
    # the change has no inverted output. A complement whose cell reads a net
    # that carries the wait follows that load, so its own loads are left out.
    moved = change.LOADS["net"]
    loads = sorted(load for net in found[moved] for load in routed.loads.get(net, []))
    carriers = set(found[moved]) | set(inverse[moved])

    def reads_carrier(net):
        cell, output = routed.driver[net]
        pins = routed.cells[cell][1]
        return any(pins[pin] in carriers for pin in pins if pin != output)

    copies = [net for net in inverse[moved] if not reads_carrier(net)]
    inverse_loads = sorted(load for net in copies for load in routed.loads.get(net, []))
    choice = {load: ("late", routed.cells[load[0]][1][load[1]]) for load in loads}
    choice.update({load: ("inverse", routed.cells[load[0]][1][load[1]]) for load in inverse_loads})
    for load in inverse_loads:
        print(f"respin taps: {load[0]}/{load[1]} reads the complement of {moved}", flush=True)
    if misses(choice):
        sys.exit(f"respin taps: the patched netlist differs even with every load on {late_name}")

    def later_loads(cell):
        kind, pins = routed.cells[cell]
        if kind in routed.stateful:
            return []
        return sorted((load, net) for pin, net in pins.items() if routed.is_output(kind, pin)
                      for load in routed.loads.get(net, []))

    # Where the function allows, gate the input of the same cell whose net
    # has the fewest cells from a register, since it arrives first
    levels = routed.levels()

    def earliest_input(choice, load):
        cell, pin = load
        kind, pins = routed.cells[cell]
        inputs = sorted((levels.get(net, 0), other) for other, net in pins.items()
                        if not routed.is_output(kind, other) and other != pin and (cell, other) not in choice
                        and net in routed.driver)
        for level, other in inputs:
            if level >= levels.get(pins[pin], 0):
                break
            trial = dict(choice)
            trial[load] = None
            trial[(cell, other)] = ("late", pins[other])
            if misses(trial) == 0:
                return trial
        return choice

    for load in sorted(loads + inverse_loads):
        outputs = [] if load in inverse_loads else list(change.LOADS["outputs"])
        for output in [None] + outputs:
            trial = dict(choice)
            trial[load] = output
            if misses(trial) == 0:
                choice[load] = output
                break
        else:
            later = later_loads(load[0])
            trial = dict(choice)
            trial[load] = None
            trial.update({later_load: ("late", net) for later_load, net in later})
            if later and not any(later_load in choice for later_load, _ in later) and misses(trial) == 0:
                for later_load, _ in later:
                    trial[later_load] = None
                    if misses(trial):
                        trial[later_load] = ("late", dict(later)[later_load])
                        trial = earliest_input(trial, later_load)
                gated = {output[1] for later_load, output in trial.items()
                         if isinstance(output, tuple) and later_load not in choice}
                if len(gated) == 1:
                    choice = trial
                    print(f"respin taps: {load[0]}/{load[1]} keeps its net, {late_name} moves past {load[0]}",
                          flush=True)
                elif load not in inverse_loads:
                    print(f"respin taps: {load[0]}/{load[1]} stays on {late_name}, {len(gated)} nets past it "
                          "would need it", flush=True)
            if isinstance(choice[load], tuple) and choice[load][0] == "inverse":
                sys.exit(f"respin taps: {load[0]}/{load[1]} reads the complement of {moved}, and no single net "
                         f"past it can take {late_name}")

    # Name the late outputs: the one on the moved net by its own name, one
    # on a later net by its name and a number, with that net's driver
    late_nets = sorted({output[1] for output in choice.values() if isinstance(output, tuple)} - set(found[moved]))
    late_outputs = {net: f"{late_name}_{index}" for index, net in enumerate(late_nets)}
    for net in found[moved]:
        late_outputs[net] = late_name
    names = {load: late_outputs[output[1]] if isinstance(output, tuple) else output for load, output in choice.items()}
    for load in sorted(names):
        print(f"respin taps: {load[0]}/{load[1]} takes {names[load] or 'nothing'}", flush=True)
    taps["late loads"] = [load[0] for load, output in choice.items() if isinstance(output, tuple)]

    # Pick each net's tap among the nets that carry it: a net whose loads
    # all leave it first, since the change replaces them, then the one
    # nearest the cells that it is for
    for tap, (_, near) in change.NETS.items():
        near_places = [places[cell] for cell in near(routed, taps, found[tap])]
        anchor = (sum(x for x, _ in near_places) // len(near_places), sum(y for _, y in near_places) // len(near_places))

        def rank(net):
            x, y = places[routed.driver[net][0]]
            staying = [load for load in routed.loads.get(net, []) if names.get(load) is None]
            return (len(staying) > 0, abs(x - anchor[0]) + abs(y - anchor[1]))

        unbuffered = [net for net in found[tap] if not routed.cells[routed.driver[net][0]][0].startswith("BUF")]
        best = min(unbuffered or found[tap], key=rank)
        taps[tap] = "/".join(routed.driver[best])
        print(f"respin taps: {tap} is {taps[tap]} ({len(found[tap])} nets carry it)", flush=True)

    # Write the taps, the loads and the later nets for the layout script
    with open(args.out, "w") as out:
        out.write(f"# Taps of {args.change.split('/')[-1]} in {args.netlist}\n\n")
        for tap in sorted(key for key in taps if not key.endswith(" nets") and key != "late loads"):
            out.write(f"set respin_tap({tap}) {{{taps[tap]}}}\n")
        out.write("\nset respin_loads {\n")
        for load in sorted(names):
            if names[load] is not None:
                out.write(f"  {{{load[0]}/{load[1]}}} {names[load]}\n")
        out.write("}\n\nset respin_late {\n")
        for net in late_nets:
            out.write(f"  {late_outputs[net]} {{{'/'.join(routed.driver[net])}}}\n")
        out.write("}\n")
    print(f"respin taps: wrote {args.out}")


if __name__ == "__main__":
    main()
