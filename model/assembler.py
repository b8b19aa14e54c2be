"""Kernel assembler: named values, register allocation and slot scheduling.

A kernel is a straight-line program for the link's own tile. Values have
names; the assembler gives each one a register-file entry from its first
definition to its last use (in program order), and then places every
operation at the earliest issue slot that its operands, its entries and the
common resources allow (two lanes, the output port, one spine move and one
SRAM request a slot). Timing rules come from microcode.py.
"""

import microcode as mc

ONE = "1.0"
ENTRIES = 24


class KernelError(Exception):
    pass


class Kernel:
    def __init__(self, name, entries=None, reuse=False):
        self.name = name
        self.ops = []
        self.entries = list(range(ENTRIES)) if entries is None else list(entries)
        self.reuse = reuse

    # --- program -------------------------------------------------------------

    def load(self, name, macro, mode, row, word, mask=None, entry=None):
        self.ops.append(("load", name, (macro, mode, row, word, mask), entry))

    def const(self, name, code, mask=None):
        self.ops.append(("const", name, (code, mask)))

    def dot(self, name, terms, entry=None):
        """name = sum of x*y (or -x*y for a third item True); y may be ONE."""
        cleaned = []
        for term in terms:
            x, y = term[0], term[1]
            negate = len(term) > 2 and term[2]
            if x == ONE:
                x, y = y, x
            cleaned.append((x, y, bool(negate)))
        if not cleaned:
            raise KernelError(f"{self.name}: empty sum for {name}")
        self.ops.append(("dot", name, cleaned, entry))

    def copy(self, name, source):
        self.dot(name, [(source, ONE)])

    def store(self, macro, mode, row, values, mask=None):
        self.ops.append(("store", None, (macro, mode, row, list(values), mask)))

    def recip(self, name, source):
        self.ops.append(("recip", name, source))

    def keep(self, names):
        """Leave values in their entries when the kernel ends."""
        self.ops.append(("keep", None, list(names)))

    def kept_entries(self):
        """Entries of the kept values, in the order that keep() named them."""
        self._allocate()
        return [self.kept[name] for name in self.kept]

    # --- allocation ----------------------------------------------------------

    def _uses(self, op):
        kind, _, arg = op[:3]
        if kind == "keep":
            return list(arg)
        if kind == "dot":
            return [v for x, y, _ in arg for v in (x, y) if v != ONE]
        if kind == "store":
            return [v for v in arg[3] if isinstance(v, str)]
        if kind == "recip":
            return [arg]
        return []

    def _allocate(self):
        last_use = {}
        for index, op in enumerate(self.ops):
            for value in self._uses(op):
                last_use[value] = index
        free = list(self.entries)
        where = {}
        placed = []
        for index, op in enumerate(self.ops):
            kind, name, arg = op[:3]
            pinned = op[3] if len(op) > 3 else None
            uses = self._uses(op)
            for value in uses:
                if value not in where:
                    raise KernelError(f"{self.name}: {value} used before it is defined")
            mapping = {value: where[value] for value in uses}
            for value in dict.fromkeys(uses):
                if last_use[value] == index:
                    free.append(where.pop(value))
            target = None
            if name is not None:
                if name in where:
                    raise KernelError(f"{self.name}: {name} defined twice")
                if name not in last_use:
                    raise KernelError(f"{self.name}: {name} is never used")
                if pinned is not None:
                    if pinned not in free:
                        raise KernelError(f"{self.name}: entry {pinned} for {name} is taken")
                    free.remove(pinned)
                    target = pinned
                elif not free:
                    raise KernelError(f"{self.name}: no free entry for {name} at op {index}")
                else:
                    target = free.pop(0)
                # Entry code 31 is replaced by the link's column entry at fetch,
                # so no value may live in entry 31 itself
                if target == mc.ENTRY_LINK:
                    raise KernelError(f"{self.name}: {name} would take entry {mc.ENTRY_LINK}, "
                                      "which the sequencer reads as the link's column entry")
                where[name] = target
            if kind != "keep":
                placed.append((kind, target, arg, mapping))
            else:
                self.kept = dict(mapping)
        return placed

    # --- scheduling ----------------------------------------------------------

    def assemble(self, modulo=None):
        placed = self._allocate()
        table = Schedule(modulo, self.reuse)
        for kind, target, arg, mapping in placed:
            if kind == "dot":
                terms = [(mapping[x], None if y == ONE else mapping[y], neg) for x, y, neg in arg]
                table.place_dot(target, terms)
            elif kind == "load":
                table.place_load(target, *arg)
            elif kind == "const":
                table.place_const(target, *arg)
            elif kind == "store":
                macro, mode, row, values, mask = arg
                sources = [mapping[v] if isinstance(v, str) else v for v in values]
                table.place_store(macro, mode, row, sources, mask)
            elif kind == "recip":
                table.place_recip(target, mapping[arg])
        words = table.words()
        check_read_data(self.name, words, table.reused)
        return words


