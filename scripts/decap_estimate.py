# ============================================================================
# decap_estimate.py
# Switched charge per cycle against decap and cell capacitance
# ============================================================================

"""Estimate of what the decap holds against each region's switched charge.

Usage: decap_estimate.py INSTANCES DECAP_REPORT SPICE_TABLE [CELLS_TT CELLS_FF]

INSTANCES is sign-off's power/instances.tsv (TT, workload activity), and
DECAP_REPORT the decap stage's report. CELLS_TT and CELLS_FF are the cell
power at TT and FF in mW (make corner-power), by which the TT figures are
scaled to FF. No dynamic drop analysis stands behind any figure here.
"""

import csv
import glob
import gzip
import os
import re
import sys

PERIOD_NS = 0.8
VDD_FF = 0.77
DROOP = 0.05
LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")


def fail(message):
    print(f"DECAP ESTIMATE FAIL: {message}")
    sys.exit(1)


def region(instance, cell):
    leaf = instance.split("/")[-1]
    if cell.startswith("ICG") or re.match(r"clk(buf|dly|load|inv)", leaf):
        return "clock"
    if cell.startswith("fakeram"):
        return "bank"
    if instance.startswith("u_sad_array/"):
        return "array"
    return "rest"


# ----------------------------------------------------------------------------
# Input capacitance of every cell, TT Liberty
# ----------------------------------------------------------------------------

def input_capacitance():
    caps = {}
    files = sorted(glob.glob(os.path.join(LIB_DIR, "asap7sc7p5t_*_TT_nldm_*.lib*")))
    if not files:
        fail(f"no TT Liberty in {LIB_DIR}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = direction = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    caps.setdefault(cell, 0.0)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin, direction = match.group(1), None
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin:
                    direction = match.group(1)
                    continue
                match = re.match(r"\s*capacitance\s*:\s*([0-9.eE+-]+)", line)
                if match and pin and direction == "input":
                    caps[cell] += float(match.group(1))
                    pin = None
    return caps


def main():
    if len(sys.argv) not in (4, 6):
        fail(__doc__.strip().splitlines()[2])
    instances_path, decap_path, spice_path = sys.argv[1:4]
    scale = float(sys.argv[5]) / float(sys.argv[4]) if len(sys.argv) == 6 else 1.0
    for path in (instances_path, decap_path, spice_path):
        if not os.path.exists(path):
            fail(f"no file {path}")

    caps = input_capacitance()

    # Decap capacitance by size, TT
    decap_cap = {}
    with open(spice_path) as spice:
        for line in spice:
            fields = line.split()
            if len(fields) == 5 and fields[0].startswith("DECAP") and fields[1] == "TT":
                decap_cap[fields[0]] = float(fields[2])
    if not decap_cap:
        fail(f"no decap rows in {spice_path}")

    # Decap cells by kind and by size
    kinds, sizes = {}, {}
    with open(decap_path) as report:
        for line in report:
            match = re.match(r"\s+(clock|array|bank)\s+(\d+) cells", line)
            if match:
                kinds[match.group(1)] = int(match.group(2))
            match = re.match(r"\s+(DECAP\S+)\s+(\d+)$", line)
            if match:
                sizes[match.group(1)] = int(match.group(2))
    if not kinds or not sizes:
        fail(f"no decap counts in {decap_path}")
    missing = [name for name in sizes if name not in decap_cap]
    if missing:
        fail(f"no capacitance for {', '.join(missing)}")
    total_cells = sum(sizes.values())
    total_cap = sum(count * decap_cap[name] for name, count in sizes.items())
    mean_cap = total_cap / total_cells

    # Power and input capacitance by region
    power, own, count = {}, {}, {}
    unknown = set()
    with open(instances_path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            cell = row["cell"]
            if re.match(r"(FILLER|TAPCELL|DECAP)", cell):
                continue
            key = region(row["instance"], cell)
            dynamic = float(row["internal_w"]) + float(row["switching_w"])
            # The banks' views are typical only, the same at every corner.
            power[key] = power.get(key, 0.0) + dynamic * (1.0 if key == "bank" else scale)
            count[key] = count.get(key, 0) + 1
            if cell.startswith("fakeram"):
                continue
            if cell not in caps:
                unknown.add(cell)
                continue
            own[key] = own.get(key, 0.0) + caps[cell]
    if unknown:
        fail(f"no Liberty capacitance for {', '.join(sorted(unknown))}")

    frequency = 1.0 / (PERIOD_NS * 1e-9)
    print(f"Decap: {total_cells} cells, {total_cap / 1000:.2f} pF at TT "
          f"(mean {mean_cap:.3f} fF a cell); power of the cells scaled to FF by {scale:.3f}, VDD {VDD_FF} V, "
          f"droop {DROOP:.0%}")
    print()
    print(f"{'region':8} {'cells':>7} {'P_FF mW':>9} {'Q pC':>8} {'decap pF':>9} {'own pF':>8} "
          f"{'Qdecap/Q':>9} {'Qown/Q':>8}")
    for key in ("clock", "array", "bank", "rest"):
        charge = power.get(key, 0.0) / (VDD_FF * frequency) * 1e12
        decap = kinds.get(key, 0) * mean_cap / 1000
        cells = own.get(key, 0.0) / 1000
        held = lambda capacitance: capacitance * DROOP * VDD_FF / charge if charge else 0.0
        print(f"{key:8} {count.get(key, 0):7d} {power.get(key, 0.0) * 1e3:9.2f} {charge:8.2f} "
              f"{decap:9.2f} {cells:8.2f} {held(decap):9.1%} {held(cells):8.1%}")


if __name__ == "__main__":
    main()
