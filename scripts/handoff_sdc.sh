#!/bin/bash
set -uo pipefail

block=${1:?usage: scripts/handoff_sdc.sh BLOCK FOLDER}
folder=${2:?usage: scripts/handoff_sdc.sh BLOCK FOLDER}
failed=0
work=$(mktemp -d)
trap 'rm -rf $work' EXIT

# STATEMENTS
# write_sdc continues a statement on the next line after a backslash.
statements() {
  awk '{ line = line $0 } /\\$/ { sub(/\\$/, "", line); next } { print line; line = "" } END { if (line != "") print line }' "$1"
}

expect() {
  local mode=$1 pattern=$2 what=$3
  grep -q "$pattern" $work/$mode || { echo "FAIL $block.$mode.sdc has no $what"; failed=1; }
}

for mode in func shift; do
  file=$folder/$block.$mode.sdc
  if [ ! -s $file ]; then
    echo "FAIL $file is missing or empty"
    echo "handoff_sdc: $block FAILED"
    exit 1
  fi
  statements $file > $work/$mode
  expect $mode '^create_clock .*core_clk' "core_clk"
  expect $mode '^set_input_delay .*scan_in\[' "input delay on scan_in"
  expect $mode '^set_output_delay .*scan_out\[' "output delay on scan_out"
done

# SHIFT MODE
# The scan ports are timed, so no false path may start or end at them.
expect shift '^set_case_analysis 1 .*scan_en' "scan_en held at 1"
scan_false_paths=$(grep -c '^set_false_path.*scan_\(in\|out\)\[' $work/shift)
if [ $scan_false_paths -gt 0 ]; then
  echo "FAIL $block.shift.sdc has $scan_false_paths false paths on scan ports"
  failed=1
fi

# FUNCTIONAL MODE
expect func '^set_case_analysis 0 .*scan_en' "scan_en held at 0"
expect func '^set_false_path.* -from .*scan_in\[' "false path from scan_in"
expect func '^set_false_path.* -to .*scan_out\[' "false path to scan_out"

if [ $failed -ne 0 ]; then
  echo "handoff_sdc: $block FAILED"
  exit 1
fi
echo "handoff_sdc: $block passed"
