"""Layout comparison of the reserve-range ECO against its base, from the two DEF files.

Every instance of the base must keep its master, place and orientation, fill around the new cells
aside. Every net whose wiring changed must be a net of a new cell, and the special nets must be
unchanged. With the router's rule-check reports of the route region on both layouts, the ECO's must
hold no marker that the base's lacks. The figures go to standard output; a breach exits with status 1.
"""
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)")


def sections(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for match in re.finditer(r"^(COMPONENTS|NETS|SPECIALNETS|PINS|VIAS|BLOCKAGES) \d+ ;\n(.*?)^END \1", text, re.M | re.S):
        found[match.group(1)] = match.group(2)
    for name in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
        if name not in found:
            sys.exit(f"reserve_range_compare: no {name} section in {path}")
    return found


def statements(section):
    """Statements of a section by name, each without its leading dash and trailing semicolon."""
    found = {}
    for statement in re.split(r";\s*\n", section):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- "):
            sys.exit(f"reserve_range_compare: unparsed statement {statement[:80]!r}")
        name = statement[2:].split(None, 1)[0]
        found[name] = statement
    return found


def components(section):
    found = {}
    for name, statement in statements(section).items():
        fields = statement.split()
        match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not match:
            sys.exit(f"reserve_range_compare: component {name} has no placement")
        found[name] = (fields[2], match.group(1), int(match.group(2)), int(match.group(3)), match.group(4))
    return found


def nets(section):
    found = {}
    for name, statement in statements(section).items():
        head, _, wiring = statement.partition("\n      + ROUTED")
        if not _:
            head, _, wiring = statement.partition("+ ROUTED")
        pins = frozenset(re.findall(r"\( (\S+) (\S+) \)", head))
        found[name] = (pins, wiring)
    return found


def markers(path):
    """Markers of a detailed-router rule-check report, each as its text with the lines joined."""
    with open(path) as handle:
        text = handle.read()
    found = re.findall(r"^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)$", text, re.M)
    if len(found) != text.count("violation type:"):
        sys.exit(f"reserve_range_compare: unparsed markers in {path}")
    return [" | ".join(marker) for marker in found]


def main():
    base_path, final_path = sys.argv[1:3]
    base = sections(base_path)
    final = sections(final_path)
    base_cells = components(base["COMPONENTS"])
    final_cells = components(final["COMPONENTS"])
    failures = []

    removed = sorted(set(base_cells) - set(final_cells))
    added = sorted(set(final_cells) - set(base_cells))
    moved = [name for name in base_cells if name in final_cells and base_cells[name][1:] != final_cells[name][1:]]
    resized = [name for name in base_cells if name in final_cells and base_cells[name][0] != final_cells[name][0]]
    fill_removed = [name for name in removed if FILL.match(base_cells[name][0])]
    cells_removed = [name for name in removed if not FILL.match(base_cells[name][0])]
    fill_added = [name for name in added if FILL.match(final_cells[name][0])]
    cells_added = [name for name in added if not FILL.match(final_cells[name][0])]
    print(f"reserve_range_compare: {len(base_cells)} base instances, {len(final_cells)} final")
    print(f"reserve_range_compare: cells added {len(cells_added)}, removed {len(cells_removed)}, resized {len(resized)}, moved {len(moved)}")
    print(f"reserve_range_compare: fill added {len(fill_added)}, removed {len(fill_removed)}")
    for name in cells_added:
        print(f"reserve_range_compare: cell added {name} {final_cells[name][0]} at {final_cells[name][2:]}")
    for name in cells_removed + resized + moved:
        failures.append(f"base cell {name} changed: {base_cells[name]} to {final_cells.get(name)}")

    base_nets = nets(base["NETS"])
    final_nets = nets(final["NETS"])
    new_cells = set(cells_added)
    nets_added = sorted(set(final_nets) - set(base_nets))
    nets_removed = sorted(set(base_nets) - set(final_nets))
    rerouted = sorted(name for name in base_nets if name in final_nets and base_nets[name][1] != final_nets[name][1])
    repinned = sorted(name for name in base_nets if name in final_nets and base_nets[name][0] != final_nets[name][0])
    print(f"reserve_range_compare: {len(base_nets)} base nets, {len(final_nets)} final; added {len(nets_added)}, removed {len(nets_removed)},"
          f" rerouted {len(rerouted)}, with changed pins {len(repinned)}")
    for name in nets_added + rerouted:
        on_new_cell = any(instance in new_cells for instance, _ in final_nets[name][0])
        state = "added" if name in nets_added else "rerouted"
        print(f"reserve_range_compare: net {state} {name}, {len(final_nets[name][0])} pins")
        if not on_new_cell:
            failures.append(f"net {name} {state} without a pin on a new cell")
    for name in nets_removed:
        failures.append(f"net {name} removed")
    for name in repinned:
        if name not in rerouted:
            failures.append(f"net {name} has new pins but its wiring is unchanged")

    for name in ("SPECIALNETS", "PINS", "BLOCKAGES"):
        if base.get(name) != final.get(name):
            failures.append(f"{name} section changed")
    if len(sys.argv) == 5:
        base_markers = markers(sys.argv[3])
        final_markers = markers(sys.argv[4])
        new_markers = [marker for marker in final_markers if marker not in base_markers]
        print(f"reserve_range_compare: route region rule check, base {len(base_markers)} markers, final {len(final_markers)},"
              f" new {len(new_markers)}")
        for marker in new_markers:
            failures.append(f"new marker {marker}")

    for failure in failures:
        print(f"reserve_range_compare: breach, {failure}")
    if failures:
        print(f"reserve_range_compare: FAIL, {len(failures)} breaches, the first: {failures[0]}")
    else:
        print("reserve_range_compare: PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
