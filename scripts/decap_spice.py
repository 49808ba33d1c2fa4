# ============================================================================
# decap_spice.py
# Decap capacitance and leakage from the kit's cell netlists
# ============================================================================

import argparse
import concurrent.futures
import gzip
import math
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SUFFIX = "_ASAP7_75t_L"
DECAPS = ["DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]
AC_FREQUENCY = 10e6
RAMP = 20e-12
SETTLE = 200e-12

# Leakage is read as the drop across a series resistor in the supply. The
# source's own branch current carries about 10 pA of solver noise with the
# milliohm extraction resistors, which is more than a decap draws. Each
# resistor drops under 0.3% of the supply at its cells' leakage, and it is
# shorted for the AC and transient runs.
DECAP_SENSE = 10e6
LOGIC_SENSE = 100e3
SHORT = 1e-3


# Logic cells measured for comparison with Liberty, with their input pins
# and the library group that holds them.
REFERENCE_CELLS = {
    "INVx1":   (["A"], "INVBUF", "220122"),
    "NAND2x1": (["A", "B"], "SIMPLE", "211120"),
}
CAPACITANCE_CELL = "INVx1"

parser = argparse.ArgumentParser()
parser.add_argument("out", nargs="?", default=os.path.join(ROOT, "build", "checks", "decap_spice"),
                    help="folder for the decks and the ngspice logs")
parser.add_argument("--cells", nargs="+", default=DECAPS, metavar="CELL",
                    help="decap cells without the library suffix")
parser.add_argument("--cache", default="/var/cache/kme_spice",
                    help="folder for the compiled model and the converted netlist")
parser.add_argument("--pdk", default="/opt/pdk/asap7")
parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
parser.add_argument("--jobs", type=int, default=2, help="parallel ngspice runs, two threads each")
parser.add_argument("--timeout", type=float, default=300, help="seconds allowed for one deck")
arguments = parser.parse_args()


def fail(message):
    print("decap_spice: " + message, file=sys.stderr)
    sys.exit(1)


def need_file(path):
    if not os.path.isfile(path):
        fail("missing " + path)
    return path


# ----------------------------------------------------------------------------
# Tools and model
# ----------------------------------------------------------------------------

ngspice = shutil.which("ngspice")
if ngspice is None:
    fail("ngspice is not on PATH")

os.makedirs(arguments.cache, exist_ok=True)
model_source = need_file(os.path.join(arguments.pdk, "bsimcmg", "bsimcmg.va"))
osdi = os.path.join(arguments.cache, "bsimcmg.osdi")
if not os.path.isfile(osdi) or os.path.getmtime(osdi) < os.path.getmtime(model_source):
    openvaf = shutil.which("openvaf")
    if openvaf is None:
        fail("openvaf is not on PATH and " + osdi + " is not built")
    build = subprocess.run([openvaf, model_source, "-o", osdi], capture_output=True, text=True)
    if build.returncode != 0 or not os.path.isfile(osdi):
        fail("openvaf failed on " + model_source + "\n" + build.stdout + build.stderr)

# ----------------------------------------------------------------------------
# Corners from the Liberty headers
# ----------------------------------------------------------------------------

lib_dir = os.path.join(arguments.flow_home, "platforms", "asap7", "lib", "NLDM")


def liberty_path(group, date, corner):
    return need_file(os.path.join(lib_dir, "asap7sc7p5t_%s_LVT_%s_nldm_%s.lib.gz" % (group, corner, date)))


def read_liberty(path):
    with gzip.open(path, "rt") as stream:
        return stream.read()


def header_value(text, name):
    match = re.search(r"^\s*%s\s*:\s*([-0-9.eE+]+)\s*;" % name, text, re.M)
    if match is None:
        fail("no %s in a Liberty header" % name)
    return float(match.group(1))


corners = {}
for corner in ("TT", "SS"):
    text = read_liberty(liberty_path("INVBUF", "220122", corner))
    corners[corner] = {
        "voltage": header_value(text, "nom_voltage"),
        "temperature": header_value(text, "nom_temperature"),
        "card": need_file(os.path.join(arguments.pdk, "models", "ngspice", "7nm_%s.pm" % corner)),
    }

# ----------------------------------------------------------------------------
# Cell netlists
# ----------------------------------------------------------------------------

# The kit writes its transistors as M devices with W, but ngspice binds an
# OSDI model only to N devices and BSIM-CMG takes its width from NFIN. The
# converted copy is kept in the cache, outside the checkout.
wanted = [cell + SUFFIX for cell in arguments.cells] + [cell + SUFFIX for cell in REFERENCE_CELLS]
source_netlist = need_file(os.path.join(arguments.pdk, "netlist", "asap7sc7p5t_28_L.sp"))
with open(source_netlist) as stream:
    blocks = re.split(r"(?m)^\* Design:\s*", stream.read())[1:]

cell_text = {}
for block in blocks:
    name = block.split("\n", 1)[0].strip()
    if name in wanted:
        cell_text[name] = block

missing = [name for name in wanted if name not in cell_text]
if missing:
    fail("not in %s: %s" % (source_netlist, " ".join(missing)))

ports = {}
gates = {}
converted = []
for name in wanted:
    lines = []
    gates[name] = []
    for line in cell_text[name].split("\n"):
        header = re.match(r"\.subckt\s+%s\s+(.*)" % re.escape(name), line, re.I)
        if header:
            ports[name] = header.group(1).split()
        device = re.match(r"M\S*\s+\S+\s+(\S+)\s+\S+\s+\S+\s+([np])mos_\w+", line)
        if device:
            gates[name].append((device.group(1), device.group(2)))
            line = re.sub(r"\s+W=\S+", "", "N" + line[1:])
        lines.append(line)
    if name not in ports or not gates[name]:
        fail("could not read the subcircuit of " + name)
    converted.append("* Design: " + "\n".join(lines))

cell_netlist = os.path.join(arguments.cache, "asap7sc7p5t_28_L_osdi.sp")
with open(cell_netlist, "w") as stream:
    stream.write("* Cells of %s with N devices for OSDI\n" % source_netlist)
    stream.write("\n".join(converted) + "\n")

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

out = os.path.abspath(arguments.out)
os.makedirs(out, exist_ok=True)


def leakage_line(sense):
    return "let leak = (v(supply) - v(vdd)) / %g" % sense


def instance(name, nets):
    return "x1 " + " ".join(nets.get(port, port.lower()) for port in ports[name]) + " " + name


# Every operating point starts from gmin stepping (noopiter). The direct
# Newton iteration never returned on NAND2x1 at TT and DECAPx2 at SS.
def deck_head(title, corner):
    setting = corners[corner]
    return [
        "* " + title,
        ".include " + setting["card"],
        ".include " + cell_netlist,
        ".option tnom=25 noopiter",
        ".temp %g" % setting["temperature"],
    ]


def control_head():
    return [".control", "pre_osdi " + osdi]


def decap_deck(cell, corner):
    name = cell + SUFFIX
    voltage = corners[corner]["voltage"]
    lines = deck_head("%s at %s" % (name, corner), corner)
    lines += [
        "vdd supply 0 dc %g ac 1" % voltage,
        "rsense supply vdd %g" % DECAP_SENSE,
        instance(name, {"VSS": "0", "VDD": "vdd"}),
    ]

    # Tie state
    # The cross-coupled tie pair also has a solution with both gates
    # floating, so the operating point is steered to NMOS gates high.
    targets = {}
    for gate, kind in gates[name]:
        targets["x1." + gate.lower()] = voltage if kind == "n" else 0.0
    lines.append(".nodeset " + " ".join("v(%s)=%g" % item for item in sorted(targets.items())))
    lines += control_head()
    lines += ["op", leakage_line(DECAP_SENSE), "echo RESULT leakage $&leak"]
    for index, node in enumerate(sorted(targets)):
        lines += ["let tie%d = v(%s)" % (index, node), "echo RESULT tie%d $&tie%d" % (index, index)]

    # Supply capacitance
    lines += [
        "alter rsense = %g" % SHORT,
        "ac lin 1 %g %g" % (AC_FREQUENCY, AC_FREQUENCY),
        "let cap = imag(-i(vdd)) / (2 * pi * %g)" % AC_FREQUENCY,
        "echo RESULT capacitance $&cap",
        "quit", ".endc", ".end",
    ]
    expected = {"leakage": None, "capacitance": None}
    for index, node in enumerate(sorted(targets)):
        expected["tie%d" % index] = targets[node]
    return "\n".join(lines) + "\n", expected


def reference_deck(cell, corner):
    name = cell + SUFFIX
    inputs = REFERENCE_CELLS[cell][0]
    voltage = corners[corner]["voltage"]
    lines = deck_head("%s at %s" % (name, corner), corner)
    nets = {"VSS": "0", "VDD": "vdd"}
    for pin in inputs:
        nets[pin] = "in_" + pin.lower()
    lines += ["vdd supply 0 dc %g" % voltage, "rsense supply vdd %g" % LOGIC_SENSE, instance(name, nets)]
    first = "in_" + inputs[0].lower()
    lines.append("v%s %s 0 dc 0 ac 0 pwl(0 0 %g 0 %g %g %g %g %g 0)" % (
        first, first, SETTLE, SETTLE + RAMP, voltage,
        2 * SETTLE + RAMP, voltage, 2 * SETTLE + 2 * RAMP))
    for pin in inputs[1:]:
        lines.append("vin_%s in_%s 0 dc 0" % (pin.lower(), pin.lower()))
    lines += control_head()
    expected = {}

    # Leakage of every input state
    states = []
    for code in range(2 ** len(inputs)):
        levels = [(code >> (len(inputs) - 1 - bit)) & 1 for bit in range(len(inputs))]
        states.append("".join(str(level) for level in levels))
        for pin, level in zip(inputs, levels):
            lines.append("alter vin_%s dc = %g" % (pin.lower(), voltage * level))
        key = "leakage_" + states[-1]
        lines += ["op", leakage_line(LOGIC_SENSE), "echo RESULT %s $&leak" % key]
        expected[key] = None

    # Input capacitance by AC and by charge
    if cell == CAPACITANCE_CELL:
        lines.append("alter rsense = %g" % SHORT)
        for level in (0, 1):
            key = "ac_capacitance_%d" % level
            lines += [
                "alter v%s dc = %g" % (first, voltage * level),
                "alter v%s acmag = 1" % first,
                "ac lin 1 %g %g" % (AC_FREQUENCY, AC_FREQUENCY),
                "let cap = imag(-i(v%s)) / (2 * pi * %g)" % (first, AC_FREQUENCY),
                "echo RESULT %s $&cap" % key,
            ]
            expected[key] = None
        lines += ["alter v%s acmag = 0" % first, "tran 0.1p %g" % (3 * SETTLE + 2 * RAMP)]
        windows = {"rise": (SETTLE, 2 * SETTLE + RAMP), "fall": (2 * SETTLE + RAMP, 3 * SETTLE + 2 * RAMP)}
        for edge, (start, stop) in windows.items():
            lines += [
                "meas tran q_%s integ i(v%s) from=%g to=%g" % (edge, first, start, stop),
                "let charge = abs(q_%s)" % edge,
                "echo RESULT charge_%s $&charge" % edge,
            ]
            expected["charge_" + edge] = None
    lines += ["quit", ".endc", ".end"]
    return "\n".join(lines) + "\n", expected, states


jobs = []
for cell in arguments.cells:
    for corner in corners:
        text, expected = decap_deck(cell, corner)
        jobs.append((cell, corner, text, expected))
reference_states = {}
for cell in REFERENCE_CELLS:
    for corner in corners:
        text, expected, reference_states[cell] = reference_deck(cell, corner)
        jobs.append((cell, corner, text, expected))

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

environment = dict(os.environ, OMP_NUM_THREADS="1")


def run(job):
    cell, corner, text, expected = job
    stem = os.path.join(out, "%s_%s" % (cell, corner))
    with open(stem + ".sp", "w") as stream:
        stream.write(text)
    try:
        result = subprocess.run([ngspice, "-b", stem + ".sp"], capture_output=True, text=True,
                                env=environment, cwd=out, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        return cell, corner, stem + ".log", ["no answer in %g s" % arguments.timeout], {}
    log = result.stdout + result.stderr
    with open(stem + ".log", "w") as stream:
        stream.write(log)
    problems = []
    if result.returncode != 0:
        problems.append("ngspice exit status %d" % result.returncode)
    for line in log.splitlines():
        if re.match(r"\s*(Error|.*simulation\(s\) aborted|.*no simulations run)", line, re.I):
            problems.append(line.strip())
    values = {}
    for line in log.splitlines():
        match = re.match(r"RESULT (\w+) (\S+)$", line.strip())
        if match:
            try:
                values[match.group(1)] = float(match.group(2))
            except ValueError:
                problems.append("unreadable result: " + line.strip())
    for key in expected:
        if key not in values:
            problems.append("no result " + key)
        elif not math.isfinite(values[key]):
            problems.append("result %s is %s" % (key, values[key]))
    return cell, corner, stem + ".log", problems, values


results = {}
failures = []
with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(arguments.jobs, 2))) as pool:
    for cell, corner, log, problems, values in pool.map(run, jobs):
        if problems:
            failures.append("%s %s (%s): %s" % (cell, corner, log, "; ".join(problems[:4])))
        results[(cell, corner)] = values
