"""Cycle model of one fdd_tile, bit-exact at its ports."""

import bisect
import copy

ENTRIES = 24
ENTRY_BITS = 5
ONE = 0x00010000

WORD_MIN = -(1 << 31)
WORD_MAX = (1 << 31) - 1
ACC_MIN = -(1 << 63)
ACC_MAX = (1 << 63) - 1

LANES = ("a", "b")

LANE_FIELDS = (
    ("en", 1),
    ("src", 1),
    ("rd0", ENTRY_BITS),
    ("one", 1),
    ("rd1", ENTRY_BITS),
    ("acc", 1),
    ("neg", 1),
    ("last", 1),
    ("wr", 1),
    ("wr_addr", ENTRY_BITS),
)

# Field order of one stimulus word, most significant first.
STIMULUS_FIELDS = (
    (("rst_n", 1),)
    + tuple(("a_" + name, width) for name, width in LANE_FIELDS)
    + tuple(("b_" + name, width) for name, width in LANE_FIELDS)
    + (
        ("out_sel", 2),
        ("out_addr", ENTRY_BITS),
        ("in_wr", 1),
        ("in_addr", ENTRY_BITS),
        ("clear_status", 1),
        ("spine_in_valid", 1),
        ("spine_in_data", 32),
        ("broadcast_valid", 1),
        ("broadcast_data", 32),
    )
)

# Field order of one expected-output word, most significant first.
EXPECTED_FIELDS = (
    ("check_data", 1),
    ("check_sat", 2),
    ("check_clash", 1),
    ("spine_out_valid", 1),
    ("spine_out_data", 32),
    ("status_sat", 2),
    ("status_write_clash", 1),
)

# Flag latency is left to the implementation. A flag is compared only where
# no event on it lies within FLAG_SLACK edges, which allows an event to show
# one edge early or two late. A set and a clear closer than FLAG_CONFLICT
# edges may land in either order, so the flag stays open until a clean event.
FLAG_SLACK = 1
FLAG_CONFLICT = 3


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def word(value):
    return value & 0xFFFFFFFF


def multiply(operand0, operand1, negate):
    product = signed(operand0, 32) * signed(operand1, 32)
    return -product if negate else product


def saturating_add(total, product):
    value = total + product
    if value > ACC_MAX:
        return ACC_MAX, True
    if value < ACC_MIN:
        return ACC_MIN, True
    return value, False


def round_writeback(total):
    quotient, remainder = divmod(total, 1 << 16)
    half = 1 << 15
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    if quotient > WORD_MAX:
        return word(WORD_MAX), True
    if quotient < WORD_MIN:
        return word(WORD_MIN), True
    return word(quotient), False


def idle_stimulus(**fields):
    stimulus = {name: 0 for name, _ in STIMULUS_FIELDS}
    stimulus["rst_n"] = 1
    stimulus.update(fields)
    return stimulus


def pack(fields, layout):
    value = 0
    for name, width in layout:
        field = fields[name]
        if field < 0 or field >> width:
            raise ValueError(f"{name}={field} does not fit in {width} bits")
        value = (value << width) | field
    return value


def total_width(layout):
    return sum(width for _, width in layout)


class Lane:
    """Pipeline of one MAC lane from the operand registers to write-back."""

    def __init__(self):
        self.operands = None
        self.stage1 = None
        self.product = None
        self.accumulated = None
        self.total = None
        self.writeback = None
        self.write_addr = None

    def reset(self):
        self.operands = None
        self.stage1 = None
        self.product = None
        self.accumulated = None
        self.total = None
        self.writeback = None
        self.write_addr = None


