#!/usr/bin/env python3
"""Places of the spare clusters on the floorplan, written as Tcl for the spares stage.

The clusters are the grid's (flow/settings.tcl: spare_pitch, spare_offset), kept where a row covers the point and
no memory's halo does, with the names that the grid gives them. On the open core the grid alone keeps every row
site within half its diagonal of a cluster, but on the slivers beside the memories, where grid points fall in a
halo and have no cluster, the farthest site lies up to 12.6 um from one. Each cluster therefore moves, by at most
spare_move um from its grid point, toward the farthest row site of those nearest to it, in rounds of shrinking
steps (a minimax iteration), and the round with the smallest largest distance is kept. No cluster enters a halo.

The result is deterministic for a given floorplan. The largest distance over the row sites is printed, and the run
fails if it is above spare_reach less the legalizer's allowance, so that the spare check's reach can hold.
"""
import argparse
import math
import sys

import numpy as np

import check_spares

ROUNDS = 150
SAMPLE_UM = 1.0
LEGALIZER_ALLOWANCE_UM = 0.5


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("floorplan", help="DEF of the floorplan, with the memories placed and the rows cut")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--out", required=True, help="Tcl file to write")
    arguments = parser.parse_args()

    settings = check_spares.read_settings(arguments.settings)
    masters = check_spares.read_lefs([settings["tech_lef"], *settings["cell_lefs"], *settings["memory_lefs"]])
    design = check_spares.read_def(arguments.floorplan, masters)
    units = design["units"]
    rows = design["rows"]
    if not rows:
        sys.exit(f"ERROR {arguments.floorplan} has no rows")
    height = settings["row_height"]
    pitch, offset, halo = settings["spare_pitch"], settings["spare_offset"], settings["macro_halo"]
    largest_move = settings["spare_move"]
    limit = settings["spare_reach"] - LEGALIZER_ALLOWANCE_UM

    clusters = sorted(check_spares.expected_clusters(design, masters, settings))
    if not clusters:
        sys.exit("ERROR no grid point holds a cluster")
    left = min(row["x"] for row in rows) / units
    bottom = min(row["y"] for row in rows) / units
    grid = np.array([(left + offset + column * pitch, bottom + offset + row * pitch) for row, column in clusters])

    keepouts = []
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"] == "BLOCK" and component["place"]:
            x, y, orient = component["place"]
            width, tall = master["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, tall = tall, width
            keepouts.append((x / units - halo, y / units - halo, x / units + width + halo, y / units + tall + halo))

    def kept_out(x, y):
        return any(x0 - 0.3 <= x <= x1 + 0.3 and y0 - 0.3 <= y <= y1 + 0.3 for x0, y0, x1, y1 in keepouts)

    sites = []
    for row in rows:
        y = row["y"] / units + height / 2
        start, end = row["x"] / units, row["end"] / units
        xs = list(np.arange(start, end, SAMPLE_UM)) + [end]
        sites.extend((x, y) for x in xs)
    sites = np.array(sites, dtype=np.float64)

    def nearest(places):
        distance = np.sqrt(((sites[:, None, :] - places[None, :, :]) ** 2).sum(axis=-1))
        owner = distance.argmin(axis=1)
        return distance[np.arange(len(sites)), owner], owner

    places = grid.copy()
    distance, owner = nearest(places)
    start_worst = distance.max()
    best_worst, best = start_worst, places.copy()
    for round_index in range(ROUNDS):
        step = 0.5 * (1 - round_index / ROUNDS) + 0.05
        worst = distance.max()
        order = np.lexsort((distance, owner))
        last = np.r_[np.nonzero(np.diff(owner[order]))[0], len(order) - 1]
        moved = places.copy()
        for index in order[last]:
            cluster = owner[index]
            direction = sites[index] - places[cluster]
            length = np.linalg.norm(direction)
            if length < 1e-9:
                continue
            candidate = places[cluster] + direction / length * step * (distance[index] / worst)
            shift = candidate - grid[cluster]
            if np.linalg.norm(shift) > largest_move:
                candidate = grid[cluster] + shift / np.linalg.norm(shift) * largest_move
            if not kept_out(*candidate):
                moved[cluster] = candidate
        places = moved
        distance, owner = nearest(places)
        if distance.max() < best_worst:
            best_worst, best = distance.max(), places.copy()

    reach, where = check_spares.reach(design, masters, settings, [tuple(point) for point in best])
    moves = np.linalg.norm(best - grid, axis=1)
    print(f"{len(clusters)} clusters; farthest row site from a grid point {start_worst:.2f} um, from the moved "
          f"clusters {reach:.2f} um at ({where[0]:.2f}, {where[1]:.2f}); moves up to {moves.max():.2f} um, "
          f"{int((moves > 0.05).sum())} clusters moved")
    if reach > limit:
        sys.exit(f"ERROR the farthest row site lies {reach:.2f} um from a cluster, above {limit:.2f} um "
                 f"(the reach of {settings['spare_reach']:.1f} um less {LEGALIZER_ALLOWANCE_UM:.1f} um for legalizing)")
    with open(arguments.out, "w") as out:
        out.write("# Generated by scripts/spare_places.py from the floorplan: the place of each spare cluster in um\n")
        out.write("set spare_places {\n")
        for (row, column), (x, y) in zip(clusters, best):
            out.write(f"  spare_{row}_{column} {{{x:.3f} {y:.3f}}}\n")
        out.write("}\n")


if __name__ == "__main__":
    main()