if failures:
    fail("deck failed\n  " + "\n  ".join(failures))

# Tie state check
for cell in arguments.cells:
    for corner, setting in corners.items():
        expected = jobs[[job[:2] for job in jobs].index((cell, corner))][3]
        for key, target in expected.items():
            if key.startswith("tie") and abs(results[(cell, corner)][key] - target) > 0.05 * setting["voltage"]:
                fail("%s at %s: tie node at %.3f V, expected %.3f V" % (
                    cell, corner, results[(cell, corner)][key], target))

# ----------------------------------------------------------------------------
# Liberty figures
# ----------------------------------------------------------------------------


def liberty_cell(text, name):
    start = re.search(r"^\s*cell\s*\(\s*%s\s*\)" % re.escape(name), text, re.M)
    if start is None:
        fail("no cell %s in Liberty" % name)
    depth = 0
    for index in range(text.index("{", start.end()), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start.end():index]
    fail("unterminated cell %s in Liberty" % name)


def liberty_leakage(body):
    leakage = {}
    for group in re.findall(r"leakage_power\s*\(\s*\)\s*\{([^{}]*)\}", body):
        if not re.search(r"related_pg_pin\s*:\s*VDD", group):
            continue
        value = float(re.search(r"value\s*:\s*([-0-9.eE+]+)", group).group(1))
        when = re.search(r'when\s*:\s*"([^"]*)"', group)
        leakage[when.group(1) if when else None] = value
    return leakage


