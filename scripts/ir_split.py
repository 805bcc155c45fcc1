#!/usr/bin/env python3
# ==============================================================================
# ir_split.py : static IR drop split by metal and via level
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile
import time

# One thread is as quick for these vector sizes and leaves the cores to other jobs.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np
import pandas as pd

LEVELS = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5",
          "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
TIE_OHMS = 0.001
SHORT_OHMS = 0.01


def fail(reason):
    print(f"ir split: FAIL, {reason}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def read_check_script(path):
    text = open(path).read()

    def listed(name):
        found = re.search(rf"set ::so::{name} (.*)", text)
        if not found:
            fail(f"no ::so::{name} in {path}")
        return re.findall(r'"([^"]*)"', found.group(1))

    ohms = listed("ohms")
    watts = listed("watts")
    sources = np.array(listed("sources"), dtype=object).reshape(-1, 5)
    return (float(listed("volts")[0]),
            {layer: float(value) for layer, value in zip(ohms[::2], ohms[1::2])},
            {name.replace("\\", ""): float(value) for name, value in zip(watts[::2], watts[1::2])},
            sources[:, 1:].astype(int))


def read_geometry(path, net):
    rects, pins, cuts = {}, [], []
    vias = {}
    for line in open(path):
        kind, *fields = line.split()
        if kind == "enclosure":
            vias.setdefault(fields[0], [[], []])[0].append((fields[1], *map(int, fields[2:6])))
        elif kind == "cut":
            name, bottom, top, x0, y0, x1, y1, count = fields
            vias.setdefault(name, [[], []])[1].append(
                (bottom, top, (int(x0) + int(x1)) // 2, (int(y0) + int(y1)) // 2, int(count)))
        elif kind == "via" and fields[0] == net:
            x, y = int(fields[2]), int(fields[3])
            for layer, x0, y0, x1, y1 in vias[fields[1]][0]:
                rects.setdefault(layer, []).append((x + x0, y + y0, x + x1, y + y1))
            for bottom, top, dx, dy, count in vias[fields[1]][1]:
                cuts.append((bottom, top, x + dx, y + dy, count))
        elif kind == "rect" and fields[0] == net:
            rects.setdefault(fields[1], []).append(tuple(map(int, fields[2:6])))
        elif kind == "pin" and fields[0] == net:
            name = fields[1].strip("{}").replace("\\", "")
            box = tuple(map(int, fields[3:7]))
            rects.setdefault(fields[2], []).append(box)
            pins.append((name, fields[2], (box[0] + box[2]) // 2, (box[1] + box[3]) // 2))
    return rects, pins, cuts


# ------------------------------------------------------------------------------
# Geometry helpers
# ------------------------------------------------------------------------------
def nearest(reference, query, cell=500):
    """Index of the nearest reference point to each query point (DBU)."""
    best = np.full(len(query), -1)
    if len(query) == 0:
        return best
    distance = np.full(len(query), np.inf)
    key = (reference[:, 0] // cell) * (1 << 22) + reference[:, 1] // cell
    order = np.argsort(key)
    sorted_key = key[order]
    for offset_x in (-1, 0, 1):
        for offset_y in (-1, 0, 1):
            probe = (query[:, 0] // cell + offset_x) * (1 << 22) + query[:, 1] // cell + offset_y
            low = np.searchsorted(sorted_key, probe, "left")
            high = np.searchsorted(sorted_key, probe, "right")
            for step in range(int((high - low).max())):
                hit = np.nonzero(low + step < high)[0]
                candidate = order[low[hit] + step]
                gap = ((reference[candidate] - query[hit]) ** 2).sum(axis=1)
                better = gap < distance[hit]
                distance[hit[better]] = gap[better]
                best[hit[better]] = candidate[better]
    missing = best < 0
    if missing.any():
        best[missing] = nearest(reference, query[missing], cell * 4)
    return best


def edge_widths(rects, x0, y0, x1, y1):
    """Width across each metal edge: the widest shape under its midpoint."""
    width = np.zeros(len(x0))
    middle_x, middle_y = (x0 + x1) // 2, (y0 + y1) // 2
    across_y = np.abs(x1 - x0) > np.abs(y1 - y0)
    by_x, by_y = np.argsort(middle_x), np.argsort(middle_y)
    sorted_x, sorted_y = middle_x[by_x], middle_y[by_y]
    for left, bottom, right, top in rects:
        if top - bottom < right - left:
            pick = by_y[np.searchsorted(sorted_y, bottom):np.searchsorted(sorted_y, top, "right")]
            pick = pick[(middle_x[pick] >= left) & (middle_x[pick] <= right)]
        else:
            pick = by_x[np.searchsorted(sorted_x, left):np.searchsorted(sorted_x, right, "right")]
            pick = pick[(middle_y[pick] >= bottom) & (middle_y[pick] <= top)]
        span = np.where(across_y[pick], top - bottom, right - left)
        width[pick] = np.maximum(width[pick], span)
    return width


# ------------------------------------------------------------------------------
# Grid model
# ------------------------------------------------------------------------------
def build_grid(ir_dir, net, geometry):
    volts, ohms, watts, sources = read_check_script(os.path.join(ir_dir, f"{net}.tcl"))
    rects, pins, cuts = read_geometry(geometry, net)
    edges = pd.read_csv(os.path.join(ir_dir, f"{net}.current.csv"))
    edges.columns = ["layer0", "x0", "y0", "layer1", "x1", "y1", "current"]
    for column in ["x0", "y0", "x1", "y1"]:
        edges[column] = (edges[column] * 1000).round().astype(np.int64)

    # nodes
    ends = pd.concat([edges[["layer0", "x0", "y0"]].set_axis(["layer", "x", "y"], axis=1),
                      edges[["layer1", "x1", "y1"]].set_axis(["layer", "x", "y"], axis=1)])
    nodes = ends.drop_duplicates().reset_index(drop=True)
    index = pd.Series(np.arange(len(nodes)), index=pd.MultiIndex.from_frame(nodes))
    node0 = index.reindex(pd.MultiIndex.from_frame(edges[["layer0", "x0", "y0"]])).to_numpy()
    node1 = index.reindex(pd.MultiIndex.from_frame(edges[["layer1", "x1", "y1"]])).to_numpy()
    node_xy = nodes[["x", "y"]].to_numpy()
    node_layer = nodes["layer"].to_numpy()
    level = np.where(edges.layer0 == edges.layer1, edges.layer0,
                     "V" + edges.layer0.str[1:]).astype(object)

    # metal edges
    ohm = np.zeros(len(edges))
    for layer in np.unique(edges.layer0[edges.layer0 == edges.layer1]):
        pick = np.nonzero((level == layer))[0]
        x0, y0, x1, y1 = (edges[c].to_numpy()[pick] for c in ["x0", "y0", "x1", "y1"])
        width = edge_widths(rects.get(layer, []), x0, y0, x1, y1)
        if (width == 0).any():
            fail(f"{(width == 0).sum()} {net} edges on {layer} lie on no shape")
        length = np.maximum(np.abs(x1 - x0), np.abs(y1 - y0))
        ohm[pick] = ohms[layer] * length / width

    # via edges
    # A cut joins the nearest nodes above and below it, the lower one on a tie, as the
    # solver's node merging does. Cuts that land on no edge go to the nearest edge.
    cut_table = pd.DataFrame(cuts, columns=["bottom", "top", "x", "y", "count"])
    unmatched = bare = 0
    for (bottom, top), group in cut_table.groupby(["bottom", "top"]):
        pick = np.nonzero((edges.layer0 == bottom).to_numpy() & (edges.layer1 == top).to_numpy())[0]
        lower = np.nonzero(node_layer == bottom)[0]
        upper = np.nonzero(node_layer == top)[0]
        where = 2 * group[["x", "y"]].to_numpy() - 1
        pairs = pd.MultiIndex.from_arrays([node0[pick], node1[pick]])
        pair = pd.Series(np.arange(len(pick)), index=pairs)
        ends = [lower[nearest(2 * node_xy[lower], where)], upper[nearest(2 * node_xy[upper], where)]]
        hit = pair.reindex(pd.MultiIndex.from_arrays(ends)).to_numpy().copy()
        lost = np.isnan(hit)
        unmatched += group["count"].to_numpy()[lost].sum()
        hit[lost] = nearest(node_xy[node0[pick]] + node_xy[node1[pick]], where[lost] + 1)
        count = np.bincount(hit.astype(int), group["count"].to_numpy(), len(pick))
        bare += (count == 0).sum()
        ohm[pick] = ohms["V" + bottom[1:]] / np.maximum(count, 1)
    if (ohm <= 0).any():
        fail(f"{(ohm <= 0).sum()} {net} resistors have no value")

    # loads
    voltage = pd.read_csv(os.path.join(ir_dir, f"{net}.voltage.csv"))
    voltage.columns = ["instance", "terminal", "layer", "x", "y", "voltage"]
    voltage["instance"] = voltage.instance.str.replace("\\", "", regex=False)
    power = voltage.voltage.mean() > volts / 2
    voltage["drop"] = volts - voltage.voltage if power else voltage.voltage
    macros = sorted({pin[0] for pin in pins})
    voltage["macro"] = voltage.instance.isin(macros)
    load = np.zeros(len(nodes) + len(macros))
    cells = voltage[~voltage.macro]
    where = (cells[["x", "y"]].to_numpy() * 1000).round().astype(np.int64)
    m1 = np.nonzero(node_layer == "M1")[0]
    voltage.loc[~voltage.macro, "node"] = m1[nearest(node_xy[m1], where)]
    np.add.at(load, voltage.node[~voltage.macro].astype(int),
              cells.instance.map(watts).fillna(0).to_numpy() / volts)

    # Each macro's pins are tied to one node at its centre, as the IR solver does.
    tie0, tie1 = [], []
    for number, name in enumerate(macros):
        star = len(nodes) + number
        voltage.loc[voltage.instance == name, "node"] = star
        load[star] = watts.get(name, 0.0) / volts
        for _, layer, x, y in (pin for pin in pins if pin[0] == name):
            on_layer = np.nonzero(node_layer == layer)[0]
            tie0.append(on_layer[nearest(node_xy[on_layer], np.array([[x, y]]))[0]])
            tie1.append(star)
    node0 = np.concatenate([node0, tie0]).astype(int)
    node1 = np.concatenate([node1, tie1]).astype(int)
    ohm = np.concatenate([ohm, np.full(len(tie0), TIE_OHMS)])
    level = np.concatenate([level, np.full(len(tie0), "pin", dtype=object)])
    measured = np.concatenate([edges.current.to_numpy(), np.full(len(tie0), np.nan)])

    # sources
    fixed = np.zeros(len(load), bool)
    on_top = np.nonzero(node_layer == "M9")[0]
    x, y = node_xy[on_top, 0], node_xy[on_top, 1]
    for left, bottom, right, top in sources:
        fixed[on_top[(x >= left) & (x <= right) & (y >= bottom) & (y <= top)]] = True
    if not fixed.any():
        fail(f"no {net} node lies in a source box")

    # Near shorts (macro pin ties, hops across a wide strap) join their nodes, which
    # keeps conjugate gradients from stalling on them.
    cluster = np.arange(len(load))
    short = ohm < SHORT_OHMS
    while True:
        joined = cluster.copy()
        np.minimum.at(joined, node0[short], cluster[node1[short]])
        np.minimum.at(joined, node1[short], cluster[node0[short]])
        joined = joined[joined]
        if (joined == cluster).all():
            break
        cluster = joined
    roots, cluster = np.unique(cluster, return_inverse=True)
    keep = cluster[node0] != cluster[node1]
    voltage["node"] = cluster[voltage.node.astype(int)]
    return dict(net=net, volts=volts, node0=cluster[node0[keep]], node1=cluster[node1[keep]],
                ohm=ohm[keep], level=level[keep], measured=measured[keep],
                load=np.bincount(cluster, load), fixed=np.bincount(cluster, fixed) > 0,
                voltage=voltage, node_xy=np.vstack([node_xy, np.zeros((len(macros), 2), int)])[roots],
                unmatched=unmatched, bare=bare, cuts=cut_table["count"].sum(), shorts=short.sum(),
                expected=sum(watts.values()) / volts)


# ------------------------------------------------------------------------------
# Solve
# ------------------------------------------------------------------------------
def solve(grid, tolerance=1e-8):
    """Drop at every node from the bump, by conjugate gradients."""
    node0, node1, free = grid["node0"], grid["node1"], ~grid["fixed"]
    conductance = 1.0 / grid["ohm"]
    size = len(grid["load"])
    diagonal = np.bincount(node0, conductance, size) + np.bincount(node1, conductance, size)

    def apply(vector):
        vector = np.where(free, vector, 0.0)
        result = diagonal * vector - np.bincount(node0, conductance * vector[node1], size) \
            - np.bincount(node1, conductance * vector[node0], size)
        return np.where(free, result, 0.0)

    drop = np.zeros(size)
    residual = np.where(free, grid["load"], 0.0)
    step = residual / diagonal
    direction = step.copy()
    product = residual @ step
    limit = tolerance * np.linalg.norm(residual)
    for iteration in range(1, 20001):
        applied = apply(direction)
        alpha = product / (direction @ applied)
        drop += alpha * direction
        residual -= alpha * applied
        if np.linalg.norm(residual) < limit:
            break
        step = residual / diagonal
        product, previous = residual @ step, product
        direction = step + (product / previous) * direction
    else:
        fail(f"{grid['net']} did not converge in {iteration} iterations")
    grid["iterations"] = iteration
    grid["drop"] = drop
    grid["current"] = np.abs(drop[node0] - drop[node1]) * conductance


# ------------------------------------------------------------------------------
# Split along the path
# ------------------------------------------------------------------------------
def split(grid, target):
    """Drop of one node by level, its upstream current shared out at each node."""
    drop, node0, node1 = grid["drop"], grid["node0"], grid["node1"]
    size = len(drop)
    upstream_is_0 = drop[node0] < drop[node1]
    down = np.where(upstream_is_0, node1, node0)
    up = np.where(upstream_is_0, node0, node1)
    inflow = np.bincount(down, grid["current"], size)
    weight = np.divide(grid["current"], inflow[down], out=np.zeros(len(down)), where=inflow[down] > 0)

    # A unit of flow leaves the target and is split by current share at each node.
    share = np.zeros(size)
    share[target] = 1.0
    flow = np.zeros(len(down))
    for _ in range(size):
        if share[~grid["fixed"]].sum() < 1e-9:
            break
        moved = share[down] * weight * ~grid["fixed"][down]
        flow += moved
        share = np.bincount(up, moved, size)
    step = np.abs(drop[node0] - drop[node1])
    check = flow * np.nan_to_num(grid["measured"]) * grid["ohm"]
    table = pd.DataFrame({"level": grid["level"], "drop": flow * step, "check": check, "flow": flow})
    by_level = table.groupby("level")[["drop", "check"]].sum().reindex(LEVELS).dropna()
    return by_level[by_level["drop"] > 0], table


def report(grid, label, row):
    target = int(row["node"])
    by_level, table = split(grid, target)
    total = grid["drop"][target]
    print(f"\n{grid['net']} {label}: {row['instance']} at ({row['x']:.2f}, {row['y']:.2f}) um")
    print(f"  drop {1e3 * row['drop']:.2f} mV in the check, {1e3 * total:.2f} mV here, "
          f"{1e3 * by_level['drop'].sum():.2f} mV summed over the split")
    print(f"  {'level':<6}{'mV':>8}{'share':>8}{'mV (check currents)':>21}")
    for level, values in by_level.iterrows():
        print(f"  {level:<6}{1e3 * values['drop']:8.3f}{100 * values['drop'] / total:7.1f}%"
              f"{1e3 * values['check']:21.3f}")

    # main vias on the path
    print(f"  {'via':<6}{'path %':>8}{'mA here':>9}{'mA check':>10}{'ohm':>8}  at (um)")
    for level in [name for name in LEVELS if name.startswith("V")]:
        here = table[table.level == level]
        if here.empty or here.flow.max() < 0.05:
            continue
        edge = here.flow.idxmax()
        x, y = grid["node_xy"][grid["node0"][edge]] / 1000
        print(f"  {level:<6}{100 * here.flow[edge]:8.1f}{1e3 * grid['current'][edge]:9.3f}"
              f"{1e3 * grid['measured'][edge]:10.3f}{grid['ohm'][edge]:8.3f}  ({x:.2f}, {y:.2f})")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def summarize(grid):
    voltage = grid["voltage"]
    mine = grid["drop"][voltage.node.to_numpy()]
    error = np.abs(mine - voltage["drop"].to_numpy())
    worst = voltage["drop"].idxmax()
    print(f"\n{grid['net']}: {len(grid['load'])} nodes, {len(grid['ohm'])} resistors, "
          f"{grid['shorts']} near shorts joined, {grid['iterations']} CG iterations")
    print(f"  {grid['unmatched']} of {grid['cuts']} cuts off their node pair, "
          f"{grid['bare']} via resistors given one cut for want of any")
    print(f"  worst drop {1e3 * voltage['drop'][worst]:.2f} mV in the check, "
          f"{1e3 * mine[worst]:.2f} mV here at the same instance, {1e3 * grid['drop'].max():.2f} mV at any node")
    print(f"  instance error: largest {1e3 * error.max():.3f} mV, mean {1e3 * error.mean():.3f} mV, "
          f"load {1e3 * grid['load'].sum():.2f} of {1e3 * grid['expected']:.2f} mA")
    currents = pd.DataFrame({"level": grid["level"], "here": grid["current"], "check": grid["measured"]})
    total = currents.groupby("level")[["here", "check"]].sum().reindex(LEVELS).dropna()
    print("  sum of |current| here / check: "
          + ", ".join(f"{level} {row.here / row.check:.3f}" for level, row in total.iterrows()))

    report(grid, "worst instance", voltage.loc[worst])
    cells = voltage[~voltage.macro]
    srams = voltage[voltage.macro & (grid["load"][voltage.node.to_numpy()] > 0)]
    for label, rows in (("worst standard cell", cells), ("worst SRAM", srams)):
        row = rows["drop"].idxmax()
        if row == worst:
            print(f"\n{grid['net']} {label}: the worst instance above")
        else:
            report(grid, label, voltage.loc[row])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="folder of the sign-off IR run (NET.tcl, NET.*.csv)")
    parser.add_argument("--odb", required=True, help="routed database that the IR run read")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()
    started = time.time()

    with tempfile.TemporaryDirectory() as scratch:
        geometry = os.path.join(scratch, "grid.txt")
        tcl = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ir_split.tcl")
        run = subprocess.run([args.openroad, "-no_splash", "-no_init", "-exit", tcl],
                             env=dict(os.environ, IR_SPLIT_ODB=args.odb, IR_SPLIT_OUT=geometry),
                             capture_output=True, text=True)
        if run.returncode or not os.path.exists(geometry):
            fail(f"openroad could not export the grid: {run.stdout[-500:]}{run.stderr[-500:]}")
        try:
            grids = [build_grid(args.ir, net, geometry) for net in args.nets]
        except (OSError, KeyError, ValueError) as error:
            fail(f"unreadable input ({error})")

    for grid in grids:
        solve(grid)
        summarize(grid)
    print(f"\nrun time {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
