"""Merge sign-off's extraction with placement estimates, net by net.

Usage: spef_merge.py SIGNOFF.spef ESTIMATE.spef NET_PINS.txt OUT.spef

SIGNOFF.spef is sign-off's extraction of a routed database; ESTIMATE.spef
is OpenROAD's placement estimate of an edited copy of it (estimate_parasitics
-placement -spef_file); NET_PINS.txt lists each net of the edited copy with
its connections (instance:pin, or a port's name), as
flow/scripts/routed_eco.tcl writes it.

A net of SIGNOFF.spef goes to OUT.spef when its *CONN section lists exactly
the connections that the edited copy gives that net: its wires still stand
as routed. Every other net of the edited copy is taken from ESTIMATE.spef,
converted to SIGNOFF.spef's units: a net whose pins an edit changed is not
given the whole of its old wire, and a new net is not left without wire.
(read_spef drops every parasitic that a session holds, so estimating first
and reading the extraction after it leaves nets that the extraction lacks
with no wire at all.) The header and name map of SIGNOFF.spef are kept, and
the estimated nets are written with their names in full.

The script stops with an error on a line that it cannot read, on a unit it
does not know, and on a net of the edited copy that neither file holds, and
prints the counts of nets taken from each file.
"""
import re
import sys

UNITS = {
    "T_UNIT": {"S": 1.0, "MS": 1e-3, "US": 1e-6, "NS": 1e-9, "PS": 1e-12, "FS": 1e-15},
    "C_UNIT": {"F": 1.0, "MF": 1e-3, "UF": 1e-6, "NF": 1e-9, "PF": 1e-12, "FF": 1e-15},
    "R_UNIT": {"OHM": 1.0, "KOHM": 1e3},
}
INDEX = re.compile(r"\*(\d+)(?=[:\s]|$)")


def unescape(name):
    return name.replace("\\", "")


def fail(message):
    sys.exit(f"spef_merge.py: {message}")


def read_units(header_lines, path):
    units = {}
    for line in header_lines:
        fields = line.split()
        if fields and fields[0][1:] in UNITS:
            kind = fields[0][1:]
            if len(fields) != 3 or fields[2].upper() not in UNITS[kind]:
                fail(f"{path}: unit line not read: {line.strip()}")
            units[kind] = float(fields[1]) * UNITS[kind][fields[2].upper()]
    for kind in ("C_UNIT", "R_UNIT"):
        if kind not in units:
            fail(f"{path}: no *{kind} line")
    return units


def sections(path):
    """Yield ('header', lines) once, then ('net', name_token, lines) for each *D_NET."""
    header = []
    block = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            if block is not None:
                block.append(line)
                if line.startswith("*END"):
                    yield ("net", block)
                    block = None
                continue
            if line.startswith("*D_NET"):
                if header is not None:
                    yield ("header", header)
                    header = None
                block = [line]
                continue
            if header is None:
                if line.strip():
                    fail(f"{path} line {number}: text between nets: {line.strip()}")
                continue
            header.append(line)
    if block is not None:
        fail(f"{path} ends inside a *D_NET section")
    if header is not None:
        yield ("header", header)


def name_map_of(header_lines):
    mapping = {}
    in_map = False
    for line in header_lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map and line.startswith("*"):
            fields = line.split(None, 1)
            if fields[0][1:].isdigit():
                mapping[fields[0]] = fields[1].strip()
                continue
            in_map = False
    return mapping


def resolve(token, mapping):
    if token.startswith("*") and token[1:].isdigit():
        if token not in mapping:
            fail(f"{token} is not in the name map")
        return mapping[token]
    return token


