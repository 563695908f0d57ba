#!/usr/bin/env python3
"""Where the top's respin change can cut into a routed top netlist.

CTRL.ATOMIC_ALONE masks the atomic term of the coalescer's join rule. An
atomic that joins a group carries data and ends the group's writes, so no
later head joins behind it; a masked atomic closes the group instead, with
the same effect on the later heads. The change is therefore the same as
masking each membership bit of a head above its leader,

    member'[first][port] = member[first][port] & ~(atomic_alone & is_atomic[port]),

and nothing else in the coalescer. A net of the routed top can take the
change with one or two spare gates where its patched function is its base
function masked so, for one port: n & keep[port], or n | ~keep[port].

The script draws register states and inputs, evaluates the routed top and
the netlist synthesized from the patched RTL, and matches each routed net to
a net of that netlist with the same function while the bit is clear. The
matched nets whose patched function is a mask of their own are the places
where the change can cut in. Starting from those nearest the registers, it
adds the ones that the compare points still need (register data pins,
clock-gate enables, partition and macro inputs) until every point equals
the patched netlist, or none is left to add. The control register and its
read-back are counted apart, from the nets that the base already has.

It prints the cut and its gate count in the spare types (the cut's gates
measured, the control register, its read-back and the masks counted by hand
from the nets that the base has). It exits 3 when the cut leaves a
difference or the count is over the limit (3), so that a broken run (1)
is told from a measured miss.
"""

import argparse
import importlib.util
import os
import random
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
spec = importlib.util.spec_from_file_location("respin_taps", os.path.join(HERE, "respin_taps.py"))
respin_taps = importlib.util.module_from_spec(spec)
spec.loader.exec_module(respin_taps)

PORTS = 4
PAIRS = [(first, port) for first in range(PORTS) for port in range(first + 1, PORTS)]


def compare_points(netlist):
    """Register data pins, clock-gate enables, partition and macro inputs,
    each by a name that both netlists share."""
    points = {}
    for name, (kind, pins) in netlist.cells.items():
        if kind in netlist.stateful:
            if "D" in pins:
                points[f"{name}/D"] = (name, "D")
            if "ENA" in pins:
                points[f"{re.sub(r'_copy_[0-9]+$', '', name)}/ENA"] = (name, "ENA")
        elif not netlist.functions.get(kind):
            for pin in pins:
                # The reference's scan chains are not stitched yet
                if not netlist.is_output(kind, pin) and not pin.startswith("scan_in"):
                    points[f"{name}/{pin}"] = (name, pin)
    return points


def register_index(netlist):
    return {name[:name.index("$") + 1]: name for name in netlist.registers() if "$" in name}


