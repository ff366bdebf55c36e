#!/usr/bin/env python3
"""Copy a SPEF without the parasitics of the named nets.

usage: spef_drop_nets.py IN OUT NET...

The change stage (flow/eco.tcl) reads sign-off's SPEF of the routed
database; the nets that its clock edits change must not keep the
parasitics of their old route, so it reads a copy without them and the
timer takes the placement estimate for those nets. The coupling
capacitances of other nets to their nodes and pins go as well, since some
of the named nets and the cells on them no longer exist (a removed
buffer and its net). Every named net must be found in the SPEF, else the
copy is not written and the script fails.
"""
import os
import sys


def plain(name):
    return name.replace('\\', '')


def scan(source, wanted):
    """The name map keys of the wanted nets and the nodes on their pins."""
    keys = {}
    nodes = set()
    in_map = False
    in_wanted = False
    with open(source) as stream:
        for line in stream:
            if line.startswith('*NAME_MAP'):
                in_map = True
            elif line.startswith('*D_NET'):
                in_map = False
                fields = line.split()
                if len(fields) < 2:
                    sys.exit(f'spef_drop_nets: unparsed line: {line.strip()}')
                key = fields[1]
                in_wanted = key in keys or plain(key) in wanted
            elif line.startswith('*END'):
                in_wanted = False
            elif in_map and line.startswith('*') and not line.startswith('*PORTS'):
                fields = line.split()
                if len(fields) == 2 and plain(fields[1]) in wanted:
                    keys[fields[0]] = plain(fields[1])
            elif in_wanted and line.startswith(('*I ', '*P ')):
                nodes.add(line.split()[1])
    return keys, nodes


def coupling_to(line, keys, nodes):
    """A *CAP line with two nodes, one of them on a dropped net."""
    fields = line.split()
    if len(fields) != 4:
        return False
    return any(field in nodes or field.split(':')[0] in keys for field in fields[1:3])


def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__.strip().splitlines()[2])
    source, target, names = argv[1], argv[2], argv[3:]
    wanted = {plain(n) for n in names}
    keys, nodes = scan(source, wanted)
    found = set()
    dropped = 0
    couplings = 0
    temporary = target + '.part'
    with open(source) as stream, open(temporary, 'w') as out:
        skipping = False
        for line in stream:
            if line.startswith('*D_NET'):
                key = line.split()[1]
                skipping = key in keys or plain(key) in wanted
                if skipping:
                    dropped += 1
                    found.add(keys.get(key, plain(key)))
            elif not skipping and line[:1].isdigit() and coupling_to(line, keys, nodes):
                couplings += 1
                continue
            if not skipping:
                out.write(line)
            elif line.startswith('*END'):
                skipping = False
    missing = sorted(wanted - found)
    if missing or dropped != len(wanted):
        os.remove(temporary)
        sys.exit(f'spef_drop_nets: {len(missing)} of {len(wanted)} nets not in {source} '
                 f'({", ".join(missing[:5])}); {dropped} sections matched')
    os.replace(temporary, target)
    print(f'spef_drop_nets: {dropped} nets and {couplings} coupling capacitances to them '
          f'left out of {target}')


if __name__ == '__main__':
    main(sys.argv)
