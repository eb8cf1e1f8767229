# Sweep cycle model

MASK20 = (1 << 20) - 1

TABLE_SIZE = 32
QUEUE_SIZE = 32
HEAD_FIFO_SIZE = 4
EMITTER_FIFO_SIZE = 4
COMPARE_STAGES = 3

IDLE = "idle"
ADVANCE_2 = "advance_2"
ADVANCE_3 = "advance_3"
REMOVE_2 = "remove_2"
REMOVE_3 = "remove_3"
INSERT_2 = "insert_2"
INSERT_3 = "insert_3"
INSERT_4 = "insert_4"
INSERT_5 = "insert_5"
INSERT_6 = "insert_6"
INSERT_7 = "insert_7"
ABORT_2 = "abort_2"


def vertex_fields(word):
    return dict(x=word & MASK20, y=(word >> 20) & MASK20,
                next=(word >> 40) & 0x3FF, end=(word >> 50) & 1)


def head_fields(word):
    return dict(next=(word >> 6) & 0x3FF, y=(word >> 16) & MASK20,
                x=(word >> 36) & MASK20, tag=(word >> 56) & 0xFF)


def point_above(edge, px, py):
    x0, y0, x1, y1 = edge
    return (x1 - x0) * (py - y0) - (y1 - y0) * (px - x0) > 0


def prefilter(edge, py):
    low = min(edge[1], edge[3])
    high = max(edge[1], edge[3])
    if py > high:
        return 1
    if py < low:
        return 0
    return None


def pack_beat(x_left, x_right, lower, upper, tag, batch, abort=0):
    fields = [x_left, x_right] + list(lower) + list(upper)
    word = 0
    for position, value in enumerate(fields):
        word |= (value & MASK20) << (20 * position)
    word |= (tag & 0xFF) << 200
    word |= (batch & 0xFF) << 208
    word |= (abort & 1) << 216
    return word


class Relation:
    """Relation state of one table entry: valid, above, need_compare, pending."""

    __slots__ = ("valid", "above", "need", "pending")

    def __init__(self, valid=0, above=0, need=0, pending=0):
        self.valid = valid
        self.above = above
        self.need = need
        self.pending = pending

    def fresh(self):
        return not (self.valid or self.need or self.pending)


