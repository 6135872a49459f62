#!/usr/bin/env bash
# Registers of a module whose next state differs between two of its netlists
# (environment in tools/README.rst)
set -euo pipefail

for name in CHANGED_TOP CHANGED_FROM CHANGED_TO CHANGED_DIR CHANGED_LIST LIB_FILES CHANGED_CLOCK; do
  if [ -z "${!name:-}" ]; then
    echo "changed: $name is not set"
    exit 5
  fi
done

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$CHANGED_DIR"
work=$(realpath "$CHANGED_DIR")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp "$CHANGED_FROM" "$work/in/from.v"
cp "$CHANGED_TO" "$work/in/to.v"
lib_args=()
lib_list=""
for lib in $LIB_FILES; do
  lib_args+=(--lib "$(realpath "$lib")")
  lib_list="$lib_list${lib_list:+, }'$(realpath "$lib")'"
done

# Registers pair by name. Exit 1 (not equivalent) is expected here; its
# diagnosis names the differing register inputs and the unpaired registers.
cd "$work"
status=0
if [ $(wc -w <<< "$CHANGED_CLOCK") -eq 1 ]; then
  "${EQUIV_EXE:-eqcheck}" in/from.v in/to.v --top "$CHANGED_TOP" "${lib_args[@]}" --paired \
    --clock "$CHANGED_CLOCK" --threads "${THREADS:-4}" --wall "${CHANGED_WALL_S:-600}" \
    --report report.json --log eqcheck.log > run.log 2>&1 || status=$?
else
  # Several clocks need the pulse guard off, and the sample FIFO's clear
  # comes from a reset synchronizer through logic that the guard refuses
  {
    echo "input_paths: ['in/from.v', 'in/to.v']"
    echo "verilog_design1_top: '$CHANGED_TOP'"
    echo "verilog_design2_top: '$CHANGED_TOP'"
    echo "liberty_files: [$lib_list]"
    echo "registers: paired"
    echo "clock: [$(printf "'%s'," $CHANGED_CLOCK | sed 's/,$//')]"
    echo "control_rule: off"
    echo "logic_that_cancels: allow"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    echo "threads: ${THREADS:-4}"
    echo "budget_wall_s: ${CHANGED_WALL_S:-600}"
  } > job.yaml
  "${EQUIV_EXE:-eqcheck}" --config job.yaml > run.log 2>&1 || status=$?
fi
# Exit 2 is taken only where the one reason is registers without a partner
# (removed ones), whose dependent points the planner finds itself
if [ $status -eq 2 ] && grep -q 'points rest on registers without partner' run.log \
  && ! grep -q 'UNCHECKABLE\|budget\|refused' run.log; then
  :
elif [ $status -gt 1 ]; then
  tail -n 20 run.log
  echo "changed: eqcheck gave no answer or refused the job (exit $status)"
  exit 4
fi
cd - > /dev/null
"${PYTHON:-python3}" tools/changed_registers.py --report "$work/report.json" --status $status --out "$CHANGED_LIST"
