#!/usr/bin/env python3
# ============================================================================
# xbar_model.py
# Reference model of hash, route, ordering and arbitration
# ============================================================================

import sys

# ----------------------------------------------------------------------------
# Sizes and flit fields
# ----------------------------------------------------------------------------
LINE_BITS = 42
NUMBER_BITS = 5
ORDER_DEPTH = 16
INJECT_CREDITS = 5
AGE_LIMIT_RESET = 8
COUNTER_MAX = 15

OPCODE_LSB = 0
SOURCE_LSB = 4
TAG_LSB = 10
DEST_LSB = 14
ADDRESS_LSB = 20
LINE_LSB = 26
PAYLOAD_LSB = 68

INPUT_NAMES = ("core0", "core1", "west", "east")
OUTPUT_INPUTS = {
    "slice": (0, 1, 2, 3),
    "filter": (0, 1, 2, 3),
    "east": (0, 1, 2),
    "west": (0, 1, 3),
}

LINE_MASK = (1 << LINE_BITS) - 1


def field(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


def parity(value):
    return bin(value).count("1") & 1


# ----------------------------------------------------------------------------
# Hash
# ----------------------------------------------------------------------------
def hash_number(line, masks):
    number = 0
    for bit, mask in enumerate(masks):
        number |= parity(line & mask) << bit
    return number


class MaskSet:
    """Ten 42-bit masks and the age limit, as held by the register block."""

    def __init__(self, slice_masks, filter_masks, age_limit=AGE_LIMIT_RESET):
        self.slice_masks = [m & LINE_MASK for m in slice_masks]
        self.filter_masks = [m & LINE_MASK for m in filter_masks]
        self.age_limit = age_limit & 0xF

    def slice_number(self, line):
        return hash_number(line, self.slice_masks)

    def filter_number(self, line):
        return hash_number(line, self.filter_masks)

    def destination(self, line, coherent):
        if coherent:
            return self.filter_number(line), 1
        return self.slice_number(line), 0

    def words(self):
        return self.slice_masks + self.filter_masks + [self.age_limit]

    def chain_bits(self):
        value = 0
        for index, mask in enumerate(self.slice_masks + self.filter_masks):
            value |= mask << (LINE_BITS * index)
        return value | (self.age_limit << (10 * LINE_BITS))


def pivot_masks(rng, pivots, density=0.5):
    """Masks with one private pivot bit each, so any number can be reached."""
    masks = []
    pivot_union = 0
    for pivot in pivots:
        pivot_union |= 1 << pivot
    for pivot in pivots:
        mask = 0
        for bit in range(LINE_BITS):
            if (pivot_union >> bit) & 1:
                continue
            if rng.random() < density:
                mask |= 1 << bit
        masks.append(mask | (1 << pivot))
    return masks


def solve_line(free_bits, masks, pivots, number):
    """Set the pivot bits of a line so that it hashes to number."""
    line = free_bits & LINE_MASK
    for pivot in pivots:
        line &= ~(1 << pivot)
    for bit, (mask, pivot) in enumerate(zip(masks, pivots)):
        want = (number >> bit) & 1
        if parity(line & mask) != want:
            line |= 1 << pivot
    return line


# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
def tile_route(quadrant, tile, dest_quadrant, dest_tile, dest_class):
    if dest_quadrant > quadrant:
        return "east"
    if dest_quadrant < quadrant:
        return "west"
    if dest_tile > tile:
        return "east"
    if dest_tile < tile:
        return "west"
    return "filter" if dest_class else "slice"


def link_route(side, quadrant, dest_quadrant):
    """Where a link end sends a received flit: row, express or drop."""
    if dest_quadrant == quadrant:
        return "row"
    if side == "west":
        return "express" if dest_quadrant > quadrant else "drop"
    return "express" if dest_quadrant < quadrant else "drop"


def inject_path(quadrant, tile, number, dest_class):
    """Terminal port of an injected flit and the tiles it crosses."""
    dest_quadrant = number >> 3
    dest_tile = number & 7
    if dest_quadrant == quadrant:
        port = "filter" if dest_class else "slice"
        return port, dest_tile, abs(dest_tile - tile)
    if dest_quadrant > quadrant:
        return "east_link", 7, 7 - tile
    return "west_link", 0, tile


# ----------------------------------------------------------------------------
# Injection pipeline and ordering table of one source
# ----------------------------------------------------------------------------
class InjectPipeline:
    """One source without output contention, cycle by cycle.

    Stage timing: a flit valid at the port in cycle c is the buffer head in
    c+1 (hash and compare), in I2 from c+2 (hold decision and allocation),
    and reaches the port of a home d tiles away 2+2d cycles after it leaves I2.
    """

    def __init__(self, distance=0, depth=ORDER_DEPTH):
        self.depth = depth
        self.distance = distance
        self.buffer = []
        self.i2 = None
        self.valid = [False] * depth
        self.lines = [0] * depth
        self.arrivals = []
        self.stray = []
        self.cycle = 0

    def step(self, inject=None, completion=None):
        """Advance one cycle; inject is a line, completion a tag.

        A completion for an entry that is not valid is ignored and counted
        in stray, as the tile's STRAY_CPL flag would be.
        """
        cycle = self.cycle
        leaving = None
        if self.i2 is not None:
            flit = self.i2
            held = any(self.valid[e] for e in flit["match"])
            full = all(self.valid)
            if not held and not full:
                entry = self.valid.index(False)
                leaving = (flit, entry)
                self.arrivals.append(
                    {"cycle": cycle + 2 + 2 * self.distance, "tag": entry, "id": flit["id"]}
                )
        moving = None
        if self.buffer and (self.i2 is None or leaving is not None):
            head = self.buffer[0]
            if head["ready"] <= cycle:
                match = {e for e in range(self.depth) if self.valid[e] and self.lines[e] == head["line"]}
                if leaving is not None and leaving[0]["line"] == head["line"]:
                    match.add(leaving[1])
                moving = dict(head, match=match)
                self.buffer.pop(0)

        # end of cycle
        if completion is not None:
            if completion < self.depth and self.valid[completion]:
                self.valid[completion] = False
            else:
                self.stray.append(cycle)
        if leaving is not None:
            flit, entry = leaving
            self.valid[entry] = True
            self.lines[entry] = flit["line"]
            self.i2 = None
        if moving is not None:
            self.i2 = moving
        if inject is not None:
            ident = inject[1] if isinstance(inject, tuple) else len(self.arrivals) + len(self.buffer)
            line = inject[0] if isinstance(inject, tuple) else inject
            self.buffer.append({"line": line, "ready": cycle + 1, "id": ident})
        self.cycle += 1

    def occupancy(self):
        return len(self.buffer) + (1 if self.i2 is not None else 0)


def run_scenario(injections, completions, distance=0, cycles=None, stray=None):
    """injections: {cycle: (line, id)}, completions: {cycle: tag}."""
    pipe = InjectPipeline(distance)
    last = max(list(injections) + list(completions) + [0])
    cycles = cycles or last + 40
    for cycle in range(cycles):
        pipe.step(injections.get(cycle), completions.get(cycle))
        if len(pipe.buffer) > INJECT_CREDITS - 1:
            raise ValueError(f"scenario overfills the inject buffer in cycle {cycle}")
    if stray is not None:
        stray.extend(pipe.stray)
    elif pipe.stray:
        raise ValueError(f"stray completions in cycles {pipe.stray}")
    return pipe.arrivals


def steady_rate(distance, latency, depth=ORDER_DEPTH, cycles=400):
    """Flits per cycle of one source whose home answers latency edges after sampling."""
    pipe = InjectPipeline(distance, depth)
    pending = {}
    sent = 0
    for cycle in range(cycles):
        tag = pending.pop(cycle, None)
        inject = None
        if pipe.occupancy() < INJECT_CREDITS:
            inject = (sent, sent)
            sent += 1
        before = len(pipe.arrivals)
        pipe.step(inject, tag)
        for arrival in pipe.arrivals[before:]:
            due = arrival["cycle"] + 1 + latency
            while due in pending:
                due += 1
            pending[due] = arrival["tag"]
    start, end = cycles // 2, cycles - 40
    done = [a for a in pipe.arrivals if start <= a["cycle"] < end]
    return len(done) / (end - start)


# ----------------------------------------------------------------------------
# Output arbiter
# ----------------------------------------------------------------------------
class Arbiter:
    def __init__(self, inputs=(0, 1, 2, 3)):
        self.inputs = inputs
        self.pointer = 0
        self.wait = [0, 0, 0, 0]

    def step(self, requests, credit_ok, age_limit):
        grant = None
        active = [i for i in self.inputs if i in requests]
        if credit_ok and active:
            old = [i for i in active if self.is_old(i, age_limit)]
            compete = old if old else active
            for offset in range(4):
                candidate = (self.pointer + offset) % 4
                if candidate in compete:
                    grant = candidate
                    break
            self.pointer = (grant + 1) % 4
        for i in active:
            if i == grant:
                self.wait[i] = 0
            else:
                self.wait[i] = self.count_up(i, self.wait[i])
        return grant

    def is_old(self, i, age_limit):
        return self.wait[i] >= age_limit

    def count_up(self, i, wait):
        return min(COUNTER_MAX, wait + 1)


def arbitration_trace(arbiter, bursts, credit_pulses, credits, age_limit, cycles):
    """bursts: {input: (first request cycle, flit count)}; returns grants."""
    remaining = {i: count for i, (start, count) in bursts.items()}
    grants = []
    for cycle in range(cycles):
        requests = [i for i, (start, count) in bursts.items() if start <= cycle and remaining[i] > 0]
        grant = arbiter.step(requests, credits > 0, age_limit)
        if grant is not None:
            credits -= 1
            remaining[grant] -= 1
            grants.append((cycle, grant))
        if cycle in credit_pulses:
            credits += 1
    return grants, credits


# ----------------------------------------------------------------------------
# Checks of the model against the specification's figures
# ----------------------------------------------------------------------------
def self_test():
    failures = []

    masks = MaskSet([1 << i for i in range(5)], [1 << (i + 5) for i in range(5)])
    if masks.slice_number(0b10110) != 0b10110 or masks.filter_number(0b01101 << 5) != 0b01101:
        failures.append("hash of one-hot masks")
    if tile_route(1, 3, 1, 5, 0) != "east" or tile_route(1, 3, 0, 7, 1) != "west":
        failures.append("route")
    if link_route("west", 1, 0) != "drop" or link_route("east", 1, 3) != "drop":
        failures.append("link drop")

    # one flit per cycle while 4 + 2d + L fits the table
    for distance, latency in ((1, ORDER_DEPTH - 6), (0, ORDER_DEPTH - 4), (2, ORDER_DEPTH - 8)):
        rate = steady_rate(distance, latency)
        if abs(rate - 1.0) > 0.02:
            failures.append(f"rate {rate:.3f} for d={distance} L={latency}")
    rate = steady_rate(1, ORDER_DEPTH + 4)
    if abs(rate - ORDER_DEPTH / (ORDER_DEPTH + 10)) > 0.02:
        failures.append(f"long loop rate {rate:.3f}")

    # same line twice: the second leaves I2 in the cycle after the completion
    arrivals = run_scenario({0: (7, 0), 1: (7, 1)}, {10: 0})
    if [a["cycle"] for a in arrivals] != [4, 13]:
        failures.append(f"same line arrivals {arrivals}")

    # completion in the cycle of an allocation is not given out
    inject = {c: (100 + c, c) for c in range(ORDER_DEPTH)}
    arrivals = run_scenario(inject, {ORDER_DEPTH + 1: 2})
    if [a["tag"] for a in arrivals] != list(range(ORDER_DEPTH)):
        failures.append(f"allocation tags {arrivals}")

    # fair rotation of four backlogged inputs
    grants, _ = arbitration_trace(Arbiter(), {i: (0, 3) for i in range(4)}, set(), 16, 8, 40)
    if [g for _, g in grants][:8] != [0, 1, 2, 3, 0, 1, 2, 3]:
        failures.append(f"round robin {grants}")

    # an old input overtakes a young one
    arbiter = Arbiter()
    grants, _ = arbitration_trace(arbiter, {0: (0, 4), 1: (0, 4), 2: (12, 2), 3: (0, 4)},
                                  set(range(14, 60)), 0, 8, 80)
    order = [g for _, g in grants]
    if order[:6] != [0, 1, 3, 0, 1, 2]:
        failures.append(f"age order {order}")

    for failure in failures:
        print("FAIL", failure)
    print("model self test", "failed" if failures else "passed")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] == "test":
        sys.exit(self_test())
    print("usage: xbar_model.py test")
    sys.exit(2)
