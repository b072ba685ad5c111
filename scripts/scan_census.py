#!/usr/bin/env python3
"""Register census of gate-level netlists for the scan check.

usage: scan_census.py TOP_MODULE NETLIST...

Counts the registers of TOP_MODULE, through its instances of the other
modules that the netlists define. A register is a flip-flop cell of the kit
(DFF*, SDF*, ASYNC_DFF*); latches and clock gates are not registers. Every
register must be a scan flop (SDF*), except the flops of the reset
synchronizers (a u_*reset_sync instance in the hierarchical name), which the
integration notes leave out of the chains.

Prints 'SCAN-CENSUS scan flops N' for the chain lengths to be compared with,
one 'SCAN-CENSUS unscanned ...' line for each register outside the rule, and
exits 1 if there is one, or if a netlist cannot be read.
"""
import re
import sys

REGISTER = re.compile(r'^(SDF|DFF|ASYNC_DFF)\w*_ASAP7_75t_\w+$')
SCAN = re.compile(r'^SDF\w*_ASAP7_75t_\w+$')
SYNCHRONIZER = re.compile(r'(^|\.)u_\w*reset_sync\.')
MODULE = re.compile(r'^\s*module\s+(\S+?)\s*[(;]')
INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(')
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'reg', 'endmodule', 'supply0', 'supply1'}


def read(paths):
    modules = {}
    for path in paths:
        current = None
        with open(path) as netlist:
            for line in netlist:
                match = MODULE.match(line)
                if match:
                    current = match.group(1)
                    modules[current] = []
                    continue
                if current is None:
                    continue
                if line.strip().startswith('endmodule'):
                    current = None
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    name = match.group(2)
                    if name.startswith('\\'):
                        name = name[1:]
                    modules[current].append((match.group(1), name))
    return modules


def census(modules, module, prefix, found):
    for cell, name in modules[module]:
        full = prefix + name
        if cell in modules:
            census(modules, cell, full + '.', found)
        elif REGISTER.match(cell):
            found.append((cell, full))


def main():
    if len(sys.argv) < 3:
        print('SCAN-CENSUS FAIL: usage: scan_census.py TOP_MODULE NETLIST...')
        return 1
    top = sys.argv[1]
    try:
        modules = read(sys.argv[2:])
    except OSError as error:
        print(f'SCAN-CENSUS FAIL: {error}')
        return 1
    if top not in modules:
        print(f'SCAN-CENSUS FAIL: no module {top} in the netlists')
        return 1
    registers = []
    census(modules, top, '', registers)
    scan = [name for cell, name in registers if SCAN.match(cell)]
    synchronizers = [name for cell, name in registers
                     if not SCAN.match(cell) and SYNCHRONIZER.search(name)]
    unscanned = [(cell, name) for cell, name in registers
                 if not SCAN.match(cell) and not SYNCHRONIZER.search(name)]
    print(f'SCAN-CENSUS registers {len(registers)}')
    print(f'SCAN-CENSUS scan flops {len(scan)}')
    print(f'SCAN-CENSUS reset synchronizer flops {len(synchronizers)}')
    for cell, name in unscanned:
        print(f'SCAN-CENSUS unscanned {name} ({cell})')
    if not registers:
        print('SCAN-CENSUS FAIL: no registers found')
        return 1
    if unscanned:
        print(f'SCAN-CENSUS FAIL: {len(unscanned)} registers outside the reset synchronizers are not scan flops')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
