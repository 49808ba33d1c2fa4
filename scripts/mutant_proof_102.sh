#!/bin/bash
# ============================================================================
# mutant_proof_102.sh
# Equivalence proof of surviving mutant 102
# ============================================================================

set -euo pipefail
trap 'echo "ERROR: proof not run, ${BASH_COMMAND%% *} failed"; exit 2' ERR
cd "$(dirname "$0")/.."
out=build/formal
mkdir -p $out

# ----------------------------------------------------------------------------
# Mutated copy
# ----------------------------------------------------------------------------

# Condition of the neighbour_count update held high. A sed expression given
# as the first argument replaces it, which is how the proof is seen to fail.
mutation=${1:-"/neighbour_count <= 9'd0;/,/neighbour_count <= count_base/s/else if (record_valid)/else if (1'b1)/"}

if sed -e "$mutation" rtl/kme_project.sv | cmp -s - rtl/kme_project.sv; then
  echo "ERROR: mutation changes nothing in rtl/kme_project.sv: $mutation"
  exit 2
fi

sed -e 's/^module kme_project (/module kme_project_mutant (/' -e "$mutation" rtl/kme_project.sv \
  > $out/mutant_102_project.sv
grep -q '^module kme_project_mutant (' $out/mutant_102_project.sv
diff rtl/kme_project.sv $out/mutant_102_project.sv || true

# ----------------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------------

yosys -q -l $out/mutant_102_read.log -p "
  read_slang --top neighbour_count_miter rtl/kme_clock_gate.sv rtl/kme_project.sv $out/mutant_102_project.sv scripts/neighbour_count_miter.sv
  proc
  flatten
  memory_collect
  memory_map
  opt_clean
  write_json $out/mutant_102.json"
python3 tb/formal/gates_to_enables.py $out/mutant_102.json $out/mutant_102_enabled.json

# Each gate's enable is still 'clk ? x : enable' from the latch. opt
# -mux_undef leaves just the enable, and the select below checks that clk
# reaches nothing but clock pins, so no false trace can stall a flop.
yosys -q -l $out/mutant_102_aiger.log -p "
  read_json $out/mutant_102_enabled.json
  hierarchy -top neighbour_count_miter
  opt_clean -purge
  select -assert-none t:\$dlatch
  opt -mux_undef
  select -assert-none w:clk %co1:-[CLK] t:* %i
  techmap
  opt -fast
  dffunmap
  aigmap
  setundef -undriven -init -zero
  opt_clean -purge
  write_aiger -zinit -map $out/mutant_102.aim $out/mutant_102.aig"

# ----------------------------------------------------------------------------
# Proof from the all-zero state
# ----------------------------------------------------------------------------

yosys-abc -c "read_aiger $out/mutant_102.aig; print_stats; dprove -v -F 2" > $out/mutant_102_dprove.log 2>&1
verdict=$(grep -o "Networks are [A-Za-z ]*" $out/mutant_102_dprove.log || true)
verdict=${verdict,,}

case "$verdict" in
  "networks are equivalent")
    echo "dprove: equivalent from the all-zero state"
    ;;
  "networks are not equivalent")
    grep -E "asserted|failed" $out/mutant_102_dprove.log || true
    echo "FAIL: mutant 102 differs from kme_project, see $out/mutant_102_dprove.log"
    exit 1
    ;;
  *)
    echo "ERROR: proof undecided (${verdict:-no verdict}), see $out/mutant_102_dprove.log"
    exit 2
    ;;
esac

# ----------------------------------------------------------------------------
# Induction from any equal state
# ----------------------------------------------------------------------------

# Every register of the design is paired by name with the mutant's, and the
# outputs are paired too. The step assumes every pair equal in one cycle and
# proves it in the next. A register left unpaired would weaken the step, so
# it stops the run.
python3 - $out/mutant_102_enabled.json > $out/mutant_102_pairs.ys <<'PYTHON'
import json
import sys

module = json.load(open(sys.argv[1]))["modules"]["neighbour_count_miter"]

state = set()
for cell in module["cells"].values():
    if cell["type"] in ("$dff", "$dffe"):
        state.update(cell["connections"]["Q"])

paired = set()
for name, net in module["netnames"].items():
    twin = name.replace("u_design.", "u_mutant.", 1)
    if not name.startswith("u_design.") or twin not in module["netnames"]:
        continue
    bits = net["bits"] + module["netnames"][twin]["bits"]
    if set(bits) <= state:
        print("equiv_add %s %s" % (name, twin))
        paired.update(bits)
print("equiv_add design_observed mutant_observed")

if paired != state:
    raise SystemExit("%d of %d register bits paired" % (len(paired), len(state)))
PYTHON

rm -f $out/mutant_102_equiv.txt
if ! yosys -q -l $out/mutant_102_induction.log -p "
  read_json $out/mutant_102_enabled.json
  hierarchy -top neighbour_count_miter
  opt_clean
  opt -mux_undef
  select -assert-none w:clk %co1:-[CLK] t:* %i
  cd neighbour_count_miter
  script $out/mutant_102_pairs.ys
  cd
  equiv_simple -seq 1
  equiv_induct -seq 1
  tee -o $out/mutant_102_equiv.txt equiv_status
  equiv_status -assert"; then
  grep -E "unproven" $out/mutant_102_equiv.txt || true
  echo "ERROR: induction undecided, see $out/mutant_102_induction.log"
  exit 2
fi
grep "proven and" $out/mutant_102_equiv.txt

echo "PASS: mutant 102 is equivalent to kme_project"
