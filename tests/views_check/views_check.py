# Pin lists of the hand-off views against the netlist

import os
import re
import sys

DESIGN = "usakos_llr"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def netlist_ports(path):
    """Port bits of the design's module, buses taken bit by bit."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^module\s+{DESIGN}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        return None
    names = [name.strip().lstrip("\\") for name in match.group(1).split(",") if name.strip()]
    widths = {}
    for direction, msb, lsb, declared in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(2), re.M):
        for name in declared.split(","):
            widths[name.strip().lstrip("\\")] = (msb, lsb)
    bits = set()
    for name in names:
        if name not in widths:
            print(f"views_check: {os.path.basename(path)} declares no direction for port {name}")
            return None
        msb, lsb = widths[name]
        if msb == "":
            bits.add(name)
        else:
            low, high = sorted((int(msb), int(lsb)))
            bits.update(f"{name}[{index}]" for index in range(low, high + 1))
    return bits


def read_list(path):
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        return [line.split() for line in handle if line.strip()]


def gds_labels(path):
    """Top cell name, its text labels, and the cells that hold nothing."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        return tops, set(), []
    top = layout.top_cell()
    labels = set()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.add(shape.text_string)
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    return tops, labels, empty


def differ(expected, found):
    missing = sorted(expected - found)
    extra = sorted(found - expected)
    words = []
    if missing:
        words.append(f"missing {len(missing)} ({', '.join(missing[:5])}{', ...' if len(missing) > 5 else ''})")
    if extra:
        words.append(f"extra {len(extra)} ({', '.join(extra[:5])}{', ...' if len(extra) > 5 else ''})")
    return "; ".join(words)


def main():
    views, work = sys.argv[1:3]
    libraries = sys.argv[3:]
    results = []

    def item(name, problem, detail):
        results.append(not problem)
        print(f"views_check: {'FAIL' if problem else 'PASS'} {name}, {problem or detail}")

    # netlist
    ports = netlist_ports(os.path.join(views, f"{DESIGN}.v"))
    if not ports:
        item(f"{DESIGN}.v", "no port list of module usakos_llr", "")
        print("views_check: FAIL (no netlist to compare with)")
        return 1
    item(f"{DESIGN}.v", "", f"{len(ports)} port bits")
    supplies = set(SUPPLIES)

    # netlist with supply pins
    powered = netlist_ports(os.path.join(views, f"{DESIGN}_pg.v"))
    if powered is None:
        item(f"{DESIGN}_pg.v", "no port list of module usakos_llr", "")
    else:
        item(f"{DESIGN}_pg.v", differ(ports | supplies, powered), f"the same {len(ports)} port bits with VDD and VSS")

    # abstract
    pins = read_list(os.path.join(work, "pins_lef.txt"))
    if pins is None:
        item(f"{DESIGN}.lef", "no pin list from OpenROAD", "")
    else:
        signal = {name for name, use in pins if name not in SUPPLIES}
        problem = differ(ports, signal)
        for name, use in SUPPLIES.items():
            if [name, use] not in pins:
                problem = "; ".join(filter(None, [problem, f"no {name} pin with USE {use}"]))
        item(f"{DESIGN}.lef", problem, f"{len(signal)} signal pins match, VDD and VSS as supply pins")

    # timing models
    for library in libraries:
        name = os.path.splitext(os.path.basename(library))[0]
        pins = read_list(os.path.join(work, f"pins_{name}.txt"))
        if pins is None:
            item(f"{name}.lib", "no pin list from OpenROAD", "")
            continue
        found = {words[0] for words in pins}
        item(f"{name}.lib", differ(ports, found - supplies), f"{len(found - supplies)} signal pins match")

    # layout
    gds = os.path.join(views, f"{DESIGN}.gds")
    tops, labels, empty = gds_labels(gds)
    if tops != [DESIGN]:
        item(f"{DESIGN}.gds", f"top cells {', '.join(tops) or 'none'}, not {DESIGN} alone", "")
    elif not labels:
        item(f"{DESIGN}.gds", "no pin labels in the top cell", "")
    else:
        problem = differ(ports | supplies, labels)
        if empty:
            problem = "; ".join(filter(None, [problem, f"empty cells {', '.join(empty)}"]))
        item(f"{DESIGN}.gds", problem, f"{len(labels - supplies)} signal labels match, VDD and VSS labelled, no empty cell")

    failed = results.count(False)
    if failed:
        print(f"views_check: {failed} of {len(results)} items failed")
        return 1
    print(f"views_check: {len(results)} items passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
