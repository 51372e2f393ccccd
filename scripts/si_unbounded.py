#!/usr/bin/env python3
# ============================================================================
# si_unbounded.py : what bounds the victims that crosstalk left unbounded
# ============================================================================
# For every victim that a crosstalk run wrote as unbounded in any scene,
# tables its coupling, driver, slew and wire, its neighbours' edges at their
# drivers and where they couple, and its held noise with both edges, then
# counts what each refinement frees. A record table, not a check.
import argparse
import multiprocessing
import os
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rc_noise  # noqa: E402
from si_windows import HELD_LIMIT  # noqa: E402

SHARED = {}


def read_table(path):
    lines = Path(path).read_text().splitlines()
    header = lines[0].split('\t')
    return [dict(zip(header, line.split('\t'))) for line in lines[1:]]


def edges_of(name, ramp):
    cache = SHARED['edges']
    if name not in cache:
        cache[name] = rc_noise.node_edges(SHARED['extraction'].nets[name], ramp)
    return cache[name]


def victim_row(name):
    extraction = SHARED['extraction']
    net = extraction.nets[name]
    held = SHARED['held'][name]
    slews = SHARED['slews']
    hold_ohm = float(held['hold_kohm']) * 1e3
    plain = rc_noise.net_sources(extraction, net, slews)
    at_node = rc_noise.net_sources(extraction, net, slews, edges=edges_of)
    result = rc_noise.held_noise(net, hold_ohm, at_node)
    share_node = max(value[0] for value in result.values()) if result else 0.0
    coupled = sum(value for _, _, value in net.coupled)
    driver_edge = min((ramp for _, _, ramp in plain), default=0.0)
    node_edge = min((ramp for _, _, ramp in at_node), default=0.0)
    return [name, held['driver_cell'], f'{coupled / net.total if net.total else 0.0:.3f}', f'{net.total:.2f}',
            f'{sum(ohm for _, _, ohm in net.resistors):.0f}', held['hold_kohm'], f'{driver_edge * rc_noise.LN9:.2f}',
            f'{node_edge * rc_noise.LN9:.2f}', held['share'], f'{share_node:.5f}']


def main():
    parser = argparse.ArgumentParser(description='Victims left unbounded, and what bounds them')
    parser.add_argument('--spef', required=True)
    parser.add_argument('--nets', required=True, help="the noise check's net query")
    parser.add_argument('--held', required=True, help='rc_noise.py held table')
    parser.add_argument('--shifts', nargs='+', required=True, help='shifts tables of the scenes, SCENE=PATH')
    parser.add_argument('--out', required=True)
    parser.add_argument('--jobs', type=int, default=4)
    arguments = parser.parse_args()

    scenes = {}
    for item in arguments.shifts:
        scene, path = item.split('=', 1)
        scenes[scene] = {row['net']: row for row in read_table(path)}
    unbounded = defaultdict(set)
    for scene, rows in scenes.items():
        for name, row in rows.items():
            if row['late_kind'] in ('unbounded', 'unsettled') or row['early_kind'] in ('unbounded', 'unsettled'):
                unbounded[name].add(scene)
    held = {row['net']: row for row in read_table(arguments.held)}
    missing = [name for name in unbounded if name not in held]
    if missing:
        print(f'si_unbounded: {len(missing)} victims without a held figure, first {missing[0]}')
        return 1
    extraction = rc_noise.Extraction(arguments.spef)
    SHARED.update(extraction=extraction, held=held, slews=rc_noise.read_slews(arguments.nets), edges={})
    names = sorted(unbounded)
    with multiprocessing.get_context('fork').Pool(arguments.jobs) as pool:
        rows = pool.map(victim_row, names, chunksize=16)
    header = ['net', 'driver_cell', 'coupling_ratio', 'total_ff', 'wire_ohm', 'hold_kohm', 'fastest_edge_driver_ps',
              'fastest_edge_node_ps', 'held_share', 'held_share_node', 'scenes']
    with open(arguments.out, 'w') as handle:
        handle.write('\t'.join(header) + '\n')
        for row in rows:
            handle.write('\t'.join(row + [','.join(sorted(unbounded[row[0]]))]) + '\n')

    # What frees each victim, scene by scene
    print('scene\tunbounded\tfreed_by_held_noise\tnoise_failures\tfreed_only_with_node_edges')
    by_name = {row[0]: row for row in rows}
    for scene in scenes:
        count = Counter()
        for name in names:
            if scene not in unbounded[name]:
                continue
            share = float(by_name[name][8])
            share_node = float(by_name[name][9])
            count['all'] += 1
            if share < HELD_LIMIT:
                count['held'] += 1
            elif share_node < HELD_LIMIT:
                count['node'] += 1
            else:
                count['failure'] += 1
        print(f"{scene}\t{count['all']}\t{count['held']}\t{count['failure']}\t{count['node']}")
    return 0


if __name__ == '__main__':
    sys.exit(main())
