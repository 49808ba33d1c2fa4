# ============================================================================
# gate_activity.py
# Workload activity of every clock gate and ungated register
# ============================================================================

import argparse
import collections
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH_TOP = "kyanite_me_tb"
DUT = BENCH_TOP + ".dut"
FLOP_CELLS = ("$dff", "$adff", "$sdff", "$dffe", "$adffe", "$sdffe", "$aldff", "$dffsr")
ROOT_CLOCKS = ("clk", "clk_reg")

parser = argparse.ArgumentParser()
parser.add_argument("work", help="scratch folder for the build, the dump and the tables")
parser.add_argument("--replace", action="append", default=[], metavar="FILE=PATH",
                    help="simulate PATH in place of the design file FILE")
parser.add_argument("--netlist", help="synthesized netlist of the same RTL, for its flop counts")
parser.add_argument("--before", help="work folder of an earlier run, shown beside this one")
parser.add_argument("--keep-dump", action="store_true")
arguments = parser.parse_args()

work = os.path.abspath(arguments.work)
os.makedirs(work, exist_ok=True)


def run(command, log_name):
    with open(os.path.join(work, log_name), "w") as log:
        result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"{command[0]} failed, see {os.path.join(work, log_name)}")


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

with open(os.path.join(ROOT, "design.json")) as handle:
    design = json.load(handle)

replacements = dict(item.split("=", 1) for item in arguments.replace)
for name in replacements:
    if name not in design["files"]:
        sys.exit(f"{name} is not a design file")
rtl_files = [os.path.abspath(replacements.get(name, os.path.join(ROOT, name)))
             for name in design["files"]]
bench_files = [os.path.join(ROOT, name) for name in design["bench"]["files"]]
macro_models = [os.path.join(ROOT, name) for name in design["bench"]["files"]
                if os.path.basename(name).startswith("fakeram")]

# ----------------------------------------------------------------------------
# Flops and their clocks, from the elaborated RTL
# ----------------------------------------------------------------------------

# Clock gates stay as instances, so each flop's clock net leads to one of
# them or to a clock port.
with open(os.path.join(work, "flops.ys"), "w") as script:
    script.write(f"read_verilog -lib {' '.join(macro_models)}\n")
    script.write(f"read_slang --top {design['top']} --blackboxed-module kme_clock_gate "
                 f"{' '.join(rtl_files)}\n")
    script.write(f"hierarchy -top {design['top']}\n")
    script.write("proc\nflatten\nopt_clean\nwrite_json flops.json\n")
run(["yosys", "-m", "slang", "-q", "flops.ys"], "yosys.log")

with open(os.path.join(work, "flops.json")) as handle:
    module = json.load(handle)["modules"][design["top"]]

bit_names = collections.defaultdict(list)
for name, net in module["netnames"].items():
    if net.get("hide_name"):
        continue
    for index, bit in enumerate(net["bits"]):
        if isinstance(bit, int):
            bit_names[bit].append((name, index))

gates = {}
gate_of_net = {}
for name, cell in module["cells"].items():
    if cell["type"] == "kme_clock_gate":
        gates[name] = {"unit": name.split(".")[0]}
        gate_of_net[cell["connections"]["gated_clk"][0]] = name


def clock_source(bit):
    if bit in gate_of_net:
        return gate_of_net[bit]
    for name, _ in bit_names.get(bit, []):
        if name in ROOT_CLOCKS:
            return name
    sys.exit(f"a flop clock net ({bit_names.get(bit)}) reaches no gate or clock port")


# The frontend names each flop cell after the register it drives.
flop_clock = {}
flop_register = {}
for cell_name, cell in module["cells"].items():
    if cell["type"] in FLOP_CELLS:
        source = clock_source(cell["connections"]["CLK"][0])
        register = cell_name.split("$driver$", 1)[-1]
        while register not in module["netnames"] and register.endswith("]"):
            register = register[:register.rindex("[")]
        for bit in cell["connections"]["Q"]:
            flop_clock[bit] = source
            if bit in module["netnames"].get(register, {}).get("bits", []):
                flop_register[bit] = register
    elif cell["type"] not in ("kme_clock_gate",) and ("latch" in cell["type"]
                                                      or cell["type"].startswith("$sr")):
        sys.exit(f"unexpected storage cell {cell['type']}")

memory_clock = {}
for cell in module["cells"].values():
    if cell["type"].startswith("$memwr"):
        memory = cell["parameters"]["MEMID"].lstrip("\\")
        source = clock_source(cell["connections"]["CLK"][0])
        if memory_clock.setdefault(memory, source) != source:
            sys.exit(f"memory {memory} is written on two clocks")

