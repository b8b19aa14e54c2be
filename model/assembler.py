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
                where[name] = target
            if kind != "keep":
                placed.append((kind, target, arg, mapping))
            else:
                self.kept = dict(mapping)
        return placed

    # --- scheduling ----------------------------------------------------------

    def assemble(self):
        placed = self._allocate()
        table = Schedule(self.reuse)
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
        return table.words()


class Schedule:
    def __init__(self, reuse=False):
        self.reuse = reuse
        self.reads = {}
        self.holds = {}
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
    def _place_move_in(self, target, earliest, extra_fields, fill, mask=None):
        slot = max(earliest, 0)
        while True:
            land_first = slot + mc.MOVE_TO_IN_WRITE
            clear = not self.busy(slot, "msrc", "mmask", *extra_fields)
            if mask is not None:
                clear = clear and not self.busy(slot, "sop", "gather")
            if land_first >= self._write_bounds(target, 0) and clear:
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

        slot = self._place_move_in(target, earliest, ("sop", "mword"), fill, mask)
        self.row_read[key] = max(self.row_read.get(key, -1), slot)

    # read-data register reuse
    def _held_row(self, macro, slot):
        """The latest read of the macro at or before slot, as (slot, key)."""
        earlier = [read for read in self.reads.get(macro, []) if read[0] <= slot]
        return max(earlier) if earlier else None

    def _in_hold(self, macro, slot):
        return any(start < slot <= end for start, end in self.holds.get(macro, []))

    def _place_reused_load(self, target, key, word, earliest, mask):
        """A load takes its word from the macro's read-data register when that
        register still holds the row, and reads the row otherwise."""
        macro, mode, row = key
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
                if held is not None and held[1] == key and held[0] >= earliest:
                    w.update({"smacro": macro, "msrc": mc.SRC_SRAM, "mword": word})
                    self.holds.setdefault(macro, []).append((held[0], slot))
                elif not self.busy(slot, "sop") and not self._in_hold(macro, slot):
                    w.update({"sop": mc.SRAM_READ, "smacro": macro, "smode": mode, "saddr": row,
                              "msrc": mc.SRC_SRAM, "mword": word})
                    self.reads.setdefault(macro, []).append((slot, key))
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
                (mask is not None and self.busy(write, "msrc", "gather")):
            write += 1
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
