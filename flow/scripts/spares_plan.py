#!/usr/bin/env python3
# ============================================================================
# spares_plan.py
# Spare cell clusters, their mix and their ties
# ============================================================================

import argparse
import bisect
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
COVER_LIMIT = 250.0    # from 200 um: in run 49 one register lay 203 um from room
TILE = 450.0            # standard-cell regions, um
TILE_MIN_CELLS = 200
TILE_REACH = 100.0      # beyond a crowded tile's edge, um
GROUP_REACH = 40.0      # tie group from its cluster's centre, um
WIRE_DISTANCE = 10.0    # um of distance worth one crossing wire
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


def wire_crossings(path, core, row_height):
    """Metal1 and Metal2 signal wires and Via1 cuts of a DEF, as sorted
    x intervals for each row, in um."""
    rows = collections.defaultdict(list)
    units = 1000.0
    inside = False
    route = []

    def add(x0, x1, y0, y1):
        first = int((y0 - core[1]) // row_height)
        last = int((y1 - core[1]) // row_height)
        for row in range(first, last + 1):
            rows[row].append((x0, x1))

    def take(text):
        for part in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
            tokens = part.split()
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            x = y = None
            for raw_x, raw_y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
                x = x if raw_x == "*" else int(raw_x) / units
                y = y if raw_y == "*" else int(raw_y) / units
                points.append((x, y))
            if not points:
                continue
            via = re.search(r"\)\s+(Via1\w*)", part)
            if layer in ("Metal1", "Metal2") or via:
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                add(min(xs) - 0.2, max(xs) + 0.2, min(ys) - 0.2, max(ys) + 0.2)

    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                route.append(line.strip())
                if line.rstrip().endswith(";"):
                    take(" ".join(route))
                    route = []
    if not rows:
        fail(f"no signal wires read from {path}")
    return {row: sorted(spans) for row, spans in rows.items()}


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
    parser.add_argument("--def", dest="definition", required=True, help="start DEF, for its signal wires")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--share", type=float, default=0.01, help="spares per placed standard cell")
    args = parser.parse_args()

    core, site, places = read_places(args.places)
    shares = read_mix(args.mix)
    crossings = wire_crossings(args.definition, core, site[1])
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
    # Each tie and the spares on it go side by side into one free run near
    # the centre, so that the tie nets stay short: spread by the legalizer
    # from one point, trial 40a's tie nets averaged 28 um and moved 177
    # routed neighbours
    free = sorted([y, x0, x1] for y, x0, x1 in segments)
    widths = {master: width for master, _, width in SPARE_TYPES.values()}
    widths[TIE_MASTER] = TIE_WIDTH

    # A spare under a routed wire makes the router move that wire, so a run
    # is chosen by the wires that cross it as well as by its distance
    def crossed(row, x0, x1):
        spans = crossings.get(row, [])
        start = bisect.bisect_left(spans, (x0 - 400.0, x0 - 400.0))
        count = 0
        for low, high in spans[start:]:
            if low >= x1:
                break
            count += high > x0
        return count

    crossing_count = [0]

    # The filler cells of a free run are two-site cells from its left end,
    # with one single-site cell at the right end of an odd run. A group that
    # starts an even number of sites into the run and ends an even number
    # of sites into it leaves the fillers on either side as they were, where
    # an odd end shifts every filler up to the run's end. An odd group
    # therefore starts one site late.
    def allocate(cells, centre_x, centre_y, limit=None):
        length = sum(widths[master] for _, master in cells)
        pad = (round(length / site[0]) % 2) * site[0]
        length += pad
        best = None
        reach = limit if limit is not None else 4 * GROUP_REACH
        for segment in free:
            y, x0, x1 = segment
            if x1 - x0 < length - 1e-6 or abs(y + site[1] / 2 - centre_y) > reach:
                continue
            if x1 < centre_x - reach or x0 > centre_x + reach:
                continue
            row = int(round((y - core[1]) / site[1]))
            steps = int(round((x1 - x0 - length) / site[0]))
            for step in range(0, steps + 1, 2):
                x = x0 + step * site[0]
                gap = distance((x + length / 2, y + site[1] / 2), (centre_x, centre_y))
                if gap > reach:
                    continue
                cost = crossed(row, x, x + length) + gap / WIRE_DISTANCE
                if best is None or cost < best[0]:
                    best = (cost, gap, segment, x)
        if best is None and limit is None:
            fail(f"no free run of {length:.2f} um for a tie group within {reach:g} um")
        if best is None:
            return None, []
        _, gap, segment, x = best
        crossing_count[0] += crossed(int(round((segment[0] - core[1]) / site[1])), x, x + length)
        start = x
        x += pad
        places = []
        for name, master in cells:
            places.append((name, master, x, segment[0]))
            x += widths[master]

        # The run is split around the taken sites
        y, x0, x1 = segment
        free.remove(segment)
        if start - x0 > 1e-6:
            free.append([y, x0, start])
        if x1 - (start + length) > 1e-6:
            free.append([y, start + length, x1])
        return gap, places

    totals = collections.Counter()
    ties = 0
    worst = 0.0
    farthest_group = 0.0
    for index, (kind, centre_x, centre_y) in enumerate(centres, 1):
        cluster = f"spare_c{index:02d}"
        spares = []
        for spare_kind, number in mixes[kind].items():
            master, inputs, _ = SPARE_TYPES[spare_kind]
            short = master.replace("sg13g2_", "")
            for count in range(1, number + 1):
                spares.append((f"{cluster}_{short}_{count}", master, inputs))
                totals[master] += 1

        # Each spare's inputs share one tie, up to the fanout limit
        groups = []
        for spare in sorted(spares, key=lambda item: len(item[2]), reverse=True):
            for group in groups:
                if sum(len(item[2]) for item in group) + len(spare[2]) <= TIE_FANOUT:
                    group.append(spare)
                    break
            else:
                groups.append([spare])
        for number, group in enumerate(groups, 1):
            tie = f"{cluster}_tie_{number}"
            cells = [(name, master) for name, master, _ in group]
            cells.insert(len(cells) // 2 + 1 if len(cells) > 1 else 1, (tie, TIE_MASTER))
            gap, places = allocate(cells, centre_x, centre_y, GROUP_REACH)
            if not places:
                # No run near enough holds the whole group: the tie goes
                # beside its largest spare, the others into a run of their own
                gap, places = allocate(cells[:1] + [(tie, TIE_MASTER)], centre_x, centre_y)
                rest = [cell for cell in cells[1:] if cell[0] != tie]
                if rest:
                    other, more = allocate(rest, centre_x, centre_y)
                    gap = max(gap, other)
                    places += more
            farthest_group = max(farthest_group, gap)
            for name, master, x, y in places:
                lines.append(f"spare_cell {name} {master} {x:.3f} {y:.3f}")
            pins = [f"{name}/{pin}" for name, _, inputs in group for pin in inputs]
            lines.append(f"spare_tie {tie} {tie}_net {{{' '.join(pins)}}}")
        ties += len(groups)
        report.append(f"{cluster}  {kind:8s} centre ({centre_x:7.1f}, {centre_y:7.1f}) um  "
                      f"{sum(mixes[kind].values()):3d} spares  {len(groups)} ties")
    for _, x, y in control:
        worst = max(worst, min(distance((x, y), (cx, cy)) for _, cx, cy in centres))
    report += ["", "Spares by type"]
    report += [f"  {master:20s} {totals[master]:4d}" for master, _, _ in SPARE_TYPES.values()]
    report += [f"  {'total':20s} {sum(totals.values()):4d}", f"  {TIE_MASTER:20s} {ties:4d}",
               "", f"Farthest control register from a cluster centre: {worst:.0f} um",
               f"Farthest tie group from its cluster centre: {farthest_group:.0f} um",
               f"Signal wire crossings over the spares' sites: {crossing_count[0]}"]
    print(f"FIGURE spares plan: {len(centres)} clusters, {sum(totals.values())} spares, {ties} ties, "
          f"farthest control register {worst:.0f} um")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
