"""Port slacks by interface from a sign-off run's timing tables, for the integration notes.

    python3 scripts/port_slacks.py build/signoff/murex_dma

Reads timing/MODE/CORNER/sta.tsv of the run (the rows 'slack max setup', 'slack min hold' and their
'output' forms: the endpoint's worst slack in ns, the endpoint and the start point of that path). An
input's slack is the smallest over the endpoints whose worst path starts at it; an output's is its own
row. Prints setup at SS and hold at FF for the functional mode, and the smallest port setup slack of
the shift mode at SS, in ps. Fails on a missing table or a group without a row.
"""
import re
import sys

GROUPS = [
    ("m<n>_axi_* inputs", "in", r"m[0-3]_axi_(arready|awready|wready|rvalid|rdata|rid|rresp|rlast|bvalid|bid|bresp)\b"),
    ("m<n>_axi_* outputs", "out", r"m[0-3]_axi_"),
    ("evt", "in", r"evt\["),
    ("irq_done, irq_error", "out", r"irq_(done|error)"),
    ("ring_in_*", "in", r"ring_in_"),
    ("ring_out_*", "out", r"ring_out_"),
    ("scan_in", "in", r"scan_in\["),
    ("scan_out", "out", r"scan_out\["),
    ("rst_n", "in", r"rst_n$"),
    ("ring_rst_n", "in", r"ring_rst_n$"),
]


def rows(run, mode, corner):
    path = f"{run}/timing/{mode}/{corner}/sta.tsv"
    found = []
    with open(path) as table:
        for line in table:
            field = line.rstrip("\n").split("\t")
            if field[0] != "slack":
                continue
            if len(field) != 7:
                sys.exit(f"port_slacks: unparsed row in {path}: {line.strip()}")
            _, _, kind, _, slack, end, start = field
            found.append((kind, float(slack) * 1000.0, end, start))
    if not found:
        sys.exit(f"port_slacks: no slack rows in {path}")
    return found


def port_slack(table, check, direction, pattern):
    rule = re.compile(r"^(?:" + pattern + r")")
    values = []
    for kind, slack, end, start in table:
        if direction == "in" and kind == check and rule.match(start) and "/" not in start:
            values.append(slack)
        if direction == "out" and kind == "output " + check and rule.match(end):
            values.append(slack)
    return min(values) if values else None


def main():
    run = sys.argv[1]
    setup = rows(run, "func", "SS")
    hold = rows(run, "func", "FF")
    shift = rows(run, "shift", "SS")
    print("group | setup SS (ps) | hold FF (ps)")
    for name, direction, pattern in GROUPS:
        s = port_slack(setup, "setup", direction, pattern)
        h = port_slack(hold, "hold", direction, pattern)
        if s is None:
            sys.exit(f"port_slacks: no setup row for {name}")
        print(f"{name} | {s:.1f} | " + ("no hold check" if h is None else f"{h:.1f}"))
    worst = None
    for kind, slack, end, start in shift:
        port = (kind == "setup" and "/" not in start) or kind == "output setup"
        if port and (worst is None or slack < worst[0]):
            worst = (slack, start if kind == "setup" else end)
    if worst is None:
        sys.exit("port_slacks: no port row in the shift mode")
    print(f"shift mode, smallest port setup slack at SS | {worst[0]:.1f} | {worst[1]}")


if __name__ == "__main__":
    main()
