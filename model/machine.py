"""Register-level model of the godwit_fdd engine: sequencer, spine, reciprocal
unit, SRAM wrappers and twelve tiles, stepped one core_clk edge at a time.

It runs the ROM words that model/kernels.py assembles, so its results are the
bit-exact reference for the RTL. The solver streams are not modelled: a record
is written straight into the link-transform macro, and a result row slot is
returned eight cycles after its second word, as with a ready solver.
"""

import assembler
import fixed
import microcode as mc

TILES = 12
ENTRIES = 24
BASE = 15
ENTRY_FIELDS = ("rd0", "rd1", "wr_addr")


def link_entry(entry, link):
    """The sequencer's substitution of the link's own column entry."""
    return mc.COLUMN_BASE + link if entry == mc.ENTRY_LINK else entry


class Lane:
    def __init__(self):
        self.rd = None
        self.m1 = None
        self.m2 = None
        self.ac = None
        self.accumulator = 0
        self.wb_value = 0
        self.wb_write = False
        self.wb_addr = 0
        self.saturated = False


class Tile:
    def __init__(self):
        self.entries = [0] * ENTRIES
        self.op = None
        self.spine_in = 0
        self.broadcast = 0
        self.out_value = 0
        self.out_valid = False
        self.lanes = [Lane(), Lane()]
        self.write_clash = False

    def step(self, op, spine_valid, spine_data, broadcast_valid, broadcast_data):
        cur = self.op
        # register-file writes at this edge, spine over lane A over lane B
        writes = {}
        names = []
        if cur is not None and cur["in_wr"]:
            names.append(cur["in_addr"])
            if cur["in_addr"] < ENTRIES:
                writes[cur["in_addr"]] = self.spine_in
        for lane in self.lanes:
            if lane.wb_write:
                names.append(lane.wb_addr)
                if lane.wb_addr < ENTRIES and lane.wb_addr not in writes:
                    writes[lane.wb_addr] = lane.wb_value
        if len(names) != len(set(names)):
            self.write_clash = True

        def read(entry):
            if entry >= ENTRIES:
                return 0
            return writes.get(entry, self.entries[entry])

        held = [lane.wb_value for lane in self.lanes]

        # lanes, oldest stage first
        for index, lane in enumerate(self.lanes):
            lane.wb_write = False
            if lane.ac is not None and lane.ac["last"]:
                lane.wb_value, clamped = fixed.round_saturate(lane.accumulator)
                lane.wb_value = fixed.to_unsigned(lane.wb_value)
                lane.saturated |= clamped
                lane.wb_write = lane.ac["wr"]
                lane.wb_addr = lane.ac["wr_addr"]
            lane.ac = None
            if lane.m2 is not None:
                base = lane.accumulator if lane.m2["acc"] else 0
                lane.accumulator, overflow = fixed.accumulate(base, lane.m2["product"])
                lane.saturated |= overflow
                lane.ac = lane.m2
            lane.m2 = lane.m1
            lane.m1 = None
            if lane.rd is not None:
                rd = lane.rd
                rd["product"] = fixed.product(rd["op0"], rd["op1"], rd["neg"])
                lane.m1 = rd
            lane.rd = None
            if cur is not None:
                prefix = "a_" if index == 0 else "b_"
                if cur[prefix + "en"]:
                    op0 = self.broadcast if cur[prefix + "src"] else read(cur[prefix + "rd0"])
                    op1 = fixed.ONE if cur[prefix + "one"] else read(cur[prefix + "rd1"])
                    lane.rd = {"op0": op0, "op1": op1, "neg": cur[prefix + "neg"],
                               "acc": cur[prefix + "acc"], "last": cur[prefix + "last"],
                               "wr": cur[prefix + "wr"], "wr_addr": cur[prefix + "wr_addr"]}

        # output register
        self.out_valid = False
        if cur is not None and cur["out_sel"]:
            self.out_valid = True
            if cur["out_sel"] == 1:
                self.out_value = read(cur["out_addr"])
            elif cur["out_sel"] == 2:
                self.out_value = held[0]
            else:
                self.out_value = held[1]
        if cur is not None and cur["clear_status"]:
            for lane in self.lanes:
                lane.saturated = False
            self.write_clash = False

        for entry, value in writes.items():
            self.entries[entry] = value
        if spine_valid:
            self.spine_in = spine_data
        if broadcast_valid:
            self.broadcast = broadcast_data
        self.op = op


