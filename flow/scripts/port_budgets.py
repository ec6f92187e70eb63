# ----------------------------------------------------------------------------
# port_budgets.py  Port budget table of one mode, and its check
# ----------------------------------------------------------------------------

import argparse
import re
import sys
import tomllib
from pathlib import Path

COLUMNS = ["port", "dir", "clock", "max_ps", "min_ps", "inside_ps", "driver", "load_ff",
           "limit_max_ps", "limit_min_ps", "note"]


# ---- Netlist ports ----
def read_ports(netlist):
    ports = []
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;")
    with open(netlist) as handle:
        for line in handle:
            if line.startswith("endmodule"):
                break
            match = declaration.match(line)
            if not match:
                continue
            direction, high, low, name = match.groups()
            if high is None:
                ports.append((name, direction))
                continue
            step = -1 if int(high) >= int(low) else 1
            for bit in range(int(high), int(low) + step, step):
                ports.append((f"{name}[{bit}]", direction))
    if not ports:
        sys.exit(f"port_budgets: no ports in {netlist}")
    return ports


# ---- Constraints ----
# The SDC is the one the timer writes: one command a line, objects in
# braces, times in ps.
def objects(line, query):
    found = re.findall(r"\[" + query + r" \{([^}]*)\}\]", line)
    return found[-1].split() if found else []


def option(line, name):
    match = re.search(r"(?:^|\s)" + re.escape(name) + r" (\S+)", line)
    return match.group(1) if match else None


def read_constraints(sdc):
    clocks, delays, loads, drivers, cases, unread = {}, {}, {}, {}, {}, []
    with open(sdc) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            command = line.split()[0]
            if command == "create_clock":
                ports = objects(line, "get_ports")
                clocks[option(line, "-name")] = {"period": float(option(line, "-period")),
                                                  "ports": ports, "reference": "its source"}
            elif command in ("set_input_delay", "set_output_delay"):
                value = float(line.split()[1])
                clock = objects(line, "get_clocks")
                reference = objects(line, "get_pins")
                if not clock:
                    unread.append(f"line {number}: a port delay without a clock")
                    continue
                sides = [side for side in ("min", "max") if f" -{side}" in line] or ["min", "max"]
                for port in objects(line, "get_ports"):
                    entry = delays.setdefault((port, clock[0]), {})
                    for side in sides:
                        entry[side] = value
                if reference and clock[0] in clocks:
                    clocks[clock[0]]["reference"] = reference[0]
            elif command == "set_load":
                for port in objects(line, "get_ports"):
                    loads[port] = float(option(line, "-pin_load") or line.split()[1])
            elif command == "set_driving_cell":
                for port in objects(line, "get_ports"):
                    drivers[port] = option(line, "-lib_cell")
            elif command == "set_case_analysis":
                for port in objects(line, "get_ports"):
                    cases[port] = line.split()[1]
    if unread:
        sys.exit("port_budgets: " + "; ".join(unread))
    return clocks, delays, loads, drivers, cases


# ---- Limits ----
# Sign-off's [[timing.port]] entries: the SDC's -min at most the first
# figure and its -max at least the second. Every entry that names the port
# and the mode applies, so the tightest one counts.
def read_limits(path, seen=None):
    seen = seen or set()
    if path in seen:
        return []
    seen.add(path)
    with open(path, "rb") as handle:
        settings = tomllib.load(handle)
    entries = list(settings.get("timing", {}).get("port", []))
    included = settings.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        entries += read_limits(name, seen)
    return entries


def matches(pattern, name):
    expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.fullmatch(expression, name) is not None


def port_limit(entries, port, direction, mode):
    key = {"input": "input_ns", "output": "output_ns"}.get(direction)
    low, high, driver, load = None, None, None, None
    for entry in entries:
        if not matches(entry["name"], port) or mode not in entry.get("modes", [mode]):
            continue
        driver = entry.get("driver", driver)
        load = entry.get("load_ff", load)
        if key in entry:
            first, second = (1000 * value for value in entry[key])
            low = first if low is None else min(low, first)
            high = second if high is None else max(high, second)
    return low, high, driver, load