def state_condition(inputs, state):
    return " * ".join(pin if level == "1" else "!" + pin for pin, level in zip(inputs, state))


liberty = {}
for cell, (inputs, group, date) in REFERENCE_CELLS.items():
    for corner in corners:
        body = liberty_cell(read_liberty(liberty_path(group, date, corner)), cell + SUFFIX)
        leakage = liberty_leakage(body)
        entry = {"average": leakage.get(None), "states": {}}
        for state in reference_states[cell]:
            condition = state_condition(inputs, state)
            entry["states"][state] = next(
                (value for when, value in leakage.items() if when and when.startswith("(" + condition + " *")), None)
        pin = re.search(r"pin\s*\(\s*%s\s*\)\s*\{.*?\bcapacitance\s*:\s*([-0-9.eE+]+)" % inputs[0], body, re.S)
        entry["capacitance"] = float(pin.group(1)) if pin else None
        if entry["average"] is None or None in entry["states"].values():
            fail("incomplete leakage of %s at %s in Liberty" % (cell, corner))
        liberty[(cell, corner)] = entry

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

print("Generated by scripts/decap_spice.py (ngspice batch runs, decks in %s)" % os.path.relpath(out, ROOT))
print()
print("Corners from the Liberty headers and the kit's model cards:")
for corner, setting in corners.items():
    print("  %-3s %.2f V  %5.1f C  %s" % (corner, setting["voltage"], setting["temperature"],
                                         os.path.basename(setting["card"])))