def net_name_and_conns(block, mapping, path):
    fields = block[0].split()
    if len(fields) < 3:
        fail(f"{path}: unread *D_NET line: {block[0].strip()}")
    name = unescape(resolve(fields[1], mapping))
    conns = []
    in_conn = False
    for line in block[1:]:
        stripped = line.strip()
        if stripped.startswith("*CONN"):
            in_conn = True
            continue
        if not in_conn:
            continue
        if stripped.startswith("*CAP") or stripped.startswith("*RES") or stripped.startswith("*END"):
            break
        if stripped.startswith("*I "):
            reference = stripped.split()[1]
            instance, _, pin = reference.rpartition(":")
            if not instance:
                fail(f"{path}: no pin in {reference}")
            conns.append(unescape(resolve(instance, mapping)) + ":" + pin)
        elif stripped.startswith("*P "):
            conns.append(unescape(resolve(stripped.split()[1], mapping)))
        elif stripped:
            fail(f"{path}: unread line in *CONN: {stripped}")
    return name, frozenset(conns)


def convert(block, c_scale, r_scale, mapping, path):
    """An estimated net in the output's units, its name-map indices written out."""
    out = []
    part = "head"
    for line in block:
        stripped = line.strip()
        if stripped.startswith("*D_NET"):
            fields = stripped.split()
            out.append(f"*D_NET {expand(fields[1], mapping)} {float(fields[2]) * c_scale:.6g}\n")
            continue
        if stripped.startswith("*CONN"):
            part = "conn"
        elif stripped.startswith("*CAP"):
            part = "cap"
        elif stripped.startswith("*RES"):
            part = "res"
        elif stripped.startswith("*END"):
            part = "end"
        elif stripped and part in ("cap", "res"):
            fields = stripped.split()
            if len(fields) not in (3, 4):
                fail(f"{path}: unread {part} line: {stripped}")
            scale = c_scale if part == "cap" else r_scale
            fields = [expand(field, mapping) for field in fields[:-1]] + [f"{float(fields[-1]) * scale:.6g}"]
            out.append(" ".join(fields) + "\n")
            continue
        out.append(INDEX.sub(lambda match: mapping["*" + match.group(1)], line) if mapping else line)
    return out


def expand(token, mapping):
    if not mapping:
        return token
    return INDEX.sub(lambda match: mapping["*" + match.group(1)], token)


def main():
    if len(sys.argv) != 5:
        fail("usage: spef_merge.py SIGNOFF.spef ESTIMATE.spef NET_PINS.txt OUT.spef")
    signoff_path, estimate_path, pins_path, out_path = sys.argv[1:]

    wanted = {}
    with open(pins_path) as pins_file:
        for line in pins_file:
            fields = line.split()
            if fields:
                wanted[unescape(fields[0])] = frozenset(unescape(field) for field in fields[1:])
    if not wanted:
        fail(f"no nets in {pins_path}")

    kept = set()
    with open(out_path, "w") as out:
        signoff_units = None
        signoff_map = {}
        for section in sections(signoff_path):
            if section[0] == "header":
                signoff_units = read_units(section[1], signoff_path)
                signoff_map = name_map_of(section[1])
                out.writelines(section[1])
                continue
            name, conns = net_name_and_conns(section[1], signoff_map, signoff_path)
            if name in wanted and wanted[name] == conns:
                out.writelines(section[1])
                kept.add(name)
        if signoff_units is None:
            fail(f"{signoff_path}: no header")

        estimated = set()
        estimate_map = {}
        c_scale = r_scale = None
        for section in sections(estimate_path):
            if section[0] == "header":
                units = read_units(section[1], estimate_path)
                c_scale = units["C_UNIT"] / signoff_units["C_UNIT"]
                r_scale = units["R_UNIT"] / signoff_units["R_UNIT"]
                estimate_map = name_map_of(section[1])
                continue
            name, conns = net_name_and_conns(section[1], estimate_map, estimate_path)
            if name in kept or name not in wanted:
                continue
            out.write("\n")
            out.writelines(convert(section[1], c_scale, r_scale, estimate_map, estimate_path))
            estimated.add(name)

    missing = [name for name, conns in wanted.items() if name not in kept and name not in estimated and len(conns) > 1]
    print(f"spef_merge.py: {len(kept)} nets from sign-off's extraction, {len(estimated)} from placement estimates, "
          f"{len(missing)} nets of two or more pins in neither")
    if missing:
        fail(f"{len(missing)} nets of the database are in neither file, first {missing[0]}")


if __name__ == "__main__":
    main()
