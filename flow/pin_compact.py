#!/usr/bin/env python3
# Pin table of the compact outline from release 1.0's pin table
#
# Every signal pin keeps its edge, layer, shape and its order along the edge; only its place
# along the edge moves. Each group of pins is mapped linearly from its span on release 1.0's die
# into its span on the compact die, and then put on the M4 or M5 track nearest to the mapped
# place, one track above the pin before it at least, so that the order along the edge holds;
# pins pushed past the span's end are pulled back, each one track below the pin after it.
# Spans on the compact die:
#   clk_core, rst_core_n   the same offsets from the middle of the west edge as in release 1.0
#   vtx_*                  from the sort buffer cluster's halo, plus release 1.0's clearance,
#                          to the north end less release 1.0's clearance
#   trap_*                 the east edge, with release 1.0's clearances at both ends
#   ahb_*, clk_fabric      the north edge, with release 1.0's clearances at both ends
#   scan_*, test_mode      the gap between the two clusters less the halos, with release 1.0's
#                          clearances to its ends

import argparse
import re
import sys
from pathlib import Path

# Pin tracks of M4 (y) and M5 (x) in the kit: offset and pitch in um
TRACK_OFFSET = 0.012
TRACK_PITCH = 0.096
# SRAM outline, as the floorplan places it
SRAM_WIDTH = 16.72
SRAM_HEIGHT = 42.0


def fail(text):
    sys.exit(f"pin_compact: FAIL  {text}")


def read_settings(path):
    # Follow a settings file that sources another, taking the later value of each name
    values = {}
    for line in Path(path).read_text().splitlines():
        source = re.match(r"^source (\S+)\s*$", line)
        if source:
            values.update(read_settings(source.group(1)))
        match = re.match(r"^set (\w+) ([0-9.]+)\s*$", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    for name in ("core_margin", "sram_halo", "sram_channel", "cluster_gap", "sram_row_gap"):
        if name not in values:
            fail(f"no '{name}' in {path}")
    return values


def read_table(path):
    rows = []
    die = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^# Die (\S+) x (\S+) um", line)
        if match:
            die = (float(match.group(1)), float(match.group(2)))
            continue
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"unreadable row of {path}: {line}")
        name, layer = fields[:2]
        try:
            x, y, width, height = (float(value) for value in fields[2:])
        except ValueError:
            fail(f"a figure of {name} in {path} is no number")
        rows.append({"name": name, "layer": layer, "x": x, "y": y, "width": width, "height": height})
    if die is None:
        fail(f"no die size in {path}")
    return die, rows


def layout(settings, core_width, core_height):
    # Clusters as the floorplan places them: the sort buffer at the west core edge, the chain
    # store one gap east of it, both flush with the south core edge
    margin = settings["core_margin"]
    halo = settings["sram_halo"]
    cluster_width = 2 * SRAM_WIDTH + settings["sram_channel"]
    cluster_height = 2 * SRAM_HEIGHT + settings["sram_row_gap"]
    sort_east = margin + cluster_width
    chain_west = sort_east + settings["cluster_gap"]
    return {
        "die": (core_width + 2 * margin, core_height + 2 * margin),
        "sort_top_halo": margin + cluster_height + halo,
        "gap": (sort_east + halo, chain_west - halo),
    }


def edge(row, die):
    width, height = die
    if row["x"] < 0.1:
        return "west"
    if row["x"] > width - 0.1:
        return "east"
    if row["y"] > height - 0.1:
        return "north"
    if row["y"] < 0.1:
        return "south"
    fail(f"{row['name']} lies on no edge of the {width} x {height} um die")


def track(value):
    return round((value - TRACK_OFFSET) / TRACK_PITCH)


def place(value):
    return TRACK_OFFSET + value * TRACK_PITCH


