#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import subprocess
import sys

# A cell belongs to the first unit whose pattern matches its hierarchical name, so a part of a unit
# stands ahead of the unit.
UNITS = [
    ("input stage", r"u_input\."),
    ("delay line", r"u_delay\.(?!ring\.)"),
    ("slot ring", r"u_delay\.ring\."),
    ("peak detector", r"u_peak\."),
    ("excess", r"u_sched\.u_excess\."),
    ("scheduler", r"u_sched\."),
    ("rotation unit", r"u_solver\.rotation_unit\."),
    ("back-substitution", r"u_solver\.back_substitution\."),
    ("correction", r"u_solver\.correction\."),
    ("working sets", r"u_solver\.g_set\["),
    ("working-set reads and selects",
     r"u_solver\.(read_[xyuv]|coefficient|rhs_re|rhs_im|diagonal|pick_[kiy]|op_pick|rhs_pick|op_column_hot"
     r"|row_chosen|g_choice\.|chosen_|g_pick_set\[|gram_view|rhs_view|index_view|active_view|antenna_view)"),
    ("solver control", r"u_solver\."),
] + [("pulse generator %d" % gen, r"gen_gen\[%d\]\.u_gen\." % gen) for gen in range(6)] + [
    ("combine", r"u_combine\."),
    ("registers and APB", r"(u_regs|u_apb|u_sync_\w+|u_rst_\w+)\."),
]
UNIT_PATTERNS = [(name, re.compile(pattern)) for name, pattern in UNITS]
UNASSIGNED = "not attributed"

KINDS = ["flip-flops", "clock gates", "buffers", "inverters", "other logic", "macros"]

IDENT = r"(?:\\\S+|[A-Za-z_$][A-Za-z0-9_$]*)"
RE_MODULE = re.compile(r"^module\s+(" + IDENT + r")\s*\(")
RE_DECL = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENT + r")\s*;\s*$")
RE_INSTANCE = re.compile(r"^\s*(" + IDENT + r")\s+(" + IDENT + r")\s*\(\s*$")
RE_PIN = re.compile(r"^\s*\.(" + IDENT + r")\((.*)\),?\s*$")
RE_ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;\s*$")
RE_CONSTANT = re.compile(r"^\d+'[bhd][0-9a-fA-FxXzZ_]+$")
RE_BIT = re.compile(r"^(" + IDENT + r")\s*(?:\[(\d+)(?::(\d+))?\])?$")
RE_ANONYMOUS = re.compile(r"^(_\d+_|\$.*)$")


def fail(message):
    print("cell-count: FAIL: " + message)
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = []


def split_concat(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            return None
        return [part.strip() for part in text[1:-1].split(",") if part.strip()]
    return [text]


def expression_bits(module, text, where):
    parts = split_concat(text)
    if parts is None:
        fail("unparsed connection at " + where + ": " + text)
    bits = []
    for part in parts:
        if RE_CONSTANT.match(part):
            bits.append(None)
            continue
        match = RE_BIT.match(part)
        if not match:
            fail("unparsed connection at " + where + ": " + part)
        name = plain(match.group(1))
        if match.group(3) is not None:
            high, low = int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            bits.extend("%s[%d]" % (name, index) for index in range(high, low + step, step))
        elif match.group(2) is not None:
            bits.append("%s[%s]" % (name, match.group(2)))
        elif name not in module.widths:
            fail("undeclared net %s at %s" % (name, where))
        elif module.widths[name] is not None:
            high, low = module.widths[name]
            step = -1 if high >= low else 1
            bits.extend("%s[%d]" % (name, index) for index in range(high, low + step, step))
        else:
            bits.append(name)
    return bits


def read_netlist(path):
    modules = {}
    module = None
    instance = None
    in_header = False
    in_comment = False
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            where = "%s:%d" % (os.path.basename(path), number)
            text = line.strip()
            if in_comment:
                in_comment = "*/" not in text
                continue
            if not text or (text.startswith("(*") and text.endswith("*)")):
                continue
            if text.startswith("/*"):
                in_comment = "*/" not in text
                continue
            if in_header:
                in_header = not text.endswith(");")
                continue
            if module is None:
                match = RE_MODULE.match(text)
                if not match:
                    fail("unparsed line " + where + ": " + text)
                module = Module(plain(match.group(1)))
                if module.name in modules:
                    fail("module %s defined twice (%s)" % (module.name, where))
                modules[module.name] = module
                in_header = not text.endswith(");")
                continue
            if instance is not None:
                if text == ");":
                    module.instances.append(instance)
                    instance = None
                    continue
                match = RE_PIN.match(text)
                if not match:
                    fail("unparsed line " + where + ": " + text)
                instance[2].append((plain(match.group(1)), expression_bits(module, match.group(2), where)))
                continue
            if text == "endmodule":
                module = None
                continue
            match = RE_DECL.match(text)
            if match:
                name = plain(match.group(4))
                if match.group(2) is not None:
                    module.widths[name] = (int(match.group(2)), int(match.group(3)))
                else:
                    module.widths.setdefault(name, None)
                if match.group(1) != "wire":
                    module.ports[name] = match.group(1)
                continue
            match = RE_ASSIGN.match(text)
            if match:
                left = expression_bits(module, match.group(1), where)
                right = expression_bits(module, match.group(2), where)
                if len(left) != len(right):
                    fail("assignment of unequal widths at " + where)
                module.aliases.extend(zip(left, right))
                continue
            match = RE_INSTANCE.match(text)
            if match:
                instance = (plain(match.group(1)), plain(match.group(2)), [])
                continue
            fail("unparsed line " + where + ": " + text)
    if module is not None or instance is not None:
        fail("netlist ends inside module " + (module.name if module else "?"))
    return modules


def read_library(flow_home):
    lefs = sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/lef/fakeram*.lef")))
    if not lefs:
        fail("no ASAP7 LEF found under " + flow_home)
    directions = {}
    areas = {}
    for lef in lefs:
        macro = None
        pin = None
        with open(lef) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif macro and not pin and len(words) >= 4 and words[0] == "SIZE":
                    areas[macro] = float(words[1]) * float(words[3])
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "END" and words[1] == pin:
                    pin = None
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1].lower()
                    directions[macro][pin.split("[")[0]] = words[1].lower()
    return directions, areas


