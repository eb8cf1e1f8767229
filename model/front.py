# Front end cycle model: ingest, chain store writes, sort buffer and merge sorter

MERGE_WAYS = 4
LEAF_DEPTH = 4
NODE_DEPTH = 2
SIDE_HEADS = 512
CLOSE_SETTLE = 2

# Raw edge directions
RAW_VERTICAL = 0
RAW_RIGHT = 1
RAW_LEFT = 2

# Resolved edge directions
RIGHT = 0
LEFT = 1
MINIMUM = 2
MAXIMUM = 3

# Beat kinds after framing
ACCEPT = 0
COUNT_ERROR = 1
FRAME_ERROR = 2
DRAIN = 3

END = None


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def raw_direction(x_from, x_to):
    if x_to > x_from:
        return RAW_RIGHT
    if x_to < x_from:
        return RAW_LEFT
    return RAW_VERTICAL


def resolve(before, edge, after):
    if edge == RAW_RIGHT:
        return RIGHT
    if edge == RAW_LEFT:
        return LEFT
    if before == RAW_RIGHT and after == RAW_RIGHT:
        return RIGHT
    if before == RAW_LEFT and after == RAW_LEFT:
        return LEFT
    if before == RAW_LEFT and after == RAW_RIGHT:
        return MINIMUM
    return MAXIMUM


def vertex_record(x, y, next_address, end):
    return (end << 50) | (next_address << 40) | (y << 20) | x


def head_record(tag, x, y, next_address):
    return (tag << 56) | (x << 36) | (y << 16) | (next_address << 6)


def head_key(head):
    return head >> 16


class Classified:
    """Record, link and head pair of one vertex from its two resolved edges."""

    def __init__(self, incoming, outgoing):
        self.link = 0        # 0 none, 1 forward, -1 backward
        self.end = 0
        self.pair = None     # None, "shared" or "minimum edge"
        if incoming == RIGHT and outgoing == RIGHT:
            self.link = 1
        elif incoming == LEFT and outgoing == LEFT:
            self.link = -1
        elif incoming == LEFT and outgoing == RIGHT:
            self.pair = "shared"
        elif incoming == RIGHT and outgoing == LEFT:
            self.end = 1
        elif incoming == LEFT and outgoing == MINIMUM:
            self.pair = "minimum edge"
        elif incoming == RIGHT and outgoing == MAXIMUM:
            self.end = 1
        elif incoming == MAXIMUM and outgoing == LEFT:
            self.end = 1


