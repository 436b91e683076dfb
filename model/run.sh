#!/bin/bash
# Checks both Murphi models in every variant, or in the variants named: usage run.sh BUILD_FOLDER [VARIANT...]
set -u

build=${1:?usage: run.sh BUILD_FOLDER [VARIANT...]}
shift
here=$(cd "$(dirname "$0")" && pwd)
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}

if ! command -v rumur >/dev/null; then
  echo "rumur not found (apt-get install rumur)"
  exit 1
fi
mkdir -p "$build"

# name, model, expected outcome ("pass" or the verifier's error message),
# then the constants that differ from the model file
variants=(
  "protocol_base|bi_protocol|pass|"
  "protocol_base_serving|bi_protocol|pass|SERVE_IN_SNOOP=1 DATA_PASSES_SNOOP=0"
  "protocol_base_data_first|bi_protocol|legal header raised rule 6|SERVE_IN_SNOOP=1"
  "protocol_early_ack|bi_protocol|legal header raised rule 7|EARLY_ACK=1"
  "protocol_eco|bi_protocol|pass|RULE_BIT_MODE=2 SERVE_IN_SNOOP=2"
  "protocol_eco_held|bi_protocol|pass|RULE_BIT_MODE=1 SERVE_IN_SNOOP=2"
  "protocol_eco_code_five|bi_protocol|pass|RULE_BIT_MODE=2 SERVE_IN_SNOOP=2 ECO_NO_READ_CODE=5 ECO_READ_DONE_CODE=5"
  "protocol_eco_code_kept|bi_protocol|legal header raised rule 6|RULE_BIT_MODE=1 SERVE_IN_SNOOP=2 ECO_READ_DONE_CODE=4"
  "protocol_rule_four_no_read|bi_protocol|legal header raised rule 4|RULE_FOUR_NO_READ=1"
  "protocol_checker_fault|bi_protocol|illegal header not flagged by its rule|CHECKER_FAULT=1"
  "bank|bank_pipeline|pass|"
  "bank_no_wait|bank_pipeline|an older header arrived one cycle after a younger one and was checked after it|WAIT_CYCLE=0"
  "bank_no_forward_two|bank_pipeline|entry taken from a read that met a write of its slot|FORWARD_TWO=0"
  "bank_clear_wins|bank_pipeline|untracked mark differs from the sequential model|MARK_SET_WINS=0"
  "bank_clear_at_write|bank_pipeline|untracked mark differs from the sequential model|MARK_CLEAR_AT_WRITE=1"
  "bank_deep|bank_pipeline|pass|PICK_BITS=1"
  "bank_deep_no_pick|bank_pipeline|untracked mark differs from the sequential model|PICK_BITS=1 PICK_IN_COMPARE_ONE=0 PICK_IN_COMPARE_TWO=0"
  "bank_deep_no_pick_two|bank_pipeline|untracked mark differs from the sequential model|PICK_BITS=1 PICK_IN_COMPARE_TWO=0"
)

# named variants only
if [ $# -gt 0 ]; then
  chosen=()
  for name in "$@"; do
    found=0
    for variant in "${variants[@]}"; do
      if [ "${variant%%|*}" = "$name" ]; then
        chosen+=("$variant")
        found=1
      fi
    done
    if [ "$found" -eq 0 ]; then
      echo "FAIL $name: no such variant"
      exit 1
    fi
  done
  variants=("${chosen[@]}")
fi

passed=0
failed=0
for variant in "${variants[@]}"; do
  IFS='|' read -r name model expected settings <<<"$variant"
  source_file="$build/$name.m"
  cp "$here/$model.m" "$source_file"
  for setting in $settings; do
    key=${setting%%=*}
    value=${setting#*=}
    if ! grep -q -E "^  $key: [0-9]+;" "$source_file"; then
      echo "FAIL $name: no constant $key in $model.m"
      failed=$((failed + 1))
      continue 2
    fi
    sed -i -E "s/^  $key: [0-9]+;/  $key: $value;/" "$source_file"
  done

  # A counterexample is searched on one thread, so that the trace is a
  # shortest one.
  run_threads=$threads
  if [ "$expected" != pass ]; then
    run_threads=1
  fi

  log="$build/$name.log"
  if ! rumur --threads "$run_threads" --deadlock-detection stuck \
       --output "$build/$name.c" "$source_file" >"$log" 2>&1 \
     || ! gcc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread >>"$log" 2>&1; then
    echo "FAIL $name: the verifier did not build, see $log"
    failed=$((failed + 1))
    continue
  fi

  start=$(date +%s%N)
  timeout "$limit" "$build/$name" >"$log" 2>&1
  status=$?
  tenths=$((($(date +%s%N) - start) / 100000000))
  summary=$(grep -E "^[[:space:]]+[0-9]+ states," "$log" | tr -s ' \t' ' ' | sed 's/^ //')
  message=$(sed -n '/error trace for the error:/,/^Startstate/p' "$log" | sed -n '3p' | sed 's/^[[:space:]]*//')
  printf -v figures "%s in %d.%d s, threads %s" \
    "${summary%% in *}" $((tenths / 10)) $((tenths % 10)) "$run_threads"

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: ran past $limit s"
    failed=$((failed + 1))
  elif [ "$expected" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$log" && ! grep -q "not hit" "$log"; then
      echo "PASS $name: no error, every cover hit, $figures"
      passed=$((passed + 1))
    else
      echo "FAIL $name: ${message:-$(grep -m1 -E 'not hit|failed' "$log")}, see $log"
      failed=$((failed + 1))
    fi
  else
    if [ "$message" = "$expected" ]; then
      echo "PASS $name: counterexample as expected ($expected), $figures"
      passed=$((passed + 1))
    else
      echo "FAIL $name: expected \"$expected\", got \"${message:-no error}\", see $log"
      failed=$((failed + 1))
    fi
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