# ----------------------------------------------------------------------------
# Workload run with a full dump
# ----------------------------------------------------------------------------

dump_path = os.path.join(work, "workload.vcd")
monitor_path = os.path.join(work, "kme_activity_dump.sv")
with open(monitor_path, "w") as monitor:
    monitor.write(f"""module kme_activity_dump;
  initial begin
    $dumpfile("{dump_path}");
    $dumpvars(0, {DUT});
  end
endmodule
""")

# The monitor is a second root, so the model takes the name of neither.
run(["verilator", "--binary", "--timing", "--trace",
     "--trace-max-width", "4096", "--trace-max-array", "4096",
     "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP",
     "-j", "2", "--build-jobs", "2", "-Mdir", "obj", "-o", "activity",
     *rtl_files, *bench_files, monitor_path], "verilator.log")

bench_log = os.path.join(work, "bench.log")
period_ns = design["clocks"][0]["period_ns"]
with open(bench_log, "w") as log:
    result = subprocess.run([os.path.join(work, "obj", "activity"), "+test=workload",
                             f"+period_ns={period_ns}"],
                            cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
with open(bench_log) as log:
    bench_lines = log.read().splitlines()
passed = [line for line in bench_lines if line.startswith("BENCH ")]
if result.returncode != 0 or passed[-1:] != ["BENCH PASS"]:
    sys.exit(f"the workload run failed, see {bench_log}")

# ----------------------------------------------------------------------------
# Dump header
# ----------------------------------------------------------------------------

dump = open(dump_path)
scope = []
dump_vars = {}
for line in dump:
    words = line.split()
    if not words:
        continue
    if words[0] == "$scope":
        scope.append(words[2])
    elif words[0] == "$upscope":
        scope.pop()
    elif words[0] == "$var":
        dump_vars[".".join(scope + [words[4]])] = (words[3], int(words[2]))
    elif words[0] == "$enddefinitions":
        break


def dump_name(name):
    return f"{DUT}.{name}"


array_index = collections.defaultdict(list)
for path, variable in dump_vars.items():
    match = re.fullmatch(r"(.*?)((?:\[\d+\])+)", path)
    if match:
        index = tuple(int(number) for number in re.findall(r"\d+", match.group(2)))
        array_index[match.group(1)].append((index, variable))


def array_elements(name):
    return [variable for _, variable in sorted(array_index.get(dump_name(name), []))]


# A flop bit that the frontend did not name is given the name fully made of
# flops of one clock in the deepest scope. Unpacked arrays are dumped element
# by element, element 0 in the highest bits of the elaborated vector.
def name_score(name):
    net = module["netnames"][name]
    clocks = {flop_clock.get(bit) for bit in net["bits"]}
    seen = dump_name(name) in dump_vars or bool(array_elements(name))
    return (seen, len(clocks) == 1 and None not in clocks, name.count("."), -len(name))


score_cache = {}
owners = collections.defaultdict(lambda: collections.defaultdict(int))
for bit, source in flop_clock.items():
    names = bit_names.get(bit)
    if not names:
        sys.exit(f"flop bit {bit} has no name")
    if bit in flop_register:
        names = [item for item in names if item[0] == flop_register[bit]]
    for name, _ in names:
        if name not in score_cache:
            score_cache[name] = name_score(name)
    name, index = max(names, key=lambda item: score_cache[item[0]])
    if not score_cache[name][0]:
        sys.exit(f"{name} is not in the dump")
    owners[name][source] |= 1 << index


def register_group(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def unit_of(name):
    first = name.split(".")[0]
    return first if first.startswith("u_") and "." in name else "top"


groups = {}
watched = collections.defaultdict(list)
for name, sources in owners.items():
    width = len(module["netnames"][name]["bits"])
    identifiers = [dump_vars[dump_name(name)]] if dump_name(name) in dump_vars \
        else array_elements(name)
    for source, mask in sources.items():
        key = source if source in gates else (source, unit_of(name), register_group(name))
        group = groups.setdefault(key, {"flops": 0})
        group["flops"] += bin(mask).count("1")
        if len(identifiers) == 1:
            watched[identifiers[0][0]].append((key, mask))
        else:
            element_width = identifiers[0][1]
            for element, (identifier, _) in enumerate(identifiers):
                shift = (len(identifiers) - 1 - element) * element_width
                part = (mask >> shift) & ((1 << element_width) - 1)
                if part:
                    watched[identifier].append((key, part))
        if width != sum(item[1] for item in identifiers):
            sys.exit(f"{name} has {width} bits in RTL and a different width in the dump")

for memory, source in memory_clock.items():
    elements = array_elements(memory)
    if not elements:
        sys.exit(f"memory {memory} is not in the dump")
    key = source if source in gates else (source, unit_of(memory), register_group(memory))
    group = groups.setdefault(key, {"flops": 0})
    for identifier, width in elements:
        group["flops"] += width
        watched[identifier].append((key, (1 << width) - 1))

for name in gates:
    groups.setdefault(name, {"flops": 0})

clock_ids = {}
for source in list(gates) + list(ROOT_CLOCKS):
    path = dump_name(f"{source}.gated_clk" if source in gates else source)
    if path not in dump_vars:
        sys.exit(f"{path} is not in the dump")
    clock_ids.setdefault(dump_vars[path][0], []).append(source)
reset_id = dump_vars[dump_name("rst_n")][0]

# ----------------------------------------------------------------------------
# Dump changes
# ----------------------------------------------------------------------------

for group in groups.values():
    group.update(changes=0, opens=0, holding=0, toggles=0, stray=0)
cycles = dict.fromkeys(ROOT_CLOCKS, 0)
values = collections.defaultdict(int)
pending = {}
counting = False


def settle():
    global counting
    rose = set()
    changed = set()
    for identifier, text in pending.items():
        new = int(text.translate(str.maketrans("xzXZ", "0000")), 2)
        old = values[identifier]
        values[identifier] = new
        if identifier in clock_ids and old == 0 and new == 1:
            rose.update(clock_ids[identifier])
        difference = old ^ new
        if not difference or not counting:
            continue
        for key, mask in watched.get(identifier, ()):
            toggled = difference & mask
            if toggled:
                changed.add(key)
                groups[key]["toggles"] += toggled.bit_count()
    pending.clear()
    if counting:
        for clock in ROOT_CLOCKS:
            if clock in rose:
                cycles[clock] += 1
        for key in changed:
            source = key if isinstance(key, str) else key[0]
            groups[key]["changes"] += 1
            if source not in rose:
                groups[key]["stray"] += 1
        for name in gates:
            if name in rose:
                groups[name]["opens"] += 1
                if name not in changed:
                    groups[name]["holding"] += 1
    counting = counting or values[reset_id] == 1


for line in dump:
    head = line[0]
    if head == "#":
        settle()
    elif head == "b":
        text, identifier = line[1:].split()
        if identifier in watched or identifier in clock_ids or identifier == reset_id:
            pending[identifier] = text
    elif head in "01xzXZ":
        identifier = line[1:].strip()
        if identifier in watched or identifier in clock_ids or identifier == reset_id:
            pending[identifier] = head
settle()
dump.close()
if not arguments.keep_dump:
    os.remove(dump_path)

strays = {str(key): group["stray"] for key, group in groups.items() if group["stray"]}
if strays:
    sys.exit(f"flops changed without an edge of their clock: {strays}")

# ----------------------------------------------------------------------------
# Netlist flop counts
# ----------------------------------------------------------------------------

netlist_flops = {}
if arguments.netlist:
    text = open(arguments.netlist).read()
    instance = re.compile(r"^\s+(\\?\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.M | re.S)
    for body in re.findall(r"^module \S+ \(.*?\);(.*?)^endmodule", text, re.M | re.S):
        local_gates = {}
        counts = collections.Counter()
        for cell, name, pins in instance.findall(body):
            cell = cell.lstrip("\\")
            if cell.startswith("kme_clock_gate$"):
                net = re.search(r"\.gated_clk\((.*?)\)", pins).group(1).strip()
                local_gates[net] = cell.split("$", 1)[1].split(".", 1)[1]
            elif re.match(r"(DFF|SDF|ASYNC_DFF)", cell):
                counts[re.search(r"\.CLK\((.*?)\)", pins).group(1).strip()] += 1
        for net, gate in local_gates.items():
            netlist_flops[gate] = counts[net]

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def share(part, whole):
    return part / whole if whole else 0.0


gate_rows = []
for name in sorted(gates, key=lambda item: [int(text) if text.isdigit() else text
                                             for text in re.split(r"(\d+)", item)]):
    group = groups[name]
    gate_rows.append({
        "gate": name,
        "unit": gates[name]["unit"],
        "flops_rtl": group["flops"],
        "flops_netlist": netlist_flops.get(name, ""),
        "open": round(share(group["opens"], cycles["clk"]), 4),
        "open_holding": round(share(group["holding"], group["opens"]), 4),
        "toggle_rate": round(share(group["toggles"], group["flops"] * cycles["clk"]), 4),
    })

ungated_rows = []
for key in sorted(key for key in groups if not isinstance(key, str)):
    clock, unit, register = key
    group = groups[key]
    ungated_rows.append({
        "clock": clock,
        "unit": unit,
        "register": register,
        "flops": group["flops"],
        "changing": round(share(group["changes"], cycles[clock]), 4),
        "toggle_rate": round(share(group["toggles"], group["flops"] * cycles[clock]), 4),
    })


def write_table(path, rows):
    with open(path, "w") as table:
        table.write("\t".join(rows[0]) + "\n")
        for row in rows:
            table.write("\t".join(str(value) for value in row.values()) + "\n")


write_table(os.path.join(work, "gates.tsv"), gate_rows)
write_table(os.path.join(work, "ungated.tsv"), ungated_rows)
with open(os.path.join(work, "cycles.json"), "w") as handle:
    json.dump(cycles, handle)

figure = [line for line in bench_lines if line.startswith("FIGURE")]
print(f"workload: {cycles['clk']} clk cycles, {cycles['clk_reg']} clk_reg cycles from reset "
      f"release, {' '.join(figure)}")
print(f"clock gates: {len(gates)}, gated flops {sum(row['flops_rtl'] for row in gate_rows)}, "
      f"ungated flops {sum(row['flops'] for row in ungated_rows)}")
print()

before = {}
if arguments.before:
    with open(os.path.join(arguments.before, "gates.tsv")) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            before[row["gate"]] = row

# Units
# Clocked flops a cycle counts a gated flop in each open cycle and an
# ungated one in every cycle of its clock.
units = collections.defaultdict(lambda: collections.Counter())
for row in gate_rows:
    unit = units[row["unit"]]
    unit["gates"] += 1
    unit["gated"] += row["flops_rtl"]
    unit["clocked"] += groups[row["gate"]]["opens"] * row["flops_rtl"] / cycles["clk"]
    unit["holding"] += groups[row["gate"]]["holding"] * row["flops_rtl"] / cycles["clk"]
for row in ungated_rows:
    unit = units[row["unit"]]
    unit["ungated"] += row["flops"]
    unit["clocked"] += row["flops"] * (1.0 if row["clock"] == "clk" else cycles["clk_reg"] / cycles["clk"])
print("unit                 gates  gated  ungated  clocked a cycle  of it held")
for name in sorted(units, key=lambda item: -units[item]["clocked"]):
    unit = units[name]
    print(f"{name:<20} {unit['gates']:>5} {unit['gated']:>6} {unit['ungated']:>8} "
          f"{unit['clocked']:>16.1f} {unit['holding']:>11.1f}")
print(f"{'total':<20} {sum(unit['gates'] for unit in units.values()):>5} "
      f"{sum(unit['gated'] for unit in units.values()):>6} "
      f"{sum(unit['ungated'] for unit in units.values()):>8} "
      f"{sum(unit['clocked'] for unit in units.values()):>16.1f} "
      f"{sum(unit['holding'] for unit in units.values()):>11.1f}")
print()

# Clock gates
columns = "gate                                      flops  netlist   open  holding  toggle"
if before:
    columns += "   | before: flops   open  holding"
print(columns)
for row in gate_rows:
    line = (f"{row['gate']:<40} {row['flops_rtl']:>6} {str(row['flops_netlist']):>8} "
            f"{row['open']:>6.3f} {row['open_holding']:>8.3f} {row['toggle_rate']:>7.3f}")
    if before:
        old = before.get(row["gate"])
        line += (f"   | {old['flops_rtl']:>13} {float(old['open']):>6.3f} "
                 f"{float(old['open_holding']):>8.3f}") if old else "   | (none)"
    print(line)
for name, old in before.items():
    if name not in gates:
        print(f"{name:<40} {'':>6} {'':>8} {'':>6} {'':>8} {'':>7}   | "
              f"{old['flops_rtl']:>13} {float(old['open']):>6.3f} {float(old['open_holding']):>8.3f}")
print()

# Ungated registers
print("clock    unit           register                                   flops  changing  toggle")
for row in ungated_rows:
    print(f"{row['clock']:<8} {row['unit']:<14} {row['register']:<42} {row['flops']:>5} "
          f"{row['changing']:>9.3f} {row['toggle_rate']:>7.3f}")