class Schedule:
    def __init__(self, modulo=None, reuse=False):
        self.modulo = modulo
        self.modulo_busy = set()
        self.reuse = reuse
        self.reads = {}
        self.holds = {}
        self.reused = {}
        self.slots = {}
        self.ready = [0] * ENTRIES
        self.landing = [0] * ENTRIES
        self.last_read = [-1] * ENTRIES
        self.row_written = {}
        self.row_read = {}
        self.stage_free = 0
        self.recip_free = 0
        self.end = 0

    def word(self, slot):
        return self.slots.setdefault(slot, {})

    def busy(self, slot, *fields):
        w = self.slots.get(slot, {})
        return any(field in w for field in fields)

    # A macro taken at slot s is also taken, for the other links of the pass,
    # at every s + m * stagger, so with a stagger the port is booked modulo it
    def port_free(self, macro, slot):
        if self.modulo is None:
            return True
        if sum(1 for m, _ in self.modulo_busy if m == macro) >= self.modulo:
            raise KernelError(f"macro {macro} has more accesses than the stagger {self.modulo}")
        return (macro, slot % self.modulo) not in self.modulo_busy

    def take_port(self, macro, slot):
        if self.modulo is not None:
            self.modulo_busy.add((macro, slot % self.modulo))

    def _write_bounds(self, entry, land_low):
        """Earliest landing for a write: after old readers and the previous write."""
        return max(land_low, self.last_read[entry] + 1, self.landing[entry] + 1)

    def _read(self, entry, slot):
        self.last_read[entry] = max(self.last_read[entry], slot)

    def _written(self, entry, land_first, land_ready):
        self.landing[entry] = land_ready
        self.ready[entry] = land_ready
        self.end = max(self.end, land_ready + 2)

    # lane sums
    def place_dot(self, target, terms):
        count = len(terms)
        start = 0
        for i, (x, y, _) in enumerate(terms):
            start = max(start, self.ready[x] - i)
            if y is not None:
                start = max(start, self.ready[y] - i)
        while True:
            last = start + count - 1
            if last + mc.LANE_TO_DEPENDENT >= self._write_bounds(target, 0):
                for lane in ("a_", "b_"):
                    if all(not self.busy(start + i, lane + "en") for i in range(count)):
                        self._commit_dot(lane, start, target, terms)
                        return
            start += 1

    def _commit_dot(self, lane, start, target, terms):
        count = len(terms)
        for i, (x, y, negate) in enumerate(terms):
            w = self.word(start + i)
            w["lrole"] = mc.ROLE_SELF
            w[lane + "en"] = 1
            w[lane + "rd0"] = x
            if y is None:
                w[lane + "one"] = 1
            else:
                w[lane + "rd1"] = y
            w[lane + "acc"] = int(i > 0)
            w[lane + "neg"] = int(negate)
            if i == count - 1:
                w[lane + "last"] = 1
                w[lane + "wr"] = 1
                w[lane + "wr_addr"] = target
            self._read(x, start + i)
            if y is not None:
                self._read(y, start + i)
        land = start + count - 1 + mc.LANE_TO_DEPENDENT
        self._written(target, land, land)

    # spine moves into an entry
    def _place_move_in(self, target, earliest, extra_fields, fill, mask=None, macro=None):
        slot = max(earliest, 0)
        while True:
            land_first = slot + mc.MOVE_TO_IN_WRITE
            clear = not self.busy(slot, "msrc", "mmask", *extra_fields)
            if mask is not None:
                clear = clear and not self.busy(slot, "sop", "gather")
            if macro is not None:
                clear = clear and self.port_free(macro, slot)
            if land_first >= self._write_bounds(target, 0) and clear:
                if macro is not None:
                    self.take_port(macro, slot)
                w = self.word(slot)
                fill(w)
                if mask is not None:
                    w["mmask"], w["mcol"] = mask
                w["mdst"] = mc.DST_SELF
                w["maddr"] = target
                self._written(target, land_first, slot + mc.MOVE_TO_ENTRY)
                return slot
            slot += 1

    def place_load(self, target, macro, mode, row, word, mask=None):
        key = (macro, mode, row)
        earliest = self.row_written.get(key, -1) + 1
        if self.reuse:
            slot = self._place_reused_load(target, key, word, earliest, mask)
            self.row_read[key] = max(self.row_read.get(key, -1), slot)
            return

        def fill(w):
            w.update({"sop": mc.SRAM_READ, "smacro": macro, "smode": mode, "saddr": row,
                      "msrc": mc.SRC_SRAM, "mword": word})

        slot = self._place_move_in(target, earliest, ("sop", "mword"), fill, mask, macro)
        self.row_read[key] = max(self.row_read.get(key, -1), slot)

    # read-data register reuse
    def _held_row(self, macro, slot):
        """The latest read of the macro at or before slot, as (slot, key)."""
        earlier = [read for read in self.reads.get(macro, []) if read[0] <= slot]
        return max(earlier) if earlier else None

    def _in_hold(self, macro, slot):
        if self.modulo is None:
            return any(start < slot <= end for start, end in self.holds.get(macro, []))
        return slot % self.modulo in self._hold_residues(macro)

    def _hold_residues(self, macro):
        return {t % self.modulo for start, end in self.holds.get(macro, [])
                for t in range(start + 1, end + 1)}

    # With a stagger the other links read the same macro one or more
    # staggers later, and any such read in between reloads the register
    def _hold_clear(self, macro, start, end):
        if self.modulo is None:
            return True
        residues = {slot % self.modulo for slot, _ in self.reads.get(macro, [])}
        return all(t % self.modulo not in residues for t in range(start + 1, end + 1))

    def _place_reused_load(self, target, key, word, earliest, mask):
        """A load takes its word from the macro's read-data register when that
        register still holds the row, and reads the row otherwise."""
        macro, mode, row = key
        if self.modulo is not None:
            taken = {r for m, r in self.modulo_busy if m == macro} | self._hold_residues(macro)
            if len(taken) >= self.modulo:
                raise KernelError(f"macro {macro} has no free slot modulo {self.modulo}")
        slot = max(earliest, 0)
        while True:
            land_first = slot + mc.MOVE_TO_IN_WRITE
            clear = land_first >= self._write_bounds(target, 0) and \
                not self.busy(slot, "msrc", "mmask", "mword", "smacro")
            if mask is not None:
                clear = clear and not self.busy(slot, "sop", "gather")
            if clear:
                held = self._held_row(macro, slot)
                w = self.word(slot)
                if held is not None and held[1] == key and held[0] >= earliest and \
                        self._hold_clear(macro, held[0], slot):
                    w.update({"smacro": macro, "msrc": mc.SRC_SRAM, "mword": word})
                    self.holds.setdefault(macro, []).append((held[0], slot))
                    self.reused[slot] = key
                elif not self.busy(slot, "sop") and not self._in_hold(macro, slot) and \
                        self.port_free(macro, slot):
                    w.update({"sop": mc.SRAM_READ, "smacro": macro, "smode": mode, "saddr": row,
                              "msrc": mc.SRC_SRAM, "mword": word})
                    self.reads.setdefault(macro, []).append((slot, key))
                    self.take_port(macro, slot)
                else:
                    if not w:
                        del self.slots[slot]
                    slot += 1
                    continue
                if mask is not None:
                    w["mmask"], w["mcol"] = mask
                w["mdst"] = mc.DST_SELF
                w["maddr"] = target
                self._written(target, land_first, slot + mc.MOVE_TO_ENTRY)
                return slot
            slot += 1

    def place_const(self, target, code, mask=None):
        def fill(w):
            w.update({"msrc": mc.SRC_CONST, "mword": code})

        self._place_move_in(target, 0, ("mword", "sop"), fill, mask)

    def place_recip(self, target, source):
        slot = max(self.ready[source], self.recip_free)
        while self.busy(slot, "msrc", "orole", "mmask"):
            slot += 1
        w = self.word(slot)
        w.update({"orole": mc.ROLE_SELF, "osel": 1, "oaddr": source,
                  "msrc": mc.SRC_TILE, "mdst": mc.DST_RECIP})
        self._read(source, slot)

        def fill(w):
            w.update({"msrc": mc.SRC_RECIP})

        take = self._place_move_in(target, slot + mc.RECIP_LATENCY, (), fill)
        self.recip_free = take + 1

    def place_store(self, macro, mode, row, sources, mask=None):
        key = (macro, mode, row)
        slot = self.stage_free
        moves = []
        for index, source in enumerate(sources):
            if source is None:
                continue
            if isinstance(source, tuple):
                earliest = slot
            else:
                earliest = max(slot, self.ready[source])
            while self.busy(earliest, "msrc", "orole", "mword", "mmask"):
                earliest += 1
            w = self.word(earliest)
            if isinstance(source, tuple):
                w.update({"msrc": mc.SRC_CONST, "mword": source[1]})
            else:
                w.update({"orole": mc.ROLE_SELF, "osel": 1, "oaddr": source, "msrc": mc.SRC_TILE})
                self._read(source, earliest)
            w.update({"mdst": mc.DST_STAGE, "maddr": index})
            moves.append(earliest)
        write = max(moves) + mc.MOVE_TO_STAGE if moves else slot
        write = max(write, self.row_read.get(key, -1) + 1)
        while self.busy(write, "sop", "mword", "mmask") or \
                (mask is not None and self.busy(write, "msrc", "gather")) or \
                not self.port_free(macro, write):
            write += 1
        self.take_port(macro, write)
        w = self.word(write)
        w.update({"sop": mc.SRAM_WRITE, "smacro": macro, "smode": mode, "saddr": row, "mword": 0})
        if mask is not None:
            w["mmask"], w["mcol"] = mask
        self.row_written[key] = write
        self.stage_free = write
        self.end = max(self.end, write + 2)

    # --- ROM words -----------------------------------------------------------

    def words(self):
        if not self.slots:
            return [{"end": 1, "wait": 0}]
        last = max(max(self.slots), self.end)
        words = []
        slot = 0
        while slot <= last:
            w = dict(self.slots.get(slot, {}))
            gap = 0
            while gap < mc.MAX_WAIT and slot + gap + 1 <= last and (slot + gap + 1) not in self.slots:
                gap += 1
            w["wait"] = gap
            words.append(w)
            slot += gap + 1
        words[-1]["end"] = 1
        for w in words:
            for key in ("lrole", "orole"):
                w.setdefault(key, mc.ROLE_NONE)
            if not any(w.get(p + "en") for p in ("a_", "b_")):
                w["lrole"] = mc.ROLE_NONE
        return words


