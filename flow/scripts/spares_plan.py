#!/usr/bin/env python3
# ============================================================================
# spares_plan.py
# Spare cell clusters, their mix and their ties
# ============================================================================

import argparse
import collections
import math
import re
import sys

CONTROL_PREFIXES = ("u_core.u_cfg_regs.", "u_core.u_sensor_if.", "u_core.u_framer.",
                    "u_core.u_window_control.", "u_core.u_gap_pattern.")

# Spare types in the order of spare_mix.py's families, with their input pins
SPARE_TYPES = collections.OrderedDict([
    ("flip-flop",     ("sg13g2_sdfrbpq_1", ["D", "SCD", "SCE", "CLK", "RESET_B"], 16.80)),
    ("NAND",          ("sg13g2_nand2_1",   ["A", "B"],                            1.92)),
    ("NOR",           ("sg13g2_nor2_1",    ["A", "B"],                            1.92)),
    ("inverter",      ("sg13g2_inv_1",     ["A"],                                 1.44)),
    ("buffer",        ("sg13g2_buf_1",     ["A"],                                 1.92)),
    ("AND-OR-invert", ("sg13g2_a21oi_1",   ["A1", "A2", "B1"],                    2.40)),
    ("OR-AND-invert", ("sg13g2_o21ai_1",   ["A1", "A2", "B1"],                    2.40)),
    ("multiplexer",   ("sg13g2_mux2_1",    ["A0", "A1", "S"],                     4.80)),
    ("XOR",           ("sg13g2_xor2_1",    ["A", "B"],                            3.84)),
])
TIE_MASTER = "sg13g2_tielo"
TIE_WIDTH = 1.92
TIE_FANOUT = 8

STEP = 20.0             # candidate centres, um
WINDOW = 80.0           # free area around a centre, um
COVER_RADIUS = 150.0    # control register to its cluster's centre, um
COVER_LIMIT = 200.0
TILE = 450.0            # standard-cell regions, um
TILE_MIN_CELLS = 200
TILE_REACH = 100.0      # beyond a crowded tile's edge, um
CONTROL_SIZE_RATIO = 1.6
PROBE_SIZE = {"control": 20, "general": 14}   # room that a centre must have


def fail(message):
    sys.exit(f"FAIL spares_plan: {message}")


def read_places(path):
    places = {"free": [], "cell": [], "register": [], "macro": []}
    core = site = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "core":
                core = tuple(map(float, fields[1:5]))
            elif fields[0] == "site":
                site = tuple(map(float, fields[1:3]))
            elif fields[0] == "free":
                places["free"].append(tuple(map(float, fields[1:5])))
            elif fields[0] in ("cell", "register"):
                places[fields[0]].append((fields[1], fields[2], *map(float, fields[3:7])))
            elif fields[0] == "macro":
                places["macro"].append((fields[1], *map(float, fields[2:6])))
            else:
                fail(f"unread line in {path}: {line.strip()}")
    if core is None or site is None:
        fail(f"{path} has no core or site line")
    return core, site, places


def read_mix(path):
    shares = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(\S+(?: \S+)?)\s+(\d+)\s+([\d.]+)%\s+sg13g2_", line)
            if match and match.group(1) in SPARE_TYPES:
                shares[match.group(1)] = float(match.group(3)) / 100.0
    if set(shares) != set(SPARE_TYPES):
        fail(f"{path} gives shares for {sorted(shares)}, not for every spare type")
    return shares


def free_segments(free_boxes):
    """Runs of touching filler cells in each row, as (y, x0, x1)."""
    rows = collections.defaultdict(list)
    for x0, y0, x1, _ in free_boxes:
        rows[round(y0, 3)].append((x0, x1))
    segments = []
    for y, spans in rows.items():
        spans.sort()
        start, end = spans[0]
        for x0, x1 in spans[1:]:
            if x0 <= end + 1e-3:
                end = max(end, x1)
            else:
                segments.append((y, start, end))
                start, end = x0, x1
        segments.append((y, start, end))
    return segments


