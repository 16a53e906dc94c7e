#!/bin/bash
# Murphi model runs

set -u

models=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_BUILD:-$models/../build/model}
limit=300
threads=4
passed=0
failed=0

# get the tools
if ! command -v rumur >/dev/null 2>&1; then
  echo "model: rumur not found, installing the rumur package"
  if ! apt-get install -y rumur >/dev/null 2>&1; then
    apt-get update >/dev/null 2>&1
    apt-get install -y rumur >/dev/null 2>&1
  fi
fi
if ! command -v rumur >/dev/null 2>&1; then
  echo "model: FAIL rumur is missing and could not be installed"
  exit 1
fi
if ! command -v cc >/dev/null 2>&1; then
  echo "model: FAIL no C compiler (cc)"
  exit 1
fi
if ! mkdir -p "$work"; then
  echo "model: FAIL cannot create $work"
  exit 1
fi
echo "model: $(rumur --version 2>&1 | head -n 1), output in $work"

# Check one configuration. EXPECT is "pass", or the message that a mutant must
# fail with. Each further argument is a sed expression applied to the model.
run() {
  local name=$1 source=$2 expect=$3
  shift 3
  local edits=(-e 's/^//')
  local edit
  for edit in "$@"; do
    edits+=(-e "$edit")
  done
  local model=$work/$name.m
  local log=$work/$name.log

  echo "model: $name: generating"
  if ! sed "${edits[@]}" "$models/$source" > "$model"; then
    echo "model: $name: FAIL sed"
    failed=$((failed + 1))
    return
  fi
  if [ $# -gt 0 ] && cmp -s "$model" "$models/$source"; then
    echo "model: $name: FAIL the change did not apply"
    failed=$((failed + 1))
    return
  fi
  if ! rumur --threads "$threads" --pack-state off --set-capacity 268435456 --output "$work/$name.c" "$model" > "$work/$name.rumur.log" 2>&1; then
    echo "model: $name: FAIL rumur could not generate the verifier"
    sed -n '1,10p' "$work/$name.rumur.log"
    failed=$((failed + 1))
    return
  fi
  if ! cc -O2 -mcx16 -pthread -o "$work/$name" "$work/$name.c" > "$work/$name.cc.log" 2>&1; then
    echo "model: $name: FAIL the verifier did not compile"
    sed -n '1,10p' "$work/$name.cc.log"
    failed=$((failed + 1))
    return
  fi

  echo "model: $name: checking (limit ${limit} s)"
  local start=$SECONDS
  timeout "$limit" "$work/$name" > "$log" 2>&1
  local status=$?
  local elapsed=$((SECONDS - start))
  local explored
  explored=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1)
  local found
  found=$(grep -E -m 1 'Assertion failed|invariant .* failed|liveness property .* violated|deadlock|not hit|overflow|undefined value|out of range' "$log" | sed 's/^[[:space:]]*//')

  if [ "$status" -eq 124 ]; then
    echo "model: $name: FAIL time-out after ${limit} s"
    failed=$((failed + 1))
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "model: $name: PASS, ${explored:-no state count}, ${elapsed} s"
      passed=$((passed + 1))
    else
      echo "model: $name: FAIL (exit $status) ${found:-no result line}, ${elapsed} s"
      failed=$((failed + 1))
    fi
  else
    if [ "$status" -eq 1 ] && grep -qE "$expect" "$log"; then
      echo "model: $name: PASS, mutant caught: $expect, ${elapsed} s"
      passed=$((passed + 1))
    else
      echo "model: $name: FAIL mutant not caught as expected (exit $status) ${found:-no result line}"
      failed=$((failed + 1))
    fi
  fi
}

# link protocol
one_way='s/^  CREDIT_REVERSE: 1;/  CREDIT_REVERSE: 0;/'
two_resets='s/^  RESETS: 1;/  RESETS: 2;/'
run link_goback link_protocol.m pass
run link_goback_one_way link_protocol.m pass "$one_way" "$two_resets"
run link_selective_one_way link_protocol.m pass \
  's/^  SELECTIVE: false;/  SELECTIVE: true;/' "$one_way" "$two_resets"

# link protocol mutants, each must be caught
run link_no_epoch link_protocol.m "cell from an earlier peer epoch applied" \
  "$one_way" "$two_resets" 's/^  EPOCH_CHECK: true;/  EPOCH_CHECK: false;/'
run link_one_bit_epoch link_protocol.m "cell from an earlier peer epoch applied" \
  "$one_way" "$two_resets" 's/^  EPOCHS: 4;/  EPOCHS: 2;/'
run link_no_refresh link_protocol.m "deadlock" \
  "$one_way" 's/^  REFRESH: true;/  REFRESH: false;/'
run link_crossbar_keeps_flits link_protocol.m "credits conserved while paired" \
  "$one_way" 's/^  XBAR_DROP: true;/  XBAR_DROP: false;/'
run link_replay_takes_credit link_protocol.m "credits conserved while paired|overflow in subtraction" \
  "$one_way" 's/^      push(out, data(n, tag));/      n.credits := n.credits - 1; push(out, data(n, tag));/'
run link_goback_out_of_order link_protocol.m "delivered flit is not the one for its sequence number" \
  "$one_way" 's/^    if position = 0 then/    if position < WINDOW then/'
run link_selective_duplicate link_protocol.m "credits conserved while paired" \
  "$one_way" 's/^  SELECTIVE: false;/  SELECTIVE: true;/' \
  's/^    if position > 0 . n.received.position. then/    if false then/'

# issue pipeline
selective='s/^  SELECTIVE: false;/  SELECTIVE: true;/'
small_selective=("$selective" 's/^  MASKS: 1;/  MASKS: 7;/' 's/^  VCS: 2;/  VCS: 1;/'
  's/^  CONTROL_CELLS: true;/  CONTROL_CELLS: false;/' 's/^  CREDIT_LOOP: true;/  CREDIT_LOOP: false;/')
run issue_goback issue_pipeline.m pass
run issue_selective issue_pipeline.m pass "${small_selective[@]}"

# issue pipeline mutants, each must be caught
run issue_timeout_registered issue_pipeline.m "replay reads a buffer slot that holds another flit" \
  's/^  TIMEOUT_LIVE: true;/  TIMEOUT_LIVE: false;/'
run issue_promote_live_oldest issue_pipeline.m "replay reads a buffer slot that holds another flit" \
  "${small_selective[@]}" 's/^  PROMOTE_REGISTERED: true;/  PROMOTE_REGISTERED: false;/'
run issue_replay_waits_credit issue_pipeline.m "while NAK'd flits wait" \
  's/^    elsif o.cur_valid then/    elsif o.cur_valid \& o.credit[0] != 0 then/'
run issue_fresh_keeps_credit issue_pipeline.m "credits" \
  's/^        n.credit\[taken\] := n.credit\[taken\] - 1;/        n.credit[taken] := n.credit[taken];/'
run issue_goback_ignores_equal issue_pipeline.m "NAK'd flits held for replay" \
  's/target_off > o.cur_off_q/target_off >= o.cur_off_q/'

echo "model: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
