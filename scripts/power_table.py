# ============================================================================
# power_table.py
# Sign-off power by unit, cell group and clock gate
# ============================================================================

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tempfile
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

parser = argparse.ArgumentParser()
parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
parser.add_argument("odb", help="the database that the run measured")
parser.add_argument("--gates", help="gates.tsv of gate_activity.py on the same RTL")
parser.add_argument("--ungated", help="ungated.tsv of gate_activity.py on the same RTL")
parser.add_argument("--activity", help="activity/activity.tcl of the same sign-off run")
parser.add_argument("--limits", default=os.path.join(ROOT, "signoff", "kyanite_me.limits.toml"))
arguments = parser.parse_args()

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------

power = {}
cell_of = {}
with open(arguments.instances) as table:
    header = table.readline().rstrip("\n").split("\t")
    if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        sys.exit(f"unexpected columns in {arguments.instances}: {header}")
    for line in table:
        name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")[:6]
        cell_of[name] = cell
        power[name] = {"internal": float(internal) * 1e3, "switching": float(switching) * 1e3,
                       "leakage": float(leakage) * 1e3, "total": float(total) * 1e3}

# Sign-off adds each macro's stated power after the timer's table is written.
with open(arguments.limits, "rb") as handle:
    macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})

# ----------------------------------------------------------------------------
# Clock network from the database
# ----------------------------------------------------------------------------

# Every net reached from a clock port through any cell but a register or a
# macro, with its driver and its load pins.
CLOCK_NETS = r"""
read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set out [open $::env(POWER_NETS) w]
set pending {}
foreach port {clk clk_reg} {
  lappend pending [[$block findBTerm $port] getNet]
}
set seen {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set driver "-"
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]]
    if {[$iterm isOutputSignal]} {
      set driver $name
      continue
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    lappend loads "$name:[[$iterm getMTerm] getName]"
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  puts $out "[$net getName]\t$driver\t[join $loads { }]"
}
close $out
"""

with tempfile.TemporaryDirectory() as folder:
    script = os.path.join(folder, "clock_nets.tcl")
    nets_path = os.path.join(folder, "clock_nets.tsv")
    with open(script, "w") as handle:
        handle.write(CLOCK_NETS)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
                            env=dict(os.environ, POWER_ODB=arguments.odb, POWER_NETS=nets_path),
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(nets_path):
        sys.exit(f"openroad failed on {arguments.odb}:\n{result.stdout}{result.stderr}")
    nets = {}
    with open(nets_path) as handle:
        for line in handle:
            name, driver, loads = line.rstrip("\n").split("\t")
            nets[name] = (driver, [load.rsplit(":", 1) for load in loads.split()])

missing = {driver for driver, _ in nets.values() if driver != "-"} - power.keys()
if missing:
    sys.exit(f"{len(missing)} clock drivers are not in {arguments.instances}, such as {sorted(missing)[:3]}")

net_driven_by = {driver: name for name, (driver, _) in nets.items() if driver != "-"}
net_loads = {name: loads for name, (_, loads) in nets.items()}
net_of_input = {}
for name, loads in net_loads.items():
    for instance, _ in loads:
        net_of_input.setdefault(instance, name)

# ----------------------------------------------------------------------------
# Cell groups
# ----------------------------------------------------------------------------

def is_flop(cell):
    return re.match(r"(SDF|DFF|ASYNC_DFF|DHL|DLL)", cell) is not None


def is_gate(cell):
    return cell.startswith("ICG")


def is_macro(cell):
    return cell.startswith("fakeram")


def is_physical(cell):
    return re.match(r"(FILLER|TAPCELL|DECAP)", cell) is not None


# Cells on clock nets that drive nothing are the tree builder's dummy loads.
clock_cells = {instance for loads in net_loads.values() for instance, _ in loads
               if not (is_flop(cell_of[instance]) or is_gate(cell_of[instance])
                       or is_macro(cell_of[instance]))}
clock_buffers = {name for name in clock_cells if name in net_driven_by}
clock_loads = clock_cells - clock_buffers
delay_cells = {name for name in clock_buffers if name.split("/")[-1].startswith("clkdly")}
unknown = {cell_of[name] for name in clock_cells if not re.match(r"(BUF|INV|CKINV)", cell_of[name])}
if unknown:
    sys.exit(f"clock net cells that are neither buffers nor inverters: {sorted(unknown)}")


def group_of(name):
    cell = cell_of[name]
    if is_macro(cell):
        return "macro"
    if is_flop(cell):
        return "flop"
    if is_gate(cell):
        return "clock gate"
    if name in delay_cells:
        return "clock delay"
    if name in clock_buffers:
        return "clock buffer"
    if name in clock_loads:
        return "clock load"
    if is_physical(cell):
        return "fill and tap"
    return "combinational"


GROUPS = ("flop", "clock gate", "clock buffer", "clock delay", "clock load", "combinational",
          "macro", "fill and tap")
