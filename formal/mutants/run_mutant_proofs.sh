#!/usr/bin/env bash
# Equivalence proofs of surviving mutants: run_mutant_proofs.sh RTL_DIR OUT_DIR REVISION [prove|bad]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "$1" && pwd)
out=$2
revision=$3
mode=${4:-prove}

threads=${FORMAL_THREADS:-3}
limit=${FORMAL_TIMEOUT:-600}

command -v sby > /dev/null || { echo "MUTANT FAIL sby not found"; exit 1; }
command -v yosys-abc > /dev/null || { echo "MUTANT FAIL yosys-abc not found"; exit 1; }
case $mode in
  prove) expect=equivalent ;;
  bad) expect=differs ;;
  *) echo "MUTANT FAIL unknown mode $mode"; exit 1 ;;
esac

rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Each proof gets a copy of the RTL with the mutant beside the original, named <module>_mutant.
jobs=$out/jobs.txt
: > "$jobs"
failed=0
count=0
while IFS='|' read -r label revisions kind proof file edit; do
  case $label in ''|'#'*) continue ;; esac
  label=$(echo "$label" | xargs)
  revisions=$(echo "$revisions" | xargs)
  kind=$(echo "$kind" | xargs)
  proof=$(echo "$proof" | xargs)
  file=$(echo "$file" | xargs)
  edit=$(echo "$edit" | sed 's/^ *//; s/ *$//')
  [ "$kind" = "$expect" ] || continue
  if [[ " $revisions " != *" $revision "* ]]; then
    echo "MUTANT $label not in the $revision revision (listed for $revisions)"
    continue
  fi
  count=$((count + 1))
  dir=$out/$label
  mkdir -p "$dir/formal"
  cp -r "$rtl" "$dir/rtl"
  cp "$here"/*.sby "$here"/*.sv "$dir/formal/"
  source_file=$dir/rtl/$file
  [ -f "$source_file" ] || { echo "MUTANT $label FAIL no file $file"; failed=1; continue; }
  module=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$source_file" | head -n 1)
  mutant=$dir/rtl/${module}_mutant.sv
  sed -e "s/^module $module\b/module ${module}_mutant/" "$source_file" > "$mutant.renamed"
  sed -e "$edit" "$mutant.renamed" > "$mutant"
  if cmp -s "$mutant" "$mutant.renamed"; then
    echo "MUTANT $label FAIL the edit changed nothing in $file"
    failed=1
    continue
  fi
  rm "$mutant.renamed"
  # proof:variant runs the sby task <revision>_<variant>, which drops an assumption
  task=$revision
  if [[ $proof == *:* ]]; then
    task=${revision}_${proof#*:}
    proof=${proof%%:*}
  fi
  echo "$dir $label $proof $task" >> "$jobs"
done < "$here/mutants.txt"

run_one() {
  local dir=$1 label=$2 proof=$3 task=$4
  local start code status
  start=$(date +%s.%N)
  set +e
  (cd "$dir/formal" && timeout "$limit" sby -f -d "$label" "$proof.sby" "$task") > "$dir/$label.log" 2>&1
  code=$?
  set -e
  if [ $code -eq 124 ]; then
    status=TIMEOUT
  elif [ -f "$dir/formal/$label/status" ]; then
    status=$(awk '{print $1; exit}' "$dir/formal/$label/status")
  else
    status=ERROR
  fi
  awk -v l="$label" -v p="$proof" -v s="$status" -v a="$start" -v b="$(date +%s.%N)" \
    'BEGIN { printf "%s %s %s %.1f\n", l, p, s, b - a }'
}
export -f run_one
export limit

if [ -s "$jobs" ]; then
  xargs -P "$threads" -L 1 bash -c 'run_one "$@"' _ < "$jobs" | sort > "$out/summary.txt"
else
  : > "$out/summary.txt"
fi

# prove: every listed mutant equals the original; bad: every listed non-equivalent change is refuted
while read -r label proof status time; do
  if [ "$mode" = prove ] && [ "$status" = PASS ]; then
    echo "MUTANT $label $proof equivalent, proved in ${time} s"
  elif [ "$mode" = bad ] && [ "$status" = FAIL ]; then
    echo "MUTANT $label $proof differs from the original, as it must (${time} s)"
  else
    echo "MUTANT $label $proof FAIL: $status in ${time} s (log $out/$label/$label.log)"
    failed=1
  fi
done < "$out/summary.txt"

found=$(wc -l < "$out/summary.txt")
[ "$found" -eq "$(wc -l < "$jobs")" ] || { echo "MUTANT FAIL $found of $(wc -l < "$jobs") proofs reported"; failed=1; }
[ $count -gt 0 ] || { echo "MUTANT FAIL nothing listed for the $revision revision"; failed=1; }
if [ $failed -ne 0 ]; then
  echo "MUTANT FAIL (logs in $out)"
  exit 1
fi
echo "MUTANT PASS $found proofs ($mode, $revision revision)"
