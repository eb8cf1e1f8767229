#!/usr/bin/env python3
# Testbench stimulus for mcd

import argparse
import json
import math
import random
from pathlib import Path

COORD_MAX = (1 << 20) - 1
DEFAULT_CTRL = 0x01000200
CASES = Path(__file__).resolve().parent / "cases"


def control_word(vlimit, timeout):
    return (timeout << 16) | vlimit


# Legality of a polygon

def orientation(a, b, c):
    value = (b[0] - a[0]) * (c[1] - a[1]) - (b[1] - a[1]) * (c[0] - a[0])
    return (value > 0) - (value < 0)


def on_segment(a, b, p):
    return min(a[0], b[0]) <= p[0] <= max(a[0], b[0]) and min(a[1], b[1]) <= p[1] <= max(a[1], b[1])


def segments_meet(a, b, c, d):
    o1 = orientation(a, b, c)
    o2 = orientation(a, b, d)
    o3 = orientation(c, d, a)
    o4 = orientation(c, d, b)
    if o1 != o2 and o3 != o4 and o1 * o2 <= 0 and o3 * o4 <= 0:
        return True
    if o1 == 0 and on_segment(a, b, c):
        return True
    if o2 == 0 and on_segment(a, b, d):
        return True
    if o3 == 0 and on_segment(c, d, a):
        return True
    if o4 == 0 and on_segment(c, d, b):
        return True
    return False


def legality_fault(points):
    n = len(points)
    if n < 3:
        return "fewer than 3 vertices"
    for x, y in points:
        if not (0 <= x <= COORD_MAX and 0 <= y <= COORD_MAX):
            return "coordinate out of range"
    if len(set(points)) != n:
        return "repeated vertex"
    for i in range(n):
        a, b, c = points[i - 1], points[i], points[(i + 1) % n]
        if a[0] == b[0] and b[0] == c[0]:
            return "two vertical edges in a row"
        if orientation(a, b, c) == 0:
            # collinear neighbours must keep going the same way
            if (b[0] - a[0]) * (c[0] - b[0]) + (b[1] - a[1]) * (c[1] - b[1]) <= 0:
                return "edge folds back on its neighbour"

    # test non-neighbouring edges that overlap in x
    edges = []
    for i in range(n):
        a, b = points[i], points[(i + 1) % n]
        edges.append((min(a[0], b[0]), max(a[0], b[0]), i, a, b))
    edges.sort()
    for j, (low, high, i, a, b) in enumerate(edges):
        for low2, high2, k, c, d in edges[j + 1:]:
            if low2 > high:
                break
            if abs(i - k) == 1 or abs(i - k) == n - 1:
                continue
            if segments_meet(a, b, c, d):
                return "edges %d and %d meet" % (i, k)
    return None


def chain_count(points):
    n = len(points)
    direction = []
    for i in range(n):
        dx = points[(i + 1) % n][0] - points[i][0]
        direction.append((dx > 0) - (dx < 0))
    for i in range(n):
        if direction[i] == 0:
            before = direction[i - 1]
            after = direction[(i + 1) % n]
            direction[i] = before if before == after else 2
    kept = [d for d in direction if d != 2]
    changes = sum(1 for i in range(len(kept)) if kept[i] != kept[i - 1])
    return changes if changes else 2


def max_active_chains(points):
    n = len(points)
    xs = sorted(set(p[0] for p in points))
    best = 0
    spans = [(min(points[i][0], points[(i + 1) % n][0]), max(points[i][0], points[(i + 1) % n][0]))
             for i in range(n)]
    for left, right in zip(xs, xs[1:]):
        best = max(best, sum(1 for a, b in spans if a <= left and b >= right))
    return best


# Shapes

def place(points, rng, margin=0):
    width = max(p[0] for p in points) - min(p[0] for p in points)
    height = max(p[1] for p in points) - min(p[1] for p in points)
    dx = rng.randint(0, COORD_MAX - width - margin) - min(p[0] for p in points)
    dy = rng.randint(0, COORD_MAX - height - margin) - min(p[1] for p in points)
    return [(x + dx, y + dy) for x, y in points]


def shuffle_start(points, rng):
    start = rng.randrange(len(points))
    points = points[start:] + points[:start]
    if rng.random() < 0.5:
        points = points[::-1]
    return points


def rectangle(width, height):
    return [(0, 0), (width, 0), (width, height), (0, height)]