class SweepModel:
    def __init__(self, store):
        self.store = store
        self.cycle = 0

        # head queue and handshake
        self.heads = []
        self.head_ready = 1

        # step sequencer
        self.phase = IDLE
        self.step = {}
        self.current_tag = 0
        self.batch = 0
        self.drop_active = 0
        self.drop_tag = 0

        # chain store read pipeline: sampled at E1, registered at E2, used in E3
        self.read_pipe = None
        self.read_data = None
        self.read_enable = 0
        self.read_address = 0

        # active table, relation bits, open spans, event queue, tags
        self.table = []
        self.relation = []
        self.spans = []
        self.queue = []
        self.free_tags = set(range(TABLE_SIZE))

        # comparator pipeline, output stage last
        self.compare = [None] * COMPARE_STAGES

        # emitter
        self.fifo = []
        self.out = None
        self.skid = None

        # registered pulses
        self.batch_done = 0
        self.table_error = 0
        self.trapezoid_sent = 0
        self.busy = 0

        # statistics
        self.steps = {"advance": 0, "remove": 0, "insert": 0, "abort": 0, "token": 0}
        self.stall_cycles = 0
        self.step_cycles = 0
        self.discarded = 0

    # ports
    def outputs(self):
        return dict(head_ready=self.head_ready,
                    trap_valid=1 if self.out else 0,
                    trap_data=self.out["beat"] if self.out else 0,
                    batch_done=self.batch_done,
                    event_table_error=self.table_error,
                    event_trapezoid=self.trapezoid_sent,
                    sweep_busy=self.busy)

    def beat_info(self):
        if not self.out:
            return None
        return (self.out["e1"], 1 if self.cycle > self.out["written"] + 2 else 0)

    def store_read(self):
        return self.read_enable, self.read_address

    # helpers
    def _position(self, tag):
        for index, entry in enumerate(self.table):
            if entry["tag"] == tag:
                return index
        raise AssertionError("event queue names tag %d, which is not in the table" % tag)

    def _span_beat(self, span, x_right, cycle):
        lower = self.table[2 * span]["edge"]
        upper = self.table[2 * span + 1]["edge"]
        x_left = self.spans[span]
        if x_left == x_right:
            return None
        return dict(beat=pack_beat(x_left, x_right, lower, upper, self.current_tag, self.batch),
                    e1=self.step["e1"], written=cycle)

    def _written_relation(self, edge, front):
        if front is None:
            return Relation()
        decided = prefilter(edge, front["y"])
        if decided is None:
            return Relation(need=1)
        return Relation(valid=1, above=decided)

    def _queue_insert(self, x, y, tag):
        position = 0
        while position < len(self.queue) and (self.queue[position][0], self.queue[position][1]) <= (x, y):
            position += 1
        self.queue.insert(position, (x, y, tag))
        assert len(self.queue) <= QUEUE_SIZE

    # one rising edge
    def tick(self, head_valid, head_data, head_batch_end, trap_ready, cycle):
        push = bool(head_valid and self.head_ready)
        heads = self.heads
        front = None
        if heads and not heads[0]["token"]:
            front = heads[0]
        count = len(self.table)

        busy_next = int(self.phase != IDLE or count > 0 or len(heads) > 0 or self.drop_active
                        or len(self.fifo) > 0 or self.out is not None or self.skid is not None)

        pops = 0
        self.read_enable = 0
        write_beat = None
        kill_all = False
        kill_tags = set()
        order_issue = None
        batch_done = 0
        table_error = 0
        drop_active = self.drop_active
        structure = None

        # drop the heads of an abandoned polygon
        if self.drop_active and heads:
            if not heads[0]["token"] and heads[0]["tag"] == self.drop_tag:
                pops = 1
            else:
                drop_active = 0

        # comparator output
        result = self.compare[-1]

        # choose the event at E1
        phase_next = self.phase
        if self.phase == IDLE:
            phase_next = self._choose(front, heads, count, cycle)
            if phase_next in (ADVANCE_2, INSERT_2):
                self.read_enable = 1
                self.read_address = self.step["read"]
            if phase_next == INSERT_2:
                pops = 2
                self.free_tags -= {self.step["tag_low"], self.step["tag_high"]}
                self.current_tag = self.step["s0"]["tag"]
            elif phase_next == ABORT_2:
                kill_all = True
                structure = "clear"
                drop_active = 1
                self.drop_tag = self.step["polygon"]
            elif phase_next == "token":
                pops = 1
                batch_done = 1
                self.batch = (heads[0]["data"] + 1) & 0xFF
                phase_next = IDLE
            if phase_next == IDLE and self.step.get("stalled"):
                self.stall_cycles += 1
        elif self.phase == ADVANCE_2:
            step = self.step
            write_beat = self._span_beat(step["position"] >> 1, step["x"], cycle)
            phase_next = ADVANCE_3
        elif self.phase == ADVANCE_3:
            kill_tags.add(self.step["tag"])
            structure = "advance"
            phase_next = IDLE
        elif self.phase == REMOVE_2:
            write_beat = self._span_beat(self.step["position"] >> 1, self.step["x"], cycle)
            phase_next = REMOVE_3
        elif self.phase == REMOVE_3:
            if self.step["position"] & 1:
                write_beat = self._span_beat((self.step["position"] >> 1) + 1, self.step["x"], cycle)
            kill_tags.update(self.step["tags"])
            structure = "remove"
            phase_next = IDLE
        elif self.phase == INSERT_2:
            self.read_enable = 1
            self.read_address = self.step["s1"]["next"]
            if self.step["position"] & 1:
                write_beat = self._span_beat(self.step["position"] >> 1, self.step["s0"]["x"], cycle)
            phase_next = INSERT_3
        elif self.phase == INSERT_3:
            self.step["v0"] = vertex_fields(self.read_data)
            phase_next = INSERT_4
        elif self.phase == INSERT_4:
            self.step["v1"] = vertex_fields(self.read_data)
            if self.step["shared"]:
                s0, v0, v1 = self.step["s0"], self.step["v0"], self.step["v1"]
                order_issue = dict(kind="order", live=True, tag=0,
                                   above=point_above((s0["x"], s0["y"], v0["x"], v0["y"]), v1["x"], v1["y"]))
                phase_next = INSERT_5
            else:
                self.step["high_is_one"] = 1
                structure = "insert"
                phase_next = IDLE
        elif self.phase == INSERT_5:
            phase_next = INSERT_6
        elif self.phase == INSERT_6:
            phase_next = INSERT_7
        elif self.phase == INSERT_7:
            assert result is not None and result["kind"] == "order"
            self.step["high_is_one"] = 1 if result["above"] else 0
            structure = "insert"
            phase_next = IDLE
        elif self.phase == ABORT_2:
            write_beat = dict(beat=pack_beat(0, 0, (0, 0, 0, 0), (0, 0, 0, 0), self.step["polygon"], self.batch, 1),
                              e1=self.step["e1"], written=cycle)
            table_error = 1
            phase_next = IDLE

        # head queue
        front_change = pops > 0 or (len(heads) == 0 and push)
        if front_change:
            kill_all = True

        # relation bits: prefilter of fresh entries, issue, result
        relation = self.relation
        waiting = [state.need for state in relation]
        if front is not None:
            for index, state in enumerate(relation):
                if state.fresh():
                    decided = prefilter(self.table[index]["edge"], front["y"])
                    if decided is None:
                        state.need = 1
                    else:
                        state.valid = 1
                        state.above = decided
        issue = order_issue
        if issue is None and front is not None:
            for index, state in enumerate(relation):
                if waiting[index]:
                    entry = self.table[index]
                    state.need = 0
                    state.pending = 1
                    tag = entry["tag"]
                    issue = dict(kind="relation", tag=tag,
                                 live=not (kill_all or tag in kill_tags),
                                 above=point_above(entry["edge"], front["x"], front["y"]))
                    break
        if result is not None and result["kind"] == "relation":
            if not result["live"] or kill_all or result["tag"] in kill_tags:
                self.discarded += 1
            else:
                state = relation[self._position(result["tag"])]
                assert state.pending
                state.pending = 0
                state.valid = 1
                state.above = 1 if result["above"] else 0

        # comparator shift
        stages = [issue] + self.compare[:-1]
        for stage in stages[1:]:
            if stage is not None and stage["kind"] == "relation" and (kill_all or stage["tag"] in kill_tags):
                stage["live"] = False
        self.compare = stages

        # table, spans, queue
        if structure == "advance":
            self._advance(front)
        elif structure == "remove":
            self._remove()
        elif structure == "insert":
            self._insert(front)
        elif structure == "clear":
            self.table = []
            self.relation = []
            self.spans = []
            self.queue = []
            self.free_tags = set(range(TABLE_SIZE))
        if self.phase == INSERT_3:
            self._queue_insert(self.step["v0"]["x"], self.step["v0"]["y"], self.step["tag_low"])
        elif self.phase == INSERT_4:
            self._queue_insert(self.step["v1"]["x"], self.step["v1"]["y"], self.step["tag_high"])
        if front_change:
            for state in self.relation:
                state.valid = state.above = state.need = state.pending = 0

        # head queue update
        del heads[:pops]
        if push:
            entry = head_fields(head_data)
            entry.update(token=1 if head_batch_end else 0, data=head_data)
            heads.append(entry)
        assert len(heads) <= HEAD_FIFO_SIZE
        self.head_ready = 1 if len(heads) < HEAD_FIFO_SIZE else 0

        # chain store read pipeline
        self.read_data = self.read_pipe
        self.read_pipe = self.store[self.read_address] if self.read_enable else None

        # emitter
        moved = self.out is not None and trap_ready
        self.trapezoid_sent = 1 if moved and not (self.out["beat"] >> 216) & 1 else 0
        pop = len(self.fifo) > 0 and self.skid is None
        popped = self.fifo.pop(0) if pop else None
        if self.out is None or moved:
            if self.skid is not None:
                self.out, self.skid = self.skid, None
            else:
                self.out = popped
        elif popped is not None:
            self.skid = popped
        if write_beat is not None:
            self.fifo.append(write_beat)
        assert len(self.fifo) <= EMITTER_FIFO_SIZE

        if self.phase != IDLE or phase_next not in (IDLE, "token"):
            self.step_cycles += 1
        self.phase = phase_next
        self.drop_active = drop_active
        self.batch_done = batch_done
        self.table_error = table_error
        self.busy = busy_next
        self.cycle = cycle + 1

    def _choose(self, front, heads, count, cycle):
        step = {"e1": cycle, "stalled": False}
        self.step = step
        if self.drop_active or len(self.fifo) > EMITTER_FIFO_SIZE - 2:
            step["stalled"] = bool(heads or self.queue)
            return IDLE
        event = self.queue[0] if self.queue else None
        insert_ready = front is not None and (count == 0 or front["tag"] == self.current_tag)
        if event is not None and not heads:
            # A head of this polygon may still come with a smaller key, so wait for the front.
            step["stalled"] = True
            return IDLE
        if event is not None and (not insert_ready or (event[0], event[1]) <= (front["x"], front["y"])):
            position = self._position(event[2])
            step["x"] = event[0]
            step["y"] = event[1]
            if self.table[position]["end"]:
                partner = self._position(self.queue[1][2])
                step["position"] = min(position, partner)
                step["tags"] = (event[2], self.queue[1][2])
                self.steps["remove"] += 1
                return REMOVE_2
            step["position"] = position
            step["tag"] = event[2]
            step["read"] = self.table[position]["next"]
            self.steps["advance"] += 1
            return ADVANCE_2
        if insert_ready:
            second = heads[1] if len(heads) > 1 and not heads[1]["token"] else None
            if second is None or not all(state.valid for state in self.relation):
                step["stalled"] = True
                return IDLE
            s0 = front
            s1 = second
            if count == TABLE_SIZE:
                step["polygon"] = s0["tag"]
                self.steps["abort"] += 1
                return ABORT_2
            free = sorted(self.free_tags)
            step["s0"] = s0
            step["s1"] = s1
            step["shared"] = s0["x"] == s1["x"] and s0["y"] == s1["y"]
            step["position"] = sum(state.above for state in self.relation)
            step["tag_low"] = free[0]
            step["tag_high"] = free[1]
            step["read"] = s0["next"]
            self.steps["insert"] += 1
            return INSERT_2
        if heads and heads[0]["token"] and count == 0:
            self.steps["token"] += 1
            return "token"
        return IDLE

    def _advance(self, front):
        step = self.step
        vertex = vertex_fields(self.read_data)
        position = step["position"]
        entry = self.table[position]
        edge = (entry["edge"][2], entry["edge"][3], vertex["x"], vertex["y"])
        self.table[position] = dict(edge=edge, next=vertex["next"], tag=entry["tag"], end=vertex["end"])
        self.relation[position] = self._written_relation(edge, front)
        self.spans[position >> 1] = step["x"]
        del self.queue[0]
        self._queue_insert(vertex["x"], vertex["y"], entry["tag"])

    def _remove(self):
        step = self.step
        position = step["position"]
        span = position >> 1
        for index in (position, position + 1):
            self.free_tags.add(self.table[index]["tag"])
        del self.table[position:position + 2]
        del self.relation[position:position + 2]
        if position & 1:
            self.spans[span] = step["x"]
            del self.spans[span + 1]
        else:
            del self.spans[span]
        del self.queue[0:2]

    def _insert(self, front):
        step = self.step
        s0, s1, v0, v1 = step["s0"], step["s1"], step["v0"], step["v1"]
        chain0 = dict(edge=(s0["x"], s0["y"], v0["x"], v0["y"]), next=v0["next"], tag=step["tag_low"], end=v0["end"])
        chain1 = dict(edge=(s1["x"], s1["y"], v1["x"], v1["y"]), next=v1["next"], tag=step["tag_high"], end=v1["end"])
        low, high = (chain0, chain1) if step["high_is_one"] else (chain1, chain0)
        position = step["position"]
        self.table[position:position] = [low, high]
        self.relation[position:position] = [self._written_relation(low["edge"], front),
                                            self._written_relation(high["edge"], front)]
        if position & 1:
            self.spans[position >> 1] = s0["x"]
        self.spans.insert((position + 1) >> 1, s0["x"])
        assert len(self.table) <= TABLE_SIZE