# --- staggered links ----------------------------------------------------------
#
# With several issue contexts the sequencer starts the links of a pass one
# stagger apart, in pass order, and never stalls a context. The stagger is
# chosen here so that two links never meet on a shared resource and every
# SRAM row is accessed in the order that one link after the other would give.

def expand(words):
    """One entry per issue slot, None for the idle slots of a wait."""
    slots = []
    for w in words:
        slots.append(w)
        slots.extend([None] * w.get("wait", 0))
    return slots


def same_row(first, second):
    """Whether two addresses (mode, row) in one link's kernel can name the same
    row of a macro. Own and parent rows of one link never meet, because a
    link is never its own parent."""
    (mode_a, row_a), (mode_b, row_b) = first, second
    if mode_a == mode_b:
        return row_a == row_b
    if mc.ADDR_ABSOLUTE in (mode_a, mode_b):
        return (row_a - row_b) % 16 == 0
    return row_a != row_b and (row_a - row_b) % 16 == 0


def check_read_data(name, words, expected=None):
    """Refuse a word that takes its data from a macro's read-data register
    without a read of its own, unless the last read of that macro in the
    kernel is of the row the word means and no write to that row came after
    it. The wrapper loads the register only in the cycle after a read and
    holds it through writes, so a write in between leaves the old word, and
    another read replaces the row. expected maps a slot to the (macro, mode,
    row) that its word means."""
    held = {}
    for slot, w in enumerate(expand(words)):
        if w is None or w.get("smacro") is None:
            continue
        macro = w["smacro"]
        address = (w.get("smode", 0), w.get("saddr", 0))
        if w.get("sop") == mc.SRAM_WRITE and macro in held and same_row(held[macro][0], address):
            held[macro] = (held[macro][0], slot)
        if w.get("sop") == mc.SRAM_READ:
            held[macro] = (address, None)
            continue
        if w.get("msrc") != mc.SRC_SRAM:
            continue
        if macro not in held:
            raise KernelError(f"{name}: slot {slot} takes a word of macro {macro} "
                              "before any read of it")
        row, written = held[macro]
        if written is not None:
            raise KernelError(f"{name}: slot {slot} takes row {row} of macro {macro} from the "
                              f"read-data register after a write to that row at slot {written}")
        if expected and slot in expected and expected[slot] != (macro, *row):
            raise KernelError(f"{name}: slot {slot} means row {expected[slot][1:]} of macro {macro}, "
                              f"but a later read left row {row} in the read-data register")