PARTS = ("internal", "switching", "leakage", "total")


def unit_of(name):
    first = name.split("/")[0]
    return first if "/" in name and first.startswith("u_") else "top level"


def macro_extra(name):
    return macro_mw.get(cell_of[name], 0.0)


by_group = {group: dict.fromkeys(PARTS + ("count", "added"), 0.0) for group in GROUPS}
by_unit = collections.defaultdict(lambda: dict.fromkeys(GROUPS + ("added",), 0.0))
for name, parts in power.items():
    group = group_of(name)
    for part in PARTS:
        by_group[group][part] += parts[part]
    by_group[group]["count"] += 1
    by_group[group]["added"] += macro_extra(name)
    by_unit[unit_of(name)][group] += parts["total"]
    by_unit[unit_of(name)]["added"] += macro_extra(name)

timer_total = sum(parts["total"] for parts in power.values())
added_total = sum(macro_extra(name) for name in power)
print(f"instances.tsv: {len(power)} instances, {timer_total:.3f} mW; sign-off adds "
      f"{added_total:.3f} mW of stated macro power (power.macro_mw), so {timer_total + added_total:.3f} mW")
print()

# By group
print("group            cells   internal  switching   leakage     total   share")
for group in GROUPS:
    row = by_group[group]
    total = row["total"] + row["added"]
    print(f"{group:<14} {int(row['count']):>7} {row['internal']:>10.3f} {row['switching']:>10.3f} "
          f"{row['leakage']:>9.4f} {total:>9.3f} {total / (timer_total + added_total):>7.1%}")
    if row["added"]:
        print(f"{'':<14} {'':>7} {'':>10} {'':>10} {'':>9} {row['added']:>9.3f}   of it stated macro power")
print()

# By unit
print("unit                   flop    gate  buffer   delay    load    comb   macro   total")
for unit in sorted(by_unit, key=lambda item: -sum(by_unit[item].values())):
    row = by_unit[unit]
    total = sum(row[group] for group in GROUPS) + row["added"]
    print(f"{unit:<19} {row['flop']:>7.3f} {row['clock gate']:>7.3f} {row['clock buffer']:>7.3f} "
          f"{row['clock delay']:>7.3f} {row['clock load']:>7.3f} {row['combinational']:>7.3f} "
          f"{row['macro'] + row['added']:>7.3f} {total:>7.3f}")
print()

# Clock network
# The timer puts a net's switching power on its driver, so the switching
# power of the clock drivers is that of the clock nets, wire and load pins.
# The net from the clock port itself has no driving instance.
clock_drivers = set(net_driven_by)
buffer_internal = sum(power[name]["internal"] + power[name]["leakage"] for name in clock_cells)
gate_internal = sum(power[name]["internal"] + power[name]["leakage"]
                    for name in power if is_gate(cell_of[name]))
net_switching = sum(power[name]["switching"] for name in clock_drivers)
gate_switching = sum(power[name]["switching"] for name in clock_drivers if is_gate(cell_of[name]))
clock_total = buffer_internal + gate_internal + net_switching
print("clock network                                   mW")
print(f"buffers, delays, loads: internal, leakage     {buffer_internal:>8.3f}")
print(f"clock gates: internal, leakage                {gate_internal:>8.3f}")
print(f"clock nets, switching                         {net_switching:>8.3f}")
print(f"  of it nets driven by clock gates            {gate_switching:>8.3f}")
print(f"total                                         {clock_total:>8.3f}")
print()

# ----------------------------------------------------------------------------
# Clock gate groups
# ----------------------------------------------------------------------------

# The flow splits large gates into copies named after them with _partN.
def rtl_gate(name):
    return re.sub(r"/u_icg(_part\d+)?$", "", name).replace("/", ".")


def below(net):
    buffers = []
    flops = []
    pending = [net]
    while pending:
        for instance, _ in net_loads.get(pending.pop(), []):
            if is_flop(cell_of.get(instance, "")):
                flops.append(instance)
            elif instance in clock_buffers:
                buffers.append(instance)
                pending.append(net_driven_by[instance])
            elif instance in clock_loads:
                buffers.append(instance)
    return buffers, flops


# A chain of buffers that feeds only this gate copy is part of its group.
def chain_ahead(instance):
    chain = []
    net = net_of_input.get(instance)
    while net is not None:
        driver = nets[net][0]
        if driver not in clock_buffers or len(net_loads[net]) != 1:
            break
        chain.append(driver)
        net = net_of_input.get(driver)
    return chain


open_share = {}
if arguments.gates:
    with open(arguments.gates) as table:
        columns = table.readline().rstrip("\n").split("\t")
        for line in table:
            row = dict(zip(columns, line.rstrip("\n").split("\t")))
            open_share[row["gate"]] = float(row["open"])

