#!/usr/bin/env python3
"""Sums a middle traffic trace (flow/trials/middle_traffic.tcl) by unit.

Each net counts once for every unit that holds one of its start points, and once for every unit
that holds one of its end points, so the sums exceed the number of nets. A unit is a register's
hierarchy to its first indexed instance (u_gather.engine[2], u_ingest.g_bank[0], bank[5]), with
the index kept in the pairs and folded ([k]) in the sums. Fails on a trace with no line or a line
that it cannot read.
"""
import collections
import re
import sys


def unit(point):
    name = re.sub(r'\$_.*', '', point.split('/')[0])
    parts = name.split('.')
    if len(parts) == 1:
        return 'port ' + re.sub(r'\[\d+\]$', '', name)
    if parts[0] in ('u_gather', 'u_formatter', 'u_ingest') and len(parts) > 2:
        return '.'.join(parts[:2])
    return parts[0]


def points(field):
    return [a or b for a, b in re.findall(r'\{([^}]*)\}|(\S+)', field)]


def main(path):
    starts = collections.Counter()
    ends = collections.Counter()
    pairs = collections.Counter()
    nets = 0
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip('\n').split('\t')
        if len(fields) != 5 or fields[1] != 'START' or fields[3] != 'END':
            print(f'middle-traffic: FAIL unreadable line {number} of {path}')
            return 1
        nets += 1
        source = sorted({unit(p) for p in points(fields[2])}) or ['none']
        sink = sorted({unit(p) for p in points(fields[4])}) or ['none']
        for name in {re.sub(r'\[\d+\]', '[k]', u) for u in source}:
            starts[name] += 1
        for name in {re.sub(r'\[\d+\]', '[k]', u) for u in sink}:
            ends[name] += 1
        pairs[(' + '.join(source), ' + '.join(sink))] += 1
    if nets == 0:
        print(f'middle-traffic: FAIL no net in {path}')
        return 1
    print(f'{nets} nets')
    print('units at the start of their fan-in: ' + ', '.join(f'{k} {v}' for k, v in starts.most_common(8)))
    print('units at the end of their fan-out: ' + ', '.join(f'{k} {v}' for k, v in ends.most_common(8)))
    print('most frequent pairs:')
    for (source, sink), count in pairs.most_common(12):
        print(f'  {count:4d}  {source[:60]} -> {sink[:90]}')
    return 0


if __name__ == '__main__':
    if len(sys.argv) != 2:
        print('usage: middle_traffic.py TRACE')
        sys.exit(1)
    sys.exit(main(sys.argv[1]))
