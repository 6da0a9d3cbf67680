#!/usr/bin/env bash
# Murphi model run
#
#   check_model.sh MODEL.m OUTDIR                  pass if the model finds no error
#   check_model.sh MODEL.m OUTDIR SWITCH MESSAGE   pass if SWITCH set makes it report MESSAGE
#   check_model.sh --syntax MODEL.m OUTDIR         pass if rumur accepts the model
set -uo pipefail

syntax_only=0
if [ "${1:-}" = "--syntax" ]; then
  syntax_only=1
  shift
fi
model=$1
out=$2
switch=${3:-}
message=${4:-}
timeout_s=${MODEL_TIMEOUT:-300}
name=$(basename "$model" .m)${switch:+-$switch}

command -v rumur >/dev/null || { echo "model: rumur is missing"; exit 1; }
command -v cc >/dev/null || { echo "model: cc is missing"; exit 1; }
[ -f "$model" ] || { echo "model: $model is missing"; exit 1; }
mkdir -p "$out"

# Set the fault switch in a copy of the model
cp "$model" "$out/$name.m"
if [ -n "$switch" ]; then
  sed -i "s/^\(  $switch:\) false;/\1 true;/" "$out/$name.m"
  grep -q "^  $switch: true;" "$out/$name.m" || { echo "model: no switch $switch in $model"; exit 1; }
fi

# Generate and build the verifier
echo "model: $name: rumur"
rumur --deadlock-detection stuttering --threads 1 --pack-state off \
  --output "$out/$name.c" "$out/$name.m" || { echo "model: $name: rumur failed"; exit 1; }
if [ $syntax_only = 1 ]; then
  echo "model: $name: accepted"
  exit 0
fi
cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
  || { echo "model: $name: cc failed"; exit 1; }

# Run it on one core with a time limit
echo "model: $name: checking (limit ${timeout_s} s)"
start=$(date +%s)
timeout "$timeout_s" "$out/$name" > "$out/$name.log" 2>&1
rc=$?
elapsed=$(( $(date +%s) - start ))
explored=$(grep -A2 '^State Space Explored' "$out/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')
found=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) error(s) found\.$/\1/p' "$out/$name.log" | tail -n 1)
if [ $rc = 124 ]; then
  echo "model: $name: FAIL, time-out after ${timeout_s} s"
  exit 1
fi
if [ -z "$explored" ]; then
  echo "model: $name: FAIL, no result in the log (exit $rc)"
  tail -n 20 "$out/$name.log"
  exit 1
fi
echo "model: $name: $explored (${elapsed} s wall)"

if [ -z "$switch" ]; then
  if [ $rc = 0 ] && grep -q '^[[:space:]]*No error found\.$' "$out/$name.log"; then
    echo "model: $name: pass"
    exit 0
  fi
  echo "model: $name: FAIL"
  grep -A3 -e 'error trace for the error' -e 'violated' "$out/$name.log" | head -n 8
  exit 1
fi

# A fault run passes only when the expected check fires
if [ "${found:-0}" -gt 0 ] && grep -qF -- "$message" "$out/$name.log"; then
  echo "model: $name: caught ($message), $(grep -c 'fired\.$' "$out/$name.log") steps in the trace"
  exit 0
fi
echo "model: $name: FAIL, fault not caught by \"$message\" (exit $rc)"
grep -A3 -e 'error trace for the error' -e 'violated' "$out/$name.log" | head -n 8
exit 1
