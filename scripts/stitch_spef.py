"""Parasitics of the nets that cross a partition's edge, stitched whole.

Flat timing reads the top's SPEF and each partition copy's under its
instance path. A net that crosses a partition's edge then has two parts, one
in each file, and the timer keeps only one of them: the part on the driver's
side. A partition output reads without the top's wire, and a partition input
without the partition's own wire from its pin to its loads. This script
writes one SPEF with every such net whole: the top's part and each
partition copy's part joined at the partition pin, which becomes an inner
node. Read after the others, it takes the place of both parts.

Coupling capacitances of these nets are written as capacitances to ground at
their own node, which is how the timer counts them without crosstalk
analysis. Every other net stays as the two files give it.

Usage: stitch_spef.py --top TOP.spef --partition PAIR.spef --design link_pair
         --out BOUNDARY.spef --summary NETS.tsv
The summary lists each stitched net with its total capacitance in pF, for
the session that reads the file to compare with what the timer took.

Exit 1 on input that can't be stitched (units that differ, a partition pin
that the partition's SPEF has no port net for, an unknown name), 2 when a
file can't be read.
"""

import argparse
import re
import sys


class StitchError(Exception):
    pass


def unit_lines(header):
    units = {}
    for line in header:
        match = re.match(r'\*(T_UNIT|C_UNIT|R_UNIT|L_UNIT|DIVIDER|DELIMITER|BUS_DELIMITER)\s+(.*)$', line)
        if match:
            units[match.group(1)] = match.group(2).strip()
    return units


def read_spef(path, keep):
    """Header lines, name map, and the D_NETs for which keep(net, conn) is true.

    A D_NET is {name, total, conn: [(kind, node, rest)], cap: [fields],
    res: [fields]} with the file's own mapped names (*N) left as they are.
    """
    header = []
    names = {}
    nets = []
    section = 'header'
    net = None
    with open(path) as spef:
        for raw in spef:
            line = raw.strip()
            if not line or line.startswith('//'):
                continue
            if line.startswith('*D_NET'):
                fields = line.split()
                if len(fields) != 3:
                    raise StitchError(f'{path}: D_NET line not understood: {line}')
                net = {'name': fields[1], 'total': float(fields[2]), 'conn': [], 'cap': [], 'res': []}
                section = 'net'
                continue
            if section == 'header':
                if line == '*NAME_MAP':
                    section = 'names'
                else:
                    header.append(line)
                continue
            if section == 'names':
                if line.startswith('*PORTS') or line.startswith('*POWER') or line.startswith('*GROUND'):
                    section = 'ports'
                    continue
                match = re.match(r'(\*\d+)\s+(\S+)$', line)
                if not match:
                    raise StitchError(f'{path}: name map line not understood: {line}')
                names[match.group(1)] = match.group(2)
                continue
            if section == 'ports':
                continue
            # Inside a D_NET
            if line in ('*CONN', '*CAP', '*RES'):
                section = 'net' + line[1:].lower()
                continue
            if line == '*END':
                if keep(net):
                    nets.append(net)
                net = None
                section = 'between'
                continue
            if section == 'between':
                raise StitchError(f'{path}: line outside a net: {line}')
            if section == 'netconn':
                fields = line.split()
                if fields[0] not in ('*P', '*I') or len(fields) < 3:
                    raise StitchError(f'{path}: connection not understood: {line}')
                net['conn'].append((fields[0], fields[1], fields[2:]))
            elif section == 'netcap':
                fields = line.split()
                if len(fields) not in (3, 4):
                    raise StitchError(f'{path}: capacitance not understood: {line}')
                net['cap'].append(fields[1:])
            elif section == 'netres':
                fields = line.split()
                if len(fields) != 4:
                    raise StitchError(f'{path}: resistance not understood: {line}')
                net['res'].append(fields[1:])
            else:
                raise StitchError(f'{path}: line not understood in section {section}: {line}')
    if net is not None:
        raise StitchError(f'{path}: the last net has no *END')
    return header, names, nets