# ---- Table ----
def number(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def write_table(arguments):
    ports = read_ports(arguments.netlist)
    clocks, delays, loads, drivers, cases = read_constraints(arguments.sdc)
    entries = read_limits(arguments.limits)
    clock_ports = {port: name for name, clock in clocks.items() for port in clock["ports"]}

    rows = []
    for port, direction in ports:
        low, high, limit_driver, limit_load = port_limit(entries, port, direction, arguments.mode)
        driver = drivers.get(port, "-") if direction == "input" else "-"
        load = loads.get(port) if direction == "output" else None
        note = ("clock " + clock_ports[port] if port in clock_ports
                else "case " + cases[port] if port in cases else "-")
        found = [(clock, entry) for (name, clock), entry in delays.items() if name == port]
        for clock, entry in found or [("-", {})]:
            period = clocks.get(clock, {}).get("period")
            inside = period - entry["max"] if period is not None and "max" in entry else None
            rows.append([port, direction, clock, number(entry.get("max")), number(entry.get("min")),
                         number(inside), driver, number(load), number(high), number(low), note])

    with open(arguments.out, "w") as handle:
        handle.write(f"# Port budgets of {arguments.design} in mode {arguments.mode}, in ps and fF\n")
        handle.write(f"# delays from {Path(arguments.sdc).name}, limits from {arguments.limits}\n")
        for name, clock in sorted(clocks.items()):
            handle.write(f"# clock {name}, period {clock['period']:.1f} ps, port delays from "
                         f"{clock['reference']}\n")
        widths = [max(len(str(row[index])) for row in rows + [COLUMNS]) for index in range(len(COLUMNS))]
        for row in [COLUMNS] + rows:
            handle.write("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
    print(f"port budgets: {len(rows)} rows for {len(ports)} ports in {arguments.out}")


# ---- Check ----
# Every port has a row; every port that is no clock source and not held by
# case analysis has a clock, a -max no smaller and a -min no larger than its
# limit, the limit's driver and at least its load.
def check_table(arguments):
    ports = dict(read_ports(arguments.netlist))
    entries = read_limits(arguments.limits)
    rows, faults = {}, []
    with open(arguments.table) as handle:
        lines = [line.strip().split(maxsplit=len(COLUMNS) - 1) for line in handle
                 if line.strip() and not line.startswith("#")]
    if not lines or lines[0] != COLUMNS:
        faults.append(f"{arguments.table} has no header {' '.join(COLUMNS)}")
        lines = [COLUMNS]
    for fields in lines[1:]:
        if len(fields) != len(COLUMNS):
            faults.append(f"unread row: {' '.join(fields)}")
            continue
        rows.setdefault(fields[0], []).append(dict(zip(COLUMNS, fields)))

    def value(text):
        return None if text == "-" else float(text)

    for port, direction in ports.items():
        if port not in rows:
            faults.append(f"{port} has no row")
            continue
        low, high, driver, load = port_limit(entries, port, direction, arguments.mode)
        for row in rows[port]:
            if row["note"] != "-":
                continue
            if row["clock"] == "-":
                faults.append(f"{port} has no clock")
                continue
            if high is not None and (value(row["max_ps"]) is None or value(row["max_ps"]) < high - 0.05):
                faults.append(f"{port} -max {row['max_ps']} ps under the limit {high:.1f} ps")
            if low is not None and (value(row["min_ps"]) is None or value(row["min_ps"]) > low + 0.05):
                faults.append(f"{port} -min {row['min_ps']} ps over the limit {low:.1f} ps")
            if direction == "input" and driver and row["driver"] != driver:
                faults.append(f"{port} driven by {row['driver']}, the limit names {driver}")
            if direction == "output" and load is not None and (value(row["load_ff"]) or 0) < load - 0.0005:
                faults.append(f"{port} load {row['load_ff']} fF under the limit {load} fF")
    for port in rows:
        if port not in ports:
            faults.append(f"{port} is no port of the netlist")

    name = f"budgets {arguments.mode}"
    if faults:
        print(f"FAIL {name:<16} {len(faults)} faults, first: {faults[0]}")
        for fault in faults[1:20]:
            print(f"INFO {name:<16} {fault}")
        return 1
    print(f"PASS {name:<16} {len(ports)} ports within the limits of {arguments.limits}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write")
    write.add_argument("--design", required=True)
    write.add_argument("--mode", required=True)
    write.add_argument("--sdc", required=True)
    write.add_argument("--netlist", required=True)
    write.add_argument("--limits", required=True)
    write.add_argument("--out", required=True)
    check = commands.add_parser("check")
    check.add_argument("--mode", required=True)
    check.add_argument("--table", required=True)
    check.add_argument("--netlist", required=True)
    check.add_argument("--limits", required=True)
    arguments = parser.parse_args()
    if arguments.command == "write":
        write_table(arguments)
        return 0
    try:
        return check_table(arguments)
    except OSError as error:
        print(f"FAIL {'budgets ' + arguments.mode:<16} cannot read {error.filename}: {error.strerror}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