def kind_of(cell_type):
    if cell_type.startswith("fakeram"):
        return "macros"
    if cell_type.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF")):
        return "flip-flops"
    if cell_type.startswith("ICG"):
        return "clock gates"
    if cell_type.startswith("BUF") or cell_type.startswith("HB"):
        return "buffers"
    if cell_type.startswith("INV"):
        return "inverters"
    return "other logic"


def unit_of(name):
    for unit, pattern in UNIT_PATTERNS:
        if pattern.match(name):
            return unit
    return None


def count(path, flow_home, top):
    modules = read_netlist(path)
    if top not in modules:
        fail("top module %s not in %s" % (top, path))
    directions, areas = read_library(flow_home)

    # A kept module adds its instance name to the path, and a flattened one
    # leaves its path in the names of its flops and of the nets that its logic
    # drives. Logic cells are only numbered (_1234_), so one goes by the net it
    # drives, else by the one unit that its fanout reaches through numbered
    # nets, else by the one unit that drives its inputs.
    tally = collections.defaultdict(collections.Counter)
    area = collections.Counter()
    decided = collections.Counter()
    seen = set()

    def walk(module_name, prefix):
        module = modules[module_name]
        parent = {}

        def find(bit):
            root = bit
            while parent.get(root, root) != root:
                root = parent[root]
            parent[bit] = root if bit != root else bit
            return root

        for left, right in module.aliases:
            if left is not None and right is not None:
                parent[find(left)] = find(right)

        names = collections.defaultdict(set)
        drivers = collections.defaultdict(list)
        loads = collections.defaultdict(list)
        leaves = []
        for cell_type, cell_name, pins in module.instances:
            if cell_type in modules:
                child = modules[cell_type]
                unit = unit_of(prefix + cell_name + ".")
                for pin, bits in pins:
                    if pin not in child.ports:
                        fail("pin %s of %s%s is no port of %s" % (pin, prefix, cell_name, cell_type))
                    for bit in bits:
                        if bit is None:
                            continue
                        net = find(bit)
                        names[net].add(bit)
                        ends = loads if child.ports[pin] == "input" else drivers
                        ends[net].append(("unit", unit))
                continue
            if cell_type not in directions:
                fail("cell type %s of %s%s has no LEF view" % (cell_type, prefix, cell_name))
            index = len(leaves)
            leaves.append((cell_type, cell_name, pins))
            for pin, bits in pins:
                direction = directions[cell_type].get(pin)
                if direction is None:
                    fail("pin %s of %s %s%s is not in its LEF view" % (pin, cell_type, prefix, cell_name))
                for bit in bits:
                    if bit is None:
                        continue
                    net = find(bit)
                    names[net].add(bit)
                    ends = drivers if direction == "output" else loads
                    ends[net].append(("cell", index))

        def net_unit(net):
            for name in sorted(names[net]):
                if not RE_ANONYMOUS.match(name):
                    unit = unit_of(prefix + name)
                    if unit is not None:
                        return unit
            return None

        def nets_of(index, want_outputs):
            cell_type, _, pins = leaves[index]
            return [find(bit) for pin, bits in pins
                    if (directions[cell_type][pin] == "output") == want_outputs
                    for bit in bits if bit is not None]

        own = []
        for index, (cell_type, cell_name, pins) in enumerate(leaves):
            unit = None
            if not RE_ANONYMOUS.match(cell_name):
                unit = unit_of(prefix + cell_name)
            for net in nets_of(index, True):
                if unit is None:
                    unit = net_unit(net)
            own.append(unit)

        def reach(index, toward, memo):
            if index in memo:
                return memo[index]
            memo[index] = frozenset()
            found = set()
            for net in nets_of(index, toward == "fanout"):
                unit = net_unit(net)
                if unit is not None:
                    found.add(unit)
                    continue
                for kind, item in (drivers[net] if toward == "fanin" else loads[net]):
                    if kind == "unit":
                        if item is not None:
                            found.add(item)
                    elif own[item] is not None:
                        found.add(own[item])
                    else:
                        found |= reach(item, toward, memo)
            memo[index] = frozenset(found)
            return memo[index]

        fanout = {}
        fanin = {}
        for index, (cell_type, cell_name, pins) in enumerate(leaves):
            full_name = prefix + cell_name
            if full_name in seen:
                fail("cell %s counted twice" % full_name)
            seen.add(full_name)
            unit = own[index]
            how = "name"
            for toward, memo in (("fanout", fanout), ("fanin", fanin)):
                if unit is None:
                    reached = reach(index, toward, memo)
                    how = toward
                    if len(reached) == 1:
                        unit = next(iter(reached))
            if unit is None:
                unit = "%s (%s)" % (UNASSIGNED, prefix.rstrip(".") or top)
                how = "none"
            kind = kind_of(cell_type)
            tally[unit][kind] += 1
            if kind == "inverters" and any(drivers[net] and drivers[net][0][0] == "cell"
                                           and kind_of(leaves[drivers[net][0][1]][0]) == "flip-flops"
                                           for net in nets_of(index, False)):
                tally[unit]["at flop outputs"] += 1
            area[unit] += areas.get(cell_type, 0.0)
            decided[how] += 1

        for cell_type, cell_name, pins in module.instances:
            if cell_type in modules:
                walk(cell_type, prefix + cell_name + ".")

    walk(top, "")
    return tally, area, decided, len(seen)


