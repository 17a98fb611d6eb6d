#!/bin/sh
set -u

model=$1
name=$2
expect=$3
shift 3

out=build/formal
threads=2
mkdir -p "$out"

for tool in rumur cc; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "$name: FAIL, $tool not found"
    exit 1
  fi
done
if [ ! -f "$model" ]; then
  echo "$name: FAIL, $model not found"
  exit 1
fi

# each expression must change exactly one line, so a stale planted
# fault cannot pass as a silent copy of the good model
cp "$model" "$out/$name.m"
for expression in "$@"; do
  cp "$out/$name.m" "$out/$name.before"
  sed -i "$expression" "$out/$name.m"
  changed=$(diff "$out/$name.before" "$out/$name.m" | grep -c '^>')
  rm -f "$out/$name.before"
  if [ "$changed" -ne 1 ]; then
    echo "$name: FAIL, '$expression' changed $changed lines instead of one"
    exit 1
  fi
done

if ! rumur --threads "$threads" --deadlock-detection stuck --colour off \
    --output "$out/$name.c" "$out/$name.m" >"$out/$name.rumur.log" 2>&1; then
  echo "$name: FAIL, rumur could not read the model"
  cat "$out/$name.rumur.log"
  exit 1
fi
if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >"$out/$name.cc.log" 2>&1; then
  echo "$name: FAIL, the verifier did not compile"
  cat "$out/$name.cc.log"
  exit 1
fi

start=$(date +%s)
timeout 600 "$out/$name" >"$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.' "$out/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//; s/\.$//')
if [ -z "$explored" ]; then
  echo "$name: FAIL, verifier stopped without a summary (exit $status after ${seconds} s)"
  exit 1
fi
reason=$(grep -A 2 'following is the error trace' "$out/$name.log" | sed -n '3p' | sed 's/^[[:space:]]*//')

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
    echo "$name: PASS, $explored (wall ${seconds} s)"
    exit 0
  fi
  echo "$name: FAIL, $reason ($explored), trace in $out/$name.log"
  exit 1
fi

# planted fault: only a reported model error counts as the expected failure
if [ "$status" -eq 1 ] && grep -q 'error(s) found' "$out/$name.log" && [ -n "$reason" ]; then
  echo "$name: PASS, fails as planted: $reason ($explored)"
  exit 0
fi
echo "$name: FAIL, planted fault not found (exit $status, $explored)"
exit 1