class TileModel:
    """Registers of fdd_tile, advanced one core_clk edge per call of step().

    None stands for a value the specification leaves open (contents after
    reset or power-up). Results that depend on one are not compared.
    """

    def __init__(self, entries=ENTRIES):
        self.entries = entries
        self.edge = -1
        self.op = None
        self.broadcast = None
        self.spine_in = None
        self.regfile = [None] * entries
        self.lanes = {lane: Lane() for lane in LANES}
        self.out_valid = False
        self.out_data = None
        self.flag_events = {"sat_a": [], "sat_b": [], "clash": []}
        self.recording = True

    def read(self, regfile, address):
        if address >= self.entries:
            return 0
        return regfile[address]

    def flag(self, name, kind):
        if self.recording:
            self.flag_events[name].append((self.edge, kind))

    def reset(self, stimulus):
        # Data registers may keep their value, take the edge's normal update
        # or clear, so only a value that all three agree on stays known.
        events = self.flag_events
        self.flag_events = {}
        normal = copy.deepcopy(self)
        self.flag_events = events
        normal.advance(stimulus, record=False)

        def merge(old, new):
            return old if old == new == 0 else None

        self.regfile = [merge(old, new) for old, new in zip(self.regfile, normal.regfile)]
        self.broadcast = merge(self.broadcast, normal.broadcast)
        self.spine_in = merge(self.spine_in, normal.spine_in)
        self.out_data = merge(self.out_data, normal.out_data)
        for name in LANES:
            lane = self.lanes[name]
            total = merge(lane.total, normal.lanes[name].total)
            writeback = merge(lane.writeback, normal.lanes[name].writeback)
            lane.reset()
            lane.total = total
            lane.writeback = writeback
        self.op = None
        self.out_valid = False
        for name in self.flag_events:
            self.flag(name, "clear")

    def step(self, stimulus):
        self.edge += 1
        if stimulus["rst_n"]:
            self.advance(stimulus, record=True)
        else:
            self.reset(stimulus)

    def advance(self, stimulus, record):
        self.recording = record
        op = self.op

        # register-file writes at this edge
        writes = []
        if op is not None and op["in_wr"]:
            writes.append(("spine", op["in_addr"], self.spine_in))
        for name in LANES:
            lane = self.lanes[name]
            if lane.write_addr is not None:
                writes.append((name, lane.write_addr, lane.writeback))
        regfile = list(self.regfile)
        claimed = {}
        for port, address, data in writes:
            if address in claimed:
                if address < self.entries:
                    self.flag("clash", "set")
                else:
                    self.flag("clash", "unknown")
                continue
            claimed[address] = port
            if address < self.entries:
                regfile[address] = data

        # operand and output registers read through the bypass
        next_operands = {}
        for name in LANES:
            if op is not None and op[name + "_en"]:
                if op[name + "_src"]:
                    operand0 = self.broadcast
                else:
                    operand0 = self.read(regfile, op[name + "_rd0"])
                if op[name + "_one"]:
                    operand1 = ONE
                else:
                    operand1 = self.read(regfile, op[name + "_rd1"])
                next_operands[name] = {
                    "operand0": operand0,
                    "operand1": operand1,
                    "acc": op[name + "_acc"],
                    "neg": op[name + "_neg"],
                    "last": op[name + "_last"],
                    "wr": op[name + "_wr"],
                    "wr_addr": op[name + "_wr_addr"],
                }
            else:
                next_operands[name] = None

        out_sel = op["out_sel"] if op is not None else 0
        if out_sel == 1:
            self.out_data = self.read(regfile, op["out_addr"])
        elif out_sel == 2:
            self.out_data = self.lanes["a"].writeback
        elif out_sel == 3:
            self.out_data = self.lanes["b"].writeback
        self.out_valid = out_sel != 0

        # lane pipelines, oldest stage first
        for name in LANES:
            lane = self.lanes[name]
            flag_name = "sat_" + name

            lane.write_addr = None
            done = lane.accumulated
            if done is not None and done["last"]:
                if lane.total is None:
                    lane.writeback = None
                    self.flag(flag_name, "unknown")
                else:
                    lane.writeback, clamped = round_writeback(lane.total)
                    if clamped:
                        self.flag(flag_name, "set")
                if done["wr"]:
                    lane.write_addr = done["wr_addr"]

            stage = lane.product
            lane.accumulated = stage
            if stage is not None:
                if not stage["acc"]:
                    lane.total = stage["value"]
                elif stage["value"] is None or lane.total is None:
                    lane.total = None
                    self.flag(flag_name, "unknown")
                else:
                    lane.total, saturated = saturating_add(lane.total, stage["value"])
                    if saturated:
                        self.flag(flag_name, "set")

            stage = lane.stage1
            if stage is not None:
                stage = dict(stage)
                if stage["operand0"] is None or stage["operand1"] is None:
                    stage["value"] = None
                else:
                    stage["value"] = multiply(stage["operand0"], stage["operand1"], stage["neg"])
            lane.product = stage
            lane.stage1 = lane.operands
            lane.operands = next_operands[name]

        if op is not None and op["clear_status"]:
            for flag_name in self.flag_events:
                self.flag(flag_name, "clear")

        self.regfile = regfile

        # edge registers
        self.op = dict(stimulus)
        if stimulus["broadcast_valid"]:
            self.broadcast = stimulus["broadcast_data"]
        if stimulus["spine_in_valid"]:
            self.spine_in = stimulus["spine_in_data"]

    def outputs(self):
        return {
            "spine_out_valid": int(self.out_valid),
            "spine_out_data": self.out_data,
        }


def flag_trace(events, cycles):
    """Per cycle, the flag value, or None where its timing leaves it open."""
    edges = [edge for edge, _ in events]
    conflicts = set()
    for index, (edge, kind) in enumerate(events):
        if kind == "unknown":
            conflicts.add(index)
            continue
        low = bisect.bisect_left(edges, edge - FLAG_CONFLICT)
        high = bisect.bisect_right(edges, edge + FLAG_CONFLICT)
        if any(events[other][1] != kind for other in range(low, high)):
            conflicts.add(index)

    trace = [None] * cycles
    position = 0
    value = None
    for cycle in range(cycles):
        while position < len(events) and events[position][0] < cycle - FLAG_SLACK:
            if position in conflicts:
                value = None
            else:
                value = 1 if events[position][1] == "set" else 0
            position += 1
        near = position < len(events) and events[position][0] <= cycle + FLAG_SLACK
        trace[cycle] = None if near else value
    return trace


def simulate(stimuli, entries=ENTRIES):
    """Run the stimuli and give one expected-output dict per cycle."""
    model = TileModel(entries)
    observed = []
    for stimulus in stimuli:
        model.step(stimulus)
        observed.append(model.outputs())
    cycles = len(stimuli)
    sat_a = flag_trace(model.flag_events["sat_a"], cycles)
    sat_b = flag_trace(model.flag_events["sat_b"], cycles)
    clash = flag_trace(model.flag_events["clash"], cycles)
    expected = []
    for cycle, outputs in enumerate(observed):
        data = outputs["spine_out_data"]
        expected.append({
            "check_data": int(data is not None),
            "check_sat": (int(sat_b[cycle] is not None) << 1) | int(sat_a[cycle] is not None),
            "check_clash": int(clash[cycle] is not None),
            "spine_out_valid": outputs["spine_out_valid"],
            "spine_out_data": data or 0,
            "status_sat": ((sat_b[cycle] or 0) << 1) | (sat_a[cycle] or 0),
            "status_write_clash": clash[cycle] or 0,
        })
    return expected
