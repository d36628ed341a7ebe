#!/usr/bin/env python3
"""Parasitics of a repaired level: extracted wires for the nets the repair
left alone, global-route estimates for the nets it changed.

usage: merge_spef.py ROUTE_SPEF ESTIMATE_SPEF CHANGED_NETS OUT_SPEF

ROUTE_SPEF is the extraction of the detailed route (name map; ns, pF, ohm),
ESTIMATE_SPEF the output of estimate_parasitics -spef_file (no name map; ps,
fF, kohm). The output keeps the first file's header, name map and units.
"""
import sys


def plain(name):
    return name.replace('\\', '')


def read_route(path, changed):
    header, names, blocks, ports = [], {}, [], []
    state, block, dropped = 'header', None, 0
    with open(path) as handle:
        for line in handle:
            if state == 'header':
                if line.startswith('*NAME_MAP'):
                    state = 'map'
                else:
                    header.append(line)
                continue
            if state == 'map':
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0][0] == '*' and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].strip()
                    continue
                if not line.startswith(('*PORTS', '*D_NET')):
                    if line.strip():
                        raise SystemExit(f'{path}: unparsed line in the name map: {line.strip()}')
                    continue
                state = 'body'
            if line.startswith('*D_NET'):
                key = line.split()[1]
                block = [line]
                skip = plain(names.get(key, key)) in changed
            elif block is not None:
                block.append(line)
                if line.startswith('*END'):
                    if skip:
                        dropped += 1
                    else:
                        blocks.append(''.join(block))
                    block = None
            else:
                ports.append(line)
    if block is not None:
        raise SystemExit(f'{path}: the last net has no *END')
    units = ''.join(header)
    if '*C_UNIT 1 PF' not in units or '*R_UNIT 1 OHM' not in units:
        raise SystemExit(f'{path}: expected capacitance in pF and resistance in ohm')
    return header, names, blocks, ports, dropped


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    route_path, estimate_path, changed_path, out_path = sys.argv[1:]
    with open(changed_path) as handle:
        changed = set(plain(line.strip()) for line in handle if line.strip())
    header, names, blocks, ports, dropped = read_route(route_path, changed)

    ids = {plain(name): key for key, name in names.items()}
    next_id = max(int(key[1:]) for key in names) + 1
    added = []

    def ref(token):
        nonlocal next_id
        key = plain(token)
        if key not in ids:
            ids[key] = f'*{next_id}'
            added.append((ids[key], token))
            next_id += 1
        return ids[key]

    def node(token):
        if ':' in token:
            name, suffix = token.rsplit(':', 1)
            return ref(name) + ':' + suffix
        return ref(token)

    with open(estimate_path) as handle:
        text = handle.read()
    if '*C_UNIT 1 FF' not in text[:2000] or '*R_UNIT 1 KOHM' not in text[:2000]:
        raise SystemExit(f'{estimate_path}: expected capacitance in fF and resistance in kohm')
    estimated = []
    found = set()
    for block in text.split('*D_NET ')[1:]:
        lines = block.split('\n')
        first = lines[0].split()
        if plain(first[0]) not in changed:
            continue
        found.add(plain(first[0]))
        out = [f'*D_NET {ref(first[0])} {float(first[1]) / 1000:g}']
        section = None
        for line in lines[1:]:
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ('*CONN', '*CAP', '*RES', '*END'):
                section = fields[0]
                out.append(section)
                if section == '*END':
                    break
            elif section == '*CONN' and fields[0] in ('*I', '*P'):
                fields[1] = node(fields[1])
                out.append(' '.join(fields))
            elif section == '*CAP' and len(fields) in (3, 4):
                nodes = [node(field) for field in fields[1:-1]]
                out.append(' '.join([fields[0], *nodes, f'{float(fields[-1]) / 1000:g}']))
            elif section == '*RES' and len(fields) == 4:
                out.append(' '.join([fields[0], node(fields[1]), node(fields[2]),
                                     f'{float(fields[3]) * 1000:g}']))
            else:
                raise SystemExit(f'{estimate_path}: unparsed line: {line.strip()}')
        if section != '*END':
            raise SystemExit(f'{estimate_path}: net {first[0]} has no *END')
        estimated.append('\n'.join(out) + '\n')

    with open(out_path, 'w') as handle:
        handle.writelines(header)
        handle.write('*NAME_MAP\n')
        for key, name in names.items():
            handle.write(f'{key} {name}\n')
        for key, name in added:
            handle.write(f'{key} {name}\n')
        handle.write('\n')
        handle.writelines(ports)
        handle.write('\n'.join(blocks))
        handle.write('\n')
        handle.write('\n'.join(estimated))
    print(f'merge_spef: {len(blocks)} extracted nets kept, {dropped} replaced, '
          f'{len(estimated)} estimated nets of {len(changed)} changed')
    missing = changed - found
    if missing:
        example = sorted(missing)[0]
        raise SystemExit(f'{estimate_path}: {len(missing)} changed nets have no estimate (for example {example})')


if __name__ == '__main__':
    main()