class Ingest:
    def __init__(self, ctrl):
        self.ctrl_vlimit = field(ctrl, 0, 11)
        self.ctrl_timeout = field(ctrl, 16, 16)

        # Input buffer and port registers
        self.fifo = []
        self.vtx_ready = 1
        self.vtx_valid_seen = 0
        self.input_mid = 0

        # Framing at the buffer output
        self.expect_first = 1
        self.frame_index = 0
        self.frame_count = 0
        self.frame_drain = 0

        # Stage 1: framed beat
        self.s1 = None
        self.previous_x1 = 0
        self.first_x0 = 0

        # Stage 2: classification, admission and tails
        self.s2 = None
        self.phase = 0
        self.prior = (0, 0, 0, 0)
        self.prior_ra = 0
        self.prior_rb = 0
        self.prior_edge = RIGHT
        self.last_edge = RIGHT

        # Polygon in flight
        self.poly_base = 0
        self.poly_tag = 0
        self.poly_count = 0
        self.poly_head_base = 0
        self.poly_pairs = 0
        self.poly_alone = 0
        self.first_vertices = [(0, 0), (0, 0), (0, 0)]
        self.r0 = 0
        self.r1 = 0
        self.edge1 = RIGHT

        # Open batch
        self.batch_open = 0
        self.batch_first = 0
        self.batch_vertices = 0
        self.batch_heads = 0
        self.batch_tag = 0
        self.batch_vlimit = 0
        self.batch_timeout = 0
        self.batch_side = 0
        self.batch_halves = 0
        self.batch_number = 0
        self.close_request = 0
        self.flush_pending = 0
        self.settle = 0
        self.idle_cycles = 0

        # One entry for each polygon taken at the port and not yet admitted or rejected, set
        # where a flush follows it
        self.flush_after = []

        # Halves
        self.next_half = 0
        self.half_owned = 0
        self.done_queue = []

        # Write registers
        self.store_write_enable = 0
        self.store_write_address = 0
        self.store_write_data = [0, 0]
        self.head_write_enable = 0
        self.head_write_side = 0
        self.head_write_address = 0
        self.head_write_data = [0, 0]

        # Batch hand-over to the sorter
        self.close_valid = 0
        self.close_side = 0
        self.close_heads = 0
        self.close_number = 0

        # Counter pulses
        self.event_polygon = 0
        self.event_vertices = 0
        self.event_batch = 0
        self.event_count_error = 0
        self.event_frame_error = 0
        self.event_heads_error = 0
        self.ingest_busy = 0

    # Framing of a beat leaving the input buffer
    def frame(self, beat):
        count = field(beat, 80, 11)
        last = field(beat, 91, 1)
        if self.expect_first:
            index = 0
            drain = 0
        else:
            index = self.frame_index + 1
            count = self.frame_count
            drain = self.frame_drain
        final_index = (count + 1) // 2 - 1
        if drain:
            kind = DRAIN
        elif index == 0 and (count < 3 or count > 1024):
            kind = COUNT_ERROR
        elif (last and index != final_index) or (not last and index == final_index):
            kind = FRAME_ERROR
        else:
            kind = ACCEPT
        self.expect_first = last
        self.frame_index = index
        self.frame_count = count
        self.frame_drain = int(kind != ACCEPT and not last)
        return dict(beat=beat, kind=kind, index=index, count=count, last=last,
                    batch_end=field(beat, 92, 1),
                    v0=(field(beat, 0, 20), field(beat, 20, 20)),
                    v1=(field(beat, 40, 20), field(beat, 60, 20)))

    # Raw directions of the edges that a beat completes
    def directions(self, s1):
        x0 = s1["v0"][0]
        x1 = s1["v1"][0]
        odd_last = s1["last"] and s1["count"] % 2 == 1
        even_last = s1["last"] and s1["count"] % 2 == 0
        s1["ra"] = raw_direction(self.previous_x1, x0)
        s1["rb"] = raw_direction(x0, self.first_x0 if odd_last else x1)
        s1["rc"] = raw_direction(x1, self.first_x0) if even_last else 0
        if s1["index"] == 0:
            self.first_x0 = x0
        self.previous_x1 = x1

    def address(self, index):
        return (self.poly_base + index % self.poly_count) % 1024

    # Records and head pair of a run of one or two consecutive vertices
    def emit(self, first_index, vertices, edges, follower, writes, heads):
        records = []
        for lane, (x, y) in enumerate(vertices):
            index = first_index + lane
            kind = Classified(edges[lane], edges[lane + 1])
            link = 0
            if kind.link:
                link = self.address(index + kind.link)
            records.append(vertex_record(x, y, link, kind.end))
            if kind.pair == "shared":
                heads.append((head_record(self.poly_tag, x, y, self.address(index - 1)),
                              head_record(self.poly_tag, x, y, self.address(index + 1))))
            elif kind.pair == "minimum edge":
                if lane + 1 < len(vertices):
                    nx, ny = vertices[lane + 1]
                else:
                    nx, ny = follower
                heads.append((head_record(self.poly_tag, x, y, self.address(index - 1)),
                              head_record(self.poly_tag, nx, ny, self.address(index + 2))))
        writes.append((self.address(first_index), records))

    def admit(self, s2, side_free):
        count = s2["count"]
        if self.close_request:
            return False
        if self.batch_open:
            fits = (self.batch_vertices + count <= self.batch_vlimit
                    and self.batch_heads + count <= SIDE_HEADS
                    and not self.flush_pending)
            if not fits:
                self.close_request = 1
                return False
            start_half = self.batch_first >> 9
            other = 1 - start_half
            if self.batch_vertices + count > 512 and not (self.batch_halves >> other) & 1:
                if (self.half_owned >> other) & 1:
                    return False
                self.batch_halves |= 1 << other
                self.half_owned |= 1 << other
        else:
            if self.settle or side_free == 0:
                return False
            half = self.next_half
            needed = 1 << half
            if count > 512:
                needed |= 1 << (1 - half)
            if self.half_owned & needed:
                return False
            self.batch_open = 1
            self.batch_first = half * 512
            self.batch_vertices = 0
            self.batch_heads = 0
            self.batch_tag = 0
            self.batch_vlimit = self.ctrl_vlimit
            self.batch_timeout = self.ctrl_timeout
            self.batch_side = 0 if side_free & 1 else 1
            self.batch_halves = needed
            self.half_owned |= needed
            self.idle_cycles = 0
        self.poly_base = (self.batch_first + self.batch_vertices) % 1024
        self.poly_tag = self.batch_tag
        self.poly_count = count
        self.poly_head_base = self.batch_heads // 2
        self.poly_pairs = 0
        self.poly_alone = int(self.batch_vertices == 0
                              and (count > self.batch_vlimit or count > SIDE_HEADS))
        self.first_vertices = [s2["v0"], s2["v1"], (0, 0)]
        self.r0 = s2["rb"]
        return True

    def close(self):
        if self.batch_tag:
            self.close_valid = 1
            self.close_side = self.batch_side
            self.close_heads = self.batch_heads
            self.close_number = self.batch_number
            self.batch_number = (self.batch_number + 1) % 256
            self.event_batch = 1
            self.done_queue.append(self.batch_halves)
            last_address = (self.batch_first + self.batch_vertices - 1) % 1024
            self.next_half = 1 - (last_address >> 9)
        else:
            self.half_owned &= ~self.batch_halves
        self.batch_open = 0
        self.close_request = 0
        self.flush_pending = 0
        self.settle = CLOSE_SETTLE
        self.idle_cycles = 0

    def end_of_polygon(self, s2):
        if self.poly_alone or (s2["last"] and s2["batch_end"]):
            self.close_request = 1

    # Stage 2 work on the beat it holds; returns True when the beat leaves
    def stage2(self, side_free, writes, heads):
        s2 = self.s2
        kind = s2["kind"]
        if self.phase == 0 and kind != ACCEPT:
            if kind == COUNT_ERROR:
                self.event_count_error = 1
            elif kind == FRAME_ERROR:
                self.event_frame_error = 1
                if s2["index"] > 0:
                    self.end_of_polygon(dict(last=0, batch_end=0))
            if s2["last"] and s2["batch_end"] and self.batch_open:
                self.close_request = 1
            return True

        index = s2["index"]
        if self.phase == 0:
            if index == 0:
                return self.admit(s2, side_free)
            ra, rb = s2["ra"], s2["rb"]
            if index == 1:
                self.first_vertices[2] = s2["v0"]
                self.r1 = ra
                self.edge1 = resolve(self.r0, ra, rb)
                edge_odd = self.edge1
            else:
                edge_even = resolve(self.prior_ra, self.prior_rb, ra)
                edge_odd = resolve(self.prior_rb, ra, rb)
                vertices = [self.prior[0:2], self.prior[2:4]]
                self.emit(2 * index - 2, vertices, [self.prior_edge, edge_even, edge_odd],
                          s2["v0"], writes, heads)
            self.prior = s2["v0"] + s2["v1"]
            self.prior_ra = ra
            self.prior_rb = rb
            self.prior_edge = edge_odd
            if s2["last"]:
                self.phase = 1
                return False
            return True

        count = self.poly_count
        last_index = 2 * index
        ra, rb, rc = s2["ra"], s2["rb"], s2["rc"]
        if self.phase == 1:
            if count % 2:
                self.last_edge = resolve(ra, rb, self.r0)
                self.emit(last_index, [s2["v0"]], [self.prior_edge, self.last_edge],
                          self.first_vertices[0], writes, heads)
            else:
                edge_even = resolve(ra, rb, rc)
                self.last_edge = resolve(rb, rc, self.r0)
                self.emit(last_index, [s2["v0"], s2["v1"]],
                          [self.prior_edge, edge_even, self.last_edge],
                          self.first_vertices[0], writes, heads)
            self.phase = 2
            return False

        closing = rb if count % 2 else rc
        edge0 = resolve(closing, self.r0, self.r1)
        self.emit(0, self.first_vertices[0:2], [self.last_edge, edge0, self.edge1],
                  self.first_vertices[2], writes, heads)
        self.phase = 0
        pairs = self.poly_pairs + len(heads)
        if 2 * pairs > SIDE_HEADS:
            self.event_heads_error = 1
        else:
            self.batch_vertices += count
            self.batch_heads += 2 * pairs
            self.batch_tag += 1
            self.event_polygon = 1
            self.event_vertices = count
        self.end_of_polygon(s2)
        return True

    def outputs(self):
        return dict(vtx_ready=self.vtx_ready,
                    store_write_enable=self.store_write_enable,
                    store_write_address=self.store_write_address,
                    store_write_data=list(self.store_write_data),
                    head_write_enable=self.head_write_enable,
                    head_write_side=self.head_write_side,
                    head_write_address=self.head_write_address,
                    head_write_data=list(self.head_write_data),
                    close_valid=self.close_valid, close_side=self.close_side,
                    close_heads=self.close_heads, close_number=self.close_number,
                    event_polygon=self.event_polygon, event_vertices=self.event_vertices,
                    event_batch=self.event_batch,
                    event_count_error=self.event_count_error,
                    event_frame_error=self.event_frame_error,
                    event_heads_error=self.event_heads_error,
                    ingest_busy=self.ingest_busy)

    def tick(self, vtx_valid, vtx_data, side_free, batch_done, cmd_flush=0):
        accept = vtx_valid and self.vtx_ready
        for name in ("event_polygon", "event_batch", "event_count_error",
                     "event_frame_error", "event_heads_error", "close_valid"):
            setattr(self, name, 0)
        self.event_vertices = 0
        request = self.close_request
        was_open = self.batch_open
        was_phase = self.phase
        settle = self.settle
        quiet = (was_open and not request and not self.fifo and self.s1 is None
                 and self.s2 is None and not self.input_mid and not self.vtx_valid_seen)
        write_busy = self.store_write_enable or self.head_write_enable
        busy = int(bool(self.batch_open or self.fifo or self.s1 or self.s2 or self.input_mid
                        or self.done_queue or request or write_busy))

        # Stage 2
        writes = []
        heads = []
        s2_leaves = False
        first_decided = False
        if self.s2 is not None:
            first_decided = was_phase == 0 and self.s2["index"] == 0
            s2_leaves = self.stage2(side_free, writes, heads)
            first_decided = first_decided and s2_leaves
            self.poly_pairs += len(heads)

        # Place a flush behind the last polygon taken at the port
        flush_now = False
        if first_decided:
            flush_now = self.flush_after.pop(0)
        if accept and not self.input_mid:
            self.flush_after.append(False)
        if cmd_flush:
            if self.flush_after:
                self.flush_after[-1] = True
            else:
                flush_now = True

        # Flush and idle timeout
        if quiet and self.flush_pending:
            self.close_request = 1
        elif quiet and self.batch_timeout:
            if self.idle_cycles + 1 >= self.batch_timeout:
                self.close_request = 1
            self.idle_cycles += 1
        else:
            self.idle_cycles = 0
        if flush_now and self.batch_open:
            self.flush_pending = 1

        # Halves freed by the sweep
        if batch_done and self.done_queue:
            self.half_owned &= ~self.done_queue.pop(0)

        # Batch close once its last writes have left
        self.settle = max(settle - 1, 0)
        if request and was_open and not write_busy and was_phase == 0:
            self.close()

        # Write registers
        self.store_write_enable = 0
        if writes:
            address, records = writes[0]
            self.store_write_enable = 1 if len(records) == 1 else 3
            self.store_write_address = address
            self.store_write_data = records + [0] * (2 - len(records))
        self.head_write_enable = 0
        if heads:
            self.head_write_enable = 1
            self.head_write_side = self.batch_side
            self.head_write_address = (self.poly_head_base + self.poly_pairs - 1) % 256
            self.head_write_data = list(heads[0])

        # Pipeline moves
        if s2_leaves or self.s2 is None:
            self.s2 = None
            if self.s1 is not None:
                self.directions(self.s1)
                self.s2 = self.s1
                self.s1 = None
        if self.s1 is None and self.fifo:
            self.s1 = self.frame(self.fifo.pop(0))

        # Input buffer and port registers
        if accept:
            self.fifo.append(vtx_data)
            self.input_mid = 1 - field(vtx_data, 91, 1)
        self.vtx_valid_seen = int(bool(vtx_valid))
        self.vtx_ready = int(len(self.fifo) < 2)
        self.ingest_busy = busy
        return accept