class Conflict(Exception):
    pass


class Machine:
    """With one issue context the links of a pass run one after the other, as
    in the signed-off top. With more, the links of a pass start one stagger
    apart, link k in context k mod contexts, and every context has its own
    move path, stage register and SRAM request register, wired to its own
    tiles. A column word (source code 5) goes through one select over every
    tile's output register, and only to the broadcast register. The
    assembler picks the staggers so that contexts never meet on a shared
    resource, and the model raises Conflict if they do."""

    def __init__(self, words, passes, joints, parents, base_accel, contexts=1, staggers=None):
        self.words = words
        self.passes = passes
        self.joints = joints
        self.parents = list(parents) + [BASE] * (TILES - len(parents))
        self.base_accel = [fixed.to_unsigned(x) for x in base_accel]
        self.contexts = contexts
        self.staggers = staggers
        if contexts > 1 and (staggers is None or len(staggers) != len(passes)):
            raise ValueError("several issue contexts need a stagger for every pass")
        self.tiles = [Tile() for _ in range(TILES)]
        self.lt = [[0] * 256, [0] * 256]
        self.ii = [[0] * 256, [0] * 256]
        self.fp = [[0] * 256 for _ in range(4)]
        self.recip_range = False

    # --- record and tree ------------------------------------------------------

    def load_record(self, buffer, link_words):
        """link_words[k][w] for w = 0..23, written two words a row as the loader does."""
        for k, words in enumerate(link_words):
            for w in range(12):
                low = fixed.to_unsigned(words[2 * w])
                high = fixed.to_unsigned(words[2 * w + 1])
                self.lt[buffer][16 * k + w] = low | (high << 32)

    def ancestors(self):
        sets = []
        for k in range(TILES):
            p = self.parents[k]
            if p >= k or k >= self.joints:
                sets.append(set())
            else:
                sets.append(sets[p] | {p})
        return sets

    # --- one knot point ------------------------------------------------------

    def run_knot(self, buffer, max_cycles=200000):
        """Run the passes and the product on knot buffer `buffer`; return the rows."""
        if self.contexts == 1:
            schedule = self._issue_schedule(self.joints)
        else:
            schedule = self._staggered_schedule(self.joints)
        return self._simulate(buffer, schedule, max_cycles)

    def _pass_links(self, order, n):
        if order == mc.ORDER_ONCE:
            return [0]
        if order == mc.ORDER_BACKWARD:
            return list(range(n - 1, -1, -1))
        return list(range(n))

    def _kernel(self, start):
        pc = start
        body = []
        while True:
            word = self.words[pc]
            body.append(word)
            body.extend([None] * word["wait"])
            pc += 1
            if word["end"]:
                return body

    def _issue_schedule(self, n):
        """Expand passes into the sequencer's issue slots (a list of
        (word, link, context) a cycle), one link after the other."""
        slots = [[] for _ in range(1 + 12)]     # IDLE -> ANCESTRY takes 12 edges
        for start, order in self.passes:
            slots.append([])                    # PASS_SETUP
            body = self._kernel(start)
            for link in self._pass_links(order, n):
                slots.append([])                # instruction register fill
                slots.extend([] if w is None else [(w, link, 0)] for w in body)
                slots.append([])                # at_end cycle
        slots.append([])                        # PASS_SETUP that finds no pass
        return slots

    def _staggered_schedule(self, n):
        """Issue slots of the staggered sequencer. The i-th link of a pass
        starts i staggers after the pass setup, and link k always runs in
        context k mod contexts. One row of the wide ROM is read a cycle, and
        stage c of the row goes to the context of the link that started c
        staggers earlier. The pass ends with its last link's run."""
        slots = [[] for _ in range(1 + 12)]
        for (start, order), stagger in zip(self.passes, self.staggers):
            slots.append([])
            run = [None] + self._kernel(start) + [None]
            rows = assembler.fold(run, stagger)
            stages = len(rows[0])
            links = self._pass_links(order, n)
            if stages > self.contexts and len(links) > 1:
                raise Conflict(f"pass at {start}: a run of {len(run)} cycles at a stagger of "
                               f"{stagger} needs {stages} contexts")
            base = len(slots)
            end = base + (len(links) - 1) * stagger + len(run)
            slots.extend([] for _ in range(end - base))
            for iteration in range(len(links) + stages - 1):
                for r, row in enumerate(rows):
                    cycle = base + iteration * stagger + r
                    for stage, word in enumerate(row):
                        index = iteration - stage
                        if word is not None and 0 <= index < len(links):
                            link = links[index]
                            slots[cycle].append((word, link, link % self.contexts))
        slots.append([])
        return slots

    def _simulate(self, buffer, schedule, max_cycles):
        n = self.joints
        contexts = self.contexts
        ancestry = self.ancestors()
        tiles = self.tiles
        lane_fields = {prefix: [prefix + f for f, _ in mc.LANE_FIELDS] for prefix in ("a_", "b_")}
        zero_op = {name: 0 for name in
                   lane_fields["a_"] + lane_fields["b_"]
                   + ["out_sel", "out_addr", "in_wr", "in_addr", "clear_status"]}

        def macro_array(macro):
            if macro == mc.MACRO_LT:
                return self.lt[buffer]
            if macro == mc.MACRO_II:
                return self.ii[buffer]
            return self.fp[2 * buffer + (macro - mc.MACRO_FP0)]

        def role_tiles(role, link):
            parent = self.parents[link]
            subtree = {t for t in range(TILES) if t == link or link in ancestry[t]}
            if role == mc.ROLE_SELF:
                return {link}
            if role == mc.ROLE_PARENT:
                return set() if parent == BASE else {parent}
            if role == mc.ROLE_ALL:
                return set(range(TILES))
            if role == mc.ROLE_SUBTREE:
                return subtree
            if role == mc.ROLE_ANCESTORS:
                return set(ancestry[link])
            if role == mc.ROLE_OTHER:
                return set(range(TILES)) - subtree - set(ancestry[link])
            return set()

        def claim(owner, key, what):
            if key in owner:
                raise Conflict(f"edge {edge}: two contexts on {what}")
            owner.add(key)

        # sequencer registers, one move path and SRAM request per context
        tile_ops = [dict(zero_op) for _ in range(TILES)]
        move_reg = [None] * contexts
        sram_reg = [None] * contexts
        in_pipe = [[(set(), 0)] * 4 for _ in range(contexts)]
        issue_index = 0
        state = "sweeps"
        credit = 2
        product_row = 0
        product_column = 0
        row_length = max(n, 2)
        lane_pipe = [None, None, None]
        out_a_pipe = [None] * 5
        out_b = None
        release_edge = None
        done_edge = None

        # spine and SRAM registers
        move_pipe = [[None, None] for _ in range(contexts)]
        spine_q = [0] * contexts
        repeat_tiles = [set() for _ in range(contexts)]
        tile_in = {}
        broadcast_reg = None
        recip_start = None
        recip_result = fixed.WORD_MAX
        recip_pending = None
        stage = [[0, 0, 0, 0] for _ in range(contexts)]
        gather = [0] * TILES
        macro_out = {}
        read_pending = set()
        rdata = {}
        rows = []
        current_row = {}
        result_queue = {}
        row_free_edges = []

        edge = 0
        while True:
            edge += 1
            if edge > max_cycles:
                raise RuntimeError("knot point did not finish")

            # decode in the cycle before this edge
            new_ops = [dict(zero_op) for _ in range(TILES)]
            new_move = [None] * contexts
            new_sram = [None] * contexts
            dst_tiles = [set() for _ in range(contexts)]
            maddr = [0] * contexts
            items = []
            if state == "sweeps":
                if issue_index < len(schedule):
                    items = schedule[issue_index]
                    issue_index += 1
                if issue_index >= len(schedule):
                    state = "product"
                    release_edge = edge
            product_move = None
            if state == "product" and (product_column != 0 or credit > 0):
                product_move = (product_row, product_column)

            lanes_taken = set()
            outs_taken = set()
            if lane_pipe[2] is not None:
                column, last, _ = lane_pipe[2]
                for t in range(n):
                    for prefix, entry in (("a_", column), ("b_", column + 12)):
                        new_ops[t].update({prefix + "en": 1, prefix + "src": 1, prefix + "rd1": entry,
                                           prefix + "acc": int(column != 0), prefix + "neg": 1,
                                           prefix + "last": int(last)})
            else:
                for word, link, _ in items:
                    for t in role_tiles(word["lrole"], link):
                        for prefix in ("a_", "b_"):
                            if contexts == 1 or word[prefix + "en"]:
                                claim(lanes_taken, (t, prefix), f"lane {prefix} of tile {t}")
                                for name in lane_fields[prefix]:
                                    new_ops[t][name] = word[name]
                                for field in ENTRY_FIELDS:
                                    new_ops[t][prefix + field] = link_entry(word[prefix + field], link)
            result_move = None
            if out_a_pipe[4] is not None or out_b is not None:
                lane = 0 if out_a_pipe[4] is not None else 1
                for t in range(n):
                    new_ops[t]["out_sel"] = 2 + lane
                result_move = (lane, (out_a_pipe[4] if lane == 0 else out_b))
            else:
                for word, link, _ in items:
                    for t in role_tiles(word["orole"], link):
                        claim(outs_taken, t, f"the output register of tile {t}")
                        new_ops[t]["out_sel"] = word["osel"]
                        new_ops[t]["out_addr"] = link_entry(word["oaddr"], link)

            if product_move is not None:
                row, column = product_move
                if column < n:
                    new_sram[0] = ("read", mc.MACRO_II, 16 * row + 8 + column // 2, 0)
                    new_move[0] = {"src": mc.SRC_SRAM, "word": column % 2, "tile": 0,
                                   "dst": mc.DST_BROADCAST, "macro": mc.MACRO_II,
                                   "stage_word": 0, "gather": 0, "dst_tiles": set()}
            else:
                for word, link, c in items:
                    parent = self.parents[link]
                    if word["mdst"] == mc.DST_SELF:
                        dst_tiles[c] = {link}
                    elif word["mdst"] == mc.DST_PARENT:
                        dst_tiles[c] = role_tiles(mc.ROLE_PARENT, link)
                    maddr[c] = link_entry(word["maddr"], link)
                    if word["smode"] == mc.ADDR_SELF:
                        address = 16 * link + (word["saddr"] & 15)
                    elif word["smode"] == mc.ADDR_PARENT:
                        address = (16 * parent + (word["saddr"] & 15)) & 255
                    else:
                        address = word["saddr"]
                    if word["sop"] == mc.SRAM_READ:
                        new_sram[c] = ("read", word["smacro"], address, 0)
                    elif word["sop"] == mc.SRAM_WRITE:
                        new_sram[c] = ("write", word["smacro"], address, word["mword"])
                    mask = word["mmask"]
                    column = word["mcol"]
                    subtree = column < TILES and (column == link or link in ancestry[column])
                    passes_mask = {mc.MASK_NONE: True,
                                   mc.MASK_SUBTREE: subtree,
                                   mc.MASK_STRICT_SUBTREE: subtree and column != link,
                                   mc.MASK_ANCESTOR: column < TILES and column in ancestry[link],
                                   mc.MASK_SELF: column == link,
                                   mc.MASK_HAS_PARENT: parent != BASE}[mask]
                    if word["sop"] == mc.SRAM_WRITE and not passes_mask:
                        new_sram[c] = None
                    source_tile = parent if word["orole"] == mc.ROLE_PARENT else link
                    source = word["msrc"]
                    if source == mc.SRC_COLUMN:
                        source, source_tile = mc.SRC_TILE, column
                        if contexts > 1 and word["mdst"] != mc.DST_BROADCAST:
                            raise Conflict(f"edge {edge}: context {c} reads tile {column} "
                                           "other than to the broadcast register")
                    new_move[c] = {"src": source if passes_mask else mc.SRC_NONE,
                                   "word": word["mword"],
                                   "tile": source_tile,
                                   "column": word["msrc"] == mc.SRC_COLUMN,
                                   "dst": word["mdst"], "macro": word["smacro"],
                                   "stage_word": word["maddr"] & 3, "gather": word["gather"],
                                   "dst_tiles": dst_tiles[c]}
            writes_taken = set()
            for c in range(contexts):
                in_tiles, in_addr = in_pipe[c][3]
                for t in range(TILES):
                    if t in in_tiles:
                        claim(writes_taken, t, f"the spine input of tile {t}")
                        new_ops[t]["in_wr"] = 1
                        new_ops[t]["in_addr"] = in_addr
                    elif contexts == 1:
                        new_ops[t]["in_addr"] = in_addr
            new_in_pipe = [[(dst_tiles[c], maddr[c])] + in_pipe[c][:3] for c in range(contexts)]

            # product pipelines
            new_lane_pipe = [None, lane_pipe[0], lane_pipe[1]]
            if product_move is not None and product_move[1] < n:
                row, column = product_move
                new_lane_pipe[0] = (column, column == n - 1, row == n - 1)
            new_out_a = [None] + out_a_pipe[:4]
            if lane_pipe[2] is not None and lane_pipe[2][1]:
                new_out_a[0] = lane_pipe[2][2]
            new_out_b = out_a_pipe[4]

            # spine action of the moves registered three edges ago
            new_spine_q = list(spine_q)
            new_repeat = [set() for _ in range(contexts)]
            new_broadcast = None
            new_recip = None
            new_stage = [list(words) for words in stage]
            new_gather = list(gather)
            shared = set()
            for c in range(contexts):
                mv = move_pipe[c][1]
                if mv is None:
                    continue
                select = mv["word"]
                const = {1: fixed.ONE, 2: self.base_accel[0], 3: self.base_accel[1],
                         4: self.base_accel[2]}.get(select, 0)
                src = mv["src"]
                value = 0
                if src == mc.SRC_TILE:
                    value = tiles[mv["tile"]].out_value if mv["tile"] < TILES else const
                elif src == mc.SRC_SRAM:
                    value = (rdata.get(mv["macro"], 0) >> (32 * (select & 3))) & 0xFFFFFFFF
                elif src == mc.SRC_RECIP:
                    value = recip_result
                elif src == mc.SRC_CONST:
                    value = const
                if contexts > 1 and src == mc.SRC_TILE and mv["tile"] % contexts != c \
                        and not mv.get("column"):
                    raise Conflict(f"edge {edge}: context {c} reads tile {mv['tile']}")
                dst = mv["dst"]
                if dst in (mc.DST_SELF, mc.DST_PARENT):
                    if contexts > 1 and any(t % contexts != c for t in mv["dst_tiles"]):
                        raise Conflict(f"edge {edge}: context {c} writes tiles {mv['dst_tiles']}")
                    new_spine_q[c] = value
                    new_repeat[c] = set(mv["dst_tiles"])
                elif dst == mc.DST_BROADCAST:
                    claim(shared, "broadcast", "the broadcast register")
                    new_broadcast = value
                elif dst == mc.DST_RECIP:
                    claim(shared, "recip", "the reciprocal unit")
                    new_recip = value
                elif dst == mc.DST_STAGE:
                    new_stage[c][mv["stage_word"]] = value
                if mv["gather"]:
                    claim(shared, "gather", "the gather register")
                    new_gather = [tiles[t].out_value if t < n else 0 for t in range(TILES)]
            res = result_queue.pop(edge, None)
            if res is not None:
                lane, final = res
                words = [tiles[t].out_value if t < n else 0 for t in range(TILES)]
                new_gather = list(words)
                current_row[lane] = words
                if lane == 1:
                    rows.append((current_row[0], current_row[1]))
                    current_row = {}
                    row_free_edges.append(edge + 8)
            new_tile_in = {}
            for c in range(contexts):
                for t in repeat_tiles[c]:
                    new_tile_in[t] = spine_q[c]

            # reciprocal unit
            if recip_start is not None:
                result, error = fixed.reciprocal(recip_start)
                self.recip_range |= error
                if error:
                    recip_result = fixed.to_unsigned(result)
                    recip_pending = None
                else:
                    recip_pending = (edge + 18, fixed.to_unsigned(result))
            if recip_pending is not None and recip_pending[0] == edge:
                recip_result = recip_pending[1]
                recip_pending = None

            # SRAM wrappers: macro edge, then the read-data register
            new_rdata = dict(rdata)
            for macro in read_pending:
                new_rdata[macro] = macro_out[macro]
            new_read_pending = set()
            ports = set()
            for c in range(contexts):
                if sram_reg[c] is None:
                    continue
                kind, macro, address, wsel = sram_reg[c]
                claim(ports, macro, f"macro {macro}")
                array = macro_array(macro)
                macro_out[macro] = array[address]
                if kind == "read":
                    new_read_pending.add(macro)
                else:
                    if wsel == mc.WRITE_STAGE:
                        chunk = stage[c]
                    elif wsel > mc.WRITE_UPPER:
                        third = wsel - mc.WRITE_UPPER - 1
                        chunk = gather[4 * third + 2: 4 * third + 4] + [0, 0]
                    else:
                        chunk = gather[4 * (wsel - 1): 4 * wsel]
                    data = chunk[0] | chunk[1] << 32 | chunk[2] << 64 | chunk[3] << 96
                    if macro in (mc.MACRO_LT, mc.MACRO_II):
                        data &= (1 << 64) - 1
                    array[address] = data

            # tiles
            for t in range(TILES):
                tiles[t].step(tile_ops[t], t in tile_in, tile_in.get(t, 0),
                              broadcast_reg is not None,
                              broadcast_reg if broadcast_reg is not None else 0)

            # commit
            tile_ops = new_ops
            in_pipe = new_in_pipe
            move_pipe = [[move_reg[c], move_pipe[c][0]] for c in range(contexts)]
            move_reg = new_move
            sram_reg = new_sram
            if result_move is not None:
                result_queue[edge + 3] = result_move
            spine_q = new_spine_q
            repeat_tiles = new_repeat
            tile_in = new_tile_in
            broadcast_reg = new_broadcast
            recip_start = new_recip
            stage = new_stage
            gather = new_gather
            rdata = new_rdata
            read_pending = new_read_pending
            lane_pipe = new_lane_pipe
            out_a_pipe = new_out_a
            out_b = new_out_b

            if product_move is not None:
                row, column = product_move
                if column == 0:
                    credit -= 1
                if column == row_length - 1:
                    product_column = 0
                    product_row += 1
                    if product_row == n:
                        state = "drain"
                        done_edge = edge + 16
                else:
                    product_column += 1
            while row_free_edges and row_free_edges[0] <= edge:
                row_free_edges.pop(0)
                credit += 1
            if state == "drain" and edge >= done_edge:
                break
        return rows, {"cycles": edge, "release": release_edge}
