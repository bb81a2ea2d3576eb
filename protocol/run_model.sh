#!/usr/bin/env bash
# Check one Murphi model: run_model.sh NAME MODEL OUTDIR EXPECT [SETTING=VALUE ...]
# EXPECT is "pass", or the text of the error that a deliberately broken copy must report.
set -euo pipefail

name=$1
model=$2
outdir=$3
expect=$4
shift 4

threads=${RUMUR_THREADS:-3}
limit=${MODEL_TIMEOUT:-300}

mkdir -p "$outdir"
copy=$outdir/$name.m
cp "$model" "$copy"

# constant overrides and deliberate faults
while [ $# -gt 0 ]; do
  case $1 in
    *=*)
      setting=${1%%=*}
      value=${1#*=}
      grep -q "^  $setting : " "$copy" || { echo "MODEL $name FAIL no constant $setting"; exit 1; }
      sed -i "s/^  $setting : .*;/  $setting : $value;/" "$copy"
      shift
      ;;
    *)
      echo "MODEL $name FAIL bad argument $1"
      exit 1
      ;;
  esac
done

rumur --quiet --threads "$threads" --pack-state off --deadlock-detection stuck \
  --output "$outdir/$name.c" "$copy"
gcc -O2 -mcx16 -o "$outdir/$name" "$outdir/$name.c" -lpthread

log=$outdir/$name.log
start=$(date +%s)
set +e
timeout "$limit" "$outdir/$name" > "$log" 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))

states=$(sed -n 's/^\s*\([0-9]\+\) states, .*/\1/p' "$log" | tail -1)
states=${states:-unknown}

if [ "$status" -eq 124 ]; then
  echo "MODEL $name FAIL time-out after ${seconds} s"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
    echo "MODEL $name PASS $states states in ${seconds} s"
    exit 0
  fi
  message=$(grep -A2 "error trace for the error" "$log" | grep -v "error trace" | grep -v '^\s*$' | head -1 | sed 's/^\s*//')
  echo "MODEL $name FAIL ${message:-exit status $status} (see $log)"
  exit 1
fi

# a broken copy must fail with the expected error
if [ "$status" -ne 0 ] && grep -A2 "error trace for the error" "$log" | grep -qF "$expect"; then
  echo "MODEL $name PASS fails as it must: $expect"
  exit 0
fi
echo "MODEL $name FAIL expected the error '$expect' (see $log)"
exit 1