def yosys_count(path, top):
    script = "read_verilog %s; hierarchy -top %s; stat" % (path, top)
    try:
        result = subprocess.run(["yosys", "-p", script], capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail("yosys could not count the netlist: %s" % error)
    if result.returncode != 0:
        fail("yosys could not read the netlist: " + (result.stdout + result.stderr).strip()[-500:])
    hierarchy = result.stdout.split("=== design hierarchy ===")
    totals = re.findall(r"^\s+(\d+)\s+(?:\S+\s+)?cells$", hierarchy[-1], re.M)
    if len(hierarchy) < 2 or not totals:
        fail("no cell count in the yosys statistics")
    return int(totals[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="cfr_top")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.netlist):
        fail("no netlist " + arguments.netlist)
    sys.setrecursionlimit(20000)
    tally, area, decided, cells = count(arguments.netlist, arguments.flow_home, arguments.top)

    columns = ["flops", "gates", "buffers", "inverters", "at flops", "logic", "macros", "total", "um2"]
    width = max(len(unit) for unit in list(tally) + ["total"])
    print("%-*s" % (width, "unit") + "".join("%10s" % column for column in columns))
    order = [name for name, _ in UNITS] + sorted(unit for unit in tally if unit.startswith(UNASSIGNED))
    totals = collections.Counter()
    total_area = 0.0
    for unit in order:
        if unit not in tally:
            continue
        row = tally[unit]
        figures = [row[kind] for kind in KINDS]
        figures.insert(4, row["at flop outputs"])
        totals.update(row)
        total_area += area[unit]
        print("%-*s" % (width, unit) + "".join("%10d" % figure for figure in figures)
              + "%10d%10.1f" % (sum(row[kind] for kind in KINDS), area[unit]))
    figures = [totals[kind] for kind in KINDS]
    figures.insert(4, totals["at flop outputs"])
    counted = sum(totals[kind] for kind in KINDS)
    print("%-*s" % (width, "total") + "".join("%10d" % figure for figure in figures)
          + "%10d%10.1f" % (counted, total_area))
    print("decided by " + ", ".join("%s %d" % (how, decided[how]) for how in ("name", "fanout", "fanin", "none")))

    reference = yosys_count(arguments.netlist, arguments.top)
    print("cells in the netlist (yosys stat): %d" % reference)

    missing = [name for name, _ in UNITS if name not in tally and not name.startswith("pulse generator")]
    missing += ["pulse generator %d" % index for index in range(4) if "pulse generator %d" % index not in tally]
    if missing:
        fail("no cell in " + ", ".join(missing))
    if counted != cells or counted != reference:
        fail("%d cells counted, %d in the netlist" % (counted, reference))
    print("cell-count: PASS, %d cells" % counted)


if __name__ == "__main__":
    main()
