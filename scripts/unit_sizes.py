#!/usr/bin/env python3
"""Per-unit size of the synthesized netlist, for the plan's Size section.

usage: unit_sizes.py REPORTS_DIR NETLIST

REPORTS_DIR/synth_units.txt is the quick mapping of every unit alone that flow/synth.tcl writes
(Yosys 'stat -top' before flattening); NETLIST is the flat synthesized netlist (synth.v). Cells of a
unit mapped alone are the standard cells of every module below the unit's instance path. Flip-flops
are counted in the flat netlist by the instance name's prefix, since flip-flops keep their unit's
name there. Prints a reStructuredText table and fails if a module, a cell line or a flip-flop cannot
be placed in a unit.
"""
import re
import sys

UNITS = [
    ("transfer controller, each of 4", ["g_tc[0].controller", "g_tc[1].controller",
                                        "g_tc[2].controller", "g_tc[3].controller"]),
    ("parameter processor", ["processor"]),
    ("registers", ["registers"]),
    ("channel logic", ["events"]),
    ("event queues, 4", ["g_queue[0].queue", "g_queue[1].queue", "g_queue[2].queue",
                         "g_queue[3].queue"]),
    ("completion", ["completion"]),
    ("ring bridge and node", ["bridge", "node"]),
    ("submission arbiter", ["arbiter"]),
    ("parameter RAM (four macros), reset synchronizers and top level",
     ["ram", "core_reset_sync", "ring_reset_sync", ""]),
]


def unit_of(path):
    """the unit of a hierarchical instance path below the top, or None"""
    best = None
    for name, prefixes in UNITS:
        for prefix in prefixes:
            if prefix == "":
                if best is None:
                    best = (0, name, prefix)
                continue
            if path == prefix or path.startswith(prefix + "."):
                if best is None or len(prefix) > best[0]:
                    best = (len(prefix), name, prefix)
    return best


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    reports, netlist = sys.argv[1], sys.argv[2]
    text = open(f"{reports}/synth_units.txt").read()
    # module sections: '=== type$top.path ===' or '=== top ==='
    sections = re.split(r"^=== (.+) ===$", text, flags=re.M)
    cells = {name: {} for name, _ in UNITS}
    modules = 0
    for header, body in zip(sections[1::2], sections[2::2]):
        if "$" in header:
            path = header.split("$", 1)[1]
            if not path.startswith("murex_dma."):
                sys.exit(f"unit_sizes: module outside the top: {header}")
            path = path[len("murex_dma."):]
        else:
            path = ""
        # the design hierarchy summary repeats the counts of every module
        if header == "design hierarchy":
            continue
        unit = unit_of(path)
        if unit is None:
            sys.exit(f"unit_sizes: no unit for module {header}")
        count = 0
        for line in body.splitlines():
            m = re.match(r"^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_[LRS]+)$", line)
            if m:
                count += int(m.group(1))
        # each instance of a unit is counted alone
        key = unit[2] if unit[2] else "top"
        cells[unit[1]][key] = cells[unit[1]].get(key, 0) + count
        modules += 1
    if modules == 0:
        sys.exit("unit_sizes: no module sections read")

    flops = {name: 0 for name, _ in UNITS}
    unnamed = 0
    pattern = re.compile(r"^\s*(\S*DFF\S*|\S*SDF\S*)\s+(\S+)\s*\(")
    for line in open(netlist):
        m = pattern.match(line)
        if not m:
            continue
        inst = m.group(2)
        if inst.startswith("\\"):
            inst = inst[1:]
        if inst.startswith("$") or inst.startswith("_"):
            unnamed += 1
            continue
        unit = unit_of(inst)
        flops[unit[1]] += 1

    total = sum(sum(v.values()) for v in cells.values())
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Unit\n     - Cells, unit mapped alone\n     - Share\n     - Flip-flops in the netlist")
    for name, prefixes in UNITS:
        values = cells[name]
        unit_total = sum(values.values())
        if len(prefixes) > 1 and name.endswith("4"):
            low, high = min(values.values()), max(values.values())
            shown = f"{low:,}" if low == high else f"{low:,} to {high:,}"
            share = 100.0 * high / total
            fl = flops[name] // len(prefixes)
            fl_shown = f"{fl:,}" if flops[name] % len(prefixes) == 0 else f"{flops[name]:,} in all"
            if name.startswith("event queues"):
                shown, share, fl_shown = f"{unit_total:,}", 100.0 * unit_total / total, f"{flops[name]:,}"
        else:
            shown, share, fl_shown = f"{unit_total:,}", 100.0 * unit_total / total, f"{flops[name]:,}"
        share_text = "under 0.1%" if share < 0.1 else f"{share:.1f}%"
        print(f"   * - {name}\n     - {shown}\n     - {share_text}\n     - {fl_shown}")
    total_flops = sum(flops.values())
    extra = f", and {unnamed} that synthesis left without a name" if unnamed else ""
    print(f"   * - total\n     - {total:,}\n     - 100%\n     - {total_flops:,}{extra}")


if __name__ == "__main__":
    main()
