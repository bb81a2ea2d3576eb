#!/usr/bin/env bash
# Run every line of model_runs.txt: run_models.sh OUT_DIR
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
out=$1

if ! command -v rumur > /dev/null; then
  { apt-get update -qq && apt-get install -y -qq rumur; } > /dev/null \
    || { echo "MODEL FAIL rumur is missing and did not install"; exit 1; }
fi
command -v gcc > /dev/null || { echo "MODEL FAIL gcc not found"; exit 1; }

mkdir -p "$out"
failed=0
count=0
while IFS='|' read -r label model expect settings; do
  case $label in ''|'#'*) continue ;; esac
  label=$(echo "$label" | xargs)
  model=$(echo "$model" | xargs)
  expect=$(echo "$expect" | sed 's/^ *//; s/ *$//')
  count=$((count + 1))
  rm -rf "$out/$label"
  # settings are words of the form NAME=VALUE
  # shellcheck disable=SC2086
  line=$("$here/run_model.sh" "$model" "$here/$model.m" "$out/$label" "$expect" $settings 2>&1 | tail -1)
  echo "${line/MODEL $model/MODEL $label}"
  case $line in *" PASS "*) ;; *) failed=1 ;; esac
done < "$here/model_runs.txt"

[ $count -gt 0 ] || { echo "MODEL FAIL no runs listed"; exit 1; }
if [ $failed -ne 0 ]; then
  echo "MODEL FAIL (logs in $out)"
  exit 1
fi
echo "MODEL PASS $count runs"
