#!/usr/bin/env python3
# ============================================================================
# reset_fanout.py : asynchronous clear pins reached from reset ports
# ============================================================================

import re
import sys
from collections import Counter, defaultdict

# Cell pins and sequential cells
def read_liberty(paths):
    directions = defaultdict(dict)
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
            if match and cell:
                pin = match.group(1)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
                continue
            if re.match(r'\s*(ff|latch|ff_bank)\s*\(', line) and cell:
                sequential.add(cell)
    return directions, sequential

# Flat netlist
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r'//.*', '', text)
    instances = []
    for match in re.finditer(r'\b(\w+)\s+(\\\S+|\w+)\s*\(\s*(\.[^;]*)\)\s*;', text):
        cell, name, body = match.groups()
        pins = dict((p, n.strip()) for p, n in re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', body))
        instances.append((cell, name, pins))
    return instances

def main():
    if len(sys.argv) < 4:
        sys.exit('usage: reset_fanout.py NETLIST PORT[,PORT] LIBERTY...')
    netlist, ports, libraries = sys.argv[1], sys.argv[2].split(','), sys.argv[3:]
    directions, sequential = read_liberty(libraries)
    loads = defaultdict(list)
    for cell, name, pins in read_netlist(netlist):
        if cell not in directions:
            continue
        outputs = [n for p, n in pins.items() if directions[cell].get(p) == 'output']
        for pin, net in pins.items():
            if directions[cell].get(pin) == 'input':
                loads[net].append((cell, name, pin, outputs))
    if not loads:
        sys.exit('reset_fanout: no cell of the netlist is in the libraries')
    for port in ports:
        if port not in loads:
            sys.exit(f'reset_fanout: port {port} drives nothing')
        seen = {port}
        queue = [port]
        clears = Counter()
        data = 0
        while queue:
            net = queue.pop()
            for cell, name, pin, outputs in loads[net]:
                if cell in sequential:
                    if pin in ('RESET_B', 'SET_B'):
                        clears[cell] += 1
                    else:
                        data += 1
                    continue
                for out in outputs:
                    if out not in seen:
                        seen.add(out)
                        queue.append(out)
        total = sum(clears.values())
        print(f'{port}: {total} clear pins, {data} other sequential pins')
        for cell, count in sorted(clears.items()):
            print(f'  {cell:28s} {count}')

main()
