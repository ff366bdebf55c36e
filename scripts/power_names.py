"""Legal names for the power analysis of a flat netlist.

The flow's final netlist names its cells and nets by their hierarchical
paths as escaped identifiers (\\u_core/u_quant/sym[86]$_DFFE_PP_ ), and
OpenSTA's SAIF reader accepts no '/' or backslash in a name. This renames
every escaped identifier of the netlist to a plain one (each character
other than a letter, digit or '_' becomes '_', with a prefix that no name of
the netlist has), and the same names in the SAIF traces and the SPEF, so
that the three still agree. Two names that would become one stop it.

    power_names.py netlist IN.v OUT.v MAP.tsv
    power_names.py saif IN.saif OUT.saif MAP.tsv
    power_names.py spef IN.spef OUT.spef MAP.tsv
"""

import re
import sys

PREFIX = "pwr_"
ESCAPED = re.compile(r"\\(\S+) ")


def plain(name):
    return PREFIX + re.sub(r"[^A-Za-z0-9_]", "_", name)


def rename(name, names):
    """The new name of a netlist name, of a bit of an escaped vector
    (\\name [3] in the netlist), or None."""
    if name in names:
        return names[name]
    match = re.match(r"(.*)\[(\d+)\]$", name)
    if match and match.group(1) in names:
        return f"{names[match.group(1)]}[{match.group(2)}]"
    return None


def read_map(path):
    names = {}
    with open(path) as source:
        for line in source:
            old, new = line.rstrip("\n").split("\t")
            names[old] = new
    return names


def netlist(path_in, path_out, path_map):
    text = open(path_in).read()
    if re.search(r"\b" + PREFIX, text):
        sys.exit(f"{path_in}: a name already starts with {PREFIX}")
    names = {}
    for name in ESCAPED.findall(text):
        names.setdefault(name, plain(name))
    seen = {}
    for old, new in names.items():
        if new in seen:
            sys.exit(f"{path_in}: {old} and {seen[new]} would both become {new}")
        seen[new] = old
    text = ESCAPED.sub(lambda match: names[match.group(1)] + " ", text)
    open(path_out, "w").write(text)
    with open(path_map, "w") as target:
        for old, new in names.items():
            target.write(f"{old}\t{new}\n")
    print(f"power names: {len(names)} escaped names of {path_in} renamed")


def saif(path_in, path_out, path_map):
    names = read_map(path_map)
    item = re.compile(r"^(\s*\((?:INSTANCE\s+)?)([^\s()]+)")
    renamed = 0
    with open(path_in) as source, open(path_out, "w") as target:
        for line in source:
            match = item.match(line)
            name = match.group(2).replace("\\", "") if match else None
            new = rename(name, names) if match else None
            if new:
                line = match.group(1) + new + line[match.end():]
                renamed += 1
            elif match and "/" in name:
                sys.exit(f"{path_in}: {match.group(2)} is in no netlist name")
            target.write(line)
    print(f"power names: {renamed} names of {path_in} renamed")


def spef(path_in, path_out, path_map):
    names = read_map(path_map)
    renamed = 0
    in_map = False
    with open(path_in) as source, open(path_out, "w") as target:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not re.match(r"\*\d+ ", line):
                in_map = False
            if in_map:
                match = re.match(r"(\*\d+) (\S+)$", line.rstrip("\n"))
                if match:
                    new = rename(match.group(2).replace("\\", ""), names)
                    if new:
                        line = f"{match.group(1)} {new}\n"
                        renamed += 1
            target.write(line)
    if renamed == 0:
        sys.exit(f"{path_in}: no name of its name map is in the netlist's names")
    print(f"power names: {renamed} names of {path_in} renamed")


if __name__ == "__main__":
    if len(sys.argv) != 5 or sys.argv[1] not in ("netlist", "saif", "spef"):
        sys.exit(__doc__)
    {"netlist": netlist, "saif": saif, "spef": spef}[sys.argv[1]](*sys.argv[2:])
