#!/usr/bin/env python3
"""Write the fdd_tile bench vectors, tests/cases/tile_*.hex, for one register-file size."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import fdd_tile_model as tile  # noqa: E402

ONE = tile.ONE
MOST_NEGATIVE = 0x80000000
MOST_POSITIVE = 0x7FFFFFFF
SPECIALS = (0, 1, ONE, 0xFFFF0000, 0xFFFFFFFF, MOST_NEGATIVE, MOST_POSITIVE, 0x00008000, 0xFFFF8000)

# register-file size of the tile that the vectors are written for (--entries)
ENTRIES = tile.ENTRIES


class Program:
    """Stimulus fields by cycle; cycles that nobody writes stay idle."""

    def __init__(self):
        self.cycles = []

    @property
    def end(self):
        return len(self.cycles)

    def at(self, cycle, **fields):
        while len(self.cycles) <= cycle:
            self.cycles.append({})
        slot = self.cycles[cycle]
        for name, value in fields.items():
            if name in slot and slot[name] != value:
                raise ValueError(f"cycle {cycle}: {name} set to {slot[name]} and {value}")
            slot[name] = value

    def idle(self, count):
        self.at(self.end + count - 1)

    def reset(self, start, length):
        for cycle in range(start, start + length):
            self.at(cycle, rst_n=0)

    def load(self, cycle, entry, value):
        self.at(cycle, in_wr=1, in_addr=entry, spine_in_valid=1, spine_in_data=value)

    def fill(self, start, values):
        for entry, value in enumerate(values):
            self.load(start + entry, entry, value)
        return start + len(values)

    def output(self, cycle, select, entry=0):
        self.at(cycle, out_sel=select, out_addr=entry)

    def issue(self, cycle, lane, operand0, operand1, acc=0, neg=0, last=0, wr_addr=None):
        """operand0 is ('entry', n) or ('broadcast', word); operand1 is ('entry', n) or ('one',)."""
        fields = {"en": 1, "acc": acc, "neg": neg, "last": last}
        if operand0[0] == "broadcast":
            fields["src"] = 1
            self.at(cycle, broadcast_valid=1, broadcast_data=operand0[1])
        else:
            fields["src"] = 0
            fields["rd0"] = operand0[1]
        if operand1[0] == "one":
            fields["one"] = 1
        else:
            fields["one"] = 0
            fields["rd1"] = operand1[1]
        if wr_addr is not None:
            fields["wr"] = 1
            fields["wr_addr"] = wr_addr
        self.at(cycle, **{lane + "_" + name: value for name, value in fields.items()})

    def sum(self, start, lane, terms, wr_addr=None):
        """Issue terms (operand0, operand1, neg) on consecutive cycles; give the last cycle."""
        for index, (operand0, operand1, neg) in enumerate(terms):
            last = index == len(terms) - 1
            self.issue(start + index, lane, operand0, operand1,
                       acc=int(index > 0), neg=neg, last=int(last),
                       wr_addr=wr_addr if last else None)
        return start + len(terms) - 1

    def stimuli(self):
        return [tile.idle_stimulus(**slot) for slot in self.cycles]


def small(rng):
    return rng.randint(-(1 << 18), 1 << 18) & 0xFFFFFFFF


def mixed(rng):
    pick = rng.random()
    if pick < 0.7:
        return small(rng)
    if pick < 0.85:
        return rng.randint(-(1 << 24), 1 << 24) & 0xFFFFFFFF
    if pick < 0.95:
        return rng.choice(SPECIALS)
    return rng.getrandbits(32)


def begin(rng, values=None):
    program = Program()
    program.reset(0, 4)
    values = values or [small(rng) for _ in range(ENTRIES)]
    program.fill(4, values)
    return program


def random_operand0(rng, broadcast):
    if rng.random() < 0.3:
        return ("broadcast", broadcast)
    return ("entry", rng.randrange(ENTRIES))


def random_operand1(rng):
    if rng.random() < 0.25:
        return ("one",)
    return ("entry", rng.randrange(ENTRIES))


def case_products(rng):
    """Sums of every length on both lanes, and product rows as the sequencer runs them."""
    program = begin(rng)
    start = program.end + 1
    for length in range(1, 33):
        broadcasts = [small(rng) for _ in range(length)]
        write_a = rng.randrange(16, 32)
        write_b = rng.choice([entry for entry in range(16, 32) if entry != write_a])
        for lane, write in (("a", write_a), ("b", write_b)):
            terms = []
            for k in range(length):
                operand0 = ("broadcast", broadcasts[k]) if rng.random() < 0.3 else ("entry", rng.randrange(16))
                operand1 = ("one",) if rng.random() < 0.25 else ("entry", rng.randrange(16))
                terms.append((operand0, operand1, rng.getrandbits(1)))
            last = program.sum(start, lane, terms, wr_addr=write)
        program.output(last + 5, 2)
        program.output(last + 6, 3)
        program.output(last + 7, 1, write_a)
        program.output(last + 8, 1, write_b)
        start = last + 4

    # product rows: tile j keeps its column of dtau/dq in 0-11 and dtau/dqd in 12-23
    for joints in (12, 7, 3, 2, 1):
        start = program.end + 8
        columns = [small(rng) for _ in range(ENTRIES)]
        start = program.fill(start, columns) + 1
        spacing = max(joints, 2)
        for row in range(joints):
            row_start = start + row * spacing
            for k in range(joints):
                minv = small(rng)
                first = int(k > 0)
                last = int(k == joints - 1)
                program.issue(row_start + k, "a", ("broadcast", minv), ("entry", k), acc=first, neg=1, last=last)
                program.issue(row_start + k, "b", ("broadcast", minv), ("entry", 12 + k), acc=first, neg=1, last=last)
            row_last = row_start + joints - 1
            program.output(row_last + 5, 2)
            program.output(row_last + 6, 3)
    program.idle(12)
    return program


def case_bypass(rng):
    """Dependent issue around the bypass distance, spine writes and reads, unused fields."""
    program = begin(rng)
    cycle = program.end + 2
    read_ports = ("a_rd0", "a_rd1", "b_rd0", "b_rd1", "out")

    def read_at(cycle, port, entry, scratch):
        if port == "out":
            program.output(cycle, 1, entry)
            return None
        lane, operand = port.split("_")
        if operand == "rd0":
            last = program.sum(cycle, lane, [(("entry", entry), ("entry", scratch), 0)])
        else:
            last = program.sum(cycle, lane, [(("entry", scratch), ("entry", entry), 0)])
        return lane, last

    # lane write-back read at distances 4, 5 and 6
    for writer in ("a", "b"):
        for distance in (4, 5, 6):
            for port in read_ports:
                target = rng.randrange(16, 24)
                source = rng.randrange(0, 8)
                scratch = rng.randrange(8, 16)
                program.load(cycle, target, small(rng))
                start = cycle + 2
                program.sum(start, writer, [(("entry", source), ("one",), 0)], wr_addr=target)
                reader = read_at(start + distance, port, target, scratch)
                if reader is not None:
                    lane, last = reader
                    program.output(last + 5, 2 if lane == "a" else 3)
                cycle = start + distance + 8

    # spine write read in its own cycle and the cycle before
    for offset in (0, -1, 1):
        for port in read_ports:
            target = rng.randrange(16, 24)
            scratch = rng.randrange(8, 16)
            program.load(cycle, target, small(rng))
            reader = read_at(cycle + offset + 2, port, target, scratch)
            program.load(cycle + 2, target, small(rng))
            if reader is not None:
                lane, last = reader
                program.output(last + 5, 2 if lane == "a" else 3)
            cycle += 10

    # entries past ENTRIES read as zero and keep nothing
    for entry in range(ENTRIES, 32):
        program.load(cycle, entry, rng.getrandbits(32) | 1)
        program.output(cycle, 1, entry)
        program.output(cycle + 1, 1, entry)
        program.sum(cycle + 1, "a", [(("entry", entry), ("one",), 0)])
        program.sum(cycle + 1, "b", [(("entry", 0), ("entry", entry), 0)])
        program.output(cycle + 6, 2)
        program.output(cycle + 7, 3)
        cycle += 9
    last = program.sum(cycle, "a", [(("entry", 1), ("one",), 0)], wr_addr=27)
    program.sum(cycle, "b", [(("entry", 2), ("one",), 0)], wr_addr=30)
    program.output(last + 6, 1, 27)
    program.output(last + 7, 1, 30)
    cycle = last + 10

    # broadcast register holds while broadcast_valid is low
    for lane in ("a", "b"):
        held = small(rng)
        program.at(cycle, broadcast_valid=1, broadcast_data=held)
        program.at(cycle + 3, broadcast_data=small(rng))
        program.at(cycle + 3, **{lane + "_en": 1, lane + "_src": 1, lane + "_one": 1, lane + "_last": 1})
        program.at(cycle + 4, broadcast_valid=1, broadcast_data=small(rng))
        program.output(cycle + 8, 2 if lane == "a" else 3)
        cycle += 12

    # spine input register holds while spine_in_valid is low
    for delay in (1, 3):
        target = rng.randrange(16, 24)
        program.at(cycle, spine_in_valid=1, spine_in_data=small(rng) | 1)
        program.at(cycle + delay, in_wr=1, in_addr=target, spine_in_data=small(rng))
        program.output(cycle + delay + 1, 1, target)
        program.at(cycle + delay + 1, spine_in_valid=1, spine_in_data=small(rng))
        program.output(cycle + delay + 3, 1, target)
        cycle += 8

    # fields of a disabled lane, and a write without last, change nothing
    for lane in ("a", "b"):
        target = rng.randrange(16, 24)
        program.load(cycle, target, small(rng))
        last = program.sum(cycle + 1, lane, [(("entry", 3), ("entry", 4), 0)])
        program.at(cycle + 2, **{lane + "_en": 0, lane + "_last": 1, lane + "_wr": 1,
                                 lane + "_wr_addr": target, lane + "_acc": 1, lane + "_rd0": 5})
        program.issue(cycle + 3, lane, ("entry", 6), ("one",), acc=0, last=0, wr_addr=target)
        program.output(last + 5, 2 if lane == "a" else 3)
        program.output(last + 10, 1, target)
        program.output(last + 11, 2 if lane == "a" else 3)
        cycle = last + 14

    # a sum spread over idle cycles, and the write-back register held
    for lane in ("a", "b"):
        program.issue(cycle, lane, ("entry", 7), ("entry", 8), acc=0)
        program.issue(cycle + 3, lane, ("entry", 9), ("entry", 10), acc=1, neg=1)
        program.issue(cycle + 7, lane, ("broadcast", small(rng)), ("one",), acc=1, last=1)
        select = 2 if lane == "a" else 3
        for later in (12, 13, 20, 31):
            program.output(cycle + later, select)
        program.issue(cycle + 32, lane, ("entry", 11), ("entry", 12), acc=1, last=1)
        program.output(cycle + 37, select)
        cycle += 40
    program.idle(10)
    return program


def case_clash(rng):
    """Two and three write ports on one entry, against writes to distinct entries."""
    program = begin(rng)
    cycle = program.end + 2
    trials = (
        (("spine", "a"), False),
        (("spine", "b"), False),
        (("a", "b"), False),
        (("spine", "a", "b"), False),
        (("spine", "a", "b"), True),
    )
    for repeat in range(3):
        for ports, distinct in trials:
            if distinct:
                targets = rng.sample(range(ENTRIES), 3)
            else:
                targets = [rng.randrange(ENTRIES)] * 3
            last = cycle + 1
            for port, target in zip(("spine", "a", "b"), targets):
                if port not in ports:
                    continue
                if port == "spine":
                    program.load(last + 5, target, small(rng))
                else:
                    program.sum(cycle + 1, port, [(("entry", rng.randrange(8)), ("one",), 1)], wr_addr=target)
            # same-edge read through the bypass, then the entry itself
            program.output(last + 5, 1, targets[0])
            program.output(last + 6, 1, targets[0])
            for index, target in enumerate(targets[1:]):
                program.output(last + 7 + index, 1, target)
            program.at(last + 14, clear_status=1)
            cycle = last + 20
    program.idle(8)
    return program


def case_boundary(rng):
    """Each write port at the last entry, at ENTRIES and at 31, read in the edge of the write and after."""
    program = begin(rng)
    cycle = program.end + 2
    read_ports = ("a_rd0", "a_rd1", "b_rd0", "b_rd1", "out")
    one_entry = 4
    sources = (0, 1, 2, 3)
    source_values = [small(rng) | 1 for _ in sources]
    for entry, value in zip(sources, source_values):
        program.load(cycle, entry, value)
        cycle += 1
    program.load(cycle, one_entry, ONE)
    cycle += 2
    addresses = sorted({ENTRIES - 1, ENTRIES, 31} & set(range(32)))

    def read_at(cycle, port, entry):
        """Read entry through one read port in the operation of this cycle; give nothing."""
        if port == "out":
            program.output(cycle, 1, entry)
            return
        lane, operand = port.split("_")
        if operand == "rd0":
            terms = [(("entry", entry), ("one",), 0)]
        else:
            terms = [(("entry", one_entry), ("entry", entry), 0)]
        last = program.sum(cycle, lane, terms)
        program.output(last + 5, 2 if lane == "a" else 3)

    def write_at(cycle, writer, entry):
        """A write by one port; give the cycle of the operation that reads in its edge."""
        if writer == "spine":
            program.load(cycle, entry, small(rng) | 1)
            return cycle
        source = rng.randrange(len(sources))
        program.sum(cycle, writer, [(("entry", sources[source]), ("one",), 0)], wr_addr=entry)
        return cycle + 5

    for writer in ("spine", "a", "b"):
        for entry in addresses:
            for port in read_ports:
                for delay in (0, 1):
                    if entry < ENTRIES:
                        # a value in the entry that the write replaces
                        program.load(cycle, entry, small(rng) | 0x40000)
                    start = cycle + 2
                    read_at(write_at(start, writer, entry) + delay, port, entry)
                    cycle = start + 14

    # two and three ports on one of these entries in one edge, read in it and after
    for ports in (("spine", "a"), ("spine", "b"), ("a", "b"), ("spine", "a", "b")):
        for entry in addresses:
            if entry < ENTRIES:
                program.load(cycle, entry, small(rng) | 0x40000)
            start = cycle + 2
            for writer in ports:
                if writer == "spine":
                    program.load(start + 5, entry, small(rng) | 1)
                else:
                    write_at(start, writer, entry)
            program.output(start + 5, 1, entry)
            program.output(start + 6, 1, entry)
            program.at(start + 12, clear_status=1)
            cycle = start + 18

    # none of those writes reached another entry
    for entry in range(32):
        program.output(cycle + entry, 1, entry)
    program.idle(8)
    return program


def case_saturate(rng):
    """Full-range operands, saturation of the sum and the write-back, flags and clearing."""
    values = [small(rng) for _ in range(ENTRIES)]
    values[0] = MOST_NEGATIVE
    values[1] = MOST_POSITIVE
    values[2] = ONE
    values[3] = 0x00008000
    values[4] = 1
    values[5] = 0
    program = begin(rng, values)
    cycle = program.end + 2
    full = ("entry", 0)
    plus = ("entry", 1)

    sequences = [
        [(full, full, 0)] * 2,                     # 2^63 saturates, writes back 0x7FFFFFFF
        [(full, full, 1)] * 2,                     # exactly -2^63, clamps at write-back
        [(full, full, 1)] * 3,
        [(full, full, 0)] * 3 + [(full, full, 1)] * 2,   # saturated sum comes back to -1
        [(full, full, 1)] * 3 + [(full, full, 0)] * 2,
        [(plus, plus, 0)],
        [(plus, ("one",), 0)],                     # largest word, no flag
        [(full, ("one",), 0)],                     # smallest word, no flag
        [(plus, ("one",), 0), (("entry", 3), ("entry", 4), 0)],   # tie rounds up past the top
        [(full, ("one",), 0), (("entry", 3), ("entry", 4), 1)],
        [(full, plus, 0), (full, plus, 0)],
        [(("broadcast", MOST_NEGATIVE), full, 0)] * 2,
    ]
    for terms in sequences:
        for lane in ("a", "b"):
            last = program.sum(cycle, lane, terms)
            program.output(last + 5, 2 if lane == "a" else 3)
            program.at(last + 12, clear_status=1)
            cycle = last + 18

    # both lanes together, then one cleared while the other sets
    last = program.sum(cycle, "a", [(full, full, 0)] * 2)
    program.sum(cycle, "b", [(full, full, 1)] * 3)
    program.output(last + 5, 2)
    program.output(last + 6, 3)
    program.at(last + 12, clear_status=1)
    cycle = last + 20
    last = program.sum(cycle, "b", [(full, full, 0)] * 2)
    program.at(last + 12, clear_status=1)
    program.sum(last + 20, "a", [(plus, plus, 0)])
    cycle = last + 40

    # random full-range sums
    for _ in range(40):
        length = rng.randint(1, 6)
        for lane in ("a", "b"):
            terms = []
            for _ in range(length):
                terms.append((("entry", rng.choice((0, 1, 6, 7))), ("entry", rng.choice((0, 1, 8, 9))), rng.getrandbits(1)))
            last = program.sum(cycle, lane, terms)
        program.output(last + 5, 2)
        program.output(last + 6, 3)
        if rng.random() < 0.5:
            program.at(last + 10, clear_status=1)
        cycle = last + 16
    for entry in (6, 7, 8, 9):
        program.load(cycle, entry, rng.getrandbits(32))
        cycle += 1
    for _ in range(20):
        length = rng.randint(1, 4)
        for lane in ("a", "b"):
            terms = [(("entry", rng.choice((6, 7))), ("entry", rng.choice((8, 9))), rng.getrandbits(1))
                     for _ in range(length)]
            last = program.sum(cycle, lane, terms)
        program.output(last + 5, 2)
        program.output(last + 6, 3)
        program.at(last + 10, clear_status=1)
        cycle = last + 16
    program.idle(8)
    return program


def case_rounding(rng):
    """Write-back rounding at and near every kind of tie."""
    program = begin(rng)
    cycle = program.end + 2
    remainders = (0x0000, 0x0001, 0x7FFF, 0x8000, 0x8001, 0xFFFF)
    raw = []
    for remainder in remainders:
        for quotient in (0, 1, 2, 3, -1, -2, -3, 0x7FFE, 0x7FFF, -0x8000, -0x7FFF):
            raw.append((quotient << 16 | remainder) & 0xFFFFFFFF)
    raw += [rng.getrandbits(32) for _ in range(40)]
    program.load(cycle, 0, 1)
    cycle += 2
    for index in range(0, len(raw), 2):
        pair = raw[index:index + 2]
        for offset, (lane, value) in enumerate(zip(("a", "b"), pair)):
            program.load(cycle + offset, 1 + offset, value)
            program.sum(cycle + 2, lane, [(("entry", 1 + offset), ("entry", 0), rng.getrandbits(1))])
        program.output(cycle + 7, 2)
        program.output(cycle + 8, 3)
        cycle += 3

    # 64-bit sums with a tie below the write-back point
    for _ in range(60):
        high = rng.getrandbits(32)
        program.load(cycle, 3, high)
        program.load(cycle + 1, 4, rng.choice((0x8000, 0x18000, 0x7FFF, 0x8001)))
        last = program.sum(cycle + 2, "a", [(("entry", 3), ("one",), 0), (("entry", 4), ("entry", 0), rng.getrandbits(1))])
        program.sum(cycle + 2, "b", [(("entry", 4), ("entry", 0), 1), (("entry", 3), ("one",), rng.getrandbits(1))])
        program.output(last + 5, 2)
        program.output(last + 6, 3)
        cycle = last + 4
    program.idle(10)
    return program


def case_reset(rng):
    """Reset with work at every pipeline stage, and operations on the first cycle after it."""
    program = begin(rng)
    cycle = program.end + 2
    for length in (1, 2, 3, 8):
        for delay in range(0, 9):
            # zero the registers whose cancelled update we want to see
            for entry in (20, 21, 22, 23):
                program.load(cycle, entry, 0)
                cycle += 1
            for entry in range(1, 6):
                program.load(cycle, entry, small(rng) | 0x10000)
                cycle += 1
            program.sum(cycle, "a", [(("entry", 5), ("entry", 20), 0)])
            program.sum(cycle, "b", [(("entry", 5), ("entry", 20), 0)])
            program.output(cycle + 5, 1, 20)

            # saturate lane B so the reset has a flag to clear
            program.load(cycle + 1, 19, MOST_NEGATIVE)
            program.sum(cycle + 3, "b", [(("entry", 19), ("entry", 19), 0)] * 2)
            cycle += 12

            start = cycle
            program.sum(start, "a", [(("entry", 1), ("entry", 2), 0), (("entry", 3), ("one",), 1)], wr_addr=21)
            program.sum(start + 1, "b", [(("entry", 4), ("one",), 0)], wr_addr=22)
            program.load(start + 1, 23, small(rng) | 1)
            program.output(start + 1, 1, 1)
            program.reset(start + 1 + delay, length)
            after = start + 1 + delay + length

            # first cycle after reset: a spine write read back at once
            program.load(after, 18, small(rng) | 1)
            program.output(after, 1, 18)
            program.output(after + 1, 1, 21)
            program.output(after + 2, 1, 22)
            program.output(after + 3, 1, 23)
            program.output(after + 4, 2)
            program.output(after + 5, 3)
            program.load(after + 6, 6, ONE)
            program.sum(after + 7, "a", [(("entry", 6), ("one",), 0)], wr_addr=17)
            program.output(after + 13, 1, 17)

            # operation offered while reset is low is dropped
            program.load(after + 8, 16, 0)
            program.load(after + 9, 15, 0)
            program.reset(after + 15, 2)
            program.load(after + 16, 16, 0x1234)
            program.output(after + 16, 1, 16)
            program.sum(after + 16, "a", [(("entry", 6), ("one",), 0)], wr_addr=15)
            program.output(after + 18, 1, 16)
            program.load(after + 19, 16, 0x5678)
            program.output(after + 20, 1, 16)
            program.output(after + 25, 1, 15)
            cycle = after + 28
            for entry in range(0, 24):
                program.load(cycle + entry, entry, small(rng))
            cycle += 26
    program.idle(8)
    return program


def case_random(rng, cycles=3000):
    """Random operation streams with occasional clears and resets."""
    program = begin(rng)
    cycle = program.end
    end = cycle + cycles
    in_sum = {"a": False, "b": False}
    while cycle < end:
        if rng.random() < 0.004:
            length = rng.randint(1, 10)
            program.reset(cycle, length)
            cycle += length
            in_sum = {"a": False, "b": False}
            values = [mixed(rng) for _ in range(ENTRIES)]
            for entry, value in enumerate(values):
                program.load(cycle + entry, entry, value)
                if rng.random() < 0.3:
                    program.output(cycle + entry, 1, rng.randrange(32))
            cycle += ENTRIES
            continue

        broadcast = mixed(rng)
        broadcast_used = False
        for lane in ("a", "b"):
            if rng.random() < 0.75:
                operand0 = random_operand0(rng, broadcast)
                if rng.random() < 0.05 and ENTRIES < 32:
                    operand0 = ("entry", rng.randrange(ENTRIES, 32))
                operand1 = random_operand1(rng)
                broadcast_used |= operand0[0] == "broadcast"
                last = rng.random() < 0.3
                write = None
                if last and rng.random() < 0.6:
                    write = rng.randrange(ENTRIES) if rng.random() < 0.9 or ENTRIES == 32 else rng.randrange(ENTRIES, 32)
                program.issue(cycle, lane, operand0, operand1, acc=int(in_sum[lane]),
                              neg=rng.getrandbits(1), last=int(last), wr_addr=write)
                in_sum[lane] = not last
            else:
                junk = {lane + "_" + name: rng.getrandbits(width) for name, width in tile.LANE_FIELDS if name != "en"}
                program.at(cycle, **junk)
        if not broadcast_used and rng.random() < 0.3:
            program.at(cycle, broadcast_valid=1, broadcast_data=broadcast)

        select = rng.choices((0, 1, 2, 3), weights=(50, 25, 12, 12))[0]
        program.output(cycle, select, rng.randrange(32))
        if rng.random() < 0.3:
            program.load(cycle, rng.randrange(32) if rng.random() < 0.1 else rng.randrange(ENTRIES), mixed(rng))
        elif rng.random() < 0.15:
            program.at(cycle, spine_in_valid=1, spine_in_data=mixed(rng), in_addr=rng.randrange(32))
        if rng.random() < 0.03:
            program.at(cycle, clear_status=1)
        cycle += 1
    program.idle(12)
    return program


CASES = {
    "tile_products": (case_products, 1),
    "tile_bypass": (case_bypass, 2),
    "tile_clash": (case_clash, 3),
    "tile_boundary": (case_boundary, 7),
    "tile_saturate": (case_saturate, 4),
    "tile_rounding": (case_rounding, 5),
    "tile_reset": (case_reset, 6),
    "tile_random_1": (case_random, 11),
    "tile_random_2": (case_random, 12),
    "tile_random_3": (case_random, 13),
}


# Cases written for the other register-file sizes, tile_eN_*: those whose
# purpose does not depend on the size of the register file are left out.
SIZE_CASES = ("tile_bypass", "tile_clash", "tile_boundary", "tile_reset", "tile_random_1")


def write_case(name, program, folder):
    stimuli = program.stimuli()
    expected = tile.simulate(stimuli, entries=ENTRIES)
    stimulus_width = tile.total_width(tile.STIMULUS_FIELDS)
    expected_width = tile.total_width(tile.EXPECTED_FIELDS)
    digits = (stimulus_width + expected_width + 3) // 4
    size = "" if ENTRIES == tile.ENTRIES else f", {ENTRIES} entries"
    lines = [f"// {name}: {len(stimuli)} cycles{size}, written by tests/gen_tile_cases.py", f"{len(stimuli):0{digits}x}"]
    for stimulus, outputs in zip(stimuli, expected):
        line = tile.pack(stimulus, tile.STIMULUS_FIELDS) << expected_width | tile.pack(outputs, tile.EXPECTED_FIELDS)
        lines.append(f"{line:0{digits}x}")
    (folder / f"{name}.hex").write_text("\n".join(lines) + "\n")
    checked = sum(1 for outputs in expected if outputs["check_data"])
    return len(stimuli), checked


def main():
    global ENTRIES
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--entries", type=int, default=tile.ENTRIES,
                        help=f"register-file size, 16 to 32; other than {tile.ENTRIES} the cases "
                             "are named tile_eN_*")
    args = parser.parse_args()
    if not 16 <= args.entries <= 32:
        parser.error("--entries must be 16 to 32")
    ENTRIES = args.entries
    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    for name, (build, seed) in CASES.items():
        if ENTRIES != tile.ENTRIES:
            if name not in SIZE_CASES:
                continue
            name = name.replace("tile_", f"tile_e{ENTRIES}_", 1)
        cycles, checked = write_case(name, build(random.Random(seed)), folder)
        print(f"{name}: {cycles} cycles, data compared in {checked}")


if __name__ == "__main__":
    main()