# Self-test: chains and records by the specification's rules, a slab decomposition, a head source

def edge_directions(points):
    count = len(points)
    raw = []
    for index in range(count):
        delta = points[(index + 1) % count][0] - points[index][0]
        raw.append((delta > 0) - (delta < 0))
    directions = list(raw)
    for index in range(count):
        if raw[index] == 0:
            before = raw[index - 1]
            after = raw[(index + 1) % count]
            directions[index] = before if before == after else None
    return directions


def split_chains(points):
    count = len(points)
    directions = edge_directions(points)
    starts = [index for index in range(count)
              if directions[index] is not None and directions[index] != directions[index - 1]]
    chains = []
    for first in starts:
        run = [first]
        while True:
            following = (run[-1] + 1) % count
            if directions[following] != directions[first] or following == first:
                break
            run.append(following)
        vertices = [run[0]] + [(index + 1) % count for index in run]
        if directions[first] < 0:
            vertices.reverse()
        chains.append(vertices)
    return chains


def polygon_records(points, base, tag):
    count = len(points)
    records = {}
    heads = []
    for index in range(count):
        records[(base + index) % 1024] = points[index][0] | points[index][1] << 20
    for chain in split_chains(points):
        address = [(base + index) % 1024 for index in chain]
        for position in range(1, len(chain)):
            word = points[chain[position]][0] | points[chain[position]][1] << 20
            if position == len(chain) - 1:
                word |= 1 << 50
            else:
                word |= address[position + 1] << 40
            records[address[position]] = word
        start = points[chain[0]]
        heads.append(address[1] << 6 | start[1] << 16 | start[0] << 36 | tag << 56)
    return records, heads


