#!/usr/bin/env python3
"""Spare cluster grid."""

import argparse
import heapq
import json
import math

import design_data as data

ROW_Y = 0.27
SAMPLE = 1.0


class Area:
    """Core less its obstacles, with the part where spares may stand."""

    def __init__(self, core, obstacles, no_spares):
        self.core = core
        self.obstacles = obstacles
        self.no_spares = obstacles + no_spares

    def free(self, x, y):
        return inside(self.core, x, y) and not any(inside(box, x, y) for box in self.obstacles)

    def allowed(self, x, y, margin):
        x0, y0, x1, y1 = self.core
        if not (x0 + margin <= x <= x1 - margin and y0 + margin <= y <= y1 - margin):
            return False
        return not any(inside(grow(box, margin), x, y) for box in self.no_spares)

    def samples(self, box=None, step=SAMPLE):
        """Points on a grid over the free area, and along every edge of it, where the worst distances lie."""
        x0, y0, x1, y1 = box or self.core
        points = []
        y = y0 + step / 2
        while y < y1:
            x = x0 + step / 2
            while x < x1:
                if self.free(x, y):
                    points.append((x, y))
                x += step
            y += step
        edge = 0.01
        for ex0, ey0, ex1, ey1 in [self.core] + self.obstacles:
            inward = 1 if (ex0, ey0, ex1, ey1) == tuple(self.core) else -1
            lines = [((ex0 + inward * edge, ey0), (ex0 + inward * edge, ey1)), ((ex1 - inward * edge, ey0), (ex1 - inward * edge, ey1)),
                     ((ex0, ey0 + inward * edge), (ex1, ey0 + inward * edge)), ((ex0, ey1 - inward * edge), (ex1, ey1 - inward * edge))]
            for (ax, ay), (bx, by) in lines:
                count = int(max(abs(bx - ax), abs(by - ay)) / (step / 2)) + 1
                for k in range(count + 1):
                    x = ax + (bx - ax) * k / count
                    y = ay + (by - ay) * k / count
                    if x0 <= x <= x1 and y0 <= y <= y1 and self.free(x, y):
                        points.append((x, y))
        return points


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def lattice(box, reach, x_offset, y_offset):
    """Staggered points: rows one reach apart, points two reaches apart, odd rows shifted by one."""
    x0, y0, x1, y1 = box
    points = []
    row = 0
    y = y0 + y_offset
    while y < y1 + reach:
        shift = reach if row % 2 else 0.0
        x = x0 + x_offset + shift - 2 * reach
        while x < x1 + reach:
            points.append((x, y))
            x += 2 * reach
        y += reach
        row += 1
    return points


def snap(area, point, margin):
    """Move a point to the nearest place where a cluster may stand, just past the obstacles' edges."""
    if area.allowed(*point, margin):
        return point
    step = 0.05
    frontier = [point]
    found = []
    for depth in range(4):
        following = []
        for x, y in frontier:
            for box in area.no_spares + [None]:
                if box is None:
                    x0, y0, x1, y1 = area.core
                    candidates = [(min(max(x, x0 + margin + step), x1 - margin - step),
                                   min(max(y, y0 + margin + step), y1 - margin - step))]
                else:
                    x0, y0, x1, y1 = grow(box, margin)
                    if not inside((x0, y0, x1, y1), x, y):
                        continue
                    candidates = [(x0 - step, y), (x1 + step, y), (x, y0 - step), (x, y1 + step)]
                for candidate in candidates:
                    if area.allowed(*candidate, margin):
                        found.append(candidate)
                    else:
                        following.append(candidate)
        if found:
            break
        frontier = following
    if not found:
        raise SystemExit(f"spares: no place for a cluster near ({point[0]:.1f}, {point[1]:.1f})")
    return min(found, key=lambda c: abs(c[0] - point[0]) + abs(c[1] - point[1]))