def run_length(words):
    """Cycles a context is busy with one link: the slots, the instruction
    register fill before them and the end cycle after them."""
    return len(expand(words)) + 2


def fold(run, stagger):
    """Rows of the wide ROM for one pass. Row r holds, for each stage c, the
    word at cycle r + c * stagger of a link's run (None where it is idle), so
    that one row read serves every link in flight."""
    stages = -(-len(run) // stagger)
    return [[run[r + c * stagger] if r + c * stagger < len(run) else None
             for c in range(stages)] for r in range(stagger)]


def sram_accesses(words):
    out = []
    for slot, w in enumerate(expand(words)):
        if w is not None and w.get("sop"):
            out.append((slot, w["smacro"], w.get("smode", 0), w.get("saddr", 0),
                        w["sop"] == mc.SRAM_WRITE))
    return out


WIDE_ROLES = (mc.ROLE_ALL, mc.ROLE_SUBTREE, mc.ROLE_ANCESTORS, mc.ROLE_OTHER)
GATHERED = (1, 2, 3, 5, 6, 7)


def reservations(words):
    """Slots at which one link holds each shared resource."""
    held = {}
    recip_start = None
    read_at = {}
    broadcasts = []
    lanes = {"a_": [], "b_": []}
    wide_lanes = set()
    outputs = []
    wide_outputs = False
    for slot, w in enumerate(expand(words)):
        if w is None:
            continue
        if w.get("sop"):
            held.setdefault(("macro", w["smacro"]), set()).add(slot)
        if w.get("msrc") == mc.SRC_SRAM:
            macro = w["smacro"]
            if w.get("sop") == mc.SRAM_READ:
                read_at[macro] = slot
            if macro not in read_at:
                raise KernelError(f"slot {slot} takes a word of macro {macro} before reading it")
            held.setdefault(("read data", macro), set()).update(range(read_at[macro], slot + 1))
        if w.get("mdst") == mc.DST_BROADCAST:
            broadcasts.append(slot)
            held.setdefault("broadcast", set()).add(slot)
        if w.get("mdst") == mc.DST_RECIP:
            recip_start = slot
        if w.get("msrc") == mc.SRC_RECIP:
            held.setdefault("recip", set()).update(range(recip_start, slot + 1))
        if w.get("gather"):
            held.setdefault("gather", set()).update(range(slot, slot + 6))
        if w.get("sop") == mc.SRAM_WRITE and w.get("mword", 0) in GATHERED:
            held.setdefault("gather", set()).add(slot)

        # a broadcast word holds the bus until its last use
        for lane in ("a_", "b_"):
            if not w.get(lane + "en"):
                continue
            lanes[lane].append(slot)
            if w.get("lrole") in WIDE_ROLES:
                wide_lanes.add(lane)
            if w.get(lane + "src"):
                sent = max(b for b in broadcasts if b <= slot - mc.MOVE_TO_BROADCAST_USE)
                held["broadcast"].update(range(sent, slot - mc.MOVE_TO_BROADCAST_USE + 1))
        if w.get("osel") and w.get("orole", mc.ROLE_NONE) != mc.ROLE_NONE:
            outputs.append(slot)
            wide_outputs |= w["orole"] in WIDE_ROLES
            if w["osel"] in (2, 3):
                lanes["ab"[w["osel"] - 2] + "_"].append(slot)
        if w.get("msrc") in (mc.SRC_TILE, mc.SRC_COLUMN) or w.get("gather"):
            outputs.append(slot + 1)

    # Lanes driven in other links' tiles hold every tile's lane from the
    # first product to the last read of its write-back register, and output
    # registers set in other tiles hold every output register likewise
    for lane in wide_lanes:
        held[lane + "all"] = set(range(min(lanes[lane]), max(lanes[lane]) + 1))
    if wide_outputs:
        held["outputs"] = set(range(min(outputs), max(outputs) + 1))
    return held


def may_meet(first, second, order, siblings=True):
    """Whether two accesses, by a link and by one that runs after it in the
    pass, can name the same row for some tree (parents below children)."""
    _, macro_a, mode_a, row_a, _ = first
    _, macro_b, mode_b, row_b, _ = second
    if macro_a != macro_b:
        return False
    absolute, own, parent = mc.ADDR_ABSOLUTE, mc.ADDR_SELF, mc.ADDR_PARENT
    if mode_a == absolute and mode_b == absolute:
        return row_a == row_b
    if absolute in (mode_a, mode_b):
        address, mode, row = (row_a, mode_b, row_b) if mode_a == absolute else (row_b, mode_a, row_a)
        links = range(12) if mode == own else list(range(12)) + [15]
        return (address >> 4) in links and address & 15 == row & 15
    if row_a & 15 != row_b & 15 or (mode_a == own and mode_b == own):
        return False
    if mode_a == parent and mode_b == parent:
        return siblings
    if order == mc.ORDER_FORWARD:
        return mode_a == own and mode_b == parent
    return mode_a == parent and mode_b == own


def hop_latency(words, order, siblings=True):
    """Least distance between the starts of two consecutive links of a pass
    that keeps every row's accesses in link order (1 if they share none)."""
    accesses = sram_accesses(words)
    hop = 1
    for first in accesses:
        for second in accesses:
            if (first[4] or second[4]) and may_meet(first, second, order, siblings):
                hop = max(hop, first[0] - second[0] + 1)
    return hop


def collides(held, stagger, length):
    for shift in range(stagger, length, stagger):
        for slots in held.values():
            if any(slot + shift in slots for slot in slots):
                return True
    return False


def stagger_of(words, order, contexts, hop=1):
    """Smallest stagger that is safe for these words as they are placed, and
    at least hop."""
    length = run_length(words)
    held = reservations(words)
    stagger = max(hop, hop_latency(words, order), -(-length // contexts))
    while collides(held, stagger, length):
        stagger += 1
    return stagger


def assemble_staggered(kernel, order, contexts):
    """Assemble with the macros booked modulo the stagger, for the smallest
    stagger whose words are safe at that stagger. The row distance between
    links moves with the booking, so every stagger is tried in turn."""
    plain = kernel.assemble()
    counts = {}
    for _, macro, _, _, _ in sram_accesses(plain):
        counts[macro] = counts.get(macro, 0) + 1
    stagger = max([1] + list(counts.values()))
    while True:
        if stagger > 4 * run_length(plain):
            raise KernelError(f"{kernel.name}: no stagger up to {stagger} is safe")
        try:
            words = kernel.assemble(modulo=stagger)
        except KernelError:
            stagger += 1
            continue
        length = run_length(words)
        need = max(hop_latency(words, order), -(-length // contexts))
        if need <= stagger and not collides(reservations(words), stagger, length):
            return words, stagger
        stagger += 1
