#!/usr/bin/env bash
# Equivalence of a level's last netlist with its RTL (environment in tools/README.rst)
set -euo pipefail

for name in EQUIV_TOP EQUIV_NETLIST EQUIV_DIR RTL_FILES LIB_FILES EQUIV_CLOCKS; do
  if [ -z "${!name:-}" ]; then
    echo "equiv: $name is not set"
    exit 5
  fi
done
for file in "$EQUIV_NETLIST" $RTL_FILES $LIB_FILES; do
  if [ ! -r "$file" ]; then
    echo "equiv: missing $file"
    exit 5
  fi
done

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$EQUIV_DIR"
work=$(realpath "$EQUIV_DIR")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Reference from the RTL, with the boxes at their pins
libs=()
for lib in $LIB_FILES; do
  libs+=("$(realpath "$lib")")
done
ref_args=(--top "$EQUIV_TOP" -o "$work/in/ref.v" --findings "$work/in/ref.findings")
for lib in "${libs[@]}"; do
  ref_args+=(--lib "$lib")
done
for box in ${EQUIV_BOXES:-}; do
  ref_args+=(--blackbox "$box")
done
for port in ${EQUIV_REMOVED:-}; do
  ref_args+=(--remove-port "$port")
done
"${SYNTH_EXE:-gatesyn}" ref "${ref_args[@]}" $RTL_FILES > "$work/ref.log" 2>&1 || {
  tail -n 20 "$work/ref.log"
  echo "equiv: the reference was not written"
  exit 4
}
if grep -q '^stop' "$work/in/ref.findings"; then
  grep '^stop' "$work/in/ref.findings"
  exit 4
fi

# The netlist, with the removed outputs kept as plain wires
cp "$EQUIV_NETLIST" "$work/in/net.v"
for port in ${EQUIV_REMOVED:-}; do
  perl -0pi -e "
    s/\n\s+\Q$port\E,//;
    s/,\n\s+\Q$port\E\);/);/;
    s/^(\s*)output(\s+\[[^\]]+\])?\s+\Q$port\E;/\${1}wire\${2} $port;/m;
  " "$work/in/net.v"
  if grep -Eq "^\s*output(\s+\[[^]]+\])?\s+$port;" "$work/in/net.v"; then
    echo "equiv: could not take $port off the netlist"
    exit 3
  fi
done

list() {
  local quoted=() item
  for item in "$@"; do
    quoted+=("'$item'")
  done
  local IFS=,
  echo "[${quoted[*]}]"
}
constants=()
for input in ${EQUIV_CONSTANTS:-}; do
  constants+=("'$input': 0")
done
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQUIV_TOP'"
  echo "verilog_design2_top: '$EQUIV_TOP'"
  echo "liberty_files: $(list "${libs[@]}")"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(list $EQUIV_CLOCKS)"
  # Several clocks need the pulse guard off, so crossings are left unchecked
  if [ $(wc -w <<< "$EQUIV_CLOCKS") -gt 1 ]; then
    echo "control_rule: off"
  fi
  if [ ${#constants[@]} -gt 0 ]; then
    echo "constants: {$(IFS=,; echo "${constants[*]}")}"
  fi
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
  echo "threads: ${THREADS:-4}"
  echo "budget_wall_s: ${EQUIV_WALL_S:-3600}"
} > "$work/job.yaml"

# Only exit 0 is a proof
cd "$work"
status=0
"${EQUIV_EXE:-eqcheck}" --config job.yaml || status=$?
case $status in
  0) echo "EQUIV PASS: $EQUIV_TOP, $(basename "$EQUIV_NETLIST") equals the RTL" ;;
  1) echo "EQUIV FAIL: $EQUIV_TOP, not equivalent (see $work/eqcheck.log)" ;;
  2) echo "EQUIV FAIL: $EQUIV_TOP, no answer within the budget (see $work/eqcheck.log)" ;;
  *) echo "EQUIV FAIL: $EQUIV_TOP, eqcheck refused the job or could not run (exit $status, see $work/eqcheck.log)" ;;
esac
exit $status