def uncovered(samples, points, reach):
    """Samples farther than the reach from every point, found through buckets of one reach."""
    buckets = {}
    for x, y in points:
        buckets.setdefault((int(x // reach), int(y // reach)), []).append((x, y))
    holes = []
    for x, y in samples:
        bx, by = int(x // reach), int(y // reach)
        near = False
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for px, py in buckets.get((bx + dx, by + dy), ()):
                    if abs(x - px) + abs(y - py) <= reach:
                        near = True
                        break
                if near:
                    break
            if near:
                break
        if not near:
            holes.append((x, y))
    return holes


class Index:
    """Points in square buckets, for searches within a distance."""

    def __init__(self, points, size=10.0):
        self.size = size
        self.buckets = {}
        for x, y in points:
            self.buckets.setdefault((int(x // size), int(y // size)), []).append((x, y))

    def near(self, point, distance):
        reach = int(distance // self.size) + 1
        bx, by = int(point[0] // self.size), int(point[1] // self.size)
        for dx in range(-reach, reach + 1):
            for dy in range(-reach, reach + 1):
                yield from self.buckets.get((bx + dx, by + dy), ())


def worst_distance(samples, points):
    index = Index(points)
    worst = 0.0
    for sample in samples:
        distance = 8.0
        while True:
            found = [abs(sample[0] - x) + abs(sample[1] - y) for x, y in index.near(sample, distance)]
            found = [d for d in found if d <= distance]
            if found:
                worst = max(worst, min(found))
                break
            distance *= 2
    return worst


def region_points(box, samples, reach):
    """Fewest points of a staggered grid over a box, with rows along either side, odd rows shifted half a pitch."""
    found = [region_rows(box, samples, reach, across) for across in (False, True)]
    return min(found, key=lambda result: len(result[0]))


def region_rows(box, samples, reach, across):
    x0, y0, x1, y1 = box
    if across:
        x0, y0, x1, y1 = y0, x0, y1, x1
        samples = [(y, x) for x, y in samples]
    width = x1 - x0
    height = y1 - y0
    best = None
    for rows, edge in [(count, edge) for count in range(1, int(height // reach) + 4) for edge in (False, True)]:
        if edge and rows < 2:
            continue

        def layout(pitch):
            points = []
            for row in range(rows):
                y = y0 + (row * height / (rows - 1) if edge else (row + 0.5) * height / rows)
                x = x0 + (0.0 if row % 2 else pitch / 2)
                while x < x1 + pitch / 2:
                    points.append((min(x, x1), y))
                    x += pitch
            return points
        low, high = 0.5, 2 * reach
        if uncovered(samples, layout(low), reach):
            continue
        for _ in range(30):
            middle = (low + high) / 2
            if uncovered(samples, layout(middle), reach):
                high = middle
            else:
                low = middle
        points = layout(low)
        if best is None or len(points) < len(best[0]):
            best = (points, rows, low)
    points, rows, pitch = best
    if across:
        points = [(y, x) for x, y in points]
    return points, rows, pitch


def fill(area, points, demands, margin):
    """Add a point at each sample that no point reaches yet."""
    for samples, reach in demands:
        holes = uncovered(samples, points, reach)
        while holes:
            point = snap(area, holes[0], margin)
            if abs(point[0] - holes[0][0]) + abs(point[1] - holes[0][1]) > reach:
                raise SystemExit(f"spares: no cluster can stand within reach of ({holes[0][0]:.1f}, {holes[0][1]:.1f})")
            points.append(point)
            holes = uncovered(holes, points, reach)
    return points


def pick(points, demands):
    """Greedy cover: the point that reaches most unreached samples, until all are reached."""
    indexes = [Index(samples) for samples, reach in demands]
    reached = []
    for point in points:
        mine = set()
        for group, (samples, reach) in enumerate(demands):
            for sample in indexes[group].near(point, reach):
                if abs(sample[0] - point[0]) + abs(sample[1] - point[1]) <= reach:
                    mine.add((group, sample))
        reached.append(mine)
    open_keys = set().union(*reached)
    heap = [(-len(mine), number) for number, mine in enumerate(reached)]
    heapq.heapify(heap)
    chosen = []
    while open_keys and heap:
        gain, number = heapq.heappop(heap)
        fresh = len(reached[number] & open_keys)
        if fresh == 0:
            continue
        if heap and fresh < -heap[0][0]:
            heapq.heappush(heap, (-fresh, number))
            continue
        chosen.append(points[number])
        open_keys -= reached[number]
    return chosen


def prune(points, demands):
    """Drop points, latest first, while every sample keeps a point within its reach."""
    reached = []
    counts = {}
    indexes = [Index(samples) for samples, reach in demands]
    for point in points:
        mine = []
        for group, (samples, reach) in enumerate(demands):
            for sample in indexes[group].near(point, reach):
                if abs(sample[0] - point[0]) + abs(sample[1] - point[1]) <= reach:
                    mine.append((group, sample))
        reached.append(mine)
        for key in mine:
            counts[key] = counts.get(key, 0) + 1
    kept = list(range(len(points)))
    for number in sorted(kept, key=lambda n: len(reached[n])):
        if all(counts[key] > 1 for key in reached[number]):
            for key in reached[number]:
                counts[key] -= 1
            kept.remove(number)
    return [points[n] for n in kept]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    settings = data.read_settings(args.level)
    with open(args.floorplan) as handle:
        plan = json.load(handle)
    core = plan["core_area"]
    halo = plan.get("macro_halo", 0.0)
    reach = data.number(settings, "spare_reach") - data.number(settings, "spare_margin")
    margin = data.number(settings, "spare_edge_margin")

    # Obstacles: the lane row and the SRAMs with their halos, and the empty east side
    obstacles = []
    no_spares = []
    if "lane_row" in plan:
        x0, y0, x1, y1 = plan["lane_row"]
        obstacles.append((x0 - halo, y0 - halo, x1 + halo, y1 + halo))
    if plan.get("sram_places"):
        sram_width, sram_height = data.Lef([settings["sram_lef"]]).sizes[settings["sram_master"]]
    for role, column, x, y, orient in plan.get("sram_places", []):
        obstacles.append((x - halo, y - halo, x + sram_width + halo, y + sram_height + halo))
    for box in plan.get("keepouts", []):
        obstacles.append(tuple(box))
    if "spare_bottom_rows" in settings:
        rows = int(data.number(settings, "spare_bottom_rows"))
        no_spares.append((core[0], core[1], core[2], core[1] + rows * ROW_Y))
    area = Area(core, obstacles, no_spares)

    # Regions of the grid, each with its own rows and pitch
    regions = []
    if "lane_row" in plan:
        lx0, ly0, lx1, ly1 = plan["lane_row"]
        sram_boxes = sorted(obstacles[1:1 + len(plan["sram_places"])])
        row_x0, row_x1 = lx0 - halo, lx1 + halo
        east = min([box[0] for box in plan.get("keepouts", []) if box[0] > lx0] + [core[2]])
        sram_y0 = min(box[1] for box in sram_boxes)
        sram_y1 = max(box[3] for box in sram_boxes)
        band_box = tuple(float(v) for v in data.words(settings["spare_band"]))
        band_reach = data.number(settings, "spare_band_reach") - data.number(settings, "spare_margin")
        west_x0 = core[0] + data.number(settings, "west_pin_column")
        west_x1 = data.number(settings, "west_logic_x")
        west_y0, west_y1 = (float(value) for value in data.words(settings["west_logic_y"]))
        regions.append(("pins", (core[0], core[1], west_x0, core[3]), reach))
        regions.append(("west", (west_x1, west_y0, row_x0, west_y1), reach))
        regions.append(("strip", (row_x0, core[1], east, ly0 - halo), reach))
        regions.append(("control", band_box, band_reach))
        regions.append(("band", (band_box[2], ly1 + halo, east, sram_y0), reach))
        regions.append(("north", (row_x0, sram_y1, east, core[3]), reach))
        edges = [row_x0] + [x for box in sram_boxes for x in (box[0], box[2])] + [east]
        for number in range(0, len(edges), 2):
            if edges[number + 1] - edges[number] > 1.0:
                regions.append((f"channel{number // 2}", (edges[number], sram_y0, edges[number + 1], sram_y1), reach))
    else:
        regions.append(("core", tuple(core), reach))

    demands = [(area.samples(), reach)]
    bands = []
    if "spare_band" in settings:
        demands.insert(0, (area.samples(band_box), band_reach))
        bands.append({"name": "control", "box": list(band_box), "reach_um": data.number(settings, "spare_band_reach"),
                      "design_reach_um": band_reach})
    points = []
    designed = []
    everywhere = demands[-1][0]
    for name, box, box_reach in regions:
        box_samples = [sample for sample in everywhere if inside(box, *sample)]
        if not box_samples:
            continue
        found, rows, pitch = region_points(box, box_samples, box_reach)
        print(f"spares: region {name}, {len(found)} points in {rows} rows at a pitch of {pitch:.1f} um")
        designed.append({"region": name, "box": [round(v, 3) for v in box], "rows": rows,
                         "pitch_um": round(pitch, 2), "points": len(found)})
        points += [snap(area, point, margin) for point in found]

    # Drop points that others make redundant, and fill any hole that snapping left
    clusters = prune(points, demands)
    clusters = prune(fill(area, clusters, demands, margin), demands)
    print(f"spares: {len(points)} grid points, {len(clusters)} clusters kept")

    # Number the clusters by grid row and column
    clusters.sort(key=lambda p: (round(p[1], 2), p[0]))
    named = []
    row_y = None
    row = -1
    column = 0
    for x, y in clusters:
        if row_y is None or abs(y - row_y) > 0.01:
            row += 1
            column = 0
            row_y = y
        named.append({"row": row, "column": column, "x": round(x, 3), "y": round(y, 3)})
        column += 1

    worst = worst_distance(demands[-1][0], [(c["x"], c["y"]) for c in named])
    print(f"spares: {len(named)} clusters, worst sample {worst:.1f} um from a cluster")
    with open(args.tcl, "w") as handle:
        handle.write("# Spare clusters, written by spare_grid.py\n")
        handle.write("set spare_clusters {\n")
        for cluster in named:
            handle.write(f"  {{{cluster['row']} {cluster['column']} {cluster['x']} {cluster['y']}}}\n")
        handle.write("}\n")
    cells = data.words(settings["spare_cells"])
    mix = {"cells": dict(zip(cells[0::2], cells[1::2])), "tie": settings["spare_tie_key"]}
    with open(args.json, "w") as handle:
        json.dump({**mix, "reach_um": data.number(settings, "spare_reach"), "design_reach_um": reach,
                   "regions": designed, "bands": bands, "clusters": named, "worst_sample_um": round(worst, 2)},
                  handle, indent=1)


if __name__ == "__main__":
    main()
