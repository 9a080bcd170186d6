import argparse
import re
import sys

# The column refers each port to an instance clock pin with the block's own budgets, so
# every port delay in the column's files is one of the hand-off SDC's. A port line that maps
# to no hand-off budget stops the script.

# interface of a column port line, by the port pattern that the line names
INTERFACES = [
    (r"scan_in\\?\[8\\?\]", "scan_in[8]"),
    (r"scan_out\\?\[8\\?\]", "scan_out[8]"),
    (r"smp_", "smp_*"),
    (r"rb_", "rb_*"),
    (r"fm_in_", "fm_in_*"),
    (r"fm_out_", "fm_out_*"),
    (r"ring_in_", "ring_in_*"),
    (r"ring_out_", "ring_out_*"),
    (r"clk_scan_in|scan_in\[0\]|ch\*_scan_in\"", "scan_in[0]"),
    (r"clk_scan_out|scan_out\[0\]|ch\*_scan_out\"", "scan_out[0]"),
]

DELAY = re.compile(r"^(\s*set_(input|output)_delay -clock (\S+) (?:-reference_pin (?:\[[^]]*\]|\$\w+) )?-(max|min) )(-?[0-9.]+)( .*)$")
ENTRY_NAME = re.compile(r'^name = "(.*)"$')
ENTRY_VALUE = re.compile(r"^((input|output)_ns = \[)(-?[0-9.]+), (-?[0-9.]+)(\].*)$")


def handoff_budgets(path):
    budgets = {}
    for line in open(path):
        match = re.match(r"set_(input|output)_delay -clock (\S+) -(max|min) (-?[0-9.]+) \[get_ports \{([^}]*)\}\]", line)
        if not match:
            continue
        kind, clock, bound, value, ports = match.groups()
        for port in ports.split():
            budgets[(kind, bound, port)] = (clock, value)
    if not budgets:
        sys.exit(f"{path}: no port delays found")
    return budgets


def interface_of(text):
    for pattern, port in INTERFACES:
        if re.search(pattern, text):
            return port
    return None


def budget(budgets, kind, bound, port, clock, where):
    key = (kind, bound, port)
    if key not in budgets:
        sys.exit(f"{where}: the hand-off SDC has no {bound} {kind} delay for {port}")
    handoff_clock, value = budgets[key]
    if clock is not None and clock != handoff_clock:
        sys.exit(f"{where}: clock {clock}, but the hand-off SDC times {port} on {handoff_clock}")
    return value


def rewrite_sdc(path, budgets):
    lines = open(path).read().split("\n")
    count = 0
    variables = {}
    for index, line in enumerate(lines):
        match = re.match(r"^\s*set (\w+) (\[get_ports .*)$", line)
        if match:
            variables[match.group(1)] = match.group(2)
            continue
        match = DELAY.match(line)
        if not match:
            if re.search(r"set_(input|output)_delay .*-(max|min) ", line):
                sys.exit(f"{path}:{index + 1}: cannot read '{line.strip()}'")
            continue
        head, kind, clock, bound, value, tail = match.groups()
        target = re.sub(r"\$(\w+)", lambda name: variables.get(name.group(1), name.group(0)), tail)
        port = interface_of(tail) or interface_of(target)
        if port is None:
            sys.exit(f"{path}:{index + 1}: no interface for '{line.strip()}'")
        lines[index] = head + budget(budgets, kind, bound, port, clock, f"{path}:{index + 1}") + tail
        count += 1
    open(path, "w").write("\n".join(lines))
    return count


def rewrite_entries(path, budgets):
    lines = open(path).read().split("\n")
    count = 0
    name = None
    for index, line in enumerate(lines):
        match = ENTRY_NAME.match(line)
        if match:
            name = match.group(1)
            continue
        match = ENTRY_VALUE.match(line)
        if not match:
            continue
        head, kind, low, high, tail = match.groups()
        port = interface_of(f'{name}"')
        if port is None:
            sys.exit(f"{path}:{index + 1}: no interface for port entry {name}")
        where = f"{path}:{index + 1}"
        low = budget(budgets, kind, "min", port, None, where)
        high = budget(budgets, kind, "max", port, None, where)
        lines[index] = f"{head}{low}, {high}{tail}"
        count += 1
    open(path, "w").write("\n".join(lines))
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, help="the block's hand-off SDC of the func mode")
    parser.add_argument("--sdc", nargs="+", required=True, help="column SDCs to rewrite")
    parser.add_argument("--entries", required=True, help="the column's sign-off timing settings")
    args = parser.parse_args()

    budgets = handoff_budgets(args.handoff)
    for path in args.sdc:
        print(f"{path}: {rewrite_sdc(path, budgets)} port delays")
    print(f"{args.entries}: {rewrite_entries(args.entries, budgets)} port entries")


if __name__ == "__main__":
    main()