def map_group(rows, axis, old_span, new_span):
    # Map linearly, take the nearest track, then push each pin one track past the one before it
    old_low, old_high = old_span
    new_low, new_high = new_span
    ordered = sorted(rows, key=lambda row: row[axis])
    if len({row[axis] for row in ordered}) != len(ordered):
        fail("two pins of one group share a place")
    scale = (new_high - new_low) / (old_high - old_low) if old_high > old_low else 1.0
    floor = track(new_low)
    if place(floor) < new_low - 1e-6:
        floor += 1
    tracks = []
    for row in ordered:
        wanted = max(floor, track(new_low + (row[axis] - old_low) * scale))
        if tracks and wanted <= tracks[-1]:
            wanted = tracks[-1] + 1
        tracks.append(wanted)
    # Then pull the pins back below the span's end, each one track under the pin after it
    ceiling = track(new_high)
    if place(ceiling) > new_high + 1e-6:
        ceiling -= 1
    for index in range(len(tracks) - 1, -1, -1):
        tracks[index] = min(tracks[index], ceiling)
        ceiling = tracks[index] - 1
    if place(tracks[0]) < new_low - 1e-6:
        fail(f"the group from {ordered[0]['name']} does not fit between {new_low:.3f} and {new_high:.3f} um")
    for row, value in zip(ordered, tracks):
        row[axis] = round(place(value), 4)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="release 1.0's pin table")
    parser.add_argument("--old-settings", required=True, help="flow settings of release 1.0's layout")
    parser.add_argument("--settings", required=True, help="flow settings of the compact layout")
    parser.add_argument("--core", required=True, nargs=2, type=float, help="core width and height in um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--spans", required=True, help="table of each group's span, for the abstract check")
    args = parser.parse_args()

    old_die, rows = read_table(args.table)
    settings = read_settings(args.settings)
    new = layout(settings, *args.core)
    old_settings = read_settings(args.old_settings)
    old_margin = old_settings["core_margin"]
    old_layout = layout(old_settings, old_die[0] - 2 * old_margin, old_die[1] - 2 * old_margin)
    new_die = new["die"]

    groups = {}
    for row in rows:
        side = edge(row, old_die)
        name = row["name"]
        if side == "west" and name in ("clk_core", "rst_core_n"):
            group = "west_clock"
        elif side == "west" and name.startswith("vtx_"):
            group = "west_vertex"
        elif side == "east" and name.startswith("trap_"):
            group = "east"
        elif side == "north" and (name.startswith("ahb_") or name == "clk_fabric"):
            group = "north"
        elif side == "south" and (name.startswith("scan_") or name == "test_mode"):
            group = "south"
        else:
            fail(f"{name} on the {side} edge belongs to no group")
        row["edge"] = side
        groups.setdefault(group, []).append(row)

    def span(group, axis):
        values = [row[axis] for row in groups[group]]
        return min(values), max(values)

    # Clock and reset keep their offsets from the middle of the west edge
    shift = track(new_die[1] / 2) - track(old_die[1] / 2)
    for row in groups["west_clock"]:
        row["y"] = round(place(track(row["y"]) + shift), 4)
        offset = row["y"] - new_die[1] / 2
        if abs(offset) + row["height"] / 2 > 2.0:
            fail(f"{row['name']} lands {offset:.3f} um from the middle of the west edge, outside 2 um")

    low, high = span("west_vertex", "y")
    map_group(groups["west_vertex"], "y", (low, high),
              (new["sort_top_halo"] + (low - old_layout["sort_top_halo"]), new_die[1] - (old_die[1] - high)))
    low, high = span("east", "y")
    map_group(groups["east"], "y", (low, high), (low, new_die[1] - (old_die[1] - high)))
    low, high = span("north", "x")
    map_group(groups["north"], "x", (low, high), (low, new_die[0] - (old_die[0] - high)))
    low, high = span("south", "x")
    map_group(groups["south"], "x", (low, high),
              (new["gap"][0] + (low - old_layout["gap"][0]), new["gap"][1] - (old_layout["gap"][1] - high)))
    if min(row["x"] for row in groups["south"]) < new["gap"][0] or max(row["x"] for row in groups["south"]) > new["gap"][1]:
        fail("the scan pins do not fit in the gap between the clusters")

    # Put the pins that lie on an edge on that edge of the new die
    for row in rows:
        if row["edge"] == "east":
            row["x"] = round(new_die[0] - (old_die[0] - row["x"]), 4)
        elif row["edge"] == "north":
            row["y"] = round(new_die[1] - (old_die[1] - row["y"]), 4)

    lines = [
        "# Pins of mcd on the compact outline: port, layer, centre x and y, width and height in um",
        f"# Generated by flow/pin_compact.py (make pin-table-compact) from {args.table}, {args.old_settings} and {args.settings}; do not edit",
        f"# Die {new_die[0]:.2f} x {new_die[1]:.2f} um",
    ]
    for row in rows:
        lines.append("\t".join([row["name"], row["layer"], f"{row['x']:.4f}", f"{row['y']:.4f}",
                                f"{row['width']:.4f}", f"{row['height']:.4f}"]))
    Path(args.out).write_text("\n".join(lines) + "\n")

    # Spans of the groups on the compact die, as the checks hold them: pattern, edge, low and
    # high end along the edge in um
    middle = new_die[1] / 2
    spans = [
        ("clk_core", "west", middle - 2.0, middle + 2.0),
        ("rst_core_n", "west", middle - 2.0, middle + 2.0),
        ("vtx_*", "west", new["sort_top_halo"], new_die[1]),
        ("trap_*", "east", 0.0, new_die[1]),
        ("ahb_*", "north", 0.0, new_die[0]),
        ("clk_fabric", "north", 0.0, new_die[0]),
        ("scan_*", "south", new["gap"][0], new["gap"][1]),
        ("test_mode", "south", new["gap"][0], new["gap"][1]),
    ]
    span_lines = [
        "# Spans of the signal pins on the compact outline: port pattern, edge, low and high end along the edge in um",
        f"# Generated by flow/pin_compact.py (make pin-table-compact) from {args.settings}; do not edit",
        f"# Die {new_die[0]:.2f} x {new_die[1]:.2f} um",
    ]
    for pattern, side, low, high in spans:
        span_lines.append(f"{pattern}\t{side}\t{low:.4f}\t{high:.4f}")
    Path(args.spans).write_text("\n".join(span_lines) + "\n")
    print(f"pin_compact: wrote {args.out}, {len(rows)} pins on a die of {new_die[0]:.2f} x {new_die[1]:.2f} um")


if __name__ == "__main__":
    main()