def cluster_mix(size, shares):
    counts = collections.OrderedDict((name, 1) for name in SPARE_TYPES)
    while sum(counts.values()) < size:
        name = max(SPARE_TYPES, key=lambda kind: (shares[kind] * size - counts[kind], shares[kind]))
        counts[name] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--places", required=True)
    parser.add_argument("--mix", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--share", type=float, default=0.01, help="spares per placed standard cell")
    args = parser.parse_args()

    core, site, places = read_places(args.places)
    shares = read_mix(args.mix)
    segments = free_segments(places["free"])
    standard_cells = len(places["cell"]) + len(places["register"])
    control = [(name, (x0 + x1) / 2, (y0 + y1) / 2) for name, _, x0, y0, x1, y1 in places["register"]
               if name.startswith(CONTROL_PREFIXES)]
    if not control:
        fail("no control register found")

    # Keep-outs: macros and pads with 10 um, the monitor with its 40 um halo
    keepouts = []
    for name, x0, y0, x1, y1 in places["macro"]:
        margin = 50.0 if "monitor" in name else 10.0
        keepouts.append((x0 - margin, y0 - margin, x1 + margin, y1 + margin))

    def overlaps(box, other):
        return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]

    # Candidate centres with their free row length in the window
    candidates = []
    half = WINDOW / 2
    by_row = collections.defaultdict(list)
    for y, x0, x1 in segments:
        by_row[int(y // STEP)].append((y, x0, x1))
    y = core[1] + half
    while y <= core[3] - half:
        x = core[0] + half
        while x <= core[2] - half:
            window = (x - half, y - half, x + half, y + half)
            if not any(overlaps(window, box) for box in keepouts):
                length = 0.0
                long_runs = 0
                for key in range(int((y - half) // STEP) - 1, int((y + half) // STEP) + 2):
                    for row_y, x0, x1 in by_row.get(key, ()):
                        if window[1] <= row_y < window[3] - site[1] + 1e-3:
                            run = min(x1, window[2]) - max(x0, window[0])
                            if run > 0:
                                length += run
                                long_runs += run >= SPARE_TYPES["flip-flop"][2]
                candidates.append((x, y, length, long_runs))
            x += STEP
        y += STEP

    # Sizes follow from the cluster count, so they are fixed below; a
    # candidate must hold a control cluster's row length twice over
    def cluster_length(mix):
        inputs = sum(number * len(SPARE_TYPES[kind][1]) for kind, number in mix.items())
        return sum(number * SPARE_TYPES[kind][2] for kind, number in mix.items()) + \
            (math.ceil(inputs / TIE_FANOUT) + 2) * TIE_WIDTH

    def feasible(candidate, mix):
        return candidate[2] >= 2 * cluster_length(mix) and candidate[3] >= mix["flip-flop"] + 1

    def distance(a, b):
        return math.hypot(a[0] - b[0], a[1] - b[1])

    # Control clusters: greedy cover of the control registers
    usable = [c for c in candidates if feasible(c, cluster_mix(PROBE_SIZE["control"], shares))]
    usable_general = [c for c in candidates if feasible(c, cluster_mix(PROBE_SIZE["general"], shares))]
    if not usable:
        fail("no candidate centre holds a cluster")
    # Registers in rows too full for a cluster within the radius are
    # covered from up to COVER_LIMIT
    centres = []
    uncovered = list(control)
    radius = COVER_RADIUS
    while uncovered:
        best = max(usable, key=lambda c: (sum(distance(c, (r[1], r[2])) <= radius for r in uncovered),
                                          c[2], -c[0], -c[1]))
        covered = [r for r in uncovered if distance(best, (r[1], r[2])) <= radius]
        if not covered and radius < COVER_LIMIT:
            radius = COVER_LIMIT
            continue
        if not covered:
            fail(f"{len(uncovered)} control registers have no candidate within {radius:g} um")
        centres.append(("control", best[0], best[1]))
        uncovered = [r for r in uncovered if r not in covered]

    # General clusters: one in every region tile with standard cells and none yet
    columns = math.ceil((core[2] - core[0]) / TILE)
    rows = math.ceil((core[3] - core[1]) / TILE)
    tile_width = (core[2] - core[0]) / columns
    tile_height = (core[3] - core[1]) / rows
    tiles = collections.defaultdict(list)
    for _, _, x0, y0, x1, y1 in places["cell"] + places["register"]:
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        tiles[(min(int((x - core[0]) / tile_width), columns - 1),
               min(int((y - core[1]) / tile_height), rows - 1))].append((x, y))

    def tile_of(x, y):
        return (min(int((x - core[0]) / tile_width), columns - 1), min(int((y - core[1]) / tile_height), rows - 1))

    for key in sorted(tiles):
        cells = tiles[key]
        if len(cells) < TILE_MIN_CELLS or any(tile_of(x, y) == key for _, x, y in centres):
            continue
        mean = (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
        # A crowded tile takes its cluster from a centre just outside it
        left = core[0] + key[0] * tile_width - TILE_REACH
        bottom = core[1] + key[1] * tile_height - TILE_REACH
        inside = [c for c in usable_general if left <= c[0] <= left + tile_width + 2 * TILE_REACH and
                  bottom <= c[1] <= bottom + tile_height + 2 * TILE_REACH]
        if not inside:
            fail(f"region tile {key} with {len(cells)} cells has no candidate centre")
        best = min(inside, key=lambda c: (distance(c, mean), -c[2]))
        centres.append(("general", best[0], best[1]))

    # Sizes: about the share of the standard cells, control clusters larger
    control_count = sum(kind == "control" for kind, _, _ in centres)
    general_count = len(centres) - control_count
    target = round(args.share * standard_cells)
    general_size = max(len(SPARE_TYPES), round(target / (CONTROL_SIZE_RATIO * control_count + general_count)))
    control_size = max(len(SPARE_TYPES), round(CONTROL_SIZE_RATIO * general_size))
    mixes = {"control": cluster_mix(control_size, shares), "general": cluster_mix(general_size, shares)}
    for kind, centre_x, centre_y in centres:
        if not any(c[0] == centre_x and c[1] == centre_y and feasible(c, mixes[kind]) for c in candidates):
            fail(f"the {kind} cluster at ({centre_x:.0f}, {centre_y:.0f}) has too little room for {sum(mixes[kind].values())} spares ({control_count} control and {general_count} general clusters)")

    # Tcl of the plan and its report
    lines = [f"# Spare cells, written by flow/scripts/spares_plan.py from {args.places}"]
    report = [f"Standard cells placed      {standard_cells}",
              f"Spare target               {target} ({100 * args.share:g} %)",
              f"Control registers          {len(control)}",
              f"Clusters                   {len(centres)} ({control_count} control of {control_size}, "
              f"{general_count} general of {general_size})", ""]
    totals = collections.Counter()
    ties = 0
    worst = 0.0
    for index, (kind, centre_x, centre_y) in enumerate(centres, 1):
        cluster = f"spare_c{index:02d}"
        pins = []
        for spare_kind, number in mixes[kind].items():
            master, inputs, _ = SPARE_TYPES[spare_kind]
            short = master.replace("sg13g2_", "")
            for count in range(1, number + 1):
                name = f"{cluster}_{short}_{count}"
                lines.append(f"spare_cell {name} {master} {centre_x:.2f} {centre_y:.2f}")
                pins.append([f"{name}/{pin}" for pin in inputs])
                totals[master] += 1

        # Each spare's inputs share one tie, up to the fanout limit
        groups = []
        for cell_pins in sorted(pins, key=len, reverse=True):
            for group in groups:
                if len(group) + len(cell_pins) <= TIE_FANOUT:
                    group += cell_pins
                    break
            else:
                groups.append(list(cell_pins))
        for number, group in enumerate(groups, 1):
            tie = f"{cluster}_tie_{number}"
            lines.append(f"spare_cell {tie} {TIE_MASTER} {centre_x:.2f} {centre_y:.2f}")
            lines.append(f"spare_tie {tie} {tie}_net {{{' '.join(group)}}}")
        ties += len(groups)
        report.append(f"{cluster}  {kind:8s} centre ({centre_x:7.1f}, {centre_y:7.1f}) um  "
                      f"{sum(mixes[kind].values()):3d} spares  {len(groups)} ties")
    for _, x, y in control:
        worst = max(worst, min(distance((x, y), (cx, cy)) for _, cx, cy in centres))
    report += ["", "Spares by type"]
    report += [f"  {master:20s} {totals[master]:4d}" for master, _, _ in SPARE_TYPES.values()]
    report += [f"  {'total':20s} {sum(totals.values()):4d}", f"  {TIE_MASTER:20s} {ties:4d}",
               "", f"Farthest control register from a cluster centre: {worst:.0f} um"]
    print(f"FIGURE spares plan: {len(centres)} clusters, {sum(totals.values())} spares, {ties} ties, "
          f"farthest control register {worst:.0f} um")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