print()
print("Decap cells. Capacitance VDD to VSS by AC analysis at %g MHz with the supply at its" % (AC_FREQUENCY / 1e6))
print("nominal voltage. Leakage is the DC supply current and the power it draws from VDD.")
print()
print("%-22s %-6s %14s %14s %14s" % ("cell", "corner", "capacitance_fF", "leakage_nA", "leakage_nW"))
for cell in arguments.cells:
    for corner, setting in corners.items():
        values = results[(cell, corner)]
        print("%-22s %-6s %14.4f %14.5f %14.5f" % (
            cell + SUFFIX, corner, values["capacitance"] * 1e15,
            values["leakage"] * 1e9, values["leakage"] * setting["voltage"] * 1e9))
print()

print("Input capacitance of %s pin A against Liberty 'capacitance'." % (CAPACITANCE_CELL + SUFFIX))
print("AC at A low and A high, and the charge drawn from the input source over a %g ps" % (RAMP * 1e12))
print("rise and fall with Y unloaded, divided by the supply voltage.")
print()
print("%-22s %-6s %10s %10s %10s %10s %10s %10s %8s" % (
    "cell", "corner", "ac_low", "ac_high", "q_rise", "q_fall", "q_mean", "liberty", "ratio"))
for corner, setting in corners.items():
    values = results[(CAPACITANCE_CELL, corner)]
    low = values["ac_capacitance_0"] * 1e15
    high = values["ac_capacitance_1"] * 1e15
    rise = values["charge_rise"] / setting["voltage"] * 1e15
    fall = values["charge_fall"] / setting["voltage"] * 1e15
    mean = (rise + fall) / 2
    reference = liberty[(CAPACITANCE_CELL, corner)]["capacitance"]
    print("%-22s %-6s %10.4f %10.4f %10.4f %10.4f %10.4f %10.4f %8.3f" % (
        CAPACITANCE_CELL + SUFFIX, corner, low, high, rise, fall, mean, reference, mean / reference))
