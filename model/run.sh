#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
threads=4
limit=300
mkdir -p "$out"

for tool in rumur gcc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "model: $tool not found (apt-get install -y rumur)"
    exit 1
  fi
done

# build a verifier from a model, run it, leave its log in build/model
verify() {
  local name=$1
  local source=$2
  local log=$out/$name.log
  rm -f "$log" "$out/$name.c" "$out/$name"

  if ! rumur --threads $threads --deadlock-detection stuck --pack-state off --set-capacity 268435456 \
    --output "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1; then
    echo "model: rumur failed on $name, see $out/$name.rumur.log"
    return 2
  fi
  if ! gcc -std=gnu11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.gcc.log" 2>&1; then
    echo "model: the verifier of $name did not compile, see $out/$name.gcc.log"
    return 2
  fi

  local status=0
  timeout $limit "$out/$name" > "$log" 2>&1 || status=$?
  if [ $status -eq 124 ]; then
    echo "model: $name did not finish within $limit s"
    return 3
  fi
  if [ $status -ne 0 ]; then
    return 1
  fi
  if ! grep -q "No error found" "$log"; then
    echo "model: $name gave no verdict"
    return 3
  fi
  return 0
}

explored() {
  grep -A2 "State Space Explored" "$1" | grep "states" | sed 's/^[[:space:]]*//'
}

# both models
if [ $# -eq 0 ]; then
  failed=0
  for name in link peer_state_pipe; do
    if verify $name "$root/model/$name.m"; then
      echo "$name: pass, $(explored "$out/$name.log")"
    else
      failed=1
      echo "$name: FAIL, see $out/$name.log"
      grep -A3 "error trace for\|liveness property" "$out/$name.log" 2> /dev/null | head -n 4 || true
    fi
  done
  exit $failed
fi

if [ "$1" != mutants ]; then
  echo "usage: model/run.sh [mutants]" >&2
  exit 1
fi

# every wrong rule below must be caught with the message given
mutant() {
  local name=$1
  local model=$2
  local expect=$3
  local edit=$4
  local source=$out/mutants/$name.m

  mkdir -p "$out/mutants"
  sed -e "$edit" "$root/model/$model.m" > "$source"
  if cmp -s "$source" "$root/model/$model.m"; then
    echo "$name: FAIL, the edit no longer matches $model.m"
    return 1
  fi

  local status=0
  verify mutants/$name "$source" || status=$?
  if [ $status -eq 1 ] && grep -q "$expect" "$out/mutants/$name.log"; then
    echo "$name: caught ($expect)"
    return 0
  fi
  echo "$name: FAIL, not caught as expected, see $out/mutants/$name.log"
  return 1
}

failed=0

# receiver
mutant early_accept link "tlp delivered twice\|non-posted space short" \
  's/^    n.refused := !fits(n, 1 - s, n.incoming.frame);$/&\n    if !n.refused then append(n, 1 - s, n.incoming.frame); end;/
/^      append(n, 1 - s, n.incoming.frame);$/d' || failed=1
mutant nonposted_passes_posted link "tlp passed an earlier posted tlp" \
  's/^    & n.nonposted\[0\].posted_ahead = 0$/    \& true/; s/^    & n.completion\[0\].posted_ahead = 0$/    \& true/' || failed=1

# sender
mutant posted_behind_parked link 'liveness property "traffic drains" violated' \
  's/^    & tlp_class(s, n.taken) != nonposted$/&\n    \& n.parked_count = 0/' || failed=1
mutant send_behind_ack link "send sequence inside the window" \
  's/^    n.send_seq := ack;$/    n.send_seq := n.send_seq;/' || failed=1

# credit
mutant share_at_restart link "non-posted space short" \
  's/^  n.np_granted := NP_SHARE - n.nonposted_count;$/  n.np_granted := NP_SHARE;/' || failed=1
mutant no_credit_request link "deadlock\|traffic drains" \
  '/^        if m.kind = credit_request then$/{n;s/true/false/}' || failed=1
mutant credit_from_restart link "non-posted space short" \
  '/-- a side that waits for its own answer/{n;s/if !n.waiting then/if true then/}' || failed=1

# pipeline
mutant no_write_forward peer_state_pipe "pipeline differs from the atomic reference" \
  's/^    elsif write_stage.valid & write_stage.event.peer = event.peer then$/    elsif false then/' || failed=1
mutant no_modify_forward peer_state_pipe "pipeline differs from the atomic reference" \
  's/^    if modify_stage.valid & modify_stage.event.peer = event.peer then$/    if false then/' || failed=1
mutant write_forward_first peer_state_pipe "pipeline differs from the atomic reference" \
  's/^    if modify_stage.valid & modify_stage.event.peer = event.peer then$/    if write_stage.valid \& write_stage.event.peer = event.peer then\n      forwarded := true;\n      forward_value := write_stage.result;\n    elsif modify_stage.valid \& modify_stage.event.peer = event.peer then/' || failed=1

exit $failed