gate_groups = collections.defaultdict(lambda: dict(copies=0, flops=0, flop_mw=0.0, gate_mw=0.0,
                                                   below_mw=0.0, chain_mw=0.0, chain=0))
gated_flops = set()
for name in power:
    if not is_gate(cell_of[name]):
        continue
    group = gate_groups[rtl_gate(name)]
    group["copies"] += 1
    group["gate_mw"] += power[name]["total"]
    buffers, flops = below(net_driven_by.get(name))
    chain = chain_ahead(name)
    group["chain"] += len(chain)
    group["below_mw"] += sum(power[buffer]["total"] for buffer in buffers)
    group["chain_mw"] += sum(power[buffer]["total"] for buffer in chain)
    group["flops"] += len(flops)
    group["flop_mw"] += sum(power[flop]["total"] for flop in flops)
    gated_flops.update(flops)

# The netlist workload's open share of a gate, from its copies' output
# toggle rates at the signed-off period.
netlist_open = {}
if arguments.activity:
    with open(os.path.join(ROOT, "design.json")) as handle:
        period_s = json.load(handle)["clocks"][0]["period_ns"] * 1e-9
    # Pins are named with dots throughout, instances with slashes.
    gate_pins = {f"{name.replace('/', '.')}.GCLK": name for name in power if is_gate(cell_of[name])}
    rates = collections.defaultdict(list)
    with open(arguments.activity) as handle:
        for line in handle:
            match = re.match(r"set \"?::so::activity\((.*)\)\"? \{(\S+) (\S+)\}", line)
            if match and match.group(1).replace("\\", "") in gate_pins:
                instance = gate_pins[match.group(1).replace("\\", "")]
                rates[rtl_gate(instance)].append(float(match.group(2)))
    netlist_open = {name: sum(values) / len(values) * period_s / 2 for name, values in rates.items()}
    if not netlist_open:
        sys.exit(f"no clock gate output found in {arguments.activity}")

missing_gates = set(open_share) - set(gate_groups)
if missing_gates:
    sys.exit(f"gates of the activity table not found in the database: {sorted(missing_gates)[:5]}")

GROUP_PARTS = ("flop_mw", "gate_mw", "below_mw", "chain_mw")


def group_total(group):
    return sum(group[key] for key in GROUP_PARTS)


# Gate power holds the switching of its output net. Buffers below a gate
# and the delay chain that feeds only its copies are shown apart.
def share_text(shares, name):
    return f"{shares[name]:>7.3f}" if name in shares else "      -"


print("gate                                     copies  flops    flops    gates    below    chain"
      "    total    open  netlist")
for name in sorted(gate_groups, key=lambda item: -group_total(gate_groups[item])):
    group = gate_groups[name]
    print(f"{name:<40} {group['copies']:>6} {group['flops']:>6} {group['flop_mw']:>8.3f} "
          f"{group['gate_mw']:>8.3f} {group['below_mw']:>8.3f} {group['chain_mw']:>8.3f} "
          f"{group_total(group):>8.3f} {share_text(open_share, name)}  {share_text(netlist_open, name)}")

ungated = [name for name in power if is_flop(cell_of[name]) and name not in gated_flops]


# Ungated registers
# Netlist flops are named after their register bit, with the mapped cell
# type after a dollar sign.
def register_of(name):
    register = re.sub(r"(\[\d+\])+$", "", name.split("$")[0]).replace("/", ".")
    return re.sub(r"\[\d+\]", "[*]", register)


if arguments.ungated:
    changing = {}
    with open(arguments.ungated) as table:
        columns = table.readline().rstrip("\n").split("\t")
        for line in table:
            row = dict(zip(columns, line.rstrip("\n").split("\t")))
            changing[row["register"]] = (row["clock"], int(row["flops"]), float(row["changing"]))
    registers = collections.defaultdict(lambda: [0, 0.0])
    for name in ungated:
        registers[register_of(name)][0] += 1
        registers[register_of(name)][1] += power[name]["total"]
    print("ungated register                          clock    flops  mW     rtl flops  changing")
    for register, (count, milliwatts) in sorted(registers.items(), key=lambda item: -item[1][1]):
        clock, rtl_flops, share = changing.get(register, ("-", "-", None))
        share_text = f"{share:>9.3f}" if share is not None else "        -"
        print(f"{register:<41} {clock:<7} {count:>5} {milliwatts:>6.3f} {rtl_flops:>10} {share_text}")
    print()

chains = sum(group["chain"] for group in gate_groups.values())
print()
print(f"gated groups: {len(gate_groups)} gates, {sum(group['copies'] for group in gate_groups.values())} copies, "
      f"{sum(group['flops'] for group in gate_groups.values())} flops, "
      f"{sum(group_total(group) for group in gate_groups.values()):.3f} mW with {chains} chain buffers")
print(f"ungated flops: {len(ungated)}, {sum(power[name]['total'] for name in ungated):.3f} mW")