print()

print("Leakage of the logic cells against Liberty leakage_power to VDD (pW in Liberty,")
print("nW here). The cell row is the mean over the input states, against the group")
print("without a 'when' condition, since these libraries carry no cell_leakage_power.")
print()
print("%-22s %-6s %-8s %12s %12s %12s %8s" % (
    "cell", "corner", "state", "spice_nA", "spice_nW", "liberty_nW", "ratio"))
for cell, (inputs, _, _) in REFERENCE_CELLS.items():
    for corner, setting in corners.items():
        values = results[(cell, corner)]
        entry = liberty[(cell, corner)]
        powers = []
        for state in reference_states[cell]:
            current = values["leakage_" + state]
            power = current * setting["voltage"] * 1e9
            powers.append(power)
            reference = entry["states"][state] / 1e3
            label = ",".join("%s=%s" % (pin, level) for pin, level in zip(inputs, state))
            print("%-22s %-6s %-8s %12.4f %12.4f %12.4f %8.3f" % (
                cell + SUFFIX, corner, label, current * 1e9, power, reference, power / reference))
        mean = sum(powers) / len(powers)
        reference = entry["average"] / 1e3
        print("%-22s %-6s %-8s %12.4f %12.4f %12.4f %8.3f" % (
            cell + SUFFIX, corner, "mean", mean / setting["voltage"], mean, reference, mean / reference))
