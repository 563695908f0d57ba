"""Taps of the partition respin."""

ENTRIES = 12
SLOTS = 8


def waiting_line(register):
    """The wait buffer holds the line, less a replay (the table's waiting_line)."""
    ahead = register("t3_same_line_ahead$")
    line = 0
    for slot in range(SLOTS):
        line |= register(f"u_wait_buffer.pre_match[{slot}]$") & register(f"u_wait_buffer.occupied[{slot}]$")
        line |= register(f"u_wait_buffer.ahead_insert[{slot}]$") & ahead
    return line & ~register("t3_replay$")


def line_match(register):
    ahead = register("t3_same_line_ahead$")
    match = 0
    for entry in range(ENTRIES):
        match |= register(f"u_miss_table.pre_match[{entry}]$") & register(f"u_miss_table.active[{entry}]$")
        match |= register(f"u_miss_table.ahead_alloc[{entry}]$") & ahead
    return match


def fill_started(register):
    started = 0
    for entry in range(ENTRIES):
        started |= register(f"u_miss_table.pre_match[{entry}]$") & register(f"u_miss_table.fill_started[{entry}]$")
    return started


# Inverted flop outputs of the select
FLOPS = {f"pre_match_n_{entry}": f"u_miss_table.pre_match[{entry}]$" for entry in range(ENTRIES)}
FLOPS.update({f"fill_started_n_{entry}": f"u_miss_table.fill_started[{entry}]$" for entry in range(ENTRIES)})


# Nets of the base: each function, and the cells whose place picks among
# the nets that carry it. The line match is for the loads that take the
# late output.
def wait_loads(netlist, taps, nets):
    return [cell for net in nets for cell, _ in netlist.loads.get(net, [])]


def match_loads(netlist, taps, nets):
    return taps["late loads"] or wait_loads(netlist, taps, taps["line_wait_n nets"])


NETS = {
    "line_wait_n": (lambda register, mask: ~waiting_line(register) & mask, wait_loads),
    "line_match": (lambda register, mask: line_match(register), match_loads),
}

# The pins that read line_wait_n move onto merge_go where every register
# still equals the patched netlist, or stay. The late output gates a net of
# the base with the matched entry's fill_started where the line match
# holds. It is right at every pin of line_wait_n, and past the pin's cell
# wherever that cell's loads can take it.
LOADS = {
    "net": "line_wait_n",
    "outputs": {
        "merge_go": lambda register, mask: ~(waiting_line(register) | fill_started(register)) & mask,
    },
    "late": ("merge_go_matched", lambda register, mask, base:
             base & ~(fill_started(register) & line_match(register)) & mask),
}

# Odds of a set bit in each register of a draw, by name. The second regime
# leaves most entries unmatched, so that the resident side, where the line
# match is absent, is decided often.
DRAWS = [
    {},
    {"u_miss_table.pre_match[": 1 / 16, "u_miss_table.ahead_alloc[": 1 / 16, "t3_same_line_ahead": 1 / 4},
]