def slab_trapezoids(points):
    from fractions import Fraction
    count = len(points)
    edges = []
    for index in range(count):
        a = points[index]
        b = points[(index + 1) % count]
        if a[0] != b[0]:
            edges.append((a + b) if a[0] < b[0] else (b + a))
    columns = sorted(set(point[0] for point in points))
    result = set()
    open_spans = {}
    for left, right in zip(columns, columns[1:]):
        middle = Fraction(left + right, 2)
        crossing = []
        for edge in edges:
            if edge[0] < middle < edge[2]:
                y = edge[1] + (edge[3] - edge[1]) * (middle - edge[0]) / (edge[2] - edge[0])
                crossing.append((y, edge))
        crossing.sort()
        spans = {(crossing[k][1], crossing[k + 1][1]) for k in range(0, len(crossing), 2)}
        for span, x_left in open_spans.items():
            if span not in spans:
                result.add((x_left, left) + span)
        open_spans = {span: open_spans.get(span, left) for span in spans}
    for span, x_left in open_spans.items():
        result.add((x_left, columns[-1]) + span)
    return result


def unpack_beat(word):
    fields = [(word >> (20 * position)) & MASK20 for position in range(10)]
    return dict(x_left=fields[0], x_right=fields[1], lower=tuple(fields[2:6]), upper=tuple(fields[6:10]),
                tag=(word >> 200) & 0xFF, batch=(word >> 208) & 0xFF, abort=(word >> 216) & 1)


