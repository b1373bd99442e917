#!/usr/bin/env bash
# Last sessions of the ECO: every corner and mode timed as sign-off will time it, one corner a
# session, side by side, with the ECO's swap lists applied (flow/eco.tcl, STEP=check).
# Usage: flow/eco_checks.sh BUILD "LIST..." [TAG]; writes BUILD/reports/eco[TAG]_checks.txt. DB and
# SPEF in the environment pass on to the sessions. A session that fails, or a figure missing from its
# summary, fails the step.
set -uo pipefail
build=$1
lists=$2
tag=${3:-}
reports=$build/reports
pids=()
names=()
for corner in ss tt ff; do
  for mode in func shift; do
    out=$reports/eco${tag}_check_${corner}_${mode}.txt
    rm -f "${out%.txt}_summary.txt"
    env STEP=check CORNER=$corner SDC=flow/constraints/lce_$mode.sdc OUT=$out LISTS="$lists" BUILD=$build TAG=$tag \
      openroad -threads 2 -no_init -no_splash -exit -log $build/logs/5_eco${tag}_check_${corner}_${mode}.log flow/eco.tcl \
      > /dev/null 2>&1 &
    pids+=($!)
    names+=("$corner $mode")
  done
done
status=0
for i in "${!pids[@]}"; do
  if ! wait "${pids[$i]}"; then
    echo "eco check ${names[$i]} failed (see $build/logs)"
    status=1
  fi
done
[ $status -eq 0 ] || exit 1
{
  echo "# worst slack (ps), total negative slack (ps) and violating endpoints by corner, mode, clock and check,"
  echo "# each corner timed alone with the ECO's lists applied; written by flow/eco_checks.sh"
  for corner in ss tt ff; do
    for mode in func shift; do
      summary=$reports/eco${tag}_check_${corner}_${mode}_summary.txt
      lines=$(grep "^before_" "$summary" | sed "s/^before_/$mode /")
      if [ "$(echo "$lines" | grep -c .)" -ne 4 ]; then
        echo "eco check $corner $mode: figures missing from $summary" >&2
        exit 1
      fi
      echo "$lines"
    done
  done
} > $reports/eco${tag}_checks.txt.part
mv $reports/eco${tag}_checks.txt.part $reports/eco${tag}_checks.txt
cat $reports/eco${tag}_checks.txt
