#!/usr/bin/env python3
"""Split the logic behind axi_rvalid in kme_fetch by the value of axi_rvalid.

The 750 ps grade's netlist is release 1.3's synthesized netlist with one
change of structure, and none of function: the combinational logic that
axi_rvalid reaches inside kme_fetch (its forward cone, up to registers,
clock gates and the module's ports) is built twice, once for axi_rvalid
low and once for it high, each mapped afresh by ABC with the constant
folded in, and a two-input multiplexer on each net that leaves the cone
picks one by axi_rvalid (Shannon expansion). axi_rvalid then passes one
gate, not five, on its way to the registers, while the two copies start
from registers and keep their own slack.

The new logic is a module of its own, instantiated in kme_fetch in place
of the cone's cells, and proved equal to the cone by a SAT miter before
the netlist is written; a proof that fails or does not finish stops the
script. Sign-off then proves the grade's netlist against the RTL.

Usage: grade_rvalid_split.py FROZEN_NETLIST OUT_NETLIST WORK_DIR [--break]
       (--break swaps one multiplexer's inputs, to see the proof fail)
"""

import gzip
import os
import re
import subprocess
import sys

FETCH = r"\kme_fetch$kyanite_me.u_fetch"
LATE = "axi_rvalid"
SPLIT = "kme_fetch_rvalid_split"
INSTANCE = "u_rvalid_split"
LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
COMB_LIBS = ["asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
             "asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz"]
ALL_LIBS = COMB_LIBS + ["asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib", "fakeram_256x64.lib", "fakeram7_128x64.lib"]
# The frozen synthesis' mapping: LVT only, and no cell that it bars.
DONT_USE = ["*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*", "DFFHQx4_ASAP7*", "*_ASAP7_75t_SL", "*_ASAP7_75t_R"]
PERIOD_PS = os.environ.get("KME_CLK_PERIOD_PS", "750")
YOSYS = os.environ.get("YOSYS_EXE", "yosys")


def fail(msg):
    sys.stderr.write("grade_rvalid_split: " + msg + "\n")
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as f:
        return f.read()


def liberty_cells():
    """Cell name -> (set of output pins, set of input pins, sequential)."""
    cells = {}
    for lib in ALL_LIBS:
        text = read_text(os.path.join(LIB_DIR, lib))
        starts = [m for m in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text, re.M)]
        if not starts:
            fail("no cell in " + lib)
        for k, m in enumerate(starts):
            body = text[m.end(): starts[k + 1].start() if k + 1 < len(starts) else len(text)]
            outs, ins = set(), set()
            for pm in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)direction\s*:\s*\"?(\w+)", body, re.M | re.S):
                (outs if pm.group(3) == "output" else ins).add(pm.group(1))
            seq = bool(re.search(r"^\s*(ff|latch|statetable|ff_bank)\s*\(|clock_gating_integrated_cell", body, re.M))
            cells[m.group(1)] = (outs, ins, seq)
    return cells


CELL_RE = re.compile(r"^(?:\s*\(\*[^\n]*\*\)\n)*\s*([\\\w$.\[\]]+)\s+(\\\S+ |[\w$\[\].]+)\s*\(\n(.*?)\n\s*\);\n", re.M | re.S)
PIN_RE = re.compile(r"\.(\w+)\((.*?)\)(?:,|$)", re.M)


def module_span(text, name):
    head = "module " + name + " ("
    start = text.find(head)
    if start < 0:
        fail("module %s not found" % name)
    end = text.find("\nendmodule", start)
    return start, end


def submodule_ports(text):
    """Ports of each module in the netlist: name -> (outputs, inputs)."""
    ports = {}
    for m in re.finditer(r"^module (\S+) ?\(.*?\);\n(.*?)^endmodule", text, re.M | re.S):
        outs = set(re.findall(r"^\s*output (?:\[[^\]]*\] )?(\S+);", m.group(2), re.M))
        ins = set(re.findall(r"^\s*input (?:\[[^\]]*\] )?(\S+);", m.group(2), re.M))
        ports[m.group(1)] = (outs, ins)
    return ports


def parse_cells(body):
    cells = []
    for m in CELL_RE.finditer(body):
        conns = {p: e.strip() for p, e in PIN_RE.findall(m.group(3))}
        cells.append({"type": m.group(1), "name": m.group(2).strip(), "conns": conns,
                      "span": (m.start(), m.end())})
    return cells


def run_yosys(script, log):
    with open(log, "w") as f:
        r = subprocess.run([YOSYS, "-q", "-s", script], stdout=f, stderr=subprocess.STDOUT, timeout=1800)
    if r.returncode != 0:
        fail("yosys failed, see " + log)