class MergeSorter:
    def __init__(self, sort_buffer, ways=MERGE_WAYS):
        self.ways = ways
        self.buffer = sort_buffer
        self.queue = []
        self.state = "idle"
        self.fifos = [[] for _ in range(2 * ways)]
        self.credit = [LEAF_DEPTH] * ways
        self.source = 0
        self.run = 1
        self.groups = 0
        self.final = 0
        self.group = 0
        self.slot = 0
        self.read_pointer = [0] * ways
        self.read_end = [0] * ways
        self.end_sent = [1] * ways
        self.ends_seen = 0
        self.issue = None
        self.fetch = None
        self.held = None
        self.write_pointer = 0
        self.write_enable = 0
        self.write_side = 0
        self.write_address = 0
        self.write_data = [0, 0]
        self.head_valid = 0
        self.head_data = 0
        self.head_batch_end = 0
        self.side_free = 3

    def outputs(self):
        return dict(head_valid=self.head_valid, head_data=self.head_data,
                    head_batch_end=self.head_batch_end, side_free=self.side_free,
                    sort_write_enable=self.write_enable, sort_write_side=self.write_side,
                    sort_write_address=self.write_address,
                    sort_read_enable=int(self.issue is not None and self.issue[0][1] is not None),
                    sort_read_side=self.issue[1] if self.issue else 0,
                    sort_read_address=(self.issue[0][1] or 0) if self.issue else 0)

    def start_pass(self):
        heads = self.queue[0][1]
        self.groups = -(-heads // (self.ways * self.run))
        self.final = int(self.run * self.ways >= heads)
        self.group = 0
        self.slot = 0
        self.ends_seen = 0
        self.write_pointer = 0
        self.load_group()
        self.state = "pass"

    def load_group(self):
        heads = self.queue[0][1]
        for leaf in range(self.ways):
            start = min((self.group * self.ways + leaf) * self.run, heads)
            self.read_pointer[leaf] = start
            self.read_end[leaf] = min(start + self.run, heads)
            self.end_sent[leaf] = 0

    # Read scheduling: one pair read or end-of-run token a cycle
    def schedule(self):
        heads = self.queue[0][1]
        if self.group >= self.groups:
            return None
        if self.run == 1:
            left, right = 2 * self.slot, 2 * self.slot + 1
            if self.credit[left] < 2 or self.credit[right] < 2:
                return None
            pair = self.group * self.ways // 2 + self.slot
            if 2 * pair < heads:
                order = ("first pass", pair, left)
                self.credit[left] -= 2
                self.credit[right] -= 2
            else:
                order = ("ends", None, left)
                self.credit[left] -= 1
                self.credit[right] -= 1
            self.slot += 1
            if self.slot == self.ways // 2:
                self.slot = 0
                self.group += 1
            return order
        if all(self.end_sent):
            self.group += 1
            if self.group < self.groups:
                self.load_group()
            return None
        for leaf in range(self.ways):
            if not self.end_sent[leaf] and self.credit[leaf] >= 2:
                if self.read_pointer[leaf] < self.read_end[leaf]:
                    pair = self.read_pointer[leaf] // 2
                    self.read_pointer[leaf] += 2
                    self.credit[leaf] -= 2
                    return ("pair", pair, leaf)
                self.end_sent[leaf] = 1
                self.credit[leaf] -= 1
                return ("end", None, leaf)
        return None

    def deliver(self, order, data):
        kind, pair, leaf = order
        base = self.ways
        if kind == "first pass":
            self.fifos[base + leaf] += [data[0], END]
            self.fifos[base + leaf + 1] += [data[1], END]
        elif kind == "ends":
            self.fifos[base + leaf].append(END)
            self.fifos[base + leaf + 1].append(END)
        elif kind == "pair":
            self.fifos[base + leaf] += [data[0], data[1]]
        else:
            self.fifos[base + leaf].append(END)

    def tick(self, close, head_ready):
        """close: (side, heads, number) or None."""
        ways = self.ways
        counts = [len(f) for f in self.fifos]

        # Free sides as seen at the start of the cycle
        if not self.queue:
            side_free = 3
        elif len(self.queue) == 1 and self.state in ("pass", "gap") and self.final:
            side_free = 1 << (1 - self.source)
        else:
            side_free = 0

        # Root output: the pair writer in a stored pass, the head register in the last
        output_open = not self.head_valid or head_ready
        take_root = self.state == "pass" and counts[1] > 0 and (not self.final or output_open)
        if self.head_valid and head_ready:
            self.head_valid = 0
        self.write_enable = 0
        finished_batch = False
        pass_done = False
        if take_root:
            item = self.fifos[1].pop(0)
            if self.final:
                self.head_valid = 1
                if item is END:
                    self.head_data = self.queue[0][2]
                    self.head_batch_end = 1
                    finished_batch = True
                else:
                    self.head_data = item
                    self.head_batch_end = 0
            elif item is END:
                self.ends_seen += 1
                if self.ends_seen == self.groups:
                    pass_done = True
            elif self.held is None:
                self.held = item
            else:
                self.write_enable = 1
                self.write_side = 1 - self.source
                self.write_address = self.write_pointer
                self.write_data = [self.held, item]
                self.write_pointer += 1
                self.held = None

        # Merge nodes, decided on the counts at the start of the cycle
        moves = []
        for node in range(1, ways):
            if counts[node] >= NODE_DEPTH:
                continue
            if counts[2 * node] == 0 or counts[2 * node + 1] == 0:
                continue
            ha = self.fifos[2 * node][0]
            hb = self.fifos[2 * node + 1][0]
            if ha is END and hb is END:
                moves.append((node, [2 * node, 2 * node + 1], END))
            elif ha is END:
                moves.append((node, [2 * node + 1], hb))
            elif hb is END or head_key(ha) <= head_key(hb):
                moves.append((node, [2 * node], ha))
            else:
                moves.append((node, [2 * node + 1], hb))

        # Read scheduling on the credits at the start of the cycle
        order = None
        if self.state == "pass":
            order = self.schedule()

        for node, sources, item in moves:
            for source in sources:
                self.fifos[source].pop(0)
                if source >= ways:
                    self.credit[source - ways] += 1
            self.fifos[node].append(item)

        # Read pipeline: issue register, buffer access, delivery to the leaves
        if self.fetch is not None:
            self.deliver(*self.fetch)
        self.fetch = None
        if self.issue is not None:
            issued, side = self.issue
            data = None
            if issued[1] is not None:
                data = self.buffer.read(side, issued[1])
            self.fetch = (issued, data)
        self.issue = None
        if order is not None:
            self.issue = (order, self.source)

        # Pass and batch sequencing
        if finished_batch:
            self.queue.pop(0)
            self.state = "idle"
        elif pass_done:
            self.state = "gap"
        elif self.state == "gap":
            self.source = 1 - self.source
            self.run *= ways
            self.start_pass()
        elif self.state == "idle" and self.queue:
            self.source = self.queue[0][0]
            self.run = 1
            self.start_pass()
        if close is not None:
            self.queue.append(close)
        self.side_free = side_free


class SortBuffer:
    def __init__(self):
        self.sides = [[0] * SIDE_HEADS, [0] * SIDE_HEADS]

    def read(self, side, pair):
        return self.sides[side][2 * pair], self.sides[side][2 * pair + 1]

    def write(self, side, pair, data):
        self.sides[side][2 * pair] = data[0]
        self.sides[side][2 * pair + 1] = data[1]


class FrontModel:
    def __init__(self, store, ctrl, ways=MERGE_WAYS):
        self.store = store
        self.ingest = Ingest(ctrl)
        self.buffer = SortBuffer()
        self.sorter = MergeSorter(self.buffer, ways)
        self.trace = None

    def outputs(self):
        result = self.ingest.outputs()
        result.update(self.sorter.outputs())
        return result

    def tick(self, vtx_valid, vtx_data, head_ready, batch_done, cycle, cmd_flush=0):
        ingest = self.ingest
        sorter = self.sorter

        # Memory writes from the registers of this cycle
        if ingest.store_write_enable:
            for lane in range(2):
                if (ingest.store_write_enable >> lane) & 1:
                    address = (ingest.store_write_address + lane) % 1024
                    self.store[address] = ingest.store_write_data[lane]
        if ingest.head_write_enable:
            self.buffer.write(ingest.head_write_side, ingest.head_write_address,
                              ingest.head_write_data)
        if sorter.write_enable:
            self.buffer.write(sorter.write_side, sorter.write_address, sorter.write_data)

        close = None
        if ingest.close_valid:
            close = (ingest.close_side, ingest.close_heads, ingest.close_number)
        side_free = sorter.side_free
        if self.trace is not None:
            self.trace.append((cycle, self.outputs()))
        sorter.tick(close, head_ready)
        return ingest.tick(vtx_valid, vtx_data, side_free, batch_done, cmd_flush)


# Self-test: random polygons through the front end, chains read back from the store

def _chains(points):
    count = len(points)
    raw = [(points[(i + 1) % count][0] > points[i][0]) - (points[(i + 1) % count][0] < points[i][0])
           for i in range(count)]
    edge = [raw[i] if raw[i] else (raw[i - 1] if raw[i - 1] == raw[(i + 1) % count] else 0)
            for i in range(count)]
    chains = []
    for i in range(count):
        if edge[i] and edge[i] != edge[i - 1]:
            run = [i]
            while edge[(run[-1] + 1) % count] == edge[i]:
                run.append((run[-1] + 1) % count)
            vertices = [points[run[0]]] + [points[(j + 1) % count] for j in run]
            chains.append(tuple(vertices if edge[i] > 0 else vertices[::-1]))
    return sorted(chains)


def _beats(points, batch_end=0, count=None, last_at=None):
    count = len(points) if count is None else count
    padded = list(points) + [(0, 0)]
    total = (len(points) + 1) // 2
    last_at = total - 1 if last_at is None else last_at
    beats = []
    for k in range(total):
        (x0, y0), (x1, y1) = padded[2 * k], padded[2 * k + 1]
        beat = x0 | y0 << 20 | x1 << 40 | y1 << 60 | count << 80
        if k == last_at:
            beat |= 1 << 91 | batch_end << 92
        beats.append(beat)
        if k == last_at:
            break
    return beats


def _self_test(seed=7):
    import math
    import random
    rng = random.Random(seed)
    polygons = []
    stream = []
    for index in range(300):
        shape = rng.randrange(3)
        if shape == 0:
            x, y = rng.randrange(1000), rng.randrange(1000)
            w, h = rng.randrange(1, 50), rng.randrange(1, 50)
            points = [(x, y), (x + w, y), (x + w, y + h), (x, y + h)]
        elif shape == 1:
            steps = rng.randrange(1, 6)
            points = [(0, 0)]
            for step in range(steps):
                points += [(points[-1][0] + 3, points[-1][1]), (points[-1][0] + 3, points[-1][1] + 2)]
            points += [(0, points[-1][1])]
        else:
            count = rng.randrange(3, 40)
            angles = sorted(rng.sample(range(3600), count))
            points = [(5000 + int(rng.randrange(100, 2000) * math.cos(a / 572.96)),
                       5000 + int(rng.randrange(100, 2000) * math.sin(a / 572.96))) for a in angles]
            if len(set(points)) != count:
                continue
        if rng.randrange(2):
            points = points[::-1]
        shift = rng.randrange(len(points))
        points = points[shift:] + points[:shift]
        if rng.randrange(20) == 0:
            stream += _beats(points, last_at=0)
            continue
        polygons.append(points)
        stream += _beats(points, batch_end=int(rng.randrange(15) == 0))

    store = [0] * 1024
    front = FrontModel(store, 0x00100200)
    heads = []
    found = []
    beat = 0
    head_ready = 0
    done_at = None
    for cycle in range(200000):
        out = front.outputs()
        batch_done = done_at == cycle
        if out["head_valid"] and head_ready:
            if out["head_batch_end"]:
                keys = [head >> 16 for head in heads]
                assert keys == sorted(keys), "heads out of order"
                for tag in sorted(set(head >> 56 for head in heads)):
                    chains = []
                    for head in heads:
                        if head >> 56 != tag:
                            continue
                        chain = [(field(head, 36, 20), field(head, 16, 20))]
                        address = field(head, 6, 10)
                        while True:
                            word = store[address]
                            chain.append((field(word, 0, 20), field(word, 20, 20)))
                            if field(word, 50, 1):
                                break
                            address = field(word, 40, 10)
                        chains.append(tuple(chain))
                    found.append(sorted(chains))
                heads = []
                done_at = cycle + 3
            else:
                heads.append(out["head_data"])
        valid = beat < len(stream)
        if front.tick(valid, stream[beat] if valid else 0, head_ready, batch_done, cycle):
            beat += 1
        if batch_done:
            done_at = None
        head_ready = int(done_at is None and rng.randrange(4) != 0)
        if beat == len(stream) and len(found) == len(polygons):
            break
    assert len(found) == len(polygons), "%d of %d polygons came back" % (len(found), len(polygons))
    for points, chains in zip(polygons, found):
        assert chains == _chains(points), "chains differ for %s" % (points,)
    print("front self-test: %d polygons, %d beats, %d cycles: pass" % (len(polygons), len(stream), cycle))


# Flush placement: the batch sizes that close when FLUSH reaches ingest the given number of
# cycles after the port takes the given beat, and whether a batch is left open
def _run_flush(stream, flush_beat, flush_delay=1, gap_beat=None, gap=0, cycles=60000):
    store = [0] * 1024
    front = FrontModel(store, 0x00000200)
    closes = []
    beat = 0
    flush_cycle = None
    offer_from = 0
    done_at = None
    for cycle in range(cycles):
        out = front.outputs()
        if out["close_valid"]:
            closes.append(out["close_heads"])
        batch_done = done_at == cycle
        if out["head_valid"] and out["head_batch_end"]:
            done_at = cycle + 3
        valid = beat < len(stream) and cycle >= offer_from
        flush = int(cycle == flush_cycle)
        if front.tick(valid, stream[beat] if valid else 0, 1, batch_done, cycle, flush):
            if beat == flush_beat:
                flush_cycle = cycle + flush_delay
            beat += 1
            if beat == gap_beat:
                offer_from = cycle + 1 + gap
        if batch_done:
            done_at = None
    return closes, front.ingest.batch_open


def _flush_test():
    comb = [(1000, 1000)]
    for tooth in range(61):
        y = 1000 + 4 * tooth
        comb += [(1100, y), (1100, y + 2), (1010, y + 2), (1010, y + 4)]
    comb.append((1000, comb[-1][1]))
    rectangle = [(10, 10), (30, 10), (30, 20), (10, 20)]
    first = _beats(comb, batch_end=1)
    second = _beats(rectangle)
    both = first + second

    # Behind a polygon that waits for a side: its own batch closes
    closes, still_open = _run_flush(both, len(both) - 1)
    assert len(closes) == 2 and closes[1] == 2 and not still_open, \
        "flush behind a waiting polygon: closes %s, open %d" % (closes, still_open)

    # On the polygon that carries batch_end: one close
    closes, still_open = _run_flush(first, len(first) - 1)
    assert len(closes) == 1 and not still_open, "flush on a closing polygon: closes %s" % closes

    # With nothing taken since the last close: no effect
    closes, still_open = _run_flush(both, len(first) - 1, 3000, len(first), 6000)
    assert len(closes) == 1 and still_open, "flush with nothing taken: closes %s" % closes
    print("front flush test: a comb of %d vertices with %d heads and a rectangle: pass"
          % (len(comb), closes[0]))


if __name__ == "__main__":
    _self_test()
    _flush_test()