def fan_in(netlist, net, stop):
    """Nets in the combinational fan-in of a net, itself included."""
    seen, stack = set(), [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        source = netlist.driver.get(current)
        if source is None or current in stop:
            continue
        kind, pins = netlist.cells[source[0]]
        if kind in netlist.stateful or not netlist.functions.get(kind):
            continue
        stack.extend(value for pin, value in pins.items() if not netlist.is_output(kind, pin))
    return seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed top netlist")
    parser.add_argument("--reference", required=True, help="top netlist synthesized from the patched RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--width", type=int, default=4096)
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--limit", type=int, default=30)
    parser.add_argument("--wide", action="store_true",
                        help="where no matched net is left, try a mask at any net that the op registers reach")
    parser.add_argument("--start", choices=["members", "atomic_join"], default="members",
                        help="the nets that the cut starts from: the membership bits, or the atomic join terms")
    args = parser.parse_args()

    library = respin_taps.read_liberty(args.lib)
    routed = respin_taps.Netlist(args.netlist, library)
    reference = respin_taps.Netlist(args.reference, library)
    width = args.width
    mask = (1 << width) - 1
    new_register = reference.find_register("u_ahb.atomic_alone")
    registers = register_index(routed)

    routed_points = compare_points(routed)
    reference_points = compare_points(reference)
    shared = sorted(set(routed_points) & set(reference_points))
    readback = [point for point in shared if point.startswith("u_ahb.hrdata[1]$")]
    points = [point for point in shared if point not in readback]
    print(f"cut: {len(shared)} compare points in both netlists, "
          f"{len(routed_points) - len(shared)} in the routed top alone", flush=True)

    def keep_masks(state):
        alone = state[new_register]
        keep = {}
        for port in range(1, PORTS):
            op1 = state[registers[f"u_coalescer.g_slot[{port}].op[1]$"]]
            op0 = state[registers[f"u_coalescer.g_slot[{port}].op[0]$"]]
            keep[port] = ~(alone & op1 & ~op0) & mask
        return keep

    # Draws: the routed top, and the patched netlist with the bit clear and drawn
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
        draws.append({"state": state, "inputs": inputs, "value": value, "patched": patched, "clear": clear,
                      "keep": keep_masks(state)})

    def point_value(netlist, table, point, value):
        cell, pin = table[point]
        return value(netlist.cells[cell][1][pin])

    for index, draw in enumerate(draws):
        unequal = [point for point in shared if point_value(routed, routed_points, point, draw["value"])
                   != point_value(reference, reference_points, point, draw["clear"])]
        changed = [point for point in shared if point_value(reference, reference_points, point, draw["clear"])
                   != point_value(reference, reference_points, point, draw["patched"])]
        print(f"cut: draw {index}: {len(unequal)} points differ from the patched netlist with the bit clear, "
              f"{len(changed)} change with the bit drawn", flush=True)
        if unequal:
            sys.exit(f"cut: the patched netlist with the bit clear differs from the routed top at {unequal[:5]}")

    # Match routed nets to reference nets by their function with the bit clear
    reference_nets = list(reference.driver)
    by_clear = {}
    for net in reference_nets:
        by_clear.setdefault(tuple(draw["clear"](net) for draw in draws), []).append(net)
    # Only nets that the heads' op registers reach can change, and a net
    # that is nearly constant over the draws matches too many others
    def fan_out(nets):
        seen, stack = set(), list(nets)
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for cell, pin in routed.loads.get(current, []):
                kind, pins = routed.cells[cell]
                if kind in routed.stateful or not routed.functions.get(kind):
                    continue
                stack.extend(value for other, value in pins.items() if routed.is_output(kind, other))
        return seen

    op_outputs = [routed.cells[registers[f"u_coalescer.g_slot[{port}].op[{bit}]$"]][1]["QN"]
                  for port in range(1, PORTS) for bit in range(2)]
    reach = fan_out(op_outputs)
    draw_bits = width * len(draws)

    def varied(net):
        ones = sum(bin(draw["value"](net)).count("1") for draw in draws)
        return draw_bits // 500 < ones < draw_bits - draw_bits // 500

    candidates = {}
    unmasked = {}
    affected = 0
    for net in sorted(reach):
        if net not in routed.driver or not varied(net):
            continue
        base = tuple(draw["value"](net) for draw in draws)
        for polarity, key in (("true", base), ("complement", tuple(~bits & mask for bits in base))):
            for match in by_clear.get(key, []):
                patched = tuple(draw["patched"](match) for draw in draws)
                if patched == key:
                    continue
                affected += 1
                for port in range(1, PORTS):
                    keeps = [draw["keep"][port] for draw in draws]
                    if polarity == "true":
                        wanted_and = tuple(b & k for b, k in zip(base, keeps))
                        wanted_or = tuple(b | (~k & mask) for b, k in zip(base, keeps))
                    else:
                        wanted_and = tuple(~((~b & mask) & k) & mask for b, k in zip(base, keeps))
                        wanted_or = tuple(~((~b & mask) | (~k & mask)) & mask for b, k in zip(base, keeps))
                    if polarity == "true" and patched == wanted_and or polarity == "complement" and \
                            tuple(~bits & mask for bits in patched) == tuple(~bits & mask for bits in wanted_and):
                        candidates[net] = (port, "and")
                    elif patched == wanted_or or polarity == "complement" and \
                            tuple(~bits & mask for bits in patched) == tuple(~bits & mask for bits in wanted_or):
                        candidates[net] = (port, "or")
                if net in candidates:
                    break
                unmasked.setdefault(net, (polarity, match))
            if net in candidates:
                break
    print(f"cut: {affected} matches of routed nets change with the bit, {len(candidates)} nets take a mask",
          flush=True)

    def masked(draw, net):
        port, kind = candidates[net]
        keep = draw["keep"][port]
        base = draw["value"](net)
        return base & keep if kind == "and" else base | (~keep & mask)

    def evaluate(cut):
        """Points that still differ, with each net of the cut masked at its loads."""
        misses = set()
        for draw in draws:
            changes = {}
            for net in cut:
                bits = masked(draw, net)
                for load in routed.loads.get(net, []):
                    changes[load] = (lambda bits: lambda value: bits)(bits)
            value, _ = routed.values(draw["state"], draw["inputs"], width, changes)
            for point in points:
                if point_value(routed, routed_points, point, value) != \
                        point_value(reference, reference_points, point, draw["patched"]):
                    misses.add(point)
            draw["cut value"] = value
        return misses

    # Start with the candidates that no other candidate feeds, then add, for
    # each point that still differs, the candidates in its fan-in that the
    # cut leaves wrong, nearest the point first
    # Start with the nets that carry a membership bit above its leader, or
    # the atomic term of each join
    members = {}
    for index, draw in enumerate(draws):
        state = draw["state"]

        def reg(name):
            return state[registers[name]]

        op = [(reg(f"u_coalescer.g_slot[{p}].op[1]$"), reg(f"u_coalescer.g_slot[{p}].op[0]$")) for p in range(PORTS)]
        is_write = [op0 & ~op1 & mask for op1, op0 in op]
        atomic = [op1 & ~op0 & mask for op1, op0 in op]
        is_read = [~is_write[p] & ~atomic[p] & mask for p in range(PORTS)]
        for first in range(PORTS):
            open_group = reg(f"u_coalescer.leader[{first}]$") & reg("u_ahb.coalesce$")
            group_data = ~is_read[first] & mask
            group_writes = is_write[first]
            for port in range(first + 1, PORTS):
                same = reg(f"u_coalescer.slot_valid[{port}]$") & reg(f"u_coalescer.same_line[{first * 4 + port}]$")
                same_beat = reg(f"u_coalescer.same_beat[{first * 4 + port}]$")
                joins = open_group & same & ((is_read[port] & ~group_data)
                                             | (is_write[port] & (~group_data | (group_writes & same_beat)))
                                             | (atomic[port] & ~group_data)) & mask
                if args.start == "members":
                    members.setdefault((first, port), []).append(joins)
                else:
                    members.setdefault((first, port), []).append(atomic[port] & ~group_data & mask)
                open_group &= (~same | joins) & mask
                group_data |= joins & ~is_read[port] & mask
                group_writes &= (~joins | is_write[port]) & mask
    cut = set()
    for (first, port), bits in sorted(members.items()):
        true = [net for net in routed.driver if [draw["value"](net) for draw in draws] == bits]
        inverse = [net for net in routed.driver if [~draw["value"](net) & mask for draw in draws] == bits]
        term = "member" if args.start == "members" else "atomic_join"
        print(f"cut: {term}[{first}][{port}] on {len(true)} nets, its complement on {len(inverse)}", flush=True)
        for net in true:
            candidates[net] = (port, "and")
        for net in inverse:
            candidates[net] = (port, "or")
        cut |= set(true) | set(inverse)
    misses = evaluate(cut)
    print(f"cut: {len(cut)} nets of the {term} bits, {len(misses)} points still differ", flush=True)
    rounds = 0
    while misses and rounds < 20:
        rounds += 1
        added = set()
        for point in sorted(misses):
            cell, pin = routed_points[point]
            for net in fan_in(routed, routed.cells[cell][1][pin], cut):
                if net in candidates and net not in cut and \
                        any(draw["cut value"](net) != masked(draw, net) for draw in draws):
                    added.add(net)
        if not added:
            break
        cut |= added
        misses = evaluate(cut)
        print(f"cut: round {rounds}: {len(added)} nets added, {len(cut)} in the cut, {len(misses)} points differ",
              flush=True)
    # Where no matched net is left, try a mask at any net that the op
    # registers reach in the fan-in of each net that the cut leaves wrong and
    # fed by no other such net, and keep the first, nearest that net, that
    # puts it right in every draw
    def expected(draw, net):
        polarity, match = unmasked[net]
        bits = draw["patched"](match)
        return ~bits & mask if polarity == "complement" else bits

    def wrong_nets(cut):
        wrong = set()
        for point in sorted(misses):
            cell, pin = routed_points[point]
            for net in fan_in(routed, routed.cells[cell][1][pin], cut):
                if net in unmasked and net not in cut and \
                        any(draw["cut value"](net) != expected(draw, net) for draw in draws):
                    wrong.add(net)
        return [net for net in wrong if not (fan_in(routed, net, cut) - {net}) & wrong]

    def fixes(cut, trial, net):
        for draw in draws:
            changes = {}
            for member in cut | {trial}:
                bits = masked(draw, member)
                for load in routed.loads.get(member, []):
                    changes[load] = (lambda bits: lambda value: bits)(bits)
            value, _ = routed.values(draw["state"], draw["inputs"], width, changes)
            if value(net) != expected(draw, net):
                return False
        return True

    while misses and args.wide and rounds < 40:
        rounds += 1
        frontier = wrong_nets(cut)
        added = set()
        for net in sorted(frontier):
            levels = {}
            for other in fan_in(routed, net, cut):
                if other in reach and other in routed.driver and other not in cut:
                    levels[other] = len(fan_in(routed, other, cut))
            found = None
            for other in sorted(levels, key=lambda other: -levels[other]):
                for port in range(1, PORTS):
                    for kind in ("and", "or"):
                        saved = candidates.get(other)
                        candidates[other] = (port, kind)
                        if fixes(cut, other, net):
                            found = other
                            break
                        if saved is None:
                            del candidates[other]
                        else:
                            candidates[other] = saved
                    if found:
                        break
                if found:
                    break
            if found:
                added.add(found)
                print(f"cut: {net} is put right by a mask of port {candidates[found][0]} ({candidates[found][1]}) "
                      f"at {found}", flush=True)
            else:
                print(f"cut: no single mask in the fan-in of {net} puts it right", flush=True)
        if not added:
            break
        cut |= added
        misses = evaluate(cut)
        print(f"cut: wide round {rounds}: {len(added)} nets added, {len(cut)} in the cut, {len(misses)} points differ",
              flush=True)

    for point in sorted(misses)[:20]:
        print(f"cut: still differs: {point}")

    # The nets that the points still need changed and that take no mask:
    # each needs logic of its own. Those that no other such net feeds are
    # where that logic starts.
    needed = set()
    for point in sorted(misses):
        cell, pin = routed_points[point]
        for net in fan_in(routed, routed.cells[cell][1][pin], cut):
            if net in unmasked and net not in candidates:
                polarity, match = unmasked[net]
                for draw in draws:
                    expected = draw["patched"](match)
                    if polarity == "complement":
                        expected = ~expected & mask
                    if draw["cut value"](net) != expected:
                        needed.add(net)
                        break
    frontier = [net for net in needed if not (fan_in(routed, net, cut) - {net}) & needed]
    print(f"cut: {len(needed)} nets that the differing points read need a change that no mask gives, "
          f"{len(frontier)} of them fed by no other")
    for net in sorted(frontier):
        cell, pin = routed.driver[net]
        kind, pins = routed.cells[cell]
        inputs = ", ".join(f"{other}={value}" + (" (cut)" if value in cut else "")
                           for other, value in sorted(pins.items()) if not routed.is_output(kind, other))
        print(f"cut: needs logic: {net} = {kind} {cell}({inputs}), {len(routed.loads.get(net, []))} loads")

    # Drop nets whose loads the cut no longer needs
    for net in sorted(cut):
        trial = cut - {net}
        if evaluate(trial) <= misses:
            cut = trial
    misses = evaluate(cut)
    print(f"cut: {len(cut)} nets kept, {len(misses)} points differ", flush=True)

    # Gates: a net whose complement the base has takes one NOR2 or NAND2,
    # any other two (NAND2 and INV, or NOR2 and INV)
    routed_functions = {tuple(draw["value"](net) for draw in draws) for net in routed.driver}
    complements = {net for net in cut
                   if tuple(~draw["value"](net) & mask for draw in draws) in routed_functions}
    cut_gates = sum(1 if net in complements else 2 for net in cut)
    ports = sorted({candidates[net][0] for net in cut})
    for net in sorted(cut):
        port, kind = candidates[net]
        driver = "/".join(routed.driver[net])
        print(f"cut: {net} ({driver}) takes the mask of port {port} by {kind}, "
              f"{len(routed.loads.get(net, []))} loads, complement {'in the base' if net in complements else 'new'}")
    # The rest is counted by hand from the nets that the routed top has
    # (store_ctrl and its complement, reset_n and its complement, the wait
    # state in both polarities, data_word == CTRL, and the address decode
    # in two parts), since the base has no net of the new bit:
    # - each port's keep: NOR2 of the bit's QN and op[1]'s QN, then NAND2
    #   with op[0]'s QN (2 gates a port);
    # - the register: INV of the spare flop's QN, AOI22 for the store mux,
    #   NOR2 with the reset, and a BUF at ahb_hwdata[1], which has no net in
    #   the base (4 gates);
    # - its hold: ahb_hwdata[1] has a minimum budget of zero, and CTRL bit
    #   0's path from ahb_hwdata[0] carries four hold buffers in top-41 (4);
    # - the read-back of both the held and the new value into bit 1 of the
    #   read data: NAND2 of the address decode, NOR2 with the store mux, NAND2
    #   and INV for data_word == CTRL with the bit, AOI22 for the wait state,
    #   NOR2 with the reset, NAND2 into the base's complement of the bit (7).
    mask_gates = 2 * len(ports)
    register_gates = 4
    hold_gates = 4
    readback_gates = 7
    total = cut_gates + mask_gates + register_gates + readback_gates
    print(f"cut: {len(cut)} nets for ports {ports}: {cut_gates} gates at the cut, {mask_gates} for the masks, "
          f"{register_gates} for the register, {readback_gates} for the read-back: {total} gates, "
          f"{total + hold_gates} with {hold_gates} hold buffers at the register, against {args.limit}")
    total += hold_gates
    print(f"cut: {len(misses)} points still differ")
    # 3 tells a measured miss from a run that broke (1)
    if misses or total > args.limit:
        sys.exit(3)


if __name__ == "__main__":
    main()
