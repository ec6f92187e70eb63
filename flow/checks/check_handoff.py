# ----------------------------------------------------------------------------
# check_handoff.py  Parasitics, corners and layout of hand-off views
# ----------------------------------------------------------------------------

import argparse
import hashlib
import re
import sys
from pathlib import Path


def result(ok, name, detail, faults=()):
    print(f"{'PASS' if ok else 'FAIL'} {name:<16} {detail}")
    for fault in list(faults)[:20]:
        print(f"INFO {name:<16} {fault}")
    return 0 if ok else 1


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ---- Netlist names ----
# As the netlist session wrote them: ports, nets with their type and number
# of terminals, instances with their master, and each master's pins. The
# database keeps a bracket that is no bus index escaped, and the parasitics
# escape every special character, so names are compared without escapes.
def read_names(path):
    ports, nets, instances, pins = {}, {}, {}, {}
    with open(path) as handle:
        for line in handle:
            fields = [unescape(field) for field in line.split()]
            if not fields:
                continue
            if fields[0] == "port":
                ports[fields[1]] = fields[2]
            elif fields[0] == "net":
                nets[fields[1]] = (fields[2], int(fields[3]))
            elif fields[0] == "inst":
                instances[fields[1]] = fields[2]
            elif fields[0] == "pins":
                pins[fields[1]] = set(fields[2:])
            else:
                sys.exit(f"check_handoff: unread line in {path}: {line.strip()}")
    return ports, nets, instances, pins


# ---- SPEF ----
def read_spef(path):
    design, names, ports, nets = None, {}, set(), {}
    section, current = None, None

    def resolve(token):
        return names.get(token, unescape(token)) if token.startswith("*") else unescape(token)

    with open(path) as handle:
        for line in handle:
            if not line.strip() or not line.startswith("*") and section != "ports":
                continue
            word = line.split(maxsplit=1)[0]
            if word == "*DESIGN":
                design = line.split(maxsplit=1)[1].strip().strip('"')
            elif word in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES", "*END"):
                section = {"*NAME_MAP": "map", "*PORTS": "ports", "*CONN": "conn"}.get(word)
            elif word == "*D_NET":
                current = nets.setdefault(resolve(line.split()[1]), [])
                section = None
            elif section == "map" and word.startswith("*"):
                index, name = line.split(maxsplit=1)
                names[index] = unescape(name.strip())
            elif section == "ports":
                ports.add(resolve(word))
            elif section == "conn" and word == "*P":
                current.append((None, resolve(line.split()[1]), None))
            elif section == "conn" and word == "*I":
                fields = line.split()
                reference = fields[1]
                split = max(index for index, char in enumerate(reference)
                            if char == ":" and (index == 0 or reference[index - 1] != "\\"))
                master = fields[fields.index("*D") + 1] if "*D" in fields else None
                current.append((resolve(reference[:split]), unescape(reference[split + 1:]), master))
    return design, ports, nets


def check_spef(arguments):
    ports, nets, instances, pins = read_names(arguments.names)
    routed = {name for name, (kind, terms) in nets.items() if kind in ("SIGNAL", "CLOCK") and terms >= 2}
    status, seen = 0, {}
    for path in arguments.spef:
        corner = Path(path).stem.rsplit("_", 1)[-1]
        with open(path, "rb") as handle:
            digest = hashlib.file_digest(handle, "sha256").hexdigest()
        if digest in seen:
            status |= result(seen[digest][0], f"spef {corner}", f"same content as {seen[digest][1]}")
            continue
        design, spef_ports, spef_nets = read_spef(path)
        faults = []
        if design != arguments.top:
            faults.append(f"design {design}, not {arguments.top}")
        faults += [f"port {name} is not in the netlist" for name in sorted(spef_ports - set(ports))]
        faults += [f"port {name} is not in the parasitics" for name in sorted(set(ports) - spef_ports)]
        connections = 0
        for net, terms in spef_nets.items():
            if net not in nets:
                faults.append(f"net {net} is not in the netlist")
            for instance, pin, master in terms:
                connections += 1
                if instance is None:
                    if pin not in ports:
                        faults.append(f"port {pin} of net {net} is not in the netlist")
                elif instance not in instances:
                    faults.append(f"instance {instance} of net {net} is not in the netlist")
                elif master and instances[instance] != master:
                    faults.append(f"instance {instance} is {instances[instance]} in the netlist, {master} here")
                elif pin not in pins.get(instances[instance], ()):
                    faults.append(f"pin {instance}/{pin} of net {net} is not in the netlist")
        missing = sorted(routed - set(spef_nets))
        faults += [f"net {name} has no parasitics" for name in missing]
        ok = not faults
        seen[digest] = (ok, Path(path).name)
        status |= result(ok, f"spef {corner}",
                         f"{len(spef_nets)} nets and {connections} pins against {len(routed)} connected nets, "
                         f"{len(faults)} faults" + (f", first: {faults[0]}" if faults else ""), faults[1:])
    return status


# ---- Liberty ----
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def read_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group():
        nonlocal position
        items = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return items
            position += 1
            if tokens[position] == ":":
                items.append((token, tokens[position + 1].strip('"'), None))
                position += 2
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    items.append((token, arguments, group()))
                    continue
                items.append((token, arguments, None))
            else:
                raise ValueError(f"{path}: unexpected {tokens[position]} after {token}")
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        return items

    return group()


