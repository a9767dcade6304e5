#!/usr/bin/env python3
"""Checks that a hand-off view was written whole.

A session that runs out of disk space can exit 0 and leave an empty file, or one cut off in the
middle. Each view is read back by the rules of its kind:

* Liberty (.lib): opens with its library group, closes every brace that it opens, and ends with
  the group's closing brace.
* SDC (.sdc): creates a clock.
* GDS (.gds): a chain of records from HEADER to ENDLIB, followed by nothing but zero padding,
  with a structure named as the file (efex_top.gds holds efex_top).
* LEF (.lef): a MACRO named as the file, its END, and END LIBRARY as the last statement.
* Verilog (.v, .pg.v): as many endmodule as module statements, a module named as the file, and
  endmodule as the last statement.
* SPEF (.spef): the *SPEF header, a *DESIGN named as the file's level, at least one *D_NET, one
  *END for each *D_NET, and *END as the last line.
* UPF (.upf): creates a power domain.

These are checks of completeness, not of content: a whole file with wrong content passes, and a
SPEF cut off just after one net's *END reads as whole, since the format has no closing record. Exits
1 with a reason on the first file that fails, and on a file that cannot be read or whose kind is
not known.
"""
import mmap
import os
import re
import struct
import sys

# GDSII record types
GDS_HEADER = 0x00
GDS_ENDLIB = 0x04
GDS_STRNAME = 0x06


def level_of(path):
    """The design that a view belongs to: efex_top_ss.spef and efex_top.pg.v give efex_top."""
    name = os.path.basename(path).split('.')[0]
    return re.sub(r'_(ss|tt|ff)$', '', name)


def check_liberty(text, _path):
    if not text.lstrip().startswith('library'):
        return 'does not open with a library group'
    depth = 0
    for char in text:
        if char == '{':
            depth += 1
        elif char == '}':
            depth -= 1
            if depth < 0:
                return 'closes a brace that it never opened'
    if depth != 0:
        return f'leaves {depth} braces open (cut off)'
    if not text.rstrip().endswith('}'):
        return 'does not end with its library group (cut off)'
    return ''


def check_sdc(text, _path):
    if not any(line.startswith('create_clock') for line in text.splitlines()):
        return 'creates no clock'
    return ''


def last_statement(text):
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    return lines[-1] if lines else ''


def check_lef(text, path):
    name = level_of(path)
    if not re.search(rf'^\s*MACRO\s+{re.escape(name)}\s*$', text, re.M):
        return f'has no MACRO {name}'
    if not re.search(rf'^\s*END\s+{re.escape(name)}\s*$', text, re.M):
        return f'does not end MACRO {name} (cut off)'
    if last_statement(text) != 'END LIBRARY':
        return 'does not end with END LIBRARY (cut off)'
    return ''


def check_verilog(text, path):
    name = level_of(path)
    # comments out first, since a comment may name a module
    code = re.sub(r'//[^\n]*', '', re.sub(r'/\*.*?\*/', '', text, flags=re.S))
    modules = re.findall(r'^\s*module\s+(\S+?)\s*[(;#]', code, re.M)
    ends = len(re.findall(r'^\s*endmodule\b', code, re.M))
    if not modules:
        return 'defines no module'
    if name not in modules:
        return f'does not define module {name}'
    if ends != len(modules):
        return f'has {len(modules)} module and {ends} endmodule statements (cut off)'
    if not last_statement(code).startswith('endmodule'):
        return 'does not end with endmodule (cut off)'
    return ''


def check_spef(text, path):
    name = level_of(path)
    if not text.startswith('*SPEF'):
        return 'does not open with *SPEF'
    design = re.search(r'^\*DESIGN\s+"([^"]*)"', text, re.M)
    if not design or design.group(1) != name:
        return f'does not name design {name}'
    nets = len(re.findall(r'^\*D_NET\b', text, re.M))
    ends = len(re.findall(r'^\*END\s*$', text, re.M))
    if nets == 0:
        return 'has no *D_NET'
    if ends != nets:
        return f'has {nets} *D_NET and {ends} *END lines (cut off)'
    if last_statement(text) != '*END':
        return 'does not end with *END (cut off)'
    return ''


def check_upf(text, _path):
    if not re.search(r'^\s*create_power_domain\b', text, re.M):
        return 'creates no power domain'
    return ''


def check_gds(path):
    name = level_of(path).encode()
    size = os.path.getsize(path)
    if size < 4:
        return 'is shorter than one record'
    names = set()
    with open(path, 'rb') as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        offset = 0
        first = True
        while offset < size:
            if offset + 4 > size:
                return f'ends inside a record header at byte {offset} (cut off)'
            length, kind = struct.unpack_from('>HB', data, offset)
            if length < 4:
                return f'has a record of length {length} at byte {offset}'
            if first and kind != GDS_HEADER:
                return 'does not open with a HEADER record'
            first = False
            if offset + length > size:
                return f'ends inside a record at byte {offset} (cut off)'
            if kind == GDS_STRNAME:
                names.add(bytes(data[offset + 4:offset + length]).rstrip(b'\0'))
            offset += length
            if kind == GDS_ENDLIB:
                # tape-block padding after ENDLIB is zeros
                if any(data[offset:size]):
                    return f'has {size - offset} bytes after ENDLIB that are not padding'
                break
        else:
            return 'has no ENDLIB record (cut off)'
    if name not in names:
        return f'has no structure {name.decode()}'
    return ''


TEXT_CHECKS = [
    ('.pg.v', check_verilog),
    ('.lib', check_liberty),
    ('.sdc', check_sdc),
    ('.lef', check_lef),
    ('.v', check_verilog),
    ('.spef', check_spef),
    ('.upf', check_upf),
]


def check_file(path):
    if path.endswith('.gds'):
        return check_gds(path)
    for suffix, check in TEXT_CHECKS:
        if path.endswith(suffix):
            with open(path) as handle:
                return check(handle.read(), path)
    return 'is not a kind of view that this check knows'


def main(paths):
    if not paths:
        print('handoff-view-check: FAIL no file given')
        return 1
    for path in paths:
        try:
            reason = check_file(path)
        except (OSError, ValueError, UnicodeDecodeError) as error:
            print(f'handoff-view-check: FAIL {path}: {error}')
            return 1
        if reason:
            print(f'handoff-view-check: FAIL {path} {reason}')
            return 1
    print(f'handoff-view-check: PASS {len(paths)} files')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
