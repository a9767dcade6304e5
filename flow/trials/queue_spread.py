#!/usr/bin/env python3
"""Where each bank's write queue lies along the spine (a probe, not a stage of the flow).

Reads a placed DEF of the top and prints, for each bank k, the x of its SRAM and the 5th, 50th
and 95th percentiles of the x of the cells of u_ingest.g_bank[k].u_queue, with a histogram in
28 um columns from the west edge. Fails when it finds no SRAM or no queue cell, since then it
read nothing.
"""
import collections
import re
import sys

COMPONENT = re.compile(r'-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')


def main(def_file):
    text = open(def_file).read()
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    if not units:
        raise SystemExit(f'queue-spread: FAIL no UNITS in {def_file}')
    units = int(units.group(1))
    start = text.find('\nCOMPONENTS')
    end = text.find('END COMPONENTS')
    if start < 0 or end < 0:
        raise SystemExit(f'queue-spread: FAIL no COMPONENTS section in {def_file}')
    queues = collections.defaultdict(list)
    banks = {}
    for match in COMPONENT.finditer(text[start:end]):
        name = match.group(1).replace('\\', '')
        x = int(match.group(3)) / units
        queue = re.match(r'u_ingest\.g_bank\[(\d+)\]\.u_queue\.', name)
        if queue:
            queues[int(queue.group(1))].append(x)
        bank = re.match(r'bank\[(\d+)\]\.u_bank\.u_ram\.u_ram$', name)
        if bank and match.group(2).startswith('fakeram'):
            banks[int(bank.group(1))] = x
    if not banks or not queues:
        raise SystemExit(f'queue-spread: FAIL {len(banks)} SRAMs and {len(queues)} queues read from {def_file}')
    print('bank  SRAM x   cells   x p5    p50    p95   (um)   cells per 28 um column from the west')
    for k in sorted(queues):
        xs = sorted(queues[k])
        n = len(xs)
        columns = collections.Counter(int(x // 28) for x in xs)
        print(f'{k:4d} {banks.get(k, float("nan")):8.1f} {n:7d} {xs[n // 20]:7.1f} {xs[n // 2]:6.1f} {xs[n * 19 // 20]:6.1f}'
              f'   {" ".join(f"{columns.get(i, 0):4d}" for i in range(8))}')


if __name__ == '__main__':
    main(sys.argv[1])
