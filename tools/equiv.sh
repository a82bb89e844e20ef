#!/bin/bash
# Equivalence of a placed netlist with the RTL
set -euo pipefail

top=$EQUIV_TOP
root=$FLOW_ROOT
threads=${EQUIV_THREADS:-8}
budget=${EQUIV_BUDGET_S:-900}
say() { echo "equiv: $*"; }

# Work in the real folder: eqcheck refuses paths through links and inputs in
# its own folder, so every input goes one folder below it.
mkdir -p "$EQUIV_OUT"
out=$(realpath "$EQUIV_OUT")
rm -rf "$out"/in "$out"/job.yaml "$out"/report.json "$out"/eqcheck.log
mkdir -p "$out/in"
cd "$out"

# List the slow corner's libraries from the kit settings
mapfile -t libs < <(FLOW_ROOT=$root tclsh <<'EOF'
source $::env(FLOW_ROOT)/flow/common/kit.tcl
foreach lib [concat [kit_libs SS] $kit_macro_libs] { puts $lib }
EOF
)
[ ${#libs[@]} -gt 0 ] || { say "no libraries found"; exit 1; }
lib_options=()
for lib in "${libs[@]}"; do lib_options+=(--lib "$lib"); done

# Take every clock of the design description
mapfile -t clocks < <(python3 -c 'import json, sys
for clock in json.load(open(sys.argv[1]))["clocks"]: print(clock["port"])' "$EQUIV_DESIGN")
[ ${#clocks[@]} -gt 0 ] || { say "no clocks in $EQUIV_DESIGN"; exit 1; }

# Write the reference, without the outputs that only the layout drives
read -r -a rtl <<< "$EQUIV_RTL"
say "reference of $top from ${#rtl[@]} RTL files"
remove_options=()
for port in $EQUIV_REMOVED; do remove_options+=(--remove-port "$port"); done
gatesyn ref --top "$top" "${lib_options[@]}" "${remove_options[@]}" --threads "$threads" \
    --findings in/findings.txt -o in/ref.v "${rtl[@]}" > ref.log 2>&1 \
    || { tail -20 ref.log; say "FAIL: the reference was not written"; exit 1; }
if grep -q '^stop' in/findings.txt; then
    grep '^stop' in/findings.txt
    say "FAIL: the reference stopped"
    exit 1
fi
say "reference findings: $(awk '{print $1}' in/findings.txt | sort | uniq -c | awk '{print $2, $1}' | paste -sd, | sed 's/,/, /g')"

# Copy the netlist with the same outputs turned into plain wires
python3 - "$EQUIV_NETLIST" in/net.v $EQUIV_REMOVED <<'EOF'
import re, sys
source, target, removed = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
head, _, body = text.partition(");")
module, _, port_list = head.partition("(")
ports = [port.strip() for port in port_list.split(",")]
for port in removed:
    body, declared = re.subn(r"\boutput(\s+\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, body, count=1)
    if port not in ports or not declared:
        sys.exit("equiv: %s is no output of the netlist" % port)
    ports.remove(port)
open(target, "w").write(module + "(" + ",\n    ".join(ports) + ");" + body)
EOF
say "netlist $(basename "$EQUIV_NETLIST") without ${EQUIV_REMOVED:-no outputs}"

# Copy the synthesis stages that guide the search
cp -r "$EQUIV_HINTS" in/hints

# Take the keys that the hints ask of the job
needs=()
for item in $(sed -n 's/^# the job needs //p' in/hints/hints.lec | tr -d ' ' | tr ',' ' '); do
    [[ $item =~ ^[a-z_]+:[a-z_0-9]+$ ]] || { say "FAIL: unread line in hints.lec: $item"; exit 1; }
    needs+=("${item%%:*}: ${item#*:}")
done

# Write the job
quoted() { local item list=""; for item in "$@"; do list+="${list:+, }'$item'"; done; echo "[$list]"; }
constants=""
for pair in $EQUIV_CONSTANTS; do constants+="${constants:+, }${pair%%=*}: ${pair#*=}"; done
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: $(quoted "${libs[@]}")"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: $(quoted "${clocks[@]}")"
    [ -z "$constants" ] || echo "constants: {$constants}"
    for item in "${needs[@]}"; do echo "$item"; done
    echo "hints: ['in/hints']"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
} > job.yaml
say "clocks ${clocks[*]}, constants {$constants}, budget $budget s"

# Prove; only exit 0 is a pass, 2 is no answer
say "running eqcheck in $out"
set +e
eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
set -e
grep -h 'Verdict' eqcheck.out | sed 's/^.*\] //' || tail -20 eqcheck.out
if [ $status -eq 0 ]; then
    say "PASS: $(basename "$EQUIV_NETLIST") equals the RTL of $top"
else
    say "FAIL: eqcheck exit $status (1 differs, 2 no answer, 3 to 5 refused or not run)"
fi
exit $status
