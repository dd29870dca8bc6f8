#!/bin/bash
# Four-state reset check in Icarus

set -u
work=$1
shift
sources=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  sources+=("$1")
  shift
done
shift
models=("$@")

fail() {
  echo "check-reset-x: FAIL, $1"
  exit 1
}

for file in "${sources[@]}" "${models[@]}"; do
  [ -f "$file" ] || fail "missing input $file"
done
mkdir -p "$work"
bench=$(dirname "$0")/hpf_reset_x_tb.sv

# Compile, skipping concurrent assertions, which Icarus does not support
echo "check-reset-x: compiling ${#sources[@]} RTL files with iverilog -g2012 -gno-assertions"
iverilog -g2012 -gno-assertions -DFUNCTIONAL -s hpf_reset_x_tb -o "$work/hpf_reset_x.vvp" \
  "${sources[@]}" "$bench" "${models[@]}" > "$work/compile.log" 2>&1
status=$?

# Show what Icarus refused in the project's own files
grep -v '/libs.ref/' "$work/compile.log" | grep -E 'error|sorry|assert' | grep -v 'constant selects in always_' | sed 's/^/check-reset-x:   /'
if [ $status -ne 0 ] || [ ! -s "$work/hpf_reset_x.vvp" ]; then
  fail "iverilog could not compile the RTL (exit $status, $work/compile.log)"
fi

echo "check-reset-x: simulating"
vvp -n "$work/hpf_reset_x.vvp" > "$work/simulation.log" 2>&1
status=$?
grep '^XCHECK' "$work/simulation.log" | grep -v DONE | sed 's/^XCHECK /check-reset-x: /'
[ $status -eq 0 ] || fail "vvp exited with $status ($work/simulation.log)"
grep -q '^XCHECK DONE' "$work/simulation.log" || fail "the bench did not finish ($work/simulation.log)"
grep -q '^XCHECK DONE 0$' "$work/simulation.log" || fail "a control output is unknown after reset"
echo "check-reset-x: PASS, no control output is unknown after reset"