# Delay arcs of a cell: {(pin, related pin, timing type, early): largest
# table value}. Early arcs are the groups with an sdf_cond.
def delay_arcs(library, top):
    cells = [body for name, arguments, body in library[0][2] if name == "cell"]
    names = [arguments[0] for name, arguments, body in library[0][2] if name == "cell"]
    if names != [top]:
        raise ValueError(f"cells {names}, not {top} alone")
    arcs = {}

    def pins(body):
        for name, arguments, inner in body:
            if name == "pin":
                yield arguments[0], inner
            elif name == "bus":
                yield from pins(inner)

    for pin, body in pins(cells[0]):
        for name, arguments, timing in body:
            if name != "timing":
                continue
            attributes = {key: value for key, value, inner in timing if inner is None and isinstance(value, str)}
            kind = attributes.get("timing_type", "combinational")
            if kind.endswith(("rising", "falling")) and kind.startswith(("setup", "hold", "recovery", "removal")):
                continue
            values = [float(number) for key, value, inner in timing if key in ("cell_rise", "cell_fall") and inner
                      for entry, numbers, _ in inner if entry == "values"
                      for row in numbers for number in row.split(",") if number.strip()]
            if values:
                key = (pin, attributes.get("related_pin", "-"), kind, "sdf_cond" in attributes)
                arcs[key] = max(values)
    return arcs


# Every delay arc is longer at each slower corner: a fast view written with
# the slow corner loaded keeps the slow clock-to-output and fails here.
def check_corners(arguments):
    corners, arcs = arguments.corners, {}
    for corner, path in zip(corners, arguments.libs):
        try:
            arcs[corner] = delay_arcs(read_liberty(path), arguments.top)
        except (ValueError, IndexError) as error:
            return result(False, "corners", f"{Path(path).name}: {error}")
    common = set.intersection(*(set(found) for found in arcs.values()))
    faults = []
    for key in sorted(common):
        times = [arcs[corner][key] for corner in corners]
        if any(slower <= faster for slower, faster in zip(times, times[1:])):
            pin, related, kind, early = key
            faults.append(f"{related} to {pin} ({kind}{', early' if early else ''}): "
                          + ", ".join(f"{corner} {time:.1f}" for corner, time in zip(corners, times)) + " ps")
    for corner in corners:
        extra = len(set(arcs[corner]) - common)
        if extra:
            faults.append(f"{corner} has {extra} arcs that another corner lacks")
    ratios = sorted(arcs[corners[-1]][key] / arcs[corners[0]][key] for key in common if arcs[corners[0]][key] > 0)
    median = ratios[len(ratios) // 2] if ratios else 0
    return result(not faults and bool(common), "corners",
                  f"{len(common)} delay arcs, {len(faults)} not longer at {' than '.join(corners)}, "
                  f"median {corners[-1]}/{corners[0]} {median:.2f}" + (f", first: {faults[0]}" if faults else ""),
                  faults[1:])


# ---- GDS ----
# One top cell, the design's, with the abstract's outline; only the black
# boxes (macros without a layout in the kit) may be empty.
def check_gds(arguments):
    import klayout.db as db

    text = Path(arguments.lef).read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, flags=re.M)
    if not size:
        return result(False, "gds", f"{arguments.lef} states no SIZE")
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        return result(False, "gds", f"{Path(arguments.gds).name} does not read: {str(error).splitlines()[0]}")
    faults = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        faults.append(f"top cells {tops}, not {arguments.top} alone")
    else:
        box = layout.top_cells()[0].dbbox()
        width, height = float(size.group(1)), float(size.group(2))
        if max(abs(box.left), abs(box.bottom), abs(box.right - width), abs(box.top - height)) > 0.0005:
            faults.append(f"outline {box} against the abstract's 0 0 {width} {height}")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    faults += [f"cell {name} is empty" for name in empty if name not in arguments.black_boxes]
    return result(not faults, "gds", f"{layout.cells()} cells under {', '.join(tops)}, "
                  f"{len(empty)} empty, {len(faults)} faults" + (f", first: {faults[0]}" if faults else ""), faults[1:])


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    spef = commands.add_parser("spef")
    spef.add_argument("--top", required=True)
    spef.add_argument("--names", required=True)
    spef.add_argument("--spef", nargs="+", required=True)
    corners = commands.add_parser("corners")
    corners.add_argument("--top", required=True)
    corners.add_argument("--corners", nargs="+", required=True)
    corners.add_argument("--libs", nargs="+", required=True)
    gds = commands.add_parser("gds")
    gds.add_argument("--top", required=True)
    gds.add_argument("--gds", required=True)
    gds.add_argument("--lef", required=True)
    gds.add_argument("--black-boxes", nargs="*", default=[])
    arguments = parser.parse_args()
    try:
        if arguments.command == "spef":
            return check_spef(arguments)
        if arguments.command == "gds":
            return check_gds(arguments)
        return check_corners(arguments)
    except OSError as error:
        return result(False, arguments.command, f"cannot read {error.filename}: {error.strerror}")


if __name__ == "__main__":
    sys.exit(main())