def main():
    args = [a for a in sys.argv[1:] if not a.startswith("--")]
    broken = "--break" in sys.argv
    if len(args) != 3:
        fail(__doc__)
    src, dst, work = args
    os.makedirs(work, exist_ok=True)
    text = read_text(src)
    lib = liberty_cells()
    mods = submodule_ports(text)

    start, end = module_span(text, FETCH)
    body = text[start:end]
    outputs_of_module = set(re.findall(r"^\s*output (?:\[[^\]]*\] )?(\S+);", body, re.M))
    cells = parse_cells(body)
    if len(cells) < 1000:
        fail("only %d cells parsed in kme_fetch" % len(cells))

    def pin_dirs(c):
        t = c["type"]
        if t in lib:
            outs, ins, seq = lib[t]
        elif t in mods:
            outs, ins = mods[t]
            seq = True  # a submodule (clock gate, synchronizer) bounds the cone
        else:
            fail("no direction known for the pins of " + t)
        for p in c["conns"]:
            if p not in outs and p not in ins:
                fail("pin %s of %s (%s) unknown" % (p, c["name"], t))
        return outs, ins, seq

    readers = {}
    drivers = {}
    for i, c in enumerate(cells):
        outs, ins, seq = pin_dirs(c)
        c["seq"] = seq
        for p, e in c["conns"].items():
            if p in outs:
                if e in drivers:
                    fail("net %s has two drivers" % e)
                drivers[e] = i
            else:
                readers.setdefault(e, []).append(i)

    # Forward cone of axi_rvalid through combinational cells.
    cone, frontier = set(), [LATE]
    seen = {LATE}
    while frontier:
        net = frontier.pop()
        for i in readers.get(net, []):
            c = cells[i]
            if c["seq"] or i in cone:
                continue
            cone.add(i)
            outs = pin_dirs(c)[0]
            for p, e in c["conns"].items():
                if p in outs and e not in seen:
                    seen.add(e)
                    frontier.append(e)
    if not cone:
        fail("axi_rvalid reaches no combinational cell in kme_fetch")

    # Nets in assign statements keep their names, so they count as read
    # outside the cone.
    assigned = set()
    for m in re.finditer(r"^\s*assign (.*?) = (.*?);", body, re.M):
        for part in re.split(r"[{},]", m.group(1) + "," + m.group(2)):
            if part.strip():
                assigned.add(part.strip())

    cone_out_nets, cone_in_nets, internal = [], [], []
    driven = {}
    for i in sorted(cone):
        outs = pin_dirs(cells[i])[0]
        for p, e in cells[i]["conns"].items():
            if p in outs:
                driven[e] = i
    for e in sorted(driven):
        outside = [r for r in readers.get(e, []) if r not in cone]
        base = re.sub(r"\s*\[\d+\]$", "", e)
        if outside or e in assigned or base in outputs_of_module or e in outputs_of_module:
            cone_out_nets.append(e)
        else:
            internal.append(e)
    for i in sorted(cone):
        ins = pin_dirs(cells[i])[1]
        for p, e in cells[i]["conns"].items():
            if p in ins and e not in driven and e != LATE and e not in cone_in_nets:
                if re.match(r"^\d+'[hb]", e):
                    fail("constant %s on %s" % (e, cells[i]["name"]))
                cone_in_nets.append(e)

    names = {LATE: "rv"}
    for k, e in enumerate(cone_in_nets):
        names[e] = "i%d" % k
    for k, e in enumerate(cone_out_nets):
        names[e] = "o%d" % k
    for k, e in enumerate(internal):
        names[e] = "n%d" % k

    def cone_module(mod, rv_value):
        ports = [names[e] for e in cone_in_nets + cone_out_nets]
        lines = ["module %s(%s%s);" % (mod, "" if rv_value is not None else "rv, ", ", ".join(ports))]
        if rv_value is None:
            lines.append("  input rv;")
        else:
            lines.append("  wire rv = 1'b%d;" % rv_value)
        lines += ["  input %s;" % names[e] for e in cone_in_nets]
        lines += ["  output %s;" % names[e] for e in cone_out_nets]
        lines += ["  wire %s;" % names[e] for e in internal]
        for i in sorted(cone):
            c = cells[i]
            pins = ", ".join(".%s(%s)" % (p, names[e]) for p, e in sorted(c["conns"].items()))
            lines.append("  %s c%d (%s);" % (c["type"], i, pins))
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    with open(os.path.join(work, "cone.v"), "w") as f:
        f.write(cone_module("rv_cone", None))
    for v in (0, 1):
        with open(os.path.join(work, "cone%d.v" % v), "w") as f:
            f.write(cone_module("rv_cone%d" % v, v))

    libs = " ".join(os.path.join(LIB_DIR, l) for l in COMB_LIBS)
    abc_libs = " ".join("-liberty " + os.path.join(LIB_DIR, l) for l in COMB_LIBS)
    dont = " ".join("-dont_use " + d for d in DONT_USE)
    for v in (0, 1):
        script = os.path.join(work, "map%d.ys" % v)
        with open(script, "w") as f:
            for l in COMB_LIBS:
                f.write("read_liberty -ignore_miss_func %s\n" % os.path.join(LIB_DIR, l))
            f.write("read_verilog %s\n" % os.path.join(work, "cone%d.v" % v))
            f.write("hierarchy -top rv_cone%d\nflatten\nopt -full\nopt_clean -purge\n" % v)
            f.write("abc -script %s/scripts/abc_speed.script %s %s -D %s\n"
                    % (os.environ.get("FLOW_HOME", "/opt/orfs/flow"), abc_libs, dont, PERIOD_PS))
            f.write("opt_clean -purge\nselect rv_cone%d\n" % v)
            f.write("write_verilog -noattr -noexpr -nohex -nodec -selected %s\n"
                    % os.path.join(work, "mapped%d.v" % v))
        run_yosys(script, os.path.join(work, "map%d.log" % v))

    # Each mapped copy: its cells, and what drives each cone output (a net
    # of the copy, an input port, or a constant).
    copies = {}
    for v in (0, 1):
        mtext = read_text(os.path.join(work, "mapped%d.v" % v))
        mb = mtext[mtext.find("module rv_cone%d" % v):]
        mcells = parse_cells(mb)
        alias = {}
        for m in re.finditer(r"^\s*assign (\S+) = (\S+);", mb, re.M):
            alias[m.group(1)] = m.group(2)
        for c in mcells:
            if c["type"] not in lib:
                fail("copy %d maps to %s, not a library cell" % (v, c["type"]))
        copies[v] = (mcells, alias)

    inv = {n: e for e, n in names.items()}

    def local(v, net):
        """A copy's net in the split module: ports keep their cone names."""
        net = net.strip()
        if net in ("1'0", "1'h0", "1'b0"):
            return "0"
        if net in ("1'1", "1'h1", "1'b1"):
            return "1"
        if re.match(r"^[io]\d+$", net) or net == "rv":
            return net
        return "c%d_%s" % (v, re.sub(r"[^\w]", "_", net.lstrip("\\")))

    def source(v, out):
        mcells, alias = copies[v]
        seen_alias = set()
        net = out
        while net in alias and net not in seen_alias:
            seen_alias.add(net)
            net = alias[net]
        if net == out:
            return "c%d_%s" % (v, out)  # driven by a cell of the copy
        return local(v, net)

    lines = ["(* keep_hierarchy = 1 *)",
             "module %s(rv, %s);" % (SPLIT, ", ".join(names[e] for e in cone_in_nets + cone_out_nets)),
             "  input rv;"]
    lines += ["  input %s;" % names[e] for e in cone_in_nets]
    lines += ["  output %s;" % names[e] for e in cone_out_nets]
    wires = set(["rv_n"])
    body_cells = []
    for v in (0, 1):
        mcells, alias = copies[v]
        for c in mcells:
            pins = []
            for p, e in sorted(c["conns"].items()):
                n = local(v, e)
                if n in ("0", "1"):
                    fail("copy %d feeds a constant into %s" % (v, c["name"]))
                if re.match(r"^o\d+$", n):
                    n = "c%d_%s" % (v, n)  # the copy's output, ahead of the multiplexer
                if not re.match(r"^(i\d+|rv)$", n):
                    wires.add(n)
                pins.append(".%s(%s)" % (p, n))
            body_cells.append("  %s c%d_%s (%s);" % (c["type"], v, re.sub(r"[^\w]", "_", c["name"].lstrip("\\")), ", ".join(pins)))
    body_cells.append("  INVx1_ASAP7_75t_L rv_inv (.A(rv), .Y(rv_n));")
    kinds = {}
    for k, e in enumerate(cone_out_nets):
        o = names[e]
        s0, s1 = source(0, o), source(1, o)
        if broken and k == 0:
            s0, s1 = s1, s0
        for s in (s0, s1):
            if s not in ("0", "1") and not re.match(r"^(i\d+|rv)$", s):
                wires.add(s)
        if s0 == s1:
            kind = "equal"
            cell = "BUFx2_ASAP7_75t_L mux_%s (.A(%s), .Y(%s));" % (o, s0, o)
        elif (s0, s1) == ("0", "1"):
            kind, cell = "rv", "BUFx2_ASAP7_75t_L mux_%s (.A(rv), .Y(%s));" % (o, o)
        elif (s0, s1) == ("1", "0"):
            kind, cell = "not rv", "INVx1_ASAP7_75t_L mux_%s (.A(rv), .Y(%s));" % (o, o)
        elif s0 == "0":
            kind, cell = "and", "AND2x2_ASAP7_75t_L mux_%s (.A(rv), .B(%s), .Y(%s));" % (o, s1, o)
        elif s0 == "1":
            kind, cell = "or not", "OR2x2_ASAP7_75t_L mux_%s (.A(rv_n), .B(%s), .Y(%s));" % (o, s1, o)
        elif s1 == "0":
            kind, cell = "and not", "AND2x2_ASAP7_75t_L mux_%s (.A(rv_n), .B(%s), .Y(%s));" % (o, s0, o)
        elif s1 == "1":
            kind, cell = "or", "OR2x2_ASAP7_75t_L mux_%s (.A(rv), .B(%s), .Y(%s));" % (o, s0, o)
        else:
            kind = "mux"
            cell = "AO22x1_ASAP7_75t_L mux_%s (.A1(rv), .A2(%s), .B1(rv_n), .B2(%s), .Y(%s));" % (o, s1, s0, o)
        kinds[kind] = kinds.get(kind, 0) + 1
        body_cells.append("  " + cell)
    lines += ["  wire %s;" % w for w in sorted(wires)]
    lines += body_cells
    lines.append("endmodule")
    split_text = "\n".join(lines) + "\n"
    with open(os.path.join(work, "split.v"), "w") as f:
        f.write(split_text)

    # Proof: the split module equals the cone for every input.
    script = os.path.join(work, "prove.ys")
    with open(script, "w") as f:
        for l in COMB_LIBS:
            f.write("read_liberty -ignore_miss_func %s\n" % os.path.join(LIB_DIR, l))
        f.write("read_verilog %s\n" % os.path.join(work, "cone.v"))
        f.write("read_verilog %s\n" % os.path.join(work, "split.v"))
        f.write("setattr -mod -unset keep_hierarchy %s\n" % SPLIT)
        f.write("miter -equiv -flatten -make_assert rv_cone %s miter\n" % SPLIT)
        f.write("hierarchy -top miter\n")
        f.write("sat -verify -prove-asserts -timeout 600 miter\n")
    log = os.path.join(work, "prove.log")
    with open(log, "w") as f:
        r = subprocess.run([YOSYS, "-s", script], stdout=f, stderr=subprocess.STDOUT, timeout=1800)
    proved = "SUCCESS!" in read_text(log) and r.returncode == 0
    report = os.path.join(work, "split_report.txt")
    with open(report, "w") as f:
        f.write("axi_rvalid split of kme_fetch (grade_rvalid_split.py)\n")
        f.write("cone cells          %d\n" % len(cone))
        f.write("cone inputs         %d (axi_rvalid aside)\n" % len(cone_in_nets))
        f.write("cone outputs        %d\n" % len(cone_out_nets))
        f.write("copy cells          %d (rvalid low) + %d (rvalid high)\n" % (len(copies[0][0]), len(copies[1][0])))
        f.write("output gates        %s\n" % ", ".join("%s %d" % kv for kv in sorted(kinds.items())))
        f.write("cells added         %d\n" % (len(copies[0][0]) + len(copies[1][0]) + len(cone_out_nets) + 1 - len(cone)))
        f.write("proof               %s (yosys sat miter, %s)\n" % ("proved equal" if proved else "FAILED", log))
    sys.stdout.write(read_text(report))
    if not proved:
        fail("the split is not proved equal to the cone, see " + log)

    # Splice: the cone's cells leave kme_fetch, one instance of the split
    # module takes their place on the same nets.
    spans = sorted(cells[i]["span"] for i in cone)
    out, last = [], 0
    for a, b in spans:
        out.append(body[last:a])
        last = b
    out.append(body[last:])
    new_body = "".join(out)
    conns = [".rv(%s)" % LATE] + [".%s(%s)" % (names[e], e if not e.startswith("\\") else e + " ")
                                  for e in cone_in_nets + cone_out_nets]
    inst = "  %s %s (\n    %s\n  );\n" % (SPLIT, INSTANCE, ",\n    ".join(conns))
    new_body = new_body.rstrip("\n") + "\n" + inst
    new_text = text[:start] + new_body + text[end:] + "\n" + split_text
    with open(dst, "w") as f:
        f.write("/* %s: release 1.3's netlist with kme_fetch's axi_rvalid cone split (flow/grade_rvalid_split.py) */\n" % os.path.basename(dst))
        f.write(new_text)


if __name__ == "__main__":
    main()
