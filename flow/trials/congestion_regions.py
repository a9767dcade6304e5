#!/usr/bin/env python3
"""Sums a global-route congestion report's overflow by floorplan region of the top.

Regions: the four partitions, the spine band between them, the lower and upper channels
between each pair, and the four edge strips, from the partitions' boxes that the probe printed
(PARTITION lines of its log). Also prints the overflow outside the partitions in the channel
mouth below the spine (from 9 um west to 9 um east of the channel between the lower partitions,
and from 10 um below their north edges to 16 um above them, where the detailed router's markers
gather), and the 20 um tiles with the most overflow. Fails on a report with no entry or a log
with no partition, since then nothing was read.
"""
import collections
import re
import sys


def main(report, log):
    parts = [tuple(float(v) for v in m.groups()) for m in
             re.finditer(r'^PARTITION \S+ ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)', open(log).read(), re.M)]
    if len(parts) != 4:
        print(f'congestion-regions: FAIL {len(parts)} partitions in {log}, 4 expected')
        return 1
    south = min(p[1] for p in parts)
    north = max(p[3] for p in parts)
    west = min(p[0] for p in parts)
    east = max(p[2] for p in parts)
    lower_top = min(p[3] for p in parts if p[1] == south)
    upper_bottom = max(p[1] for p in parts if p[3] == north)
    lower = sorted(p for p in parts if p[1] == south)
    mouth = (lower[0][2] - 9.0, lower_top - 10.0, lower[-1][0] + 9.0, lower_top + 16.0)

    def region(x, y):
        if any(a <= x <= c and b <= y <= d for a, b, c, d in parts):
            return 'over the partitions'
        if y < south:
            return 'south strip'
        if y > north:
            return 'north strip'
        if lower_top < y < upper_bottom:
            return 'spine band'
        if x < west:
            return 'west strip'
        if x > east:
            return 'east strip'
        return 'lower channel' if y < lower_top else 'upper channel'

    text = open(report).read()
    entries = re.findall(r'violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+) overflow:(\d+)'
                         r'\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)', text, re.S)
    if not entries:
        print(f'congestion-regions: FAIL no entry read from {report}')
        return 1
    regions = collections.Counter()
    kinds = collections.Counter()
    tiles = collections.Counter()
    mouth_kinds = collections.Counter()
    for kind, _capacity, _usage, overflow, x1, y1, x2, y2 in entries:
        x = (float(x1) + float(x2)) / 2
        y = (float(y1) + float(y2)) / 2
        regions[region(x, y)] += int(overflow)
        kinds[(region(x, y), kind)] += int(overflow)
        tiles[(int(x // 20) * 20, int(y // 20) * 20)] += int(overflow)
        if region(x, y) != 'over the partitions' and mouth[0] <= x <= mouth[2] and mouth[1] <= y <= mouth[3]:
            mouth_kinds[kind] += int(overflow)
    print(f'{len(entries)} congested cells, overflow {sum(regions.values())}')
    for name, value in regions.most_common():
        split = ', '.join(f'{kind.lower()} {kinds[(name, kind)]}' for kind in ('Horizontal', 'Vertical'))
        print(f'  {name:20s} {value:6d}  ({split})')
    print(f'  channel mouth below the spine ({mouth[0]:.1f} to {mouth[2]:.1f}, {mouth[1]:.1f} to {mouth[3]:.1f} um, '
          f'outside the partitions): {sum(mouth_kinds.values())}  (horizontal {mouth_kinds["Horizontal"]}, '
          f'vertical {mouth_kinds["Vertical"]})')
    print('tiles of 20 um with the most overflow (x, y of the lower left corner):')
    for (x, y), value in tiles.most_common(8):
        print(f'  {x:4d} {y:4d}  {value}')
    return 0


if __name__ == '__main__':
    if len(sys.argv) != 3:
        print('usage: congestion_regions.py REPORT PROBE_LOG')
        sys.exit(1)
    sys.exit(main(sys.argv[1], sys.argv[2]))