def build_batch(polygons, batch, base=0):
    """Vertex records and sorted head items of one batch, ending with its token."""
    store = {}
    heads = []
    for tag, points in enumerate(polygons):
        records, polygon_heads = polygon_records(points, base, tag)
        store.update(records)
        heads += polygon_heads
        base += len(points)
    heads.sort(key=lambda word: word >> 16)
    return store, [(0, word) for word in heads] + [(1, batch)]


def run_heads(store, items, ready=(1,), gaps=(0,), limit=1000000, trace=None):
    """Drive a sweep model from a registered head source; return the output beats."""
    model = SweepModel(store)
    beats = []
    offered = None
    wait = gaps[0]
    item_index = 0
    quiet = 0
    for cycle in range(limit):
        outputs = model.outputs()
        if offered is None and item_index < len(items) and wait == 0:
            offered = items[item_index]
            item_index += 1
        trap_ready = ready[cycle % len(ready)]
        if outputs["trap_valid"] and trap_ready:
            e1_cycle, met_queue = model.beat_info()
            beats.append(dict(unpack_beat(outputs["trap_data"]), cycle=cycle, e1=e1_cycle, met=met_queue))
        head_valid = 1 if offered is not None else 0
        head_batch_end, head_data = offered if offered is not None else (0, 0)
        if trace is not None:
            trace.append(dict(cycle=cycle, head_valid=head_valid, head_data=head_data,
                              head_batch_end=head_batch_end, trap_ready=trap_ready, outputs=outputs))
        accepted = head_valid and outputs["head_ready"]
        model.tick(head_valid, head_data, head_batch_end, trap_ready, cycle)
        if trace is not None:
            trace[-1]["read"] = model.store_read()
        if accepted:
            offered = None
            wait = gaps[item_index % len(gaps)]
        elif offered is None and wait > 0:
            wait -= 1
        busy = offered is not None or item_index < len(items) or outputs["sweep_busy"] or outputs["trap_valid"]
        quiet = 0 if busy else quiet + 1
        if quiet > 8:
            break
    else:
        raise AssertionError("sweep did not finish")
    return model, beats


