#!/usr/bin/env bash
# Run the proofs on one RTL tree: run_proofs.sh RTL_DIR OUT_DIR [prove|deep|bad]
# prove runs the default tasks of each .sby file, deep the others (the long searches, outside CI).
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "$1" && pwd)
out=$2
mode=${3:-prove}

threads=${FORMAL_THREADS:-3}
limit=${FORMAL_TIMEOUT:-600}

command -v sby > /dev/null || { echo "FORMAL FAIL sby not found"; exit 1; }
command -v yosys-abc > /dev/null || { echo "FORMAL FAIL yosys-abc not found"; exit 1; }
command -v z3 > /dev/null || { echo "FORMAL FAIL z3 not found"; exit 1; }

rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Every run works on copies laid out as in the repository, so the .sby files find ../rtl. Each task
# gets its own work folder (-d), because tasks that share a status database collide when run side by side.
stage() {
  mkdir -p "$1"
  cp -r "$rtl" "$1/rtl"
  mkdir -p "$1/formal"
  cp "$here"/*.sby "$here"/*.sv "$1/formal/"
}

# one sby task, with its status and wall time on one line
run_task() {
  local dir=$1 name=$2 task=$3 log=$4
  local start status
  start=$(date +%s.%N)
  set +e
  (cd "$dir/formal" && timeout "$limit" sby -f -d "${name}_$task" "$name.sby" "$task") > "$log" 2>&1
  local code=$?
  set -e
  if [ $code -eq 124 ]; then
    status=TIMEOUT
  elif [ -f "$dir/formal/${name}_$task/status" ]; then
    status=$(awk '{print $1; exit}' "$dir/formal/${name}_$task/status")
  else
    status=ERROR
  fi
  awk -v n="$name" -v t="$task" -v s="$status" -v a="$start" -v b="$(date +%s.%N)" \
    'BEGIN { printf "%s %s %s %.1f\n", n, t, s, b - a }'
}
export -f run_task
export limit

if [ "$mode" = prove ] || [ "$mode" = deep ]; then
  stage "$out"
  jobs=$out/jobs.txt
  : > "$jobs"
  for sby_file in "$here"/*.sby; do
    name=$(basename "$sby_file" .sby)
    defaults=$(cd "$here" && sby --dumpdefaults "$name.sby")
    for task in $(cd "$here" && sby --dumptasks "$name.sby"); do
      if echo "$defaults" | grep -qx "$task"; then
        [ "$mode" = prove ] || continue
      else
        [ "$mode" = deep ] || continue
      fi
      echo "$out $name $task $out/$name.$task.log" >> "$jobs"
    done
  done
  [ -s "$jobs" ] || { echo "FORMAL FAIL no $mode tasks found"; exit 1; }

  start=$(date +%s)
  xargs -P "$threads" -L 1 bash -c 'run_task "$@"' _ < "$jobs" | sort > "$out/summary.txt"
  seconds=$(( $(date +%s) - start ))

  # A task that fails with a counterexample stands as a listed miss where
  # signoff/pending has a row formal:NAME.TASK; a listed task that passes, or
  # one that times out or errs, fails the run.
  pending=$here/../signoff/pending
  failed=0
  misses=0
  while read -r name task status time; do
    listed=0
    grep -q "^formal:$name\.$task[[:space:]]" "$pending" 2> /dev/null && listed=1
    if [ "$status" = FAIL ] && [ $listed -eq 1 ]; then
      echo "FORMAL $name $task FAIL ${time} s, a listed miss (formal:$name.$task)"
      misses=$((misses + 1))
      continue
    fi
    echo "FORMAL $name $task $status ${time} s"
    if [ "$status" = PASS ] && [ $listed -eq 1 ]; then
      echo "FORMAL FAIL $name $task passes but is listed as a miss"
      failed=1
    fi
    [ "$status" = PASS ] || failed=1
  done < "$out/summary.txt"
  expected=$(wc -l < "$jobs")
  found=$(wc -l < "$out/summary.txt")
  [ "$expected" -eq "$found" ] || { echo "FORMAL FAIL $found of $expected tasks reported"; failed=1; }

  if [ $failed -ne 0 ]; then
    echo "FORMAL FAIL in ${seconds} s (logs in $out)"
    exit 1
  fi
  if [ $misses -gt 0 ]; then
    echo "FORMAL OPEN $found tasks in ${seconds} s, $misses of them listed misses"
  else
    echo "FORMAL PASS $found tasks in ${seconds} s"
  fi
  exit 0
fi

# bad inputs: each line of bad_inputs.txt breaks one file, and its proof must fail
[ "$mode" = bad ] || { echo "FORMAL FAIL unknown mode $mode"; exit 1; }

failed=0
count=0
while IFS='|' read -r label name task file edit; do
  case $label in ''|'#'*) continue ;; esac
  label=$(echo "$label" | xargs)
  name=$(echo "$name" | xargs)
  task=$(echo "$task" | xargs)
  file=$(echo "$file" | xargs)
  edit=$(echo "$edit" | sed 's/^ *//; s/ *$//')
  count=$((count + 1))
  dir=$out/$label
  stage "$dir"
  target=$dir/$file
  [ -f "$target" ] || { echo "FORMAL-BAD $label FAIL no file $file"; failed=1; continue; }
  cp "$target" "$target.orig"
  sed -i -e "$edit" "$target"
  if cmp -s "$target" "$target.orig"; then
    echo "FORMAL-BAD $label FAIL the edit changed nothing in $file"
    failed=1
    continue
  fi
  read -r _ _ status time < <(run_task "$dir" "$name" "$task" "$dir/$name.$task.log")
  if [ "$status" = FAIL ]; then
    failing=$(sed -n 's/.*Assert failed in \(.*\)$/\1/p' "$dir/$name.$task.log" | head -1)
    echo "FORMAL-BAD $label PASS $name $task fails as it must at ${failing:-an unnamed assertion} (${time} s)"
  else
    echo "FORMAL-BAD $label FAIL $name $task gave $status on a broken copy (${time} s)"
    failed=1
  fi
done < "$here/bad_inputs.txt"

[ $count -gt 0 ] || { echo "FORMAL-BAD FAIL no bad inputs listed"; exit 1; }
if [ $failed -ne 0 ]; then
  echo "FORMAL-BAD FAIL (logs in $out)"
  exit 1
fi
echo "FORMAL-BAD PASS $count broken copies all failed"
