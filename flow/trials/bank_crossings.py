#!/usr/bin/env python3
"""Counts the nets whose global-route guides cross a memory column of the top east to west.

Reads the memories' places from a DEF of the top (components whose master is given) and their
size from the macro's LEF, then the guides: a net crosses a column when one of its guides on a
horizontal layer (M2, M4, M6, M8) spans the column's full width within its height. Prints each
column with its count and the guides' layers; with NETS_OUT and COLUMNS (numbers counted from
the west, such as 3,4), writes the names of the nets that cross any of those columns. Fails
when it finds no memory or no guide, since then it read nothing.
"""
import collections
import re
import sys

HORIZONTAL = ('M2', 'M4', 'M6', 'M8')


def macro_size(lef, master):
    text = open(lef).read()
    match = re.search(rf'MACRO\s+{re.escape(master)}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', text, re.S)
    if not match:
        raise SystemExit(f'bank-crossings: FAIL no SIZE for {master} in {lef}')
    return float(match.group(1)), float(match.group(2))


def memory_boxes(def_file, master, size):
    text = open(def_file).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    boxes = []
    for match in re.finditer(rf'-\s+\S+\s+{re.escape(master)}\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(\d+)\s+(\d+)\s*\)\s+(\S+)', text):
        x, y = int(match.group(1)) / units, int(match.group(2)) / units
        width, height = size if match.group(3) in ('N', 'S', 'FN', 'FS') else size[::-1]
        boxes.append((x, y, x + width, y + height))
    return sorted(boxes)


def main(def_file, lef, master, guide, nets_out=None, wanted=None):
    boxes = memory_boxes(def_file, master, macro_size(lef, master))
    if not boxes:
        print(f'bank-crossings: FAIL no {master} in {def_file}')
        return 1
    columns = sorted({(x1, x2) for x1, _, x2, _ in boxes})
    low = min(b[1] for b in boxes)
    high = max(b[3] for b in boxes)
    crossing = collections.defaultdict(set)
    layers = collections.defaultdict(collections.Counter)
    name = None
    guides = 0
    for line in open(guide):
        fields = line.split()
        if len(fields) == 1 and fields[0] not in '()':
            name = fields[0]
            continue
        if len(fields) != 5:
            continue
        guides += 1
        x1, y1, x2, y2 = (int(v) / 1000 for v in fields[:4])
        if fields[4] not in HORIZONTAL or y2 < low or y1 > high:
            continue
        for column in columns:
            if x1 <= column[0] + 0.5 and x2 >= column[1] - 0.5:
                if name not in crossing[column]:
                    layers[column][fields[4]] += 1
                crossing[column].add(name)
    if guides == 0:
        print(f'bank-crossings: FAIL no guide read from {guide}')
        return 1
    print(f'{len(boxes)} {master} in {len(columns)} columns, y {low:.1f} to {high:.1f} um')
    for column in columns:
        split = ', '.join(f'{layer} {count}' for layer, count in sorted(layers[column].items()))
        print(f'  column x {column[0]:6.1f} to {column[1]:6.1f} um: {len(crossing[column]):4d} nets ({split})')
    if nets_out:
        chosen = set()
        for index in wanted:
            chosen |= crossing[columns[index]]
        with open(nets_out, 'w') as handle:
            handle.write(''.join(f'{name}\n' for name in sorted(chosen)))
        print(f'{len(chosen)} nets crossing columns {",".join(str(i) for i in wanted)} written to {nets_out}')
    return 0


if __name__ == '__main__':
    if len(sys.argv) not in (5, 7):
        print('usage: bank_crossings.py DEF MACRO_LEF MASTER GUIDES [NETS_OUT COLUMNS]')
        sys.exit(1)
    extra = sys.argv[5:]
    sys.exit(main(*sys.argv[1:5], *(extra[:1] + [[int(i) for i in extra[1].split(',')]] if extra else [])))