def mapped(name, names, path):
    """A name with its *N map entry resolved; a pin or node keeps its suffix."""
    if not name.startswith('*'):
        return name
    key, sep, suffix = name.partition(':')
    if key not in names:
        raise StitchError(f'{path}: {key} is not in the name map')
    return names[key] + sep + suffix


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n\n')[0])
    parser.add_argument('--top', required=True)
    parser.add_argument('--partition', required=True)
    parser.add_argument('--design', required=True, help='the partition\'s cell name in the top SPEF')
    parser.add_argument('--out', required=True)
    parser.add_argument('--summary', required=True)
    args = parser.parse_args()

    cell_mark = ['*D', args.design]

    def top_keep(net):
        return any(kind == '*I' and rest[-2:] == cell_mark for kind, node, rest in net['conn'])

    def pair_keep(net):
        return any(kind == '*P' for kind, node, rest in net['conn'])

    top_header, top_names, top_nets = read_spef(args.top, top_keep)
    pair_header, pair_names, pair_nets = read_spef(args.partition, pair_keep)
    top_units = unit_lines(top_header)
    pair_units = unit_lines(pair_header)
    for key in ('T_UNIT', 'C_UNIT', 'R_UNIT', 'DIVIDER', 'DELIMITER', 'BUS_DELIMITER'):
        if top_units.get(key) != pair_units.get(key):
            raise StitchError(f'{key} differs: {top_units.get(key)} in {args.top}, '
                              f'{pair_units.get(key)} in {args.partition}')
    divider = top_units['DIVIDER']
    delimiter = top_units['DELIMITER']
    if not top_nets:
        raise StitchError(f'{args.top} has no net on a pin of a {args.design}')

    # Partition port nets by port
    port_net = {}
    for net in pair_nets:
        for kind, node, rest in net['conn']:
            if kind == '*P':
                port = mapped(node, pair_names, args.partition)
                if port in port_net:
                    raise StitchError(f'{args.partition}: port {port} is on two nets')
                port_net[port] = net

    # The stitched nets: each top net with the port nets of the partition
    # pins on it. A port net that reaches two top nets would join them; the
    # check below refuses that.
    used = {}
    out_lines = []
    summary = []
    junction_index = 1000000
    for net in top_nets:
        name = mapped(net['name'], top_names, args.top)
        node_map = {}
        parts = []
        for kind, node, rest in net['conn']:
            if kind == '*I' and rest[-2:] == cell_mark:
                pin = mapped(node, top_names, args.top)
                instance, _, port = pin.rpartition(delimiter)
                if port not in port_net:
                    raise StitchError(f'{args.partition} has no net on port {port}, which {name} '
                                      f'reaches at {instance}')
                key = (instance, id(port_net[port]))
                if key in used:
                    raise StitchError(f'{instance}{divider}{port} is on a partition net that reaches '
                                      f'{used[key]} and {name} through two pins')
                used[key] = name
                junction_index += 1
                junction = f'{name}{delimiter}{junction_index}'
                node_map[('top', node)] = junction
                parts.append((instance, port_net[port], junction))

        def top_node(node):
            if ('top', node) in node_map:
                return node_map[('top', node)]
            full = mapped(node, top_names, args.top)
            return full

        conn = []
        caps = {}
        resistors = []
        for kind, node, rest in net['conn']:
            if ('top', node) in node_map:
                continue
            conn.append(f'{kind} {top_node(node)} {" ".join(rest)}')
        own_top = {node for kind, node, rest in net['conn']}
        own_prefix = net['name'] + delimiter

        def own(node, owned, prefix):
            return node in owned or node.startswith(prefix)

        for fields in net['cap']:
            if len(fields) == 2:
                node, value = fields
            else:
                first, second, value = fields
                node = first if own(first, own_top, own_prefix) else second
                if not own(node, own_top, own_prefix):
                    raise StitchError(f'{args.top}: coupling {first} {second} of {name} has no node of its own')
            key = top_node(node)
            caps[key] = caps.get(key, 0.0) + float(value)
        for first, second, value in net['res']:
            resistors.append((top_node(first), top_node(second), value))

        for offset, (instance, pair_net, junction) in enumerate(parts, start=1):
            base = (offset + 1) * 1000000
            own_pair = {node for kind, node, rest in pair_net['conn']}
            pair_prefix = pair_net['name'] + delimiter

            def pair_node(node):
                for kind, conn_node, rest in pair_net['conn']:
                    if kind == '*P' and conn_node == node:
                        return junction
                if node.startswith(pair_prefix):
                    index = node[len(pair_prefix):]
                    if not index.isdigit():
                        raise StitchError(f'{args.partition}: inner node {node} has no number')
                    return f'{name}{delimiter}{base + int(index)}'
                full = mapped(node, pair_names, args.partition)
                return f'{instance}{divider}{full}'

            for kind, node, rest in pair_net['conn']:
                if kind == '*P':
                    continue
                conn.append(f'{kind} {pair_node(node)} {" ".join(rest)}')
            for fields in pair_net['cap']:
                if len(fields) == 2:
                    node, value = fields
                else:
                    first, second, value = fields
                    node = first if own(first, own_pair, pair_prefix) else second
                    if not own(node, own_pair, pair_prefix):
                        raise StitchError(f'{args.partition}: coupling {first} {second} has no node of its own')
                key = pair_node(node)
                caps[key] = caps.get(key, 0.0) + float(value)
            for first, second, value in pair_net['res']:
                resistors.append((pair_node(first), pair_node(second), value))

        total = sum(caps.values())
        summary.append(f'{name}\t{total:.6e}\t{len(parts)}')
        out_lines.append(f'*D_NET {name} {total:.6e}')
        out_lines.append('*CONN')
        out_lines.extend(conn)
        out_lines.append('*CAP')
        for index, (node, value) in enumerate(caps.items(), start=1):
            out_lines.append(f'{index} {node} {value:.6e}')
        out_lines.append('*RES')
        for index, (first, second, value) in enumerate(resistors, start=1):
            out_lines.append(f'{index} {first} {second} {value}')
        out_lines.append('*END')
        out_lines.append('')

    design = next((line for line in top_header if line.startswith('*DESIGN ')), None)
    if design is None:
        raise StitchError(f'{args.top} names no design')
    with open(args.out, 'w') as out:
        out.write('*SPEF "ieee 1481-1999"\n')
        out.write(design + '\n')
        out.write('*DATE ""\n*VENDOR "Mbale-ELS"\n*PROGRAM "scripts/stitch_spef.py"\n*VERSION "1"\n')
        out.write('*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n')
        for key in ('DIVIDER', 'DELIMITER', 'BUS_DELIMITER', 'T_UNIT', 'C_UNIT', 'R_UNIT', 'L_UNIT'):
            if key in top_units:
                out.write(f'*{key} {top_units[key]}\n')
        out.write('\n')
        out.write('\n'.join(out_lines))
    with open(args.summary, 'w') as out:
        out.write('\n'.join(summary) + '\n')
    copies = sorted({instance for instance, _ in used})
    print(f'stitched {len(summary)} nets across the edges of {len(copies)} {args.design} copies '
          f'({", ".join(copies)}) from {args.top} and {args.partition}')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except StitchError as error:
        print(f'stitch_spef: {error}', file=sys.stderr)
        sys.exit(1)
    except OSError as error:
        print(f'stitch_spef: {error}', file=sys.stderr)
        sys.exit(2)
