#!/usr/bin/env bash
# Landing checks
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
CORES=${CI_CORES:-12}
passed=0
failed=0
failures=()

# Run one named step and count it
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "   passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -n 25 "$log" | sed 's/^/   | /'
    fi
}

# Function of both levels
step bank-function signoff run signoff/rlp_bank.toml --only lock,design,bench,coverage,mutants -j "$CORES" --out build/ci/signoff-bank-function
step top-function signoff run signoff/ingham_rlp.toml --only lock,design,bench,coverage,mutants -j "$CORES" --out build/ci/signoff-top-function

# Reset with every register unknown
step reset-x make reset-x-sim

# Resets and lock drops across a register access
step crossing-reset make crossing-reset-sim

# Flow of the bank through global placement, then equivalence with the RTL
step bank-place make rlp_bank-place
step bank-equivalence make rlp_bank-equiv

# Floorplan and scan targets of the placed bank
step bank-floorplan python3 scripts/check_floorplan.py --level rlp_bank --def build/rlp_bank/placed.def
step bank-spares python3 scripts/check_spares.py --level rlp_bank --def build/rlp_bank/placed.def

# Early sign-off of each level, the top on its synthesized netlist
step bank-early signoff run signoff/rlp_bank.toml --early build/rlp_bank/placed.def -j "$CORES" --out build/ci/signoff-bank-early
step top-synth make ingham_rlp-synth
step top-early signoff run signoff/ingham_rlp.toml --early build/ingham_rlp/synth.v -j "$CORES" --out build/ci/signoff-top-early

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