def check_beats(polygons, batch, beats):
    """Compare the beats of one batch with the slab decomposition; return the aborted tags."""
    found = {}
    aborted = set()
    for beat in beats:
        assert beat["batch"] == batch, beat
        if beat["abort"]:
            aborted.add(beat["tag"])
            continue
        assert beat["x_right"] > beat["x_left"], beat
        key = (beat["x_left"], beat["x_right"], beat["lower"], beat["upper"])
        assert key not in found.setdefault(beat["tag"], set()), beat
        found[beat["tag"]].add(key)
    for tag, points in enumerate(polygons):
        if tag in aborted:
            continue
        expected = slab_trapezoids(points)
        if found.get(tag, set()) != expected:
            raise AssertionError("polygon %d: %d beats, %d expected; missing %s; extra %s" % (
                tag, len(found.get(tag, ())), len(expected),
                sorted(expected - found.get(tag, set()))[:3], sorted(found.get(tag, set()) - expected)[:3]))
    return aborted


def comb(teeth, pitch=10, length=40):
    points = [(0, 0), (length + 10, 0)]
    for tooth in range(teeth):
        y = tooth * pitch
        points += [(length + 10, y + pitch // 2), (10, y + pitch // 2), (10, y + pitch), (length + 10, y + pitch)]
    top = teeth * pitch + pitch // 2
    points[-1] = (length + 10, top)
    points += [(0, top)]
    return points


SELF_TEST_POLYGONS = {
    "rectangle": [(0, 0), (40, 0), (40, 20), (0, 20)],
    "l_shape": [(0, 0), (10, 0), (10, 5), (5, 5), (5, 10), (0, 10)],
    "split_diagonal": [(0, 0), (100, 100), (40, 90), (100, 120), (0, 130)],
    "octagon_clockwise": [(10, 0), (0, 10), (0, 20), (10, 30), (20, 30), (30, 20), (30, 10), (20, 0)],
    "shared_minima": [(0, 50), (30, 0), (60, 40), (90, 0), (120, 50), (90, 100), (60, 60), (30, 100)],
    "notch": [(0, 0), (50, 0), (50, 20), (20, 30), (50, 40), (50, 60), (0, 60)],
    "stale_compare": [(0, 0), (10, 10), (20, 0), (40, 0), (40, 8), (12, 9), (40, 12), (40, 20), (0, 20)],
}


def _self_test():
    batches = [list(SELF_TEST_POLYGONS.values()), [comb(17), SELF_TEST_POLYGONS["rectangle"]]]
    store = [0] * 1024
    items = []
    for batch, polygons in enumerate(batches):
        store_words, batch_items = build_batch(polygons, batch, base=512 * batch)
        for address, word in store_words.items():
            store[address] = word
        items += batch_items
    for ready, gaps in (((1,), (0,)), ((1, 0, 0, 1, 0), (0, 3, 1)), ((1,), (9, 0, 14))):
        model, beats = run_heads(store, items, ready=ready, gaps=gaps)
        aborted = [check_beats(polygons, batch, [beat for beat in beats if beat["batch"] == batch])
                   for batch, polygons in enumerate(batches)]
        latency = max(beat["cycle"] - beat["e1"] + 1 for beat in beats if not beat["met"])
        print("ready pattern %s, head gaps %s: %d beats, aborted %s, steps %s, latency %d, stale results discarded %d"
              % ("".join(map(str, ready)), ",".join(map(str, gaps)), len(beats), aborted, model.steps, latency,
                 model.discarded))
        assert aborted == [set(), {0}]
        assert latency <= 6
    print("sweep model self-test passed")


if __name__ == "__main__":
    _self_test()