def bumps_on_side(length, count, depth_out, depth_in, margin, rng):
    cuts = sorted(rng.sample(range(margin, length - margin), 2 * count)) if length - 2 * margin > 2 * count else []
    result = []
    for k in range(0, len(cuts), 2):
        if cuts[k + 1] - cuts[k] < 2:
            continue
        depth = rng.randint(1, depth_out) if rng.random() < 0.5 else -rng.randint(1, depth_in)
        result.append((cuts[k], cuts[k + 1], depth))
    return result


def opc_polygon(width, height, rng, jogs=3):
    depth_out = max(1, min(width, height) // 6)
    depth_in = max(1, min(width, height) // 5)
    margin = max(depth_out, depth_in) + 2
    points = []

    # walk the sides counter-clockwise, pushing each bump outward or inward
    points.append((0, 0))
    for a, b, d in bumps_on_side(width, rng.randint(0, jogs), depth_out, depth_in, margin, rng):
        points += [(a, 0), (a, -d), (b, -d), (b, 0)]
    points.append((width, 0))
    for a, b, d in bumps_on_side(height, rng.randint(0, jogs), depth_out, depth_in, margin, rng):
        points += [(width, a), (width + d, a), (width + d, b), (width, b)]
    points.append((width, height))
    for a, b, d in bumps_on_side(width, rng.randint(0, jogs), depth_out, depth_in, margin, rng):
        points += [(width - a, height), (width - a, height + d), (width - b, height + d), (width - b, height)]
    points.append((0, height))
    for a, b, d in bumps_on_side(height, rng.randint(0, jogs), depth_out, depth_in, margin, rng):
        points += [(0, height - a), (-d, height - a), (-d, height - b), (0, height - b)]

    # drop vertices left in the middle of a straight side
    cleaned = []
    for i, p in enumerate(points):
        a, c = points[i - 1], points[(i + 1) % len(points)]
        if orientation(a, p, c) != 0:
            cleaned.append(p)
    return cleaned


def manhattan_letter(rng, size):
    width = rng.randint(size // 2, size)
    height = rng.randint(size // 2, size)
    a = rng.randint(1, width - 1)
    b = rng.randint(1, height - 1)
    c = rng.randint(1, a) if a > 1 else 1
    kind = rng.choice(["L", "T", "U", "stair"])
    if kind == "L":
        return [(0, 0), (width, 0), (width, b), (a, b), (a, height), (0, height)]
    if kind == "T":
        left = rng.randint(1, width // 2 - 1) if width > 4 else 1
        right = rng.randint(width // 2 + 1, width - 1) if width > 4 else width - 1
        return [(left, 0), (right, 0), (right, b), (width, b), (width, height), (0, height), (0, b), (left, b)]
    if kind == "U":
        left = rng.randint(1, width // 3) if width > 6 else 1
        right = rng.randint(2 * width // 3, width - 1) if width > 6 else width - 1
        return [(0, 0), (width, 0), (width, height), (right, height), (right, b), (left, b), (left, height), (0, height)]
    steps = rng.randint(2, 6)
    step_x = max(1, width // steps)
    step_y = max(1, height // steps)
    points = [(0, 0), (steps * step_x, 0)]
    for k in range(steps, 0, -1):
        points += [(k * step_x, (steps - k + 1) * step_y), ((k - 1) * step_x, (steps - k + 1) * step_y)]
    points = points[:-1] + [(0, steps * step_y)]
    return points


def octagon(width, height, rng):
    limit = max(1, min(width, height) // 2 - 1)
    c = [rng.randint(1, limit) for _ in range(4)]
    points = [(c[0], 0), (width - c[1], 0), (width, c[1]), (width, height - c[2]),
              (width - c[2], height), (c[3], height), (0, height - c[3]), (0, c[0])]
    return points


def diagonal_polygon(rng, size):
    kind = rng.choice(["octagon", "octagon", "diamond", "hexagon", "parallelogram", "chamfered_step"])
    width = rng.randint(size // 2, size)
    height = rng.randint(size // 2, size)
    if kind == "octagon":
        return octagon(width, height, rng)
    if kind == "diamond":
        half = width // 2
        return [(half, 0), (2 * half, half), (half, 2 * half), (0, half)]
    if kind == "hexagon":
        half = height // 2
        width = max(width, 2 * half + 2)
        return [(0, half), (half, 0), (width - half, 0), (width, half), (width - half, 2 * half), (half, 2 * half)]
    if kind == "parallelogram":
        return [(0, 0), (width, 0), (width + height, height), (height, height)]
    cut = max(1, min(width, height) // 4)
    return [(0, 0), (width, 0), (width, height - cut), (width - cut, height), (cut, height),
            (cut, height // 2 + cut), (0, height // 2)]


def curved_polygon(vertices, radius, rng):
    lobes = rng.randint(0, 5)
    ripple = rng.uniform(0.0, 0.3) if lobes else 0.0
    phase = rng.uniform(0, 2 * math.pi)
    stretch = rng.uniform(0.6, 1.0)
    points = []
    for k in range(vertices):
        angle = 2 * math.pi * k / vertices
        r = radius * (1 + ripple * math.sin(lobes * angle + phase))
        points.append((round(radius * 1.4 + r * math.cos(angle)), round(radius * 1.4 + stretch * r * math.sin(angle))))
    return points


def star_polygon(vertices, radius, rng):
    angles = sorted(rng.uniform(0, 2 * math.pi) for _ in range(vertices))
    points = []
    for angle in angles:
        r = rng.uniform(0.25, 1.0) * radius
        points.append((round(radius + r * math.cos(angle)), round(radius + r * math.sin(angle))))
    return points


def rake(rng, teeth, length=2000, pitch=60, width=30, spine=40, slope=None, stagger=0):
    # slanted teeth of random length, so that their y ranges overlap and their tips differ;
    # a staggered spine starts the teeth at shared vertices in random order
    slope = rng.uniform(0.2, 1.5) if slope is None else slope
    points = [(0, 0)]
    for k in range(teeth):
        reach = rng.randint(length // 10, length)
        base = k * pitch
        root = spine + rng.randint(0, stagger)
        points += [(root, base), (root + reach, base + width // 2 + round(reach * slope)), (root, base + width)]
    points.append((0, (teeth - 1) * pitch + width))
    if rng.random() < 0.5:
        points = reflect(points)
    if rng.random() < 0.5:
        points = [(x, -y) for x, y in points]
    return points


def legal(make, rng, tries=200):
    for _ in range(tries):
        points = make()
        points = shuffle_start(place(points, rng), rng)
        if legality_fault(points) is None:
            return points
    raise RuntimeError("no legal polygon after %d tries" % tries)


def random_polygon(rng, small=True):
    size = rng.choice([12, 40, 300, 5000]) if small else rng.choice([40, 300, 5000, 60000])
    kind = rng.choice(["rect", "opc", "letter", "diagonal", "star", "curve", "rake"])
    if kind == "rect":
        return legal(lambda: rectangle(rng.randint(1, size), rng.randint(1, size)), rng)
    if kind == "opc":
        return legal(lambda: opc_polygon(rng.randint(30, 30 + size), rng.randint(30, 30 + size), rng), rng)
    if kind == "letter":
        return legal(lambda: manhattan_letter(rng, max(size, 8)), rng)
    if kind == "diagonal":
        return legal(lambda: diagonal_polygon(rng, max(size, 8)), rng)
    if kind == "star":
        return legal(lambda: star_polygon(rng.randint(3, 24), max(size, 200), rng), rng)
    if kind == "rake":
        return legal(lambda: rake(rng, rng.randint(2, 15), length=max(size, 100), slope=rng.uniform(0.2, 0.9),
                                  stagger=rng.choice([0, 12])), rng)
    count = rng.randint(8, 64) if small else rng.randint(64, 256)
    return legal(lambda: curved_polygon(count, max(size, 40 * count), rng), rng)


# Beats

def vertex_field(point):
    return point[0] | (point[1] << 20)


def polygon_beats(points, batch_end=False, count=None, noise=None, last_at=None):
    # noise fills the fields that the block must ignore
    n = len(points)
    count = n if count is None else count
    beats_needed = (n + 1) // 2
    last_at = beats_needed - 1 if last_at is None else last_at
    beats = []
    for k in range(beats_needed):
        first = vertex_field(points[2 * k])
        if 2 * k + 1 < n:
            second = vertex_field(points[2 * k + 1])
        else:
            second = noise.getrandbits(40) if noise else 0
        word = first | (second << 40)
        if k == 0:
            word |= (count & 0x7FF) << 80
        elif noise:
            word |= noise.getrandbits(11) << 80
        if k == last_at:
            word |= 1 << 91
            if batch_end:
                word |= 1 << 92
        elif noise and noise.random() < 0.5:
            word |= 1 << 92
        if noise:
            word |= noise.getrandbits(35) << 93
        beats.append(word)
    return beats


class Case:
    def __init__(self, name, ctrl=DEFAULT_CTRL):
        self.name = name
        self.ctrl = ctrl
        self.beats = []
        self.ready = [1]
        self.polygons = 0
        self.vertices = 0

    def add_words(self, words, gaps=None, first_gap=0):
        for k, word in enumerate(words):
            gap = first_gap if k == 0 else (gaps() if gaps else 0)
            self.beats.append({"gap": gap, "data": "%032x" % word})

    def add(self, points, gap=0, batch_end=False, inner_gaps=None, noise=None, **options):
        self.add_words(polygon_beats(points, batch_end, noise=noise, **options), inner_gaps, gap)
        self.polygons += 1
        self.vertices += len(points)

    def write(self):
        record = {"name": self.name, "ctrl": self.ctrl, "beats": self.beats, "ready": self.ready}
        path = CASES / (self.name + ".stim.json")
        path.write_text(json.dumps(record, indent=0) + "\n")
        print("%-16s %5d beats %4d polygons %6d vertices  ready pattern %d"
              % (self.name, len(self.beats), self.polygons, self.vertices, len(self.ready)))


def ready_pattern(rng, length, busy):
    return [0 if rng.random() < busy else 1 for _ in range(length)]


def random_gap(rng):
    roll = rng.random()
    if roll < 0.6:
        return 0
    if roll < 0.9:
        return rng.randint(1, 8)
    return rng.randint(9, 255)


# Cases

def workload_case():
    rng = random.Random(20260850)
    case = Case("workload")
    target = 4800
    shares = {"manhattan": 0.60, "diagonal": 0.15, "curved": 0.25}
    made = {kind: 0 for kind in shares}
    polygons = []

    # fill each share of the vertex count, then mix the polygons
    for kind, share in shares.items():
        goal = round(target * share)
        while made[kind] < goal:
            left = goal - made[kind]
            if kind == "curved":
                count = min(256, left) if left >= 64 else 64
                points = legal(lambda: curved_polygon(count, rng.randint(60 * count, 200 * count), rng), rng)
            elif kind == "diagonal":
                points = legal(lambda: diagonal_polygon(rng, rng.randint(40, 4000)), rng)
            else:
                roll = rng.random()
                if roll < 0.45:
                    points = legal(lambda: rectangle(rng.randint(8, 2000), rng.randint(8, 2000)), rng)
                elif roll < 0.9:
                    points = legal(lambda: opc_polygon(rng.randint(60, 3000), rng.randint(60, 3000), rng, jogs=4), rng)
                else:
                    points = legal(lambda: manhattan_letter(rng, rng.randint(40, 3000)), rng)
            made[kind] += len(points)
            polygons.append(points)
    rng.shuffle(polygons)
    for index, points in enumerate(polygons):
        case.add(points, batch_end=index == len(polygons) - 1)
    heads = sum(chain_count(p) for p in polygons)
    print("workload mix: %s, %.3f heads a vertex" % (
        ", ".join("%s %.2f" % (k, v / case.vertices) for k, v in made.items()), heads / case.vertices))
    return case


def random_case(seed):
    rng = random.Random(1000 + seed)
    noise = random.Random(2000 + seed)
    case = Case("random_%d" % seed, control_word(512, 200))
    case.ready = ready_pattern(rng, 97, 0.3)
    for _ in range(90):
        points = random_polygon(rng)
        case.add(points, gap=random_gap(rng), batch_end=rng.random() < 0.1,
                 inner_gaps=lambda: random_gap(rng), noise=noise)
    return case


def reflect(points):
    return [(-x, y) for x, y in points]


def shift(points, dx, dy):
    return [(x + dx, y + dy) for x, y in points]


def directed_shapes():
    shapes = {
        "rectangle": [(0, 0), (10, 0), (10, 5), (0, 5)],
        "triangle": [(0, 0), (10, 3), (2, 9)],
        "l_shape": [(0, 0), (10, 0), (10, 5), (5, 5), (5, 10), (0, 10)],
        "octagon": [(4, 0), (12, 0), (16, 4), (16, 12), (12, 16), (4, 16), (0, 12), (0, 4)],
        "diamond": [(10, 0), (20, 10), (10, 20), (0, 10)],
        "split": [(0, 0), (20, 0), (10, 5), (20, 10), (0, 10)],
        "merge": [(0, 0), (20, 0), (20, 10), (0, 10), (10, 5)],
        "split_merge": [(0, 0), (40, 0), (30, 10), (40, 20), (0, 20), (10, 10)],
        "review_split": [(0, 0), (100, 100), (40, 90), (100, 120), (0, 130)],
        "split_diagonal": [(0, 0), (300, 40), (120, 170), (310, 420), (10, 500), (60, 260)],
        "u_right": [(0, 0), (30, 0), (30, 10), (10, 10), (10, 20), (30, 20), (30, 30), (0, 30)],
        "u_left": [(0, 0), (30, 0), (30, 30), (0, 30), (0, 20), (20, 20), (20, 10), (0, 10)],
        "u_up": [(0, 0), (30, 0), (30, 20), (20, 20), (20, 10), (10, 10), (10, 20), (0, 20)],
        "stair": [(0, 0), (30, 0), (30, 10), (20, 10), (20, 20), (10, 20), (10, 30), (0, 30)],
        "vertical_in_chain": [(0, 0), (10, 0), (10, 4), (20, 4), (20, 12), (10, 12), (10, 16), (0, 16)],
        "collinear_side": [(0, 0), (5, 0), (10, 0), (10, 8), (4, 8), (0, 8)],
        "collinear_diagonal": [(0, 0), (5, 5), (10, 10), (0, 10)],
        "shared_extrema": [(0, 10), (10, 0), (20, 10), (30, 0), (40, 10), (20, 30)],
        "same_x_events": [(0, 0), (10, 0), (20, 5), (30, 0), (40, 0), (40, 20), (30, 20), (20, 15), (10, 20), (0, 20)],
        "same_x_split_merge": [(0, 0), (20, 0), (20, 4), (10, 6), (20, 8), (20, 12), (0, 12), (0, 11), (10, 9),
                               (0, 7), (0, 5), (10, 3), (0, 1)],
        "wide_triangle": [(0, 0), (COORD_MAX, 1), (1, COORD_MAX)],
        "wide_split": [(0, 0), (COORD_MAX, 0), (3, 524288), (COORD_MAX, COORD_MAX), (0, COORD_MAX)],
        "thin_wedges": [(0, 0), (COORD_MAX, 2), (524288, 3), (COORD_MAX, 5), (0, 6)],
        "stale_compare": [(0, 0), (10, 10), (20, 0), (40, 0), (40, 8), (12, 9), (40, 12), (40, 20), (0, 20)],
    }

    # a curved notch splits the span between a curved and a straight edge
    arc = []
    for k in range(17):
        angle = math.pi / 2 + math.pi * k / 16
        arc.append((round(400 + 300 * math.cos(angle)), round(400 + 300 * math.sin(angle))))
    notch = []
    for k in range(9):
        angle = math.pi * 1.5 - math.pi * k / 8
        notch.append((round(420 + 75 * math.cos(angle)), round(400 + 150 * math.sin(angle))))
    shapes["curved_split"] = arc + [(700, 100), (700, 230)] + notch + [(700, 570), (700, 700)]
    shapes["curved_merge"] = reflect(shapes["curved_split"])
    return shapes


def comb(teeth, tooth=4, length=60, spine=10):
    points = [(0, 0), (length, 0), (length, tooth)]
    for k in range(1, teeth):
        points += [(spine, (2 * k - 1) * tooth), (spine, 2 * k * tooth),
                   (length, 2 * k * tooth), (length, (2 * k + 1) * tooth)]
    return points + [(0, (2 * teeth - 1) * tooth)]


def bent_comb(teeth, rng, tooth=4, length=60, spine=10):
    # each tooth side bends one unit inward at its own x, so that every table entry advances
    def bend():
        return rng.randint(spine + 1, length - 1)

    points = [(0, 0), (bend(), 1), (length, 0), (length, tooth)]
    for k in range(1, teeth):
        points += [(bend(), (2 * k - 1) * tooth - 1), (spine, (2 * k - 1) * tooth), (spine, 2 * k * tooth),
                   (bend(), 2 * k * tooth + 1), (length, 2 * k * tooth), (length, (2 * k + 1) * tooth)]
    top = (2 * teeth - 1) * tooth
    return points + [(bend(), top - 1), (0, top)]


def late_teeth(tooth=4, spine=100):
    # teeth open to the left. Fifteen start together, a sixteenth fills the table, a gap
    # closes below, and the last tooth then starts above every chain whose relation bit was
    # decided while the sixteenth went in
    tips = [0] * 15 + [20, 40]
    closes = [30] + [60 + 2 * j for j in range(1, len(tips) - 1)]
    top = (2 * len(tips) - 1) * tooth
    points = [(tips[0], 0), (spine, 0), (spine, top), (tips[-1], top), (tips[-1], top - tooth)]
    for j in range(len(tips) - 2, -1, -1):
        points += [(closes[j], (2 * j + 2) * tooth), (closes[j], (2 * j + 1) * tooth),
                   (tips[j], (2 * j + 1) * tooth), (tips[j], 2 * j * tooth)]
    return points[:-1]


def zigzag(points_wanted, step=4, depth=20, width=200):
    points = [(depth * (i % 2), step * i) for i in range(points_wanted - 2)]
    return points + [(width, step * (points_wanted - 3)), (width, -step)]


def check_legal(name, points):
    fault = legality_fault(points)
    if fault:
        raise RuntimeError("%s is not legal: %s" % (name, fault))
    return points


def directed_case():
    rng = random.Random(7)
    case = Case("directed")
    for name, points in directed_shapes().items():
        normal = check_legal(name, place(points, rng) if max(max(p) for p in points) < COORD_MAX // 2 else points)
        for orientation_points in (normal, normal[::-1]):
            for start in (0, len(points) // 2):
                rotated = orientation_points[start:] + orientation_points[:start]
                case.add(rotated, gap=rng.choice([0, 0, 3]))
    for teeth in (3, 8, 12, 15, 16):
        for stagger in (0, 12, 12):
            case.add(legal(lambda: rake(rng, teeth, slope=rng.uniform(0.2, 0.9), stagger=stagger), rng),
                     gap=rng.choice([0, 5]))
    late = check_legal("late_teeth", late_teeth())
    for points in (late, late[::-1]):
        case.add(place(points, rng), gap=rng.choice([0, 5]))
    for teeth in (9, 16):
        case.add(check_legal("bent_comb", place(bent_comb(teeth, rng), rng)), gap=rng.choice([0, 5]))
    case.add(check_legal("comb16", place(comb(16), rng)), batch_end=True)
    return case


def error_case():
    rng = random.Random(11)
    case = Case("errors")
    good = lambda: random_polygon(rng)

    # count below 3 and above 1,024
    case.add(good())
    case.add_words(polygon_beats([(1, 1), (2, 2)], count=2))
    case.add(good())
    case.add_words(polygon_beats([(1, 1)], count=1))
    case.add_words(polygon_beats([(5, 5), (6, 6), (7, 7), (8, 8), (9, 9)], count=0))
    case.add(good())
    case.add_words(polygon_beats(curved_polygon(8, 400, rng), count=1025))
    case.add_words(polygon_beats(curved_polygon(8, 400, rng), count=2047, batch_end=True))
    case.add(good())

    # last too early, then last missing
    ring = legal(lambda: curved_polygon(20, 2000, rng), rng)
    case.add_words(polygon_beats(ring, last_at=4))
    case.add(good())
    ring = legal(lambda: curved_polygon(12, 2000, rng), rng)
    case.add_words(polygon_beats(ring, last_at=-1) + polygon_beats(legal(lambda: rectangle(9, 9), rng)))
    case.add(good())
    ring = legal(lambda: curved_polygon(11, 2000, rng), rng)
    case.add_words(polygon_beats(ring, last_at=-1) + polygon_beats(legal(lambda: rectangle(5, 7), rng), batch_end=True))
    case.add(good())

    # more than 512 heads, then more than 32 active chains
    teeth = check_legal("zigzag", place(zigzag(600), rng))
    assert chain_count(teeth) > 512
    case.add_words(polygon_beats(teeth))
    case.add(good())
    wide = check_legal("comb17", place(comb(17), rng))
    assert max_active_chains(wide) == 34
    case.add(wide)
    case.add(good())
    case.add(good())
    case.add(check_legal("comb16", place(comb(16), rng)))
    case.add(check_legal("comb20", place(comb(20, tooth=3, length=400), rng)), batch_end=True)
    case.add(good())

    # a rejected polygon between two good ones takes no tag
    case.add(good(), gap=5)
    case.add_words(polygon_beats([(1, 1), (2, 2)], count=2))
    case.add(good(), batch_end=True)
    for _ in range(4):
        case.add(good())
    case.add(good(), batch_end=True)
    return case


def batch_end_case():
    rng = random.Random(21)
    case = Case("batch_end", control_word(100, 0))
    for _ in range(120):
        case.add(random_polygon(rng), batch_end=rng.random() < 0.3)
    case.add(legal(lambda: rectangle(3, 3), rng), batch_end=True)
    return case


def batch_timeout_case():
    rng = random.Random(22)
    case = Case("batch_timeout", control_word(512, 100))
    case.ready = ready_pattern(rng, 31, 0.2)
    gaps = [0, 20, 99, 100, 101, 150, 255]
    for index in range(70):
        case.add(random_polygon(rng), gap=rng.choice(gaps), inner_gaps=lambda: rng.choice([0, 0, 0, 150, 255]))
    case.add(legal(lambda: rectangle(3, 3), rng), batch_end=True)
    return case


def batch_limit_case():
    rng = random.Random(23)
    case = Case("batch_limit", control_word(1024, 0))
    sizes = [600, 20, 700, 1024, 12, 513, 400, 300, 900, 100]
    for count in sizes:
        points = legal(lambda: curved_polygon(count, 60 * count, rng), rng)
        case.add(points, gap=rng.choice([0, 2]))
        case.add(random_polygon(rng))
    case.add(legal(lambda: rectangle(3, 3), rng), batch_end=True)
    return case


def batch_heads_case():
    rng = random.Random(24)
    case = Case("batch_heads", control_word(1024, 0))
    for index in range(260):
        case.add(legal(lambda: rectangle(rng.randint(2, 500), rng.randint(2, 500)), rng))
    for index in range(6):
        case.add(legal(lambda: rake(rng, rng.randint(10, 16)), rng), batch_end=index == 5)
    return case


def traffic_case():
    rng = random.Random(31)
    noise = random.Random(32)
    case = Case("traffic")
    case.ready = ready_pattern(rng, 53, 0.25)
    for _ in range(150):
        points = random_polygon(rng) if rng.random() < 0.3 else legal(lambda: opc_polygon(60, 60, rng, 2), rng)
        case.add(points, gap=rng.choice([0, 0, 0, 1, 4, 30]), batch_end=rng.random() < 0.15, noise=noise)
    return case


def limit_probe_case():
    rng = random.Random(41)
    case = Case("limit_probe", control_word(100, 0))
    for index in range(9):
        case.add(legal(lambda: curved_polygon(20, 1500, rng), rng), batch_end=index == 8)
    return case


def flush_probe_case():
    rng = random.Random(42)
    case = Case("flush_probe", control_word(512, 0))
    case.add(legal(lambda: curved_polygon(400, 30000, rng), rng))
    case.add(legal(lambda: rectangle(40, 30), rng))
    case.add(legal(lambda: opc_polygon(200, 150, rng), rng), batch_end=True)
    return case


def clear_probe_case():
    rng = random.Random(43)
    case = Case("clear_probe", control_word(512, 0))
    for index in range(80):
        case.add(legal(lambda: rectangle(rng.randint(2, 40), rng.randint(2, 40)), rng), gap=rng.choice([0, 0, 1, 2, 3]),
                 batch_end=index == 79)
    return case


def main():
    parser = argparse.ArgumentParser(description="Write the testbench stimulus files")
    parser.add_argument("--only", nargs="*", help="case names")
    arguments = parser.parse_args()
    makers = {
        "workload": workload_case,
        "random_1": lambda: random_case(1),
        "random_2": lambda: random_case(2),
        "directed": directed_case,
        "errors": error_case,
        "batch_end": batch_end_case,
        "batch_timeout": batch_timeout_case,
        "batch_limit": batch_limit_case,
        "batch_heads": batch_heads_case,
        "traffic": traffic_case,
        "limit_probe": limit_probe_case,
        "flush_probe": flush_probe_case,
        "clear_probe": clear_probe_case,
    }
    CASES.mkdir(exist_ok=True)
    for name, make in makers.items():
        if arguments.only and name not in arguments.only:
            continue
        make().write()


if __name__ == "__main__":
    main()
